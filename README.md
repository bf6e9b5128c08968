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

Release 1.2 mends the readout's count of words in flight, which stopped every
record after an abandoned record whose abort entry had reached the record
FIFO, makes the release judge line coverage and refuse a modified checkout,
and corrects six statements of the Ethernet and interface chapters. Its
first full-device runs stopped in nextpnr's refinement after the static
placer, which was traced to a floorplan region whose edge had no block RAM
sites next to it, so the floorplan changed as well (floorplan chapter). It
is `make release` at f16d9fc, run once as one command from a clean clone
with an empty build folder (8,542 s, `runs/release-1.2.md`).
Every part passed in that one run. The requirement on the committed seed
is met, but the project's goals of 3 % margin and three of four seeds are
not (Open, below). The figures below come from that run unless the row names
another. No ECO script or netlist patch exists; every layout is made from
the RTL and constraints by `flow/full.sh`.

### Met

| Target | Figure | Run |
|---|---|---|
| Every clock and hold met on the committed seed and one of three others, no allow-fail or allow-unconstrained option | seeds 1 and 3 met every clock and hold; worst hold slack 0.264 ns with zero skew; every crossing within its bound (2,152 bits, 135 groups) | release 1.2 at f16d9fc |
| Golden image from the same sources | seeds 1, 2 and 3 met every clock and hold, seed 1 chosen | release 1.2 at f16d9fc (`flow/golden.sh`) |
| Same pins and clocks as release 1.1 | `git diff 608d018 f16d9fc -- constraints/ffts.lpf` is empty; the floorplan script changed (floorplan chapter) | release 1.2 at f16d9fc |
| Integrator and readout grow by at most a tenth with the chopper | integrator unchanged by the chopper, readout LUT4 +0.5 %, flip-flops +1.6 % | single-unit synthesis at release 1.1, budget chapter |
| Every unit alone a third faster than its clock, seeds 1 and 2 | every unit passes; least margin `dump_stitch` 157.4 MHz against 133; `meas_accum` and `power_integ` placed with HeAP | release 1.2 at f16d9fc (`make release-ooc`) |
| Interleaving images at least 60 dB below the tone, coefficients derived from measurement-mode records, 34 tones per subband | worst -75.1 dB (A), -73.3 dB (B); -38.9 and -36.9 dB uncorrected | release 1.2 at f16d9fc; `runs/model-images.md` |
| No step above 0.1 dB at the stitch with flat noise and unequal analog gains | worst 0.0868 dB | release 1.2 at f16d9fc; `runs/model-stitch.md` |
| Dump queue protocol model-checked before its RTL | both Murphi models pass, three planted faults found | release 1.2 at f16d9fc (`make model`) |
| RTL bit for bit against the model at the top level, records at the record FIFO and as UDP datagrams through the SDRAM model | 30 of 30 release cases pass, none listed as a known failure (`records_after_abandon`, 6 chopper cases, `lane_stop_sweep`, `realign_phase_step`, `reset_alone_status` among them); CI set of 9 cases passes | release 1.2 at f16d9fc (`make release-top`); `make test` |
| Records go on after an abandoned record | `records_after_abandon` (records held at the queue input by a slow count-word program, one record abandoned with its abort entry, every later record as a datagram), two held-read-side runs of the readout testbench; both fail with the old count of words in flight | release 1.2 at f16d9fc; `make test` (unit) |
| A lost lane flags the affected dumps | every frame holding a wrong word of a stopped lane is out of integration through the fault window (`lane_stop_sweep`, and 100 positions in the model) | release cases; model tests |
| Chopper: no integrated frame holds a sample of the other phase or of a settling time | six chopper cases with the sample-side check from the converter model, records bit for bit | release cases |
| Tests fill the dump queue with the link pulled, drop a lane and load coefficients mid-run | `queue_fill`, `queue_fill_measurement` and `chop_queue_fill` (four-slot build), the 2,048-slot ring in the queue unit testbench, `lane_fault_mid_frame` and `lane_stop_sweep`, `coefficient_swap`, `measurement_mode` and `full_rates` loads through the register protocol | release cases |
| Full-length run in Verilator shows the stated rates | 196-frame dumps with a chopper, full 16 KiB records: 2,048 channels per 1,024 cycles in every frame, readout 7,134 to 7,141 cycles per record, SDRAM busy 9.02 %, no frame or record lost | release 1.2 at f16d9fc |
| Drain of a held queue at full length | 256 full records held with the link pulled, then 15.643 us per datagram (3,995 records per second) | release 1.2 at f16d9fc (`make release-drain`) |
| Line coverage of the RTL by the top-level testbench, judged by `make release-top`, which fails below 90 % | 97.8 % (5,881 of 6,015 lines) (90 % required) | release 1.2 at f16d9fc; `make test` builds without coverage |
| A release runs only from a clean checkout with an empty build folder | `flow/release.sh` refuses modified or untracked files and a non-empty build folder before any part starts; seen refusing a modified checkout, and in `tests/flow/test_release_gate.py` | `make test` |
| Golden image and fallback, load counter, run number new at every load | 14 boot cases with a flash model and a configuration-loader model, six planted faults caught | release 1.2 at f16d9fc (`make boot`, `make boot-plant`) |
| Netlist smoke test | `normal_dumps` passes on the synthesized netlist, 374 datagrams, 375 SDRAM read bursts | release 1.2 at f16d9fc (`make release-gate`) |
| No unknown control output after reset (Icarus, four-state) | passes, both planted faults caught | release 1.2 at f16d9fc (`make release-gate`); `make test` |
| Planted faults of the gate caught in one run | four-state, correction, stitch, Ethernet, register file and 15 of 15 top-level plants | release 1.2 at f16d9fc (`make release-gate`) |
| Flash file of both images | golden seed 1 and primary seed 1 assembled by `ecpmulti` and read back against the boot chapter's layout, 0 errors; not loaded on a device | release 1.2 at f16d9fc |
| Pins, banks and I/O standards against the Trellis database | 98 ports on 119 of 259 I/O, 0 errors | `python3 flow/check_pins.py` |
| Device resources | 49,760 logic cells (59 %), 51,286 flip-flops (61 %), 159 of 208 EBR, 112 of 156 MULT18X18D, 98 I/O cells | release 1.2 at f16d9fc, seed 1 |

