# Registered interfaces between the system units

In the full-device placement of the 90ac775 netlist (HeAP, seed 1) the
system clock reached only 57.3 MHz, with 2,571 failing endpoints. The system
units sit far apart: each `adc_spi` next to its converter's pins at the left
or right edge, the clk_sys side of each capture unit next to its I/O cells,
and the register file, sequencers, queue and Ethernet units in the upper
middle. Several interfaces between them were combinational valid/ready
chains. The worst path left an `adc_spi` state register, crossed 5.6 ns of
die into the command link of capture B, ran through the SPI register slave
(`capture_regs`) and came back into the clock enables of `adc_spi`, seven
LUT levels and 15.8 ns of routing.

## Fix

Every port of `adc_spi`, `adc_align`, `capture_regs`, the clk_sys side of
`capture_core` and `queue_unit` now enters a register and every output leaves
from one. Where a transfer crosses, it is a one-cycle pulse with its fields
into a slot of one entry, and the ready is a register. The sender holds back
a second pulse for the three cycles that the ready needs to answer. The
record stream and the datagram bytes of the queue pass skid buffers of two
entries. The SDRAM controller takes a request in one cycle and issues its
ACTIVE from registers in the next. The capture chapter and the SDRAM chapter
give the added cycles.

The sequencer sends its first SPI write nine cycles after it raises its
hold, so that a host transfer accepted by `capture_regs` before the hold
reached it is already waiting in `adc_spi` and goes first. Simulation checks
in `adc_spi` and `capture_core` stop on a pulse into a full slot and on a
host transfer between two writes of one hold. `tb/unit/capture/plant.sh`
shows each check failing on a planted fault.

With the registered ports, `queue_unit` alone fell to 120.9 and 128.3 MHz on
its own sender start, which runs from S through the subtraction `S - A` and
the window compare into the sender registers. The room check is now
registered and a send starts only after one idle cycle (7452a0c), which gave
137.2 and 136.2 MHz.

## Whole device, clk_sys

Commands, from a clean copy of the named commit (`git archive` into
`build/sys/src1`):

    flow/synth.sh build/sys/synth1                      # 5 min 11 s
    nextpnr-ecp5 --85k --package CABGA554 --speed 8 --json build/sys/synth1/ffts_top.json \
      --lpf constraints/ffts.lpf --pre-pack constraints/floorplan.py --seed 1 --placer static \
      --threads 2 --no-route --timing-allow-fail --write build/sys/placed1.json   # 16 min 55 s
    python3 flow/place_paths.py build/sys/placed1.json --compare-log build/sys/pnr1.log

The after run is of commit d7558fe. It also holds the changes that landed
between 90ac775 and d7558fe in other units (register file 9081790, clocks
35ef883, `cdc_handshake` 5be7335), and it used the static placer where the
before run used HeAP. The figures below therefore show the whole device at
each commit and are not the effect of these changes alone. The groups are
those of the estimate, with endpoints whose slack is below 2 ns.

| clk_sys | 90ac775, HeAP | d7558fe, static | b171b65, static |
|---|---|---|---|
| estimated fmax (nextpnr agrees) | 57.26 MHz | 94.60 MHz | 90.31 MHz |
| failing endpoints at 100 MHz | 2,571 | 1 | 33 |

| Start unit | End unit | Failing before | Worst slack before, ns | Failing after | Worst slack after, ns |
|---|---|---|---|---|---|
| adc_spi | adc_spi | 22 | -7.465 | 0 | 1.097 |
| adc_spi | capture_b datapath | 52 | -5.729 | 0 | above 2 |
| capture_b datapath | converter[1].align | 1 | -5.159 | 0 | above 2 |
| ethernet.sys | queue.queue | 156 | -4.973 | 0 | 1.209 |
| capture_a datapath | capture_a datapath | 3 | -4.433 | 0 | 1.377 |
| readout.record_fifo | queue.queue | 108 | -4.327 | 0 | above 2 |
| readout.record_fifo | readout.record_fifo | 13 | -4.203 | 0 | above 2 |
| adc_spi | capture_a datapath | 2 | -3.807 | 0 | above 2 |
| registers | capture_b datapath | 80 | -3.701 | 0 | above 2 |
| converter_registers | ethernet.sys | 3 | -2.963 | 0 | above 2 |
| ethernet.sys | queue.controller | 7 | -2.561 | 0 | above 2 |
| adc_spi | ethernet.sys | 29 | -2.505 | 0 | above 2 |
| queue.controller | queue.controller | 26 | -2.437 | 0 | 1.581 |
| decode | queue.queue | 38 | -2.343 | 0 | above 2 |
| capture_b datapath | capture_b datapath | 139 | -2.127 | 0 | above 2 |
| capture_a and capture_b datapath | each other | 17 | -2.127 | 0 | above 2 |
| registers | capture_a datapath | 81 | -1.885 | 0 | above 2 |
| capture_a datapath | converter[0].align | 6 | -0.341 | 0 | above 2 |
| adc_spi | converter[1].align | 0 | above 2 | 0 | 1.401 |
| queue port registers | queue.controller | none, new registers | | 0 | 0.712 |
| decode | decode | 1 | -1.581 | 1 | -0.571 |

