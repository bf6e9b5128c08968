SDRAM controller and queue unit
===============================

The queue unit (``queue_unit``) keeps the dump records in SDRAM and sends
them to the Ethernet transmitter by the rules of the dump queue chapter. It
runs on ``clk_sys`` and holds three blocks: the queue logic
(``dump_queue``), its register slave (``queue_regs``) and the SDRAM
controller (``sdram_ctrl``). The pad cells of the SDRAM are in ``sdram_io``,
which is placed in the top level next to the pads.

=============  =========  ==================================================
Module         Clock      Function
=============  =========  ==================================================
dump_queue     clk_sys    record input, pointers, sender, datagram bytes
queue_regs     clk_sys    registers 0x0800 to 0x08FC, acknowledgement port
sdram_ctrl     clk_sys    initialization, refresh, page bursts
sdram_io       clk_sys,   output registers in the I/O cells, SDRAM clock
               clk_sdram  pin, DQ tristate, read capture
queue_unit     clk_sys    the three clk_sys blocks
=============  =========  ==================================================

Assumed part
------------

No part is fixed by the board yet. The controller assumes a 256 Mbit SDR
SDRAM of 16 bits with 4 banks, 8,192 rows and 512 columns, in a speed grade
that runs CAS latency 2 at 100 MHz. Every figure in this table is an
assumed value taken as typical of such a part, and must be checked against
the data sheet of the part that is fitted.

=================================  ============  ===========================
Parameter                          Part          Controller (10 ns cycles)
=================================  ============  ===========================
CAS latency at 100 MHz             2 or 3        2 (``CAS_LATENCY``)
shortest clock period, CL 2 / 3    7.5 / 6.0 ns  10 ns
access time tAC                    5.4 ns
output hold tOH                    2.7 ns
input setup tIS, hold tIH          1.5, 0.8 ns
ACTIVE to READ or WRITE, tRCD      18 ns         2 (read), 3 (write)
PRECHARGE to ACTIVE, tRP           18 ns         2
ACTIVE to PRECHARGE, tRAS          42 ns         5
row open at most, tRAS max         120 us        5.2 us (512-word burst)
ACTIVE to ACTIVE, tRC              60 ns         7
REFRESH to any command, tRFC       66 ns         7
write recovery tWR                 15 ns         2
mode register to command, tMRD     2 cycles      2
refreshes                          8,192 in      one every 760 cycles
                                   64 ms
power-up wait                      100 us        10,100 cycles
=================================  ============  ===========================

A write waits three cycles after ACTIVE instead of two, because its first
data word is requested from the record buffer in the cycle after ACTIVE and
takes two cycles to arrive.

Controller
----------

The controller opens one row per request and closes it again at the end of
the burst, so only one bank is open at a time. The mode register selects
full-page bursts, sequential order and the CAS latency. A burst of N words
is ACTIVE, READ or WRITE, N data cycles, BURST TERMINATE in the cycle after
the last word, and PRECHARGE once tRAS and tWR are met. A 512-word burst
occupies the SDRAM for 518 cycles, tRP included. The controller takes a
request in one cycle and issues its ACTIVE from registers in the next, so a
burst takes 519 cycles of the controller.

After reset the controller holds CKE high with the command inhibited for
10,100 cycles, then issues PRECHARGE ALL, two AUTO REFRESH and the mode
register load, and raises ``ready``. DQM is high until then and low
afterwards. A refresh is due every 760 cycles (7.6 us). It is issued between
bursts, ahead of any waiting request, and a refresh that falls due during a
burst waits for its end, at most 519 cycles. The due count is kept, so the
average interval stays 7.6 us and gives 8,421 refreshes in every 64 ms, 229
more than the part needs.

A system reset stops refresh for the 101 us of the new initialization. The
surplus of 229 refreshes per 64 ms (1.7 ms) covers this unless system resets
come more often than once per 64 ms, which is the one case where SDRAM
contents could decay. The queue is empty after a system reset, so no data
is at risk. A full-page burst cut by the reset goes on until the PRECHARGE
ALL of the new initialization. The DQ enable is low during and after the
reset, so a read burst that goes on cannot meet a write.

Client port of ``sdram_ctrl``:

===================  =====  ================================================
Port                 Dir    Meaning
===================  =====  ================================================
clk, rst             in     clk_sys and its reset
ready                out    initialization done
req_valid            in     request present, held until ``req_ready``
req_ready            out    request taken this cycle (its ACTIVE follows)
req_write            in     1 for a write burst
req_address[23:0]    in     word address: row [23:11], bank [10:9], column
                            [8:0]
