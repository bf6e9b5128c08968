Converter capture and alignment
===============================

Each converter has its own capture unit (``adc_capture``), alignment
sequencer (``adc_align``) and SPI master (``adc_spi``). The capture unit turns
the eight data lanes and the frame lane into one word of four 11-bit samples
per cycle of ``clk_sig``, each word with a fault bit. The sequencer runs in
``clk_sys`` and owns the converter while it aligns. Lane format, frame
pattern, training word, gearbox, offset and fault rules are those of the
chapter on signal path arithmetic.

Capture
-------

The data clock (DCO, 250 MHz) enters on the PCLK pin of its bank and drives
an ECLKSYNCB, whose output is the edge clock of the lanes. A CLKDIVF divides
it by two into the capture clock (``clk_cap``, 125 MHz), which the unit
exports. Every lane passes a DELAYF and an IDDRX2F, which gives four bits per
capture cycle, first received bit first. The IDDRX2F word alignment
(``ALIGNWD``) is not used. The whole bit alignment is done in the fabric.

The fabric keeps the last twelve bits of every lane. A position counter
counts the end of the current sample within the newest four bits and runs
0, 1, 2, 3, 4, where 4 means that no sample ends in that cycle, so four of
every five capture cycles carry a word. The frame lane is read at a fixed
slip of two bits, and every data lane has its own slip from 0 to 4 bits.
This corrects lanes whose eye, as chosen by the sweep, lies up to two bits
away from the frame lane's. The pipeline is:

=====  ===================================================================
Stage  Content
=====  ===================================================================
1      IDDRX2F outputs registered
2      lane history shifted by four bits
3      five bits per lane selected by the position counter and slip
4      ``{lane 2c, lane 2c + 1} - offset[c]`` as 11 bits, frame check,
       transition check of every data lane
5      word and fault bit registered in front of the FIFO write port
6      word and fault bit written into the FIFO
=====  ===================================================================

The frame pattern match on the twelve history bits of the frame lane is
registered beside the history, so a LOCK acts one cycle after the pattern is
seen and sets the position counter one step further on. The lane bits
therefore reach neither the position counter nor the command sequencer
through logic, and the sequencer's decisions start at registers (the lane
move flags' OR, a count-zero flag and the idle limit less one, each written
with the register it copies and checked in simulation).

Samples leave in core order, ``sample[c]`` being core ``c``, so core 0 is in
bits 10 to 0 of the packed ``sample[3:0][10:0]``.

FIFO to the signal clock
~~~~~~~~~~~~~~~~~~~~~~~~

A 16-entry ``cdc_fifo`` carries 45 bits (four samples and the fault bit).
The capture clock and ``clk_sig`` both come from the sample clock, so the
words arrive at 100 million per second on average, four in five capture
cycles. The read side starts reading when its level reaches 8 and then pops
one word per cycle. While reading, a level below 3 or above 13, or an empty
FIFO, is a level fault. The word of that cycle is flagged, the read stops
and starts again at level 8, and the fault is sent to the sequencer.

The band of 3 to 13 leaves 5 entries on each side of the start level. In
steady reading the unit testbench saw levels 8 to 10, which leaves 5 entries
below and 3 above (see Results). Single cycles at 3 to 7 were also counted,
which is consistent with the FIFO draining after the DCO stops and before the
level leaves the band.

Landing of the stream
~~~~~~~~~~~~~~~~~~~~~

The landing of a start of the read side (after the FLUSH of an alignment, a
signal reset or a level fault) is the latency from the first bit of a
converter sample at the pins to the ``clk_sig`` edge at which that sample is
at the FFT inputs. It holds until the next start. While the taps of the
sweep sample every bit on the same DCO edge, the path is a fixed number of
cycles of clocks locked to the sample clock, except for two terms:

- A sample is written into the FIFO 0 to 6 ns later than the fixed stages
  give, by its place in the pattern of four words in five capture cycles. Its
  last bit ends in one of four positions of the capture word, 2 ns apart.
- The read side starts on the first ``clk_sig`` edge at which the write
  pointer's synchronizer shows the eighth word after the start. That edge
  comes 0 to 10 ns after the word is written.

