# Register file and eth_sys alone, seeds 1 and 2

The register file (`regfile`) and the system side of the Ethernet unit
(`eth_sys`) missed their out-of-context target of 133 MHz at 90ac775 (record
of every unit alone). After the changes below both meet it on seeds 1 and 2.
Each unit was run exactly as `flow/ooc_all.sh` runs it, with its source list
from that script:

    flow/ooc.sh regfile 133 build/regs/r3/regfile_s1 1 -- rtl/ffts_pkg.sv rtl/control/settings_pkg.sv \
      rtl/lib/cdc_sync.sv rtl/lib/cdc_pulse.sv rtl/lib/cdc_handshake.sv rtl/lib/cdc_fifo.sv \
      rtl/lib/reset_sync.sv rtl/control/regfile.sv
    flow/ooc.sh eth_sys 133 build/regs/e2/eth_sys_s1 1 -- $eth    # $eth as in flow/ooc_all.sh

and the same with seed 2. The register file runs used the sources of
5be7335 and the `eth_sys` runs those of c5193b9. The `eth_sys` sources were
unchanged up to 9081790, and 5be7335 changes only the request toggle process
of `cdc_handshake`, which `eth_sys` does not instantiate.

## Results

| Unit | Clock | Target | Before, seed 1 | Before, seed 2 | After, seed 1 | After, seed 2 |
|---|---|---|---|---|---|---|
| regfile | clk_sys | 133 | **125.9** | **120.6** | 171.5 | 164.1 |
| regfile | clk_sig | 133 | 156.9 | 161.6 | 180.8 | 194.4 |
| eth_sys | clk_sys | 133 | 147.3 | **131.7** | 147.3 | 161.4 |

Figures are in MHz, bold marks a miss. The before columns are those of the
record at 90ac775. The register file grows from 2,536 to 2,633 LUT4 and
from 5,264 to 5,313 flip-flops, and `eth_sys` shrinks from 4,346 to 4,320
LUT4 and from 2,819 to 2,775 flip-flops with the same 5 DP16KD.

## Register file

The worst path at 90ac775 ran from the held address through seven LUT
levels, most of it routing, into the registered decode. The address was
compared against some thirty patterns, and the 128 measurement bin words
were read back through a 128-to-1 multiplexer, seven LUT4 levels deep
without wide LUTs.

    Info:   clk-to-q  0.40  0.40 Source held_addr_TRELLIS_FF_Q.Q
    Info: 1.65 ns logic, 6.28 ns routing                      (seed 1, 7.94 ns)

The register file now decodes a one-hot select (23 word registers and the
offset, bin and coefficient windows) from the bus address in the cycle that
takes the request. Refusal, room and read value are registered from the
one-hot bits one cycle later, the read value as an and-or of the selected
words. The bin words and the offsets are narrowed every cycle from the bus
address (16-to-1 per group of bins, then 8-to-1 from the held address),
which works because the bus master holds the address until the answer.
Every effect of an access (settings, coefficient pushes, the swap, TIME_SET,
RESET, REALIGN, the TIME_STATUS clear) is taken one cycle after the answer
from registered strobes, and the room flag of each coefficient FIFO is a
register. The bus latency is unchanged, with the answer three cycles after
the register file takes a request.

The worst path is now the coefficient push into the write pointer and level
of a `cdc_fifo`:

    Info:   clk-to-q  0.40  0.40 Source coef_path[1].fifo.wr_ptr_next_..._TRELLIS_FF_Q.Q
    Info: 2.34 ns logic, 3.49 ns routing                      (seed 1, 5.83 ns)
    Info:   clk-to-q  0.40  0.40 Source coef_part_TRELLIS_FF_Q.Q
    Info: 2.32 ns logic, 3.77 ns routing                      (seed 2, 6.09 ns)

The decoder (`reg_decode`) selects its target one-hot in the same way. It is
not part of any out-of-context run.

A TIME_STATUS read now clears only the sticky bits it returned. Before, an
event that arrived between the registered read value and the clear was
lost, against the rule of the interface chapter (TIME_STATUS read and a pulse
event in the same cycle).

## Settings handshake

The settings bundle (`sig_settings_t`, 1,477 bits) crossed in one
`cdc_handshake` whose hold register loaded on `sig_dirty && src_ready` and
was reset by `rst_sys || rst_sig_sys`, both formed in LUTs, so one enable net
and one reset net had about 1,480 sinks each. The destination register had
the same enable in `clk_sig`.

`cdc_handshake` has a parameter `LOAD_GROUP`. At 0 it is unchanged. At N it
loads the hold register one cycle after `src_valid && src_ready` and the
destination register one cycle after the request is seen, each from a
registered enable with one copy per N bits, and neither data register has a
reset. A `keep` attribute on each copy's process stops yosys from merging the
copies. A source must keep `src_data` for the cycle after it is accepted or
send again. The register file meets this because any change of a setting
marks the bundle dirty in the cycle the new value appears, so a value that
changes after the bundle was taken is sent with the next one. The register
file uses `LOAD_GROUP` 248, six copies per side. The sending side's reset is
now the output of a `reset_sync` fed by `rst_sys || rst_sig_sys`, so the gate
drives only the three flip-flops of the synchronizer. A setting reaches
`clk_sig` one `clk_sys` cycle and one `clk_sig` cycle later than before, and
`ready_sig` rises three `clk_sys` cycles later after a signal reset.

