Pair split, frame control and readout
=====================================

These units sit around the correction and the integrator. The pair split
turns the packed FFT output into core spectra, frame control times the frames
and dumps and keeps the timestamp, and the dump readout turns an idle
integrator bank into a record in the record FIFO. All three run on
``clk_sig``. Number formats follow the chapter on signal path arithmetic,
ports between units the chapter on units and internal interfaces, and the
record the chapter on the interface.

Pair split
----------

Each FFT has its own pair split, four in the image. The two splits of a
subband see the same ``in_first`` and therefore run in lockstep.

The split holds two frames of ``Z`` in a ping-pong buffer. A frame is written
in the bit-reversed order in which it leaves the FFT, so word ``p`` of a
buffer holds ``Z(bitrev10(p))``. Once word 1,023 is written the buffers swap
and the full one is read for 1,024 cycles while the next frame is written
into the other. Every buffer is 1,024 words of 34 bits in two DP16KD blocks,
four in all. Port A of a buffer carries the write and the read of ``Z(k)``,
port B reads ``Z(r)`` with ``r = (1024 - k) mod 1024``.

The read counter runs ``k`` from 0 to 511 and then from 1 to 512, which gives
the two-pass order of the chapter on signal path arithmetic (Channel order).
The sums of the split and their round-half-up are one 18-bit add with a carry
in, followed by a register. In the second pass both imaginary parts are
negated. ``out_bin`` is ``k`` and ``out_addr`` is the coefficient address
``a``.

``LATENCY`` is 1,030 cycles from ``in_first`` to ``out_first``. It is 1,024
cycles of buffering plus six register stages: input, port A address, EBR
output, fabric copy of the EBR output, sum and conjugation.

The port A address is registered and the reads are disabled in the write
cycle of a buffer. Without both, yosys does not merge the write and the
``Z(k)`` read into one port and doubles the EBR count to eight.

``in_first`` must repeat every 1,024 cycles. An early ``in_first`` restarts
the write at word 0 of the same buffer and the partial frame is never read.

Frame control
-------------

Frame timing
~~~~~~~~~~~~

A 10-bit counter runs from the release of the signal domain reset and
asserts ``fft_first`` for the FFTs of both subbands every 1,024 cycles. The
first cycle after reset is cycle 0 of frame 0, and ``fft_first`` is already
asserted in it. Cycle ``n`` of a frame is the cycle in which sample ``n``
enters the FFTs. The ``sample_fault_a`` and ``sample_fault_b`` inputs are
taken in the same cycle as the sample, so they must come from the same
register stage as the sample words.

Dumps and tokens
~~~~~~~~~~~~~~~~

A dump starts with frame 0 after reset and with the frame after the last
frame of the previous dump. At the first frame of a dump, frame control takes
its length from ``dump_frames``, its measurement mode from ``meas_enable``,
its chopper settings, its measurement bin counts and lists and its
timestamp, and it answers swap requests. In chopper mode an edge can end a
dump early or hold it to ``MIN_DUMP_FRAMES`` (Chopper phase below). Banks alternate from bank 0
for dump 0. The register file refuses a DUMP_FRAMES write outside its range,
and frame control still raises a length below ``MIN_DUMP_FRAMES`` to it and
lowers a length above 976,563 to it. The parameter defaults to 196 and a
simulation build can lower it, but never below 4 frames. The descriptor of
a dump waits in one register for about two frames after its last frame has
passed the FFT input, and a shorter dump would overwrite it.

The token of a frame is formed in cycle 1,023 of the frame. Its
``accumulate`` is set when no sample of that subband in the frame carried a
fault and the chopper gating does not blank the frame, and the fault window
and the chopper gating can still clear it while the token waits in a
four-entry queue per subband. The head of the queue, or an all-zero
token when the queue is empty, is registered onto ``token_a`` or ``token_b``,
and the subband registers it once more next to its correction, which takes it
with the pair split's ``out_first``. A frame with the all-zero token is not
integrated. The queue advances on ``out_first``.

The two registers delay the token by two cycles, so the queue must not change
in the two cycles before ``out_first``. The FFT and pair split latency places
``out_first`` 37 cycles after a frame start. A simulation check in frame
control compares the token the subband holds with the queue head at every
``out_first`` and stops the simulation on a difference.

