Derived sizes and margins
=========================

Every buffer, word and resource of the image is sized from a few rates of
the frame plan. A subband produces one 40-bit sample word per ``clk_sig``
cycle (100 MHz), and frames of 1,024 cycles leave the integrators without a
gap. A dump lasts from 196 frames (200,704 cycles, 2.007 ms) to 976,563
frames (10.000 s), and DUMP_FRAMES resets to 977 frames (10.004 ms). A
spectrum record of 4,080 words fills its 16 KiB slot exactly
(``64 + 4 * 4,080 = 16,384`` bytes). This chapter derives each size and its
margin from these figures and from the RTL parameters named with it.

FIFOs and buffers
-----------------

Capture FIFO
~~~~~~~~~~~~

Each capture unit writes 4 words in every 5 cycles of ``clk_cap``
(125 MHz) into a 16-entry ``cdc_fifo``, which ``clk_sig`` reads one word per
cycle. Both clocks come from the sample clock, so the long-term rates are
equal and the level only moves by:

- the 4-in-5 write pattern, at most one word,
- the Gray pointer synchronizers, a fixed offset of about three words,
- a drift of the converter's data clock phase against ``clk_sig``, one word
  per 10 ns.

The read side starts at level 8 and faults outside the band of 3 to 13
(``FIFO_START``, ``FIFO_LOW``, ``FIFO_HIGH`` of ``capture_core``). The
capture unit testbench saw levels 8 to 10 while reading (capture chapter,
Results), which leaves 5 words below the band and 3 above it. The band
therefore tolerates 30 ns of phase drift after an alignment, and every
alignment restarts the level at 8 (FLUSH). The testbench wander of the data
clock in the top-level testbench, 150 ps at most, uses 0.5 % of it.

Coefficient FIFOs
~~~~~~~~~~~~~~~~~

Each subband has a 32-entry ``cdc_fifo`` of ``coef_cmd_t`` (64 bits) from
``clk_sys`` to ``clk_sig``. One coefficient takes two bus accesses, and one
bus access takes at least 6 ``clk_sys`` cycles through the bridge, the
decoder and the register file. Entries therefore arrive at most once per 12
cycles, and the correction takes one per ``clk_sig`` cycle. The FIFO holds at
most the entries in flight through its pointer synchronizers, about 4. The
depth of 32 leaves 28 entries spare. It matters only while the correction
does not read, which is while a swap is pending, and then the register file
refuses further writes. The FIFOs are in LUT RAM (64 TRELLIS_DPR16X4 for
both). A register slice after each FIFO holds two more entries.

Record FIFO
~~~~~~~~~~~

The record FIFO in ``dump_stitch`` has 512 entries of 34 bits in one EBR
(``FIFO_DEPTH_LOG2 = 9``). Its reader, the dump queue, takes at most one
32-bit word per two ``clk_sys`` cycles, the rate of the x16 SDRAM. The
readout issues a word only while the level plus the words in its 18-stage
pipeline are below 504, so the FIFO never refuses a word (readout chapter,
Pacing and the FIFO). The depth is two SDRAM pages (2 x 256 words), so the
queue can start a full-page write burst whenever one page is waiting while
the readout fills the other at up to one word per cycle, twice the burst
rate.

Ethernet buffers
~~~~~~~~~~~~~~~~

================================  ==========================  ==============================
Buffer                            Size                        Largest frame it must hold
================================  ==========================  ==============================
receive slots                     2 x 2,048 bytes (2 EBR)     burst write of 256 words,
                                                              1,082 bytes with the FCS
reply buffer                      2,048 bytes (1 EBR)         answer, 58 bytes
datagram slots                    2 x 2,048 bytes (2 EBR)     dump datagram, 1,082 bytes
receive FIFO to ``clk_sys``       16 x 20 bits                none (see below)
transmit FIFO to ``clk_eth_tx``   16 x 20 bits                none (see below)
================================  ==========================  ==============================

The receive MAC writes one 2-byte word per 16 ns, and the system side reads
one word every ``clk_sys`` cycle (10 ns), so the receive FIFO only holds
the words in flight through its synchronizers. The transmit side is written
at up to 2 bytes per 10 ns and read at 2 bytes per 16 ns. Once a frame has
started, the FIFO runs full, and the MAC underruns only if its writer stops
for more than 15 words (240 ns) in mid-frame. The sender moves whole frames
from block RAM and never stops within one.