### Open

- The project's release goals, met in releases 1.0 and 1.1, are missed in
  1.2: the committed seed 1 meets clk_sys by 0.7 % (100.7 MHz), not 3 %,
  and two of four seeds meet every clock, not three. Seed 4 missed clk_sys
  (97.9 MHz) and seed 2's router did not converge within `PNR_TIMEOUT`
  (release record). The worst paths are routing.
- nextpnr's refinement after the static placer loops for good when a block
  lies outside its region next to an edge without sites. The regions now end
  on sites of their type and the floorplan script refuses edges that do not,
  but the static placer still leaves one to three blocks per seed outside
  their regions, which `constraints/region_report.py` lists and does not
  refuse (known issues).
- Hold is met by nextpnr's check and by the project's check with zero skew
  on the primary clock lines. The worst slack there, 0.264 ns, is the clock
  skew that every seed can absorb. The family data sheet's skew of the
  primary clock network could not be read, and the Trellis database has no
  figure for it, so hold with skew is not shown. With the routed clock tree
  at an assumed 39.1 ps per tile every seed misses.
- The golden image is taken from the first of three seeds that passes, not
  from a committed seed.
- After a realignment a subband's stream can land one sample group apart
  from where it was. The testbench and the model follow such a move within
  the capture chapter's landing rule, but the rule is checked against the
  case's own first landing, not against a latency derived from the capture
  path (known issues).
- The chopper cases ran one converter path latency (about 19 cycles), never
  the ends of the chapter's bound, and the synchronizer is not metastable
  in simulation (known issues).
- A held queue drains at 15.6 us per datagram, not at the 10.4 us of the
  byte path, because the sender fetches each fragment before it sends it;
  the requirements set no drain rate (budget chapter).
- Two device behaviours of the boot chapter (what PROGRAMN loads, and the
  fallback through the jump command) rest on `ecpmulti` and a second-hand
  source, not on the Lattice device sections. No image was loaded on a
  device.

Every open item, miss and untested case is listed with its reason in
`doc/known_issues.rst`, and every review finding with its test in
`doc/design_review.rst`.

## Test

The test command, run by `.ci/run` on every landing:

    make test

It lints the whole top level (Verilator `-Wall` and yosys `read_slang`),
checks the generated twiddle table and the manual's tables, runs the model
tests and their planted faults, the tests of the flow tools (placement
estimate, hold check and long-connection list on small routed designs, and
the case summary shared by the run scripts), every unit testbench and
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
| `make release-drain` | the queue filled with full records and the link pulled, then drained with the host acknowledging and reading registers; the drain rate judged against the budget chapter |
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