The landings of one subband therefore lie within a window of 16 ns. While
the converter's output keeps its phase against the sample clock, two
latencies differ by whole sample periods, so a start lands on one of two
adjacent stream offsets, one sample group (10 ns) apart. The stream offset
names the converter sample that reaches the FFT inputs in a given cycle.
Which of the two a start takes depends on the word of the pattern that the
FIFO receives first, and so on the cycle in which the FLUSH arrives, which
is not tied to the pattern. A change of the output's phase (its delay
against the sample clock) moves the pair, because the eighth word can then
reach the synchronizer on the other side of a ``clk_sig`` edge. A landing
outside the window, and so a move of two groups or more while the phase
holds, is a fault.

Against the first landing of a run, a later landing can therefore take the
stream offsets -1, 0 and +1. After the output has been delayed by ``x`` ns,
a later output puts an earlier sample into the same cycle, and the offsets
run from ``-floor((x + 16) / 10)`` to ``floor((16 - x) / 10)``.
``model/ffts/alignment.py`` gives both (``landing_moves``).

The samples around a move are flagged, so no good sample is lost or
repeated. The frames after it are formed one sample group later or earlier,
which changes which 1,024 samples make up each frame and nothing else.

The landing is left free within this rule, and the top-level testbench and
the case model follow it (Top-level verification, Landings). A fixed
landing would need a start that both clocks derive from the frame lane, for
example a read that starts on a word marked at one place of the pattern and
on a ``clk_sig`` phase counted from the sample clock. The eighth word would
still meet a ``clk_sig`` edge within its setup window at some output phases,
where either landing can follow. The change would also add logic to the
FIFO write enable, on which the unit alone missed ``clk_cap`` on two seeds
(Timing).

Fault rules
~~~~~~~~~~~

The fault bit of a word is set when any of these holds:

- the unit is not aligned (after a reset, a HALT or any fault below),
- the frame lane does not show ``11100`` at the word boundary,
- a data lane has had no transition for more than ``LANE_IDLE_LIMIT``
  samples (the first faulted sample is the one after ``LANE_IDLE_LIMIT``
  idle samples, as in the model),
- the read level is outside its band or the FIFO is empty (set on the
  signal side).

A frame error, an idle lane or a full FIFO while aligned clears the aligned
state in the capture clock at once, records the cause and sends a fault
event to the sequencer, which starts a realignment without the host. A
level fault reaches the sequencer through a ``cdc_pulse``, whose system side
is reset together with the signal domain. A signal reset clears the source
toggle, which would otherwise arrive as one more level fault. A lane counts as
having a transition in a sample when its five bits are not all equal to the
last bit of the previous sample. ``LANE_IDLE_LIMIT`` of 0 disables the check.

Note that the words between the moment a lane stops and the moment its limit
is reached are wrong and not flagged here. In the unit testbench, with a limit
of 64, 65 such words passed before the flag, counted from the converter sample
where the lane stopped, which includes the capture pipeline. A stopped data
lane is therefore flagged ``LANE_IDLE_LIMIT + 1`` samples after its first
wrong word, while a frame error catches a lost frame lane in the next word.
Frame control covers the unflagged words with a fault window. A fault blanks
every frame that ended less than ``FAULT_WINDOW`` (1,040) samples before it,
as well as its own frame, and the register file refuses a limit above
1,024. The flag of a lane that stops in the last sample of a frame therefore
falls inside that frame's window (readout chapter, Fault window).

Minimum input level for lane idle detection
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The upper lane of a core carries bits 9 to 5. For an input between -32 and
31 those bits are all zero or all one, so the lane only toggles when the sign
of the sample changes. The lower lane (bits 4 to 0) is idle only while the
five low bits stay at ``00000`` or ``11111``, which noise of a few LSB does
not allow, so the upper lane sets the limit.

For noise of standard deviation ``s`` and a mean ``m`` at the converter
output (its own offset, before offset removal), a sample is on the less
likely side of zero with probability ``p = Q(|m| / s)``. The lane stays idle
for ``L`` samples only when all of them have the same sign, with probability
close to ``(1 - p)**L``. For ``L = 1024`` and a false alarm below
``1e-12`` per sample, ``p`` must exceed 0.0266, so ``|m| / s < 1.93``. The
converter offsets of the mismatch profile reach 3.3 LSB, which gives
``s >= 1.7 LSB``. The minimum input is therefore white noise of 2 LSB rms at
the converter, about -45 dBFS for a full-scale sine of 512 LSB amplitude.
A quieter input, a DC input or a slow tone with no sign change for
``LANE_IDLE_LIMIT`` samples will raise a fault and start realignments. The
recommended reset value of ``LANE_IDLE_LIMIT`` is 1,024 samples, one frame.