Readout against the dump length
-------------------------------

The readout of dump ``n`` reads the idle bank, which is needed again when
the first frame of dump ``n + 2`` reaches the integrator. For a dump of
``D`` frames that leaves::

    1,024 (D + 1) - 1,030 = 1,024 D - 6 cycles

after the last frame of dump ``n`` has been integrated (its ``frame_done``
comes 7 cycles after its last item). For the shortest dump this is 200,698
cycles.

The readout issues one word per cycle while the record FIFO has room (504
words with those in the readout pipeline), and the queue takes the words at
one per cycle into its input registers and its two page buffers of 256
words. About 1,018 words of a record therefore leave the readout without
waiting for the SDRAM. Every further page of 256 words waits until a page
burst has freed a buffer, which takes 519 cycles for a write burst and, while
the queue also reads, at most one read burst of 518 cycles before it,
because the queue takes reads and writes in turn (SDRAM bandwidth below).
The first burst starts when the first page is full, after 256 cycles, and
the other 3,078 words of a 4,096-word record need 13 bursts, the last for 6
words::

    link down or idle    256 + 13 x 519 + 6         =  7,009 cycles
    backlog draining     256 + 13 x (519 + 518) + 6 = 13,743 cycles

Refresh adds 7 cycles in every 760, and the readout pipeline 20 cycles:

=================================  =============  ======  ===================================
Queue state                        Readout time   Margin  Measured
=================================  =============  ======  ===================================
link down or idle                  7,094 cycles   28.3    7,130 to 7,141 cycles (full-length
                                                          rate and drain records)
backlog draining, any read rate    13,890 cycles  14.4    10,270 to 10,637 cycles (full-length
                                                          drain record)
=================================  =============  ======  ===================================

The margin is 200,698 cycles divided by the readout time. The second row
holds at any read rate, the line rate included, because a write waits for
at most one read burst. The runs with the link down took 36 to 47 cycles
more than the first row, which were not broken down. A record is abandoned
only when the queue stops taking words for about 180,000 cycles (1.8 ms) in
all, which the queue must not do outside a system reset. A measurement
record (at most 2,688 payload words) takes less.

The same page bursts bound the shortest dump whose full records the SDRAM
can take as fast as they come: 16 write bursts and their refresh take about
8,380 cycles per record, more than the 8,192 cycles of an 8-frame dump. This
matters only to simulation builds, which set ``MIN_DUMP_FRAMES`` below 196.

SDRAM bandwidth
---------------

``sdram_ctrl`` (CAS latency 2, ``T_RCD`` 2, ``T_RP`` 2, ``T_RAS`` 5,
``T_RC`` 7, ``T_RFC`` 7, refresh every 760 cycles) writes and reads in page
bursts of ``N`` words. A write burst takes ``N + 6`` cycles from its ACTIVE
to the next ACTIVE (ACTIVE, one wait, ``N`` data cycles, burst stop,
PRECHARGE, one cycle of ``T_RP``), and a read burst ``N + 5``. A refresh
takes ``T_RFC`` = 7 cycles between two bursts. A 512-word page burst is
therefore 98.8 % efficient for writes, and refresh takes 7 of every 760
cycles (0.92 %):

====================================  ========================================
Figure                                Value
====================================  ========================================
peak rate                             2 bytes x 100 MHz = 200 MB/s
page bursts, writes                   200 x 512 / 518 = 197.7 MB/s
with refresh                          197.7 x 753 / 760 = 195.9 MB/s
records at 2 ms dumps                 16,384 B / 2.007 ms = 8.2 MB/s
written and read once                 16.3 MB/s, 8.3 % of 195.9 MB/s
backlog drain, datagram path          65.5 MB/s read + 8.2 MB/s written,
                                      38 % of 195.9 MB/s
backlog drain at line rate            115.7 MB/s read + 8.2 MB/s written,
                                      63 % of 195.9 MB/s
====================================  ========================================

