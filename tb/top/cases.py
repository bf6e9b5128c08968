#!/usr/bin/env python3
import argparse
import bisect
import itertools
import subprocess
import sys
from dataclasses import dataclass, field, replace
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

from ffts import alignment, arith, chain, chopper, lanes, readout  # noqa: E402
from ffts import calibration as cal  # noqa: E402
from ffts.converter import Converter, FlatNoise, Tone, channel_frequency, load_profile  # noqa: E402
from ffts.timestamp import PpsTimer  # noqa: E402

PROFILE = load_profile(ROOT / "tests" / "cases" / "converter_profile.json")
FRAME = chain.FRAME_CYCLES

# register map
REG_RESET = 0x000C
REG_REALIGN = 0x0018
REG_DUMP_FRAMES = 0x0100
REG_STITCH_LENGTH = 0x0120
REG_STITCH_CROSSOVER = 0x0124
REG_STITCH_B_OFFSET = 0x0128
REG_STITCH_ORDER = 0x012C
REG_GAIN_A = 0x0130
REG_GAIN_B = 0x0134
REG_OFFSET_A = 0x0140
REG_OFFSET_B = 0x0150
REG_LANE_IDLE_LIMIT = 0x0160
REG_COEF_SWAP = 0x0180
REG_COEF_GENERATION = 0x0184
REG_ID = 0x0000
REG_ETH_CONTROL = 0x0704
REG_HOST_MAC_HI = 0x0714
REG_HOST_MAC_LO = 0x0718
REG_HOST_IP = 0x071C
REG_HOST_PORT = 0x0720
REG_QUEUE_CONTROL = 0x0800
REG_MEAS_ENABLE = 0x0104
REG_MEAS_BIN_COUNT = 0x0190
REG_MEAS_BINS_A = 0x0200
REG_MEAS_BINS_B = 0x0300
REG_ACK_TIMEOUT = 0x0804
REG_CHOP_CONTROL = 0x0170
REG_CHOP_STATUS = 0x0174

# dump host of the cases, apart from the register protocol's source so that the settings are seen
HOST_MAC = 0x02_00_00_00_00_02
HOST_IP = 0xC0A8_0114
HOST_PORT = 40001

# action kinds of actions.hex, as decoded by tb_top.sv
WRITE = 1
WRITE_REFUSED = 2
READ = 3
LANE_STUCK = 4
DCO_LOST = 5
RESET_THEN_ACCESS = 6
BOUNDARY_COVERED = 7
LINK = 8
LINK_PULSE = 9
PHASE_STEP = 10
PHY_SPEED = 16
FULL_QUEUE_LINK = 17
FULL_DRAIN = 18
BACKDOOR_WRITE = 19

# PHY link modes
LINK_DOWN = 0
LINK_1000_FULL = 1
LINK_100_FULL = 2

# QUEUE_CONTROL with acknowledgement enabled and the reset window of 64
ACK_ENABLED = 0x0040_0001

# queue depth of the queue_fill build (TB_QUEUE_SLOTS in run.sh)
FILL_SLOTS = 4

# the swap of a burst must reach the correction this many cycles before the boundary
SWAP_MARGIN = 64
BURST_END_BEFORE = 400

# setup.hex flags
SETUP_SWAP = 1
SETUP_SIGNAL_RESET = 2
SETUP_RESET_TIME_SET = 3
SETUP_RESET_ACCESS = 4
SETUP_WAIT = 5

# frames of converter stream after the case, for the readout of the last dump
SPARE_FRAMES = 32

# output step of converter A in realign_phase_step
PHASE_STEP_PS = 9_000

# A request through the register protocol is answered well within a frame, and a reset
# starts 4,096 system cycles after its answer. These only widen the model's choice of
# records, and the testbench times every trigger itself.
REQUEST_WINDOW = FRAME
RESET_WINDOW = (4000, 4096 + FRAME + 100)


@dataclass
class Action:
    kind: int
    cycle: int
    address: int = 0
    data: int = 0
    deadline: int = 0
    group: int = 0


@dataclass
class Case:
    name: str
    run: chain.Run
    lead_dumps: int
    setup: list
    actions: list = field(default_factory=list)
    shadow_load: dict = None
    idle_limit: int = 1024
    # LANE_IDLE_LIMIT writes in the case, (timeline cycle, limit)
    limit_changes: list = field(default_factory=list)
    stuck: list = field(default_factory=list)
    # realignments: (kind, subband, first and last timeline cycle of the trigger)
    triggers: list = field(default_factory=list)
    notes: list = field(default_factory=list)
    front_door: bool = False
    # the case waits for its records as datagrams, and the queue counters it expects
    datagrams: bool = False
    link_start: int = LINK_1000_FULL
    rewinds: int = 0
    drops: bool = False
    plusargs: list = field(default_factory=list)
    extra_us: int = 0
    # output step of a converter in ps, taken during the triggered alignment of its subband
    phase_steps: dict = field(default_factory=dict)
    # chopper: the pin toggles every pretoggle cycles until the reset that opens the timeline, and
    # each write of variants may be taken at its dump boundary (frame) or at the next one
    pretoggle: int = 0
    variants: list = field(default_factory=list)
    release_1_0: bool = False
    # timeline cycles (low, high) in which no dump may start, around writes timed in mid-dump
    write_windows: list = field(default_factory=list)


def coefficient_writes(subband, re, im, half=None, core=None, addresses=None):
    out = []
    halves = range(2) if half is None else [half]
    cores = range(4) if core is None else [core]
    for h in halves:
        for m in cores:
            for a in (range(FRAME) if addresses is None else addresses):
                for part, value in ((0, re[h, m, a]), (1, im[h, m, a])):
                    out.append((cal.window_address(subband, h, m, a, part), int(value) & 0x1FFFF))
    return out


def host_writes():
    """Dump host address and port, then DUMP_ENABLE, as a host sets them."""
    return [
        (REG_HOST_MAC_HI, HOST_MAC >> 32),
        (REG_HOST_MAC_LO, HOST_MAC & 0xFFFFFFFF),
        (REG_HOST_IP, HOST_IP),
        (REG_HOST_PORT, HOST_PORT),
        (REG_ETH_CONTROL, 0x1),
    ]


def settings_writes(settings, idle_limit):
    writes = [
        (REG_DUMP_FRAMES, settings.dump_frames),
        (REG_STITCH_LENGTH, settings.stitch_length),
        (REG_STITCH_CROSSOVER, settings.stitch_crossover),
        (REG_STITCH_B_OFFSET, settings.stitch_b_offset),
        (REG_STITCH_ORDER, settings.stitch_order),
        (REG_GAIN_A, settings.gain_a),
        (REG_GAIN_B, settings.gain_b),
        (REG_LANE_IDLE_LIMIT, idle_limit),
    ]
    for core in range(4):
        writes.append((REG_OFFSET_A + 4 * core, settings.offsets_a[core] & 0xFFFFFFFF))
        writes.append((REG_OFFSET_B + 4 * core, settings.offsets_b[core] & 0xFFFFFFFF))
    return writes


def measured_coefficients(cache):
    """Coefficients derived by the calibration tool from model measurement records."""
    if cache.exists():
        return cal.read_load_file(cache)
    groups = (1, 171, 341, 511)
    channels = [c for g in groups for c in cal.group_channels(g)]
    settings = chain.Settings(dump_frames=4, meas_enable=True, meas_bins_a=groups, meas_bins_b=groups)
    sources = {s: Converter(PROFILE, s, 0.5, 11 + i) for i, s in enumerate("AB")}
    rng = np.random.default_rng(11)
    samples = {s: [] for s in "AB"}
    for index, channel in enumerate(channels):
        phase = rng.uniform(0, 2 * np.pi)
        for s in "AB":
            tone = Tone(channel_frequency(channel), 450.0, phase)
            samples[s].append(sources[s].sample(4, [tone], start_frame=index * 4))
    re, im = arith.ideal_coefficients()
    run = chain.Run(samples={s: np.concatenate(samples[s]) for s in "AB"},
                    coefficients={s: chain.Coefficients(re, im) for s in "AB"}, settings=settings)
    records = chain.simulate(run).records

    folder = cache.parent / "calibration"
    folder.mkdir(parents=True, exist_ok=True)
    paths = []
    for index, record in enumerate(records):
        path = folder / f"record_{index:02d}.bin"
        path.write_bytes(record)
        paths.append(str(path))
    subprocess.run([sys.executable, str(ROOT / "tools" / "derive_coefficients.py"), *paths,
                    "-o", str(cache)], check=True, stdout=subprocess.DEVNULL)
    return cal.read_load_file(cache)


def converter_samples(subband, frames, tones, noise_rms, seed, start_frame=0):
    source = Converter(PROFILE, subband, 0.5, seed)
    noise = FlatNoise(noise_rms, 5e6, 195e6, seed=seed, block_frames=max(frames, 1)) if noise_rms else None
    return source.sample(frames, tones, noise, start_frame=start_frame)


def profile_offsets(subband):
    return tuple(int(np.floor(c["offset_lsb"] + 0.5)) for c in PROFILE["subbands"][subband]["cores"])


# cases

