# Full device, first place and route

## Runs

| Run | Commit | Netlist | Placer, floorplan | Result |
|---|---|---|---|---|
| A | 0698d3f without the held request | Ethernet, register file, correction chain without FFTs (most of it removed by synthesis) | static, all logic in regions | routed, clk_sys 90.9 MHz, failed |
| B | 0698d3f | as A, register requests held one cycle | static, all logic in regions | routed, clk_sys 86.1 MHz, failed |
| C | 79eaf56 | every unit except queue and SDRAM, record stream kept | static, all logic in regions | no placement, strict legalisation did not end in 20 min |
| D | 79eaf56 | as C | static, no regions | no placement, strict legalisation did not end in 8 min |
| E | 79eaf56 | as C | HeAP, all logic in regions | no placement, a packer-added carry cell could not be placed |
| F | a4cefec | every unit except flash access | HeAP, logic in regions without carry chains | no placement, first iteration did not end in 7 min |
| G | ef8dd0a | as F | HeAP, block RAMs and multipliers in regions, seeds 1 and 2 | placed, routing stopped unfinished, clk_sig and clk_sys fail in the placement estimate |

Every run used `flow/synth.sh` (yosys `read_slang`, `synth_ecp5 -nowidelut`) and
nextpnr-ecp5 with `--85k --package CABGA554 --speed 8 --lpf constraints/ffts.lpf`,
without `--timing-allow-fail` and without `--lpf-allow-unconstrained`.

## Cause and fix

Runs A and B carried only the register file, the Ethernet unit and the parts
of the signal path that synthesis kept. They failed on clk_sys in the register
path. The critical path ran from the bus master's request registers through
the address decode and the range checks into the clock enables of the
settings, twelve LUT levels:

    Info:      logic  0.18  8.02 Source core.decode.reg_error_LUT4_Z_D_LUT4_Z_D_TRELLIS_FF_Q_DI_LUT4_Z_D_LUT4_Z.F
    Info:    routing  1.08  9.10 Net core.decode.reg_error_LUT4_Z_D_LUT4_Z_D_TRELLIS_FF_Q_DI_LUT4_Z_D[2] (66,14) -> (75,7)
    Info:      setup  0.00  11.61 Source clocks.locked_sig_LUT4_A_Z_LUT4_D_Z_LUT4_D_Z_LUT4_D_Z_LUT4_C_Z_LUT4_Z_9_C_LUT4_Z_D_TRELLIS_FF_Q.CE
    ERROR: Max frequency for clock '$glbnet$clk_sys': 86.14 MHz (FAIL at 100.00 MHz)

Holding each request for one cycle in the register file (run B) did not
help, because the decode in front of it was still combinational. Since
a6ab9d8 the decode registers both the request towards a target and the
answer towards the master, so no combinational path crosses the bus.

With the whole signal path in the netlist (run C), the static placer entered
strict legalisation and did not leave it. It did the same without any
region (run D), so the static placer is not usable on this design with
nextpnr 0.11, and `flow/pnr.sh` now uses the default HeAP placer. HeAP with
all logic in regions stopped on a carry cell that the packer adds to a chain
(run E):

    ERROR: Unable to find legal placement for cell '$nextpnr_CCU2C_1016$CCU2_COMB0' of type 'TRELLIS_COMB' after 10001 attempts

Without constraints on the carry chains (run F) the first HeAP iteration did
not end within 7 minutes, which points to packed slice clusters that mix
cells of two regions. The floorplan now constrains only block RAMs and
multipliers (run G), which keeps each subband's memories and multipliers on
its own half, and the logic follows them.

## Run G

The netlist of run G (`flow/synth.sh build/top/run2` at a4cefec, floorplan
of ef8dd0a, `flow/pnr.sh SEED build/top/run2`) uses:

| Resource | Used | Device | Share |
|---|---|---|---|
| TRELLIS_COMB (LUT4 and carry halves) | 48,625 | 83,640 | 58 % |
| TRELLIS_FF | 47,062 | 83,640 | 56 % |
| DP16KD | 159 | 208 | 76 % |
| MULT18X18D | 112 | 156 | 72 % |
| TRELLIS_IO | 97 | 365 | 27 % |
| EHXPLLL | 2 | 4 | 50 % |

The 97 I/O cells carry the 118 pins of the pin plan, since each of the 21
LVDS inputs takes a pair of pins in one cell.

Both seeds placed in about 25 minutes. Router1 was stopped on both after 14
minutes, with 174,068 of 215,176 arcs of seed 1 still to route, because it
could not end within the session. The fmax figures below are nextpnr's
estimates after placement, not routed figures:

| Clock | Target (MHz) | Seed 1 | Seed 2 |
|---|---|---|---|
| clk_sig | 100 | 74.05 FAIL | 82.12 FAIL |
| clk_sys | 100 | 44.99 FAIL | 52.30 FAIL |
| clk_cap_a | 125 | 161.47 | 145.45 |
| clk_cap_b | 125 | 139.70 | 147.23 |
| clk_eth_tx | 125 | 189.43 | 210.00 |
| rgmii_rxc (clk_eth_rx) | 125 | 181.26 | 177.27 |

clk_sdram and clk_eth_tx90 drive only I/O cells and have no register path
of their own.

Seed 3 was started with `--no-route`, to take the estimated critical paths
of clk_sys and clk_sig from its log and a placement picture from its placed
netlist. It was still in the annealing refinement when the session ended and
was stopped, so neither the critical paths nor a picture exist for run G.

The next step is a complete route of run G with router2 on seeds 1 to 3,
started at the beginning of a session, and the critical paths of clk_sys and
clk_sig from it.

## Runs H and I: router2

Both runs were diagnostic: they used `--router router2 --threads N` and
`--timing-allow-fail`, so that a routed design would give the critical path
reports that nextpnr writes only after routing. Neither routed.

| Run | Netlist | Placer | Placement estimate | Routing |
|---|---|---|---|---|
| H | run G's (a4cefec, floorplan ef8dd0a), seed 1 | static, block RAM and multiplier regions, placed in about 20 min | clk_sig 80.08, clk_sys 52.30, clk_cap_a 114.32 MHz | router2 overused wires fell to 2,465 at iteration 23, rose to 5,704 at iteration 33 and stalled; stopped |
| I | synthesized between 2cc446f and 66621d2 (frame control, readout and register file changes), seed 2 | HeAP, same regions | clk_sig 66.53, clk_sys 49.69, clk_cap_b 123.23 MHz | router2 at 29,256 overused wires after 6 iterations; stopped to free the cores |

Run H shows that the static placer does place the whole device when only
block RAMs and multipliers are bound; runs C and D had logic regions or
were stopped at 8 minutes. Its wire length after placement (464,172) is
lower than HeAP's (625,456 in run G), as expected of the static placer.

The estimates of clk_sys stayed near 50 MHz after the register file was
changed (run I), although the register file alone went from 93.7 to about
123 MHz. The worst clk_sys paths of the whole device are therefore between
units, not inside the register file. Without a routed report the candidates
are those named in the known issues: the settings handshakes (source
registers over a thousand bits wide with one enable, spread towards both
halves) and the decode towards the capture and queue register blocks. For
clk_sig the frame token is the first candidate: frame control forms it from
the pair split's first flag and the correction takes it in the same cycle,
two crossings of the device in one clock.

Next fixes, for the next session: register the frame token at frame control
and delay the pair split outputs by one cycle to match; give each settings
handshake a registered, replicated enable and register its outputs near the
consumers; route with router2 from a static placement on three seeds, started
at the beginning of a session, and read the critical paths.

## Run J: placement at 90ac775

The netlist of commit 90ac775 (`flow/synth.sh build/lead/synth3`) was placed
with HeAP on seed 1 without routing (`--no-route --threads 4`, floorplan
of ef8dd0a) to give the placement picture and estimates of the current RTL.

    Info: 	          TRELLIS_FF:   48723/  83640    58%
    Info: 	        TRELLIS_COMB:   49090/  83640    58%
    Info: 	              DP16KD:     159/    208    76%
    Info: 	          MULT18X18D:     112/    156    71%
    Info: Max frequency for clock                 '$glbnet$clk_sig': 78.68 MHz (FAIL at 100.00 MHz)
    Info: Max frequency for clock                 '$glbnet$clk_sys': 57.26 MHz (FAIL at 100.00 MHz)