A 16 KiB slot is 16 pages of 512 words. With the queue alternating read and
write page bursts under load, each direction gets at least half, 97.9 MB/s,
far above the 8.2 MB/s of records at 2 ms dumps. These figures
assume page bursts of 512 words and an arbiter that alternates reads and
writes when both wait. The queue unit does both. It writes each 256-word
page of a record and reads each 1,024-byte fragment as one burst of 512
SDRAM words, and it takes read and write requests in turn when both wait
(``prefer_read`` of ``dump_queue``). The controller takes one cycle more per
burst to accept the request (SDRAM chapter, Controller), 519 cycles in place
of 518, which lowers every rate above by 0.2 % (195.5 MB/s in place of
195.9 MB/s) and moves no margin by more than that. The full-length run of the
top level (full-length rate record, 5db3088) measured the queue idle case
at 196-frame dumps: 8.16 % of the SDRAM cycles carried data and 9.02 % were
busy with every command, against 8.3 % above. The drain of a backlog is
measured below (Ethernet bandwidth).

Ethernet bandwidth
------------------

A record of 16,384 bytes leaves as 16 datagrams of 1,024 record bytes. Each
datagram adds:

====================================  =====
Item                                  Bytes
====================================  =====
datagram header                       16
UDP header                            8
IPv4 header                           20
Ethernet header                       14
FCS                                   4
preamble and SFD                      8
inter-frame gap                       12
total per datagram                    82
====================================  =====

A datagram therefore occupies 1,106 byte times (8.848 us) on the wire, and a
record 141.6 us. The record bytes are 92.6 % of the line, 115.7 MB/s.

The dump queue hands datagram payloads to the Ethernet unit one byte per
``clk_sys`` cycle (``tx_data[7:0]``), 100 MB/s. Before the first byte of a
datagram it fetches the fragment from the SDRAM into its fragment buffer
with one read burst of 512 words, and it fetches the next fragment only
after the last byte of this one is taken (``T_FILL`` and ``T_SEND`` of
``dump_queue``). The fetch takes 512 data cycles and 9 cycles of request,
activation and read latency, so a datagram takes::

    fetch 521 cycles + 1,040 bytes sent 1,041 cycles = 1,562 cycles = 15.62 us

and the line needs 8.848 us of it, so the sender and not the line sets the
drain rate. A write burst of a new record or a refresh can hold a fetch
back, by at most one burst of 519 cycles. At 2 ms dumps 16 of the 128
fetches per dump can meet a write burst and two refreshes fall in each
datagram, which bounds the average at 1,562 + 16 x 519 / 128 + 14 = 1,641
cycles (16.4 us).

The full-length drain run (full-length drain record) held 258 full records
with the link pulled, restored the link with 196-frame dumps arriving, and
timed 512 datagrams while the host acknowledged every record and read two
queue registers every 100 us. It measured 15.643 us per datagram on
average (523.1 cycles fetching and 1,041.0 sending), 19.2 us at most, and
3,995 records per second. ``make release-drain`` fails above 15.8 us per
datagram, 1 % above that figure. The drain figures below use the measured
rate:

====================================  ========================================
Figure                                Value
====================================  ========================================
wire load at 2 ms dumps               16 x 1,106 B / 2.007 ms = 8.8 MB/s,
                                      7.1 % of the line
records sent per second               3,995 (sender, measured), 7,064 (line)
record rate at 2 ms dumps             1 / 2.007 ms = 498.3 per second
queue capacity at 2 ms dumps          2,048 x 2.007 ms = 4.11 s
queue capacity at 10 ms dumps         2,048 x 10.004 ms = 20.49 s
full queue drained, no new dumps      2,048 x 250.3 us = 0.513 s
full queue drained at 2 ms dumps      2,048 / (3,995 - 498) s = 0.586 s
full queue drained at 10 ms dumps     2,048 / (3,995 - 100) s = 0.526 s
====================================  ========================================

The capacity at 10 ms dumps meets the requirement of at least 20 s.

