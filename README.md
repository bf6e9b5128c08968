# surgut-ffts

Production image of a two-subband airborne FFT spectrometer with
interleaving-mismatch correction, for one LFE5U-85F (grade 8, CABGA554),
written in SystemVerilog.

Each subband takes a four-core 10-bit converter at 4 x 100 MS/s over eight
LVDS lanes, removes the per-core offsets, transforms the cores in two packed
1,024-point FFTs, splits them into core spectra and corrects the interleaving
mismatch with loaded coefficients into 2,048 channels per 1,024 cycles. The
powers are integrated without dead time into double-buffered banks. Dumps of
2 ms to 10 s are stitched across the subband overlap, timestamped from PPS,
queued in SDRAM and sent as UDP datagrams over RGMII. The design is described
in the reference manual under `doc/` (start at `doc/index.rst`).

## Status

Release 1.0 is `make release` at da83745, run once as one command from a
clean clone with an empty build folder (`runs/release-1.0.md`). Place and
route of the whole device met every clock and hold on all four seeds. The
run ended with failed parts, listed under Open with their cause and what
followed. Each figure below names the record that made it and the commit.
The CI cases of `make test` run on every landing.

### Met

| Target | Figure | Run |
|---|---|---|
| Every clock and hold met on the committed seed and one of three others, no allow-fail or allow-unconstrained option | all four seeds met; seed 1: clk_sig 110.8, clk_sys 108.7, clk_cap_a 126.0, clk_cap_b 136.9, clk_eth_tx 153.0, rgmii_rxc 189.0 MHz; worst hold slack 0.264 ns with zero skew | release at da83745; `runs/release-1.0.md` |
| Release goal of three of four seeds meeting every clock | four of four | release at da83745 |
| Interleaving images at least 60 dB below the tone, coefficients derived from measurement-mode records, 34 tones per subband | worst -75.1 dB (A), -73.3 dB (B); -38.9 and -36.9 dB uncorrected | release at da83745; `runs/model-images.md` |
| No step above 0.1 dB at the stitch with flat noise and unequal analog gains | worst 0.0868 dB | release at da83745; `runs/model-stitch.md` |
| Dump queue protocol model-checked before its RTL | both Murphi models pass, three planted faults found | `make model` at b6f1272 (the release part found no `rumur`, see Open) |
| RTL bit for bit against the model at the top level, records at the record FIFO and as UDP datagrams through the SDRAM model | 16 of 18 release cases pass (two listed under Open); CI set of 8 cases passes | release at da83745; `make test` at this commit |
| Tests fill the dump queue with the link pulled, drop a lane and load coefficients mid-run | `queue_fill` (four-slot build, drops counted, held records drained in order), the 2,048-slot ring filled and wrapped in the queue unit testbench, `lane_fault_mid_frame` against the alignment bounds, `coefficient_swap`, `measurement_mode` and `full_rates` loads through the register protocol | release at da83745 |
| Full-length run in Verilator shows the stated rates | 196-frame dumps, full 16 KiB records: 2,048 channels per 1,024 cycles in every frame, readout 7,134 cycles per record, SDRAM busy 9.02 %, 16 datagrams per dump (7.05 % of the line), no frame or record lost | release at da83745; `runs/release-1.0.md` |
| Golden image and fallback, load counter, run number new at every load | 14 boot cases at the top level with a flash model and a configuration-loader model, six planted faults caught | release at da83745 (`make boot`, `make boot-plant`) |
| Netlist smoke test | `normal_dumps` passes on the synthesized netlist, 374 datagrams, 375 SDRAM read bursts | release at da83745 |
| Every clock crossing listed, synchronized and bounded in the routed delays | 2,117 bits in 128 groups, 0 over their bound on all four seeds | release at da83745 |
| Line coverage of the RTL by the top-level testbench | 97.2 % (90 % required) | release at da83745 |
| Pins, banks and I/O standards against the Trellis database | 98 ports on 119 of 259 I/O, 0 errors | `python3 flow/check_pins.py` |
| No unknown control output after reset (Icarus, four-state) | passes, planted faults caught | `make test`; release gate run again at b6f1272 |
| Device resources | 49,231 logic cells (59 %), 50,720 flip-flops (61 %), 159 of 208 EBR, 112 of 156 MULT18X18D, 98 I/O cells | release at da83745, seed 1 |

### Open

- **The 3 % margin on every clock of the committed seed is missed on
  clk_cap_a**, which seed 1 meets at 126.0 MHz (goal 128.75); every other
  clock of seed 1 is at least 8.7 % above its target. The capture clocks
  fell on most seeds with the cross-device pass although the capture unit
  did not change, and they are the least margin left (release record,
  full-device record).