req_count[9:0]       in     words in the burst, 1 to 512, within the row
wr_request           out    give the next write word two cycles from now
wr_data[15:0]        in     write word
write_done           out    pulse when the row of a write is precharged
rd_valid, rd_last    out    read word present, last word of the burst
rd_data[15:0]        out    read word
sd_*                 out    command, address, DQM, DQ and its enable, to
                            ``sdram_io``
sd_dq_in[15:0]       in     captured DQ from ``sdram_io``
===================  =====  ================================================

Pads and read capture
---------------------

``sdram_io`` puts every command, address, DQM and DQ output through an
ODDRX1F clocked by ``clk_sys`` with both data inputs equal, so each output
leaves from a register in its I/O cell. The SDRAM clock pin is an ODDRX1F on
``clk_sdram`` with data inputs 1 and 0, so the pin follows ``clk_sdram``.
The DQ enable passes one fabric register to turn with the data. Read data
are captured by a fabric register on ``clk_sys`` and not on ``clk_sdram``.
The read window at that register lies 17.9 to 22.5 ns after the
``clk_sys`` edge that matches the launching SDRAM edge (table below), which
holds the ``clk_sys`` edge at 20 ns and no rising edge of ``clk_sdram``
(15 and 25 ns). The read path is six cycles from the READ decision to
``rd_valid`` with CAS latency 2 and seven with 3.

The budget below uses the shift of ``clk_sdram`` behind ``clk_sys`` of
5 ns (``SDRAM_SHIFT_EIGHTHS`` = 20 in ``clocks``). The FPGA and board
figures are assumed values. nextpnr does not time these pads, and no run
here checks the budget.

=========================================  ==========  ======================
Item                                       Value       Source
=========================================  ==========  ======================
clk_sdram after clk_sys                    5.0 ns      PLL setting
ODDRX1F clock to pad, LVCMOS33             3.0 to      assumed
                                           4.5 ns
skew between outputs of bank 1             0.5 ns      assumed
board trace each way, mismatch             0.5, 0.1    assumed
                                           ns
pad to capture register                    0.8 to      assumed, fabric route
                                           2.0 ns
capture register setup, hold               0.2, 0 ns   assumed
command setup at the SDRAM                 4.4 ns      5.0 - 0.5 - 0.1
command hold at the SDRAM                  4.4 ns      10 - 5.0 - 0.5 - 0.1
command margins against tIS, tIH           2.9, 3.6
                                           ns
SDRAM clock edge at its pin                8.5 to      5.0 + 3.0..4.5 + 0.5
                                           10.0 ns
read data valid at the capture register    17.9 to     10.0 + 5.4 + 0.5 + 2.0
                                           22.5 ns     to 8.5 + 10 + 2.7 +
                                                       0.5 + 0.8
capture edge of clk_sys                    20.0 ns
read setup and hold margin                 1.9, 2.5
                                           ns
=========================================  ==========  ======================

Setup and hold of the read would be balanced at a shift of 4.7 ns. The
shift moves in steps of 0.25 ns, any shift from 2.1 to 8.6 ns meets the
command budget, and 5.0 ns leaves at least 1.9 ns on each side of the
read, so 5.0 ns is kept. The turn-around between a read burst and
the next write is at least eight idle cycles, because every burst ends
with PRECHARGE, tRP and a new ACTIVE.

Queue logic
-----------

The SDRAM holds 2,048 slots of 16 KiB, each of 16 pages of 512 columns.
Word ``k`` of the record in slot ``n`` lies in page ``p = 16 n + k / 256``,
which is bank ``p mod 4`` and row ``p / 4``, at columns ``2 (k mod 256)``
(bits 31 to 16) and ``2 (k mod 256) + 1`` (bits 15 to 0).

Records are written through a buffer of two pages of 256 words. A page is
closed when it holds 256 words or at the end entry, and is then written to
its row in one burst while the other page fills. Header words 2, 3 and 12
are replaced as they enter the buffer. The record is committed when the
write burst of its last page has been precharged. The next record waits for
that commit, at most one page write of 519 cycles.

The length of every committed record is kept in a table of 2,048 entries,
so the sender does not depend on the length field of the header. The sender
reads one row of the slot into a fragment buffer of 256 words, then emits
the 16-byte datagram header and the row's bytes, high byte first, and goes
on with the next row. A record of ``L`` words leaves as ``ceil(L / 256)``
datagrams of 1,040 bytes, the last one shorter.

The sender registers the checks ``S != W`` and ``S - A`` below the window and
starts a send only after one idle cycle, so a send starts one cycle after
the checks pass. S grows only at a completion, when the sender is not idle,
and A and W only grow, so a check one cycle old can delay a send but never
lets one past the window.

=====================  =====  ===============================================
Memory                 EBR    Use
=====================  =====  ===============================================
record buffer          1      two pages of 256 words of 32 bits
fragment buffer        1      256 words of 32 bits
length table           2      2,048 entries of 12 bits
=====================  =====  ===============================================