`tb/control/enable_fanout.py` reads a netlist and checks the flip-flops named
with a scope: no enable net with more than 256 sinks, no asynchronous reset
from a gate, and data registers of a handshake that load from a flip-flop and
have no reset.

| Netlist | Result |
|---|---|
| regfile alone at 90ac775 (`build/ooc/regfile_s1`) | fail: one enable net of 1,479 sinks from a LUT, hold registers with a reset from a LUT |
| regfile alone at 5be7335 (`build/regs/r3/regfile_s1`) | pass: 2,975 flip-flops, 14 enable nets, widest 249 sinks |
| whole image at 5be7335 (`flow/synth.sh build/top` in a clean export) | pass: `registers.sig_handshake` 2,968 flip-flops, widest 249 sinks |

In the whole image the resets of the widest domains reach the fabric through
DCCA buffers, which the check follows to the `reset_sync` behind them.
`python3 flow/crossings.py` on the netlist of 5be7335 lists 10,150 bits in
348 groups with 0 failures (the DCCA buffers make the reset inputs behind them
count as asynchronous reset assertions, which is where most of the bits come
from). 1,472 of the bundle's 1,477 bits remain after synthesis and are listed
as handshake data in `core.registers.sig_handshake`. No routed bound was
computed, because the whole device was not routed.

## eth_sys

At 90ac775 seed 2 missed by 1.3 MHz. The receive buffer was one 2,048 x 16
memory, which yosys built from two 1,024 x 16 EBRs with a multiplexer on
their outputs and a read-write bypass, so the output of an EBR without its
output register (4.26 ns clock to output) passed two LUTs on its way into
the reply buffer:

    Info:   clk-to-q  4.26  4.26 Source rx_buffer.mem.0.1.DOB2
    Info: 4.62 ns logic, 2.97 ns routing                      (seed 2, 7.59 ns)

Each byte lane is now its own 2,048 x 8 memory in one EBR, and the
`no_rw_check` attribute leaves out the bypass. A slot is written only while
it is not full and read only while it is, so a read never meets a write to
its address. The worst paths are now other EBR outputs into the transmit
FIFO word:

    Info:   clk-to-q  4.26  4.26 Source tx_dgram.mem.0.0.DOB4
    Info: 4.62 ns logic, 2.16 ns routing                      (seed 1, 6.79 ns)
    Info:   clk-to-q  4.26  4.26 Source rx_proc.reply_mem.0.0.DOB11
    Info: 4.62 ns logic, 1.57 ns routing                      (seed 2, 6.19 ns)

`eth_rx_proc` did not need a change.

## Tests

| Command | Result |
|---|---|
| `tb/control/run.sh build/regs/control` | PASS, with new read-back of every setting word, all 128 bin slots and the offsets, and refusals of unaligned and empty addresses |
| `tb/control/plant.sh build/regs/plant3` | 13 of 13 planted faults caught |
| `tb/unit/lib/run.sh` | PASS, `cdc_fifo` and the new `tb_cdc_handshake` (400 transfers in each form) |
| `tb/unit/capture/run.sh build/regs/capture` | PASS (default form of the handshake) |
| `tb/unit/eth/run.sh build/regs/eth_unit` | 34 frames, 34 bus accesses, 6 link events, 0 failures |
| Makefile `lint` commands | no warning, yosys hierarchy check passes |
| `XCHECK_BUILD=build/regs/xcheck2 tb/xcheck/run.sh` | PASS, 272 signals |
| `XCHECK_BUILD=build/regs/xcheck_plant tb/xcheck/run.sh --plant handshake_no_reset` | caught, 39 unknown signals |
| `python3 flow/check_registers.py .` | 23 addresses, 4 arrays, 0 errors |

The planted faults of `tb/control/plant.sh` were rewritten for the new
code, and four were added (bin group select, offset window, TIME_STATUS
clear, room flag). One run of the script met a build failure caused by a
change of `clocks` elsewhere and reported every fault as caught. The script
now counts a fault as caught only when the testbench ran and printed a
failure. The handshake testbench was seen to fail on four faults planted by
hand in copies of `cdc_handshake.sv`: the load copies without the idle
condition (1,975 errors), the take copies without the edge detect
(time-out), the default form without the hold load (400 errors) and the
registered form ready in reset (3 errors). Its first version also failed on
the registered form, because its source changed the data in the cycle after
acceptance. `enable_fanout.py` was seen to fail on the netlist of 90ac775.

The top-level testbench was run on the working tree of 9081790:

    TB_BUILD=build/regs/tb TB_JOBS=2 tb/top/run.sh normal_dumps front_door_load

| Case | Result | Register accesses | Time |
|---|---|---|---|
| normal_dumps | PASS, 3 records compared, 32,768 coefficient words equal to the model | 74 | 103 s |
| front_door_load | PASS, 16,384 coefficient words loaded through the register protocol equal to the model | 32,830 | 558 s |

Both cases were built before 5be7335, whose handshake change was then run
through the unit tests, the four-state run and its plant only.

## Not run

The whole device was neither placed nor routed with these changes, so the
paths between units in `clk_sys`, which the placement estimate put near
57 MHz at 90ac775, are not measured here. Seeds 3 and 4 were not run.
`reg_decode` was not timed alone.