def base_case(name, args, case_dumps, tones_a, tones_b, coefficients, lead_min=600, offsets=None,
              noise_rms=20.0, front_door=None, stitch=(4080, 2040, 2040)):
    dump_frames = args.dump_frames
    front_door = args.front_door if front_door is None else front_door
    # the backdoor lead only waits for alignment and for the swap at the second boundary
    lead_dumps = -(-lead_min // dump_frames) if front_door else max(2, -(-24 // dump_frames))
    lead_frames = lead_dumps * dump_frames
    frames = lead_frames + case_dumps * dump_frames
    samples = {}
    for index, (subband, tones) in enumerate((("A", tones_a), ("B", tones_b))):
        body = converter_samples(subband, frames - lead_frames, tones, noise_rms, args.seed + index)
        samples[subband] = np.concatenate([np.zeros((lead_frames, 4, FRAME), dtype=np.int64), body])
    if offsets is None:
        offsets = {s: profile_offsets(s) for s in "AB"}
    settings = chain.Settings(dump_frames=dump_frames, offsets_a=offsets["A"], offsets_b=offsets["B"],
                              stitch_length=stitch[0], stitch_crossover=stitch[1], stitch_b_offset=stitch[2],
                              stitch_order=0, gain_a=0x0001_0000, gain_b=0x0001_2000,
                              min_dump_frames=args.dump_frames, dump_frames_low=args.dump_frames)
    # the lead loads each set into the shadow half and swaps it in with generation 1
    run = chain.Run(samples=samples,
                    coefficients={s: chain.Coefficients(*coefficients[s], generation=1, active_set=1)
                                  for s in "AB"},
                    settings=settings)
    # settings go first, and a signal reset starts the timeline with them
    setup = host_writes() + settings_writes(settings, 1024)
    setup.append(("reset", 0x1))
    if front_door:
        for subband in "AB":
            setup += coefficient_writes(subband, *coefficients[subband])
    setup.append(("swap", (1 << 16) | 0x3))
    case = Case(name, run, lead_dumps, setup, front_door=front_door)
    # the backdoor fills the other set as well, with the same coefficients
    if not front_door:
        case.shadow_load = {s: coefficients[s] for s in "AB"}
    return case


def case_normal_dumps(args, coefficients, name="normal_dumps", front_door=None):
    tones_a = [Tone(channel_frequency(301.3), 300.0), Tone(channel_frequency(1517.0), 120.0, 0.7)]
    tones_b = [Tone(channel_frequency(845.6), 260.0, 1.1)]
    case = base_case(name, args, 3, tones_a, tones_b, coefficients, front_door=front_door)
    case.notes.append("three dumps of tones and noise with the chosen coefficients")
    # A front-door lead of 608 frames leaves about 40 lead records in the queue, which take 12 ms
    # of simulated time to send, so such a run checks the datagrams that arrive but does not wait
    # for its own.
    case.datagrams = not case.front_door
    return case


def case_front_door_load(args, coefficients):
    return case_normal_dumps(args, coefficients, "front_door_load", front_door=True)


def case_clipped_offset(args, coefficients):
    # a tone above full scale clips at -512 and +511 on every core
    tones_a = [Tone(channel_frequency(77.0), 700.0)]
    tones_b = [Tone(channel_frequency(1203.4), 640.0, 0.3)]
    offsets = {"A": (1, -1, 5, -7), "B": (-3, 2, 0, 4)}
    case = base_case("clipped_offset", args, 2, tones_a, tones_b, coefficients, offsets=offsets)
    for subband in "AB":
        body = case.run.samples[subband][case.lead_dumps * args.dump_frames:]
        if not (np.any(body == -512) and np.any(body == 511)):
            raise SystemExit(f"clipped_offset: subband {subband} does not clip")
    return case


def case_realign_across_boundary(args, coefficients):
    tones = [Tone(channel_frequency(640.0), 200.0)]
    case = base_case("realign_across_boundary", args, 3, tones, tones, coefficients)
    boundary = (case.lead_dumps + 1) * args.dump_frames * FRAME
    # the host realigns A two frames before the boundary, so the alignment runs across it
    request = boundary - 2 * FRAME
    case.actions.append(Action(WRITE, request, REG_REALIGN, 0x1))
    case.actions.append(Action(BOUNDARY_COVERED, boundary, 0, 0))
    case.triggers.append(("realign", "A", request, request + REQUEST_WINDOW))
    return case


def case_realign_phase_step(args, coefficients):
    tones = [Tone(channel_frequency(1111.0), 230.0)]
    case = base_case("realign_phase_step", args, 3, tones, tones, coefficients)
    # Converter A moves its output against the sample clock while it sends the training pattern of
    # the realignment, so the first read after the FLUSH falls on a later clk_sig edge and the
    # stream lands on another sample. Frames after it are compared at the new stream offset.
    request = ((case.lead_dumps + 1) * args.dump_frames + 2) * FRAME
    case.actions.append(Action(PHASE_STEP, request - FRAME, 0, PHASE_STEP_PS))
    case.actions.append(Action(WRITE, request, REG_REALIGN, 0x1))
    case.triggers.append(("realign", "A", request, request + REQUEST_WINDOW))
    case.phase_steps["A"] = PHASE_STEP_PS
    case.plusargs.append("+landing_move=A")
    return case


def case_lane_fault_mid_frame(args, coefficients):
    tones = [Tone(channel_frequency(990.0), 250.0)]
    case = base_case("lane_fault_mid_frame", args, 3, tones, tones, coefficients)
    case.idle_limit = 32
    case.setup = [(a, d) if a != REG_LANE_IDLE_LIMIT else (a, case.idle_limit) for a, d in case.setup]
    # lane 5 of B (core 2, bits 4 to 0) stuck low from the middle of a frame of the second case dump
    first = ((case.lead_dumps + 1) * args.dump_frames + 3) * FRAME + 517
    duration = 3 * FRAME
    case.stuck.append(("B", 5, first, duration))
    case.actions.append(Action(LANE_STUCK, first, (1 << 8) | 5, duration))
    return case


SWEEP_DUMP_FRAMES = 18
SWEEP_SETTLE = 64
# Per case dump, the stop of A and of B in samples from the end of frame 1, and the idle limit. At
# 1,024 the flags of the last stops fall on the first sample past frame 1's window (A) and on its
# last sample (B).
SWEEP_STOPS = [(-80, -40, 64), (-2, -1, 64), (0, 3, 64), (-1, -80, 1024), (15, 14, 1024)]


def idle_run(samples, start, limit):
    """The data lane that, held low from sample start on, is faulted last by the idle rule, among
    those whose word at start changes, and its first faulted sample: (lane, first fault)."""
    flat = samples.transpose(1, 0, 2).reshape(4, -1)
    low = max(start - 4 * FRAME, 0)
    best = None
    for candidate in range(lanes.DATA_LANES):
        stop = min(start + limit + SWEEP_SETTLE, flat.shape[1])
        held = stuck_samples(samples, [(candidate, start, stop - start)], 0).transpose(1, 0, 2).reshape(4, -1)
        if np.array_equal(held[:, start], flat[:, start]):
            continue
        bits = lanes.serialize(held[:, low:stop])
        groups = bits[:lanes.DATA_LANES].reshape(lanes.DATA_LANES, stop - low, 5).astype(np.int64)
        flags = np.flatnonzero(lanes.idle_faults(groups, limit)) + low
        if flags.size == 0 or flags[0] < start:
            continue
        if best is None or flags[0] > best[1]:
            best = (candidate, int(flags[0]))
    return best


def case_lane_stop_sweep(args, coefficients):
    # A data lane of each subband stops near the end of frame 1 of every case dump, from 80 samples
    # before it to 15 after, and stays low until 64 samples after its first flagged sample. Each
    # stop takes the lane that passes the most wrong words. The subband realigns on its own within
    # the dump, which is 18 frames long so that the bounds of a realignment stay inside it. The
    # last two dumps run with LANE_IDLE_LIMIT 1,024, written at the end of the third, where a write
    # of 1,025 must be refused.
    sweep = argparse.Namespace(**{**vars(args), "dump_frames": max(args.dump_frames, SWEEP_DUMP_FRAMES)})
    dump_frames = sweep.dump_frames
    tones_a = [Tone(channel_frequency(990.0), 250.0)]
    tones_b = [Tone(channel_frequency(1370.0), 240.0, 0.5)]
    case = base_case("lane_stop_sweep", sweep, len(SWEEP_STOPS), tones_a, tones_b, coefficients,
                     stitch=(1000, 500, 500))
    case.idle_limit = SWEEP_STOPS[0][2]
    case.setup = [(a, d) if a != REG_LANE_IDLE_LIMIT else (a, case.idle_limit) for a, d in case.setup]
    lead = case.lead_dumps * dump_frames * FRAME

    limit = case.idle_limit
    for dump, (stop_a, stop_b, dump_limit) in enumerate(SWEEP_STOPS):
        dump_start = lead + dump * dump_frames * FRAME
        if dump_limit != limit:
            # a frame before the dump, after the realignments of the dump before
            change = dump_start - FRAME
            case.actions.append(Action(WRITE, change, REG_LANE_IDLE_LIMIT, dump_limit))
            case.actions.append(Action(WRITE_REFUSED, change, REG_LANE_IDLE_LIMIT, lanes.IDLE_LIMIT_MAX + 1))
            case.actions.append(Action(READ, change, REG_LANE_IDLE_LIMIT, dump_limit))
            case.limit_changes.append((change, dump_limit))
            limit = dump_limit
        for index, (subband, offset) in enumerate((("A", stop_a), ("B", stop_b))):
            start = dump_start + 2 * FRAME + offset
            found = idle_run(case.run.samples[subband][case.lead_dumps * dump_frames:], start - lead, limit)
            if found is None:
                raise SystemExit(f"lane_stop_sweep: no lane of {subband} stops with a wrong word at {start}")
            lane, first = found
            duration = first + lead - start + SWEEP_SETTLE
            case.stuck.append((subband, lane, start, duration))
            case.actions.append(Action(LANE_STUCK, start, (index << 8) | lane, duration))
    return case


def case_coefficient_swap(args, coefficients):
    tones = [Tone(channel_frequency(333.0), 280.0), Tone(channel_frequency(1700.0), 150.0, 0.4)]
    case = base_case("coefficient_swap", args, 3, tones, tones, coefficients, lead_min=1100)
    # the other set holds the same coefficients, and the burst rewrites a block of it
    case.shadow_load = {s: coefficients[s] for s in "AB"}
    if case.front_door:
        for subband in "AB":
            case.setup += coefficient_writes(subband, *coefficients[subband])
    boundary_frame = (case.lead_dumps + 1) * args.dump_frames
    boundary = boundary_frame * FRAME
    addresses = list(range(300, 332))
    group = []
    for subband in "AB":
        re, im = coefficients[subband]
        new_re = re.copy()
        new_im = im.copy()
        new_re[:, :, addresses] = (re[:, :, addresses] * 3) // 4
        new_im[:, :, addresses] = (im[:, :, addresses] * 3) // 4
        for h in range(2):
            for m in range(4):
                case.run.events.append((boundary_frame, chain.CoefWrite(
                    subband, h, m, np.array(addresses), new_re[h, m, addresses], new_im[h, m, addresses])))
                group += coefficient_writes(subband, new_re, new_im, h, m, addresses)
    case.run.events.append((boundary_frame, chain.CoefSwap("A", 2)))
    case.run.events.append((boundary_frame, chain.CoefSwap("B", 2)))
    for address, data in group:
        case.actions.append(Action(WRITE, boundary - BURST_END_BEFORE, address, data,
                                   boundary - SWAP_MARGIN, group=1))
    case.actions.append(Action(WRITE, boundary - BURST_END_BEFORE, REG_COEF_SWAP, (2 << 16) | 0x3,
                               boundary - SWAP_MARGIN, group=1))
    # a write while the swap is pending is refused and changes nothing
    refused_address = cal.window_address("A", 0, 0, 5, 1)
    case.actions.append(Action(WRITE_REFUSED, boundary - BURST_END_BEFORE, refused_address, 0x1234,
                               boundary - SWAP_MARGIN, group=1))
    case.run.events.append((boundary_frame, chain.CoefWrite("A", 0, 0, 5, 0, 0x1234)))
    case.actions.append(Action(READ, boundary + 4 * FRAME, REG_COEF_GENERATION, 0x0002_0002))
    return case


def case_domain_resets(args, coefficients):
    tones = [Tone(channel_frequency(512.5), 220.0)]
    case = base_case("domain_resets", args, 4, tones, tones, coefficients)
    lead = case.lead_dumps * args.dump_frames * FRAME
    # capture A, capture B and Ethernet alone, each followed by an access in its first cycle
    for index, (bit, address, data) in enumerate(((1, REG_OFFSET_A + 8, case.run.settings.offsets_a[2]),
                                                  (2, REG_OFFSET_B + 4, case.run.settings.offsets_b[1]),
                                                  (3, REG_ID, 0x5346_4654))):
        cycle = lead + (index * args.dump_frames + args.dump_frames // 4) * FRAME + 300
        case.actions.append(Action(RESET_THEN_ACCESS, cycle, address, data & 0xFFFFFFFF,
                                   group=bit))
        if bit in (1, 2):
            case.triggers.append(("capture_reset", "AB"[bit - 1], cycle + RESET_WINDOW[0],
                                  cycle + RESET_WINDOW[1]))
    case.actions.append(Action(READ, lead + 3 * args.dump_frames * FRAME + 5 * FRAME,
                               REG_COEF_GENERATION, 0x0001_0001))
    case.notes.append("the signal and whole-image resets restart the model timeline and are not in this case")
    return case


def case_queue_link_pulled(args, coefficients):
    # Records of 1,000 spectrum words leave as four datagrams, so the queue drains faster than
    # 16-frame dumps are made.
    tones = [Tone(channel_frequency(410.0), 240.0)]
    case = base_case("queue_link_pulled", args, 3, tones, tones, coefficients, stitch=(1000, 500, 500))
    case.datagrams = True
    # No link from power-up until every case dump has been made and the image has polled the PHY
    # with the link down, so the queue holds all of them. The testbench checks the held queue.
    case.link_start = LINK_DOWN
    frames = case.lead_dumps * args.dump_frames + 3 * args.dump_frames
    case.actions.append(Action(LINK, (frames + 8) * FRAME, 1, LINK_1000_FULL))
    return case


def case_queue_rewind_mid_drain(args, coefficients):
    # Whole records take longer to send than a 16-frame dump lasts, so a backlog builds up and the
    # sender is busy when the image sees the short link loss at its next poll.
    tones = [Tone(channel_frequency(1234.0), 230.0)]
    case = base_case("queue_rewind_mid_drain", args, 5, tones, tones, coefficients)
    case.datagrams = True
    lead = case.lead_dumps * args.dump_frames * FRAME
    case.actions.append(Action(LINK_PULSE, lead, 40, 2000))
    case.rewinds = 1
    return case


# actions of the register block cases, as decoded by tb_top.sv (a field read has its mask in the
# deadline word)
READ_REFUSED = 32
READ_FIELDS = 33
ACK_IGNORED = 34
SPI_HOST_READ = 35

REG_SPI_CONTROL = {"A": 0x0600, "B": 0x0640}
REG_QUEUE_CONTROL = 0x0800
REG_ACK_TIMEOUT = 0x0804
REG_ACK_RUN = 0x0808
REG_ACK_SEQUENCE = 0x080C
REG_QUEUE_WRITE = 0x0810
REG_QUEUE_STATUS = 0x081C
REG_REWINDS = 0x0830


def converter_register_accesses(subband, pattern_register, pattern_value):
    """Every converter register of one subband, its refusals and one host read over the SPI."""
    base = REG_SPI_CONTROL[subband]
    accesses = [
        (READ, base, 0, 0),
        (READ_FIELDS, base + 0x04, 0x0000_0000, 0xFFFF_FF00),
        # aligned, capture side up, no DCO lost, and no fault counted while aligned
        (READ_FIELDS, base + 0x08, 0x0000_0003, 0x0000_FE0F),
        (READ_FIELDS, base + 0x0C, 0x0000_0000, 0xFFFF_0000),
    ]
    for lane in range(9):
        mask = 0xFFF8_0080 if lane < 8 else 0xFFFF_0080
        accesses.append((READ_FIELDS, base + 0x10 + 4 * lane, 0, mask))
    for offset in (0x04, 0x08, 0x0C, 0x10, 0x30):
        accesses.append((WRITE_REFUSED, base + offset, 0x1, 0))
    for offset in (0x34, 0x38, 0x3C):
        accesses.append((READ_REFUSED, base + offset, 0, 0))
        accesses.append((WRITE_REFUSED, base + offset, 0x1, 0))
    frame = (1 << 23) | (pattern_register << 8)
    accesses.append((SPI_HOST_READ, base, (pattern_value << 24) | frame, 0))
    accesses.append((READ, base, 0, 0))
    return accesses


def queue_register_accesses():
    """Every dump queue register, its reset value, writes, refusals and two ignored acknowledgements."""
    accesses = [
        (READ, REG_QUEUE_CONTROL, 0x0040_0000, 0),
        (READ, REG_ACK_TIMEOUT, 10_000_000, 0),
        (READ, REG_ACK_RUN, 0, 0),
        (READ, REG_ACK_SEQUENCE, 0, 0),
    ]
    # the pointers move with the records, so only the answer and the SDRAM ready bit are checked
    for address in range(REG_QUEUE_WRITE, REG_QUEUE_STATUS, 4):
        accesses.append((READ_FIELDS, address, 0, 0))
    accesses.append((READ_FIELDS, REG_QUEUE_STATUS, 0x1, 0xF000_FFF9))
    for address in range(REG_QUEUE_STATUS + 4, REG_REWINDS + 4, 4):
        accesses.append((READ, address, 0, 0))
    for address in range(REG_QUEUE_WRITE, REG_REWINDS + 4, 4):
        accesses.append((WRITE_REFUSED, address, 0x1, 0))
    for address in (0x0834, 0x08FC):
        accesses.append((READ_REFUSED, address, 0, 0))
        accesses.append((WRITE_REFUSED, address, 0x1, 0))
    accesses += [
        (WRITE, REG_ACK_TIMEOUT, 5_000_000, 0),
        (READ, REG_ACK_TIMEOUT, 5_000_000, 0),
        (WRITE, REG_QUEUE_CONTROL, 0x003F_0000, 0),
        (READ, REG_QUEUE_CONTROL, 0x003F_0000, 0),
        # acknowledgement disabled, so any acknowledgement is ignored and counted
        (ACK_IGNORED, 0, 0, 0),
        (READ, REG_ACK_SEQUENCE, 0, 0),
        (READ_FIELDS, REG_ACK_RUN, 0, 0),
        # enabled, and a sequence number not yet sent
        (WRITE, REG_QUEUE_CONTROL, 0x0040_0001, 0),
        (READ, REG_QUEUE_CONTROL, 0x0040_0001, 0),
        (ACK_IGNORED, 0, 0x7FFF_FFFF, 0),
        (READ, REG_ACK_SEQUENCE, 0x7FFF_FFFF, 0),
        (READ, 0x082C, 2, 0),
        (WRITE, REG_QUEUE_CONTROL, 0x0040_0000, 0),
        (WRITE, REG_ACK_TIMEOUT, 10_000_000, 0),
    ]
    return accesses


def case_register_blocks(args, coefficients):
    # Reads of every converter and dump queue register, with the refusals of each block. The
    # training pattern that the sequencer wrote is read back from converter A.
    tones = [Tone(channel_frequency(700.0), 200.0)]
    case = base_case("register_blocks", args, 2, tones, tones, coefficients)
    accesses = converter_register_accesses("A", 0x1A, 0xB9) + converter_register_accesses("B", 0xFF, 0x01)
    # the upper half of the converter block names no register
    for address in (0x0680, 0x06C0, 0x06FC):
        accesses.append((READ_REFUSED, address, 0, 0))
        accesses.append((WRITE_REFUSED, address, 0x1, 0))
    accesses += queue_register_accesses()
    start = case.lead_dumps * args.dump_frames * FRAME + 512
    for index, (kind, address, data, mask) in enumerate(accesses):
        case.actions.append(Action(kind, start + 256 * index, address, data, deadline=mask))
    return case


def case_queue_fill(args, coefficients, name="queue_fill", tones=None):
    # Built with four slots and the link down from power-up, so the two lead records and the first
    # two case records fill the queue and the following ones are dropped until the host has
    # acknowledged the held records. The image sees the link up to 1.1 ms after it returns, and the
    # last case dumps come after that, so that stored case records follow the drops.
    tone = [Tone(channel_frequency(700.0), 240.0)]
    tones_a, tones_b = tones or (tone, tone)
    case = base_case(name, args, 14, tones_a, tones_b, coefficients, stitch=(1000, 500, 500))
    case.datagrams = True
    case.drops = True
    case.link_start = LINK_DOWN
    case.setup.insert(0, (REG_QUEUE_CONTROL, ACK_ENABLED))
    case.plusargs += [f"+queue_slots={FILL_SLOTS}", "+host_acks", "+ring_wraps"]
    frames = (case.lead_dumps + 4) * args.dump_frames
    case.actions.append(Action(FULL_QUEUE_LINK, (frames + 8) * FRAME, 0, LINK_1000_FULL))
    return case


def case_queue_fill_measurement(args, coefficients):
    # queue_fill with every dump in measurement mode from the start, 64 bins of each subband, so
    # every record is a measurement record of the largest size (2,704 words, 11 datagrams). Each
    # dump must still take one slot. The tones fall into measured bins (40 and 24 of A, 480 and
    # 476 of B).
    tones_a = [Tone(channel_frequency(40.3), 230.0), Tone(channel_frequency(1000.0), 150.0, 0.4)]
    tones_b = [Tone(channel_frequency(480.6), 210.0, 1.3), Tone(channel_frequency(1500.0), 160.0, 2.2)]
    case = case_queue_fill(args, coefficients, "queue_fill_measurement", (tones_a, tones_b))
    wide_a = tuple(range(0, 64))
    wide_b = tuple(range(449, 513))
    case.run.settings = replace(case.run.settings, meas_enable=True, meas_bins_a=wide_a, meas_bins_b=wide_b)
    reset = case.setup.index(("reset", 0x1))
    case.setup[reset:reset] = meas_bin_writes(wide_a, wide_b) + [(REG_MEAS_ENABLE, 0x1)]
    case.plusargs.append("+measurement_records")
    return case


def case_records_after_abandon(args, coefficients):
    # The flash model takes 0.78 ms for the page program of the count word, so the timeline starts
    # while the records are held at the queue input. Measurement records of four slots a subband
    # (184 words) let the record FIFO take lead dumps 0 and 1 whole and the first words of case dump
    # 2, which the readout abandons with an abort entry at the first frame of dump 4. The load count
    # becomes valid during dump 4, and every record from dump 3 on must come as a datagram, dump 3
    # with word 13 at 1, for six dump periods after the abandonment.
    if args.dump_frames != 16:
        raise SystemExit("records_after_abandon: the flash program time is set for dumps of 16 frames")
    tones_a = [Tone(channel_frequency(40.3), 230.0)]
    tones_b = [Tone(channel_frequency(480.6), 210.0, 1.3)]
    case = base_case("records_after_abandon", args, 9, tones_a, tones_b, coefficients, front_door=False,
                     stitch=(1000, 500, 500))
    bins_a = (40, 100, 300, 500)
    bins_b = (24, 200, 333, 480)
    abandoned = case.lead_dumps
    case.run.settings = replace(case.run.settings, meas_enable=True, meas_bins_a=bins_a, meas_bins_b=bins_b)
    case.run.abandoned = {abandoned}
    reset = case.setup.index(("reset", 0x1))
    case.setup[reset:reset] = meas_bin_writes(bins_a, bins_b) + [(REG_MEAS_ENABLE, 0x1)]
    case.datagrams = True
    case.plusargs += ["+flash_model", f"+abandoned_dump={abandoned}"]
    return case


def case_queue_go_back_n(args, coefficients):
    # Datagram 13 (record 3, fragment 1) never reaches the host, which then acknowledges nothing
    # until the queue rewinds to the acknowledged record after ACK_TIMEOUT.
    tones = [Tone(channel_frequency(955.0), 230.0)]
    case = base_case("queue_go_back_n", args, 4, tones, tones, coefficients, stitch=(1000, 500, 500))
    case.datagrams = True
    case.setup[0:0] = [(REG_QUEUE_CONTROL, ACK_ENABLED), (REG_ACK_TIMEOUT, 30_000)]
    case.plusargs += ["+host_acks", "+go_back_n", "+lose_datagram=13"]
    case.rewinds = 1
    case.extra_us = 1000
    return case


def case_phy_100_mbps(args, coefficients):
    # Once the image has the link, the PHY renegotiates at 100 Mb/s for two dumps after the image
    # has seen it, then returns to 1,000 Mb/s. The loss of the gigabit link is one rewind.
    tones = [Tone(channel_frequency(1111.0), 210.0)]
    case = base_case("phy_100_mbps", args, 4, tones, tones, coefficients, stitch=(1000, 500, 500))
    case.datagrams = True
    case.rewinds = 1
    lead = case.lead_dumps * args.dump_frames * FRAME
    case.actions.append(Action(PHY_SPEED, lead + 4 * FRAME, 2 * args.dump_frames * FRAME, LINK_100_FULL))
    case.extra_us = 1200 + 2 * args.dump_frames * FRAME // 100
    return case


def meas_bin_writes(bins_a, bins_b):
    writes = [(REG_MEAS_BIN_COUNT, len(bins_a) | (len(bins_b) << 16))]
    writes += [(REG_MEAS_BINS_A + 4 * i, k) for i, k in enumerate(bins_a)]
    writes += [(REG_MEAS_BINS_B + 4 * i, k) for i, k in enumerate(bins_b)]
    return writes


def derived_coefficients(case, folder, first_dump, count):
    """Coefficients that the calibration tool derives from the model's measurement records."""
    records = [d.record for d in chain.simulate(case.run).dumps[first_dump:first_dump + count]]
    folder.mkdir(parents=True, exist_ok=True)
    paths = []
    for index, record in enumerate(records):
        path = folder / f"record_{index:02d}.bin"
        path.write_bytes(record)
        paths.append(str(path))
    load_file = folder / "derived.txt"
    subprocess.run([sys.executable, str(ROOT / "tools" / "derive_coefficients.py"), *paths,
                    "-o", str(load_file)], check=True, stdout=subprocess.DEVNULL)
    sets = cal.read_load_file(load_file)
    return {s: tuple(np.asarray(part, dtype=np.int64) for part in sets[s]) for s in "AB"}


def case_measurement_mode(args, coefficients):
    # Case dump 1 measures 64 adjacent bins of each subband, bin 0 in A and bin 512 in B. Dumps 2
    # to 5 measure the calibration bins with one tone in each of their groups, and the
    # coefficients derived from those four records are loaded through the register protocol and
    # swapped in at the boundary before the last two dumps.
    # The load takes about 16 signal cycles per word while the queue sends datagrams on the same
    # link, 522,000 cycles for both subbands, so it is given 36 dumps of 16 frames.
    dump_frames = args.dump_frames
    load_dumps = 36
    tones = [Tone(channel_frequency(620.0), 200.0)]
    case = base_case("measurement_mode", args, 6 + load_dumps + 2, tones, tones, coefficients,
                     stitch=(1000, 500, 500))
    case.datagrams = True

    def frame_of(dump):
        return (case.lead_dumps + dump) * dump_frames

    groups = (1, 171, 341, 511)
    for index, subband in enumerate("AB"):
        rng = np.random.default_rng(args.seed + 30 + index)
        for record in range(4):
            calibration = [Tone(channel_frequency(cal.group_channels(g)[record]), 110.0, rng.uniform(0, 2 * np.pi))
                           for g in groups]
            case.run.samples[subband][frame_of(2 + record):frame_of(3 + record)] = converter_samples(
                subband, dump_frames, calibration, 5.0, args.seed + 20 + index,
                start_frame=(2 + record) * dump_frames)

    wide_a = tuple(range(0, 64))
    wide_b = tuple(range(449, 513))
    case.run.settings = replace(case.run.settings, meas_bins_a=wide_a, meas_bins_b=wide_b)
    reset = case.setup.index(("reset", 0x1))
    case.setup[reset:reset] = meas_bin_writes(wide_a, wide_b)

    # the mode is switched on and off in mid-dump and takes effect at the next dump start
    case.actions.append(Action(WRITE, (frame_of(0) + 8) * FRAME, REG_MEAS_ENABLE, 0x1))
    case.run.events.append((frame_of(0) + 8, chain.Setting("meas_enable", True)))
    for address, data in meas_bin_writes(groups, groups):
        case.actions.append(Action(WRITE, (frame_of(1) + 4) * FRAME, address, data))
    case.run.events.append((frame_of(1) + 4, chain.Setting("meas_bins_a", groups)))
    case.run.events.append((frame_of(1) + 4, chain.Setting("meas_bins_b", groups)))
    case.actions.append(Action(WRITE, (frame_of(5) + 8) * FRAME, REG_MEAS_ENABLE, 0x0))
    case.run.events.append((frame_of(5) + 8, chain.Setting("meas_enable", False)))
    case.actions.append(Action(READ, (frame_of(6) + 2) * FRAME, REG_MEAS_ENABLE, 0x0))

    derived = derived_coefficients(case, Path(args.out) / case.name / "calibration",
                                   case.lead_dumps + 2, 4)

    # the load of both subbands into the set not in use, then the swap to generation 2
    boundary_frame = frame_of(6 + load_dumps)
    boundary = boundary_frame * FRAME
    for subband in "AB":
        re, im = derived[subband]
        for h in range(2):
            for m in range(4):
                case.run.events.append((boundary_frame, chain.CoefWrite(
                    subband, h, m, np.arange(FRAME), re[h, m], im[h, m])))
        for address, data in coefficient_writes(subband, re, im):
            case.actions.append(Action(WRITE, boundary - BURST_END_BEFORE, address, data,
                                       boundary - SWAP_MARGIN, group=1))
    case.actions.append(Action(WRITE, boundary - BURST_END_BEFORE, REG_COEF_SWAP, (2 << 16) | 0x3,
                               boundary - SWAP_MARGIN, group=1))
    case.run.events.append((boundary_frame, chain.CoefSwap("A", 2)))
    case.run.events.append((boundary_frame, chain.CoefSwap("B", 2)))
    case.actions.append(Action(READ, boundary + 4 * FRAME, REG_COEF_GENERATION, 0x0002_0002))
    return case


def case_time_set_after_reset(args, coefficients):
    # The signal reset that starts the timeline is followed by TIME_SET in the first system cycle
    # after STATUS bit 8 is set. With no PPS pulse the value stays pending in frame control, so the
    # records are those of normal_dumps.
    tones = [Tone(channel_frequency(512.0), 200.0)]
    case = base_case("time_set_after_reset", args, 2, tones, tones, coefficients)
    seconds = 1_234_567
    case.setup = [("reset_time_set", seconds) if entry == ("reset", 0x1) else entry for entry in case.setup]
    case.run.time_sets.append((0, seconds))
    return case


def case_queue_reset_mid_drain(args, coefficients):
    # Whole records take longer to send than a dump lasts, so a backlog stays in the queue. Once the
    # host has received and acknowledged every case record, it stops acknowledging and resets the
    # whole image while the queue still sends. After the reset the host sets the image up again
    # as for a new case, which is written to after_reset/ and compared with a model run of its own.
    # Once the new run has sent past it, the host's acknowledgement of the last old record arrives.
    tones = [Tone(channel_frequency(1333.0), 240.0)]
    case = base_case("queue_reset_mid_drain", args, 3, tones, tones, coefficients)
    case.datagrams = True
    case.setup.insert(0, (REG_QUEUE_CONTROL, ACK_ENABLED))
    case.plusargs += ["+host_acks", "+reset_mid_drain"]

    tones_after = [Tone(channel_frequency(870.0), 250.0, 0.6), Tone(channel_frequency(1810.0), 130.0)]
    after = base_case("after_reset", args, 2, tones_after, tones_after, coefficients, stitch=(1000, 500, 500))
    after.datagrams = True
    after.setup.insert(0, (REG_QUEUE_CONTROL, ACK_ENABLED))
    folder = Path(args.out) / case.name
    write_case(after, argparse.Namespace(**{**vars(args), "out": str(folder)}))
    for line in (folder / after.name / "plusargs").read_text().split():
        case.plusargs.append("+after_" + line[1:])
    # the new run waits for the image's first PHY poll, about 1.05 ms after the reset
    case.extra_us = 2500 + (after.lead_dumps + 2) * args.dump_frames * FRAME // 100
    return case


# chopper cases

CHOP_LATENCY = chopper.CHOP_LATENCY
CHOP_READ_CYCLES = 3000


def sync_change(decision):
    """Synchronizer change cycle of an edge decided in the given cycle."""
    return decision - CHOP_LATENCY


def chop_setup(case, enable, invert, settle):
    """CHOP_CONTROL written before the signal reset that starts the timeline."""
    case.run.settings = replace(case.run.settings, chop_enable=enable, chop_invert=invert, chop_settle=settle)
    reset = case.setup.index(("reset", 0x1))
    case.setup.insert(reset, (REG_CHOP_CONTROL, chopper.control_word(enable, invert, settle)))


def timed_write(case, cycle, address, value, setting):
    """A write through the register protocol in mid-dump. The model takes it at the first frame
    that starts after the write has surely landed, and no dump may start in between."""
    frame = -(-(cycle + REQUEST_WINDOW) // FRAME)
    case.actions.append(Action(WRITE, cycle, address, value))
    case.run.events.append((frame, setting))
    case.write_windows.append((cycle - 64, frame * FRAME + 64))


def chop_write(case, cycle, enable, invert, settle):
    word = chopper.control_word(enable, invert, settle)
    timed_write(case, cycle, REG_CHOP_CONTROL, word, chain.Setting("chop_control", word))


def case_length(case, frames):
    """DUMP_FRAMES for the case dumps, written in the second lead dump."""
    lead = case.lead_dumps * case.run.settings.dump_frames
    timed_write(case, (lead - 12) * FRAME + 300, REG_DUMP_FRAMES, frames, chain.Setting("dump_frames", frames))


def chop_control_at(settings, events, frame):
    """CHOP_CONTROL word that a dump starting at the given frame takes."""
    word = chopper.control_word(settings.chop_enable, settings.chop_invert, settings.chop_settle)
    for event_frame, event in sorted(events, key=lambda item: item[0]):
        if event_frame <= frame and isinstance(event, chain.Setting) and event.name == "chop_control":
            word = event.value
    return word


def chop_status_reads(case, runs, cycles):
    """CHOP_STATUS reads at the given cycles, each answered within CHOP_READ_CYCLES. Every run
    (the variants of a case) must give the same value at both ends of each read's window."""
    statuses = [chain.simulate(run).chop_status for run in runs]
    previous = 0
    for cycle in cycles:
        values = set()
        for status in statuses:
            try:
                for read in (cycle, cycle + CHOP_READ_CYCLES):
                    for before in ((0,) if previous == 0 else (previous, previous + CHOP_READ_CYCLES)):
                        values.add(status.word(read, before))
            except chopper.ChopperError as error:
                raise SystemExit(f"{case.name}: CHOP_STATUS read at cycle {cycle}: {error}")
        if len(values) != 1:
            raise SystemExit(f"{case.name}: CHOP_STATUS read at cycle {cycle} meets an event in its window")
        value = values.pop()
        case.actions.append(Action(READ, cycle, REG_CHOP_STATUS, value))
        case.notes.append(f"CHOP_STATUS {value:#010x} at cycle {cycle}")
        previous = cycle


def check_release_1_0(case, records):
    """Every expected record read by the release 1.0 header parser: 16,384 bytes, 4,080 channels
    from byte 64, and every field that release 1.0 knows as the current parser reads it."""
    for (number, _, _), words in records.items():
        record = b"".join(int(w).to_bytes(4, "big") for w in words)
        old = readout.parse_header(record, "1.0")
        new = readout.parse_header(record)
        problems = []
        if len(record) != 16384 or old["payload_words"] != 4080 or len(record) != 64 + 4 * old["payload_words"]:
            problems.append(f"{len(record)} bytes with {old['payload_words']} payload words")
        problems += [name for name, value in old.items() if name != "flags" and new[name] != value]
        if old["flags"] & readout.RELEASE_1_0_FLAGS != new["flags"] or not new["chop_enable"]:
            problems.append(f"flags {old['flags']:#x}")
        if problems:
            raise SystemExit(f"{case.name}: dump {number} as release 1.0 reads it: {', '.join(problems)}")


def chop_tones(index):
    return [Tone(channel_frequency(530.0 + 97 * index), 230.0), Tone(channel_frequency(1490.5), 110.0, 0.4)]


def case_chop_phases(args, coefficients):
    # Dumps of 16 frames with a settling time of 1,500 cycles and full 4,080-channel records. The
    # phase first changes about every 40 frames (two and a half dumps) and then every 9 frames,
    # and a pulse of 800 cycles puts an edge inside the settling time of the one before.
    case = base_case("chop_phases", args, 11, chop_tones(0), chop_tones(1), coefficients)
    chop_setup(case, True, False, 1500)
    case.release_1_0 = True
    start = case.lead_dumps * args.dump_frames
    decisions = [(start + 7) * FRAME + 517, (start + 47) * FRAME + 233, (start + 88) * FRAME + 911]
    for index in range(4):
        decisions.append((start + 98 + 9 * index) * FRAME + 64 + 211 * index)
    decisions += [(start + 143) * FRAME + 350, (start + 143) * FRAME + 1150]
    case.run.chopper = [sync_change(d) for d in decisions]
    chop_status_reads(case, [case.run], [(start + 40) * FRAME + 500, (start + 93) * FRAME + 300,
                                         (start + 150) * FRAME + 100, (start + 170) * FRAME + 700])
    case.notes.append("no lane fault, so no record may carry a capture fault flag")
    return case


# Offsets of the decision cycle from the start of a dump's 16th frame in the sweep: the last
# 100 cycles of the frame before, the frame boundary itself, the bound from CHOP_LATE to
# CHOP_EARLY after it, and the first cycles past the amendment limit.
SWEEP_OFFSETS = (-100, -75, -50, -25, -1, 0, 1, 59, 60, 61, 70, 80, 90, 100, 104, 105, 106, 107, 300, 1000)

# In this testbench the first sample that the converter takes after the pin edge (with no
# pipeline latency) reaches the FFT input 17 cycles after the synchronizer change, 87 before the
# decision. These offsets put it from two cycles before to two after the frame boundary, and the
# testbench fails the sweep unless it saw it one cycle before, at and one after the boundary.
SWEEP_BOUNDARY = (85, 86, 87, 88, 89)


def case_chop_edge_sweep(args, coefficients):
    # Dumps of 40 frames, each ended by an edge in or just before its 16th frame, so that frame 15
    # (or 14) is integrated unless the edge blanks it. Settling time 300.
    frames_per_point = args.dump_frames
    points = len(SWEEP_OFFSETS) + len(SWEEP_BOUNDARY)
    case = base_case("chop_edge_sweep", args, points + 2, chop_tones(2), chop_tones(3), coefficients)
    start = case.lead_dumps * args.dump_frames
    chop_setup(case, True, False, 300)
    case_length(case, 40)
    decisions = []
    for index, offset in enumerate(SWEEP_OFFSETS + SWEEP_BOUNDARY):
        boundary = (start + index * frames_per_point + frames_per_point - 1) * FRAME
        decisions.append(boundary + offset)
    case.run.chopper = [sync_change(d) for d in decisions]
    case.notes.append("sweep offsets " + " ".join(str(o) for o in SWEEP_OFFSETS + SWEEP_BOUNDARY))
    case.plusargs.append("+chop_sweep")
    return case


def backdoor_chop_write(case, boundary_frame, before, enable, invert, settle):
    """CHOP_CONTROL written by the backdoor in the given cycle before a dump boundary. The crossing
    decides whether the dump from the boundary or the one after it takes the word, so the model
    gives both and the record must say which."""
    word = chopper.control_word(enable, invert, settle)
    boundary = boundary_frame * FRAME
    case.actions.append(Action(BACKDOOR_WRITE, boundary - before, REG_CHOP_CONTROL, word, deadline=boundary))
    case.variants.append((boundary_frame, chain.Setting("chop_control", word)))


def case_chop_dump_ends(args, coefficients):
    # Dumps of 24 frames (the build's minimum is 16) with settling time 500: an edge before the
    # minimum length, an edge in the last frame of a dump that ends by its length, glitches of 99
    # and 100 cycles, chopper mode turned off and on in mid-dump with an edge tracked while off,
    # the settling time changed in mid-dump, and CHOP_CONTROL written by the backdoor 30, 14 and 12
    # cycles before three dump boundaries.
    case = base_case("chop_dump_ends", args, 15, chop_tones(4), chop_tones(5), coefficients)
    chop_setup(case, True, False, 500)
    case_length(case, 24)
    start = case.lead_dumps * args.dump_frames

    def at(frame, cycle=0):
        return (start + frame) * FRAME + cycle

    changes = [
        sync_change(at(27, 400)),                        # before the minimum, dump 24 to 39
        sync_change(at(63, 50)),                         # last frame of dump 40 to 63
        sync_change(at(70, 300)), sync_change(at(70, 300)) + 99,
        sync_change(at(84, 600)), sync_change(at(84, 600)) + 100,
        sync_change(at(106, 700)),                       # while chopper mode is off
        sync_change(at(128, 900)),                       # ends dump 109 to 128
    ]
    case.run.chopper = changes
    chop_write(case, at(76, 200), False, False, 500)
    chop_write(case, at(95, 500), True, False, 3000)
    chop_write(case, at(115, 100), True, False, 200)
    backdoor_chop_write(case, start + 153, 30, True, True, 800)
    backdoor_chop_write(case, start + 177, 14, False, True, 123)
    backdoor_chop_write(case, start + 201, 12, True, False, 2000)
    runs = [replace(case.run, events=case.run.events + [(f + shift, e) for f, e in case.variants])
            for shift in (0, 1)]
    chop_status_reads(case, runs, [at(80, 100), at(100, 100), at(140, 300)])
    return case


def case_chop_faults(args, coefficients):
    # Dumps of 24 frames, settling time 400, idle limit 32. Lane 5 of B is held low from sample
    # 517 of a frame in which an edge is decided, an edge falls into the realignment of B that
    # follows, and a later edge into a realignment of A that the host requests.
    case = base_case("chop_faults", args, 6, chop_tones(6), chop_tones(7), coefficients)
    chop_setup(case, True, False, 400)
    case_length(case, 24)
    case.idle_limit = 32
    case.setup = [(a, d) if a != REG_LANE_IDLE_LIMIT else (a, case.idle_limit) for a, d in case.setup]
    start = case.lead_dumps * args.dump_frames

    def at(frame, cycle=0):
        return (start + frame) * FRAME + cycle

    first = at(18, 517)
    case.stuck.append(("B", 5, first, 3 * FRAME))
    case.actions.append(Action(LANE_STUCK, first, (1 << 8) | 5, 3 * FRAME))
    request = at(45, 200)
    case.actions.append(Action(WRITE, request, REG_REALIGN, 0x1))
    case.triggers.append(("realign", "A", request, request + REQUEST_WINDOW))
    case.run.chopper = [sync_change(at(18, 800)), sync_change(at(24, 300)), sync_change(at(50, 600))]
    return case


def case_chop_signal_reset(args, coefficients):
    # The pin toggles every 1,500 cycles from the setup on. A first signal reset starts the image
    # in chopper mode (settling time 700) and, about 12 frames later, the signal reset that
    # starts the timeline comes with the pin held high through it. CHOP_STATUS must show edges
    # before that reset and read zero in the first system cycle after it.
    case = base_case("chop_signal_reset", args, 4, chop_tones(8), chop_tones(9), coefficients)
    chop_setup(case, True, False, 700)
    case.pretoggle = 1500
    reset = case.setup.index(("reset", 0x1))
    case.setup[reset + 1:reset + 1] = [("wait", 8 * FRAME), ("reset_access", (REG_CHOP_STATUS, 0))]
    start = case.lead_dumps * args.dump_frames

    def at(frame, cycle=0):
        return (start + frame) * FRAME + cycle

    case.run.chopper = [2, sync_change(at(5, 300)), sync_change(at(27, 700)), sync_change(at(49, 90))]
    chop_status_reads(case, [case.run], [at(1, 200), at(30, 400), at(60, 500)])
    return case


def case_chop_queue_fill(args, coefficients):
    # queue_fill in chopper mode: dumps of 24 frames, each ended by an edge in its 20th frame,
    # settling time 300. The link is down from power-up and returns after four case dumps.
    tones = [Tone(channel_frequency(700.0), 240.0)]
    case = base_case("chop_queue_fill", args, 17, tones, tones, coefficients, stitch=(1000, 500, 500))
    chop_setup(case, True, False, 300)
    case_length(case, 24)
    case.datagrams = True
    case.drops = True
    case.link_start = LINK_DOWN
    case.setup.insert(0, (REG_QUEUE_CONTROL, ACK_ENABLED))
    case.plusargs += [f"+queue_slots={FILL_SLOTS}", "+host_acks", "+ring_wraps"]
    start = case.lead_dumps * args.dump_frames
    case.run.chopper = [sync_change((start + 20 * k + 19) * FRAME + 100 + 61 * k) for k in range(13)]
    case.actions.append(Action(FULL_QUEUE_LINK, (start + 4 * 20 + 8) * FRAME, 0, LINK_1000_FULL))
    return case


LOAD_START_FRAMES = 8


def case_full_rates(args, coefficients):
    # The lead runs on the ideal set in both halves of each bank. From frame 8 of the case the host
    # writes the derived set of A into its shadow half through the register protocol, about 230,000
    # cycles at 14 per word, and the swap takes effect at the first boundary 300 frames on. Two
    # dumps follow with the new set.
    swap_dump = -(-(LOAD_START_FRAMES + 300) // args.dump_frames)
    tones_a = [Tone(channel_frequency(301.3), 300.0), Tone(channel_frequency(1517.0), 120.0, 0.7)]
    tones_b = [Tone(channel_frequency(845.6), 260.0, 1.1), Tone(channel_frequency(1960.2), 90.0, 0.2)]
    ideal = {s: arith.ideal_coefficients() for s in "AB"}
    case = base_case("full_rates", args, swap_dump + 2, tones_a, tones_b, ideal)
    case.datagrams = True
    case.notes.append("full-length dumps, full records and a whole shadow set of A through the register protocol")

    # A chopper with phases of a few dumps and edges at arbitrary cycles, settling time 2,000. The
    # dump length is the minimum, so an edge blanks the rest of its dump and no dump is shorter.
    chop_setup(case, True, False, 2000)
    case_frames = (swap_dump + 2) * args.dump_frames
    lead_frames = case.lead_dumps * args.dump_frames
    case.run.chopper = [sync_change((lead_frames + case_frames * 8 // 25) * FRAME + 517),
                        sync_change((lead_frames + case_frames * 39 // 50) * FRAME + 83)]

    lead = case.lead_dumps * args.dump_frames * FRAME
    boundary_frame = (case.lead_dumps + swap_dump) * args.dump_frames
    boundary = boundary_frame * FRAME
    re, im = coefficients["A"]
    group = []
    for h in range(2):
        for m in range(4):
            case.run.events.append((boundary_frame, chain.CoefWrite(
                "A", h, m, np.arange(FRAME), re[h, m], im[h, m])))
            group += coefficient_writes("A", re, im, h, m)
    case.run.events.append((boundary_frame, chain.CoefSwap("A", 2)))

    # a read holds the load back until the first case dump is under way
    case.actions.append(Action(READ, lead + LOAD_START_FRAMES * FRAME, REG_ID, 0x5346_4654))
    for address, data in group:
        case.actions.append(Action(WRITE, boundary - BURST_END_BEFORE, address, data,
                                   boundary - SWAP_MARGIN, group=1))
    case.actions.append(Action(WRITE, boundary - BURST_END_BEFORE, REG_COEF_SWAP, (2 << 16) | 0x1,
                               boundary - SWAP_MARGIN, group=1))
    case.actions.append(Action(READ, boundary + 4 * FRAME, REG_COEF_GENERATION, 0x0002_0001))
    return case


# records held before the link returns, dump length while the queue drains, records measured
DRAIN_HELD = 256
DRAIN_DUMP_FRAMES = 196
DRAIN_WINDOW = 32


def case_full_drain(args, coefficients):
    # Full records of short dumps fill the queue with the link down from power-up. Once it holds
    # DRAIN_HELD of them, the host sets dumps of 196 frames and the link returns, and the drain is
    # timed over the next DRAIN_WINDOW records while the host acknowledges every record and reads
    # the queue pointers. Only the two case dumps are compared with the model.
    if args.dump_frames > 16:
        raise SystemExit("full_drain is written for a build of 16-frame dumps or shorter")
    tones = [Tone(channel_frequency(640.5), 250.0)]
    case = base_case("full_drain", args, 2, tones, tones, coefficients)
    case.datagrams = True
    case.link_start = LINK_DOWN
    case.setup.insert(0, (REG_QUEUE_CONTROL, ACK_ENABLED))
    case.plusargs += ["+host_acks", "+quiet_after_stream"]
    case.notes.append("full records held with the link down, drained with acknowledgements and register reads")
    frames = (case.lead_dumps + 2) * args.dump_frames
    case.actions.append(Action(FULL_DRAIN, frames * FRAME, DRAIN_HELD, (DRAIN_WINDOW << 16) | DRAIN_DUMP_FRAMES))
    case.extra_us = DRAIN_HELD * args.dump_frames * FRAME // 100 + DRAIN_WINDOW * 16 * 25 + 5000
    return case


# PPS cases run on a build of their own with a short pulse period (TB_PPS_PERIOD in run.sh)
PPS_SIM_PERIOD = 10_000
PPS_SIM_WINDOW = 400
REG_TIME_SET = 0x0108
REG_PPS_WINDOW = 0x010C
REG_TIME_STATUS = 0x0110

# a TIME_STATUS read is answered within this many cycles of its action
STATUS_READ_CYCLES = 3000


def time_status_reads(run, cycles):
    """Expected TIME_STATUS of reads at the given cycles: locked, then the sticky missed and
    rejected bits since the read before."""
    settings = run.settings
    timer = PpsTimer(run.pulses, run.time_sets, settings.pps_period, settings.pps_window)
    reads = []
    last = 0
    for cycle in cycles:
        timer.advance(cycle + STATUS_READ_CYCLES)
        busy = [c for c, kind, _ in timer.log
                if cycle <= c < cycle + STATUS_READ_CYCLES and kind in ("missed", "rejected", "lost", "relocked")]
        if busy:
            raise SystemExit(f"TIME_STATUS read at cycle {cycle} meets a pulse event at {busy[0]}")
        timer = PpsTimer(run.pulses, run.time_sets, settings.pps_period, settings.pps_window)
        timer.advance(cycle)
        kinds = {kind for c, kind, _ in timer.log if last <= c < cycle}
        value = int(timer.locked) | (int("missed" in kinds) << 1) | (int("rejected" in kinds) << 2)
        reads.append((cycle, value))
        last = cycle
    return reads


def case_pps_events(args, coefficients):
    # Pulse period 10,000 cycles and window 400. The first pulse comes in the lead, the second
    # relocks below half a period after a predicted mark. TIME_SET is applied at the next pulse,
    # and one pulse falls in the first cycle of a dump. One second is missed, a pulse in the window
    # is followed by an edge 300 cycles later, a pulse at each window bound is accepted and one in
    # mid-second is rejected. Then eight seconds are missed, the time is lost, and two pulses
    # relock it more than half a period after a predicted mark.
    if args.dump_frames != 16:
        raise SystemExit("pps_events is written for 16-frame dumps")
    tones = [Tone(channel_frequency(388.0), 210.0)]
    case = base_case("pps_events", args, 14, tones, tones, coefficients)
    dump = args.dump_frames * FRAME
    case.run.settings = replace(case.run.settings, pps_period=PPS_SIM_PERIOD, pps_window=PPS_SIM_WINDOW)
    reset = case.setup.index(("reset", 0x1))
    case.setup.insert(reset, (REG_PPS_WINDOW, PPS_SIM_WINDOW))
    case.plusargs.append(f"+pps_period={PPS_SIM_PERIOD}")

    case.run.pulses = [31_920, 41_920, 51_700, 61_700, 71_810, 5 * dump,
                       101_970, 111_820, 112_120, 122_220, 126_000, 131_820,
                       227_500, 237_480, 247_480]

    time_set = 55_000
    case.actions.append(Action(WRITE, time_set, REG_TIME_SET, 1000))
    case.run.time_sets.append((time_set + REQUEST_WINDOW, 1000))

    reads = (33_500, 50_500, 94_000, 97_000, 128_000, 145_000, 215_000, 222_000, 240_000)
    for cycle, value in time_status_reads(case.run, reads):
        case.actions.append(Action(READ, cycle, REG_TIME_STATUS, value))
        case.notes.append(f"TIME_STATUS {value:#x} at cycle {cycle}")
    return case


def case_reset_alone_status(args, coefficients):
    # The time locks, one pulse is rejected and one second missed, then the pulses stop and eight
    # more seconds are missed, so the time is lost. Both pulse crossings from frame control thus
    # end the case after an odd number of events, with their source toggles set. After the
    # compared records the testbench resets each domain alone (+resets_alone).
    if args.dump_frames != 16:
        raise SystemExit("reset_alone_status is written for 16-frame dumps")
    tones = [Tone(channel_frequency(702.0), 230.0)]
    case = base_case("reset_alone_status", args, 8, tones, tones, coefficients, stitch=(1000, 500, 500))
    case.datagrams = True
    case.run.settings = replace(case.run.settings, pps_period=PPS_SIM_PERIOD, pps_window=PPS_SIM_WINDOW)
    reset = case.setup.index(("reset", 0x1))
    case.setup.insert(reset, (REG_PPS_WINDOW, PPS_SIM_WINDOW))
    case.plusargs += [f"+pps_period={PPS_SIM_PERIOD}", "+resets_alone"]
    case.run.pulses = [31_920, 41_920, 46_000, 51_920, 71_920]

    timer = PpsTimer(case.run.pulses, [], PPS_SIM_PERIOD, PPS_SIM_WINDOW)
    timer.advance(case.run.samples["A"].shape[0] * FRAME)
    kinds = [kind for _, kind, _ in timer.log]
    if timer.locked or kinds.count("missed") % 2 == 0 or kinds.count("rejected") % 2 == 0:
        raise SystemExit("reset_alone_status: the pulse crossings must end the case with odd event counts")

    reads = (42_500, 56_000, 66_000, 158_000)
    for cycle, value in time_status_reads(case.run, reads):
        case.actions.append(Action(READ, cycle, REG_TIME_STATUS, value))
        case.notes.append(f"TIME_STATUS {value:#x} at cycle {cycle}")
    return case


def case_late_ack_after_reset(args, coefficients):
    # The host acknowledges every record of two case dumps. The whole image is then reset, the host
    # sets up short dumps again, and once record 0 of the new run has been sent it acknowledges
    # record 0 of the old run, which must be ignored and counted, and then record 0 of the new run.
    # The compared records all come before the reset, which restarts the model timeline.
    tones = [Tone(channel_frequency(1450.0), 220.0)]
    case = base_case("late_ack_after_reset", args, 2, tones, tones, coefficients, stitch=(1000, 500, 500))
    case.datagrams = True
    case.setup.insert(0, (REG_QUEUE_CONTROL, ACK_ENABLED))
    case.plusargs += ["+host_acks", "+late_ack"]
    # the new run waits for the image's first PHY poll, about 1.05 ms after the reset
    case.extra_us = 3000
    return case


CASES = {
    "normal_dumps": case_normal_dumps,
    "front_door_load": case_front_door_load,
    "clipped_offset": case_clipped_offset,
    "realign_across_boundary": case_realign_across_boundary,
    "realign_phase_step": case_realign_phase_step,
    "lane_fault_mid_frame": case_lane_fault_mid_frame,
    "lane_stop_sweep": case_lane_stop_sweep,
    "coefficient_swap": case_coefficient_swap,
    "domain_resets": case_domain_resets,
    "queue_link_pulled": case_queue_link_pulled,
    "queue_rewind_mid_drain": case_queue_rewind_mid_drain,
    "register_blocks": case_register_blocks,
    "queue_fill": case_queue_fill,
    "queue_go_back_n": case_queue_go_back_n,
    "records_after_abandon": case_records_after_abandon,
    "phy_100_mbps": case_phy_100_mbps,
    "measurement_mode": case_measurement_mode,
    "time_set_after_reset": case_time_set_after_reset,
    "full_rates": case_full_rates,
    "full_drain": case_full_drain,
    "pps_events": case_pps_events,
    "late_ack_after_reset": case_late_ack_after_reset,
    "queue_fill_measurement": case_queue_fill_measurement,
    "queue_reset_mid_drain": case_queue_reset_mid_drain,
    "reset_alone_status": case_reset_alone_status,
    "chop_phases": case_chop_phases,
    "chop_edge_sweep": case_chop_edge_sweep,
    "chop_dump_ends": case_chop_dump_ends,
    "chop_faults": case_chop_faults,
    "chop_signal_reset": case_chop_signal_reset,
    "chop_queue_fill": case_chop_queue_fill,
}


def stuck_samples(samples, stuck, first_sample):
    """Apply a stuck-low data lane to samples (frames, 4, 1024), index from first_sample."""
    out = samples.copy()
    flat = out.transpose(1, 0, 2).reshape(4, -1)
    for lane, start, duration in stuck:
        core = lane // 2
        mask = 0x3E0 if lane % 2 == 0 else 0x01F
        lo = max(start - first_sample, 0)
        hi = min(start + duration - first_sample, flat.shape[1])
        word = flat[core, lo:hi] & 0x3FF & ~mask
        flat[core, lo:hi] = np.where(word & 0x200, word - 1024, word)
    return flat.reshape(4, out.shape[0], FRAME).transpose(1, 0, 2).copy()


def first_idle_fault(stream, lane, start, idle_limit):
    """Model sample index of the first sample that the idle rule faults."""
    flat = stream.transpose(1, 0, 2).reshape(4, -1)
    bits = lanes.serialize(flat)
    count = flat.shape[1]
    groups = bits[:lanes.DATA_LANES].reshape(lanes.DATA_LANES, count, 5).astype(np.int64)
    flags = lanes.idle_faults(groups, idle_limit)
    later = np.flatnonzero(flags[start:])
    return None if later.size == 0 else int(start + later[0])


def check_stopped_lanes(name, result, faults, wrong):
    """Frames that hold a wrong word ahead of a stopped lane's first flag must not be integrated and
    must flag their dump, and every frame that no flagged sample's window reaches must be
    integrated."""
    dump_of = {}
    for dump in result.dumps:
        for frame in range(dump.first_frame, dump.first_frame + dump.frames):
            dump_of[frame] = dump
    for subband, frame in wrong:
        if result.tokens[subband][frame].accumulate:
            raise SystemExit(f"{name}: frame {frame} of {subband} holds a wrong word and is integrated")
        dump = dump_of.get(frame)
        if dump is not None and not dump.header["fault_" + subband.lower()]:
            raise SystemExit(f"{name}: frame {frame} of {subband} holds a wrong word and dump {dump.number} "
                             f"is not flagged")
    for subband in "AB":
        ranges = faults.get(subband, ())
        for frame, token in enumerate(result.tokens[subband]):
            # the chopper blanks frames of its own, so only finished dumps without it are checked
            if frame not in dump_of or dump_of[frame].header["chop_enable"]:
                continue
            reached = any(first < FRAME * (frame + 1) + chain.FAULT_WINDOW and stop > FRAME * frame
                          for first, stop in ranges)
            if not reached and not token.accumulate:
                raise SystemExit(f"{name}: frame {frame} of {subband} is not integrated, no flag reaches it")


# faults expected from the alignment bounds

TRIGGER_KINDS = {"lane": 1, "realign": 2, "capture_reset": 3}
NO_FAULT = (0, 0)


def trigger_choices(kind, low, high, last_frame):
    """Flagged sample ranges (first, stop), one for each interval of faulted frames that the
    alignment bounds and the fault window allow for a trigger between timeline cycles low and
    high, with any tap moves."""
    bound = alignment.fault_bound(kind)
    first = (low + bound.first[0], high + bound.first[1])
    stop = (low + bound.stop[0], high + bound.stop_after(alignment.most_moves(kind))[1])
    starts = {}
    for sample in range(first[0], first[1] + 1):
        starts.setdefault(chain.window_frames(sample, sample + 1)[0], sample)
    ends = {}
    for sample in range(stop[0], stop[1] + 1):
        ends.setdefault(min((sample - 1) // FRAME, last_frame), sample)
    return [(a, b) for a in starts.values() for b in ends.values() if a < b]


def choice_runs(choices, layout):
    """Choices of all triggers, so that every choice of each trigger meets every choice of the
    others that reach a dump with it. Triggers that share no dump are varied side by side."""
    starts = [first for first, _ in layout]
    reach = []
    for options in choices:
        dumps = set()
        for (first, stop), _ in options:
            lo, hi = chain.window_frames(first, stop)
            dumps.update(range(bisect.bisect_right(starts, lo) - 1, bisect.bisect_right(starts, hi)))
        reach.append(dumps)
    groups = []
    for index, dumps in enumerate(reach):
        joined = [group for group in groups if any(dumps & reach[j] for j in group)]
        groups = [group for group in groups if group not in joined]
        groups.append(sorted([index] + [j for group in joined for j in group]))
    products = [list(itertools.product(*(choices[j] for j in group))) for group in groups]
    for step in range(max((len(p) for p in products), default=1)):
        choice = [None] * len(choices)
        for group, product in zip(groups, products):
            for j, option in zip(group, product[step % len(product)]):
                choice[j] = option
        yield choice


def record_keys(triggers, choice, dumps, layout):
    """Per case dump, the faulted frames of each subband as (first frame in the dump,
    frame count), and the stream offsets of its first and last frame not faulted, for one
    flagged range and landing per trigger."""
    keys = {}
    for dump in dumps:
        lo = layout[dump][0]
        hi = lo + layout[dump][1] - 1
        key = []
        shifts = []
        for subband in "AB":
            own = [(chain.window_frames(first, stop), shift)
                   for (kind, s, *_), ((first, stop), shift) in zip(triggers, choice) if s == subband]
            hits = [(max(a, lo), min(b, hi)) for (a, b), _ in own if a <= hi and b >= lo]
            if len(hits) > 1:
                raise SystemExit(f"two realignments of subband {subband} may fall into dump {dump}")
            key.append((hits[0][0] - lo, hits[0][1] - hits[0][0] + 1) if hits else NO_FAULT)
            good = [f for f in range(lo, hi + 1) if not any(a <= f <= b for (a, b), _ in own)]

            def shift_of(frame):
                landed = [(b, shift) for (a, b), shift in own if b < frame]
                return max(landed)[1] if landed else 0

            shifts.append((shift_of(good[0]), shift_of(good[-1])) if good else (0, 0))
        keys[dump] = (tuple(key), tuple(shifts))
    return keys


def landed_samples(samples, spare, moves):
    """Samples (frames, 4, 1024) on the FFT input timeline when the stream offset changes to
    shift from frame first on, for each (first, shift) of moves in order. spare continues the
    converter stream after the last frame."""
    frames = samples.shape[0]
    stream = np.concatenate([samples, spare]).transpose(1, 0, 2).reshape(4, -1)
    out = samples.transpose(1, 0, 2).reshape(4, -1).copy()
    for first, shift in moves:
        lo = first * FRAME
        out[:, lo:] = stream[:, lo + shift:frames * FRAME + shift]
    return out.reshape(4, frames, FRAME).transpose(1, 0, 2).copy()


# coefficient banks

def simulate_with_banks(run):
    """chain.simulate, keeping the model's coefficient banks of each subband at the end."""
    kept = []

    class KeptBanks(chain.CoefficientBanks):
        def __init__(self, initial):
            super().__init__(initial)
            kept.append(self)

    original = chain.CoefficientBanks
    chain.CoefficientBanks = KeptBanks
    try:
        result = chain.simulate(run)
    finally:
        chain.CoefficientBanks = original
    return result, dict(zip(chain.SUBBANDS, kept))


def bank_word(re, im):
    return ((int(re) & 0x1FFFF) << 17) | (int(im) & 0x1FFFF)


def bank_images(case, banks, subband):
    """Lines (half * 4 + core) * 2048 + set * 1024 + address of the correction's banks.

    The preload holds the set in use at the start and the other set. A final line
    carries bit 34 when the model wrote that word, which the testbench then compares.
    """
    preload = []
    final = []
    active = case.run.coefficients[subband]
    other = case.shadow_load[subband] if case.shadow_load else None
    for h in range(2):
        for m in range(4):
            for bank_set in range(2):
                for a in range(FRAME):
                    if bank_set == active.active_set:
                        preload.append(bank_word(active.re[h, m, a], active.im[h, m, a]))
                    elif other is not None:
                        preload.append(bank_word(other[0][h, m, a], other[1][h, m, a]))
                    else:
                        preload.append(0)
                    word = bank_word(banks.re[bank_set, h, m, a], banks.im[bank_set, h, m, a])
                    final.append((int(banks.written[bank_set, h, m, a]) << 34) | word)
    return preload, final


# output files

def hex_lines(values, digits):
    return "".join(f"{int(v) & ((1 << (4 * digits)) - 1):0{digits}X}\n" for v in values)


def sample_words(samples):
    x = np.asarray(samples, dtype=np.int64).transpose(0, 2, 1).reshape(-1, 4) & 0x3FF
    return (x[:, 0] << 30) | (x[:, 1] << 20) | (x[:, 2] << 10) | x[:, 3]


def action_word(action):
    return ((action.kind << 152) | (action.group << 144) | ((action.cycle & 0xFFFFFFFF) << 96)
            | ((action.deadline & 0xFFFFFFFF) << 64) | ((action.address & 0xFFFFFFFF) << 32)
            | (action.data & 0xFFFFFFFF))


def drain_us(case, args, result):
    """Time allowed after the case for the queue to send every record, lead records included."""
    records = sum(1 for dump in result.dumps if dump.record is not None)
    settings = case.run.settings
    payload = (21 * (len(settings.meas_bins_a) + len(settings.meas_bins_b)) if settings.meas_enable
               else settings.stitch_length)
    record_bytes = 16 * 4 + 4 * payload
    # a datagram of 1,040 bytes takes about 1,600 system cycles of reading and sending
    send_us = 16 * -(-record_bytes // 1024) + 10
    # a link change is seen at the next poll of the PHY, at most 1.1 ms later
    pulls = sum(1 for action in case.actions if action.kind in (LINK, LINK_PULSE, FULL_QUEUE_LINK, PHY_SPEED))
    return int(1200 + records * send_us + 1200 * pulls + case.extra_us)


def write_case(case, args):
    out = Path(args.out) / case.name
    out.mkdir(parents=True, exist_ok=True)
    dump_frames = case.run.settings.dump_frames
    lead_frames = case.lead_dumps * dump_frames
    lead_samples = lead_frames * FRAME

    # converter streams from the first case sample on, with one spare frame
    streams = {}
    for subband in "AB":
        body = case.run.samples[subband][lead_frames:]
        spare = converter_samples(subband, SPARE_FRAMES, [], 20.0, args.seed + 7, start_frame=body.shape[0])
        streams[subband] = np.concatenate([body, spare])
        (out / f"stream_{subband.lower()}.hex").write_text(hex_lines(sample_words(streams[subband]), 10))

    # lane bits of the first 16 case samples, first bit in bit 0, for the lane monitor
    for subband in "AB":
        flat = streams[subband][:1].transpose(1, 0, 2).reshape(4, -1)[:, :16]
        bits = lanes.serialize(flat)
        words = [int("".join(str(b) for b in bits[lane][::-1]), 2) for lane in range(9)]
        (out / f"lanes_{subband.lower()}.hex").write_text(hex_lines(words, 20))

    # A stuck lane is timed from the sample that the idle rule faults first, and the words before
    # it that differ from the converter's are wrong and unflagged.
    fault_first = {"A": 0, "B": 0}
    triggers = list(case.triggers)
    wrong = set()
    stop_lines = []
    for subband, lane, start, duration in case.stuck:
        limit = case.idle_limit
        for cycle, value in case.limit_changes:
            if cycle < start:
                limit = value
        clean = case.run.samples[subband][lead_frames:]
        stream = stuck_samples(clean, [(lane, start, duration)], lead_samples)
        found = first_idle_fault(stream, lane, start - lead_samples, limit)
        if found is None:
            raise SystemExit(f"{case.name}: the stuck lane is never faulted by the idle rule")
        fault_first[subband] = found + lead_samples
        triggers.append(("lane", subband, found + lead_samples, found + lead_samples))
        held = stream.transpose(1, 0, 2).reshape(4, -1)
        given = clean.transpose(1, 0, 2).reshape(4, -1)
        differ = [i for i in range(start - lead_samples, found) if np.any(held[:, i] != given[:, i])]
        frames_hit = sorted({lead_frames + i // FRAME for i in differ})
        wrong.update((subband, frame) for frame in frames_hit)
        end = -(-start // FRAME) * FRAME
        end = end if end - start <= FRAME // 2 else end - FRAME
        stop_lines.append(f"{subband} lane {lane} stopped at {start} ({start - end:+d} from the end of frame "
                          f"{end // FRAME - 1}), limit {limit}, first flag at {found + lead_samples} after "
                          f"{found + lead_samples - start} samples, {len(differ)} wrong words in frames "
                          f"{frames_hit}")
    if stop_lines:
        (out / "stops.txt").write_text("\n".join(stop_lines) + "\n")

    run = replace(case.run, samples=dict(case.run.samples), events=list(case.run.events))
    converter = {}
    for subband in "AB":
        body = case.run.samples[subband][lead_frames:]
        stuck = [(lane, start, duration) for s, lane, start, duration in case.stuck if s == subband]
        converter[subband] = np.concatenate([case.run.samples[subband][:lead_frames],
                                             stuck_samples(body, stuck, lead_samples)])
    if case.shadow_load:
        for subband, (re, im) in case.shadow_load.items():
            for h in range(2):
                for m in range(4):
                    run.events.insert(0, (0, chain.CoefWrite(subband, h, m, np.arange(FRAME),
                                                             re[h, m], im[h, m])))

    for subband in "AB":
        run.samples[subband] = converter[subband]

    # Variant 1 takes each CHOP_CONTROL write of case.variants one dump later than variant 0. The
    # variant runs share the samples of run, which each choice of landings below sets.
    variant_runs = [run]
    if case.variants:
        variant_runs = [replace(run, events=list(run.events)), replace(run, events=list(run.events))]
        for frame, event in case.variants:
            variant_runs[0].events.append((frame, event))
            variant_runs[1].events.append((frame + 1, event))

    # The dump layout does not depend on faults, landings or variants, because only edges and
    # lengths end dumps. Case dumps are the finished dumps from the first case frame on.
    frames = case.run.samples["A"].shape[0]
    layout_run = simulate_with_banks(variant_runs[0])[0]
    layout = [(d.first_frame, d.frames) for d in layout_run.dumps]
    dumps = [d.number for d in layout_run.dumps if d.first_frame >= lead_frames]
    if not dumps or layout[dumps[0]][0] != lead_frames:
        raise SystemExit(f"{case.name}: no dump starts at the first case frame {lead_frames}")
    for low, high in case.write_windows:
        if any(low < first * FRAME <= high for first, _ in layout):
            raise SystemExit(f"{case.name}: a dump starts between cycles {low} and {high} of a timed write")

    # One model run per choice of faulted frames, landings and variant that gives a record not yet
    # written. A dump that no bound reaches has one record, and the testbench picks the others by
    # the frames that the image flagged, the stream offsets that it measured and word 10.
    choices = [[(flagged, shift) for flagged in trigger_choices(kind, low, high, frames - 1)
                for shift in alignment.landing_moves(case.phase_steps.get(subband, 0))]
               for kind, subband, low, high in triggers]
    records = {}
    result = banks = None
    runs = 0
    for choice in choice_runs(choices, layout):
        keys = record_keys(triggers, choice, dumps, layout)
        if all((dump, key, variant) in records for dump, key in keys.items() for variant in range(len(variant_runs))):
            continue
        for subband in "AB":
            moves = sorted(((stop - 1) // FRAME + 1, shift)
                           for (_, t, *_), ((first, stop), shift) in zip(triggers, choice) if t == subband)
            run.samples[subband] = landed_samples(converter[subband], streams[subband][frames - lead_frames:], moves)
        for variant, variant_run in enumerate(variant_runs):
            if all((dump, key, variant) in records for dump, key in keys.items()):
                continue
            variant_run.faults = {s: [flagged for (_, t, *_), (flagged, _) in zip(triggers, choice) if t == s]
                                  for s in "AB"}
            simulated, simulated_banks = simulate_with_banks(variant_run)
            check_stopped_lanes(case.name, simulated, variant_run.faults, wrong)
            runs += 1
            if [(d.first_frame, d.frames) for d in simulated.dumps] != layout:
                raise SystemExit(f"{case.name}: the dump layout changes with the faults or the variant")
            if result is None:
                result, banks = simulated, simulated_banks
            for dump in simulated.dumps:
                if dump.record is not None and dump.number in keys:
                    records.setdefault((dump.number, keys[dump.number], variant), readout.words_of(dump.record))

    # a variant that gives the same record is left out, and one that differs must differ in word 10
    for number, key, variant in list(records):
        if variant == 1:
            first = records[(number, key, 0)]
            if np.array_equal(first, records[(number, key, 1)]):
                del records[(number, key, 1)]
            elif first[10] == records[(number, key, 1)][10]:
                raise SystemExit(f"{case.name}: the variants of dump {number} differ outside word 10")

    words = []
    table = []
    loop_words = []
    for (number, (key, shifts), variant), record in records.items():
        tagged = [((1 if i == 0 else (2 if i == len(record) - 1 else 0)) << 32) | int(w)
                  for i, w in enumerate(record)]
        table.append(((shifts[0][0] & 15) << 172) | ((shifts[0][1] & 15) << 168) | ((shifts[1][0] & 15) << 164)
                     | ((shifts[1][1] & 15) << 160) | (number << 144) | (key[0][0] << 128) | (key[0][1] << 112)
                     | (key[1][0] << 96) | (key[1][1] << 80) | (variant << 72) | (len(words) << 32) | len(tagged))
        if all(number != n for n, *_ in list(records)[:len(table) - 1]):
            loop_words += tagged
        words += tagged
    checked = len({number for number, *_ in records})
    if case.release_1_0:
        check_release_1_0(case, records)

    # layout of every dump with the CHOP_CONTROL word that each variant gives it
    dump_lines = []
    for first, length in layout:
        words_of_dump = [chop_control_at(case.run.settings, variant_run.events, first) for variant_run in variant_runs]
        dump_lines.append((first << 96) | (length << 64) | (words_of_dump[0] << 32) | words_of_dump[-1])
    (out / "dumps.hex").write_text(hex_lines(dump_lines, 32))

    # synchronizer changes of the chopper, each with its pin time in the cycle two before
    chop_lines = []
    rng = np.random.default_rng(args.seed + 40)
    for index, cycle in enumerate(case.run.chopper):
        release = case.pretoggle > 0 and index == 0 and cycle <= 2
        offset = int(rng.integers(700, 9300))
        chop_lines.append((int(release) << 56) | (offset << 32) | cycle)
    (out / "chop.hex").write_text(hex_lines(chop_lines, 16))
    (out / "expect.hex").write_text(hex_lines(words, 9))
    (out / "loopback.hex").write_text(hex_lines(loop_words, 9))
    (out / "candidates.hex").write_text(hex_lines(table, 44))

    # bounds of each trigger, relative to its timeline cycle and without tap moves
    fault_lines = []
    for kind, subband, low, high in triggers:
        bound = alignment.fault_bound(kind)
        exact = low if kind == "lane" else 0
        fault_lines.append((TRIGGER_KINDS[kind] << 172) | ("AB".index(subband) << 168) | (exact << 128)
                           | ((bound.first[0] & 0xFFFFFFFF) << 96) | (bound.first[1] << 64)
                           | (bound.stop[0] << 32) | bound.stop[1])
    (out / "faults.hex").write_text(hex_lines(fault_lines, 44))

    setup_lines = []
    for address, data in case.setup:
        if address == "swap":
            setup_lines.append((SETUP_SWAP << 64) | (REG_COEF_SWAP << 32) | data)
        elif address == "reset":
            setup_lines.append((SETUP_SIGNAL_RESET << 64) | (REG_RESET << 32) | data)
        elif address == "reset_time_set":
            setup_lines.append((SETUP_RESET_TIME_SET << 64) | (REG_RESET << 32) | data)
        elif address == "reset_access":
            setup_lines.append((SETUP_RESET_ACCESS << 64) | (data[0] << 32) | data[1])
        elif address == "wait":
            setup_lines.append((SETUP_WAIT << 64) | data)
        else:
            setup_lines.append((address << 32) | (data & 0xFFFFFFFF))
    (out / "setup.hex").write_text(hex_lines(setup_lines, 17))

    actions = sorted(case.actions, key=lambda a: (a.cycle, a.group))
    (out / "actions.hex").write_text(hex_lines([action_word(a) for a in actions], 40))
    if case.run.pulses:
        (out / "pps.hex").write_text(hex_lines(sorted(case.run.pulses), 8))

    # bank images: the backdoor preload, and the contents expected at the end of the case
    for subband in "AB":
        preload, final = bank_images(case, banks[subband], subband)
        (out / f"preload_{subband.lower()}.hex").write_text(hex_lines(preload, 9))
        (out / f"final_{subband.lower()}.hex").write_text(hex_lines(final, 9))

    offsets = [case.run.settings.offsets_a, case.run.settings.offsets_b]
    plusargs = [
        f"+case={case.name}",
        f"+dump_frames={dump_frames}",
        f"+lead_frames={lead_frames}",
        f"+case_samples={streams['A'].shape[0] * FRAME}",
        f"+setup_count={len(setup_lines)}",
        f"+action_count={len(actions)}",
        f"+expect_words={len(words)}",
        f"+expect_records={checked}",
        f"+candidate_count={len(table)}",
        f"+loop_words={len(loop_words)}",
        f"+fault_count={len(fault_lines)}",
        f"+idle_fault_a={fault_first['A']}",
        f"+idle_fault_b={fault_first['B']}",
        f"+fault_window={chain.FAULT_WINDOW}",
        f"+preload={0 if case.front_door else 1}",
        f"+case_dumps={len(dumps)}",
        f"+first_case_dump={dumps[0]}",
        f"+dump_count={len(dump_lines)}",
        f"+chop_changes={len(chop_lines)}",
        f"+chop_pretoggle={case.pretoggle}",
        f"+host_mac={HOST_MAC:012x}",
        f"+host_ip={HOST_IP:08x}",
        f"+host_port={HOST_PORT}",
        f"+datagram_records={checked if case.datagrams else 0}",
        f"+rewinds={case.rewinds}",
        f"+link_start={case.link_start}",
        f"+drain_us={drain_us(case, args, result) if case.datagrams else 0}",
    ]
    if case.drops:
        plusargs.append("+drops_allowed")
    plusargs += case.plusargs
    if case.run.pulses:
        plusargs.append(f"+pps_pulses={len(case.run.pulses)}")
    for index, subband_offsets in enumerate(offsets):
        for core, value in enumerate(subband_offsets):
            plusargs.append(f"+offset_{'ab'[index]}{core}={value & 0x3FF}")
    (out / "plusargs").write_text("\n".join(plusargs) + "\n")
    print(f"{case.name}: {checked} records, {len(table)} with their faulted frames and stream offsets, {runs} model runs, "
          f"{len(words)} words, {len(setup_lines)} setup writes, {len(actions)} actions, "
          f"{len(result.refused)} refused")
    return result


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write the stimulus and expected records of top-level cases.")
    parser.add_argument("cases", nargs="+", choices=sorted(CASES))
    parser.add_argument("--out", default=str(ROOT / "build" / "tb"))
    parser.add_argument("--dump-frames", type=int, default=196)
    parser.add_argument("--seed", type=int, default=5)
    parser.add_argument("--coefficients", choices=("measured", "ideal"), default="measured")
    parser.add_argument("--front-door", action="store_true",
                        help="load every coefficient through the register protocol")
    parser.add_argument("--plant", help="alter expected word CASE:INDEX to check the checker, or give the model "
                        "a short fault window with CASE:window")
    args = parser.parse_args(argv)

    if args.coefficients == "measured":
        Path(args.out).mkdir(parents=True, exist_ok=True)
        sets = measured_coefficients(Path(args.out) / "measured_coefficients.txt")
        chosen = {s: tuple(np.asarray(part, dtype=np.int64) for part in sets[s]) for s in "AB"}
    else:
        chosen = {s: arith.ideal_coefficients() for s in "AB"}

    window = chain.FAULT_WINDOW
    for name in args.cases:
        case = CASES[name](args, chosen)
        # CASE:window gives the model a fault window of the idle limit alone, which the generator's
        # own check of a stopped lane must refuse
        chain.FAULT_WINDOW = lanes.IDLE_LIMIT_MAX if args.plant == f"{name}:window" else window
        write_case(case, args)
        chain.FAULT_WINDOW = window
        if args.plant:
            plant_case, index = args.plant.split(":")
            if index == "window":
                pass
            elif plant_case == name and index == "bank":
                path = Path(args.out) / name / "final_a.hex"
                lines = path.read_text().splitlines()
                line = next(i for i, text in enumerate(lines) if int(text, 16) >> 34)
                lines[line] = f"{int(lines[line], 16) ^ 0x1:09X}"
                path.write_text("\n".join(lines) + "\n")
                print(f"{name}: planted a change in bank word {line} of subband A")
            elif plant_case == name and index == "lanes":
                path = Path(args.out) / name / "lanes_a.hex"
                lines = path.read_text().splitlines()
                lines[3] = f"{int(lines[3], 16) ^ (1 << 7):020X}"
                path.write_text("\n".join(lines) + "\n")
                print(f"{name}: planted a change in bit 7 of lane 3")
            elif plant_case == name:
                path = Path(args.out) / name / "expect.hex"
                lines = path.read_text().splitlines()
                value = int(lines[int(index)], 16) ^ 0x1
                lines[int(index)] = f"{value:09X}"
                path.write_text("\n".join(lines) + "\n")
                print(f"{name}: planted a change in expected word {index}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
