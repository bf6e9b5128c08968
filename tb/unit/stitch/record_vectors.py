#!/usr/bin/env python3
import argparse
import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import stitch_ref  # noqa: E402

TAG_DATA, TAG_START, TAG_END, TAG_ABORT = 0, 1, 2, 3
UNITY = 0x0001_0000


def gain(exponent, mantissa=0x10000):
    return (exponent & 0xFF) << 24 | (mantissa & 0x1FFFF)


# number, bank, meas, length, crossover, b_offset, order, gain A, gain B, bins A, bins B,
# reclaim (delay, subband, bank) or None, system reset delay or 0, consumer hold or None
RECORDS = [
    (0, 0, 0, 4080, 2040, 2032, 0, UNITY, gain(-3, 0x1C000), [], [], None, 0, None),
    (1, 1, 0, 4090, 1000, 3000, 3, gain(127, 0x1FFFF), gain(-128), [], [], None, 0, None),
    (2, 0, 1, 0, 2040, 2032, 0, gain(2, 0x14000), gain(-1, 0x1F000), [0, 512, 77], [1, 300], None, 0, None),
    (3, 1, 0, 4080, 2040, 2032, 0, UNITY, UNITY, [], [], (3000, 0, 1), 0, None),
    (4, 0, 0, 2000, 900, 0, 2, UNITY, gain(1), [], [], None, 1500, None),
    (5, 1, 0, 0, 2040, 2032, 0, UNITY, UNITY, [], [], None, 0, None),
    (6, 0, 1, 4080, 2040, 2032, 0, UNITY, UNITY, [], [], None, 0, None),
    (7, 1, 1, 4080, 2040, 2032, 0, UNITY, gain(3, 0x11111), [], list(range(0, 504, 8)) + [512], None, 0, None),
    (8, 0, 0, 300, 100, 50, 1, UNITY, UNITY, [], [], (100, 1, 1), 0, None),
]

# The consumer hold is (hold at, release after): held from the start of the record (0) or that many
# cycles after its descriptor, and released that many cycles after the reclaim (0 keeps it held).
# A held FIFO fills with the record's first words, so its reclaim writes an abort entry. Nothing
# of record 2 of HELD_TWICE reaches the full FIFO, so its reclaim must leave no trace but word 13.
HELD = [
    (0, 0, 0, 200, 100, 0, 0, UNITY, UNITY, [], [], None, 0, None),
    (1, 1, 0, 4080, 2040, 2032, 0, UNITY, gain(-2, 0x18000), [], [], (2500, 0, 1), 0, (0, 300)),
    (2, 0, 1, 0, 2040, 2032, 0, gain(1), UNITY, [3, 500, 1000], [2, 700], None, 0, None),
    (3, 1, 0, 4080, 1000, 3000, 3, UNITY, gain(2, 0x12345), [], [], None, 0, None),
    (4, 0, 0, 1500, 700, 100, 1, gain(-1), UNITY, [], [], None, 0, None),
    (5, 1, 1, 0, 2040, 2032, 0, UNITY, UNITY, list(range(1, 640, 10)), [], None, 0, None),
    (6, 0, 0, 4080, 2040, 2032, 0, UNITY, UNITY, [], [], None, 0, None),
]

HELD_TWICE = [
    (0, 0, 0, 300, 100, 50, 0, UNITY, UNITY, [], [], None, 0, None),
    (1, 1, 0, 4080, 2040, 2032, 0, UNITY, UNITY, [], [], (2000, 1, 1), 0, (0, 0)),
    (2, 0, 1, 0, 2040, 2032, 0, UNITY, UNITY, [5, 6], [7], (1500, 0, 0, "none"), 0, (0, 20)),
    (3, 1, 0, 4080, 2040, 2032, 2, UNITY, UNITY, [], [], (1500, 0, 1), 0, (100, 200)),
    (4, 0, 1, 0, 2040, 2032, 0, gain(3), UNITY, [9, 10, 11, 12], [13], None, 0, None),
    (5, 1, 0, 4080, 2040, 2032, 1, UNITY, UNITY, [], [], None, 0, None),
    (6, 0, 0, 1000, 500, 500, 0, UNITY, gain(-1, 0x10001), [], [], None, 0, None),
    (7, 1, 1, 0, 2040, 2032, 0, UNITY, UNITY, list(range(64)), list(range(448, 512)), None, 0, None),
]

PLANS = {"records": RECORDS, "held": HELD, "held_twice": HELD_TWICE}