While the flight computer reboots, no record is acknowledged, so with
acknowledgement enabled every record stays in its slot, sent or not. At
2 ms dumps the ring of 2,048 slots fills after 2,048 / 498.3 = 4.11 s, and
the next record is dropped and counted. Once the host acknowledges again, the queue sends 3,995 records per
second while 498.3 arrive, so it drains a full ring in 0.586 s and keeps up
from then on. The longest reboot after which the queue drains without a
dropped record is therefore 4.11 s at 2 ms dumps (20.49 s at 10 ms dumps).
After a longer reboot the records beyond the ring are dropped, and the queue
still drains in 0.586 s, because the drain outpaces the dumps eight to one.

Block RAM and multipliers
-------------------------

The device has 208 DP16KD and 156 MULT18X18D. The halves were counted from
the nextpnr-ecp5 chip database, which is built from the Trellis database of
the LFE5U-85F, by a pre-pack script run on a one-gate design
(``nextpnr-ecp5 --85k --package CABGA554 --speed 8 --json empty.json
--pre-pack count.py --pack-only``)::

    from collections import Counter
    count = Counter()
    for bel in ctx.getBels():
        kind = ctx.getBelType(bel)
        if kind in ("DP16KD", "MULT18X18D"):
            x = ctx.getBelLocation(bel).x
            count[kind, "left" if x <= 62 else "centre" if x == 63 else "right"] += 1
    print(count)

The left half (columns 1 to 62) holds 108 DP16KD and 81 MULT18X18D and the
right half (columns 64 to 125) 100 and 72. The 3 remaining multipliers lie
in the centre column 63, which the floorplan gives to subband B's region.
These agree with the architecture and the floorplan chapter.

Per unit
~~~~~~~~

The runs are those of the out-of-context timing records of each unit, named
by unit and commit.

=============  =====  ====  ======  =====  =====================================
Unit           Count  EBR   MULT    Plan   Run
                            18X18D  EBR
=============  =====  ====  ======  =====  =====================================
adc_capture    2      0     0       1      capture timing record, 26163da
                                           (FIFO in LUT RAM)
fft1024        4      8     12      10     FFT timing record, d128b73
pair_split     4      4     0       4      readout timing record, 3f50ae3
mismatch_corr  2      32    24      32     correction timing record, b8eb422
power_integ    2      12    4       12     correction timing record, b8eb422
meas_accum     2      6     3       5      correction timing record, b8eb422
frame_ctrl     1      0     0       0      readout timing record, 3abc326
dump_stitch    1      2     2       4      readout timing record, 6ea8851
eth_sys        1      5     0       6      Ethernet timing record, 9f13e46
regfile        1      0     0       2      synthesis below, 0385f90
adc_align,     2      0     0              synthesis below, 0385f90
adc_spi
flash_ctrl     1      0     0       0      flash timing record, 0c448be
                                           (buffer in LUT RAM)
queue_unit     1      4     0       4      queue timing record, 31adc25
=============  =====  ====  ======  =====  =====================================

The control units were synthesized alone from the repository root with
yosys 0.69, for example::

    yosys -p "read_slang -D SYNTHESIS --top regfile rtl/ffts_pkg.sv \
      rtl/control/settings_pkg.sv rtl/lib/*.sv rtl/control/regfile.sv; \
      synth_ecp5 -nowidelut -top regfile; stat"

==========  =====  =====  ============  ======  ====  ======
Unit        LUT4   CCU2C  DPR16X4       FF      EBR   MULT
==========  =====  =====  ============  ======  ====  ======
regfile     2,055  88     64            5,122   0     0
adc_align   849    122    0             594     0     0
adc_spi     84     3      0             58      0     0
flash_ctrl  608    117    16            512     0     0
==========  =====  =====  ============  ======  ====  ======

The queue unit (dump queue, its registers and the SDRAM controller) was
placed alone with ``flow/ooc.sh``. At 31adc25 it took 2,031 logic cells
(TRELLIS_COMB, LUT4 and carry halves), 1,040 flip-flops, 4 DP16KD and no
multiplier (queue timing record), and at 58ca2b7 2,089 logic cells and
1,236 flip-flops (record of every unit alone). The requirements' table gives
2,500 LUTs and 4 RAMs for the SDRAM controller and dump queue. The SDRAM
pads (``sdram_io``) are 39 ODDRX1F, 17 flip-flops and 16 tristate buffers.

