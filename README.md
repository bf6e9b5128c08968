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

Each figure below names the run record that made it and the commit it was
made at; the records in `runs/` give the commands. The CI cases of `make
test` run on every landing.

### Met

| Target | Figure | Run |
|---|---|---|
| Interleaving images at least 60 dB below the tone, coefficients derived from measurement-mode records, 34 tones per subband (32 away from the calibration tones) | worst -75.1 dB (A), -73.3 dB (B); -38.9 and -36.9 dB uncorrected | `runs/model-images.md`, b7c81e5 and 0d5e4b0 |
| No step above 0.1 dB at the stitch with flat noise and unequal analog gains | worst 0.0868 dB, gains from the owner's tool | `runs/model-stitch.md`, 0d5e4b0 |
| Dump queue protocol model-checked before its RTL | both Murphi models pass, three planted faults found | `make model`, `doc/queue.rst` |
| RTL bit for bit against the model at the top level, records at the record FIFO and as UDP datagrams through the SDRAM model | 6 of 6 CI cases pass; release list: `realign_across_boundary`, `domain_resets`, `front_door_load`, `queue_rewind_mid_drain` pass, `queue_fill` not runnable (listed) | `make test` at this commit; release list at f74dcc7 and ce5df32 (`doc/verification.rst`) |
| Every unit a third faster than its clock alone | every unit on seeds 1 and 2 | `runs/ooc-all-units.md`, cb319b7 |
| Every clock met on the whole device, hold too, committed seed and one of three others, no allow-fail or allow-unconstrained option | seeds 1 and 4 meet: seed 1 clk_sig 100.04, clk_sys 100.45, capture 130.1 and 133.8, Ethernet 172.7 and 179.0 MHz; no hold violation, worst hold slack 0.264 ns (zero skew on primary lines); seeds 2 and 3 miss (listed below) | `runs/full-device.md`, release flow at cfa52c3 |
| Every clock crossing bounded in the routed delays | 2,115 bits in 126 groups, 0 over their bound on all four seeds | `runs/full-device.md`, cfa52c3 |
| Device resources and bitstream | 49,385 logic cells (59 %), 50,608 flip-flops (60 %), 159 of 208 EBR, 112 of 156 MULT18X18D, 97 I/O cells for 118 of 259 pins; `ecppack` packs seeds 1 and 4 | `runs/full-device.md`, cfa52c3 |
| Pins, banks and I/O standards against the Trellis database | 97 ports, 0 errors | `python3 flow/check_pins.py` |
| Every clock crossing listed and synchronized in the netlist | 2,115 bits in 126 groups, 0 failures | `make synth`, cfa52c3 |
| Line coverage of the RTL by the top-level testbench, release list | 94.1 % (90 % required), 10 of 11 cases pass, `queue_fill` not runnable | `doc/verification.rst`, 9b237fe (RTL of cfa52c3) |
| No unknown control output after reset (Icarus, four-state) | passes, 272 signals | `runs/xcheck.md`, fbd14df; also in `make test` |
| Smoke test on the synthesized netlist | `normal_dumps` bit for bit, coefficients through the register protocol | `runs/gate-smoke.md`, 609f3b7 |

### Open

- **Timing margin on the whole device is thin.** The release flow meets
  every clock on seeds 1 and 4 only; seed 2 misses clk_sig by 0.07 MHz and
  clk_sys at 96.70 MHz, seed 3 misses clk_sys at 89.41 MHz, and seed 1
  meets clk_sig by 0.04 MHz; of seeds 1 to 8, three (1, 4 and 7) meet
  every clock. The paths left are the Ethernet register read
  multiplexer and frame decoder, the signal reset release through its DCCA,
  and the correction's unregistered multipliers (`runs/full-device.md`).
  Hold rests on nextpnr's own check and on the project's check with zero
  skew on the primary clock lines.
- Flash access is not built: golden and primary images, the boot attempt
  mark and the load counter are specified (`doc/boot.rst`) but not
  implemented, so the run number repeats after an image load.
- The chopper-phase gating (a later change) is not built; its input pin is
  placed.
- The queue fill case cannot run at the top level, because the queue depth
  is a fixed local parameter; measurement mode, PPS faults and a 100 Mb/s
  PHY are checked only by unit and model tests.
- The netlist smoke test last passed at 609f3b7. Its rerun on the current
  netlist (d7f53ac, after fixing its build for the new SDRAM model) had not
  ended 110,000 cycles past where the RTL case ends when the session
  stopped, and was not diagnosed (`runs/gate-smoke.md`). The four-state
  planted faults are older than the last RTL changes, and the release target
  has not been run as one command from a clean checkout; its parts were run
  from clean exports (records above).

Every open item, miss and untested case is listed with its reason in
`doc/known_issues.rst`, and every review finding with its test in
`doc/design_review.rst`.

## Test

The test command, run by `.ci/run` on every landing:

    make test

It lints the whole top level (Verilator `-Wall` and yosys `read_slang`),
checks the generated twiddle table and the manual's tables, runs the model
tests and their planted faults, the tests of the flow tools (placement
estimate and hold check on small routed designs), every unit testbench and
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
| `make release` | place and route of the whole device on four seeds with the routed crossing bounds and hold check of each (`flow/full.sh`; seed 1 and one other must meet), every unit alone on two seeds, the full top-level case list with line coverage, the model acceptance runs, the netlist smoke test, the four-state and register-file planted faults |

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