| Clock | Target (MHz) | Run G seed 1 | Run J seed 1 |
|---|---|---|---|
| clk_sig | 100 | 74.05 | 78.68 |
| clk_sys | 100 | 44.99 | 57.26 |
| clk_cap_a | 125 | 161.47 | 156.62 |
| clk_cap_b | 125 | 139.70 | 152.32 |
| clk_eth_tx | 125 | 189.43 | 207.86 |
| rgmii_rxc | 125 | 181.26 | 165.34 |

![placement of run J](full-device-placement-j.png)

Subband A is red, subband B blue, the shared units green, block RAMs black
and multipliers purple (`flow/placement_png.py`). Both subbands keep to
their halves, while the shared units spread over the upper part of the
device and into both halves, which lengthens the paths between them.

## Not checked or failed (runs A to J)

These notes describe the state after run J; the sections below replace
them. Routing of runs G to I was stopped unfinished, so run J has no routed
timing, crossing bound, hold figure or bitstream. The floorplan binds only
block RAMs and multipliers, because logic regions did not place (runs C to
F).

## Runs K to P: congestion maps and the first routes

Runs K1 to K3 placed the netlist of run J (90ac775) once more, K1 with
`--placer static --router router2 --router2-heatmap`, K2 with HeAP and
router2, K3 with HeAP and `--no-route --write` for `flow/place_paths.py`.
All were diagnostic (`--timing-allow-fail`). K3 reproduced run J exactly,
and `flow/place_paths.py` reproduced nextpnr's estimate of every clock to
0.01 MHz on it.

K1's router2 went from 68,996 overused wires to 429 at iteration 30 and
then rose again to 2,388 at iteration 56, when it was stopped. Its
congestion maps named a few nets over and over, most of them wide fanouts
driven through a LUT or spread across the device:

    core.frames.bin_count_b_TRELLIS_FF_Q_LSR_LUT4_Z_C[1],41
    core.subband_b.meas.bin_1[7],26
    core.readout.copy_index[2],24
    core.registers.coef_push_..._LUT4_C_Z[1],23
    core.registers.sig_push,21
    core.registers.sig_handshake.req_sync.q_LUT4_D_Z,19
    rst_sys,13
    rst_sig,11

The fixes before the next netlist (91e48e0): the frame token registered in
frame control and in the subband (ef12721), the bin-list load from a
register, the readout's 64-way bin-list select split into two registered
stages with a copy of its select per group, the measurement unit's bin
compare copied per group of eight slots (22e83aa), and the four widest
resets (`rst_sys`, `rst_sig`, `rst_sig_port`, `rst_eth_sys`) on primary
clock lines through DCCA buffers (91e48e0).

Runs P1 and P2 placed that netlist with the static placer on seeds 1 and 2
and routed it with router2 (`--threads 3`, `--timing-allow-fail`, so the
critical paths would be written). Both routed, P1 in 78 iterations and P2
in 103, with 7 to 9 minutes of router2 after 9 to 10 minutes of annealing. These
are the first routed figures of the whole device:

| Clock | Target (MHz) | P1 placed | P1 routed | P2 placed | P2 routed |
|---|---|---|---|---|---|
| clk_sig | 100 | 72.19 | **81.49** | 84.67 | **90.92** |
| clk_sys | 100 | 75.13 | **74.69** | 71.78 | **77.14** |
| clk_cap_a | 125 | 102.68 | **117.87** | 96.65 | 134.07 |
| clk_cap_b | 125 | 138.83 | 137.38 | 131.15 | 130.11 |
| clk_eth_tx | 125 | 190.44 | 159.64 | 192.94 | 156.81 |
| rgmii_rxc | 125 | 212.81 | 191.86 | 220.99 | 188.82 |

Neither log has a hold violation line (nextpnr prints its ten worst hold
paths only when one fails). The worst paths of P2 were already known from
the placement estimate of the same netlist. In clk_sig, subband A's
measurement unit runs from the stage-4 bin through the bin tests and the
64-slot allocate into the slot table (six levels, 9.4 ns of routing):

    Info:   clk-to-q  0.40  0.40 Source core.subband_a.meas.bin_4_TRELLIS_FF_Q_6.Q
    Info:    routing  2.19  6.80 Net core.subband_a.meas.bin_4_LUT4_B_D_LUT4_D_Z_LUT4_Z_10_C[2] (42,61) -> (20,43)
    Info:      setup  0.29  11.00 Source core.subband_a.meas.seen_TRELLIS_FF_Q_53.LSR
    Info: 1.58 ns logic, 9.42 ns routing

In clk_sys, the register file's coefficient push runs into the bin-list
write enables, which P2 placed from row 48 to row 92:

    Info:   clk-to-q  0.40  0.40 Source core.registers.coef_push_LUT4_Z_B_LUT4_Z_C_TRELLIS_FF_Q.Q
    Info:    routing  5.40  11.76 Net core.capture_b.datapath.command_link.src_data_..._Q_LUT4_A_Z[1] (63,59) -> (63,85)
    Info:      setup  0.00  12.96 Source core.registers.meas_bins_TRELLIS_FF_Q_1047.CE
    Info: 0.94 ns logic, 12.03 ns routing

The measurement path was rebuilt in fc81d8f (bin tests a stage early,
allocate copied per group of eight) and the register file in 9081790 and
5be7335 (one-hot select, registered strobes, grouped handshake enables).
The placement estimate of P1 also showed capture A spread from its I/O
cells at column 0 to column 81 (`rst_cap` with 471 sinks, the status link),
because the capture units have no block RAM or multiplier to hold them.

![placement of run P2](full-device-placement-p2.png)

A variant floorplan that also bound the capture units' logic cells to the
columns next to their banks entered the static placer's strict
legalisation and had not left it after 10 minutes (P4), as in runs C and D.
HeAP with the same regions is run P5.

## Runs Q1 to Q3: 7413528

The netlist of 7413528 added the register file of 9081790 and 5be7335, the
measurement unit of fc81d8f, the clocks of 35ef883 and the Ethernet reset of
7413528 to run P's. Its synthesis failed `flow/check_replicas.py`
(`allocate_4_replica` had lost its copies, fixed in ba91476), so these runs
carry that one fault. Static placer, router2, seeds 1 to 3, `--threads 2`,
`--timing-allow-fail`. All three routed.

| Clock | Target (MHz) | Q1 | Q2 | Q3 |
|---|---|---|---|---|
| clk_sig | 100 | 84.9 | 95.8 | 93.0 |
| clk_sys | 100 | 86.5 | 94.1 | 90.0 |
| clk_cap_a | 125 | 131.5 | 146.4 | 122.2 |
| clk_cap_b | 125 | 110.4 | 132.4 | 149.7 |
| clk_eth_tx | 125 | 148.0 | 152.9 | 168.6 |
| rgmii_rxc | 125 | 188.8 | 182.7 | 206.6 |

No run reported a hold violation. `flow/hold_check.py` on run P2 gave a
worst hold slack of 0.264 ns (clk_sig) with the skew of the primary lines
taken as zero.

The worst paths and their fixes:

- clk_sys, all three: the register decode's `target_addr` through the
  Ethernet register read multiplexer, eight levels. The Ethernet registers
  now take the request into registers and answer a cycle later (d198aa4).
- clk_sig, Q1 and Q2: frame control's frame end, first-frame and last-frame
  compares (a 20-bit carry compare) into the enables of the dump schedule.
  These are registers now, last_frame a compare read only at a frame end
  with a simulation check (d198aa4).
- clk_sig, Q3: the measurement unit's 64-way slot-table select into the
  capture read address. It is read through two registered selects of eight
  (d198aa4).
