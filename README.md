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

Release 1.1 adds the chopper-phase gating to release 1.0 (chopper chapter of
the manual), with the extended fault window of a stopped lane, the landing
rule of a realignment and the cases of the release 1.0 review. It is `make
release` at 608d018, run once as one command from a clean clone with an
empty build folder (4,184 s, `runs/release-1.1.md`). Place and route, the
golden image, the full-length rates and drain, the boot cases, the models
and the flash file passed. Three parts failed and were run again after
their fixes: the netlist gate (its testbench copy did not build, fixed at
1373909), the unit runs (the static placer circled on the integrator alone,
which is now placed with HeAP) and the top-level cases (the machine's disk
filled during the run). The top-level cases passed 29 of 29 when run again at e09cfd3, and the netlist test passed there; the state of the gate's planted faults is in the release record. The figures below come from the
release run unless the row names another run. Release 1.0 (`make release`
at 2246e27, `runs/release-1.0.md`) met every part in one run.

### Met

| Target | Figure | Run |
|---|---|---|
| Every clock and hold met on the committed seed and one of three others, no allow-fail or allow-unconstrained option | all four seeds met; worst hold slack 0.264 ns with zero skew; every crossing within its bound (2,152 bits, 135 groups, the chopper input's synchronizer and its status crossings among them) | release 1.1 at 608d018 |
| Release goal: committed seed at least 3 % above every clock | seed 1: clk_sig 115.1, clk_sys 116.1, clk_cap_a 139.1, clk_cap_b 151.9, clk_eth_tx 161.2, rgmii_rxc 161.3 MHz (goal 103.0 and 128.75) | release 1.1 at 608d018 |
| Release goal: three of four seeds meeting every clock | four of four; least margin seed 3 clk_sys 101.4 MHz | release 1.1 at 608d018 |
| Golden image from the same sources | seed 3 met every clock and hold and was chosen; seeds 1 and 2 missed (98.7 MHz clk_sig, 97.5 MHz clk_sys) | release 1.1 at 608d018 (`flow/golden.sh`) |
| Same pins, clocks and floorplan as release 1.0 | `git diff 2246e27 608d018 -- constraints/` is empty; the chopper input's only change is its load | release 1.1 at 608d018 |
| Integrator and readout grow by at most a tenth | integrator unchanged by the chopper (flip-flops 13 % fewer since its squares moved into the multipliers), readout LUT4 +0.5 %, flip-flops +1.6 %, EBR and multipliers unchanged; frame control LUT4 +52 % (no limit) | single-unit synthesis, budget chapter |
| Every unit alone a third faster than its clock, seeds 1 and 2 | every unit passes; least margin `dump_stitch` 163.4 MHz against 133; frame control 184.6 and 176.7 MHz; `meas_accum` and `power_integ` placed with HeAP (`power_integ` 168.7 and 170.5 MHz) | release 1.1 at 608d018 (`make release-ooc`), `power_integ` at e09cfd3 |
| Interleaving images at least 60 dB below the tone, coefficients derived from measurement-mode records, 34 tones per subband | worst -75.1 dB (A), -73.3 dB (B); -38.9 and -36.9 dB uncorrected | release 1.1 at 608d018; `runs/model-images.md` |
| No step above 0.1 dB at the stitch with flat noise and unequal analog gains | worst 0.0868 dB | release 1.1 at 608d018; `runs/model-stitch.md` |
| Dump queue protocol model-checked before its RTL | both Murphi models pass, three planted faults found | release 1.1 at 608d018 (`make model`) |
| RTL bit for bit against the model at the top level, records at the record FIFO and as UDP datagrams through the SDRAM model | 29 of 29 release cases pass, none listed as a known failure (6 chopper cases, `lane_stop_sweep`, `realign_phase_step`, `reset_alone_status`, `queue_fill_measurement` and `queue_reset_mid_drain` among them); CI set of 9 cases passes | `make release-top` at e09cfd3 (same RTL and testbench as 608d018); `make test` |
| A lost lane flags the affected dumps | every frame holding a wrong word of a stopped lane is out of integration through the fault window, stops over the last 80 samples of a frame and the first of the next (`lane_stop_sweep`, and 100 positions in the model) | release cases; model tests |
| Chopper: no integrated frame holds a sample of the other phase or of a settling time | six chopper cases with the sample-side check from the converter model, records bit for bit; a 4,080-channel chopper record of 16,384 bytes read by the release 1.0 parser | release cases |
| Tests fill the dump queue with the link pulled, drop a lane and load coefficients mid-run | `queue_fill`, `queue_fill_measurement` and `chop_queue_fill` (four-slot build, drops counted, held records drained in order), the 2,048-slot ring in the queue unit testbench, `lane_fault_mid_frame` and `lane_stop_sweep`, `coefficient_swap`, `measurement_mode` and `full_rates` loads through the register protocol | release cases |
| Full-length run in Verilator shows the stated rates | 196-frame dumps with a chopper, full 16 KiB records: 2,048 channels per 1,024 cycles in every frame, readout 7,134 to 7,141 cycles per record, SDRAM busy 9.02 %, 16 datagrams per dump (7.05 % of the line), no frame or record lost, no frame of one phase in a dump of the other | release 1.1 at 608d018 |
| Drain of a held queue at full length | 256 full records held with the link pulled, then 15.643 us per datagram (3,995 records per second, budget limit 15.8 us) with the host acknowledging and reading registers; a full ring drains in 0.586 s at 2 ms dumps, and a reboot of up to 4.11 s drops no record | release 1.1 at 608d018 (`make release-drain`) |
| Line coverage of the RTL by the top-level testbench, judged by `make release-top`, which fails below 90 % | 97.4 % (5,854 of 6,009 lines) (90 % required) | `make release-top` at e09cfd3 (same RTL and testbench as 608d018); `make test` builds without coverage |
| Golden image and fallback, load counter, run number new at every load | 14 boot cases at the top level with a flash model and a configuration-loader model, six planted faults caught | release 1.1 at 608d018 (`make boot`, `make boot-plant`) |
| Netlist smoke test | `normal_dumps` passes on the synthesized netlist, 374 datagrams, 375 SDRAM read bursts | `make release-gate` at e09cfd3 (the release run at 608d018 stopped in its testbench copy) |
| No unknown control output after reset (Icarus, four-state) | passes, both planted faults caught | `make release-gate` at e09cfd3 (the release run at 608d018 stopped in its testbench copy); `make test` |
| Flash file of both images | golden seed 3 and primary seed 1 assembled by `ecpmulti` and read back against the boot chapter's layout, 0 errors; not loaded on a device | release 1.1 at 608d018 |
| Pins, banks and I/O standards against the Trellis database | 98 ports on 119 of 259 I/O, 0 errors | `python3 flow/check_pins.py` |
| Device resources | 49,778 logic cells (60 %), 51,285 flip-flops (61 %), 159 of 208 EBR, 112 of 156 MULT18X18D, 98 I/O cells | release 1.1 at 608d018, seed 1 |

### Open

- Release 1.1 did not pass in one run: three parts failed at 608d018 and
  passed when run again on their own after the fixes (release record).
- Hold is met by nextpnr's check and by the project's check with zero skew
  on the primary clock lines. The worst slack there, 0.264 ns in release
  1.1 as in 1.0, is the clock skew that every seed can absorb. The family
  data sheet's skew of the primary clock network could not be read, and the
  Trellis database has no figure for it, so hold with skew is not shown.
  With the routed clock tree at an assumed 39.1 ps per tile every seed
  misses.
- The worst path of every clock is mostly routing, and the misses of the
  last runs moved between units from run to run (known issues).
- The golden image is taken from the first of three seeds that passes, not
  from a committed seed; in release 1.1 only seed 3 met.
- After a realignment a subband's stream can land one sample group apart
  from where it was. The testbench and the model follow such a move within
  the capture chapter's landing rule (`realign_phase_step`), but the rule
  is checked against the case's own first landing, not against a latency
  derived from the capture path (known issues).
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