Clock loss
~~~~~~~~~~

A three-bit counter in the capture clock is watched from ``clk_sys``. When
its top bit has not changed for 63 system cycles (630 ns), ``dco_lost`` is
set and holds the capture domain in reset, which also flushes the FIFO and
both handshakes. When the DCO returns, the counter toggles again,
``dco_lost`` clears, the capture domain leaves reset and the sequencer
realigns. The signal side flags the samples from the first empty cycle, so a
lost DCO is normally reported as a level fault first.

Alignment
---------

The sequencer runs at start-up, after any capture fault, after the capture
domain leaves reset and on a host request (REALIGN). One attempt is:

1. HALT: the capture unit leaves the aligned state and its slips return to 2.
2. Converter to its user test pattern over SPI (four writes, see below),
   then 256 system cycles to settle.
3. Sweep: all nine delays are set to tap ``t`` and every lane is checked for
   32 capture cycles, for ``t`` from 0 to 127. A lane passes when its bits
   repeat with a period of five and show a rotation of its training bits
   (``10111``, ``00100`` or ``11100`` for the frame lane).
4. Every lane is set to the centre of its longest run of passing taps. A
   run shorter than 8 taps fails the attempt.
5. LOCK: the position counter takes the word boundary from the first
   ``11100`` seen on the frame lane within 64 cycles.
6. Measure: 16 words are read, and the rotation of every data lane against
   its training bits gives its slip (rotation 0, 1 or 2 adds that many bits
   to the nominal slip of 2, rotation 3 or 4 gives a slip of 0 or 1).
7. Verify: 16 words must show the exact training bits on every lane and
   ``11100`` on the frame lane.
8. FLUSH: the FIFO is emptied, so the read side starts again at its middle.
9. Converter back to normal data over SPI (two writes), 256 cycles to settle.
10. Offsets and ``LANE_IDLE_LIMIT`` are written into the capture domain.
11. RUN: the capture unit enters the aligned state, and ``aligned`` is set.

A failed step, or a command without a reply for 4,095 cycles, counts a failed
attempt and starts again after 1,000 cycles. An attempt takes 106 to 114 us
plus 24 ns per tap move, as derived under Realignment time.

The sequencer takes a REALIGN request only in the aligned state. A request
that arrives while an attempt runs or waits to retry is ignored, because the
attempt under way ends in the same state that the request would bring about.
The register file refuses a REALIGN for a subband whose capture side is down
(STATUS bit 9 or 10 clear), because an alignment follows anyway when that
side comes up.
While aligned, a change of an offset register or of ``LANE_IDLE_LIMIT`` is
sent to the capture domain without leaving the aligned state, so the words
around the change may use either value. A new ``LANE_IDLE_LIMIT`` also
restarts the idle count of every lane, so a lane that is already idle is
faulted after at most the new limit counted from the change.

Every command of the sequencer is an absolute setting (tap, slip, offset,
limit) or a restartable step, and HALT has the opcode 0. A command that is
repeated after a reset of either side therefore does no harm. A reply is
taken only when its opcode matches the command sent.

Realignment time
~~~~~~~~~~~~~~~~

The words of a subband are flagged from its fault, or from the HALT of a
requested attempt, until the capture unit takes RUN. The time is set by the
commands of the attempt, which run one at a time, so it is derived here
command by command. Times are in cycles of ``clk_sys`` (10 ns) unless a unit
is named. The samples of the signal timeline are cycles of ``clk_sig``, which
have the same period.

A command whose execution in the capture unit takes ``E`` cycles of
``clk_cap`` occupies its step for

    ``K(E) = 11 + floor(0.8 (4 + E))`` to ``12 + floor(0.8 (6 + E))`` cycles.

These are four cycles from the step to the command handshake (the
``cmd_valid`` register, the input register and the slot of the capture side),
the synchronizer into ``clk_cap``, four ``clk_cap`` cycles to take the
command and offer its reply, the synchronizer back, and six cycles to the
registered reply match, the registered step strobe and the next step. The
upper figure lets each synchronizer take one more edge of its clock. ``E`` is
0 for HALT, SET_SLIP, SET_OFFSET, SET_IDLE_LIMIT and RUN, 37 for CHECK (four
cycles of old bits, then 32 checked and one to decide), 2 or 3 for LOCK (the
frame pattern is found within two cycles, and its match is registered before
the position counter and the sequencer see it), 21 or 22 for VERIFY (17 words at
four in five cycles), 9 for FLUSH and ``3 m + 5`` for a SET_TAP with ``m``
moves. An SPI
write takes 257 cycles from one write to the next (24 bits of 10 cycles, 10
cycles of chip-select trailer and gap, and seven register stages), and the
first write of a hold waits nine cycles after ``spi_hold`` rises.

