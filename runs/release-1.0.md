# Release 1.0

Release 1.0 is `make release` at 2246e27, run once as one command in a
fresh clone of main with an empty build folder (`flow/release.sh`, four
parts side by side, longest first). It took 5,374 s and every part passed. Place
and route met every clock and hold on all four seeds, with the committed
seed 1 at least 3 % above every clock, and the golden image met on all
three of its seeds. The runs before it, at 93288c8, da83745, 805d869 and
c727cac, are recorded below.

    commit 2246e27, files changed against it: 0
    part             result  seconds
    release-pnr      pass       2120
    release-gate     pass       5340
    release-golden   pass       2048
    release-ooc      pass        298
    release-top      pass       2589
    release-rates    pass       2025
    boot-plant       pass        579
    boot             pass        138
    release-model    pass        297
    model            pass         16
    release-flash-file pass         33
    release at 2246e27: 5374 s, every part passed

| Part | Result at 2246e27 |
|---|---|
| `release-pnr` | every clock and hold met on seeds 1 to 4 (below); every crossing within its bound on every seed (2,117 bits in 130 groups) |
| `release-golden` | seeds 1, 2 and 3 met every clock and hold; seed 1 chosen |
| `release-ooc` | every unit on seeds 1 and 2 a third above its clock; least margin `dump_stitch` 143.7 MHz against 133; `meas_accum` with HeAP (171.5 and 178.0 MHz), `capture_core` 182.8 and 197.4 MHz on clk_cap against 167, `flash_ctrl` 180.6 and 182.6 MHz |
| `release-top` | 18 of 18 cases pass, none listed as a known failure; line coverage 97.3 % (5,655 of 5,810 lines), least covered `flash_boot.sv` 84.5 %, `reg_slice.sv` 85.0 %, `eth_rx_proc.sv` 86.0 % |
| `release-rates` | pass: each subband 783 whole frames of 2,048 channels in 1,024 cycles with no gap, readout 7,134 cycles per record over 4 records, the queue at most one record, SDRAM busy 9.02 %, 64 dump datagrams in 4 dumps (16 per dump, 7.05 % of the line), 6 records with none dropped or abandoned; the planted gap was caught |
| `release-gate` | pass: the netlist test passed `normal_dumps` on the synthesized netlist (374 datagrams, 375 SDRAM read bursts); the four-state run's two plants, 20 correction, integrator and measurement plants, three Ethernet plants, the register file and sequencer plants and the four top-level plants were all caught |
| `boot`, `boot-plant` | 14 boot cases pass; six planted faults caught |
| `model`, `release-model` | both Murphi models of the dump queue pass and their three planted faults are found; images -75.1 dB (A) and -73.3 dB (B) below their tones with derived coefficients, stitch step at most 0.0868 dB |
| `release-flash-file` | pass: golden seed 1 and primary seed 1 at 0x000000, 0x400000 and 0x800000 (2,296,283 bytes each), next-pattern addresses 0x400000, 0x800000 and 0x000000, jump command at 0xFFFF20 to 0x400000, 0 errors against the boot chapter's layout |

## Place and route of the whole device at 2246e27

Static placer, router2, seeds 1 to 4 side by side, no allow-fail or
allow-unconstrained option. The netlist and seeds are those of Run V of the
full-device record, and every figure below equals Run V's.