Fault window
~~~~~~~~~~~~

Frame ``f`` holds the samples with index ``1024 f`` to ``1024 f + 1023`` on
the timeline of the FFT inputs. It is faulted when a sample of its subband
with an index from ``1024 f`` up to, but not including, ``1024 (f + 1) +
FAULT_WINDOW`` carries the fault bit. ``FAULT_WINDOW`` is 1,040 cycles, so
the window holds the frame, the whole next frame and the first 16 cycles of
the frame after that. A faulted frame is not integrated (``accumulate``
clear) and sets the fault flag of its subband in the record of its dump. Each
subband has its own fault bits and windows.

The window follows from the capture unit's fault rules. A data lane that
stops in sample ``s`` gives wrong words from ``s`` on and is flagged from
sample ``s + LANE_IDLE_LIMIT + 1``, counted from the converter sample and
with the capture pipeline included (capture chapter, Fault rules). The
register file refuses a limit above 1,024. A lane that stops in the last
sample of a frame is therefore flagged at most 1,025 samples after the
frame's end, and the window adds 15 cycles of margin to this (1,024 + 1 + 15
= 1,040). ``FAULT_WINDOW`` is a constant of ``ffts_pkg``, not a register.

A fault bit in cycle ``n`` of frame ``g`` amends the queued token of frame
``g - 1``, and for ``n`` below 16 also that of frame ``g - 2``. The
amendment is registered once and lands in the cycle after the fault. It
clears ``accumulate`` and sets a fault bit that the queue keeps beside each
token. The fault bit is kept apart from ``accumulate`` because the record's
fault flags must come from sample faults alone, and the chopper gating clears
``accumulate`` through the same amendment without the fault bit. An
amendment does not change ``first``, ``last`` or any other field of the
token.

The last amendment of frame ``f`` comes from cycle 15 of frame ``f + 2`` and
lands at the end of cycle 16. After the two token registers the correction
can take it with an ``out_first`` in cycle 19 of frame ``f + 2`` or later,
and ``out_first`` comes in cycle 37, which leaves 18 cycles. A second
simulation check stops the simulation when an amendment targets a token that
has left the queue, also one that leaves at the amendment's own clock edge.
An amendment in the two cycles before ``out_first`` is caught by the check
of the held token above.

Chopper phase
~~~~~~~~~~~~~

Frame control applies the rules of the chapter on chopper-phase gating to
``chop_sync``, the output of the chopper input's two-flop synchronizer in
the core.

The filter counts the cycles for which ``chop_sync`` has held its level. A
level that changed in cycle ``s`` and held for ``CHOP_FILTER`` cycles is
taken in cycle ``s + 100``. The take passes through a shift register of
``CHOP_LATENCY - CHOP_FILTER`` (4) stages, whose last stage is the decision
pulse in cycle ``d = s + CHOP_LATENCY``. The frame logic reads the stage
three cycles ahead of the decision, so an edge decided in the last cycle of
a frame is known in cycle 1,020. A flag per frame records an edge decided
in it, and an edge seen in cycles 1,021 to 1,023 that is decided in the next
frame is held for that frame. The end of a dump, the blanking of the frame and the
end cause are then registered flags formed from settled inputs, which hold
from cycle 1,022 of the frame. The bin-list load takes the dump's last frame
in that cycle, as before.

Two counters run from the signal reset. ``edge_offset`` (32 bits) counts
the cycles since the last decision, or since the release while no edge is
known, and saturates. ``settle_age`` (28 bits) is the same count with
``CHOP_LATE`` added once an edge is known, so a frame is inside the settling
time when ``settle_age`` at its first cycle is below ``T``. The age is
copied at every frame start and compared with ``T`` in the cycles after it,
which keeps the 28-bit compare out of the frame end. At a dump's first frame
frame control takes ``chop_enable``, ``chop_invert`` and ``chop_settle``,
and the phase, edge-known bit and edge offset of the record.

A decision in the first ``CHOP_EARLY`` cycles of a frame clears
``accumulate`` of the previous frame's queued token when that frame was in
a chopper-mode dump. The amendment takes the path of the fault window and
does not set the token's fault bit. It lands more than 900 cycles before
that token leaves the queue.