def record_data(number, seed):
    rng = random.Random(seed * 1000 + number)
    integ = []
    for _ in range(2):
        words = [rng.getrandbits(rng.randint(0, 54)) for _ in range(2048)]
        for channel, value in ((1, 1), (2, 0), (3, (1 << 24) + 1), (4, (1 << 24) + 3),
                               (5, (1 << 54) - 1), (6, 1 << 53), (2047, (1 << 24) - 1),
                               (1023, 4286582784), (1025, 2)):
            words[channel] = value
        integ.append(words)
    meas = [[rng.getrandbits(64) for _ in range(512)] for _ in range(2)]
    return integ, meas


# chopper fields of each record: mode, phase, end cause, edge known, edge offset. Record 0 has the
# mode off, records 1 to 3 set every offset bit and alternate them, and the rest draw offsets whose
# three header parts are distinct and non-zero.
CHOP = {0: (0, 0, 0, 0, 0), 1: (1, 1, 1, 1, 0xFFFF_FFFF), 2: (1, 0, 2, 1, 0xAAAA_AAAA),
        3: (1, 1, 0, 0, 0x5555_5555)}


def chopper(number):
    if number in CHOP:
        return CHOP[number]
    rng = random.Random(100 + number)
    while True:
        offset = rng.getrandbits(32)
        parts = (offset >> 18, offset >> 9 & 0x1FF, offset & 0x1FF)
        if 0 not in parts and len(set(parts)) == 3:
            return 1, number & 1, number % 3, number >> 1 & 1, offset


def descriptor(number):
    rng = random.Random(number)
    chop = dict(zip(("chop_enable", "chop_phase", "chop_end", "chop_edge_known", "chop_offset"),
                    chopper(number)))
    return {**chop, "number": number, "seconds": 100 + number, "cycles": rng.getrandbits(27),
            "frames": 196 + number, "integrated_a": 190 + number, "integrated_b": 196 - number,
            "saturated_a": number & 1, "saturated_b": number >> 1 & 1, "fault_a": number >> 2 & 1,
            "fault_b": 1, "not_locked": number >> 1 & 1, "pulse_missed": number & 1,
            "coef_set_a": number >> 2 & 1, "coef_set_b": number & 1,
            "meas_saturated_a": number >> 1 & 1, "meas_saturated_b": number >> 2 & 1,
            "generation_a": 0x1000 + number, "generation_b": 0xF000 + number}


def expected(plan, seed):
    records = []
    abandoned = 0
    for entry in PLANS[plan]:
        (number, bank, meas, length, crossover, b_offset, order, gain_a, gain_b,
         bins_a, bins_b, reclaim, sysrst, _) = entry
        integ, meas_words = record_data(number, seed)
        d = dict(descriptor(number), meas=meas)
        if meas:
            payload = stitch_ref.measurement(integ, meas_words, (gain_a, gain_b), (bins_a, bins_b))
        else:
            payload = stitch_ref.spectrum(integ, (gain_a, gain_b), length, crossover, b_offset, order)
        counts = (len(bins_a), len(bins_b)) if meas else (0, 0)
        words = stitch_ref.header(d, len(payload), abandoned, crossover, b_offset, order,
                                  counts) + payload
        tags = [TAG_START] + [TAG_DATA] * (len(words) - 2) + [TAG_END]
        aborted = reclaim is not None and reclaim[2] == bank
        silent = aborted and reclaim[3:] == ("none",)
        if not silent:
            records.append({"number": number, "entries": list(zip(tags, words)), "aborted": aborted,
                            "restart": sysrst > 0})
        abandoned = abandoned + 1 if aborted else 0
    return records


def abandonments(plan):
    return sum(1 for entry in PLANS[plan] if entry[11] is not None and entry[11][2] == entry[1])


def write_plan(plan, prefix, seed):
    lines = []
    for entry in PLANS[plan]:
        (number, bank, meas, length, crossover, b_offset, order, gain_a, gain_b,
         bins_a, bins_b, reclaim, sysrst, hold) = entry
        d = descriptor(number)
        flags = (d["saturated_a"] | d["saturated_b"] << 1 | d["fault_a"] << 2 | d["fault_b"] << 3
                 | d["not_locked"] << 4 | d["pulse_missed"] << 5 | d["coef_set_a"] << 7
                 | d["coef_set_b"] << 8 | d["meas_saturated_a"] << 9 | d["meas_saturated_b"] << 10)
        delay, subband, other = (reclaim or (0, 0, 0))[:3]
        hold_at, release = hold or (-1, 0)
        if hold_at > 0 and delay <= hold_at:
            raise SystemExit(f"plan {plan}: record {number} is reclaimed before its consumer hold")
        lines.append(f"R {number} {bank} {meas} {length} {crossover} {b_offset} {order} "
                     f"{gain_a:08x} {gain_b:08x} {len(bins_a)} {len(bins_b)} "
                     f"{delay} {subband} {other} {sysrst} {hold_at} {release}")
        lines.append(f"D {d['seconds']} {d['cycles']} {d['frames']} {d['integrated_a']} "
                     f"{d['integrated_b']} {flags} {d['generation_a']} {d['generation_b']} "
                     f"{d['chop_enable']} {d['chop_phase']} {d['chop_end']} {d['chop_edge_known']} "
                     f"{d['chop_offset']:08x}")
        # unused slots of the list hold junk that must not appear in a record
        lines.append("A " + " ".join(str(b) for b in bins_a + [1000 + i for i in range(64 - len(bins_a))]))
        lines.append("B " + " ".join(str(b) for b in bins_b + [900 + i for i in range(64 - len(bins_b))]))
        integ, meas_words = record_data(number, seed)
        pathlib.Path(f"{prefix}_{number}_integ.hex").write_text(
            "".join(f"{w:014x}\n" for words in integ for w in words))
        pathlib.Path(f"{prefix}_{number}_meas.hex").write_text(
            "".join(f"{w:016x}\n" for words in meas_words for w in words))
    return "\n".join(lines) + "\n"