==============================  ==============  ==========================
Step                            Cycles          Commands
==============================  ==============  ==========================
HALT                            14 to 16        ``K(0)``
training pattern and settle     1,294           4 writes, 9 + 257
sweep, tap 0                    18 to 20        ``K(5)`` and the moves
sweep, taps 1 to 127            2,540 to 2,921  127 ``K(8)``
sweep, checks                   5,504 to 5,888  128 ``K(37)``
centre                          171 to 189      9 ``K(5) + 1`` and the moves
LOCK                            15 to 19        ``K(2)`` to ``K(3)``
measure and verify              62 to 68        2 ``K(21)`` to ``K(22)``
slips                           112 to 128      8 ``K(0)``
FLUSH                           21 to 24        ``K(9)``
normal data and settle          771             2 writes, 257
offsets and idle limit          70 to 80        5 ``K(0)``
one attempt                     10,582 to       sum, less and plus one
                                11,428          cycle for each of the ten
                                                commands with moves
==============================  ==============  ==========================

RUN reaches the capture unit 64 to 80 ns after its step starts, and so does
HALT. Each tap move adds three ``clk_cap`` cycles (24 ns) to its command.
The first sweep step moves every lane from its old tap to 0 together, which
is as many moves as the highest old tap (none after a capture reset, whose
LOADN clears the taps), and the centre step moves each lane from 127 to its
new tap. An attempt therefore has between 0 and 1,243 moves (127 and nine
times 124, the lowest centre of an 8-tap eye), which ALIGN_x_LANE reports
after the attempt. A failed attempt adds a wait of 1,001 cycles and another
attempt, which the bounds do not cover. A host SPI transfer taken before the
hold adds up to one transfer.

The flagged range is bounded on the signal timeline as below, counted from
the trigger. A stuck data lane is flagged exactly where the fault rules
place it, ``LANE_IDLE_LIMIT`` samples after its first idle sample, and the
range is timed from that sample. The other triggers are timed from the
``clk_sig`` cycle of a ``clk_sys`` event, so the range also holds the 4 to
21 samples that a word takes from the capture FIFO to the FFT inputs (its
place in the FIFO band, the register stage in front of the FIFO write port
and the stages around it).

==============  ===================  ==========  ============================
Trigger         Timed from           First       First good sample
                                     flagged
==============  ===================  ==========  ============================
stuck lane      first flagged        0           10,589 to 11,447
                sample
REALIGN         REALIGN pulse of     12 to 31    10,590 to 11,463
                the register file
capture reset   capture reset        1 to 4      10,595 to 11,472
                request
==============  ===================  ==========  ============================

Every range is in samples and grows by ``floor(12 m / 5)`` samples for ``m``
tap moves. The figures hold these terms: the synchronizer phases of every
command (the spread of the step table), 2 samples for the rounding of words
to samples at each end, 2 samples of drift between ``clk_sys`` from the
local oscillator and ``clk_sig`` from the sample clock (enough for 140 ppm
over the longest range), and, for a lane fault, one capture cycle and the
fault event's crossing before HALT (48 to 68 ns), or, for a capture reset,
the reset release and ``cap_up`` crossing (74 to 110 ns). A capture reset
empties the FIFO at once, so the signal side flags from the next cycles.
``model/ffts/alignment.py`` computes the tables from these steps.

The RTL differs from the steps listed above in small ways, which the bounds
follow: a check lasts 37 capture cycles, measure and verify read 17 words,
the settle waits are 257 cycles, and the first sweep step starts from the old
taps.

Commands and status
~~~~~~~~~~~~~~~~~~~

Commands cross from ``clk_sys`` to ``clk_cap`` in one ``cdc_handshake`` of
32 bits (``command_t``: opcode in bits 31 to 28). Replies and fault events
cross back in another of 42 bits (``status_t``). The types are in
``capture_pkg``.