The pointer updates follow the outcome table of the dump queue chapter. The
acknowledgement is checked in two stages. The first stage registers the run
match and whether ``A <= sequence < S`` against that cycle's pointers. If
A or S changes at the end of that cycle, the check is made again in the
next cycle, which is the same as an acknowledgement that arrives one cycle
later. The second stage then writes A with no further comparison, in the
same cycle as a rewind or a completion, as the table requires.

Decisions not fixed by the dump queue chapter:

* A record longer than a slot (4,096 words) is discarded like an abort and
  counted in QUEUE_ABORTED.
* A start entry inside an open record discards that record and counts it as
  aborted. An abort, data or end entry outside a record is ignored.
* On a rewind during a send, the datagram in progress is finished and no
  further datagram of that record is sent. Its completion changes nothing.
* An acknowledgement written while acknowledgement is disabled is counted
  as rejected.
* The datagram header carries the current run number R.
* No entry is taken from the record FIFO while the unit is in reset or in
  the first cycle after it.

Ports
-----

``queue_unit``:

==========================  =====  =========================================
Port                        Dir    Meaning
==========================  =====  =========================================
clk, rst                    in     clk_sys and the system reset
run_number[31:0]            in     run number R from the register file
link_up                     in     Ethernet link state in clk_sys
rec_valid, rec_ready        in,    record FIFO read side
                            out
rec_tag, rec_data[31:0]     in     ``record_tag_t`` and record word
tx_valid, tx_ready          out,   datagram payload bytes to
                            in     ``eth_top``
tx_data[7:0], tx_last       out    byte, last byte of a datagram
regs_valid ... regs_error   S      register bus slave for 0x0800 to 0x08FC
sd_* , sd_dq_in             out,   to and from ``sdram_io``
                            in
==========================  =====  =========================================

Parameters: ``CAS_LATENCY`` (2) and ``INIT_CYCLES`` (10,100).

The record FIFO, the register file, the register decoder and the Ethernet
unit can sit far from the queue, so every input of ``queue_unit`` enters a
register and every output leaves from one. The record stream and the byte
stream each pass a skid buffer of two entries whose ready is a register.
``run_number`` and ``link_up`` are registered, and a register request is held
for one cycle before ``queue_regs`` sees it. A record entry therefore reaches
``dump_queue`` one cycle later, a datagram byte leaves one cycle later, and a
link change is seen one cycle later than at the ports of ``dump_queue``. A send
is complete when the skid buffer takes the last byte of the record.

``sdram_io`` takes ``clk_sys``, ``clk_sdram`` and the ``sd_*`` signals, and
drives the 39 SDRAM pins (``sdram_clk``, ``sdram_cke``, ``sdram_cs_n``,
``sdram_ras_n``, ``sdram_cas_n``, ``sdram_we_n``, ``sdram_ba[1:0]``,
``sdram_a[12:0]``, ``sdram_dqm[1:0]`` and ``sdram_dq[15:0]``, inout).

``dump_queue`` has the acknowledgement port ``ack_valid`` (one-cycle pulse),
``ack_run[31:0]`` and ``ack_sequence[31:0]``, driven by ``queue_regs`` when
ACK_SEQUENCE is written, together with the settings ``ack_enable``,
``window[11:0]`` and ``ack_timeout[31:0]``.

Registers
---------

The address decoder places the unit at 0x0800 to 0x08FC. The unit registers
a request, answers in the cycle after that, two cycles after the request,
and decodes only address bits 7 to 0. Addresses
not listed, and writes to read-only registers, are refused.

=======  ===================  ====  ==========================================
Address  Name                 Mode  Content
=======  ===================  ====  ==========================================
0x0800   QUEUE_CONTROL        RW    bit 0 acknowledgement enable (reset 0),
                                    [27:16] window (reset 64)
0x0804   ACK_TIMEOUT          RW    clk_sys cycles without a new A before a
                                    rewind, 0 for none (reset 10,000,000)
0x0808   ACK_RUN              RW    run of the next acknowledgement
0x080C   ACK_SEQUENCE         RW    writing submits the acknowledgement
0x0810   QUEUE_WRITE          RO    W
0x0814   QUEUE_SEND           RO    S
0x0818   QUEUE_ACK            RO    A
0x081C   QUEUE_STATUS         RO    bit 0 SDRAM ready, 1 sending, 2 record
                                    open, [27:16] W - A
0x0820   QUEUE_DROPS_PENDING  RO    D, drops since the last stored record
0x0824   QUEUE_DROPPED        RO    records dropped by a full queue
0x0828   QUEUE_ABORTED        RO    records aborted or too long
0x082C   ACK_REJECTED         RO    acknowledgements ignored
0x0830   QUEUE_REWINDS        RO    rewinds by timeout or link loss
=======  ===================  ====  ==========================================