================================  ============================================
Status pulse                      Cycle
================================  ============================================
``chop_edge``                     the decision cycle ``d``
``chop_level``                    level after every decision before the cycle,
                                  changes in ``d + 1``
``chop_edge_in_settling``         ``d + 2``, when an earlier edge is known and
                                  the distance is below ``T`` of the dump that
                                  holds ``d``, in chopper mode or not
``chop_dump_empty``               two cycles after the dump's last token has
                                  left both queues, for a chopper-mode dump
                                  that integrated no frame in either subband
================================  ============================================

Simulation checks stop a run when one of the early or registered flags
differs from the value that the decisions and counters give at the frame end
where it is read, and when the in-settling compare does not use ``T`` of the
dump that holds the edge.

Measurement bins
~~~~~~~~~~~~~~~~

The bin counts and lists are latched in frame control in the cycle of
``fft_first`` of a dump's first frame, and while ``rst`` is asserted. A count
above 64 is taken as 64. The latched copy is the only one in ``clk_sig`` that
follows the registers. It drives ``bin_count`` and ``bin_list`` of both
measurement units, which take it again at their own first frame about 2,100
cycles later, and the bin table of the readout, which copies it after
``dump_start``. The copy does not change before the next dump's first frame,
at least four frames later, so all three see the same list for a dump. The
counts also go into the descriptor.

Coefficient sets
~~~~~~~~~~~~~~~~

The coefficient set of each subband is loaded from ``init_set_a`` or
``init_set_b`` while ``rst`` is asserted, as the correction loads its own. At
the first frame of a dump, a subband whose ``swap_request`` is high and not
yet answered gets its ``coef_set`` toggled, and the request counts as
answered until ``swap_request`` is seen low. A request therefore toggles the
set exactly once even when the correction holds it up across a later dump
start.

The generation reported for a dump is ``active_generation`` of the
correction, read in the cycle after the last frame of the dump reaches it.
By then any swap of that dump has taken effect and no later swap has.

Timestamp
~~~~~~~~~

The second count and the cycle count follow the pulse-per-second input
(``pps``, already through a two-flop synchronizer). A pulse is its rising
edge. The cycle count is the number of cycles since the last second mark, a
mark cycle counting as zero. ``PPS_PERIOD`` is a parameter of ``ffts_top``
(10\ :sup:`8`), which only a simulation build sets smaller, and the window
half-width ``W`` is the ``pps_window`` input, limited to
``PPS_PERIOD / 2 - 1``.

================================  ==========================================
Event                             Effect
================================  ==========================================
Pulse while locked, cycle count   Accepted. Seconds + 1, or the pending
within ``PPS_PERIOD`` +- ``W``    TIME_SET value. The pulse is the new mark.
Pulse while locked, outside the   Rejected, ``pulse_rejected`` is pulsed.
window                            Nothing else changes.
Cycle count reaches               The window has ended without a pulse.
``PPS_PERIOD + W``                Seconds + 1 and the predicted mark
                                  (``PPS_PERIOD`` after the last one) is the
                                  new mark, so the count runs on from it.
                                  While locked, ``pulse_missed`` is pulsed
                                  and the miss is counted.
Eighth consecutive miss           ``time_locked`` drops.
Pulse while not locked            Relocks if it comes ``PPS_PERIOD`` +- ``W``
                                  after the previous pulse, else it becomes
                                  that previous pulse.
Relocking pulse                   Seconds are those of the nearest predicted
                                  mark (+ 1 when the count is at least
                                  ``PPS_PERIOD - PPS_PERIOD / 2``), or the
                                  pending TIME_SET value. The pulse is the
                                  new mark and the miss count clears.
================================  ==========================================

The second count starts at 0 and frame control starts not locked, with the
release of reset as a predicted mark. A TIME_SET write (``time_set_valid``
with ``time_set_seconds``) stays pending until the next accepted or relocking
pulse and also applies to a pulse in the same cycle.

A dump's timestamp is the second count and the cycle count in the cycle of
``fft_first`` of its first frame. A pulse seen in that cycle takes effect
from the next cycle. The cycle count can exceed ``PPS_PERIOD`` by up to
``W`` while a window is open. The dump is flagged "time not locked" when
``time_locked`` was low at that cycle and "pulse missed" when its mark was a
predicted one.