=================  ======  ==================================================
Command            Opcode  Argument
=================  ======  ==================================================
OP_HALT            0       none
OP_SET_TAP         1       lane mask [8:0], tap [22:16]
OP_CHECK           2       none, reply ``pass`` per lane
OP_LOCK            3       none, reply ``pass[0]`` when the boundary is found
OP_VERIFY          4       none, reply ``pass`` per lane and ``rotation``
OP_SET_SLIP        5       lane [18:16], slip [2:0]
OP_SET_OFFSET      6       core [17:16], offset [9:0]
OP_SET_IDLE_LIMIT  7       limit [15:0]
OP_RUN             8       none
OP_FLUSH           9       none
=================  ======  ==================================================

A tap change moves every selected DELAYF by one tap per three capture cycles
(MOVE high for one cycle, DIRECTION held), and the reply follows four cycles
after the last move.

Converter registers (assumed)
-----------------------------

The converter part is not fixed, so a generic SPI register map is assumed.
Frames are 24 bits, most significant bit first, in SPI mode 0 with an
active-low chip select: bit 23 is 1 for a read, bits 22 to 8 the address and
bits 7 to 0 the data. The converter returns read data on its separate data
output (four-wire SPI) during the last eight clocks. The SPI clock is
``clk_sys`` divided by 10 (10 MHz).

=========  ===================  ============================================
Address    Name                 Use (assumed)
=========  ===================  ============================================
0x0D       TEST_MODE            0x00 normal data, 0x08 user pattern
0x19       USER_PATTERN_LOW     pattern bits 1 and 0 in bits 7 and 6
0x1A       USER_PATTERN_HIGH    pattern bits 9 to 2
0xFF       TRANSFER             write 0x01 to apply the registers above
=========  ===================  ============================================

For training the sequencer writes 0xB9 to 0x1A, 0x00 to 0x19, 0x08 to 0x0D
and 0x01 to 0xFF, which sets the training word ``0x2E4``. For normal data it
writes 0x00 to 0x0D and 0x01 to 0xFF.

Registers
---------

These registers are in ``capture_regs``, a register block of its own in
``clk_sys``, and map onto the ports of ``adc_spi`` and ``adc_align`` below. The B registers are at the A address
plus 0x40.

=============  ==================  ====  ===================================
Address        Name                Mode  Content
=============  ==================  ====  ===================================
0x0600         SPI_A_CONTROL       WO    bit 23 read, bits 22:8 address,
                                         bits 7:0 write data. Starts a
                                         transfer. Refused with an error
                                         while ``host_ready`` is low.
0x0604         SPI_A_DATA          RO    bit 31 busy, bit 30 held by the
                                         sequencer, bits 7:0 data of the
                                         last host read
0x0608         ALIGN_A_STATUS      RO    bit 0 aligned, bit 1 capture side
                                         up, bit 2 DCO lost, bits 8:4 cause
                                         of the last capture fault, bits
                                         31:16 alignments since reset
0x060C         ALIGN_A_COUNTS      RO    bits 15:0 failed attempts, bits
                                         31:16 capture faults
0x0610-0x0630  ALIGN_A_LANE[0..8]  RO    bits 6:0 delay tap, bits 15:8 eye
                                         width in taps, bits 18:16 slip
                                         (lanes 0 to 7), lane 8 is the frame
                                         lane
0x0640-0x0670  SPI_B_*, ALIGN_B_*  as A
=============  ==================  ====  ===================================

The fault cause bits are: 0 frame error, 1 idle lane, 2 FIFO full, 3 FIFO
level, 4 clock lost or capture side down.

Ports
-----

adc_capture
~~~~~~~~~~~

=============  =====  ========================================================
Port           Dir    Meaning
=============  =====  ========================================================
pad_dco        in     DCO pad (LVDS, PCLK pin)
pad_lane[7:0]  in     data lane pads (LVDS)
pad_frame      in     frame lane pad (LVDS)
clk_cap        out    capture clock, for constraints and the floorplan only
clk_sig        in     signal clock
rst_sig        in     signal reset
sample         out    ``[3:0][10:0]``, one word per ``clk_sig`` cycle
sample_fault   out    fault bit of ``sample``
clk_sys        in     system clock
rst_sys        in     system reset
cap_reset      in     capture reset request, a ``clk_sys`` register output
                      (system reset or RESET bit 1 or 2), synchronized inside
cmd_valid      in     one-cycle pulse with a command from ``adc_align``
cmd_ready      out    command slot free, low while the capture side is down
cmd            in     ``command_t``
status_valid   out    one-cycle pulse with a reply or fault event
status         out    ``status_t``
cap_up         out    capture side out of reset and running
dco_lost       out    no DCO for 63 system cycles
level_fault    out    one-cycle pulse, FIFO level fault
=============  =====  ========================================================