def parse(path):
    entries, refused, ended, busy, pulses = [], None, False, None, None
    for line in pathlib.Path(path).read_text().splitlines():
        fields = line.split()
        if fields[0] == "W":
            entries.append((int(fields[1]), int(fields[2], 16)))
        elif fields[0] == "X":
            entries.append(("X", None))
        elif fields[0] == "REFUSED":
            refused = int(fields[1])
        elif fields[0] == "BUSY":
            busy = (int(fields[1]), int(fields[2]))
        elif fields[0] == "ABANDONED":
            pulses = int(fields[1])
        elif fields[0] == "END":
            ended = True
        else:
            raise SystemExit(f"{path}: unknown line '{line}'")
    return entries, refused, ended, busy, pulses


def check(log_path, plan, seed):
    entries, refused, ended, busy, pulses = parse(log_path)
    errors = []
    if not ended:
        errors.append("log has no END line, the simulation stopped")
    elif refused != 0:
        errors.append(f"the FIFO refused {refused} words outside a reset")
    if busy is not None:
        errors.append(f"readout still busy {busy[1]} cycles after record {busy[0]}, the plan stopped there")
    if ended and pulses != abandonments(plan):
        errors.append(f"record_abandoned pulsed {pulses} times, {abandonments(plan)} records abandoned")

    # split the stream into records at start entries, dropping what a reset cut off
    records, current = [], None
    for tag, data in entries:
        if tag == "X":
            if current is not None:
                records.pop()
            current = None
            continue
        if tag == TAG_START:
            current = [(tag, data)]
            records.append(current)
        elif current is None:
            errors.append(f"entry {tag}:{data:08x} outside a record")
        else:
            current.append((tag, data))
            if tag in (TAG_END, TAG_ABORT):
                current = None

    want = expected(plan, seed)
    if len(records) != len(want):
        errors.append(f"{len(records)} records, {len(want)} expected")
    for ref in want[len(records):]:
        errors.append(f"record {ref['number']} missing")
    for got, ref in zip(records, want):
        name = f"record {ref['number']}"
        if ref["aborted"]:
            if got[-1] != (TAG_ABORT, ref["number"]):
                errors.append(f"{name}: ends in {got[-1]}, expected an abort entry")
            body = got[:-1]
            if len(body) >= len(ref["entries"]):
                errors.append(f"{name}: aborted after all {len(body)} words")
            want_body = ref["entries"][:len(body)]
        else:
            body, want_body = got, ref["entries"]
            if len(body) != len(want_body):
                errors.append(f"{name}: {len(body)} entries, {len(want_body)} expected")
        bad = [(n, g, w) for n, (g, w) in enumerate(zip(body, want_body)) if g != w]
        for n, g, w in bad[:5]:
            errors.append(f"{name} word {n}: got {g[0]}:{g[1]:08x}, expected {w[0]}:{w[1]:08x}")
        if bad:
            errors.append(f"{name}: {len(bad)} entries differ")
    resets = sum(1 for tag, _ in entries if tag == "X")
    return errors, len(records), resets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mode", choices=("gen", "check"))
    parser.add_argument("file")
    parser.add_argument("--data", help="prefix of the memory files")
    parser.add_argument("--plan", choices=sorted(PLANS), default="records")
    parser.add_argument("--seed", type=int, default=3)
    args = parser.parse_args()
    if args.mode == "gen":
        pathlib.Path(args.file).write_text(write_plan(args.plan, args.data, args.seed))
        return 0
    errors, count, resets = check(args.file, args.plan, args.seed)
    for e in errors:
        print("stitch:", e)
    print(f"stitch: {args.plan}, {count} records, {resets} system resets, {'FAIL' if errors else 'pass'}")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
