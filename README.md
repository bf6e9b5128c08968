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

Release 1.0 is `make release` at 805d869, run once as one command from a
clean clone with an empty build folder (`runs/release-1.0.md`). It ended
with failed parts, listed under Open with their cause and what followed.
Each figure below names the record that made it and the commit. The CI
cases of `make test` run on every landing.

### Met

| Target | Figure | Run |
|---|---|---|
| Interleaving images at least 60 dB below the tone, coefficients derived from measurement-mode records, 34 tones per subband | worst -75.1 dB (A), -73.3 dB (B); -38.9 and -36.9 dB uncorrected | release at 805d869; `runs/model-images.md` |
| No step above 0.1 dB at the stitch with flat noise and unequal analog gains | worst 0.0868 dB | release at 805d869; `runs/model-stitch.md` |
| Dump queue protocol model-checked before its RTL | both Murphi models pass, three planted faults found | release at 805d869 (`make model`) |
| RTL bit for bit against the model at the top level, records at the record FIFO and as UDP datagrams through the SDRAM model | 16 of 18 release cases pass (two listed under Open); CI set of 8 cases passes | release at 805d869; `make test` at this commit |
| Tests fill the dump queue with the link pulled, drop a lane and load coefficients mid-run | `queue_fill` (four-slot build, drops counted, held records drained in order), the 2,048-slot ring filled and wrapped in the queue unit testbench, `lane_fault_mid_frame` against the alignment bounds, `coefficient_swap`, `measurement_mode` and `full_rates` loads through the register protocol | release at 805d869 |
| Full-length run in Verilator shows the stated rates | 196-frame dumps, full 16 KiB records: 2,048 channels per 1,024 cycles in every frame, readout 7,130 cycles per record, SDRAM busy 9.02 %, 16 datagrams per dump (7.05 % of the line), no frame or record lost | `runs/release-1.0.md`, `runs/rates-full-length.md` |
| Golden image and fallback, load counter, run number new at every load | 14 boot cases at the top level with a flash model and a configuration-loader model, five planted faults caught | release at 805d869 (`make boot`, `make boot-plant`) |
| Every unit a third faster than its clock alone | every unit on seeds 1 and 2, the flash controller included | release at 805d869 (`release-ooc`) |
| Every clock crossing listed, synchronized and bounded in the routed delays | 2,117 bits in 127 groups, 0 over their bound on all four seeds | release at 805d869 |
| Line coverage of the RTL by the top-level testbench | 97.0 % (90 % required) | release at 805d869 |
| Pins, banks and I/O standards against the Trellis database | 98 ports on 119 of 259 I/O, 0 errors | `python3 flow/check_pins.py` |
| No unknown control output after reset (Icarus, four-state) | passes, planted faults caught | `make test`; release gate at f28f57f |
| Device resources | 50,650 logic cells (61 %), 46,048 flip-flops (55 %), 159 of 208 EBR, 112 of 156 MULT18X18D, 98 I/O cells | release at 805d869, seed 1 |

### Open

- **Whole-device timing is not met by the release netlist.** Of seeds 1 to
  4 only seed 2 meets every clock, and the committed seed 1 misses clk_sig
  at 99.4 MHz; seed 3 misses clk_sys (95.0 MHz) and seed 4 clk_sig
  (94.6 MHz). The worst paths are single nets across a subband's half in
  the correction unit and a compare chain of the dump queue. Run S, with the
  same units before the second clk_sys pass, met seeds 1 and 3 (clk_sig 105.8
  to 116.6 MHz). The release goal of 3 % above every clock on the committed
  seed and three of four seeds met is not reached either
  (`runs/release-1.0.md`, `runs/full-device.md`).
- Hold is met by nextpnr's check and by the project's check with zero skew
  on the primary clock lines. With the skew of the routed clock tree at an
  assumed 39.1 ps per tile every seed misses; the device data has no
  figure for the primary clock network, so hold with skew is not shown.
- The golden image misses clk_sys on seeds 1 to 3 (97.9, 99.9 and
  96.2 MHz; on seed 1 in the flash buffer read path of its boot sequencer)
  and meets every clock on seed 5
  (seed 4 was stopped unfinished). The flash file was assembled from golden
  seed 5 and primary seed 2 and read back against the boot chapter's
  layout, 0 errors; it was not loaded on a device.
- `register_blocks` and `phy_100_mbps` failed in the release run. The
  first was a design fault (a signal reset alone arrived at the alignment
  sequencer as a capture fault), fixed in the capture unit after the
  release (4b18760); the second expected no datagram where the queue chapter
  lets the one in progress finish, and the case was corrected (bdabc79).
  Both pass with the CI set at bdabc79. The capture fix has not been through
  synthesis and place and route of the whole device, so the figures of the
  release are those of 805d869.
- The netlist smoke test first failed in the release on two testbench
  wrapper faults; after their fix it passes `normal_dumps` on the release
  netlist (f28f57f, 374 datagrams).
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
| `make release-golden`, `make release-flash-file` | the golden image, and the flash file of both images assembled with `ecpmulti` and read back against the boot chapter's layout |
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