``clk_cap`` exists only inside the unit, so the capture domain is reset from
the system side through ``cap_reset``. It is asserted at once and released by
a ``reset_sync`` in ``clk_cap``.

adc_align
~~~~~~~~~

=================  =====  ====================================================
Port               Dir    Meaning
=================  =====  ====================================================
clk, rst           in     system clock and reset
realign            in     one-cycle pulse from REALIGN
offset             in     ``[3:0][9:0]``, OFFSET_A or OFFSET_B registers
lane_idle_limit    in     LANE_IDLE_LIMIT register
aligned            out    subband aligned (STATUS bit 0 or 1)
capture_fault      out    one-cycle pulse per fault seen while aligned
fault_cause        out    cause of the last fault (5 bits)
align_count        out    completed alignments
fail_count         out    failed attempts
fault_count        out    capture faults
lane_tap           out    ``[8:0][6:0]`` delay tap of every lane
lane_eye           out    ``[8:0][7:0]`` eye width in taps
lane_slip          out    ``[7:0][2:0]`` slip of every data lane
cmd_*, status_*    both   to ``adc_capture``
cap_up, dco_lost,  in     from ``adc_capture``
level_fault
spi_hold           out    to ``adc_spi.align_hold``
spi_valid, ready,  both   to the sequencer port of ``adc_spi``
addr, wdata, done
=================  =====  ====================================================

adc_spi
~~~~~~~

=========================  =====  ==========================================
Port                       Dir    Meaning
=========================  =====  ==========================================
clk, rst                   in     system clock and reset
align_hold                 in     sequencer owns the bus
align_valid                in     one-cycle pulse, sequencer transfer
align_ready                out    no sequencer transfer waiting or running
align_read, align_addr,    in     frame fields, with ``align_valid``
align_wdata
align_done                 out    one-cycle pulse at the end
host_valid                 in     one-cycle pulse, host transfer
host_ready                 out    idle, nothing waiting and not held
host_read, host_addr,      in     frame fields of SPI_x_CONTROL, with
host_wdata                        ``host_valid``
host_done                  out    one-cycle pulse at the end
host_rdata                 out    data of the last host read
busy                       out    transfer in progress
spi_sclk, spi_csn,         out    converter pins (bank 7 for A, bank 2 for
spi_mosi                          B, LVCMOS33)
spi_miso                   in     converter data output
=========================  =====  ==========================================

Ports between the units
-----------------------

``adc_spi`` is placed next to its converter's pins, the clk_sys side of
``adc_capture`` next to its I/O cells, and ``adc_align`` and the register
slave ``capture_regs`` with the system units, so they can sit far apart. Every
input of these units from another unit enters a register, and every output
leaves from a register. The handshakes between them are built on that rule.

A command, a sequencer transfer or a host transfer is a one-cycle pulse with
its fields, sent only while the receiver's ready is high. The receiver keeps
it in a slot of one entry, and its ready falls three cycles after the pulse
left the sender. The sender therefore sends no second pulse in the four
cycles after one (``adc_align`` for commands and SPI writes,
``capture_regs`` for host transfers). ``capture_regs`` shows the SPI master
as busy (SPI_x_DATA bit 31) and refuses SPI_x_CONTROL during those four
cycles. The units check these rules in simulation and stop with an error
when one is broken.

A host transfer that ``capture_regs`` has sent is started before a
sequencer transfer that waits in ``adc_spi`` at the same time. The sequencer
sends its first write of a hold no earlier than nine cycles after it raised
``spi_hold``, by which time a host transfer accepted before the hold reached
``capture_regs`` is already waiting in the SPI master. A host transfer
therefore never falls between two writes of one hold.

=====================================  =================================
Path                                   Added cycles of ``clk_sys``
=====================================  =================================
command pulse to the capture slot      2
status and events to the sequencer     1 (a reply and ``level_fault`` 2)
sequencer write to the SPI master      2
SPI_x_CONTROL write to the transfer    3
SPI master status to SPI_x_DATA        2
=====================================  =================================

Resets
------

=============  ===============================================================
Reset          Effect
=============  ===============================================================
capture alone  IDDRX2F, delay taps (LOADN), gearbox, slips, offsets and the
               idle limit return to their reset values, and the FIFO and both
               handshakes are flushed. ``cmd_ready`` is low and no status is
               delivered until ``cap_up``. Samples are flagged from the first
               cycle. The sequencer drops ``aligned``, waits for ``cap_up``
               and runs a full attempt, which writes the offsets and the idle
               limit from the register file before RUN, so the unit is
               marked aligned only with its settings back. The SPI master and
               the host path are not affected.