The window compares are registered one count ahead so that the 32-bit
compares stay out of the pulse decision. A take or a window end loads a
count that lies outside every window, so the flags computed for the old
count are cleared in that cycle.

Dump descriptor
~~~~~~~~~~~~~~~

At the end of the last frame of a dump (at the FFT input), frame control
pulses ``dump_end`` and fills the descriptor. The integrated counts and the
fault flags are the exception. They are counted from the tokens as they
leave the queue at ``out_first``, after their last amendment, and enter the
descriptor when the dump's last token leaves, 1,061 cycles after the dump's
end at the FFT input. When ``frame_done`` with
``done_token.last`` has been seen from both integrators and both measurement
units, it reads the ``saturated`` flag of the dump's bank of each of these
four units and raises ``desc_valid`` until ``desc_ready``. The measurement
units finish a frame about 520 cycles after the integrators, so the wait
also keeps the readout from reading a measurement bank before its last
frame is written.

==============  ===========================================================
Field           Content
==============  ===========================================================
bank, meas      bank of the dump and its measurement mode
meas_count_a,   latched bin counts in measurement mode, zero otherwise
meas_count_b
dump_number     dumps since reset, the first is 0
seconds,        timestamp at the first frame
cycles
frames          frames the dump held, the dump length after the limits
                unless a chopper edge ended it
integrated_a,   tokens of the dump with ``accumulate`` set, per subband
integrated_b
saturated_a,    the integrator's flag for the bank at the handoff
saturated_b
meas_saturated  the measurement unit's flag for the bank at the handoff
_a, _b          in measurement mode, zero otherwise
fault_a,        at least one frame of the dump was faulted (Fault window)
fault_b
not_locked,     timestamp flags at the first frame
pulse_missed
coef_set_a,     coefficient set of the dump
coef_set_b
generation_a,   generation of that set
generation_b
chop_enable,    chopper mode, phase, end cause, edge-known bit and edge
chop_phase,     offset of the dump (chopper chapter, Record fields), zero
chop_end,       with chopper mode off
chop_edge
_known,
chop_offset
==============  ===========================================================

Ports
~~~~~

Ports not listed here are those of the chapter on units and internal
interfaces.

===================================  =====  =================================
Port                                 Dir    Meaning
===================================  =====  =================================
fft_first                            out    sample 0 of a frame at the FFTs
sample_fault_a, sample_fault_b       in     fault bit of the sample word
split_first_a, split_first_b         in     ``out_first`` of the splits
token_a, token_b                     out    ``frame_token_t`` per subband
init_set_a, init_set_b               in     set in use after reset
swap_request_a, swap_request_b       in     from the corrections
active_generation_a, _b              in     from the corrections
frame_done_a, _b, done_token_a, _b   in     from the integrators
saturated_a, saturated_b             in     per bank, from the integrators
meas_done_a, _b, meas_token_a, _b    in     ``frame_done`` and ``done_token``
                                            of the measurement units
meas_saturated_a, _b                 in     per bank, from the measurement
                                            units
dump_start, dump_end, dump_bank      out    one-cycle marks of a dump's first
                                            and last frame, and its bank
desc_valid, desc_ready, desc         out    dump descriptor (``dump_desc_t``)
dump_frames                          in     DUMP_FRAMES
meas_enable                          in     MEAS_ENABLE bit 0
meas_bin_count_a, _b                 in     MEAS_BIN_COUNT fields
meas_bins_a, meas_bins_b             in     MEAS_BINS_A and MEAS_BINS_B
bin_count_a, _b, bin_list_a, _b      out    latched counts and lists
time_set_valid, time_set_seconds     in     a TIME_SET write
pps_window                           in     PPS_WINDOW
pps                                  in     synchronized pulse input
time_locked                          out    TIME_STATUS bit 0
pulse_missed, pulse_rejected         out    one-cycle pulses for the sticky
                                            TIME_STATUS bits 1 and 2
chop_sync                            in     synchronized chopper input
chop_enable, chop_invert,            in     CHOP_CONTROL bits 0 and 1 and
chop_settle                                 31:4
chop_level                           out    CHOP_STATUS bit 0
chop_edge                            out    pulse per edge, for the count
chop_edge_in_settling,               out    pulses for the sticky
chop_dump_empty                             CHOP_STATUS bits 1 and 2
===================================  =====  =================================