- clk_cap_a and clk_cap_b: the capture reset from a synchronizer near the
  middle through an inverter to the DELAYF LOADN pins at the edge, 6.7 to
  7.5 ns of one net:

      Info:    routing  6.70  ... Net core.capture_b.rst_cap (74,78) -> (124,57)

  The capture reset runs on a primary line through a DCCA now and LOADN
  comes from a register per lane (57fa960).

## Runs R1 to R4: 57fa960, first run with every clock met

The netlist of 57fa960 adds the registered system interfaces (adc_spi,
adc_align, capture_regs, the capture units' clk_sys sides and the queue,
record `runs/ooc-system-interfaces.md`), the Ethernet register answers,
frame control's registered frame marks, the measurement unit's two-stage
slot read and the capture reset on a primary line. Static placer, router2,
seeds 1 to 4, `--threads 2`, still with `--timing-allow-fail` so that failing
seeds would write their reports. All four routed, with 10.5 to 11 minutes of
annealing and 6.5 to 10 minutes of router2 each, four runs side by side.

| Clock | Target (MHz) | R1 | R2 | R3 | R4 |
|---|---|---|---|---|---|
| clk_sig | 100 | 102.1 | 102.8 | 110.3 | 101.6 |
| clk_sys | 100 | 101.2 | **92.4** | **95.3** | **87.0** |
| clk_cap_a | 125 | 135.1 | 145.6 | 138.6 | 145.8 |
| clk_cap_b | 125 | 143.1 | 148.5 | 150.2 | 148.0 |
| clk_eth_tx | 125 | 154.3 | 158.0 | 157.2 | 155.7 |
| rgmii_rxc | 125 | 145.9 | 195.0 | 149.5 | 168.0 |

Seed 1 met every clock and no run reported a hold violation. Resources:
49,330 TRELLIS_COMB and 50,447 TRELLIS_FF of 83,640 (59 % and 60 %), 159 of
208 DP16KD, 112 of 156 MULT18X18D.

The clk_sys misses of seeds 2 to 4 had three causes. R2: the B alignment
sequencer's reply match into its command enables, the path that 5c23105
registers once more (these runs did not carry it). R3: the Ethernet
register address through the
write decode into the enables of the 48-bit address registers, a 4.3 ns
enable net (fixed in 49d72d3). R4: the bus decoder's target address into
the register file's bin-list read narrowing, 3.8 and 5.6 ns of two nets
(fixed in 05bca4c):

    core.decode.target_addr_TRELLIS_FF_Q_3 -> core.registers.bin_group_TRELLIS_FF_Q_59 DI
    11.50 ns: 0.72 ns logic, 10.38 ns routing, 4 levels

The nearest clk_sig path, with 0.27 ns of slack in R2, is the correction's
coefficient product: a sum register into a MULT18X18D without input
registers and on to the product register (3.07 ns logic, 6.27 ns routing).

![placement of run R1](full-device-placement-r1.png)

## Release flow at 49d72d3

The netlist of 49d72d3 (`flow/synth.sh`, all three fixes above) went through
`flow/pnr.sh` on seeds 1 to 4 side by side (`PNR_THREADS=2`), the release
flow: static placer, router2, no `--timing-allow-fail`. All four routed and
none met every clock. nextpnr stopped each with an error after writing its
report:

    ERROR: Max frequency for clock                 '$glbnet$clk_sys': 96.21 MHz (FAIL at 100.00 MHz)