In the after run the estimate names the SPI masters `core.spi_a` and
`core.spi_b` rather than the top-level pins. The one failing endpoint is in
the register decoder and the register file: `target_addr` of the decoder
crosses 40 rows into the register file's select decode and comes back
through five more LUT levels to a register of the decoder.

```
path 1: slack -0.571 ns, delay 10.571 ns, 9 logic levels and 0 carry steps, routing 8.556 ns
  from core.decode.target_addr_TRELLIS_FF_Q_2 (core.decode)
  longest net core.target_addr[4], 3.162 ns, fanout 106, dx 0 dy 40
```

A second placement, of b171b65 with the same commands (synthesis 4 min 50 s,
placement 19 min 32 s), failed 33 clk_sys endpoints in two groups. Eight
are the register decoder path above (-1.073 ns). The other 25 were inside
the alignment sequencer of B (-1.023 ns), which the placer spread over 22
rows between capture B and the system units: the opcode compare of a reply
fanned out through three LUT levels into the enables of every sequencer
step. Commit 5c23105 registers the reply match once more. It was not placed
again, so its effect in the whole device is not measured. The groups of the
table above all stayed above 0.28 ns of slack in the second placement.

## Each unit alone

`flow/ooc.sh` as `flow/ooc_all.sh` calls it, seeds 1 and 2, target 133 MHz
(clk_cap 167 MHz). Before is the record of every unit alone at 90ac775.
After is d7558fe, from a clean copy, except `queue_unit`, which is 7452a0c.

| Unit | Clock | Before, seeds 1 / 2 | After, seeds 1 / 2 |
|---|---|---|---|
| adc_spi | clk_sys | not run | 277.9 / 285.2 |
| adc_align | clk_sys | 145.0 / 152.5 | 148.1 / 147.5 |
| adc_align at 5c23105 | clk_sys | | 150.2 / 153.1 |
| capture_regs | clk_sys | 213.6 / 208.8 | 211.1 / 216.8 |
| capture_core | clk_cap | 175.2 / 178.5 | 189.3 / 189.2 |
| capture_core | clk_sig | 243.1 / 235.5 | 219.2 / 228.2 |
| capture_core | clk_sys | 323.6 / 329.6 | 267.3 / 257.4 |
| queue_unit | clk_sys | 144.4 / 138.0 | 137.2 / 136.2 |
| queue_unit at d7558fe | clk_sys | | **120.9 / 128.3** |

## Tests

`tb/unit/capture/run.sh` passes at 5c23105 with two new host reads racing
the hold, and `tb/unit/capture/plant.sh` catches its four faults there
(1 min 40 s on two cores). `tb/unit/queue/run.sh` passes all 12 tests at CAS
latency 2 and the 9 short ones at 3 at 7452a0c, whose queue RTL is the last,
and its plants 14 and 15 (`ONLY=14`, `ONLY=15`), the two nearest the changed
retry test, are still caught. From a clean copy of b171b65 the lint of `make
lint`, the document checks, `tb/xcheck/run.sh` and the five cases of `make
top-short` pass. From a clean copy of 5c23105, whose top-level testbench
checks every dump datagram:

    TB_BUILD=build/sys/tb5 TB_JOBS=2 tb/top/run.sh normal_dumps lane_fault_mid_frame
    RESULT normal_dumps PASS          266 s
    RESULT lane_fault_mid_frame PASS  227 s

and `tb/xcheck/run.sh` passes. `flow/crossings.py` on the d7558fe netlist
reports 2,115 bits in 126 groups and no failure.

## Not checked

The whole device was placed twice and not routed, so the figures are the
placement estimate. Seeds other than 1 were not placed, and 5c23105 was not
placed. The clock clk_cap_a missed 125 MHz in both after runs: 109.1 MHz on
the capture reset `rst_cap` (fanout 471, 69 columns wide) and then 114.3 MHz
from the command handshake's destination register `cap_cmd` across 44
columns to the status handshake. Both paths lie in the clk_cap logic of the
capture unit, which these changes leave as it was, and clk_cap_a passed at
156.6 MHz in the before run under HeAP. Placing the clk_sys side of the
capture unit nearer the sequencer may have pulled the command handshake's
registers away from the capture logic, and no run here separates that from
the change of placer. The register decoder's `target_valid`
is a LUT of its registers, so a request reaches the register slaves through
that LUT and their own enable, two levels in all.