Dump readout
------------

Record sequence
~~~~~~~~~~~~~~~

The readout takes a descriptor when it is idle and writes one record into
the record FIFO. The record is the 16 header words and then the payload, one
word per cycle while the FIFO has room. The first header word carries the
start tag and the last word of the record the end tag. A record without
payload ends on header word 15.

======  =====================================================================
Word    Source
======  =====================================================================
0       ``0x53464654``
1       version 1, record type (0 spectrum, 1 measurement), payload words
2, 3    zero, filled by the dump queue
4 - 9   descriptor: dump number, seconds, cycles, frames, integrated A and B
10      flags from the descriptor, bit 6 from its measurement mode, bits 11
        and 12 from the stitch order of the record, bits 13 to 17 from its
        chopper mode, phase, end cause and edge known, bits 31:18 from its
        edge offset [31:18]
11      generations of the descriptor
12      zero, filled by the dump queue
13      records abandoned since the last record that was written whole
14      stitch crossover and B offset of the record
15      slot counts of the descriptor, edge offset [17:9] in bits 31:23
        and [8:0] in bits 15:7
======  =====================================================================

The readout settings (``stitch_length``, ``stitch_crossover``,
``stitch_b_offset``, ``stitch_order``, ``gain_a``, ``gain_b``) are taken at
``dump_end`` of the dump, so a change during the readout of the previous dump
does not split a record. A length above 4,080 is taken as 4,080. The
measurement bin lists latched by frame control are copied after
``dump_start`` into one of four places in a bin table (one EBR), selected by
the dump number modulo 4, so the list of a dump stays in place while the
next two dumps start. The copy selects one of 64 entries in two registered
stages of eight, and each group of eight entries has its own copy of the
select, so an entry is written three cycles after its index. The slot counts
of a record come from its descriptor.

Spectrum payload
~~~~~~~~~~~~~~~~

Word ``j`` of the payload comes from subband A channel ``j`` (or ``2047 -
j``) below the crossover and from subband B index ``j - b_offset`` (or its
reversal) from the crossover on, as in the chapter on signal path arithmetic
(Stitch). An index outside 0 to 2,047 gives ``0x7FC00001`` and channels 0
and 1,024 give ``0x7FC00000``. Every other word is read from the
integrator's idle bank, converted to single precision and scaled by its
subband's gain.

Measurement payload
~~~~~~~~~~~~~~~~~~~

A record of a dump in measurement mode has record type 1 and carries the
measurement block in place of the spectrum. The block holds subband A and
then subband B, and for each subband its chosen slots in order, 21 words per
slot.

======  ====================================================================
Word    Content of a slot with core bin ``k``
======  ====================================================================
0       ``k``
1 - 16  for ``m`` = 0 to 3: real part high word, real part low word,
        imaginary part high word, imaginary part low word of the 64-bit
        accumulated ``A_m(k) conj A_0(k)``, read from measurement entry
        ``slot * 8 + m * 2 + part``
17      power of channel ``k``
18      power of channel ``1024 + k``
19      power of channel ``1024 - k``
20      power of channel ``2048 - k``
======  ====================================================================

The powers are converted and scaled as in the spectrum. Channels 0 and
1,024 give ``0x7FC00000`` and channel 2,048 gives ``0x7FC00001``. The
payload has ``21 * (count_a + count_b)`` words, at most 2,688. A slot takes
23 issue cycles, two of them to fetch its bin from the bin table.

Conversion and gain
~~~~~~~~~~~~~~~~~~~

``float_scale`` implements the conversion and gain of the chapter on signal
path arithmetic in 11 register stages. Four stages normalize the 54-bit word
(shifts of 32, 16, 8 and 4, 2 and 1), two round it to 24 bits, and five apply
the gain. The gain product ``M * g`` is formed as two 12 by 17-bit products
on two MULT18X18D, which are added in the next stage. The register file
refuses a gain with mantissa bit 16 clear, and the readout still takes that
bit as one, so the product is always that of a normal mantissa.

Pacing and the FIFO
~~~~~~~~~~~~~~~~~~~