| Clock | Target (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Goal, 3 % above |
|---|---|---|---|---|---|---|
| clk_sig | 100 | 122.0 | 127.1 | 116.5 | 125.6 | 103.0 |
| clk_sys | 100 | 114.6 | 100.8 | 107.4 | 118.1 | 103.0 |
| clk_cap_a | 125 | 149.1 | 138.8 | 159.5 | 162.5 | 128.75 |
| clk_cap_b | 125 | 152.0 | 143.6 | 148.6 | 157.2 | 128.75 |
| clk_eth_tx | 125 | 159.7 | 158.8 | 160.0 | 160.1 | 128.75 |
| rgmii_rxc | 125 | 179.4 | 174.9 | 188.5 | 196.6 | 128.75 |
| hold violations (nextpnr) | 0 | none | none | none | none | |
| worst hold slack, zero skew (ns) | above 0 | 0.264 | 0.337 | 0.264 | 0.264 | |
| routed crossings over their bound | 0 | 0 | 0 | 0 | 0 | |

    seeds met: 1 2 3 4 of 1 2 3 4
    seeds.sh: committed seed 1 and 4 of 4 seeds met

The requirement (every clock and hold on the committed seed and on one of
three others) is met, and so are both goals of this release: seed 1 is at
least 3 % above every clock, and four of four seeds meet every clock. Seed
2 holds the least margin, clk_sys at 100.8 MHz. With the skew of the routed
clock tree at the assumed 39.1 ps per tile every seed misses hold, as
before; that figure is reported and not part of the verdict (known
issues).

| Golden image | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|
| clk_sig | 121.2 | 107.0 | 108.2 |
| clk_sys | 112.2 | 108.9 | 106.9 |
| clk_cap_a | 143.4 | 149.9 | 159.9 |
| clk_cap_b | 156.6 | 152.5 | 159.7 |
| clk_eth_tx | 152.9 | 151.8 | 157.8 |
| rgmii_rxc | 177.5 | 164.4 | 165.4 |

Resources of seed 1: 49,215 logic cells of 83,640, 51,042 flip-flops,
159 of 208 DP16KD, 112 of 156 MULT18X18D, 98 I/O cells, 14 of 56 DCCA.

![placement of seed 1, the same as Run V's](full-device-placement-v.png)

## Release run at 93288c8

`make release` at 93288c8, one command in a fresh clone of main with an
empty build folder, the first release with the capture pass and the golden
image chosen from three seeds. Place and route missed clk_sys on the
committed seed 1, and every other part that ended passed. The flash unit's
fix (2246e27) followed, Run V of the full-device record met every clock on
all four seeds with it, and the release ran again at 2246e27 (above). The
run at 93288c8 was stopped after 6,405 s, in the top-level plants of its
netlist gate, to give the machine to the release at 2246e27, so
`release-gate` did not end and `release-flash-file`, which runs last, did
not run.

    commit 93288c8, files changed against it: 0
    part             result  seconds
    release-ooc      pass        289
    release-golden   pass       2371
    release-pnr      FAIL       2632
    boot-plant       pass        625
    release-top      pass       2989
    boot             pass        169
    model            pass         19
    release-model    pass        358
    release-rates    pass       2388
    release-gate     stopped (not in parts.txt)
    release-flash-file not run

| Part | Result at 93288c8 | Cause | After |
|---|---|---|---|
| `release-pnr` | seeds 2, 3 and 4 met every clock and hold; the committed seed 1 missed clk_sys at 98.9 MHz | the flash unit's buffer write decision through two LUTs into the LUT RAM's write enable, 9.09 ns of routing (full-device record) | the write port registered (2246e27); Run V met every clock on all four seeds |
| `release-golden` | pass, every seed of 1 to 3 met every clock and hold; seed 1 chosen | | |
| `release-flash-file` | not run; it would have failed, because seed 1 packed no primary bitstream | seed 1 missed | release at 2246e27 |
| `release-top` | 18 of 18 cases pass, none listed as a known failure; line coverage 97.3 % (5,649 of 5,804 lines) | | |
| `release-rates` | pass: 2,048 channels in 1,024 cycles in every whole frame with no gap, readout 7,134 cycles per record, SDRAM busy 9.02 %, 16 datagrams per dump, nothing dropped; planted gap caught | | |
| `release-ooc` | pass, every unit on seeds 1 and 2, `meas_accum` with HeAP (171.5 and 178.0 MHz), `capture_core` 182.8 and 197.4 MHz on clk_cap | | |
| `release-gate` | stopped: the netlist test had passed `normal_dumps` (374 datagrams, 375 SDRAM read bursts), the four-state, correction, Ethernet and register file plants had all been caught, and three top-level plants had been caught when the run was stopped in the fourth | the run was stopped | release at 2246e27 |
| `boot`, `boot-plant`, `model`, `release-model` | pass: 14 boot cases, six planted faults caught; both queue models and their three planted faults; images -75.1 and -73.3 dB, stitch step 0.0868 dB | | |

## Release run at da83745

`make release` at da83745 ran once as one command in a
fresh clone of main with an empty build folder (`flow/release.sh`, four
parts side by side, longest first). It took 4,913 s (82 minutes) and ended
with a failure, because five of its eleven parts failed. Place and route
of the whole device passed on all four seeds. Two earlier runs, at 805d869
and at c727cac, are recorded below it.

    commit da83745, files changed against it: 0
    part             result  seconds
    release-pnr      pass       2459
    release-gate     FAIL       3336
    release-golden   FAIL       1741
    release-ooc      FAIL       2465
    release-top      pass       2795
    release-rates    pass       2454
    boot-plant       pass        664
    boot             pass        161
    release-model    pass        326
    model            FAIL          0
    release-flash-file FAIL          0
    release at da83745: 4913 s, failed

| Part | Result at da83745 | Cause | After |
|---|---|---|---|
| `release-pnr` | pass, every clock and hold met on seeds 1 to 4 | | |
| `release-gate` | the netlist test passed `normal_dumps` (374 datagrams, 375 SDRAM read bursts, 0 with errors), then the script stopped | the run script listed the case's error lines through `grep` under `pipefail`, and a case without an error line ended the script before its result, so the four-state, register file, correction, Ethernet and top-level planted faults did not run | script fixed (22ac782, b6f1272); the whole part run again at b6f1272 (below) |
| `release-golden` | the golden image misses `clk_cap_b` on seed 1 (121.2 MHz against 125) | the capture unit's alignment gearbox in the converter clock, six LUT levels from the lane history into the rotation enables, placed across about 15 columns | the golden netlist of the release run on seeds 2 and 3: seed 2 misses clk_sig (92.9 MHz), seed 3 meets every clock (below); the depth of the gearbox is not reduced (known issues) |
| `release-ooc` | `meas_accum` gave no timing report on seeds 1 and 2; `capture_core` missed 167 MHz on seed 1 by 0.1 MHz (166.9) | the static placer circled for the 2,400 s limit without spreading the unit's six block RAMs (RAM overlap fixed at 33.3 %); the capture core's worst converter clock path on seed 1 runs from `tap_need` through six LUT levels into the status link's data enable (5.99 ns) | `meas_accum` placed with the HeAP placer on the release run's netlist: 171.5 and 170.6 MHz on seeds 1 and 2 (target 133); `capture_core` seed 2 passes at 192.2 MHz, seed 1 is listed as a miss |
| `release-top` | 16 of 18 cases pass, the two failures are the listed ones; line coverage 97.2 % | | |
| `release-rates` | pass | full-length run and its planted gap | |
| `boot-plant`, `boot` | pass | 14 boot cases and the flash model check, six planted faults caught | |
| `release-model` | pass | images -75.1 and -73.3 dB, stitch step 0.0868 dB | |
| `model` | failed at once | `rumur` was not installed on the machine of this run | installed from Debian, `make model` passed at b6f1272 (no change under `formal/` since da83745): both models pass and their three planted faults are found |
| `release-flash-file` | failed | no golden bitstream of seed 1 | `flow/flash_image.sh` on golden seed 3 and primary seed 1 of the release run: images at 0x000000, 0x400000 and 0x800000 of 2,296,283 bytes each, next-pattern addresses 0x400000, 0x800000 and 0x000000, jump to 0x400000, 0 errors against the boot chapter's layout |

### Place and route of the whole device at da83745

Static placer, router2, seeds 1 to 4 side by side, no allow-fail or
allow-unconstrained option.

| Clock | Target (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Goal, 3 % above |
|---|---|---|---|---|---|---|
| clk_sig | 100 | 110.8 | 110.9 | 112.3 | 115.7 | 103.0 |
| clk_sys | 100 | 108.7 | 112.6 | 117.9 | 112.3 | 103.0 |
| clk_cap_a | 125 | **126.0** | 132.5 | 137.9 | **128.0** | 128.75 |
| clk_cap_b | 125 | 136.9 | 151.1 | 137.4 | 135.3 | 128.75 |
| clk_eth_tx | 125 | 153.0 | 172.1 | 159.8 | 162.9 | 128.75 |
| rgmii_rxc | 125 | 189.0 | 186.3 | 185.5 | 161.9 | 128.75 |
| hold violations (nextpnr) | 0 | none | none | none | none | |
| worst hold slack, zero skew (ns) | above 0 | 0.264 | 0.264 | 0.264 | 0.264 | |
| routed crossings over their bound | 0 | 0 | 0 | 0 | 0 | |

    seeds met: 1 2 3 4 of 1 2 3 4
    seeds.sh: committed seed 1 and 4 of 4 seeds met

The requirement (every clock and hold on the committed seed and on one of
three others) is met, and so is the goal of three of four seeds. The goal
of 3 % above every clock on the committed seed is met on five clocks and
missed on clk_cap_a, which seed 1 meets by 0.8 % (126.0 MHz). The worst path
of each clock on seed 1:

    clk_sig    9.03 ns, 7.91 of routing: meas.fetch_seen into product_valid_0 (subband B)
    clk_sys    9.20 ns, 7.90 of routing: decode.target_addr into the flash read address
    clk_cap_a  7.94 ns, 6.64 of routing: capture A's status link into word_fault
    clk_cap_b  7.30 ns, 6.19 of routing: capture B's command link into a field select

Every worst path is mostly routing. The capture clocks are the least margin
left, from the capture unit's own logic (known issues).

Resources of seed 1:

    TRELLIS_COMB: 49231 of 83640
    TRELLIS_FF: 50720 of 83640
    DP16KD: 159 of 208
    MULT18X18D: 112 of 156
    TRELLIS_IO: 98 of 365
    DCCA: 14 of 56

The crossing listing has 2,117 bits in 128 groups, and every bounded one is
within its bound in the routed delays of each seed. Hold with the skew of
the routed clock tree at the assumed 39.1 ps per tile, reported beside the
verdict, misses on every seed (worst slack per clock, ns):

| Clock | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| clk_sig | -0.632 | -0.684 | -0.632 | -0.632 |
| clk_sys | -1.125 | -1.385 | -1.306 | -0.970 |
| clk_cap_a | 0.231 | -0.190 | 0.337 | 0.275 |
| clk_cap_b | -0.401 | 0.141 | -0.361 | -0.383 |
| clk_eth_tx | 0.337 | 0.337 | 0.337 | 0.162 |
| rgmii_rxc | -0.326 | -0.363 | 0.335 | -0.518 |

![placement of the release run at da83745, seed 1](full-device-placement-release-da83745.png)

The golden image of the same sources:

| Clock | Target (MHz) | Seed 1 (release) | Seed 2 | Seed 3 |
|---|---|---|---|---|
| clk_sig | 100 | 111.7 | **92.9** | 115.2 |
| clk_sys | 100 | 107.0 | 101.1 | 102.3 |
| clk_cap_a | 125 | 151.2 | 132.5 | 131.1 |
| clk_cap_b | 125 | **121.2** | 134.2 | 150.6 |
| clk_eth_tx | 125 | 163.4 | 146.4 | 156.6 |
| rgmii_rxc | 125 | 193.6 | 187.9 | 187.9 |

Seeds 2 and 3 of the golden netlist were run from the release run's
synthesized netlist with one router thread each, after the release.

### Other parts at da83745

- Units alone (`release-ooc`): every other unit passes a third above its
  clock on seeds 1 and 2, among them the flash controller (192.6 and
  194.8 MHz), the queue unit (156.2 and 159.2 MHz), the register file
  (clk_sys 187.1 and 186.3 MHz) and the correction (175.0 and 177.2 MHz).
- Top level (`release-top`, all 18 cases with line coverage): 16 pass, and
  `lane_fault_mid_frame` and `domain_resets` fail as listed in
  `tests/known_failures.tsv`. `realign_across_boundary` passes. Line
  coverage of the RTL is 5,579 of 5,737 lines (97.2 %), the flash files
  84.5 % (`flash_boot.sv`), 92.4 % (`flash_ctrl.sv`) and 97.1 %
  (`flash_spi.sv`).
- Full length (`release-rates`): `full_rates` passes with 196-frame dumps,
  full records and a mid-run load of A's shadow set through the register
  protocol. Every frame gives 2,048 channels in 1,024 cycles on both
  subbands (783 whole frames each, 0 gaps), the readout takes 7,134 cycles
  per record, the queue holds at most one record, the SDRAM is busy 9.02 %
  of the cycles, 16 datagrams leave per dump (7.05 % of the line), and no
  frame or record is lost. Dump 0 integrates 195 of 196 frames after the
  signal reset (not checked). The planted gap is caught.
- Boot (`boot`, `boot-plant`): 14 cases and the flash model check pass, six
  planted faults caught.
- Model acceptance: worst images -75.1 dB (A) and -73.3 dB (B), stitch step
  0.0868 dB.

### Not run or not met at da83745

- The netlist test of the release passed, but the release gate's planted
  faults did not run in the release; they ran in the rerun of the part at
  b6f1272 (below).
- The golden image misses on the committed seed, so the flash file was
  assembled by hand from golden seed 3 and primary seed 1, not by
  `release-flash-file`.
- `capture_core` alone misses its 167 MHz target on seed 1 by 0.1 MHz.
- `meas_accum` alone was placed with HeAP after the static placer did not
  converge; the static placer's result is none.
- The goal of 3 % on every clock of the committed seed is missed on
  clk_cap_a (126.0 MHz, goal 128.75).
- Hold with clock skew is not shown (flow chapter).
- No image was loaded on a device.

### Release gate run again at b6f1272

`make release-gate` was run again in a fresh clone at b6f1272, which
differs from da83745 in the gate run script, the capture testbench and
run records, not in the RTL or the constraints (4,137 s). The
netlist test passed `normal_dumps` (374 datagrams, 375 SDRAM read bursts,
0 with errors), the four-state check caught both planted faults, the
correction, integrator and measurement plants caught 19 of 19, and the
Ethernet plants 3 of 3. The register file plants stopped on `bin_group`,
whose target line had become the read select copy of the cross-device pass,
so the plant script reported that it changed nothing and failed. With the
plant moved to the copy (abb8c59), `tb/control/plant.sh` caught 17 of 17
(895 s).

The top-level plants did not run in the gate rerun, because `make` stopped
at the register file plants. They were run at 5c501c9 from four copies of
`tb/top/plant.sh` with one plant each, side by side. The settle-step plant
had been judged on `lane_fault_mid_frame`, which is a listed failure and
fails without the bound message, so it reported a miss. It is now judged on
`realign_across_boundary`. All four were caught:

    caught: rtl/control/adc_align.sv (ERROR realign_across_boundary: subband A: REALIGN at cycle
            47223, aligned after 13845 samples, bound 12157 to 13029)
    caught: model/ffts/timestamp.py (ERROR pps_events: record 13 word 5: expected 000003f9, got 000003fa)
    caught: rtl/signal/frame_ctrl.sv (ERROR pps_events: record 6 word 6: expected 00002294, got 00002424)
    caught: rtl/system/dump_queue.sv (ERROR late_ack_after_reset: ACK_REJECTED reads 0 after the late
            acknowledgement)

Every part of the release gate has therefore passed once, but not in one
run of the part.

## First run at 805d869

`make release` ran once, as one command, in a fresh clone of main at
805d869 with an empty build folder (`flow/release.sh`, four parts side by
side, longest first). It took 3,722 s (62 minutes) and ended with a
failure, because five of its eleven parts failed. The host ran up to four
other simulations at the same time. Each part's result, the cause of every
failure and the fix or rerun that followed are below.

    commit 805d869, files changed against it: 0
    part             result  seconds
    release-pnr      FAIL       3114
    release-gate     FAIL        736
    release-golden   FAIL       2075
    release-ooc      pass        416
    release-top      FAIL       3306
    release-rates    pass       2764
    boot-plant       pass        590
    boot             pass        204
    release-model    pass        711
    model            pass         28
    release-flash-file FAIL          0
    release at 805d869: 3722 s, failed

| Part | Result at 805d869 | Cause | After |
|---|---|---|---|
| `release-pnr` | committed seed 1 misses clk_sig (99.4 MHz), only seed 2 meets every clock | long nets in the correction and measurement units (below) | unmet, listed |
| `release-gate` | the netlist smoke test stopped before simulating | the testbench now reads nets inside the queue and frame control units, which the netlist renames, and passes the queue depth parameter that the wrapper did not take | wrapper fixed (76f4fae, f28f57f), part rerun at f28f57f: the smoke test passes (374 datagrams, 375 SDRAM read bursts, 3,631 s), the four-state planted faults are caught (2 of 2), the register file planted faults are caught (17 of 17), and the top-level planted faults were still running when this record was written |
| `release-golden` | the golden image misses clk_sys on seed 1 (97.9 MHz) | flash buffer read path in the golden image's boot sequencer, 10.22 ns | seeds 2 to 5 of the golden netlist run afterwards: seed 2 misses clk_sys (99.9 MHz), seed 3 clk_sig and clk_sys (96.7, 96.2 MHz), seed 5 meets every clock (clk_sig 108.5, clk_sys 106.1 MHz), seed 4 was stopped unfinished once seed 5 had met |
| `release-ooc` | pass | every unit a third faster than its clock alone on seeds 1 and 2 | |
| `release-top` | 16 of 18 cases pass, line coverage 97.0 % | `register_blocks` (a fault counted after the power-up alignment) and `phy_100_mbps` (one datagram after the image saw the 100 Mb/s link) | the first is a design fault, fixed after the release in the capture unit (4b18760): the receiving side of the level fault crossing now also takes the signal reset, so a signal reset alone no longer reaches the sequencer as a fault. The second expected no datagram where the queue chapter lets the one in progress finish, and the case was corrected (bdabc79). Both pass with the CI set at bdabc79 (release-top cases record) |
| `release-rates` | pass | full-length run and its planted fault | |
| `boot-plant`, `boot` | pass | 14 boot cases, five planted faults caught | |
| `release-model` | pass | images -75.1 and -73.3 dB, stitch step 0.0868 dB | |
| `model` | pass | queue models and their planted faults | |
| `release-flash-file` | failed | no golden or primary bitstream of seed 1, because neither met timing, so `ecpmulti` aborted on the missing file | `flow/flash_image.sh` run by hand on golden seed 5 and primary seed 2 at f28f57f: images at 0x000000, 0x400000 and 0x800000 of 2,296,283 bytes each with next-pattern addresses 0x400000, 0x800000 and 0x000000, jump command to 0x400000, 0 errors against the boot chapter's layout |

### Place and route of the whole device

Static placer, router2, seeds 1 to 4 side by side, no allow-fail or
allow-unconstrained option.

| Clock | Target (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| clk_sig | 100 | **99.4** | 104.7 | 103.0 | **94.6** |
| clk_sys | 100 | 110.3 | 100.5 | **95.0** | 102.6 |
| clk_cap_a | 125 | 134.3 | 139.5 | 141.1 | 158.7 |
| clk_cap_b | 125 | 144.5 | 148.5 | 143.0 | 144.7 |
| clk_eth_tx | 125 | 156.2 | 154.7 | 149.3 | 158.6 |
| rgmii_rxc | 125 | 208.9 | 199.4 | 183.0 | 199.3 |
| hold violations (nextpnr) | 0 | none | none | none | none |
| worst hold slack, zero skew (ns) | above 0 | 0.264 | 0.264 | 0.264 | 0.264 |
| routed crossings over their bound | 0 | 0 | 0 | 0 | 0 |

    seeds met: 2 of 1 2 3 4
    seeds.sh: committed seed 1 not met

The requirement (every clock on the committed seed and on one of three
others) is not met by this netlist, and neither is the release goal of 3 %
on every clock and three of four seeds. Run S, on the same units before
the second clk_sys pass, met seeds 1 and 3. The worst clk_sig paths of the
failing seeds are single nets that cross the subband's half:

    seed 1  Net core.subband_b.corr.write_addr_..._Q[0] (74,47) -> (108,25)   5.03 ns of 10.06
            coefficient write address into the far bank's write logic
    seed 4  Net core.subband_a.corr.data_re_3[57] (32,35) -> (54,35)          6.27 ns of 10.57
            core sum shared by both halves, through its adder into a
            multiplier input register on the other half (2.93 ns)
    seed 3  clk_sys 10.52 ns: a dump queue register through a carry chain and
            five LUTs near the link state, 7.86 ns of it routing

The next fixes are a register copy of the coefficient write address and
data per half, the core sums formed once per half next to their
multipliers, and a register stage in the dump queue's compare chain.

Resources of seed 1:

    TRELLIS_COMB: 50650 of 83640
    TRELLIS_FF: 46048 of 83640
    DP16KD: 159 of 208
    MULT18X18D: 112 of 156
    TRELLIS_IO: 98 of 365
    DCCA: 14/ 56

The crossing listing has 2,117 bits in 127 groups, and every bounded one is
within its bound in the routed delays of each seed. Hold with the skew of
the routed clock tree at the assumed 39.1 ps per tile, reported beside the
verdict, misses on every seed (worst slack per clock, ns):

| Clock | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| clk_sig | -0.632 | -0.559 | -0.632 | -0.570 |
| clk_sys | -1.879 | -1.923 | -1.972 | -2.011 |
| clk_cap_a | -0.452 | -0.205 | -0.097 | -0.101 |
| clk_cap_b | 0.301 | 0.300 | -0.324 | 0.337 |
| clk_eth_tx | 0.043 | 0.079 | 0.174 | 0.130 |
| rgmii_rxc | 0.286 | 0.286 | 0.326 | -0.563 |

![placement of the release run, seed 1](full-device-placement-release.png)

### Other parts

- Units alone (`release-ooc`): every unit passes a third above its clock on
  seeds 1 and 2, the flash controller at 152.2 and 151.0 MHz, the queue unit
  at 139.5 and 137.8 MHz, the alignment sequencer at 149.4 and 165.4 MHz.
- Top level (`release-top`, all 18 cases with line coverage): 16 pass.
  Line coverage of the RTL is 5,244 of 5,404 lines (97.0 %), the flash files
  82.8 % (`flash_boot.sv`), 89.8 % (`flash_ctrl.sv`) and 97.1 %
  (`flash_spi.sv`).
- Full length (`release-rates`): `full_rates` passes with 196-frame dumps,
  full records and a mid-run load of A's shadow set through the register
  protocol. Every frame gives 2,048 channels in 1,024 cycles on both
  subbands, the readout takes 7,130 cycles per record, the queue holds at
  most one record, the SDRAM is busy 9.02 % of the cycles, 16 datagrams
  leave per dump (7.05 % of the line), and no frame or record is lost. Dump
  0 integrates 183 of 196 frames after the signal reset (not checked). The
  planted gap is caught.
- Boot (`boot`, `boot-plant`): 14 cases pass, five planted faults caught.
- Model acceptance: worst images -75.1 dB (A) and -73.3 dB (B), stitch step
  0.0868 dB. Queue models pass with their three planted faults found.

### Not run or not met

- The committed seed misses clk_sig, so the flash file of the release was
  assembled by hand from the met seeds (primary seed 2, golden seed 5), not
  by `release-flash-file`.
- The capture fix that followed the release (4b18760) changes the RTL. It
  passed the capture unit testbench and the top-level cases named above, and
  was not synthesized, placed or routed with the whole device, and the
  coverage run was not repeated.
- Hold with clock skew is not shown (flow chapter).
- No image was loaded on a device.

## Second run at c727cac, cut off

`make release` was started three times on the collision and depth passes.
The starts at 59142c1 and 8955c2b were stopped after 165 s and 7 minutes,
because the block RAM gate check drove collisions that the RAMs without
the collision bypass leave undefined (fixed in 8955c2b), and because the
top-level run scripts could report a case with many errors without its
result line (fixed in c727cac). The third start, at c727cac in a fresh
clone with an empty build folder, ran until the machine was shut down. The
parts known to have ended before that:

| Part | Result at c727cac |
|---|---|
| `release-golden` | pass, seed 1: clk_sig 106.7, clk_sys 107.2, clk_cap_a 145.8, clk_cap_b 162.6, clk_eth_tx 147.5, rgmii_rxc 171.3 MHz (1,740 s) |
| `release-pnr` | seeds 1 and 2 miss, seed 4 meets, seed 3 not finished (router2 at 1,366 overused wires at iteration 97) |
| every other part | not finished, no result |

The place and route of the primary netlist was run again at c727cac in
the next session (baseline of the cross-device pass, full-device record)
and gave the same figures on seeds 1, 2 and 4, since the tools are
deterministic for one netlist and seed:

| Clock | Target (MHz) | Seed 1 | Seed 2 | Seed 4 |
|---|---|---|---|---|
| clk_sig | 100 | **94.2** | **98.2** | 103.2 |
| clk_sys | 100 | **89.2** | 105.1 | 106.9 |
| clk_cap_a | 125 | 147.6 | 146.7 | 146.0 |
| clk_cap_b | 125 | 155.8 | 148.8 | 158.6 |
| clk_eth_tx | 125 | 147.8 | 152.8 | 167.2 |
| rgmii_rxc | 125 | 186.3 | 186.4 | 189.9 |

The worst paths were single nets between the system logic and the
subbands: frame control's bin count into the measurement unit's slot
enables (8.61 ns of routing on seed 1), the register file's merged address
register into its offset read select (3.88 and 4.66 ns, seed 1 clk_sys)
and into its bin read select (6.25 ns, seed 2 clk_sys), and the readout's
bin copy address into its select (6.20 ns, seed 2 clk_sig).