signal alone   The FIFO is flushed on both sides and the read side starts
               again at level 8. Samples are flagged until then (about 20
               cycles). The alignment is kept, because a FIFO that is not
               ready while its level reads empty is not counted as full.
system         The sequencer and SPI master restart. The capture side keeps
               running, and the first HALT of the new attempt leaves the
               aligned state. A command repeated by a handshake flushed on
               one side only is harmless (see Alignment).
=============  ===============================================================

Timing
------

The capture logic is timed alone with ``flow/ooc.sh`` on ``capture_core``,
the unit without its I/O cells, at 167 MHz. The I/O cells (IDDRX2F, DELAYF)
and the clock chain (ECLKSYNCB, CLKDIVF) need pads and cannot be placed out
of context, so the edge clock, the IDDRX2F to fabric transfer and the DCO
input are not timed by this run. With commit 26163da, ``clk_cap`` reached
167.3, 153.4, 163.2 and 174.9 MHz on seeds 1 to 4, and ``clk_sig`` 151.4 to
169.7 MHz. The two misses of ``clk_cap`` are on the write enable of the
``cdc_fifo`` memory. The run record of the out-of-context capture timing
gives the commands and paths. With the registered system ports of commit
d7558fe, seeds 1 and 2 gave 189.3 and 189.2 MHz on ``clk_cap``, 219.2 and
228.2 MHz on ``clk_sig`` and 267.3 and 257.4 MHz on ``clk_sys``, and
``adc_align``, ``capture_regs`` and ``adc_spi`` alone reached at least 147.5,
211.1 and 277.9 MHz against 133 MHz (run record of the registered
interfaces between the system units).

Verification
------------

``tb/unit/capture/run.sh`` lints the three units with ``-Wall`` and runs the
unit testbench in Verilator with a converter model. The model serializes
random samples onto the eight lanes and the frame lane with a fixed skew per
lane between 0 and 2.6 ns and 20 ps of edge jitter, and answers the SPI with
the assumed registers. The ECP5 primitives are the behavioural models in
``tb/ecp5``, with an assumed 25 ps per DELAYF tap and a 120 ps capture window
in IDDRX2F, inside which a changing bit is captured as a random value. The
testbench runs the real alignment from power-up and checks every unflagged
word bit for bit against the converter's samples less the offsets. The run
fails on any mismatch, on too few words compared, on a missing fault and on
a command port that is ready while the capture side is down.

=================================  ===========================================
Case                               Check
=================================  ===========================================
power-up                           aligned, converter back in normal mode,
                                   six converter writes
normal data                        20 us compared, offsets 5, -3, 511, -512
clipped input                      -512 and +511 on every core, -1,023 and
                                   +1,023 seen after offset removal
host SPI                           read back of TEST_MODE and the pattern
                                   register
stuck data lane                    flagged within the limit plus 40 samples,
                                   idle cause, no alignment while stuck
                                   (150 us), data good after release
lost DCO (3 us)                    fault, ``dco_lost``, realigned, data good
capture reset alone                ``cap_up`` low during it, new offsets and a
                                   host SPI read in the first cycle after it,
                                   realigned with the new offsets
signal reset alone                 flagged in the first cycle after it, data
                                   good again without a realignment, no
                                   fault or alignment counted, made once
                                   before and once after a REALIGN request
REALIGN request                    aligned drops, realigned, data good
host read racing the hold          two REALIGN requests, each with a host
                                   read of TEST_MODE sent zero and one cycle
                                   after ``spi_hold`` rises, both read 0x00
                                   and finish before the first training
                                   write
=================================  ===========================================

``tb/unit/capture/plant.sh`` plants ten faults in copies of the RTL and
fails unless each stops the testbench with the check it aims at: a command
pulse sent on every cycle of a stale ready (slot full), a sequencer write
sent without waiting for its done (sequencer transfer waiting), a first
write sent as soon as the hold starts (host transfer between two sequencer
writes), a status register that holds its value for one cycle only (status
changed between the registered reply match and the step that reads it), a
step strobe set for the wrong state (step strobe outside its state), a
settle flag registered a cycle early (settle flag differs from the counter),
a level fault crossing whose system side is reset by the system reset
alone (a signal reset counted a fault and an alignment), and three
registered copies of the sequencer written wrong: the count-zero flag set
one count early, the idle limit less one taken as the limit, and an idle
counter's reached flag held low (each stops on its own copy check). A fault that only
swaps the order of a waiting host and sequencer transfer in ``adc_spi`` is
not caught, because the nine-cycle hold leaves the two never waiting
together. It takes about three minutes on two cores.