The record FIFO is a ``cdc_fifo`` of 512 entries of 34 bits (one EBR) from
``clk_sig`` to ``clk_sys``. Each entry is ``{record_tag_t, data}``. A word
is issued only when the FIFO level plus the words in the readout pipeline is
below 504. The level and the count are registered before the compare, and
the margin of 8 words covers their age, so a write never finds the FIFO
full. The readout never holds up the signal path.

Reads of the integrators and the measurement memories are issued from a
registered address. ``RD_LATENCY`` and ``MEAS_RD_LATENCY`` are parameters,
and the readout delays the faster of the two read ports so both arrive in the
same stage. The pipeline from the address register to the FIFO write
register is ``3 + max(RD_LATENCY, MEAS_RD_LATENCY) + 11`` stages. In the
image both are 6, the 4 cycles of the units and a register each way at the
subband boundary, because the readout is placed with the system logic.

Abandoned records
~~~~~~~~~~~~~~~~~

When the first frame of a dump reaches an integrator (``integ_first`` with
``integ_token.first``) in the bank being read, and the end entry of the
record is not yet in the FIFO, the readout stops, drops the words in its
pipeline and writes an abort entry whose data is the dump number. This
covers the last words too, because ``power_integ`` gives the read port of a
bank to the integration from the cycle after its ``in_first`` and answers
the readout with zeros from then on. The count of abandoned records goes
into word 13 of the next record and clears when a record is written whole.
If no entry of the record has reached the FIFO yet, no abort entry is
written. ``record_abandoned`` pulses for each abandoned record.

A reset of the system domain empties the FIFO. The readout sees it as a
FIFO that is not ready with a level below its depth. A record in progress
then starts again from its first word once the FIFO leaves reset, and it is
not counted as abandoned. A record whose end entry meets the first cycle of
the reset is lost with the rest of the queue. In the image a system reset
also resets the signal domain and the readout with it, so a record starts
again only where the system side of the FIFO is reset alone, as in the
readout's unit testbench.

Ports
~~~~~

=====================================  =====  ==============================
Port                                   Dir    Meaning
=====================================  =====  ==============================
dump_start, dump_end                   in     from frame control
desc_valid, desc_ready, desc           in     dump descriptor
integ_rd_bank                          out    bank read in both integrators
integ_rd_addr_a, integ_rd_addr_b       out    channel, 11 bits
integ_rd_data_a, integ_rd_data_b       in     54-bit words
integ_first_a, _b, integ_token_a, _b   in     ``in_first`` and ``in_token``
                                              of each integrator
meas_rd_bank                           out    bank read in both measurement
                                              memories
meas_rd_addr_a, meas_rd_addr_b         out    entry, 9 bits
meas_rd_data_a, meas_rd_data_b         in     64-bit words
stitch_length                          in     STITCH_LENGTH, 13 bits
stitch_crossover, stitch_b_offset      in     16 bits each
stitch_order                           in     STITCH_ORDER bits 1 and 0
gain_a, gain_b                         in     GAIN_A, GAIN_B
meas_bins_a, meas_bins_b               in     64 core bins of 10 bits,
                                              ``bin_list`` of frame control
record_abandoned                       out    pulse per abandoned record
sys_clk, sys_rst                       in     record FIFO read side
rec_valid, rec_ready, rec_tag,         out,   record stream to the dump
rec_data                               in     queue
=====================================  =====  ==============================

Settings
--------

Every setting input of frame control and the readout is a quasi-static
value from the system register file, carried to ``clk_sig`` through
``cdc_handshake`` and held in its destination register. Frame control reads
``dump_frames``, ``meas_enable`` and the measurement bins only at a dump's
first frame, the readout reads its settings only at ``dump_end``, and the
pulse window is used continuously. ``time_set_valid`` is the ``dst_valid`` pulse of
the handshake that carries TIME_SET.

Verification
------------

Each unit has a Verilator testbench that writes what it sees to a log, and a
Python script that compares the log with a reference and exits non-zero on
any difference. Each script was seen to fail on a planted fault.