A window of 0 stops the sender, and a window above 2,048 does not limit it.
Counters are 32 bits, wrap, and are cleared only by a system reset. A system
reset returns every register to its reset value and empties the queue.

Throughput
----------

A 16 KiB record takes 16 page writes of 519 cycles, and sending it takes 16
times about 530 cycles of reading and 1,040 cycles of bytes, 25,000 cycles
in all. At 2 ms dumps (200,704 cycles of ``clk_sig``) the SDRAM is busy
about 8 % of the time for writing and reading. The sender drains four
records per millisecond, so a full queue of 2,048 records drains in 0.6 s
at 2 ms dumps and in 0.5 s at 10 ms dumps. The sender gives one byte per
cycle at most (100 MB/s), less than the 125 MB/s of the line.

Tests
-----

``tb/unit/queue/run.sh [BUILD_DIR]`` lints the unit with Verilator
(``-Wall``), builds the testbench ``tb_queue`` with the SDRAM model and runs
it twice: all 12 tests at CAS latency 2, and all but the three full-queue
tests at CAS latency 3 (``+quick``). It exits non-zero on any error line, a
failed test, a missing summary or a wrong test count. It takes about
100 s on two cores.

The testbench drives records with random stalls on the record stream and on
``tx_ready``. A host model in the testbench reassembles the datagrams,
compares every byte with the generated record (with words 2, 3 and 12 as
the queue must write them), counts the drops that word 12 must carry,
rejects gaps and checks repeated records against the first copy. It
acknowledges through the register bus when told to. The pads have 4.0 ns of
output delay and 2.0 ns of input delay, near the middle of the ranges of
the budget.

==========================  =================================================
Test                        Cases
==========================  =================================================
reset_first_access          register read and record start in the first
                            cycle after reset, refused write and address
records_to_datagrams        lengths 16, 17, 64, 255 to 257, 511 to 513,
                            1,000, 1,024, 2,049, 4,095, 4,096 and 20 random
abort_entries               aborts at words 1, 50, 599 and 4,000, a record
                            without an end entry, a stray abort entry
queue_full_link_down        2,048 records with the link down, 3 dropped,
                            level 2,048, link back, 40 records made while
                            the backlog drains, D carried into word 12
queue_sequence_after_drop   as above with acknowledgements by the sequence of
                            the datagram header, none rejected
queue_full_at_record_start  a 4,096-word record starts on a full queue and
                            space is freed while it passes: dropped, the
                            first slot is delivered intact
queue_rewind_at_completion  link loss in the cycle of a completion with
                            acknowledgement off (S = A = current + 1) and on
                            (S = A, resent), link loss in the cycle of an
                            accepted acknowledgement (S takes the new A)
acknowledgement_checks      wrong run, sequence equal to S, sequence below A,
                            a late acknowledgement after a rewind, timeout
                            rewinds while the host is silent
rewind_during_send          link loss in the last datagram of a record (the
                            completion leaves S = A) and in the first (that
                            datagram is finished, the record restarts at
                            fragment 0)
acknowledgement_retry       an acknowledgement whose first stage meets a
                            completion is checked again and accepted
system_reset_mid_drain      reset in the middle of a datagram, new run,
                            pointers zero, registers at reset values, one
                            record in the new run
sdram_model                 no timing or protocol error in the whole run
==========================  =================================================

The SDRAM model (``tb/models/sdram_model.sv``) decodes the commands at its
clock pin and fails on a violation of tIS, tIH, tRCD, tRP, tRAS, tRAS max,
tRC, tRFC, tWR, tMRD, the power-up wait, the initialization order, a CAS
latency other than 2 or 3 or too fast for the clock period, a command to a
closed bank, and refresh more than one interval behind (8,192 per 64 ms).
Read data appear tAC after the clock edge. Between tOH and tAC the model
drives a poisoned value, so a capture at the wrong time reads wrong data.
The testbench also fails if both sides drive DQ at once.

``tb/unit/queue/plant.sh`` plants 16 faults, one at a time, in copies of the
RTL and the model, and fails unless each makes the testbench fail with the
expected message. The faults cover the space check at the record start, the
rewind value, the sequence and drop words, the run and range checks of the
acknowledgement, its retry, the abort count, the fragment count, a
completion after a rewind, the capture delay, tRP, the refresh interval, tRAS, the DQ enable
timing and a late read access time. It takes about 40 minutes on two
cores (``ONLY=N`` runs fault N alone).

Not covered: records from a real record FIFO and readout, the pads and
board timing (assumed figures only), bank interleaving (not used), a window
other than 64 in the tests, and counters that wrap.