Per half and device
~~~~~~~~~~~~~~~~~~~

A subband is one capture, two FFTs, two pair splits, one correction, one
integrator and one measurement unit::

    EBR   2 x 8 + 2 x 4 + 32 + 12 + 6 = 74
    MULT  2 x 12 + 24 + 4 + 3        = 55

The system units take 2 + 5 + 0 + 4 = 11 EBR and 2 multipliers, placed in
the upper middle across both halves. The netlist of the whole image at
c5aba6f has exactly these counts in each region (floorplan chapter).

===============  ======  ======  ==========  ==========
Region           EBR     Used    MULT18X18D  Used
===============  ======  ======  ==========  ==========
left half        108     74      81          55
right half       100     74      75          55
system units     23      11      48          2
device           208     159     156         112
===============  ======  ======  ==========  ==========

The system units' sites are shared with the halves. The right half, with
the centre column, keeps 26 EBR and 20 multipliers spare, and still keeps
15 EBR and 18 multipliers if every system unit block lands there. The
device use is 76 % of the EBR and 72 % of the multipliers.

The estimates disagree. The requirements' table sums to 146 RAMs
(``2 + 40 + 16 + 48 + 24 + 4 + 6 + 4 + 2``) and 106 multipliers. The
architecture's plan sums to 172 EBR (``2 + 40 + 16 + 64 + 10 + 24 + 4 + 4 +
6 + 2``) and 112 multipliers, and the measurement capture buffer raised it
to 174. The coefficient banks alone need 64 EBR against the requirements'
48 (chapter on correction, Coefficient banks), so 146 cannot be met and is
not used as the limit. The limit is the device, 208 EBR, with 100 in the
smaller half. The figures of the runs, 159 EBR, are below the plan because the FFT, capture, readout, Ethernet and
control units use 15 fewer than planned and the measurement units 2 more.

Growth of the chopper-phase change
----------------------------------

The chopper-phase change may grow the integrator and the readout by at most
a tenth each, in LUTs, flip-flops, EBR and multipliers. Each unit was
synthesized alone with yosys 0.69, from a checkout of release 1.0
(784bb9b) and from f12e75b, with the readout's record FIFO inside
``dump_stitch``::

    yosys -p "read_slang -D SYNTHESIS --top power_integ rtl/ffts_pkg.sv \
      rtl/signal/corr_sdp_ram.sv rtl/signal/mult18_reg.sv rtl/signal/power_integ.sv; \
      synth_ecp5 -nowidelut -top power_integ; stat"
    yosys -p "read_slang -D SYNTHESIS --top dump_stitch rtl/ffts_pkg.sv \
      rtl/signal/stitch_pkg.sv rtl/lib/cdc_sync.sv rtl/lib/cdc_pulse.sv \
      rtl/lib/cdc_handshake.sv rtl/lib/cdc_fifo.sv rtl/lib/reg_slice.sv \
      rtl/lib/reset_sync.sv rtl/signal/stitch_delay.sv rtl/signal/float_scale.sv \
      rtl/signal/dump_stitch.sv; synth_ecp5 -nowidelut -top dump_stitch; stat"
    yosys -p "read_slang -D SYNTHESIS --top regfile rtl/ffts_pkg.sv \
      rtl/control/settings_pkg.sv rtl/lib/*.sv rtl/control/regfile.sv; \
      synth_ecp5 -nowidelut -top regfile; stat"

===========  =======  =====  =====  =====  =======  ===  ====  ===============
Unit         Commit   LUT4   CCU2C  FF     DPR16X4  EBR  MULT  Growth
===========  =======  =====  =====  =====  =======  ===  ====  ===============
power_integ  784bb9b  312    97     1,103  0        12   4
power_integ  f12e75b  312    97     1,103  0        12   4     none
power_integ  0f2c860  312    97     959    0        12   4     FF -13.1 %
dump_stitch  784bb9b  2,503  219    2,385  0        2    2
dump_stitch  f12e75b  2,516  219    2,422  0        2    2     LUT4 0.5 %,
                                                               FF 1.6 %
regfile      784bb9b  2,160  92     5,834  64       0    0
regfile      f12e75b  2,214  100    5,963  64       0    0     LUT4 2.5 %,
                                                               CCU2C 8.7 %,
                                                               FF 2.2 %