Register block
~~~~~~~~~~~~~~

``capture_regs`` has a testbench of its own (``tb/control/capture_regs_tb.sv``,
run by ``tb/control/run.sh`` in ``make unit-control``). It is written from
the Registers section above and the register access rules of the interface
chapter. It drives the block as the register decoder does, holding each
request until the cycle after its answer, and replaces ``adc_spi`` and
``adc_align`` by models of their ports. The SPI master model takes a host
transfer into a slot of one entry, drops its ready and raises its busy three
cycles after the pulse left the block, which is the latest the handshake
allows, and reports a pulse that arrives while its slot is full. Every group
prints one ``RESULT`` line, and the run is judged against the known failures
of the project, so a listed group must fail and every other group must pass.

===========================  =================================================
Group                        Check
===========================  =================================================
reset_values                 every register of A and B after a system reset
read_mapping                 every field of every register, eight random sets
                             of sequencer and SPI master status
access_modes                 SPI_x_CONTROL reads zero, a write to any
                             read-only register is refused and starts nothing
range_refusals               0x34 to 0x3C of each converter, 0x80 to 0xFC and
                             unaligned addresses refused for reads and writes
spi_transfers                a host read and write on each converter, the frame
                             at the SPI master and the data of the read
spi_busy                     a second write in the cycle after a start is
                             refused, SPI_x_DATA bit 31 during the four cycles
                             before the master's busy and during the transfer,
                             the other converter still free
sequencer_hold               bit 30 and a refused write while held, the other
                             converter unaffected
reset_mid_traffic            a write taken and not yet answered when the reset
                             starts is neither answered nor started
access_during_reset          no answer during the reset, and a request that
                             waits through it is answered after it
first_cycle_after_reset      an SPI_A_CONTROL write, an SPI_A_CONTROL read and
                             a lane read in the first cycle after a reset, and
                             a refused write there
capture_reset                side A down with its DCO lost, a host transfer
                             during it, and one in the first cycle after it
===========================  =================================================

``first_cycle_after_reset`` failed on the block of cfa52c3, which decided
an SPI_x_CONTROL write from ``host_ready`` registered on entry and held low
by its reset, so a write in the first cycle after a system reset was
refused. Since the block registers its decode a cycle ahead of the refusal,
``host_ready`` is a cycle older than the decision and the group passes.
``tb/control/plant.sh`` plants a start guard that is never set, which the
``spi_busy`` group catches.

A second testbench (``tb/control/capture_regs_decode_tb.sv``, also run by
``tb/control/run.sh``) drives the block behind the register decoder. It
reads every word of both converters against the status inputs, checks the refusals of unknown,
unaligned and read-only addresses, and sends SPI_x_CONTROL writes to a model
of the SPI master's host port whose ready and busy change on the second edge
after the pulse, as in ``adc_spi``. A write must start one transfer on its
own side with its frame, a write while the master is not ready or busy must
be refused, and 40 writes back to back must never reach a full slot.
``tb/control/plant.sh`` plants a start that ignores the ready and a start on
the wrong side, and both are caught.

Results
~~~~~~~

The figures below come from ``tb/unit/capture/run.sh`` at commit 4621072, whose
RTL is that of commit 26163da.

==============================  ============================================
Figure                          Value
==============================  ============================================
words compared                  8,506, no mismatch
alignment from power-up         106 us, no failed attempt
eye width (taps of 25 ps)       48 to 74 over the nine lanes
slips                           2, 2, 2, 2, 1, 1, 2, 1 (lanes 0 to 7)
stuck lane                      flagged after 83 samples (limit 64), 63
                                corrupt words passed unflagged, one failed
                                attempt while stuck
FIFO level while reading        8 to 10 (8,541 cycles), 3 to 7 (one
                                cycle each)
simulated time, run time        728 us, about 40 s with the build
==============================  ============================================

The run is not a measurement of eye margins. The DELAYF and IDDRX2F figures
are assumed, and the behavioural models only show that the sweep, the
centring and the slips work on lanes skewed by more than one bit.
