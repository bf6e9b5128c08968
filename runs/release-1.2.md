# Release 1.2

Release 1.2 mends the readout's count of words in flight, which stopped every record after an
abandoned record whose abort entry had reached the record FIFO (readout chapter, Abandoned
records), makes the release judge line coverage and refuse a modified checkout, and corrects six
statements of the Ethernet and interface chapters. Its first full-device runs stopped in nextpnr's
refinement after the static placer, which was traced to the floorplan, so the floorplan changed too
(full-device record, Runs AC to AE). It is `make release` at f16d9fc, run once as one command in a
fresh clone of main with an empty build folder (`flow/release.sh`, four parts side by side, longest
first). Every part passed, in 8,542 s.

    commit f16d9fc, clean checkout, empty build folder
    part             result  seconds
    release-pnr      pass       5212
    release-gate     pass       8509
    release-golden   pass       1219
    release-ooc      pass        184
    release-top      pass       3714
    release-rates    pass       2365
    release-drain    pass       1623
    boot-plant       pass        447
    boot             pass        105
    release-model    pass        243
    model            pass         13
    release-flash-file pass         33
    release at f16d9fc: 8542 s, every part passed

| Part | Result at f16d9fc |
|---|---|
| `release-pnr` | pass: the committed seed 1 and seed 3 met every clock and hold, seed 4 missed clk_sys (97.9 MHz), seed 2 did not route within `PNR_TIMEOUT` (router2 overuse rising, stopped after 4,800 s); every crossing of seeds 1, 3 and 4 within its bound (2,152 bits in 135 groups); hold at zero skew worst 0.264 ns |
| `release-golden` | pass: seeds 1, 2 and 3 met every clock and hold, seed 1 chosen |
| `release-ooc` | pass: every unit alone a third above its clock on seeds 1 and 2 (`dump_stitch` 160.4 and 157.4 MHz against 133, its least) |
| `release-top` | pass: 30 of 30 cases, `records_after_abandon` among them (142 s); line coverage 97.8 % (5,881 of 6,015 lines), judged against the 90 % target by the part itself |
| `release-rates` | pass: the rates of release 1.1 (783 whole frames of 2,048 channels in 1,024 cycles per correction, no gap, readout 7,134 to 7,141 cycles per record, SDRAM busy 9.02 %, 6 records none dropped or abandoned); the planted gap caught |
| `release-drain` | pass: 256 records held with the link down, then 512 datagrams at 15.643 us each (19.232 us at most); the judge failed the run on the 10.4 us once budgeted, as it must |
| `release-gate` | pass: `normal_dumps` on the synthesized netlist (374 datagrams, 375 SDRAM read bursts, 0 lost); every planted fault caught in one run: four-state 2 of 2, correction, stitch (the old count of words in flight among them), Ethernet and register file plants, and the top level 15 of 15 (`records_after_abandon` catching the old count, `reset_alone_status` and `chop_edge_sweep` their plants, recorded for the first time) |
| `boot`, `boot-plant` | pass: 14 boot cases, six planted faults caught |
| `model`, `release-model` | pass: both Murphi models and their planted faults; images -75.1 dB (A) and -73.3 dB (B) below their tones with derived coefficients, stitch step at most 0.0868 dB |
| `release-flash-file` | pass: golden seed 1 at 0x000000 and 0x400000 and primary seed 1 at 0x800000 (2,296,283 bytes each), jump command at 0xFFFF20 to 0x400000, 0 errors against the boot chapter's layout |

## Place and route of the whole device at f16d9fc

Static placer, router2, seeds 1 to 4 side by side, no allow-fail or allow-unconstrained option.

| Clock | Target (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Goal, 3 % above |
|---|---|---|---|---|---|---|
| clk_sig | 100 | 115.3 | not routed | 121.5 | 107.2 | 103.0 |
| clk_sys | 100 | **100.7** | not routed | 112.3 | **97.9** | 103.0 |
| clk_cap_a | 125 | 151.7 | not routed | 142.6 | 134.7 | 128.75 |
| clk_cap_b | 125 | 148.7 | not routed | 131.9 | 154.1 | 128.75 |
| clk_eth_tx | 125 | 148.3 | not routed | 169.1 | 158.7 | 128.75 |
| rgmii_rxc | 125 | 172.2 | not routed | 159.5 | 165.3 | 128.75 |
| hold violations (nextpnr) | 0 | none | | none | none | |
| worst hold slack, zero skew (ns) | above 0 | 0.264 | | 0.264 | 0.264 | |
| routed crossings over their bound | 0 | 0 | | 0 | 0 | |

    pnr.sh: seed 2: nextpnr did not finish in 4800 s and was stopped
    seeds met: 1 3 of 1 2 3 4
    seeds.sh: committed seed 1 and 2 of 4 seeds met

The requirement (every clock and hold on the committed seed and on one of three others) is met. The
two goals that release 1.0 and 1.1 met are not: seed 1 is 0.7 % above clk_sys, not 3 %, and two of
four seeds meet, not three. Seed 1's worst clk_sys path is the dump queue's request address into its
store logic and register read value (9.93 ns, 8.82 of routing), the same path that limited release
1.1's seed 1 at 116.1 MHz. Seed 2's router2 did not converge, as on seed 2 of Run AC with the release
1.1 floorplan. With the skew of the routed clock tree at the assumed 39.1 ps per tile every seed
misses hold, as in releases 1.0 and 1.1; that figure is reported and not part of the verdict (known
issues). The region report listed 0, 2, 1 and 2 blocks outside their regions on seeds 1 to 4, all
next to an edge on row 22.

| Golden image | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|
| clk_sig | 107.3 | 106.9 | 107.8 |
| clk_sys | 109.9 | 113.8 | 113.9 |
| clk_cap_a | 152.6 | 142.7 | 147.7 |
| clk_cap_b | 138.1 | 149.6 | 142.1 |
| clk_eth_tx | 154.6 | 153.5 | 164.0 |
| rgmii_rxc | 172.9 | 151.2 | 161.8 |

Resources of seed 1: 49,760 logic cells of 83,640, 51,286 flip-flops, 159 of 208 DP16KD, 112 of
156 MULT18X18D, 98 I/O cells. The pins, banks, I/O standards and clocks are those of release 1.1
(`git diff 608d018 f16d9fc -- constraints/ffts.lpf` is empty); the floorplan script changed.

![placement of seed 1](full-device-placement-release-1.2.png)

## Checks of the release flow

`flow/release.sh` refused a checkout with modified and untracked files before starting any part
(`release refused: the checkout at e231def has modified or untracked files`, run by hand during the
change), and `tests/flow/test_release_gate.py` plants a modified file, an untracked file and a file in
the build folder, and coverage of 89.9 % and none, and sees each refused. `make release-top` judged
the coverage of this release (`coverage: pass`, 97.8 %).

No earlier ECO script or netlist patch exists: every layout of this project, this one included, is
made from the RTL and the constraints by `flow/full.sh`.