| Clock | Target (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| clk_sig | 100 | 106.5 | **87.6** | **98.8** | 113.0 |
| clk_sys | 100 | **96.2** | **88.8** | **94.8** | **93.6** |
| clk_cap_a | 125 | 142.7 | 145.8 | 143.4 | 129.8 |
| clk_cap_b | 125 | 146.1 | 150.5 | 134.0 | 150.2 |
| clk_eth_tx | 125 | 160.0 | 161.0 | 154.2 | 161.9 |
| rgmii_rxc | 125 | 136.0 | 177.1 | 170.8 | 147.3 |

No hold violation was reported. Each seed failed on a different path, each a
few LUT levels spread over 20 to 40 rows or columns:

| Seed | Clock | Path | Delay (ns) | Routing (ns) |
|---|---|---|---|---|
| 1 | clk_sys | register file coefficient push into the coefficient FIFO write enable | 10.39 | 9.01 |
| 2 | clk_sig | readout header index through the header word select into the record pipeline | 11.42 | 10.12 |
| 2 | clk_sys | Ethernet receive buffer EBR output into the frame decoder, one 6.99 ns net | 11.26 | 6.99 |
| 3 | clk_sig | pair split first flag and frame token into the enable of the 640-bit bin list | 10.12 | 9.55 |
| 3 | clk_sys | register file bin-list read select, 16 ways per group | 10.54 | 9.25 |
| 4 | clk_sys | alignment sequencer state into the lane eye enables, seven levels | 10.68 | 9.03 |

The next netlist registers the coefficient push a second time, gives each
bin-list group of the register file its own copy of the read select, loads
the measurement unit's bin list from a register set one cycle ahead by a new
`out_first_early` of the pair split (with a simulation check), and issues
header words from a register. The receive-buffer read and the alignment
sequencer are left as they are.

## Release flow at cfa52c3: seeds 1 and 4 meet every clock

The netlist of cfa52c3 (fixes of the previous section) went through the
release flow on seeds 1 to 4 side by side: `flow/pnr.sh SEED` with
`PNR_THREADS=3` (static placer, router2, no `--timing-allow-fail`, no
`--lpf-allow-unconstrained`), then `CHECK_ONLY=1 flow/seeds.sh DIR 1 2 3 4`
for the routed crossing bounds and the hold check of each seed. Synthesis
took about 7 minutes, annealing 7 to 11 minutes and router2 6 to 7 minutes
per seed. The RTL of cfa52c3 is unchanged up to the commit of this record.

| Clock | Target (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| clk_sig | 100 | 100.04 | **99.93** | 106.95 | 102.12 |
| clk_sys | 100 | 100.45 | **96.70** | **89.41** | 104.22 |
| clk_cap_a | 125 | 130.14 | 135.59 | 130.17 | 137.14 |
| clk_cap_b | 125 | 133.83 | 141.70 | 135.04 | 145.67 |
| clk_eth_tx | 125 | 172.74 | 166.50 | 149.59 | 154.32 |
| rgmii_rxc | 125 | 178.95 | 183.32 | 179.76 | 159.85 |
| hold violations (nextpnr) | 0 | none | none | none | none |
| worst hold slack (`flow/hold_check.py`, ns) | above 0 | 0.264 | 0.264 | 0.264 | 0.264 |
| routed crossings over their bound | 0 | 0 | 0 | 0 | 0 |
| bitstream (`ecppack`) | | packed | not packed | not packed | packed |

    seeds met: 1 4 of 1 2 3 4
    seeds.sh: committed seed 1 and 2 of 4 seeds met

Seed 1, the committed seed, and seed 4 meet every clock and hold. Seed 1
meets clk_sig by 0.04 MHz and clk_sys by 0.45 MHz, so its margin is small.
Resources of seed 1:

    Info: 	        TRELLIS_COMB:   49385/  83640    59%
    Info: 	          TRELLIS_FF:   50608/  83640    60%
    Info: 	              DP16KD:     159/    208    76%
    Info: 	          MULT18X18D:     112/    156    71%
    Info: 	          TRELLIS_IO:      97/    365    26%
    Info: 	                DCCA:      14/     56    25%

The 97 I/O cells carry the 118 pins. The hold check took the skew of the
primary lines as zero and assumed 0.258 ns for the six I/O cell pins that the
Trellis database has no hold figure for (flow chapter). The crossing listing
has 2,115 bits in 126 groups, and every bounded one is within its bound in
the routed delays of each seed.

The worst paths of seed 1 are a reset release and a carry chain:

    Info: Critical path report for clock '$glbnet$clk_sig' (posedge -> posedge):
    Info:   clk-to-q  0.40  0.40 Source clocks.rst_sig_local_TRELLIS_FF_Q.Q
    Info:    routing  3.06  3.46 Net clocks.rst_sig_local (48,41) -> (3,46)
    Info:      logic  0.00  3.46 Source clocks.rst_sig_buffer.CLKO
    Info: 1.49 ns logic, 8.50 ns routing

    clk_sys: core.ethernet.sys.rx_proc.head[8] through 22 levels with a carry chain
    into the reply write enable, 9.96 ns (3.14 ns logic, 6.81 ns routing)

The misses of seeds 2 and 3 and the nearest paths of the others:

| Seed | Clock | Path | Delay (ns) |
|---|---|---|---|
| 2 | clk_sig | correction sum register through a MULT18X18D without registers into the product register, one 4.19 ns net | 10.01 |
| 2 | clk_sys | Ethernet frame decoder's reply writer index into its staging registers | 10.34 |
| 3 | clk_sys | Ethernet register address through the read multiplexer into the answer register, fields spread over the upper middle | 11.18 |
| 1, 3 | clk_sig | signal reset synchronizer to its DCCA at the left edge (3.1 ns), then through the coefficient FIFO's read-side logic | 9.35 to 10.00 |

Next fixes, not made: register the Ethernet read multiplexer in two stages,
place the reset synchronizers' DCCA use so the synchronizer output does not
cross to the edge first (or take the FIFO read-side reset from a local
register), and give the correction's multipliers their input registers by
instantiating MULT18X18D with REG_INPUTA and REG_INPUTB.

![placement of the release run, seed 1](full-device-placement.png)

Subband A is red, subband B blue, the shared units green, block RAMs black
and multipliers purple.

### Seeds 5 to 8

To see how often the cfa52c3 netlist closes, `flow/pnr.sh` ran seeds 5 to 8
afterwards with `PNR_THREADS=2`, the same flow. Seed 7 meets every clock;
the others miss one clock by 0.15 to 5.1 MHz. None printed a hold violation.
Their crossings and hold check were not run.

| Clock | Target (MHz) | Seed 5 | Seed 6 | Seed 7 | Seed 8 |
|---|---|---|---|---|---|
| clk_sig | 100 | **99.85** | 101.12 | 101.14 | 104.46 |
| clk_sys | 100 | 102.73 | **98.06** | 102.22 | **94.91** |
| clk_cap_a | 125 | 144.18 | 141.82 | 141.46 | 139.49 |
| clk_cap_b | 125 | 158.30 | 138.99 | 140.10 | 141.98 |
| clk_eth_tx | 125 | 143.41 | 160.82 | 160.31 | 145.39 |
| rgmii_rxc | 125 | 177.12 | 171.56 | 161.24 | 156.94 |

Three of eight seeds (1, 4 and 7) meet every clock. clk_sig misses on two
seeds by less than 0.2 MHz and clk_sys on four seeds by 1.9 to 10.6 MHz.

## Not checked or failed (release flow at cfa52c3)

- Seeds 2 and 3 miss clk_sig (99.93 MHz) and clk_sys (96.70 and 89.41 MHz).
  The requirement of the committed seed and one of three others is met by
  seeds 1 and 4, with 0.04 MHz of margin on seed 1's clk_sig. Of seeds 1 to
  8, three meet every clock.
- Hold is nextpnr's own check, which printed no violation, and the
  project's `flow/hold_check.py` with zero skew on the primary lines; clock
  insertion delays and the six I/O cell pins without a database figure are
  assumptions.
- The bitstreams were packed but not loaded on a device.
- The flash access is not built, so its logic is in no run.

## Placement estimate at 9e0dce6: registered multipliers and cmd_ready

The release flow at cfa52c3 met clk_sig by 0.04 MHz on seed 1. Its nearest
clk_sig paths were of two kinds. On seeds 1 and 3 the release of `rst_sig`
ran from its synchronizer near the middle to the DCCA at the left edge
(3.06 and 3.11 ns), through the correction's `cmd_ready = !rst &&
!swap_request` into the pop, read pointer and read multiplexer of the
coefficient FIFO. On seeds 2 and 4 it was a correction product, a fabric
operand register through a MULT18X18D without registers (3.07 ns of cell
delay) into a fabric product register. The cfa52c3 netlist has 112
MULT18X18D and none with a register in use, because synth_ecp5 maps a
product to the multiplier alone.

Since 0f6fafb (final form 9e0dce6) the correction and the FFT stages
instantiate the multiplier through `mult18_reg`, with its input and output
registers, in place of the fabric registers on either side. The latency of
every unit is unchanged. The correction's `cmd_ready` is a register, so
`rst_sig` reaches the FIFO only as an asynchronous clear (clocks chapter).

| MULT18X18D in the netlist | cfa52c3 | 9e0dce6 |
|---|---|---|
| input and output registers in use (correction, FFT) | 0 | 96 |
| without registers (integrator, measurement, readout) | 112 | 16 |

The netlist of 9e0dce6 (`flow/synth.sh build/top`) was placed on seeds 1
and 2 with the release flow's placer settings and `--no-route --write`, and
`flow/place_paths.py` ran on each placement. For cfa52c3 the same script ran
on the routed netlists of the release flow, whose placement it reads. The
figures are the script's estimates of the worst path of each kind, in ns,
with nextpnr's routed delay beside them where that path was the worst of
its seed:

| clk_sig path | cfa52c3 routed | cfa52c3 estimate s1 / s2 / s3 | 9e0dce6 estimate s1 / s2 |
|---|---|---|---|
| `rst_sig` through logic into the coefficient FIFO | 10.00 (s1), 9.35 (s3) | 9.02 / 9.69 / 9.35 | no such path |
| any other `rst_sig` path | | 7.64 / 8.57 / 8.02 | 8.18 / 7.89 |
| fabric operand through a multiplier into a fabric register | 10.01 (s2), 9.79 (s4) | 7.93 / 9.48 / 8.05 | no such path |
| into a multiplier's input register | | | 7.19 / 7.49 |
| coefficient block RAM output into its register | | 8.41 / 8.16 / 9.53 | 8.54 / 8.16 |
| worst clk_sig path | 10.00 / 10.01 / 9.35 | 9.02 / 9.69 / 9.53 | 8.57 / 8.16 |

| Clock estimate (MHz) | cfa52c3 s1 | cfa52c3 s2 | cfa52c3 s3 | 9e0dce6 s1 | 9e0dce6 s2 |
|---|---|---|---|---|---|
| clk_sig, nextpnr after placement | 110.90 | 103.23 | 104.96 | 116.71 | 122.50 |
| clk_sig, routed | 100.04 | 99.93 | 106.95 | not routed | not routed |

The worst clk_sig paths left in the estimates of 9e0dce6 are block RAM
outputs into their registers (correction banks and measurement banks, 4.26
ns of clock-to-output each), the measurement unit's bin-count compare into
`enabled` (8.57 ns on seed 1, a long net from frame control) and frame
control's `finished` carry chain (8.00 ns on seed 2). The DP16KD output
register would take the 4.26 ns out of the block RAM paths, but yosys does
not map it and the RAMs would have to be instantiated; it is not done.

Not checked: the netlist of 9e0dce6 was not routed, so no routed clk_sig or
clk_sys figure, hold figure or crossing bound exists for it. The estimate of
clk_sys moved between the two placements (102.87 and 74.74 MHz, the latter
in the dump queue's record tag path), which these changes do not touch and
which the estimate alone does not explain.

## Run S: flash unit, registered multipliers and the clk_sys stages together

The first whole-device run with the flash unit in the netlist. It is the
release flow (`flow/full.sh`, static placer, router2, `PNR_THREADS=2`, seeds
1 to 4 side by side) on a merge of the flash unit (f694959), the registered
multipliers and `cmd_ready` (9e0dce6) and the clk_sys stages as far as
43801b6. The merge commit itself was a trial build and is not on main; its
parts are. The host ran other simulations at the same time (load 20 to 33),
so the 76 minutes of the run say little about its normal length.

| Clock | Target (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| clk_sig | 100 | 112.9 | 116.3 | 116.6 | 105.8 |
| clk_sys | 100 | 104.7 | **99.1** | 100.5 | **96.2** |
| clk_cap_a | 125 | 141.1 | 131.6 | 142.4 | 144.5 |
| clk_cap_b | 125 | 154.9 | 145.0 | 140.6 | 144.4 |
| clk_eth_tx | 125 | 161.4 | 149.0 | 143.9 | 146.9 |
| rgmii_rxc | 125 | 197.7 | 175.0 | 184.9 | 192.9 |
| worst hold slack, zero skew (ns) | above 0 | 0.264 | 0.264 | 0.264 | 0.264 |
| routed crossings over their bound | 0 | 0 | 0 | 0 | 0 |

    seeds met: 1 3 of 1 2 3 4
    seeds.sh: committed seed 1 and 2 of 4 seeds met

    Info: 	        TRELLIS_COMB:   50422/  83640    60%
    Info: 	          TRELLIS_FF:   45892/  83640    54%
    Info: 	              DP16KD:     159/    208    76%
    Info: 	          MULT18X18D:     112/    156    71%

clk_sig rose by 6 to 16 MHz on every seed, and its worst paths are now
ordinary nets (readout write data into the record FIFO's reset compare,
a correction bank's write data, the measurement unit's bin compare). The
DSP registers took about 4,700 flip-flops out of the fabric. clk_sys is
now the limit on seeds 2 and 4, and on each seed its worst path is the
alignment sequencer's step logic, from the SPI master's `align_done`
through seven to nine LUTs into the clock enables of the sequencer's
registers:

    Info:   clk-to-q  0.40  0.40 Source core.spi_a.align_done_TRELLIS_FF_...Q
    Info:                          Sink core.converter[0].align.send_command_LUT4_D_..._TRELLIS_FF_Q_1.CE
    Info: 1.84 ns logic, 8.56 ns routing      (seed 4, 10.40 ns)

Seed 1 meets the release goal of 3 % above every clock, but only two of
four seeds meet every clock. The next fix is to register the sequencer's
step condition so that the enables start from a flip-flop.

![placement of run S, seed 1](full-device-placement-s1.png)

## Release run at 805d869

The second clk_sys pass (alignment sequencer steps, register file copies,
datagram ready, dump queue registers) and the flash unit's registered
command checks went into the release run, which is recorded in the release
record. Only seed 2 met every clock there: the committed seed 1 missed
clk_sig at 99.4 MHz and seed 4 at 94.6 MHz, on single nets across a
subband's half in the correction unit, and seed 3 missed clk_sys at
95.0 MHz in a compare chain of the dump queue. clk_sys rose on seeds 1 and 4
(110.3 and 102.6 MHz against 104.7 and 96.2 in Run S) and clk_sig fell on
every seed (99.4 to 104.7 MHz against 105.8 to 116.6).

## Run T: the correction without its collision bypass (e20be91 to dc72aaa)

The worst clk_sig paths of three release seeds ended in fabric registers
next to a block RAM: the address compare and data copy that yosys adds to
every inferred memory whose read and write may meet in one cycle. The
correction, integrator and measurement RAMs (`corr_sdp_ram`) and the
readout's bin table were given `(* no_rw_check *)` with a simulation check
of the rule (flow chapter, Read and write collisions), the correction got
per-half copies of its read address and core values and per-bank copies of
its write port, and the bin table a registered write port. Synthesis then
gave 25,232 LUT4 against 26,722 at 805d869.

Seed 1 met every clock: clk_sig 106.0 MHz, clk_sys 103.1 MHz, clk_cap_a
130.8 MHz, clk_cap_b 151.4 MHz, clk_eth_tx 155.6 MHz, rgmii_rxc 139.0 MHz.
Its worst clk_sig path was the bin table's write address, 9.44 ns with
8.50 ns of routing (fixed by the registered write port). Seeds 2 to 4 were
stopped after 50 minutes: seed 2 was still in the placer's annealing, and
router2's overused wires on seeds 3 and 4 fell to about 460 at iteration 25
and then rose to about 7,000 at iteration 76.

## Run A: the first clk_sys pass merged (4478ad1)

The dump queue, Ethernet, flash and converter register changes of the first
clk_sys pass (queue chapter, Ethernet chapter, boot chapter) were merged
with Run T and run on four seeds.

| Clock | Target (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| clk_sig | 100 | **92.7** | stopped | **99.0** | **96.0** |
| clk_sys | 100 | **98.8** | stopped | 101.0 | **95.1** |
| clk_cap_a | 125 | 144.9 | | 151.9 | 148.3 |
| clk_cap_b | 125 | 143.8 | | 156.0 | 164.6 |
| clk_eth_tx | 125 | 152.0 | | 169.3 | 170.6 |
| rgmii_rxc | 125 | 172.6 | | 202.9 | 192.1 |

Seed 2 was stopped at router2 iteration 392 with 38 overused wires. The
worst paths were long single nets in every seed, 4 to 7 ns each: an FFT
twiddle register into a multiplier (seed 1, clk_sig), the coefficient FIFO's
read pointer (seed 3), frame control's frame end into the bin-list load
(seed 4), and the alignment sequencer, the register file's settings check
and the dump queue's register decode in clk_sys. Seed 1 reached 108.1 MHz
on clk_sig after placement and 92.7 MHz after routing, so the loss was in
congestion, not in logic depth.

The placer's wirelength after ten annealing iterations on seed 1 was
435,275 at 805d869, 466,778 in Run T and 459,763 in Run A. Two placements
of Run A's sources on seed 1 without routing compared the suspects:

| Sources | Wirelength, iteration 10 |
|---|---|
| Run A | 459,763 |
| Run A with the correction's write port as at c8c870e | 449,026 |
| Run A with the collision bypass of `corr_sdp_ram` kept | 479,555 |

The bypass removal saves wire, and the per-bank write port copies cost
about 11,000, so they were taken out again. The rest of the rise from
805d869 was not traced to one change.

## Cross-device pass: baseline at c727cac and Runs X1 (dbe13a7), X2 (d9d7cb8) and X3 (c3f613d)

The release run at c727cac was cut off (release record), so its place and
route was run again on seeds 1 to 4 as the baseline of this pass. Seed 3
was stopped at router2 iteration 112 with 6,788 overused wires. The
routed connections of seed 1 were ranked with `flow/long_nets.py`, which
times each connection from its pips as the hold check does and names the
floorplan region of both ends. Every failing path of seeds 1 and 2 started
on a single long net between the system logic and a subband, or between
logic that synthesis had merged across units:

    8.811  core.bin_count_b[4]   system X73Y9 -> subband_b X89Y68 (meas.enabled)
    8.905  core.subband_b.corr.g_half[1].g_core[2].k1_5[25]   MULT18X18D X96Y58 -> adder X75Y57
    7.641  core.registers.held_wdata[]   1,063 connections above 2.5 ns
    3.877 + 4.664  registers.coef_part (held_addr[2], merged with request_addr) -> offset_word
    6.254  registers.held_addr[7] -> read_bin_q
    6.199  readout.copy_addr_2[4] -> copy_word_3 select, placed in subband B's half

The system logic is not bound to a region (floorplan chapter), and the
1,280 flip-flops of the bin lists in frame control, with loads in both
measurement units and in the readout, drew the register file and the
readout's bin copy down into the subbands' rows. The fixes of Run X1 put a
register at the receiving end of every such net, so that each hop across
the device is register to register:

- the bin count and list copied once more in each subband, with a
  simulation check that the copy equals frame control's when the
  measurement unit takes it;
- the coefficient stream through a register slice after its FIFO, so the
  correction's ready no longer enters the FIFO's read pointer;
- the integrator and measurement read ports registered each way at the
  subband boundary (readout read latency 6);
- the three products of each correction and FFT rotation registered once
  in the fabric (latencies 11 and 1,071);
- separate copies of the register file's offset and bin group selects and
  of its bin write data.

Run X2 added the frame start and samples registered in each subband, a
copy of the register slice's skid state for its input ready, and a
registered write port of the dump queue's record buffer, from the worst
paths of Run X1 (below).

| Clock | Target (MHz) | c727cac seed 1 | seed 2 | seed 4 | X1 seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|---|---|---|
| clk_sig | 100 | **94.2** | **98.2** | 103.2 | **98.0** | 107.1 | 100.5 | **99.7** |
| clk_sys | 100 | **89.2** | 105.1 | 106.9 | 102.7 | 112.7 | 118.3 | 112.4 |
| clk_cap_a | 125 | 147.6 | 146.7 | 146.0 | 142.5 | 150.8 | 155.9 | 156.1 |
| clk_cap_b | 125 | 155.8 | 148.8 | 158.6 | 145.4 | 157.8 | 133.1 | 146.1 |
| clk_eth_tx | 125 | 147.8 | 152.8 | 167.2 | 160.4 | 172.4 | 160.6 | 134.9 |
| rgmii_rxc | 125 | 186.3 | 186.4 | 189.9 | 178.3 | 198.3 | 169.6 | 214.2 |

Run X1 used 49,192 logic cells and 50,554 flip-flops against 49,067 and
45,365 at c727cac. The placer's wirelength on seed 1 rose from 438,326 to
486,374 at the end of annealing, and its timing cost fell from 2,417 to 892.
Hold was met on every seed with zero skew (worst 0.264 ns on clk_sig).
The worst paths of Run X1:

    seed 1, 4 clk_sig  frame control's frame start into the first FFT stage of subband A,
                       one net of 9.51 ns (X62Y37 -> X13Y71)
    seed 3 clk_sig     9.95 ns: the register slice's skid state 4.31 ns into the FIFO's read
                       pointer carry and the LUT RAM read
    seed 1 clk_sys     9.74 ns: the dump queue's store decode through four LUTs into the record
                       buffer's data input, the last net 4.27 ns

Run X2 (d9d7cb8) met clk_sig with margin on every seed, 109.6 to 115.4 MHz,
and missed clk_sys on seeds 1 and 2 in the dump queue's register read: the
held address through the 16-way read select and its answer gating, five
LUT levels with 3.2 ns nets, 10.17 and 10.86 ns. Run X3 (c3f613d) answers
the queue's registers a cycle later from a registered read value.

| Clock | Target (MHz) | X2 seed 1 | seed 2 | seed 3 | seed 4 | X3 seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|---|---|---|---|
| clk_sig | 100 | 109.6 | 115.4 | 109.7 | 110.6 | **91.3** | 114.7 | 102.4 | 116.8 |
| clk_sys | 100 | **98.4** | **92.1** | 112.5 | 106.0 | 107.2 | 114.9 | **68.0** | 110.4 |
| clk_cap_a | 125 | 140.5 | 142.6 | 149.2 | 143.7 | 141.5 | 138.8 | 138.3 | 139.3 |
| clk_cap_b | 125 | 151.4 | 132.2 | 141.2 | 134.5 | 138.3 | 138.0 | 134.7 | 134.9 |
| clk_eth_tx | 125 | 175.8 | 156.6 | 147.3 | 155.1 | 141.6 | 148.7 | 147.9 | 156.9 |
| rgmii_rxc | 125 | 185.5 | 150.2 | 153.4 | 173.4 | 193.7 | 178.0 | 150.6 | 180.8 |

Seeds 3 and 4 met every clock in Run X2, seeds 2 and 4 in Run X3. Hold was
met with zero skew on every seed of both (worst 0.264 ns, clk_sig). The
misses of Run X3 had two causes:

    seed 1 clk_sig  10.95 ns: the signal reset register of the coefficient FIFO, 3.78 ns away,
                    through the register slice's input ready (skid copy and not reset) into the
                    FIFO's read pointer carry, Gray code and LUT RAM read
    seed 3 clk_sys  14.71 ns: one net of the Ethernet register select routed for 12.75 ns
                    between two tiles three rows apart (X34Y28 -> X33Y25), a detour of
                    router2 in a congested area, with three LUTs after it

The reset was taken out of the slice's ready (da83745), which went into the
release run directly. The router2 detour has no design cause that the
reports show.

![placement of Run X3, seed 2](full-device-placement-x3.png)

## Release run at da83745

The release run at da83745 (release record) carried the three cross-device
runs' fixes and the register slice's ready without the reset. Every clock
and hold was met on all four seeds: clk_sig 110.8 to 115.7 MHz and clk_sys
108.7 to 117.9 MHz, and on the committed seed 1 every clock is at least 3 %
above its target except clk_cap_a (126.0 MHz). Each clock's worst path on
seed 1 is mostly routing (7.9 of 9.0 ns on clk_sig and of 9.2 ns on
clk_sys). The golden image of the same sources met every clock on seed 3
only of seeds 1 to 3.

| Clock | c727cac seed 1 | da83745 seed 1 | da83745 seeds 1 to 4 |
|---|---|---|---|
| clk_sig | **94.2** | 110.8 | 110.8 to 115.7 |
| clk_sys | **89.2** | 108.7 | 108.7 to 117.9 |
| clk_cap_a | 147.6 | 126.0 | 126.0 to 137.9 |
| clk_cap_b | 155.8 | 136.9 | 135.3 to 151.1 |
| clk_eth_tx | 147.8 | 153.0 | 153.0 to 172.1 |
| rgmii_rxc | 186.3 | 189.0 | 161.9 to 189.0 |

clk_cap_a fell from c727cac on every seed (147.6 to 126.0 MHz on seed 1)
and clk_cap_b on the seeds compared except seed 2, although the capture
unit did not change. The likely cause, not traced further, is the placer's
wirelength, which rose with the 5,200 flip-flops of the pass, while the
capture logic has no region of its own.

## Capture pass: Runs Y (1b85296) and Z2 (03a53c9)

The release run at da83745 left the capture clocks with the least margin
(clk_cap_a 126.0 MHz on seed 1) and its golden image missing on clk_cap_b
(121.2 MHz on seed 1). The capture unit alone was shortened first
(capture out-of-context record, steps 1 to 3), then each run's worst paths
were read from its reports and fixed before the next. Every run is the
whole release netlist of its commit through `flow/full.sh` (seeds 1 to 4
side by side) and the golden image of the same sources on seeds 1 to 3,
each from a clean export of the commit.

| Clock | Target | Y seed 1 | seed 3 | seed 4 | Z2 seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|---|---|---|
| clk_sig | 100 | 116.2 | **92.0** | 120.9 | **96.2** | 121.0 | 117.1 | 118.1 |
| clk_sys | 100 | 105.0 | 114.9 | 117.3 | 110.9 | 103.4 | 107.4 | 114.7 |
| clk_cap_a | 125 | 129.6 | 128.2 | 137.7 | 131.2 | 154.0 | 163.4 | 153.2 |
| clk_cap_b | 125 | 149.8 | **122.2** | 142.7 | 149.0 | 147.1 | 152.3 | 140.8 |
| clk_eth_tx | 125 | 136.5 | 136.3 | 158.4 | 167.7 | 152.4 | 144.8 | 159.0 |
| rgmii_rxc | 125 | 155.1 | 162.2 | 175.3 | 170.0 | 177.9 | 180.9 | 172.2 |

Figures are routed MHz. Seed 2 of Run Y made no progress for 47 minutes in
the static placer's refinement (iteration 10, wirelength 519,354) and was
stopped after 55 minutes; `flow/pnr.sh` now bounds every run
(`PNR_TIMEOUT`, flow chapter). Run Y met every clock on seeds 1 and 4, and
seed 1 was at least 3 % above every clock for the first time (clk_cap_a
129.6 against 128.75). Run Z (e2e8480) stopped in synthesis: the replica
check found no flip-flops under the name of the new tap target copies,
which synthesis had dropped inside the sequencer's block; Z2 loads them in
a block of their own. Run Z2 met every clock on seeds 2, 3 and 4 and
missed on the committed seed 1. Both runs used about 49,300 logic cells
and 50,900 flip-flops; hold was met with zero skew on every routed seed
(worst 0.264 ns) and every crossing was within its bound (2,117 bits).

The golden image missed on every seed of both runs:

| Run | seed 1 | seed 2 | seed 3 |
|---|---|---|---|
| Y | clk_cap_b 123.0, clk_sys 96.3 | clk_sys 96.9 | meets |
| Z2 | clk_sys 96.8 | clk_sig 96.7 | clk_sig 95.5 |

The misses and what followed, each from the run's critical path report:

    Y seed 3 clk_sig    10.87 ns: frame control's bin_load, one register, into the enables of
                        the 1,280 bin-list flip-flops, one net of 10.48 ns (X95Y45 -> X31Y77)
                        -> sixteen copies (e2e8480)
    Y seed 3 clk_cap_b  8.19 ns: an idle counter through its compare with the limit into its own
                        enable, 1.12 ns logic and 7.07 ns routing within five tiles
                        -> a reached flag written with the count (e2e8480)
    Y golden 1 cap_b    8.13 ns: the one tap target register (X111Y65) to the nine lanes' compares
                        along the edge (X116Y41 to X121Y44) -> one copy per lane (e2e8480)
    Y golden 1 clk_sys  10.39 ns: a reset synchronizer that synthesis merged across units (named
                        after the capture unit's level link), 4.46 ns into a coefficient FIFO's
                        write path -> the FIFO's full flag set in reset, ready without the
                        reset net (e2e8480)
    Y golden 2 clk_sys  10.32 ns: the register file's held write data through the reset request
                        test, 9.21 ns of routing -> the test registered with the range checks
                        (e2e8480)
    Z2 seed 1 clk_sig   10.40 ns: the signal reset and meas_accum's list load in one LUT driving
                        the enables of about 700 flip-flops, 6.59 ns -> eight copies with
                        asynchronous set (cc2f343)
    Z2 golden 2 clk_sig 10.35 ns: the one LUT of rst, frame_end and last_frame feeding the
                        sixteen bin-load copies from far away -> one register, load_next,
                        formed a cycle early (cc2f343)
    Z2 golden 3 clk_sig 10.47 ns: the stitch's bin copy select, one copy per group for both
                        lists, 8.37 ns to subband B's list -> one copy per group and list
                        (cc2f343)
    Z2 golden 1 clk_sys 10.33 ns: the dump queue's slot arithmetic near the SDRAM pins, 2.16 ns
                        logic and 8.18 ns routing in ten tiles; left as it is

The golden image differs from the primary image only in its `GOLDEN`
parameter, so its misses are those of other placements of the same logic.
The release now takes it from the first of three seeds that passes every
check (`flow/golden.sh`). The fixes of cc2f343 went into the release run
directly, without a run of their own (release record).

![placement of Run Y, seed 1](full-device-placement-y.png)
![placement of Run Z2, seed 2](full-device-placement-z2.png)

## Release netlist at 93288c8 and Run V (2246e27)

The fixes of cc2f343 went into the release run at 93288c8 directly
(release record). Its place and route met every clock on seeds 2, 3 and 4
and missed clk_sys on the committed seed 1 (98.9 MHz) in the flash unit:

    93288c8 seed 1 clk_sys  10.11 ns, 1.02 logic and 9.09 routing: flash_spi's with_address
                            through two LUTs into the write enable of the flash data buffer's
                            LUT RAM, one hop of 3.93 ns between two adjacent tiles (X60Y16 ->
                            X60Y17) -> the buffer's write port registered once (2246e27)

Run V is `flow/full.sh` at 2246e27 on seeds 1 to 4, from a clean export of
the commit, while the release run at 93288c8 was still running on the same
machine. Every clock and hold was met on all four seeds, and the committed
seed 1 is at least 3 % above every clock.

| Clock | Target | Goal, 3 % above | 93288c8 seed 1 | seed 2 | seed 3 | seed 4 | V seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|---|---|---|---|---|
| clk_sig | 100 | 103.0 | 113.0 | 129.1 | 108.9 | 117.0 | 122.0 | 127.1 | 116.5 | 125.6 |
| clk_sys | 100 | 103.0 | **98.9** | 107.7 | 114.3 | 120.5 | 114.6 | 100.8 | 107.4 | 118.1 |
| clk_cap_a | 125 | 128.75 | 145.5 | 144.7 | 126.6 | 144.2 | 149.1 | 138.8 | 159.5 | 162.5 |
| clk_cap_b | 125 | 128.75 | 155.1 | 154.8 | 148.3 | 146.2 | 152.0 | 143.6 | 148.6 | 157.2 |
| clk_eth_tx | 125 | 128.75 | 152.8 | 162.8 | 138.8 | 157.2 | 159.7 | 158.8 | 160.0 | 160.1 |
| rgmii_rxc | 125 | 128.75 | 173.1 | 169.8 | 189.7 | 176.3 | 179.4 | 174.9 | 188.5 | 196.6 |

    seeds met: 1 2 3 4 of 1 2 3 4
    seeds.sh: committed seed 1 and 4 of 4 seeds met

Hold was met with zero skew on every seed (worst 0.264 ns, clk_sig) and
every crossing was within its bound (2,117 bits in 130 groups). Seed 1 used
49,215 logic cells and 51,042 flip-flops. Its worst paths are mostly
routing:

    clk_sig  8.20 ns, 7.08 of routing: meas_accum's bin_1 copy into a slot compare (subband A)
    clk_sys  8.73 ns, 6.57 of routing: the dump queue's slot arithmetic into its rewind logic

Seed 2 holds the least margin of the run, clk_sys at 100.8 MHz. The capture
clocks, which held the least margin before this pass, are now 138.8 MHz or
more on every seed of Run V.

![placement of Run V, seed 1](full-device-placement-v.png)

## Chopper pass: Runs AA (8ff140b) and AB (0f2c860)

Run AA is `flow/full.sh` on seeds 1 to 4 from a clean export of 8ff140b,
the first commit with the extended fault window, the chopper gating in frame
control, CHOP_CONTROL and CHOP_STATUS in the register file and the chopper
fields of the record. Seeds 2, 3 and 4 met every clock, and the committed
seed 1 missed clk_sig by 0.09 MHz in an integrator:

    AA seed 1 clk_sig  10.01 ns, 3.46 logic and 6.55 routing: subband B's integrator, channel
                       register into the multiplier of a square (2.07), and the product out of the
                       block at (69,34) to its fabric register at (69,50) (4.48) -> the squares are
                       registered in the multiplier's output register (0f2c860)

The other seeds' clk_sig paths ran through the readout's issue logic
(header index to the channel counters and their zero flags, 9.53 ns on seed
3), which the chopper fields did not lengthen and which met.

Run AB is `flow/full.sh` at 0f2c860 on seeds 1 to 4, from a clean export.
Every clock and hold was met on all four seeds, and the committed seed 1 is
at least 3 % above every clock.

| Clock | Target | Goal, 3 % above | AA seed 1 | seed 2 | seed 3 | seed 4 | AB seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|---|---|---|---|---|
| clk_sig | 100 | 103.0 | **99.9** | 112.8 | 104.9 | 113.4 | 115.1 | 117.5 | 107.8 | 106.7 |
| clk_sys | 100 | 103.0 | 109.2 | 102.7 | 116.9 | 111.2 | 116.1 | 106.4 | 101.4 | 106.3 |
| clk_cap_a | 125 | 128.75 | 144.7 | 133.1 | 137.1 | 138.1 | 139.1 | 132.9 | 150.0 | 154.0 |
| clk_cap_b | 125 | 128.75 | 143.5 | 155.6 | 132.5 | 157.7 | 151.9 | 144.6 | 138.0 | 168.9 |
| clk_eth_tx | 125 | 128.75 | 164.7 | 156.6 | 151.3 | 149.3 | 161.2 | 155.5 | 148.6 | 156.1 |
| rgmii_rxc | 125 | 128.75 | 172.7 | 170.4 | 173.6 | 198.6 | 161.3 | 168.0 | 142.1 | 174.5 |

    seeds met: 1 2 3 4 of 1 2 3 4
    seeds.sh: committed seed 1 and 4 of 4 seeds met

Hold was met with zero skew on every seed of Run AB (worst 0.264 ns), and
every crossing was within its bound (2,152 bits in 135 groups, the chopper
pin's synchronizer and the four CHOP_STATUS crossings among them). Seed 1
used 49,778 logic cells and 51,285 flip-flops, 159 of 208 EBR and 112 of 156
multipliers. Its worst paths are mostly routing:

    clk_sig  8.69 ns, 7.76 of routing: subband A's measurement unit, its compute token into
             the read address of a bank's block RAM
    clk_sys  8.64 ns, 7.32 of routing: the dump queue's request address through its store and
             rewind logic into the register read value

Seed 3 holds the least margin of the run, clk_sys at 101.4 MHz. Golden
images were not built in these runs.

![placement of Run AB, seed 1](full-device-placement-ab.png)

## Readout count and floorplan: Runs AC (e231def), AD (c549de6) and AE (d959e73)

Run AC is `flow/full.sh` on seeds 1 to 4 from a clean export of e231def, whose only change
against release 1.1 is the readout's count of words in flight (one flip-flop). Seed 4 met every
clock in 14 minutes (clk_sig 107.1, clk_sys 116.3, clk_cap_a 161.3, clk_cap_b 142.1, clk_eth_tx
160.1, rgmii_rxc 167.6 MHz). Seeds 1 and 3 made no progress in the refinement after the static
placer for over an hour after its fifth iteration, and seed 2's router2 reached iteration 101
with its overuse rising (11,403 to 14,928 wires); all three were stopped by hand. A repeat of seed 1
printed the same figures and stopped at the same point, so the stop is deterministic.

    seed 1  Info:   at iteration #1: temp = 0.000000, timing cost = 844, wirelen = 551803
            Info:   at iteration #5: temp = 0.000000, timing cost = 593, wirelen = 506721
            (nothing further; seed 4 printed 25 iterations in 261 s)

Stack samples of the stopped process stayed inside one short loop that draws random coordinates
around a cell, looks up the sites of its type there and draws again when it finds none. In the
placer's published source this is the site draw of the refinement, which clamps a cell's position
to its region's edge and searches a window of `diameter` tiles around it, a window that shrinks to
one tile as the refinement proceeds. A block outside its region is therefore searched for around a
point of the region's edge, and if no site of its type lies within the window there the loop never
ends. The system region (columns 36 to 90, rows 1 to 40) has such an edge: its block RAMs can only be
clamped to row 40, six rows from row 46. All 23 of its block RAM sites (row 22, columns 37 to 89) are
also in a subband region, and on seed 4 the subbands held 12 of them and the system units 11, so a
seed on which the subbands take one more pushes a system block RAM out of its region.

The first fix kept the block RAM sites of row 22 in columns 46 to 82 for the system units, with the
subband regions built site by site. `make release` at 988dcbd then stopped in the same loop on all
seven nextpnr runs (four primary, three golden seeds), six of them at the first iteration: the static
placer legalises into a region's bounding box, so subband block RAMs landed on the kept sites, outside
their regions. The release was stopped.

Run AD (c549de6) left the system units' blocks unbound and moved subband B's edge to column 63, which
holds multipliers. No run stopped, but seeds 2 and 3 met and seeds 1 and 4 did not, and the eleven
system block RAMs were spread from column 6 to 120 on every seed:

    AD seed 1 clk_sig  93.4 MHz: subband B's correction, a coefficient net routed 5.82 ns over three
                       tiles at row 59, then the coefficient sum 3.74 ns to its multiplier
    AD seed 4          clk_sig 96.4, clk_sys 91.6, clk_cap_b 122.3 MHz

Run AE (d959e73) binds the system blocks again, each type to a region that ends on sites of that
type: block RAMs to columns 36 to 90 and rows 1 to 46 (row 46 holds block RAMs), multipliers to
columns 36 to 91 and rows 1 to 34. `constraints/floorplan.py` refuses an edge without sites next to
it, and `constraints/region_check.py` fails a run whose placement leaves a bound block outside its
region.

Run AE (d959e73) bound the system blocks again, each type to a region that ends on sites of that
type (block RAMs to columns 36 to 90 and rows 1 to 46, multipliers to columns 36 to 91 and rows 1 to
34), with a check after placement that failed a run whose placement left a bound block outside its
region. Its first run stopped every seed after placement on a Python error of that check (nextpnr's
cell map iterator cannot build a dictionary, fixed at 9e13638). In the second run the refinement
ended on every seed, but the check failed five of the seven runs, with one or two blocks per seed just
outside their regions although the regions had free sites:

    core.subband_b.corr.g_half[0].g_core[1].u_bank.mem.0.2 at (62,46) outside subband_b
    core.ethernet.sys.rx_buffer.mem_low.0.0 at (26,22) outside system_ram
    core.subband_b.integ.g_power[1].re_mult.multiplier at (62,10) outside subband_b

The static placer therefore treats a region as a target, and the regions of earlier runs will have
done the same without a report. The two runs that routed missed: primary seed 3 clk_sys 99.3 MHz
(the register file's write data from (62,43) to (85,49), 4.82 ns, with the system block RAMs drawn
down to row 46) and golden seed 2 clk_sig 98.4 MHz.

The floorplan of f16d9fc, used by release 1.2, returns to release 1.1's regions, split by type so
that every edge lies on sites of its type: system block RAMs in columns 36 to 90 up to row 22 (the
same 23 sites as before), system multipliers in columns 36 to 91 up to row 34, subband B's block RAMs
from column 64 and its multipliers from column 63. `constraints/region_report.py` lists the blocks
outside their regions after placement without failing the run.

The place and route of release 1.2 (`make release` at f16d9fc, release record) is the run of this
floorplan. No seed stopped in the refinement. Seeds 1 and 3 met every clock and hold, seed 4 missed
clk_sys, and seed 2's router2 did not converge (overuse rising from 3,141 wires at iteration 49 to
14,248 at iteration 71) and was stopped by `PNR_TIMEOUT` after 4,800 s. The region report listed 0 to
3 blocks per run outside their regions, all on row 22 next to a region's edge (for example the
Ethernet reply buffer at (35,22), one column left of the system block RAM region).

| Clock | Target | Goal, 3 % above | AD seed 1 | AD seed 4 | AE seed 3 | 1.2 seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|---|---|---|---|
| clk_sig | 100 | 103.0 | **93.4** | **96.4** | 116.1 | 115.3 | not routed | 121.5 | 107.2 |
| clk_sys | 100 | 103.0 | 108.9 | **91.6** | **99.3** | 100.7 | not routed | 112.3 | **97.9** |
| clk_cap_a | 125 | 128.75 | 144.8 | 155.7 | 159.9 | 151.7 | not routed | 142.6 | 134.7 |
| clk_cap_b | 125 | 128.75 | 142.7 | **122.3** | 148.1 | 148.7 | not routed | 131.9 | 154.1 |
| clk_eth_tx | 125 | 128.75 | 150.4 | 153.9 | 148.9 | 148.3 | not routed | 169.1 | 158.7 |
| rgmii_rxc | 125 | 128.75 | 166.5 | 140.1 | 171.8 | 172.2 | not routed | 159.5 | 165.3 |

    1.2 seed 1 clk_sys  9.93 ns, 8.82 of routing: the dump queue's request address (64,13) into its
                        store logic at (78,12) and the register read value at (74,11)
    1.2 seed 4 clk_sys  10.22 ns, 9.10 of routing: the register file's answer at (65,20) into the
                        written-data register of a block at (54,71)

The committed seed 1 meets every clock, but clk_sys by 0.7 %, so the project's goal of 3 % above
every clock on the committed seed, met in release 1.1, is missed, as is the goal of three of four
seeds. The worst clk_sys path of seed 1 is the same dump queue path as in release 1.1 (116.1 MHz
there), now routed longer. Hold was met at zero skew on seeds 1, 3 and 4 (worst 0.264 ns on clk_sig),
and every crossing was within its bound (2,152 bits in 135 groups). The golden image met every clock
on all three seeds (release record).

![placement of release 1.2, seed 1](full-device-placement-release-1.2.png)