=====================  ===================================================
Test                   Content
=====================  ===================================================
tb/unit/split/run.sh   Seven frames in two runs with a reset between them:
                       three model FFTs of random samples and frames at the
                       output bound of 46,305. Every output field of every
                       cycle and the latency against ``pair_split()`` and
                       ``split_stream()`` of the model.
tb/unit/frame/run.sh   195,000 cycles with ``PPS_PERIOD`` 10,000 and a
                       window of 50. Dumps of 4, 5 and 7 frames and a
                       length below the minimum, faulted first, middle and
                       boundary samples, measurement mode changed in mid-dump,
                       bin lists changed in the cycle of a dump start, one
                       cycle before and after it and 1,500 cycles into a
                       measurement dump, a count above 64, swap requests held
                       across a dump start, integrator and measurement
                       saturation flags, measurement units that finish 533
                       cycles after the frame, and descriptors taken late. Tokens, dump
                       marks, descriptors and timing pulses against a
                       reference built on the model's PPS timer, and the
                       timing case read directly from the descriptors:
                       relock at 100 s, a missing 101, 102 and 103 after
                       it, a doubled and an out-of-window pulse, a loss of
                       eight seconds and a relock rounded up. Fault window
                       cases, also read directly from the tokens and
                       descriptors: a fault in the last sample of a
                       window and one a cycle later in the other subband,
                       both ways round, a fault in the first 16 cycles of
                       frame ``f + 2``, the first frame of a dump amended
                       (its token stays first) and the last frame of a
                       dump amended after the next dump has started (its
                       descriptor counts it). The same run has chopper
                       edges with the mode off, which change no record.
                       Six more runs of the same build cover the chopper
                       rules against the reference, which applies the
                       chapter on chopper-phase gating to the
                       synchronizer output, and against dumps and frames
                       written out by hand: 15 dumps with edges in cycles
                       0, 1, 2, 105, 106 and 1,023 of a frame, frames at
                       and one cycle inside the settling time, settling
                       times of 0 and 60 with the edge in its own frame,
                       edges before and at the minimum length and a second
                       one inside a minimum-length dump, the mode off with
                       edges and turned on again, CHOP_CONTROL written
                       inside a dump, in its last cycle and in the first
                       cycle of the next, the inverted level, sample
                       faults in blanked frames, pulses of 99 and 100
                       cycles, and the status pulses; a chopper input high
                       from cycle 1 and 2 after the release; the settling
                       time at and one cycle past a frame start after the
                       release; and the edge offset and settling age forced
                       close to saturation. Twelve planted faults are
                       caught (the plant list in the script), among them
                       a skipped amendment of the previous frame,
                       CHOP_CONTROL taken at every frame start and a
                       decision one cycle late, and two builds with
                       ``out_first`` in cycle 10 and 13 of a frame are
                       stopped by the amendment check.
tb/unit/stitch/run.sh  ``float_scale`` on 3,252 words and gains (0, 1,
                       2\ :sup:`24` +- 1 and + 3 ties, 2\ :sup:`54` - 1,
                       gain exponents that overflow and underflow) against
                       a reference written from the arithmetic chapter,
                       which is also compared with the model's readout.
                       Nine records at two pairs of read latencies:
                       spectra with both orders and out-of-range indices,
                       measurement records with 0, 5 and 64 slots, header
                       flags of every kind, slot counts in word 15, the
                       chopper fields (mode off in one record, every
                       offset bit set and alternated, and distinct
                       non-zero offset parts in the others), an
                       empty record, an abandoned record, a reclaim of the
                       other bank, a system reset in mid-record, and a
                       consumer that takes about half of the cycles.
                       Two further runs hold the FIFO's read side while
                       records are abandoned: one abandonment with its
                       abort entry written, then five whole records, and
                       three in a row (abort entry, none, abort entry)
                       followed by records whose word 13 counts them.
                       ``tb/unit/stitch/plant.sh`` plants six faults in
                       the chopper fields (two fields swapped, end cause
                       bits reversed, edge known merged with the phase,
                       the offset parts shifted or swapped) and the count
                       of words in flight taken down by the abort entry,
                       and the record check fails on each.
=====================  ===================================================

Not covered by these testbenches: the pair split with an irregular
``in_first``, a reset of the signal domain in mid-dump for frame control and
the readout (it is left to the top-level testbench), and the timing of the
readout against a real ``power_integ``.