- **The golden image misses on the committed seed**: clk_cap_b 121.2 MHz
  on seed 1 and clk_sig 92.9 MHz on seed 2; seed 3 meets every clock. The
  flash file was assembled by hand from golden seed 3 and primary seed 1
  and read back against the boot chapter's layout, 0 errors; it was not
  loaded on a device.
- Failed release parts and what followed: the netlist test passed but the
  gate script stopped before its planted faults. After the script fix the
  part was run again at b6f1272: the netlist test and the four-state,
  correction and Ethernet plants passed, and the register file and
  top-level plants passed once their targets followed the cross-device
  changes (abb8c59, 5c501c9), but not in one run of the part.
  `capture_core` alone misses 167 MHz on seed 1 by 0.1 MHz. The static placer did not converge on `meas_accum` alone, which
  HeAP placed at 171.5 and 170.6 MHz (target 133). `make model` found no
  `rumur` on the release machine and passed once it was installed.
- `lane_fault_mid_frame` and `domain_resets` fail and are listed: after a
  realignment the subband's stream can land one sample group apart, and the
  testbench and the model do not follow the move (known issues).
- Hold is met by nextpnr's check and by the project's check with zero skew
  on the primary clock lines. With the skew of the routed clock tree at an
  assumed 39.1 ps per tile every seed misses; the device data has no
  figure for the primary clock network, so hold with skew is not shown.
- Two device behaviours of the boot chapter (what PROGRAMN loads, and the
  fallback through the jump command) rest on `ecpmulti` and a second-hand
  source, not on the Lattice device sections.
- The chopper-phase gating (a later change) is not built; its input pin is
  placed.

Every open item, miss and untested case is listed with its reason in
`doc/known_issues.rst`, and every review finding with its test in
`doc/design_review.rst`.

## Test

The test command, run by `.ci/run` on every landing:

    make test

It lints the whole top level (Verilator `-Wall` and yosys `read_slang`),
checks the generated twiddle table and the manual's tables, runs the model
tests and their planted faults, the tests of the flow tools (placement
estimate, hold check and long-connection list on small routed designs), every unit testbench and
the capture unit's planted faults, the short top-level cases against the
bit-exact model (records and datagrams), the four-state check of the top
level in Icarus, synthesizes the whole design with its replica, crossing and
handshake checks and packs it for the device, runs the constraint and
crossing checks with their planted faults, and runs the planted-fault table
of `tests/cases/mutants.tsv`.

Outside CI:

| Target | What it runs |
|---|---|
| `make model` | the Murphi models of the dump queue and their planted faults (Rumur) |
| `make release` | every part below side by side (`flow/release.sh`), each reported with its time and result |
| `make release-pnr` | place and route of the whole device on four seeds with the routed crossing bounds and hold checks of each (`flow/full.sh`; seed 1 and one other must meet) |
| `make release-golden`, `make release-flash-file` | the golden image on seeds 1 to 3 with the first passing seed chosen (`flow/golden.sh`), and the flash file of it and the primary image assembled with `ecpmulti` and read back against the boot chapter's layout |
| `make release-top`, `make release-rates` | every top-level case with line coverage; the full-length run with its rate checks |
| `make release-gate` | the netlist smoke test and the planted faults of the four-state run, the register file and the top level |
| `make release-ooc`, `make release-model` | every unit alone on two seeds; the model acceptance runs |
| `make boot`, `make boot-plant` | the boot cases with the flash and configuration-loader models, and their planted faults |
| `make flash-image` | both images on one seed each and the flash file |

The tools are those of the machine image: yosys 0.69 with `read_slang`,
nextpnr-ecp5 0.11.1 and ecppack, Verilator 5.046, Icarus Verilog 13, and
Python 3.11 with NumPy, pytest and docutils (`.ci/run` installs the Python
packages). `make model` also needs Debian's `rumur`.

## Layout

| Folder | Content |
|---|---|
| `rtl/` | the image: `top`, `capture`, `signal`, `control`, `system`, `eth`, `lib` |
| `constraints/` | LPF and the floorplan script |
| `flow/` | synthesis, place and route, timing, pin, crossing and document checks |
| `model/ffts/` | bit-exact model, converter model, calibration |
| `tools/` | owner tools (coefficient derivation, stitch gains), generators, planted faults |
| `formal/queue/` | Murphi models of the dump queue |
| `tb/` | unit testbenches, top-level testbench, primitive models |
| `tests/` | model tests, test inputs (`tests/cases/`) |
| `runs/` | run records |
| `doc/` | reference manual |