frame_ctrl   784bb9b  511    300    2,202  4        0    0
frame_ctrl   0f2c860  779    372    2,573  0        0    0     LUT4 52.4 %,
                                                               CCU2C 24.0 %,
                                                               FF 16.8 %
===========  =======  =====  =====  =====  =======  ===  ====  ===============

The chopper did not change the integrator, because blanking reaches it
through the accumulate enable of the frame token. Both integrators of the
image are this unit. At 0f2c860 its squares moved into the multipliers'
output registers for timing (full-device record, Chopper pass), which takes
144 flip-flops out of the fabric. That row was synthesized with
``cells_bb.v`` of the yosys ECP5 library read before the sources, because
the unit now instantiates the multiplier. Frame control has no
limit of its own. It grows by the fault window's amendment of queued tokens
and by the chopper's filter, edge tracking, gating and dump ends (the
frame_ctrl rows take the same sources as ``flow/ooc_all.sh``). The readout grows by the 37 descriptor bits of the chopper fields
that it holds for the header and by the logic that places them in words 10
and 15. The register file has no limit of its own. It grows by CHOP_CONTROL,
its 30 bits in the settings handshake and the CHOP_STATUS crossings and
counters.

The readout alone still meets a third above its clock. With
``flow/ooc.sh dump_stitch 133 DIR SEED`` and the sources above, ``clk``
reached 143.7 and 150.5 MHz on seeds 1 and 2 at 784bb9b and 163.4 and
165.4 MHz at f12e75b, and ``sys_clk`` 187.1 and 202.7 MHz against 200.6
and 204.2 MHz. The rise was not examined and is taken as a change of
placement, not as a gain of the change. Seeds 3 and 4 were not run.

I/O
---

The pin plan uses 119 of the 259 user I/O (chapter on the pin and bank
plan, Banks), 46 %. The requirements estimate about 115 for the interfaces
they name, which take 113 here, and the plan adds six pins (the same
chapter gives the arithmetic). The largest bank use is bank 1, with 39 of
40 pins for the SDRAM.

Word widths
-----------

Integrator
~~~~~~~~~~

A full-scale sine on one channel gives 6.3 dB of margin below the 54-bit
saturation after 10 s (chapter on signal path arithmetic, Power and
integration). The largest power the correction can deliver is with both
18-bit components at full scale::

    p_max = 2 x 131,071^2 = 3.44e10 (2^35)
    (2^54 - 1) / p_max = 524,296 frames = 5.37 s

so only an input or a coefficient set far beyond a full-scale sine can
saturate a dump, after 5.37 s, and the header flags it.

Measurement accumulators
~~~~~~~~~~~~~~~~~~~~~~~~

A full-scale sine (amplitude 1,023) on core bin ``k`` gives
``|A_m(k)| = 1,023 x 1,024 / 2 / 32 = 16,368``, so one cross-spectrum
component is at most ``16,368^2 = 2.68e8`` per frame and 2.62e14 after
976,563 frames, against ``2^63 - 1 = 9.22e18``, a margin of 35,000
(45 dB). The bound for any input is 4.19e15 after 10 s (correction
chapter, Products and accumulation), a margin of 2,200.

Counters and fields
~~~~~~~~~~~~~~~~~~~

=========================  =====  ====================================================
Field                      Bits   Limit
=========================  =====  ====================================================
frames per dump            20     976,563 < 2^20
frames integrated          20     at most the frames per dump
cycles since the pulse     32     below 1.5 x 10^8 with the widest window
seconds                    32     136 years
dump number                32     wraps after 99.8 days at 2 ms dumps
queue pointers, sequence   32     wrap after 99.8 days at 2 ms dumps
coefficient generation     16     wraps after 65,536 swaps, chosen by the host
payload words              16     at most 4,080
=========================  =====  ====================================================

The dump number and the queue pointers wrap within a long flight at 2 ms
dumps (2\ :sup:`32` x 2.007 ms), so the queue must compare its pointers by
their differences modulo 2\ :sup:`32` (``W - A``, ``S - A``), and a host
must do the same with sequence numbers.
