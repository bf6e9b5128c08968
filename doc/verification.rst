Top-level verification
======================

The top-level testbench (``tb/top/tb_top.sv``) surrounds ``ffts_top`` with
models of the board: two converters, the sample-clock reference, the local
oscillator, an RGMII PHY with its management interface and the SDRAM. It
runs in Verilator (``--binary --timing``, 1 ps resolution) with the ECP5
primitive models of ``tb/ecp5``. Every dump record that the image produces
in a case is compared word for word with the record that the bit-exact
model computes from the same samples, registers and faults, at two places:
at the read side of the record FIFO, and as the host receives it in the dump
datagrams after the dump queue and the SDRAM. The testbench is written from
the specification and shares no code with the units it checks.

Testbench
---------

Clocks
~~~~~~

=================  ===========  ================================================
Clock              Period       Behaviour
=================  ===========  ================================================
``clk_ref``        10,000 ps    sample-clock reference, the time base of both
                                converters
DCO of A           4,000 ps     locked to the reference, phase +35 ps, triangle
                                wander of +-120 ps at 1 ps per 48 bit periods
DCO of B           4,000 ps     locked to the reference, phase -160 ps, triangle
                                wander of +-150 ps at 1 ps per 80 bit periods
``clk_osc``        39,999 ps    25 MHz local oscillator, 25 ppm fast
``rgmii_rxc``      8,000.5 ps   PHY receive clock, 62.5 ppm slow (one period in
                                two is 1 ps longer)
=================  ===========  ================================================

The wander bound of each DCO is its drift against the reference. Its
largest rate is 1 ps in 48 bit periods (10 ppm), so the capture FIFO level
must stay inside its band while the DCO phase moves. The oscillator and
the PHY clock are unrelated to the reference, so every crossing between the
signal, system and Ethernet clocks runs with a slowly moving phase. These
periods and the lane skews need the 1 ps resolution.

Converter model
~~~~~~~~~~~~~~~

``adc_model`` serializes 10-bit core samples as the chapter on signal path
arithmetic defines the lanes: core ``c`` on lanes ``2c`` (bits 9 to 5) and
``2c + 1`` (bits 4 to 0), most significant bit first, the frame lane
repeating ``11100``, 2,000 ps per bit. The DCO edges fall in the middle of
each bit. Each lane has its own fixed skew against the DCO (0 to 1,100 ps),
which the alignment sequencer must remove with the input delays. A lane
process wakes only for a bit that differs from the bit before it, which
leaves the lane waveforms unchanged and saves scheduler passes.

The converter counts its samples from its start and sends, in this order of
priority:

#. the user test pattern, while test mode 0x08 is applied,
#. the case stream, from the sample index that the testbench sets,
#. the lead stream, which encodes the sample index ``i`` itself. Core 0
   carries ``i[9:0]``, cores 1 and 2 carry ``i[19:10]`` and ``i[29:20]``,
   inverted when ``i`` is odd so that every lane toggles, and core 3 carries
   ``i[9:0] ^ 0x155``.

The converter SPI follows the assumed register map of the capture chapter.
Registers 0x0D (test mode), 0x19 and 0x1A (user pattern) take effect when
0x01 is written to register 0xFF, and read data leaves on the separate data
output during the last eight clocks. A frame that is not 24 bits long is
reported as an error.

Two faults can be injected, each for a range of converter samples: a data
lane held low, and the DCO held low. The whole output (lanes, frame lane
and DCO) can also be delayed once in a run against the sample clock. The
testbench arms the step, and the converter takes it 64 bit periods after
the transfer that applies its test pattern, so that it falls between the
HALT and the sweep of the next alignment.

PHY model and register access
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``phy_model`` sends register protocol requests as UDP datagrams to port 7000
of the image (chapter on Ethernet) and collects the answers and every frame
from port 7001, the dump datagrams. It builds the Ethernet, IPv4 and UDP headers,
pads to 60 bytes and appends the FCS. Receive data changes 2 ns after each
RXC edge, as with the PHY's internal clock delay. A transmitted frame with
a bad FCS or without the SFD is counted as bad. Writes to consecutive
addresses go as burst writes of up to 256 words, in the setup and in the
timed groups of a case.

One access can only be placed in an exact cycle from inside the image: the
access in the first system cycle after a domain reset ends. The testbench
makes it through a backdoor that forces the register bus inside
``ffts_core`` (``reg_valid``, ``reg_write``, ``reg_addr``, ``reg_wdata``) and
releases it afterwards. The plusarg ``+backdoor`` sends every access this
way, which only serves to separate a fault of the register path from a fault
of the Ethernet unit. When a request gets no answer within 2 ms, the
testbench prints the Ethernet counters through the backdoor.

The PHY model answers clause 22 read frames at PHY address 0 for registers
0, 1, 9 and 10 as a PHY with auto-negotiation that has resolved 1000BASE-T
full duplex (0x1140, 0x796D, 0x0200, 0x3800). With no link, register 1 reads
0x7949 and register 10 reads zero. Register 1 bit 2 latches low: after the
link fails it reads zero once, at the next read of register 1, and then
follows the link again. Read data are driven 100 ns after the rising MDC
edge. A case sets the link at the start and at given cycles. The image polls
the PHY every 1.1 ms (``POLL_CYCLES`` of 100,000 is kept, because Verilator
cannot override a parameter below the top level), so a link change is seen
up to 1.1 ms after the PHY reports it.

The PHY can also link at 100 Mb/s (link mode 2). Register 10 then reads
zero, which the image treats as no link, and ``rgmii_rxc`` runs at 25 MHz
with one nibble per clock period, low nibble first, on both edges as RGMII
defines for 100 Mb/s. The image receives at 1,000 Mb/s only, so a request
sent at 100 Mb/s must not be answered. The transmit side is decoded at
every speed, because ``rgmii_txc`` comes from the image.

A case with ``+host_acks`` enables acknowledgements (QUEUE_CONTROL bit 0 in
its setup) and acknowledges as a host does. Whenever a record has been
received whole and in order, the testbench writes ACK_RUN and ACK_SEQUENCE
in one burst write through the register protocol, naming the highest
record received in order. With ``+go_back_n`` the PHY model puts an empty
frame in place of the dump frame that ``+lose_datagram`` loses, and the
host then discards every datagram until the record in progress comes again
from fragment 0. It sends no acknowledgement meanwhile, so the image must
rewind when ACK_TIMEOUT expires.

SDRAM model
~~~~~~~~~~~

The SDRAM pins of the image drive the behavioural model of the assumed part
(``tb/models/sdram_model.sv``), the one that the queue unit testbench uses.
It decodes every command at its clock pin, which is ``sdram_clk`` from the
image, keeps the written words in an associative array and returns read
data at the CAS latency of its mode register, tAC after the clock edge, with
a poisoned value between tOH and tAC. It reports an error for a violation of
tIS, tIH, tRCD, tRP, tRAS, tRAS max, tRC, tRFC, tWR, tMRD, the power-up wait,
the initialization order, a CAS latency other than 2 or 3 or too fast for
the clock, a command to a closed bank, and refresh more than one interval
behind. The board adds 4.0 ns to every output of the image (clock, command,
address, DQM and write data) and 2.0 ns to the read data, the middle of the
read-capture budget of the SDRAM chapter. The testbench fails a case when
the image and the SDRAM drive DQ at the same time or the model counted an
error, and a case that waits for datagrams when no word was written or read.

Dump datagrams
~~~~~~~~~~~~~~

The setup of every case writes the dump host (MAC 02:00:00:00:00:02, IP
192.168.1.20, port 40001), which differs from the source of the register
requests, and then sets DUMP_ENABLE. Every frame from port 7001 is checked
against the Ethernet chapter and the interface chapter:

* destination MAC, IP and port are those of the dump host, source MAC, IP
  and port those of the image (port 7001),
* IPv4 version and header length 0x45, DF set, TTL 64, protocol 17, a
  correct header checksum, and an identification one above that of the
  previous datagram, from 0,
* UDP length and IP total length agree with the payload, the frame is
  padded to exactly 60 bytes when shorter, and the UDP checksum is not zero
  and correct over the pseudo header,
* the payload is 16 to 1,040 bytes and a multiple of 4, its header carries
  ``0x53464644`` and the run number that RUN_NUMBER read in the setup, the
  fragment index is below the fragment count of at most 16, and every
  fragment but the last carries 1,040 bytes.

The records are put together as a host does. Fragments must follow in order
from 0 within one sequence number, and a new record must carry the next
sequence number, starting from 0. Fragment 0 of the record in progress
starts it again, as after a rewind in mid-record, and the partial copy is
dropped. A record with a sequence number already delivered must repeat the
first copy word for word. A gap is accepted only right after a frame that
the PHY model saw cut short (bad FCS), which an Ethernet reset can cause,
and is then counted as lost.

A complete record must be as long as its header gives and its fragment
count requires. Words 2 and 3 must read the run number and the sequence
number. Word 12 must equal the number of records that left the record FIFO
whole between the previous delivered dump and this one, so that a record
the queue dropped is counted in the next stored one, and a record of a dump
number at or below the one before fails. Without drops in the case, any
such record fails. Lead records and records made after the case are not
compared further. Each record of the case part is compared word by word
with the model's record of the same dump number (header word 4), with words
2, 3 and 12 replaced by the values above.

At the end of the case the testbench reads QUEUE_STATUS (SDRAM ready),
DROPPED (the drops carried in word 12 plus DROPS_PENDING), ABORTED (the
abort entries seen at the record FIFO), ACK_REJECTED (the acknowledgements
that the case expects to be ignored, otherwise zero), REWINDS (the number the
case gives), TX_DISCARDED and TX_UNDERRUNS (zero).

Coefficient load
~~~~~~~~~~~~~~~~

A full coefficient load is 32,784 writes (two subbands, two halves, four
cores, 1,024 addresses, two parts) plus COEF_SWAP. Through the register
protocol it takes 14 signal cycles per word in bursts of 256. In
``front_door_load`` the load ended in cycle 462,854 of the timeline, while
the whole of ``normal_dumps`` ends before cycle 100,000. The cases
therefore load the coefficient banks in one of two ways.

Backdoor preload (the default). Before the signal domain leaves reset, the
testbench writes both sets of all 16 bank memories
(``subband_x.corr.g_half[h].g_core[m].u_bank.mem``) by hierarchical
reference from ``preload_a.hex`` and ``preload_b.hex``. The set in use after
the lead and the other set hold the chosen coefficients. Only COEF_SWAP with
generation 1 goes through the register protocol in the lead, so the set in
use and its generation are set by the register file as in operation.

Front-door load (``front_door_load``, or any case with ``--front-door``).
The lead writes every word through the register protocol in burst writes,
then COEF_SWAP. This is the path that a host uses and is kept for the
release set.

The register protocol path into the banks and the swap are checked in the
CI set by ``coefficient_swap``, which writes 1,024 words into the set not in
use and swaps at a dump boundary.

In both ways the model is given the coefficients that the banks hold. The
generator writes the preload from the same arrays that it gives the model,
and at the end of a case the testbench reads every bank word back and
compares each word that the model wrote (``final_a.hex``, ``final_b.hex``)
with the memory.

Probes
~~~~~~

The testbench reads these signals inside the image. Apart from the bank
preload and the register bus backdoor, it drives nothing.

=============================  ================================================
Signal                         Use
=============================  ================================================
``rst_sys``, ``rst_sig``,      start of the signal clock timeline, reset
``rst_eth_rx``, ``rst_*_sys``  sequencing, first cycle after a domain reset
``core.fft_first``             frame start on the timeline, checked every cycle
``core.sample_a/b``,           converter sample index during the lead, fault
``core.sample_fault_a/b``      ranges, and every sample at the FFT inputs
``core.realign``,              the cycle of a REALIGN pulse and of a capture
``rst_cap_a/b_request``        reset request, for the alignment bounds
``core.lane_tap``              delay taps before and after the case (as
                               ALIGN_x_LANE), for the alignment bounds
``core.rec_*`` (record FIFO    records at the record FIFO, compared alongside
read side)                     the datagrams
bank memories of               preload and final comparison
``mismatch_corr``
``sdram_pads.dq_enable``       DQ driven by the image and the SDRAM at once
``queue.queue.sender``,        unsent records and a busy sender in the last
``w``, ``s``                   cycle before the system reset of
                               ``queue_reset_mid_drain``
``core.chop_sig``              chopper synchronizer output, each change against
                               its planned cycle
``core.integ_first_a/b``,      accumulate enable, first and last bit of every
``core.integ_token_a/b``       frame's token at the integrators
``core.sig_settings``          CHOP_CONTROL as it reaches frame control
=============================  ================================================

Case timeline
-------------

Cycle numbers are signal clock cycles on the timeline of the model, on which
frame ``f`` starts in cycle ``1024 f``. At the clock edge that latches the
first sample of frame ``f`` into the FFTs, the testbench's cycle count reads
``1024 f``. That edge is the first one after ``rst_sig`` falls, so the count
is 0 while the reset is held. The testbench checks ``fft_first`` against the
count in every cycle.

The register file comes out of reset with DUMP_FRAMES at 977. The lead
therefore reads ID, writes the settings and then writes RESET bit 0. The
signal domain restarts with the settings written back, and the timeline
starts at the release of that reset. A signal reset later in the case is an
error.

On the new timeline the lead takes ``lead_frames`` frames, a whole number of
dumps: two dumps (at least 24 frames) with the backdoor preload, and at
least 600 frames with the front-door load. The lead writes COEF_SWAP with
generation 1 (after the coefficient load in the front-door case) and waits
until both subbands are aligned and the swap is done. Meanwhile the
converters send the lead stream. From a good sample at the FFT input the
testbench decodes which converter sample reached the FFT in that cycle, and
so which converter sample will reach it in cycle ``1024 lead_frames``. It
hands that index to the converter, which sends the case stream from there.
The records of the lead dumps are skipped by their dump number (header
word 4). The case fails if the lead ends before alignment, swap or learning.

The case part runs from frame ``lead_frames`` on. Every sample at the FFT
inputs is compared with the case stream minus the offsets, with any stuck
lane applied. A sample in a faulted cycle is not compared. Every record of
the case part is compared with the model, header included. Words 2, 3 and
12 are zero at the record FIFO, as in the model. The converter stream has
32 frames of noise after the last case frame for the readout of the last
dump, and the case fails if it is used up before every record has passed
the record FIFO. The converters then send the lead stream again, so the
image keeps running while the queue drains, and the records made after the
case are not compared. A case that waits for datagrams ends when the record
of its last dump, or of a later one, has been received.

A group of timed writes (``coefficient_swap``) ends at a given cycle. Its
requests before the last burst are sent at once, and the last burst and
the single accesses after it are started from the measured time of the
burst before them and of a single write in the lead.

The register block actions check what the register table of a block gives,
where a case cannot know a whole register value in advance:

====  =====================================================================
Kind  Action
====  =====================================================================
32    a read that must be refused
33    a read whose value, under the mask carried in the deadline word,
      equals the data word
34    an acknowledgement (ACK_RUN with the image's run number, then
      ACK_SEQUENCE, in one burst) that the queue must ignore, and
      ACK_REJECTED must count it
35    a host read over a converter SPI: two SPI_x_CONTROL writes and an
      SPI_x_DATA read by the backdoor, so that the second write is refused
      and the read shows bit 31 during the transfer, then SPI_x_DATA read
      until bits 31 and 30 are clear, and its data compared with the byte
      in bits 31 to 24 of the data word
====  =====================================================================

Expected faults
~~~~~~~~~~~~~~~

A case that stops a lane, requests REALIGN or resets a capture domain gives
each such trigger to the testbench with the bounds of its flagged range from
the capture chapter (Realignment time). The testbench times the trigger
itself: a stuck lane by the sample that the idle rule of the model
(``lanes.idle_faults``) faults first, a REALIGN by the register file's pulse
and a capture reset by its request, each as a cycle of the timeline. It adds
the tap moves of the attempt, taken from the lane taps before the case and
after it. Every flagged range must then start and end within the bounds of
one trigger, every trigger must be followed by one range, and no frame may
be flagged outside the frames that the bounds allow. The log gives, for
every trigger, the measured time to the first good sample against its
bound, and the frames that must and may be flagged.

A frame counts as flagged when its fault window holds a flagged sample at
the FFT inputs, from the frame's first sample to ``FAULT_WINDOW`` samples
past its end (readout chapter, Fault window). The testbench
takes the window from the generator (``+fault_window``), not from the RTL,
so a wrong window in frame control shows as a record that differs from the
model's.

The generator cannot know when a request arrives or how many taps an
attempt moves, so it runs the model once for each choice of faulted frames
that the bounds and the window allow with any trigger time in a window (a
frame after the REALIGN write, 4,000 to 5,220 cycles after the RESET write)
and with 0 to 1,243 tap moves, and writes one record for each dump and set
of faulted frames. Each choice is given to the model as a range of flagged
samples. Triggers that reach no dump in common are varied side by side, so
the runs grow with the choices of one dump, not with their product over
the case. A dump that no bound reaches has one record. The record checkers
pick the record of a dump by the frames that the image flagged, so every
record, inside or outside a fault range, is compared word for word. A dump
whose flagged frames have no record fails. A realignment that a case places
across a dump boundary must also cover the first sample of the next dump,
and both subbands must read as aligned at the end of the case.

For a stuck lane the generator also checks the model on its own. The words
from the stop to the first flagged sample that differ from the converter's
are wrong, and every frame that holds one must be out of integration (its
token's accumulate clear) and flag its dump, in every model run. Every
frame whose window holds no flagged sample of the run must be integrated.
A miss stops the generator, so the case fails without a result line.
``tests/flow/test_stop_check.py`` runs the generator with
``--plant lane_stop_sweep:window``, which gives the model a window of the
idle limit alone (1,024), and must see it stop on a frame that holds a wrong
word (frame 91 of A at ``c206eb0``).

Landings
~~~~~~~~

The stream may land one sample group earlier or later after a realignment
(capture chapter, Landing of the stream), so the testbench takes the stream
offset again at the end of every flagged range. From the first good sample
on, it keeps each offset within 8 of the old one under which the good
samples so far equal the case stream, until one is left. That offset holds
until the next flagged range. A sample that matches none fails, and so does
a landing that is not decided within 64 samples or by the end of the case.
The latency of each landing runs from the emission of the first bit of its
first good sample, in the converter model's own timing, to the ``clk_sig``
edge at which the testbench reads that sample. The latency of the lead's
landing is taken when the offset is learned. The case fails when the
latencies of one subband span more than the landing window of 16 ns, with
200 ps for the converter model's wander steps. The log gives every landing
with its move and latency.

For every trigger the generator also takes each stream offset that the
landing rule allows (``alignment.landing_moves``): -1, 0 and +1 against the
lead, or the offsets that a step of the converter's output admits. From the
frame after the flagged frames on, the model's samples are those of the
converter stream at the new offset (``landed_samples`` in ``cases.py``),
with the spare frames of the stream behind the last frame. A record is then
keyed by its flagged frames and the stream offsets of the first and the
last frame of the dump that are not flagged, and the record checkers pick
it by the offsets that the testbench measured. A move that the rule does
not allow has no record, and its dumps fail. For its two triggers
``domain_resets`` needs 88 model runs and 101 records, and ``cases.py
domain_resets`` alone took 56 s at ``614dc8d``.

A good sample outside a landing that matches the case stream only under a
new offset still fails the case. The offset is then taken, so that the
samples after it are still compared.

Case files
~~~~~~~~~~

``tb/top/cases.py`` builds each case from the converter model
(``model/ffts/converter.py``, profile ``tests/cases/converter_profile.json``)
and the chain model (``chain.simulate``), and writes it to
``build/tb/CASE/``:

=================  ============================================================
File               Content
=================  ============================================================
plusargs           case name, dump length, lead, case dumps, table sizes,
                   offsets, first idle-rule fault, fault window, preload
                   switch, dump
                   host, whether to wait for datagrams, link at the start,
                   expected rewinds, drops allowed, extra watchdog time
setup.hex          register writes of the lead, one ``{flag, address, data}``
                   per line, flag 2 for the signal reset that starts the
                   timeline, flag 4 for a signal reset with a read before
                   it and by the backdoor in the first system cycle after
                   it, flag 5 for a wait of the given signal cycles
actions.hex        timed actions: kind, group, cycle, deadline, address, data
                   (kind 8 sets the PHY link and, with address 1, first
                   checks the queue held with the link down, kind 9 pulls
                   the link for a number of cycles after a number of
                   datagrams, kind 10 arms a step of the converter output
                   by the data word in ps, kind 16 links the PHY at
                   100 Mb/s for a hold of the given cycles after the image
                   has seen it,
                   kind 17 checks a full queue with the link down and then
                   sets the link, kind 10 writes by the backdoor with the
                   dump boundary in the deadline word, kinds from 32 on are
                   the register block actions below)
stream_a/b.hex     case samples of each converter, four 10-bit cores per line,
                   core 0 first, 32 spare frames at the end
lanes_a/b.hex      lane bits of the first 16 case samples, for the lane monitor
preload_a/b.hex    bank words ``{re, im}`` at line
                   ``(4 half + core) 2048 + 1024 set + address``
final_a/b.hex      the same lines at the end of the case, bit 34 set where the
                   model wrote the word
expect.hex         record words ``{tag, data}`` of the case dumps, one record
                   for each set of faulted frames that the bounds allow and
                   each set of stream offsets that the landing rule allows
candidates.hex     per record of expect.hex: stream offsets of the first
                   and last frame not faulted of each subband, dump, first
                   faulted frame and count of each subband, side of a
                   CHOP_CONTROL write at the dump's boundary, first word and
                   length
dumps.hex          first frame and length of every dump of the model, lead
                   dumps included, with the CHOP_CONTROL word that it takes
                   on either side of such a write
chop.hex           planned changes of the chopper synchronizer output: cycle,
                   pin offset in ps, and a flag for a pin high at the
                   release of the signal reset
faults.hex         triggers: kind, subband, cycle of a stuck lane, and the
                   bounds of the first flagged and first good sample
loopback.hex       one record per dump of expect.hex, for the checker
                   self-test
stops.txt          per stuck lane: lane, stop, idle limit, first flagged
                   sample, wrong words and the frames that hold them
records.hex        every record word of the run, lead records included
                   (written by the testbench)
=================  ============================================================

Coefficients are derived by ``tools/derive_coefficients.py`` from model
measurement records of 16 tones (core bins 1, 171, 341 and 511), the set
that the calibration tests use, and cached in
``build/tb/measured_coefficients.txt``. ``--ideal`` takes the ideal
coefficients instead.

Checks
------

=======================  ======================================================
Check                    Fails on
=======================  ======================================================
record words             any word or tag that differs from the model, a
                         record beyond the expected ones, an aborted case
                         record other than one that the case expects to be
                         abandoned, fewer records than expected at the end
frame timeline           ``fft_first`` in a cycle that is not ``1024 f``, or
                         missing in one that is
FFT input samples        a good sample that is neither the expected stream
                         word nor explained by one new stream offset
landings                 first good samples after a flagged range that match
                         no stream offset near the old one, a landing not
                         decided, latencies of a subband that span more than
                         the landing window, no move in a case written to
                         move the stream
coefficient banks        a bank word that differs from the model's at the end
                         of the case, or no word compared
lane monitor             a lane bit of the first 16 case samples that differs
                         from ``lanes.serialize``
register answers         a refused setup write, a write accepted that must be
                         refused, a read answered that must be refused, a
                         read value or the fields under its mask, status 2
                         (malformed), no answer within 2 ms
datagram headers         any rule of Dump datagrams on a frame from port
                         7001
datagram records         a fragment or sequence out of order, a record of the
                         wrong length, words 2, 3 or 12, a word that differs
                         from the model, a repeated record that differs,
                         fewer case records than expected (no drops)
queue counters           the counter reads of Dump datagrams at the end, and
                         a queue cut off from the link that sent a datagram
                         or holds other than every record of the record FIFO
SDRAM                    any error of the SDRAM model, DQ driven from both
                         sides, no SDRAM access in a case that waits for
                         datagrams
timed actions            a burst or access that ends after its deadline
fault bounds             a flagged range or frame outside the bounds of its
                         trigger, a trigger without a range, a realignment
                         placed across a boundary that misses it, a subband
                         not aligned at the end
converter SPI            a frame that is not 24 bits
watchdog                 the case stream used up before the last record at
                         the record FIFO, or the case not finished within its
                         frames plus 2 ms and the drain time of its records
=======================  ======================================================

Each error line names the case, and a record error gives record, word,
expected and actual value. The first 40 record errors and the first 40
other errors are printed. A run ends with exactly one line
``RESULT CASE PASS`` or ``FAIL``. The run script counts a case
without that line (a crash, a time-out or a missing file) as failed.

Cases
-----

Simulation builds set ``MIN_DUMP_FRAMES`` of ``ffts_top`` to 16 frames
(``TB_DUMP_FRAMES``), and the cases run 16-frame dumps. A record of 4,096
words drains into the SDRAM at two bytes per cycle, so its readout takes at
least 8,192 cycles. With 8-frame dumps it did not finish before its bank was
needed again, and a lead record was abandoned after 4,081 words.

The status column gives the result of ``TB_JOBS=2 tb/top/run.sh --coverage
all`` at commit ``2e779f8``, except where another commit is named. The
three cases with faults were run alone at ``005c7c4`` against the alignment
bounds (Fault bounds below).

With the RTL, testbench and model of ``552d112``, every case of ``all``
passed in three runs of ``tb/top/run.sh`` (``TB_JOBS=3``, and ``TB_JOBS=1``
for ``queue_fill`` and ``pps_events``) without coverage.

.. list-table::
   :header-rows: 1
   :widths: 18 42 15 25

   * - Case
     - What it checks
     - Covers
     - Status
   * - ``checker_selftest``
     - The record checker alone, fed with the expected records of
       ``normal_dumps`` through the loopback source, and one ID read
       through the PHY model and the register protocol.
     - checker
     - passes
   * - ``normal_dumps``
     - Three dumps of tones and noise with the measured coefficients and
       the profile offsets, every record word and every FFT input sample.
       The case waits until every record has also come through the dump
       queue, the SDRAM and the datagrams.
     - bit-exact chain, datagram path
     - passes
   * - ``clipped_offset``
     - Tones of 700 and 640 LSB that clip at -512 and +511, with offsets
       (1, -1, 5, -7) and (-3, 2, 0, 4).
     - R10 (P10)
     - passes
   * - ``realign_across_boundary``
     - REALIGN of subband A two frames before the boundary of the second
       case dump. The first frame of that dump is not integrated and writes
       its bank.
     - R3 (P3)
     - passed at ``805d869``; failed from ``59142c1`` to ``c727cac`` on a
       move of one sample group at the realignment; passes again from
       ``dbe13a7``, and lands on the lead's offset at ``614dc8d``, where
       such a move is followed (Landings)
   * - ``realign_phase_step``
     - REALIGN of subband A in the second case dump, with the output of
       converter A delayed by 9 ns while it sends the training pattern. The
       stream lands one sample group earlier, and every frame after it is
       compared at the new stream offset. The case fails if the stream does
       not move.
     - landing rule
     - passes at ``614dc8d``, stream moved by -1 at cycle 63,629, latency
       188,973 ps against 188,066 ps in the lead
   * - ``lane_fault_mid_frame``
     - Lane 5 of B held low for 3,072 samples from sample 517 of a frame,
       idle limit 32. The frame is not integrated, the dump is flagged and
       the subband realigns without the host.
     - R7 (P7), Q5
     - passed at ``805d869``, failed from ``2e779f8`` to ``1b85296`` on a
       move of one sample group at the realignment; passes from
       ``e2e8480``, and lands on the lead's offset at ``614dc8d``, where
       such a move is followed (Landings)
   * - ``lane_stop_sweep``
     - Dumps of 18 frames. In each of five case dumps a data lane of each
       subband is held low from near the end of frame 1 until 64 samples
       after its first flagged sample, and the subband realigns on its own
       within the dump. At ``LANE_IDLE_LIMIT`` 64 the stops lie 80, 2 and
       0 samples before that frame's end in A and 40 and 1 before and 3
       after it in B (0 is a stop on the next frame's first sample). At
       1,024 they lie 1 before and 15 after in A and 80 before and 14 after
       in B, so that the last two flag the first sample past frame 1's
       fault window and its last sample. Each stop takes the lane that the
       idle rule flags last. Between the two limits a write of 1,025 to
       ``LANE_IDLE_LIMIT`` must be refused. Every record is compared with
       the model, and the generator checks that each frame holding a wrong
       word is out of integration and flags its dump.
     - R7 (P7), Q5, fault window
     - passes at ``c206eb0`` (Fault window below), fails on the RTL of
       ``784bb9b``, which has no fault window
   * - ``coefficient_swap``
     - One group of 16 burst writes (1,024 words into the set not in use),
       COEF_SWAP (generation 2) and a refused coefficient write ends 400
       cycles before a boundary and must be answered 64 cycles before it.
       The swap takes effect at that boundary, and COEF_GENERATION reads
       0x00020002 after it.
     - R9 (P9), Q6
     - passes
   * - ``domain_resets``
     - Capture A, capture B and Ethernet reset alone in mid-dump, each
       followed by an access in the first system cycle after its reset
       ends, then records and COEF_GENERATION as before.
     - R5 (P5)
     - passed at ``805d869``; failed from ``59142c1`` to ``1b85296`` on a
       move of one sample group after the capture reset of B; passes from
       ``e2e8480``, and both subbands land on the lead's offset at
       ``614dc8d``, where such a move is followed (Landings)
   * - ``front_door_load``
     - ``normal_dumps`` with both coefficient sets loaded through the
       register protocol.
     - coefficient load
     - passes
   * - ``queue_link_pulled``
     - The PHY reports no link from power-up. Two lead and three case
       dumps of 1,000 stitched words are made. Once the image has polled
       the PHY with the link down, at least eight frames after the last
       case dump, ETH_STATUS must show the link down, S and the datagram
       count must be zero and W must equal the records that left the record
       FIFO. The link then returns and the records drain in order from
       sequence number 0, with no rewind.
     - R1 (hold and drain)
     - see the run table
   * - ``queue_rewind_mid_drain``
     - Five case dumps of whole records, which take longer to send than a
       dump lasts, so a backlog builds up once the image sees the link. The
       link is pulled for 2,000 cycles after datagram 40 and seen down at
       the next poll while a record is being sent. Exactly one rewind is
       counted, and the record in progress must come again from fragment 0.
     - R1 (rewind in mid-drain)
     - see the run table
   * - ``queue_fill``
     - Built with a queue of four slots (below). The PHY reports no link
       from power-up, and the two lead and the first two case records
       fill the queue. Once the image has polled the PHY, W must read 4,
       S and the datagram count 0, and DROPPED and DROPS_PENDING the
       records that passed the record FIFO after the fourth. The link then
       returns, the host acknowledges every record, and the held records
       drain in order. Sequence numbers continue across the drops, word 12
       of the next stored record counts them, and W ends above 4, so the
       ring has wrapped. Every SDRAM request must fall in the first four
       slots.
     - R1, R8 (full queue)
     - see the run table
   * - ``queue_fill_measurement``
     - ``queue_fill`` on the four-slot build with MEAS_ENABLE set before
       the timeline starts and 64 chosen bins in each subband (0 to 63 of
       A, 449 to 512 of B), so every record is a measurement record of
       2,704 words (11 datagrams). Every record at the record FIFO, lead
       records included, must carry record type 1 and the dump number after
       the one before it. The full queue must hold W = 4, and records 0 to
       3 of the drain must be dumps 0 to 3, one dump per slot. Every case
       record is compared with the model at the record FIFO and, where it
       was stored, as datagrams.
     - R8 (P8)
     - see the run table
   * - ``queue_go_back_n``
     - Acknowledgements enabled with an ACK_TIMEOUT of 30,000 cycles. The
       PHY model loses datagram 13 (record 3, fragment 1). The host
       discards until record 3 comes again from fragment 0, which must
       follow from exactly one rewind by timeout. QUEUE_ACK must end at
       the records the host acknowledged, with no acknowledgement
       rejected.
     - R6 (acknowledgement, go-back-N)
     - see the run table
   * - ``phy_100_mbps``
     - Once the image has the link, the PHY renegotiates at 100 Mb/s.
       ETH_STATUS and, just before each read of it, TX_DATAGRAMS are read
       by the backdoor until ETH_STATUS shows no link, with register 10
       zero. From that TX_DATAGRAMS read on, at most one datagram may be
       built (the fragment being passed, which a rewind lets finish), and
       40 us later the host must have received every datagram built. For
       two dumps no datagram may leave, S must stay, W must count every
       record of the record FIFO and a request sent at 100 Mb/s must go
       unanswered. The PHY then returns to 1,000 Mb/s, and every held
       record drains in order. The loss of the gigabit link is exactly one
       rewind.
     - R13 (PHY at 100 Mb/s)
     - see the run table
   * - ``measurement_mode``
     - MEAS_ENABLE is set in mid-dump, so case dump 1 measures 64
       adjacent bins of each subband (0 to 63 of A, 449 to 512 of B).
       New chosen bins (1, 171, 341, 511), written in mid-dump, take
       effect at dump 2. Dumps 2 to 5 carry one tone in each group of
       those bins, and MEAS_ENABLE is cleared in mid-dump 5. The generator
       runs ``tools/derive_coefficients.py`` on the model's records of
       dumps 2 to 5, and the derived coefficients of both subbands (32,768
       words) are written through the register protocol into the set not
       in use, then swapped in with generation 2 at the boundary before the
       last two of 44 case dumps. Every record, the measurement records
       included, is compared with the model at the record FIFO and as
       datagrams.
     - R11 (measurement mode), R9 (load mid-run)
     - see the run table
   * - ``time_set_after_reset``
     - The signal reset that starts the timeline is followed by TIME_SET,
       accepted through the backdoor in the first system cycle after
       STATUS bit 8 is set. The value must be pending in frame control
       within 1,000 signal cycles after ``rst_sig`` is released, and an
       assertion fails the case if ``time_set_valid`` reaches frame control
       while its reset is asserted. Two case dumps follow, with no PPS
       pulse, so the value stays pending.
     - R5 (first access after a reset), R12 (TIME_SET only)
     - see the run table
   * - ``register_blocks``
     - Every converter and dump queue register after alignment: reset
       values, fields, refused writes of read-only registers, refused
       reads and writes of addresses that name no register, a host read of
       USER_PATTERN_HIGH (the 0xB9 of the training pattern) over the SPI of
       A and of TRANSFER over that of B, writes of the queue settings, and
       two ignored acknowledgements (acknowledgement off, then a sequence
       number not yet sent).
     - register map
     - see the run table
   * - ``pps_events``
     - Built with a PPS period of 10,000 cycles (below), PPS_WINDOW 400.
       The testbench drives the ``pps`` pin so that frame control sees 15
       rising edges in the cycles the case gives, and checks each cycle.
       The second pulse relocks less than half a period after a predicted
       mark. TIME_SET (1,000) takes effect at the next pulse, and one pulse
       falls in the first cycle of a dump. One second is missed. A pulse in
       the window is followed by a second edge 300 cycles later, pulses at
       both window bounds are accepted and one in mid-second is rejected.
       Eight seconds are then missed, so the time is lost, and two pulses
       relock it more than half a period after a predicted mark. Every
       record is compared with the model, timestamp and flags included,
       and TIME_STATUS is read nine times against the model's pulse log.
     - R12 (P12), Q3
     - see the run table
   * - ``late_ack_after_reset``
     - The host acknowledges every record of two case dumps, clears
       DUMP_ENABLE and resets the whole image (RESET bit 4) after the end
       of a record. RUN_NUMBER is read by the backdoor in the first system
       cycle after the reset and must differ, and the queue pointers,
       ACK_REJECTED and QUEUE_CONTROL must read their reset values. The
       host then sets short dumps again and restarts the signal domain.
       Record 0 of the new run must carry the new run number, dump 0, time
       0 s and 0 cycles with both time flags, generation 0 and no drops.
       Once QUEUE_SEND is 1, the host acknowledges record 0 of the old run,
       which must be answered as done, ignored and counted, and then record
       0 of the new run, which QUEUE_ACK must take.
     - R6 (P6), R5 (first access after a system reset)
     - see the run table
   * - ``queue_reset_mid_drain``
     - Acknowledgements enabled and records of 4,080 stitched words, which
       take longer to send than a dump lasts, so a backlog stays in the
       queue. Once the three case records have been compared at the record
       FIFO and as datagrams, the host stops acknowledging and resets the
       whole image (RESET bit 4) after the end of a record, with
       DUMP_ENABLE still set. In the last cycle before the reset the queue
       must hold unsent records and its sender must be busy. W must read 0
       in the first system cycle after the reset, and S and A must read 0
       once the Ethernet domain has left reset. The
       host then sets the image up again, and the run after the reset is a
       second case with a model run of its own (two dumps of 1,000 stitched
       words after a two-dump lead), compared at the record FIFO and as
       datagrams from sequence 0 under the new run number. Once QUEUE_SEND
       is past it, the host's acknowledgement of the last record it received
       in the old run arrives, which must be answered as done, counted in
       ACK_REJECTED and leave QUEUE_ACK unchanged.
     - R6 (P6), R5 (system reset in mid-traffic, first access after it)
     - see the run table
   * - ``reset_alone_status``
     - Built with the short PPS period. Eight case dumps of 1,000 stitched
       words, compared at the record FIFO and as datagrams. The time locks,
       one pulse is rejected in mid-second and one second is missed. Eight
       more seconds are then missed and the time is lost, so the pulse
       missed and pulse rejected crossings end the case with a set toggle.
       TIME_STATUS is read four times against the model's pulse log. After
       the compared records the Ethernet, capture A, capture B and signal
       domains are reset alone (Resets alone, below).
     - R5 (resets alone, first access after each)
     - see the run table
   * - ``records_after_abandon``
     - The flash model on the pins, with a page program of 0.78 ms, so the
       count word of the boot sequence is still being programmed when the
       signal reset starts the timeline, and the records wait at the queue
       input. Measurement mode with four chosen bins in each subband from
       the start (records of 184 words), so lead dumps 0 and 1 pass the
       record FIFO whole and case dump 2 must be abandoned with one abort
       entry at the first frame of dump 4. FLASH_STATUS bit 2 must read
       clear after dump 4 has begun and set before dump 5 begins. Dumps 3
       to 10 are compared with the model, in which dump 2 is abandoned, at
       the record FIFO and as datagrams, word 13 of dump 3 must read 1 and
       ABORTED 1. Every other case keeps the flash model deselected and
       MISO low.
     - P1 (abandoned record), Q4 (records held until the load count is
       valid)
     - see the run table
   * - ``chop_phases``
     - Chopper mode with a settling time of 1,500 cycles and 4,080-channel
       records. The phase changes three times about 40 frames apart (two
       and a half dumps), then four times 9 frames apart, and a pulse of
       800 cycles puts an edge inside the settling time of the one before.
       Every record against the model, with no capture fault flag; each
       expected record read by the release 1.0 header parser of the model
       (16,384 bytes, 4,080 channels from byte 64, every release 1.0 field
       as the current parser reads it). CHOP_STATUS read four times (edge
       count, level, an edge inside the settling time, a dump with no frame
       integrated, each sticky bit cleared by the read before).
     - C1, C2, C4
     - see Chopper cases
   * - ``chop_edge_sweep``
     - Dumps of 40 frames, settling time 300, each ended by an edge decided
       at one of 25 offsets from the start of the dump's 16th frame:
       -100, -75, -50, -25 and -1 (the last 100 cycles of the frame
       before), 0 and 1, 59 to 61, 70, 80, 90, 100, 104 to 107 (around the
       amendment limit of ``CHOP_EARLY``), 300, 1,000, and 85 to 89, which
       put the first new-phase sample at the FFT input from two cycles
       before to two after the frame boundary. The case fails unless it saw
       that sample one cycle before, at and after a boundary in each
       subband.
     - C4, C5
     - see Chopper cases
   * - ``chop_dump_ends``
     - Dumps of 24 frames, settling time 500: an edge in the fourth frame of
       a dump (held to the minimum of 16), an edge 50 cycles into the last
       frame of a dump that ends by its length, glitches of 99 and 100
       cycles at the synchronizer output, chopper mode turned off in
       mid-dump and an edge while it is off, the mode turned on in mid-dump
       with a settling time of 3,000 that reaches into the next dump's first
       frame, the settling time changed to 200 in mid-dump, and CHOP_CONTROL
       written by the backdoor 30, 14 and 12 cycles before three dump
       boundaries (inverted level, mode off, mode on). CHOP_STATUS read
       three times.
     - C3, C7
     - see Chopper cases
   * - ``chop_faults``
     - Dumps of 24 frames, settling time 400, idle limit 32. Lane 5 of B
       held low from sample 517 of a frame in which an edge is decided 800
       cycles in, an edge during the realignment of B that follows, and an
       edge during a REALIGN of A. Flagged ranges against the alignment
       bounds, and word 10 of every record with the flag of the faulted
       subband alone.
     - C2
     - see Chopper cases
   * - ``chop_signal_reset``
     - The pin toggles every 1,500 cycles from the setup on. A first signal
       reset starts the image in chopper mode (settling time 700) and about
       12 frames later the signal reset that starts the timeline comes, the
       pin held high through it. CHOP_STATUS must show edges before it and
       read zero in the first system cycle after ``rst_sig_sys`` is
       released. The first dump is blanked whole for the edge decided 106
       cycles after the release, and CHOP_STATUS is read three times after
       it.
     - R5 (a signal reset alone with the chopper)
     - see Chopper cases
   * - ``chop_queue_fill``
     - ``queue_fill`` in chopper mode: dumps of 24 frames, each ended by an
       edge in its 20th frame, settling time 300, on the four-slot build
       with the link down from power-up. The held records drain in order
       once the link returns, and later records are dropped and counted.
     - C6, R1
     - see Chopper cases

At ``2e779f8`` ``lane_fault_mid_frame`` failed on the idle rule. Lane 5 of B is held low
from cycle 52,741. The sample before it ends in 0, so every stuck sample is
idle, and the model faults the 33rd (cycle 52,773). The image sets
``sample_fault_b`` from cycle 52,774, one word later. In ``capture_core``
the idle flag was registered from the count of the word stage and reached
the FIFO with the following word. The case passes since ``ce5df32``.

Resets alone
~~~~~~~~~~~~

Every domain that RESET resets alone is run in mid-traffic, and a register
access is made by the backdoor in the first system cycle after its reset
ends, with its outcome checked.

=============  ================================  ==================================================
Reset          Reset in mid-traffic              Access in the first cycle after it
=============  ================================  ==================================================
signal         ``reset_alone_status``, after     TIME_STATUS read, 0 (``reset_alone_status``).
               the compared records, in          TIME_SET in the first cycle after STATUS bit 8,
               mid-dump and clear of a readout   at the start of the timeline
                                                 (``time_set_after_reset``). Coefficient write
                                                 (register file testbench).
capture A, B   ``domain_resets`` with records    OFFSET write, taken (``domain_resets``). REALIGN,
               compared, ``reset_alone_status``  refused exactly when ``cap_up`` is low as the
                                                 register file decides (``reset_alone_status``).
Ethernet       ``domain_resets``,                ID read (``domain_resets``). TX_UNDERRUNS read, 1
               ``reset_alone_status`` (between   (``reset_alone_status``).
               datagrams)
system         not in mid-traffic.               RUN_NUMBER read, changed
               ``late_ack_after_reset`` after    (``late_ack_after_reset``). Boot testbench
               its records with DUMP_ENABLE      (``update_system_reset``).
               clear, queue unit testbench in
               mid-drain
=============  ================================  ==================================================

``reset_alone_status`` reads twelve registers before and after each reset
and compares each with its expected value: STATUS, TIME_STATUS,
COEF_GENERATION, COEF_STATUS, ALIGN_x_STATUS and ALIGN_x_COUNTS of both
subbands, TX_UNDERRUNS, DROPPED, ABORTED and REWINDS. The alignment and
failed-attempt counts are taken as read after the case, with every other
field fixed, and each capture reset then adds one capture fault, one
alignment and the cause ``clock lost or capture side down``. No transmit
underrun occurs in normal operation, so one event is put into the source
toggle of the underrun crossing by a force of one ``clk_eth_tx`` cycle, and
TX_UNDERRUNS must read 1 from then on. Before the Ethernet reset and the
signal reset the testbench checks that the toggles those resets clear (underrun,
pulse missed, pulse rejected) are set, because a receiving side left out of
the reset shows only then. The level fault crossings are not prepared, and
their toggles were clear at the signal reset in the runs so far. That
crossing is run with a set toggle in the capture unit testbench.

The PHY model keeps its link through ``phy_reset_n``, so the image sees no
link loss after an Ethernet reset and does not send again a record whose
datagram the reset cut. The RESET write therefore follows a delivered
record, and the case fails if the reset cuts a frame. The signal reset
follows the end of a record by about 4,100 cycles, in mid-dump, because a
reset in a readout would leave a record cut short at the record FIFO, which
the record checker rejects. After the signal reset the records and the FFT
input samples are no longer compared, and the datagram checker allows the
dump number to go back once. Two records of the new timeline must arrive as
datagrams before the last status read. This part of the testbench probes
units inside the core, which the flattened netlist does not have, so the
copy for the netlist smoke test (``tb/gate/wrapper.py``) replaces it by the
``TB_NETLIST`` branch, in which the case fails.

Fault bounds
~~~~~~~~~~~~

``TB_JOBS=3 tb/top/run.sh lane_fault_mid_frame realign_across_boundary
domain_resets`` at ``005c7c4`` passed all three cases in one run each, and
again with the same figures at ``abd1b91``. Each
measured time runs from the trigger to the first good sample, on the
timeline, against the bound of the capture chapter with the tap moves of the
attempt. No attempt failed.

=============================  ==============  ========  =====  ==============
Case                           Trigger         Measured  Moves  Bound
=============================  ==============  ========  =====  ==============
``lane_fault_mid_frame``       B stuck lane,   12,305    740    12,076 to
                               cycle 52,773                     12,934
``realign_across_boundary``    A REALIGN,      12,105    653    11,868 to
                               cycle 47,221                     12,740
``domain_resets``              A capture       11,926    576    11,688 to
                               reset, 41,376                    12,564
``domain_resets``              B capture       12,154    671    11,916 to
                               reset, 57,760                    12,792
=============================  ==============  ========  =====  ==============

The REALIGN flagged its first sample 21 cycles after the pulse (bound 12 to
30), and each capture reset one cycle after its request (bound 1 to 4). The
frames flagged were 51 to 63 of B, 46 to 57 of A, 40 to 52 of A and 56 to 68
of B. All are frames that the bounds require, except frame 52 of the A reset,
which they allow. The measured times lie 229 to 238 samples above the lower
bound and 629 to 638 below the upper. Earlier runs
of the learned expectation, at ``2e779f8`` and before, flagged about 1,500
samples fewer on the same cases. Their tap moves were not recorded, so the
difference was not examined.

Fault window
~~~~~~~~~~~~

``TB_JOBS=2 tb/top/run.sh lane_stop_sweep lane_fault_mid_frame
realign_across_boundary domain_resets`` at ``c206eb0`` passed all four
cases (88, 65, 59 and 71 s of simulation, two at a time, with the
testbench already built). In ``lane_stop_sweep`` every stop was flagged
exactly where the idle rule of the model flags it, 65 samples after the stop
at a limit of 64 and 1,025 samples after it at 1,024, so each stop passed
the most wrong words that its limit allows. The wrong words lay in one frame
for the stops 80 samples before a frame's end, on its end and 3 samples
after it at a limit of 64, and in two frames for the others. The realignments took 12,300 to 12,303
samples in A (653 tap moves) and 12,510 to 12,513 in B (740), against
bounds of 12,156 to 13,015 and 12,365 to 13,224. ``stops.txt`` of the
case lists every stop.

=============================================  =================================================
Run                                            Result
=============================================  =================================================
RTL of ``784bb9b`` (no fault window), case of  fails, first in record 0: integrated frames 5
``c206eb0``                                    in place of 4 in both subbands, then the write
                                               of 1,025 to ``LANE_IDLE_LIMIT`` accepted
``FAULT_WINDOW`` of 1,036 in place of 1,040    fails in record 4 only: integrated frames of B
(``tb/top/plant.sh``, at ``c206eb0``)          4 in place of 3, because the flag on the last
                                               sample of frame 109's window (cycle 113,679)
                                               no longer takes that frame
``FAULT_WINDOW`` of 1,024 (by hand, at         stopped by frame control's simulation check
``6c96b51``)                                   (an amendment of a token that had left the
                                               queue), because frame control takes only a
                                               window that ends inside the frame after next
=============================================  =================================================

A stop before a frame's end is flagged at most 1,024 samples past that end,
so the frame is taken by any window of 1,025 samples or more. The 15
samples of margin are reached only by stops in the first 15 samples of the
next frame, whose flags take the frame before although it holds no wrong
word. The stops 14 and 15 samples after a frame's end at a limit of 1,024
flag the last sample of its window and the sample after it, and so check
the window's length exactly.

Filling the 2,048 slots of the image would take about 2,048 dumps, far
beyond a simulation. ``ffts_top`` therefore has the parameter
``QUEUE_SLOTS`` (2,048 in the image), passed through ``ffts_core`` and
``queue_unit`` to ``dump_queue``. It sets both the space check and the ring,
because the slot of a pointer is its value masked to ``QUEUE_SLOTS - 1``, so
it must be a power of two. The run script builds the testbench a second
time with ``TB_QUEUE_SLOTS`` of 4 (``build/tb/obj_fill``) for
``queue_fill`` and ``queue_fill_measurement``, and a case written for another
depth stops at once on that
build (plusarg ``+queue_slots``). The full ring of 2,048 slots, and its wrap,
are filled in the queue unit testbench (``queue_full_link_down``, then
``queue_sequence_after_drop`` and ``queue_full_at_record_start``), which
prints ``FAIL ring_wrap`` at the end of its full run unless W passed 2,048.
That check failed as it must with the limit raised to 204,800 in a copy of
the testbench, and ``make unit-queue`` passes at ``5923523`` (160 s).

==================  ==========================================================
Item                Use of ``QUEUE_SLOTS``
==================  ==========================================================
``dump_queue.sv``   space check ``used < QUEUE_SLOTS``, and the slot of W
                    and of the record being sent (SDRAM address and length
                    table) masked to ``QUEUE_SLOTS - 1``. The length table
                    keeps 2,048 entries.
``queue_unit.sv``   passed to ``dump_queue``
``ffts_core.sv``    passed to ``queue_unit``
``ffts_top.sv``     passed to ``ffts_core``
``tb_top.sv``       ``TB_QUEUE_SLOTS``, and a check that every SDRAM request
                    of the queue falls in a slot below ``QUEUE_SLOTS``
==================  ==========================================================

Locking to the PPS input takes two pulses one period apart, 10\ :sup:`8`
signal cycles in the image. ``ffts_top`` therefore has the parameter
``PPS_PERIOD``, passed through ``ffts_core`` to ``frame_ctrl``, and the run
script builds the testbench once more with ``TB_PPS_PERIOD`` of 10,000
(``build/tb/obj_pps``) for ``pps_events``. A case written for another
period stops at once on a build (plusarg ``+pps_period``). The pin is
raised two signal cycles before the cycle of the pulse, because of the
input synchronizer, and held for 64 cycles. The generator takes the
expected TIME_STATUS of each read from the model's pulse log, and refuses a
read that lies within 3,000 cycles before a miss, a rejection, a loss or a
relock.

The model timeline ends at a system reset, so in ``late_ack_after_reset``
the FFT input samples and the record FIFO are no longer compared after it,
and the datagram checker starts again from sequence 0 of the new run. The
records of the new run are compared only in the words listed above.

``queue_reset_mid_drain`` compares the run after its system reset with a
second model run. The generator writes that run as a case of its own into
``build/tb/queue_reset_mid_drain/after_reset/`` and passes its plusargs to
the first with the prefix ``after_`` (``+after_lead_frames`` and so on).
After the reset the testbench loads the setup, expected records and
converter streams from that folder, clears the record, sample and datagram
checkers and the counters that the reset clears (drops, aborts, rejected
acknowledgements), and runs the setup, lead and case part again. The
converters send the lead stream meanwhile, so the sample index is learned
again on the new timeline. The coefficient banks keep their contents
through a system reset (interface chapter, Coefficients), so the
second run starts from the same preload and swaps in set 1 with
generation 1 in its lead, as the first did.

``queue_fill_measurement`` runs on the four-slot build. It holds four
dumps, and the full queue of 2,048 slots is filled only in the queue unit
testbench. One dump per slot depends on the readout making one record per
dump, which does not depend on the depth of the queue.

``queue_fill`` runs with ``+drops_allowed``. The datagram checker takes the
drop count of word 12 from the records missing between two delivered dumps,
so the run does not depend on when the image sees the link return. The case
then checks DROPPED against the drops that the records carry and the
sequence numbers, which must stay consecutive across the drops.

Chopper cases
~~~~~~~~~~~~~

A chopper case gives the chopper as the cycles in which the synchronizer
output must change (``chop.hex``), and the model takes the same cycles.
``tb/top/chop_checks.sv`` drives ``chopper_phase`` for a change planned in
cycle ``s`` in cycle ``s - 2``, at an offset of 0.7 to 9.3 ns after the
clock edge drawn for each change, and fails any change of the synchronizer
output (``core.chop_sig``) away from its planned cycle. Only a pin that is
high at the release of the signal reset may change it in cycle 1 or 2. The
testbench applies the filter rule of the chopper chapter to the plan
itself, so a glitch that the filter rejects is not an edge for the checks
below.

The sample side is checked apart from the model. The converter model takes
sample ``i`` on the rising reference edge at ``10 i + 5`` ns, 3 ns before
its word starts on the lanes, or ``p`` cycles earlier for a pipeline
latency ``p``, and ``p`` runs over the chapter's assumed 0 to 8 cycles.
Every good sample at an FFT input of the case is classed by the converter
sample that it carries, known from the stream offset learned in the lead,
against the pin times of the edges: of one level for every ``p`` or of both,
and its distance from the first sample taken after the last edge with
``p = 0``. A frame of a chopper-mode dump holds a sample of a change, the
other phase or a settling time when it holds samples of both levels for
some ``p``, samples of another level than the dump's recorded phase (word
10 bit 14 with the dump's inverted level), or a sample less than the
settling time plus 8 after the first of its phase. The frame's accumulate
enable is taken from its token at each integrator, the ``f``-th token after
the signal reset being frame ``f``. Such a frame that is integrated fails
the case, on the tests that need no record as soon as its token arrives,
and on the phase when the case ends. The first and last bits of the tokens
must also fall where the model's dumps start and end, and a case with edges
fails if no integrated frame was checked or no frame was found affected.

For every edge of the case the testbench takes the FFT input cycle of the
first sample taken after the pin edge, and the time from the pin edge to
that cycle must lie within the chapter's ``L`` of 0 to 45 cycles for ``p``
of 0 and of 8.

With edges the dumps differ in length, so the generator takes each dump's
first frame and length from the model (``dumps.hex``). The lead records are
those of dumps that start before the first case frame, and the case dumps
are those from there on that end within the case.

A CHOP_CONTROL write that the crossing can bring to either side of a dump
boundary (action kind 10, a write by the backdoor in a given cycle) gets two
model records for the dump from that boundary, one with the new word and
one with the word before, which must differ in word 10. The record checkers
take the one whose word 10 the image's record carries, and the rest of the
record must equal it. The testbench also sees the word reach frame control
(``core.sig_settings``) and fails a dump that takes a word which arrived
after the first cycle of its first frame, or keeps the word before when the
new one arrived 16 cycles or more ahead of it.

A setup may reset the signal domain twice. The first reset starts the image
with the case's settings, a wait lets it run, and the second reset starts
the timeline of the case. A register named with that reset must read other
than the given value before it and the given value by the backdoor in the
first system cycle after ``rst_sig_sys`` is released.

CHOP_STATUS is read through the register protocol at the cycles that a case
gives. The expected value is the model's for the read anywhere in the 3,000
cycles after its action and the read before it anywhere in its own 3,000
cycles, and the generator refuses a read whose window meets a status event.

``TB_JOBS=3 tb/top/run.sh all`` at ``d2883f9`` (frame control of
``3d1fcec``, register file and readout of ``a108b63``, the model with the
fault window) passed all 25 cases in 27.9 minutes with its three builds, on
a machine shared with other runs, and ``flow/expect_results.py`` passed it.
The chopper cases:

=======================  ========  ======================================================
Case                     Time (s)  Result
=======================  ========  ======================================================
``chop_phases``          140       passes, 11 records, four CHOP_STATUS reads, 226
                                   integrated frames checked, 120 affected
``chop_edge_sweep``      277       passes, 25 records, the first new-phase sample 2, 1
                                   and 0 cycles before and 1 and 2 after a boundary in
                                   both subbands, 706 integrated frames checked, 80
                                   affected
``chop_dump_ends``       168       passes, 10 records, CHOP_CONTROL at frame control 17
                                   and 1 cycles before a boundary (taken) and 1 after
                                   one (not taken), 268 integrated frames checked, 36
                                   affected
``chop_faults``          80        passes, 4 records: the dump of the lane fault flags
                                   B alone (18 frames of A and 17 of B integrated of
                                   19), the dump of the edge in B's realignment flags B
                                   alone and integrates 4 frames of A, the dump of A's
                                   realignment flags A alone
``chop_signal_reset``    82        passes, CHOP_STATUS 0x00060000 before the reset and
                                   0 in the first system cycle after it, 4 records
``chop_queue_fill``      197       passes, 4 records held, W ends at 9, 7 case records
                                   as datagrams in order, 13 at the record FIFO
=======================  ========  ======================================================

The same list at ``15477ac``, before the model had the fault window, failed
``chop_faults``, ``lane_fault_mid_frame``, ``realign_across_boundary`` and
``domain_resets``: the image took the frame before each first faulted
sample out of integration and the model did not, and nothing else differed.

Every edge of these runs and of ``full_rates`` reached the FFT input 19.1 to
19.8 cycles after its pin change with ``p = 0`` (27.1 to 27.8 with
``p = 8``), 17 cycles after the synchronizer change. ``TB_JOBS=2 tb/top/plant.sh`` caught all six of its planted faults in 38
minutes, the first on the tree of ``d2883f9`` and the later ones with the
checks of ``a8ab695``, which only drop unused code. The one that skips the amendment of the previous frame's token
failed ``chop_edge_sweep`` with ``frame 126 of dump 7 integrated by A:
samples of both phases for some pipeline latency``, for the edge decided in
the first cycle of frame 127, before the record errors of that dump.

CI time
~~~~~~~

Wall times of each case on one core, on a machine shared with other
simulations and place-and-route runs. The CI set was run from an export of
commit ``f74dcc7`` (``git archive``) with ``TB_JOBS=2 tb/top/run.sh``, and
the release cases with the binary and case files of the same run, one case
at a time, except where another commit is named.

=============================  ========  ===========  =========================
Case                           Time (s)  Commit       Result
=============================  ========  ===========  =========================
``checker_selftest``           21        ``f74dcc7``  passes
``normal_dumps``               281       ``f74dcc7``  passes, 5 records as
                                                      datagrams
``clipped_offset``             91        ``f74dcc7``  passes
``coefficient_swap``           111       ``f74dcc7``  passes
``lane_fault_mid_frame``       244       ``f74dcc7``  passes, learned
``lane_fault_mid_frame``       179       ``005c7c4``  passes, three at a time
``lane_stop_sweep``            88        ``c206eb0``  passes, two at a time, about
                                                      25 s more to write the case
``queue_link_pulled``          217       ``f74dcc7``  passes
``queue_rewind_mid_drain``     399       ``f74dcc7``  passes, one rewind, record
                                                      4 restarts after 6 of 16
                                                      fragments
``domain_resets``              265       ``ce5df32``  passes, learned
``domain_resets``              209       ``005c7c4``  passes, three at a time
``realign_across_boundary``    233       ``ce5df32``  passes, learned
``realign_across_boundary``    181       ``005c7c4``  passes, three at a time
``realign_phase_step``         61        ``614dc8d``  passes, three at a time,
                                                      stream moved by -1
``front_door_load``            729       ``f74dcc7``  passes, datagrams checked
                                                      as they arrive
``queue_fill``                 417       ``707605c``  passes, 4 records held, 9
                                                      dropped, W ends at 7
``queue_go_back_n``            235       ``707605c``  passes, 21 datagrams
                                                      discarded, one rewind
``phy_100_mbps``               416       ``707605c``  passes, 2 records held at
                                                      100 Mb/s, one rewind
``time_set_after_reset``       143       ``707605c``  passes, value pending 4
                                                      cycles after the reset
``measurement_mode``           1,319     ``6abbd15``  passes with 32 load dumps,
                                                      load ended 16 cycles
                                                      before its deadline
``measurement_mode``           1,099     ``b71941c``  passes with 36 load dumps,
                                                      time includes the case
                                                      generation
``register_blocks``            157       ``1d26e8d``  passes, in the coverage run
                                                      of the release set, three
                                                      cases at a time
``pps_events``                 295       ``ac410bd``  passes, 15 pulses in their
                                                      cycles, 14 records, nine
                                                      TIME_STATUS reads
``late_ack_after_reset``       237       ``ac410bd``  passes, RUN_NUMBER 2 after
                                                      1, first record flags
                                                      0x3C, late
                                                      acknowledgement counted
``phy_100_mbps``               137       ``8f72001``  passes, 1 datagram built
                                                      after ETH_STATUS read no
                                                      link
``queue_fill_measurement``     190       ``8f72001``  passes, 4 records held, 2
                                                      dropped, W ends at 10
``queue_reset_mid_drain``      220       ``8f72001``  passes, reset with 9
                                                      records unsent, record 4
                                                      of the old run ignored
``reset_alone_status``         194       ``873ecca``  passes, 8 records, 72
                                                      datagrams, both REALIGN
                                                      writes taken with the
                                                      capture side up
``records_after_abandon``      119       ``e5feb14``  passes, dump 2 abandoned
                                                      after 138 words, bit 2
                                                      set by cycle 73,978, 8
                                                      records as datagrams
=============================  ========  ===========  =========================

The rows of ``pps_events`` and ``late_ack_after_reset`` are one run of
``TB_JOBS=1 tb/top/run.sh pps_events late_ack_after_reset``, both builds
included, one case at a time. The row of ``reset_alone_status`` is one run
of ``TB_JOBS=1 tb/top/run.sh reset_alone_status domain_resets``, which took
11 min 19 s with both builds, ``domain_resets`` 71 s. The case simulates
about 3 ms and runs on the build with the short PPS period.

The row of ``records_after_abandon`` is one run of ``TB_JOBS=3
tb/top/run.sh checker_selftest normal_dumps records_after_abandon``, which
took 12 min 27 s with the build, ``normal_dumps`` 150 s.

The rows at ``8f72001`` are one run of ``TB_JOBS=2 tb/top/run.sh
phy_100_mbps queue_reset_mid_drain queue_fill_measurement``, which took
11 min 46 s with the main and four-slot builds (6 min 14 s side by side)
under a load average of about 11. At ``5d3048f`` the same three cases passed
with ``TB_JOBS=3`` in 150, 231 and 203 s.

The five cases above were run with ``TB_JOBS=2 tb/top/run.sh`` (one run of
the first four, ``measurement_mode`` alone, at ``b71941c`` by hand with the
binary of the run at ``707605c``) on the machine under a load
average of about 25, so their times are not comparable with the rows
before them. ``queue_fill`` needs its own build with four slots, which the
script makes alongside the main build.

The CI set with ``queue_fill``, ``queue_go_back_n`` and
``time_set_after_reset`` added (nine cases) took 900 s with ``TB_JOBS=4
tb/top/run.sh`` at ``531164c``, both builds included, under a load average
of about 10. All nine passed. Case times of that run:

=============================  ========
Case                           Time (s)
=============================  ========
``checker_selftest``           27
``normal_dumps``               316
``lane_fault_mid_frame``       264
``coefficient_swap``           132
``clipped_offset``             106
``queue_link_pulled``          340
``queue_fill``                 379
``queue_go_back_n``            257
``time_set_after_reset``       119
=============================  ========

At ``ce5df32`` the held-queue check of ``queue_link_pulled`` read W just
after the end entry of a sixth record had passed the record FIFO and before
the record was committed (W reads 5, 6 records). The check now reads W again
whenever an end entry passed during the read or less than 10 us before it.

The CI set took 12 min 25 s with ``TB_JOBS=2`` at ``f74dcc7``, of which
2 min 17 s were the build. ``normal_dumps`` now simulates 2.4 ms in place of
1.15 ms, because it waits for the image's first PHY poll at about 1.05 ms
and then for five records of 16 datagrams, about 270 us each.
``queue_link_pulled`` waits for the second poll at about 2.15 ms. On four
cores (``TB_JOBS=4``, as ``make top-short`` runs it) the set is bounded by
the build and the longest of ``normal_dumps``, ``queue_link_pulled`` and the
two runs of ``lane_fault_mid_frame``, about 5 min after the build. That
figure is estimated from the times above and was not measured. At
``005c7c4`` ``lane_fault_mid_frame`` runs once against the alignment
bounds, where it ran twice before. ``TB_JOBS=3 tb/top/run.sh ci`` then took
10 min 11 s with the testbench already built, 34 s of it writing the cases,
on a machine loaded by other runs (``normal_dumps`` 426 s). Side by side,
the generator wrote the five cases in 39 s, against 20 s with the learned
expectation, because ``lane_fault_mid_frame`` needs five model runs.
``realign_across_boundary``, ``domain_resets``, ``front_door_load`` and
``queue_rewind_mid_drain`` are left to the release set (``tb/top/run.sh
all``). ``front_door_load`` checks the datagrams that arrive but does not
wait for its own records, because its 608-frame lead leaves a backlog of
lead records in the queue.

Not covered yet: a reset of the signal domain and of the whole image while
case records are still being made (both restart the model timeline and need
a second model run, so ``reset_alone_status`` resets the signal domain only
after its compared records), and the lost DCO (the injector exists).
``late_ack_after_reset`` and ``queue_reset_mid_drain`` reset the whole image
only after their compared records, the second with a backlog in the queue.
PPS pulses are sent only on
the build with the short period, so the image's own period of 10\ :sup:`8`
cycles is not exercised at the top level. Every link change costs up to
1.1 ms of simulated time at the image's poll interval.

Full-length rates
-----------------

``full_rates`` runs the image with its own ``MIN_DUMP_FRAMES`` at the
shortest dump that DUMP_FRAMES allows, 196 frames (2.007 ms), with records
of 4,080 stitched words that fill their 16 KiB slots. Both subbands carry
two tones and noise. The lead is two dumps on the ideal coefficients, which
the backdoor places in both sets of every bank. From frame 8 of the first
case dump the host writes the derived coefficients of subband A, all 16,384
words of its shadow set, in burst writes through the register protocol,
and then COEF_SWAP with generation 2. The swap takes effect at the start of
the third case dump, and two dumps follow on the new set. Every record is
compared with the model at the record FIFO and as datagrams, and every bank
word at the end, as in the other cases.

Built with ``tb/top/run.sh --rates``, the testbench also contains the rate
probes of ``tb/top/rate_probes.sv``. They read the signals below over the
case dumps and report their figures in ``RATE`` lines before the result.

=========================  ==========================  ================================================
Figure                     Probe                       Fails on
=========================  ==========================  ================================================
channels per frame         ``corr_first`` and          a frame that is not exactly 1,024 cycles long,
                           ``corr_addr`` of each       a frame start away from address 0, an address
                           subband                     missing or repeated within a frame
readout time               ``readout.desc_ready``,     a readout longer than ``1,024 D - 6`` cycles
                           ``record_abandoned``        (budget chapter, Readout against the dump
                                                       length), an abandoned record
record headers             record FIFO read side       a record other than 4,096 words, frames
                                                       integrated (words 8 and 9) other than the dump
                                                       length or, in chopper mode, unequal, word 12
                                                       or 13 not zero, a dump number skipped, an
                                                       abort entry, a case dump of another length
queue and SDRAM            ``dump_queue.used``,        DROPPED or ABORTED of the queue not zero
                           ``sdram_ctrl.state``, the
                           refresh command
datagrams                  received dump datagrams,    other than 16 dump datagrams received within a
                           ``rgmii_tx_ctl``            case dump, full datagrams on the wire other
                                                       than the dump datagrams received
=========================  ==========================  ================================================

The case runs in chopper mode with a settling time of 2,000 cycles, and
the phase changes at two arbitrary cycles of the case, 8/25 and 39/50 of the
way through it (case frames 250 and 611 at 196-frame dumps). The dump length
is the minimum, so an edge blanks the rest of its dump and no dump is
shorter, and the rate figures are taken as without the chopper. A
chopper-mode record must integrate the same number of frames in both
subbands, and the sample-side check of the chopper cases applies.

Dump 0 starts at the signal reset that opens the timeline, and its first
frames are flagged, so its frames integrated are reported and not checked.
The SDRAM is counted busy in every cycle that its controller is not idle,
including activation, precharge and refresh. The line share counts each
full datagram as 1,094 bytes with its preamble, plus the 12-byte gap.

``make release-rates`` runs the case at 196 frames and then
``tb/top/rate_plant.sh``, which holds the correction's output address for a
cycle whenever a coefficient write is taken and must fail ``full_rates``
(32-frame dumps) on a correction gap.

At ``5db3088`` the case passed in 1,508 s (full-length rate record). Every
correction frame of both subbands gave 2,048 channels in 1,024 cycles. The
readout took 7,130 to 7,137 cycles per record (7,094 in the budget),
the queue held at most one record, the SDRAM was busy in 9.02 % of the
cycles, 16 dump datagrams left in every dump (8.8 MB/s, 7.05 % of the line),
and every record integrated 196 frames with none dropped or abandoned. The
queue stayed almost empty, and the drain of a backlog is timed by
``full_drain`` (below).

In the release run at ``da83745`` (``make release-rates``, 2,454 s) the
case passed with the same figures, except a readout of 7,134 cycles per
record over 4 records. Each subband gave 783 whole frames of 2,048 channels
in 1,024 cycles with no gap, 64 dump datagrams left in 4 dumps (16 per
dump, 7,972 per second), and the planted gap was caught (release record).
The release runs at ``93288c8`` and ``2246e27`` (2,025 s) gave the same
figures, and the planted gap was caught in both.

With the chopper, ``TB_BUILD=build/rates TB_DUMP_FRAMES=196 TB_JOBS=1
TB_TIMEOUT=14400 tb/top/run.sh --rates full_rates`` at ``d2883f9`` passed in
716 s (768 s at ``15477ac``, before the model had the fault window) with the
figures of release 1.0: 783 whole
frames of 2,048 channels in 1,024 cycles per subband with no gap, a readout
of 7,134 to 7,141 cycles per record, the queue at one record at most, the
SDRAM busy in 9.02 % of the cycles, 64 dump datagrams in 4 dumps (16 per
dump, 7,972 per second, 7.05 % of the line), 6 records with none dropped or
abandoned. Dumps 3 and 5, which hold the edges, integrated 54 and 22 of 196
frames in both subbands, and the sample-side check passed 936 integrated
frames. ``tb/top/rate_plant.sh`` at ``15477ac``, whose RTL is that of
``d2883f9``, caught the planted gap (``rate: correction A gap, address 126
again``).

Drain of a full queue
~~~~~~~~~~~~~~~~~~~~~

``full_drain`` fills the queue with full records while the link is down
from power-up, then restores the link and times the drain. It runs on a
build of its own (``tb/top/run.sh --drain``) with ``MIN_DUMP_FRAMES`` of 9,
the shortest dump whose full records the SDRAM takes as fast as they come
(budget chapter, Readout against the dump length), so that 256 records are
held after 23.7 ms of simulated time in place of 0.51 s at 196-frame dumps.
Two case dumps are compared with the model as usual. After the case stream the converters send every core at 0 or -1 for
256 samples each (``+quiet_after_stream``), a valid input with few lane
edges, because the lane edges take most of the simulation time.

Once the queue holds 256 records (``DRAIN_HELD`` of ``tb/top/cases.py``),
the testbench writes DUMP_FRAMES of 196 by the backdoor, waits two dumps
and restores the link. Acknowledgement is enabled, the host acknowledges
every record in order and reads QUEUE_SEND and QUEUE_ACK every 100 us
through the register protocol. The probes of ``tb/top/drain_probes.sv``
time the next 32 records (``DRAIN_WINDOW``, 512 datagrams) at the first
byte of each full dump datagram on the wire, and report in ``RATE`` lines
the records held, the readout times with the link down and while
draining, the average and longest time per datagram, the sender's cycles in
its states, the records unsent at both ends of the window and the register
traffic. They fail the case on an abandoned record, a readout while draining
longer than the bank allows, a drop and a missing 196-frame record.

``make release-drain`` runs the case and then ``tb/top/check_drain.py``,
which fails on a missing or changed ``RATE`` line, a case that did not pass,
fewer records held or timed than the case sets, more than 15.8 us per
datagram (budget chapter, Ethernet bandwidth), a backlog that ran out within
the window, no register traffic, and a readout longer than the bank allows.
The target runs the judge a second time with the 10.4 us per datagram that
the budget once gave, and fails unless the judge fails it.

At ``c5368cd`` the target passed in 1,016 s from an empty build folder
(full-length drain record). The queue held 258 records when the link returned, and 512
datagrams took 15.643 us each on average, 19.2 us at most, while 4 records
of 196-frame dumps were read out in 10,270 to 10,637 cycles. The judge
failed the run on 10.4 us.

Running
-------

The tests need Verilator 5, Python 3.11 and NumPy, and run from the
repository root::

    tb/top/run.sh                  # CI set
    tb/top/run.sh all              # release set, every case
    tb/top/run.sh --front-door normal_dumps
    tb/top/run.sh --coverage all   # with line coverage of the RTL
    TB_DUMP_FRAMES=196 tb/top/run.sh --rates full_rates
    TB_DUMP_FRAMES=9 tb/top/run.sh --drain full_drain
    tb/top/run.sh --plant checker_selftest:4200
    tb/top/run.sh --plant checker_selftest:lanes
    tb/top/run.sh --plant normal_dumps:bank

The CI set is ``checker_selftest``, ``normal_dumps``,
``lane_fault_mid_frame``, ``coefficient_swap``, ``clipped_offset`` and
``queue_link_pulled``. The
script builds the testbench into ``build/tb/obj``, and a second time with
four queue slots into ``build/tb/obj_fill`` when ``queue_fill`` or
``queue_fill_measurement`` is asked for,
writes every case in one generator run, and runs ``TB_JOBS`` cases at a time
(2 by default). The script prints a ``RESULT`` line and the wall time of each case,
then ``N passed, N failed``, and exits non-zero on any failed case. The
release set is judged against ``tests/known_failures.tsv`` as in ``make
top-short``.
``TB_TIMEOUT`` (seconds, 3,600 by default) bounds each simulation in wall
time on top of the watchdog.

``--coverage`` builds with ``--coverage-line`` and writes
``build/tb/coverage.txt`` with the line coverage of each RTL file and of
all of them, merged over the cases of the run. The coverage data of earlier
runs in the folder is deleted first. The release target is 90 % of the RTL
lines. In the release run at ``2246e27`` (``make release-top``, all 18
cases passed, none listed as a known failure) the testbench covered 5,655
of 5,810 lines (97.3 %). The least covered files were ``flash_boot.sv``
(84.5 %), ``reg_slice.sv`` (85.0 %), ``eth_rx_proc.sv`` (86.0 %),
``eth_mac_tx.sv`` (89.0 %) and ``queue_unit.sv`` (91.7 %). In the release
run at ``da83745`` (16 passed, the two then listed failures failed) it
covered 5,579 of 5,737 lines (97.2 %) with the same least covered files. In
the release run at ``805d869``
(16 passed) it covered 5,244 of 5,404 lines (97.0 %), and the least
covered files were ``flash_boot.sv`` (82.8 %), ``eth_rx_proc.sv``
(85.5 %), ``eth_mac_tx.sv`` (89.0 %), ``queue_unit.sv`` (89.1 %) and
``flash_ctrl.sv`` (89.8 %). The flash files are covered by the top-level
cases alone, with the flash MISO tied low, and not by the boot testbench.

``TB_JOBS=3 tb/top/run.sh --coverage all`` at commit ``1d26e8d`` (the RTL of
``cfa52c3``) covered 4,695 of 4,939 lines (95.1 %), with eleven cases passed
and ``queue_fill`` not runnable. The same run without the coverage of
``register_blocks`` gives the 4,647 lines (94.1 %) of the earlier run at
``9b237fe``, so the register block case adds the lines below.

=====================  ===================  ===================
File                   without the case     with the case
=====================  ===================  ===================
``capture_regs.sv``    54 of 79 (68.4 %)    79 of 79 (100 %)
``queue_regs.sv``      33 of 49 (67.3 %)    48 of 49 (98.0 %)
``dump_queue.sv``      218 of 241 (90.5 %)  222 of 241 (92.1 %)
``reg_decode.sv``      44 of 46 (95.7 %)    45 of 46 (97.8 %)
=====================  ===================  ===================

The line of ``queue_regs.sv`` left is the empty default of its write
decode, which no access reaches because a write to any other address is
refused first. The lowest files are now ``eth_header_writer.sv`` (77 %),
``eth_mac_rx.sv`` (79 %), ``dump_stitch.sv`` (81 %) and ``eth_rx_proc.sv``
(83 %). No case acknowledges a record that it has received. The coverage of
``checker_selftest`` is not counted. At ``1d26e8d`` each case with faults
counted the second run of its learned expectation only, which no longer
exists. The figure is that of the top-level testbench alone. The unit
testbenches are not merged into it, because the release target is the
coverage of the testbench that runs the image against the model.

The plusarg ``+lose_datagram=N`` makes the PHY model lose the dump frame
with index ``N`` (from 0) on its way to the host, to check the reassembly.

``--plant CASE:WORD`` flips bit 0 of one expected record word before the
run, ``--plant CASE:lanes`` flips bit 7 of lane 3 of subband A in the lane
monitor's expectation, and ``--plant CASE:bank`` flips bit 0 of the first
compared word of subband A in ``final_a.hex``. The checker must then fail
the case and print the word, bit or bank address.

``tb/top/plant.sh`` plants faults in a copy of the RTL or the model and
fails unless each one fails its case with the expected message. It builds
its own testbench for every plant, so it runs in ``make release-gate`` and
not in CI. The first plant took about 8 minutes, and each PPS plant adds
the build with the short period and a run of about 5 minutes. Each of the
four landing plants adds a build and one case, 4 to 6 minutes on three
cores. The whole script was not run after they were added. The settle
plant and the landing plants were run from copies of it that hold them
alone, and each was caught.

Its fifth plant resets the receiving side of the pulse missed crossing
with ``rst_sys`` alone, as the level fault crossing of the capture unit was
reset before its fix. ``reset_alone_status`` then fails with ``reset 0:
first read of 00000110 gave 00000002 with error 0, expected 00000000``. With
``TB_JOBS=1`` the script caught all five plants in 43 min, on the sources
of ``32b3fd9`` and ``873ecca``, which differ only in the netlist block of
the testbench. The same fault in the underrun crossing (``rst_sys`` in
place of ``link_reset``) was planted once by hand in a copy and failed the
case with ``reset 3: first read of 0000075c gave 00000002 with error 0,
expected 00000001``. The unchanged RTL passes the case, because every
toggle crossing of the image already resets both sides from one source
(clocks chapter, Resets of toggle crossings).

Each check was seen to fail once on a planted fault. The last three rows were
planted by hand in a copy of the testbench or of the case files and then
removed, or by ``tb/top/plant.sh`` at ``d42bfc2``.

===================================  ===================================================
Plant                                First error of the run
===================================  ===================================================
``--plant checker_selftest:4200``    record 1 word 104: expected 4702eb01 tag 0, got
                                     4702eb00 tag 0
``--plant checker_selftest:lanes``   subband A lane 3 bit 7: 0, model lane stream has 1
``--plant normal_dumps:bank``        subband A half 0 core 0 set 0 address 0: bank
                                     holds 100000000, model 100000001
timeline count held at 1 in reset    fft_first is 1 at cycle 1 of the timeline
(``checker_selftest``)
``coefficient_swap`` group moved     burst to 0011e960 ended at cycle 50299, after its
2,048 cycles later, seven records    deadline 49088, and case stream used up with 4 of
expected                             7 records compared
``SETTLE_CYCLES`` of ``adc_align``   subband B: lane fault at cycle 52773, aligned after
1,024 in place of 256                13841 samples, bound 12076 to 12934, then frame 65
(``lane_fault_mid_frame``)           flagged outside the bounds
===================================  ===================================================

The landing checks were planted with the four landing plants of
``tb/top/plant.sh`` at ``0ad39e8``, run from copies of the script that hold
them alone, on the RTL and testbench of ``614dc8d``. Each run failed with
the error below and no other, except the twelve-word plant, whose run went
on to fail the samples and records after the landing.

===================================  ===================================================
Plant                                First error of the run
===================================  ===================================================
every word written two words late    subband A: landing at cycle 59532 with a latency of
after the second FLUSH, with the     208026 ps, the landings span 19960 ps, above the
fault bit of its own cycle           window of 16000 ps (and no model record of dumps 3
(``realign_across_boundary``)        and 4 at stream offset -2)
the same, twelve words late          subband A: the good samples from cycle 59532 match
                                     no stream offset within 8 of 0
a landing never taken when one       subband A: landing at cycle 59532 undecided after
offset is left (testbench)           64 samples
``PHASE_STEP_PS`` of 2,000 in        subband A: no landing moved the stream
``cases.py``
(``realign_phase_step``)
===================================  ===================================================

A first plant, a read side that starts at level 10 after a FLUSH, moved
the landing of ``realign_across_boundary`` by one group only (latency
198,026 ps against 188,026 ps without it), which the rule allows, and the
case passed. Two more words take 16 or 24 ns to arrive, and the start moves
to one of the next ``clk_sig`` edges, so a change of the start level is not
a move of two groups.

The datagram and SDRAM checks were planted the same way, with the testbench
of commit ``801c03d`` unless the table names another, each run by hand from case files written by
``tb/top/cases.py`` and then altered as the table says.

===================================  ===================================================
Plant                                Errors of the run
===================================  ===================================================
``--plant normal_dumps:4200``        record 1 word 104: expected 4702eb01 tag 0, got
                                     4702eb00 tag 0, and datagram record 3 (dump 3)
                                     word 104 with the same values
``+host_port=40002`` in the          datagram 1: UDP ports 7001 to 40001, and the same
plusargs of ``normal_dumps``         for every datagram
``+lose_datagram=37`` (the PHY       datagram 38: IP identification 38, expected 37,
model loses dump frame 37)           fragment 6 of 16 of record 2, expected fragment 5
                                     of 16, and 2 of 3 records received as datagrams
``T_POWER`` of 110 us on the SDRAM   sdram_model: command during the power-up wait
model (copy of ``tb_top.sv``,        (four times), then 4 SDRAM timing or protocol
``checker_selftest``)                errors
``+link_start=1`` in the plusargs    ETH_STATUS 38000003: link up while the PHY reports
of ``queue_link_pulled`` (commit     none, and W reads 5 with the link down, 6 records
``ce5df32``)                         passed the record FIFO
space check of ``dump_queue``        W reads 6 with a full queue of 4 slots, DROPPED 0
always true (copy of the RTL,        and DROPS_PENDING 0, 2 records did not fit
``queue_fill``, commit ``6abbd15``)
write slot of ``dump_queue`` not     SDRAM request to 008000, beyond the 4 slots of the
masked (copy of the RTL,             queue, then datagram 20: record 4 carries dump 0
``queue_fill``, commit ``6abbd15``)  after dump 3 (read from the ring's slot 0)
link mode 1 in place of 2 in the     ETH_STATUS 38000000 with the PHY at 100 Mb/s, and
action of ``phy_100_mbps`` (commit   a request sent at 100 Mb/s was answered
``6abbd15``)
ACK_TIMEOUT of 10,000,000 in the     watchdog: 4 of 4 records compared, and 1 of 4
setup of ``queue_go_back_n``         records received as datagrams (no rewind, the host
(commit ``6abbd15``)                 discards every datagram after the loss)
TIME_SET value XOR 1 at the source   TIME_SET of 1234567 never reached frame control
of its handshake (copy of
``regfile.sv``,
``time_set_after_reset``, commit
``707605c``)
===================================  ===================================================

The last plant first passed at commit ``801c03d``, because the testbench read
ETH_STATUS before the poll had decided. The check now waits 15 us after the
fourth read of the poll.

The register block actions were planted together in one run, with the
testbench of commit ``1d26e8d`` and the case files of ``register_blocks``
altered by hand as the table says. Each plant gave its own error.

===================================  ===================================================
Plant in ``actions.hex``             Error of the run
===================================  ===================================================
ALIGN_A_STATUS expected as 2         read of 00000608 gave 00010003 (error 0), expected
                                     00000002 under mask 0000fe0f
refused read moved from 0x0634 to    read of 00000630 answered with 00004c41, expected a
ALIGN_A_LANE8                        refusal
USER_PATTERN_HIGH expected as 0xB8   SPI read of converter register 1a gave b9, expected
                                     b8
first ignored acknowledgement sent   ACK_REJECTED reads 2, 1 acknowledgements were to be
as a plain write of ACK_SEQUENCE     ignored
===================================  ===================================================

The faults that ``tb/top/plant.sh`` plants for the PPS and late
acknowledgement cases were each run by hand at ``ac410bd``, in a copy of the
tree with the one change, with only the build that the case needs and the
case files of the passing run. ``plant.sh`` itself was not run with them.

===================================  ===================================================
Plant                                First errors of the run
===================================  ===================================================
relock rounding of the model's       record 13 word 5: expected 000003f9 tag 0, got
``PpsTimer`` truncated               000003fa tag 0
(``pps_events``)
late window bound of ``frame_ctrl``  read of 00000110 gave 00000007 (error 0), expected
one cycle early (``pps_events``)     00000005, then record 6 word 6: expected 00002294
                                     tag 0, got 00002424 tag 0
run check of ``dump_queue`` always   ACK_REJECTED reads 0 after the late
true (``late_ack_after_reset``)      acknowledgement, QUEUE_ACK reads 1 after the late
                                     acknowledgement
===================================  ===================================================

The last three plants of ``tb/top/plant.sh`` belong to
``queue_fill_measurement``, ``queue_reset_mid_drain`` and ``phy_100_mbps``.
They were run at ``5d3048f`` by a copy of the script holding only these
three (``TB_JOBS=2``, each plant with its own build), which took 28 min
under a load average of about 12, and each was caught. They add that time
to ``make release-gate``. ``plant.sh`` as a whole was not run with them.

===================================  ===================================================
Plant                                First errors of the run
===================================  ===================================================
record type of ``dump_stitch`` 0 in  record of dump 0 at the record FIFO has word 1
measurement records                  01000a80, not a measurement record
(``queue_fill_measurement``)
W and S of ``dump_queue`` kept       W reads 14 (error 0) in the first cycle after the
through a reset                      system reset, queue pointer 00000814 reads 5 after
(``queue_reset_mid_drain``)          the system reset, then datagram 95: sequence 5,
                                     expected 0
sends of ``dump_queue`` started      3 datagrams built after ETH_STATUS read no link,
without the link (``phy_100_mbps``)  49 datagrams received 40 us after ETH_STATUS read
                                     no link, the image built 50
===================================  ===================================================

The other new checks of these cases were each seen to fail once in a copy
of the tree, run by hand with ``tb/top/run.sh`` or with the binary and case
files of a passing run, and then removed. The testbench was that of
``5d3048f``, except for the last row (``8f72001``).

===================================  ===================================================
Change in the copy                   Errors of the run
===================================  ===================================================
testbench expects each dump number   record of dump 1 follows dump 0 at the record FIFO
two above the one before, and slot   (and at every later record), slot record 0 carries
record ``i`` to carry dump           dump 0 with word 1 01010a80, expected a measurement
``i + 1``                            record of dump 0 (and records 1 to 3)
(``queue_fill_measurement``)
testbench expects one record more    3 of 3 records received as datagrams before the
as datagrams before the reset,       system reset, system reset with 9 records unsent
1,000 unsent records at it and a     and the sender in state 5, not in mid-drain, run
late sequence 1,000 higher, and the  number 40010000 unchanged by the system reset,
reset count of ``regfile`` is never  QUEUE_SEND reads 22 in the new run, never past
advanced                             1004
(``queue_reset_mid_drain``)
run check of ``dump_queue`` always   ACK_REJECTED reads 0 after the late
true (``queue_reset_mid_drain``)     acknowledgement, QUEUE_ACK reads 5 after the late
                                     acknowledgement, 0 before it
bit 0 of word 104 of the expected    record 0 word 104: expected 469b3801 tag 0, got
records after the reset flipped      469b3800 tag 0, and datagram record 2 (dump 2)
(``after_reset/expect.hex`` of       word 104 with the same values
``queue_reset_mid_drain``)
===================================  ===================================================

The first run of ``late_ack_after_reset`` failed with four ``refresh late``
errors of the SDRAM model after the system reset, because the controller
starts the SDRAM again from its power-up wait. The testbench now suspends
that check from the reset to the next mode register load, as the queue unit
testbench does, and the model's limit on the time without refresh around a
re-initialization still applies.

The first run of ``register_blocks`` read 0xFF for USER_PATTERN_HIGH. The
converter model drove only the first data bit of a read and held it for the
other seven, because it took the address from a shift register that kept
moving. A read of TEST_MODE (0x00) could not show this. The model now reads
the instruction at its place in the shift register, and the read gives
0xB9.

Simulation rate
~~~~~~~~~~~~~~~

Almost all of the simulation time goes into Verilator's scheduler and not
into the design. A ``perf`` profile of ``normal_dumps`` put about 40 % in
the evaluation of the active-region triggers and 30 % in the coroutine and
delay scheduling, and under 3 % in the clocked logic. Each timed event of
the lane, DCO and primitive models is a scheduler pass. Per signal cycle
the converters alone give about 150 of them: 45 lane bit slots and up to
45 delay-line outputs per converter at distinct skews, and the DCO edges
with their hold checks 60 ps later.

The table gives the rate of the same run for each build: ``normal_dumps``
written by ``tb/top/cases.py normal_dumps --dump-frames 16``, the signal
cycles from 16,384 to 81,920 on one core of the shared machine, testbench
sources of commit ``fbd14df`` and ``TB_MIN_DUMP_FRAMES`` of 8.

================================================  =====================
Build                                             Signal cycles per s
================================================  =====================
Verilator defaults (C++ ``-Os``), every lane      620
bit slot a wakeup (``adc_model`` of ``db7f9c6``)
``-O3 --x-assign fast --x-initial fast``, lane    850
wakeups on a change only
as above, ``-CFLAGS -O2`` (the build of           1,090
``run.sh``)
as above, ``-CFLAGS -O3``                         1,087
as above with ``-CFLAGS -O2 --threads 2``         948
================================================  =====================

Two threads run slower than one, because the work of each pass is too
small to share, so the script runs cases in parallel (``TB_JOBS``) instead.
``--no-sched-zero-delay`` stopped at once with a zero delay executed at run
time in the primitive models. The 1 ps resolution stays, because the DCO
phases and wander, the oscillator and PHY periods and the delay taps are
not multiples of any coarser step, so a coarser precision would move edges
against each other. In Verilator the cost is per event and not per
resolution step, so the resolution alone gains nothing.

Boot testbench
--------------

The boot testbench (``tb/boot/tb_boot.sv``) surrounds ``ffts_top`` with the
PHY and SDRAM models of the top-level testbench and a behavioural model of
the configuration flash (``tb/models/spi_flash_model.sv``). It is built
twice, with ``GOLDEN`` 0 and 1. The converters are left silent (DCO and
lanes low), because no boot case needs samples and their lane models would
take most of the simulation time. Bitstreams are not simulated. A Python
runner (``tb/boot/boot.py``) plays the configuration loader: it decides
which image the device runs after each power-up or PROGRAMN pulse, starts
the matching build from the flash contents that the previous load left and
checks what the load changed. Each load is therefore one simulation, and a
case is a chain of them.

Flash model
~~~~~~~~~~~

The model is a 128 Mbit SPI NOR part of the assumed kind (JEDEC ID EF 40
18). It takes the commands below in SPI mode 0, samples on the rising edge
and drives MISO 7 ns after the falling edge (tCLQV of the I/O timing
chapter). Its SCLK input is the USRMCLK output delayed by 8 ns, the middle
of the assumed USRMCLK delay.

==========================  ===========================================================
Command                     Behaviour
==========================  ===========================================================
read 0x03, fast read 0x0B   from any address, wrapping at the end of the flash
page program 0x02           clears bits only, wraps within its 256-byte page, needs WEL
erase 0x20, 0x52, 0xD8,     4 KiB, 32 KiB, 64 KiB and whole flash, needs WEL
0xC7, 0x60
read status 0x05, 0x35      status register 1 (WIP, WEL, BP2 to BP0, TB, SEC, SRP) and 2
write status 0x01, 0x31     needs WEL, block protection of the upper or lower part
write enable and disable    WEL set and cleared, also cleared at the end of every
0x06, 0x04                  program, erase and status write
JEDEC ID 0x9F, ID 0x90,     identification, power-down and reset
0xAB, 0xB9, 0x66, 0x99
==========================  ===========================================================

A program or erase without WEL, or on a protected block, is ignored.
Erase, program and status-write times are the part's typical times divided
by ``TIME_DIVISOR`` (1,000): page program 400 ns, 4 KiB erase 45 us, 64 KiB
erase 150 us, status write 10 us. WIP is set for that time.

The model counts a protocol error, which fails the load, for: SCLK high
when chip select falls (not mode 0), chip select high for less than 10 ns
after a read or 50 ns after a write command, a clock period below 7.5 ns
(20 ns for read 0x03), MOSI changing less than 2 ns before or 3 ns after a
rising edge, a rising edge less than 3 ns after chip select falls, HOLD# or
WP# low at a command, any command but a status read while WIP is set, an
unknown command, a program or erase whose chip select rises inside a byte,
and a page program without data. Chip select that rises less than 3 ns
after a rising edge (tCHSH) fails a write, erase or status write, and is
only noted for a read, which the flash drops whether or not it took the
last bit.

A power loss is planted with ``+flash_cut_operation=N`` and
``+flash_cut_percent=P``: operation ``N`` (programs, erases and status
writes counted from 1 in the load) stops after ``P`` % of its time. The
part done is the first ``P`` % of its bytes, rounded down, in program or
erase order: an erase clears from its lowest address up, and a program
takes the bytes sent from its start column. The rest keeps its old
contents. The model then signals the loss and the load ends.

The self-test of the model (``tb/boot/flash_model_tb.sv``) drives it alone.
It checks the commands, WIP and WEL, the page wrap, block protection, a
save and a load, and a cut erase, and it makes eleven of the protocol
errors above (a read while busy, an unknown command, mode 3 at chip select,
chip select high for 20 ns after a write, chip select inside a byte, read
0x03 at 100 MHz, MOSI 1 ns before an edge, an edge 1 ns after chip select,
tCHSH of 1 ns on write enable, HOLD# low, a program without data). It
passes only when the model flags each of them once. The hold after a rising
edge, WP# low and the clock period of commands other than 0x03 are not
planted.

Contents are loaded from and saved to a text file that holds only the
pages that are not erased, each as ``@address`` followed by its 256 bytes
in hex, behind a ``#status`` line with the protection bits and a ``#busy``
line when WIP was set.

Loader model
~~~~~~~~~~~~

Each image area holds a 16-byte stand-in: the kind (``0x474F4C44`` golden,
``0x5052494D`` primary), the next-pattern address, a version and a check
word, the CRC-32 of the first 12 bytes. A damaged image is one whose check
word is wrong. The jump sector holds ``0x03`` and the golden copy's address
at 0xFFFF00. The loader follows the device behaviour table of the boot
chapter:

- a power-up loads the image at address 0,
- a PROGRAMN pulse loads the next-pattern address of the running image, as
  the stand-in gave it when that image was loaded,
- a load that fails reads the jump command and loads the image it names,
  and if that fails too the device stays unconfigured, which fails the
  case.

A load that ends with ``reload_n`` low is followed by a PROGRAMN load, and a
load that ends otherwise (end of its script, power loss) by a power-up.

Loads and checks
~~~~~~~~~~~~~~~~

Each load runs a host script of register accesses through the PHY model,
polls, waits and expected events (a reload, a power loss, a system reset
followed by a backdoor access in the first system cycle after it). The
testbench fails the load on a read value, a refusal that the script does
not expect or an access it expects refused that is taken, a reload outside
an expected one, ``reload_n`` released within 2 us of going low, a reload
with the flash busy or selected, any flash protocol error, a flash command
that the command table of the boot chapter (SPI access) does not list, a
program or erase that the flash ignored, any SDRAM model error, and no end
within 8 ms. The refresh check of the SDRAM model is
suspended from the start of a system reset until the controller loads the
mode register again. After each load the runner checks the image the
loader started against the case, the counter sector against the sector
before plus the word that the boot chapter's rules add, the mark state
against the Boot sequence table, and the golden area, jump sector and
unused area against the contents the case started with. The cases and
their results are listed in the boot chapter (Test plan).

``tb/boot/reference.py`` runs the same scripts on a Python model of the
sequence and of the flash block, written from the boot and interface
chapters, in place of the simulation (``python3 tb/boot/boot.py
--reference``, a few seconds without a build). All fourteen cases pass on
it, so the expectations of each case agree with that reading of the
specification before any simulation.

Running
~~~~~~~

``make boot`` (``tb/boot/run.sh``) builds the flash model self-test and the
two images, one after the other on ``BOOT_JOBS`` threads (3), runs the
self-test (commands, protocol errors, save and load, power cut) and then
every case, three at a time. At commit ``bd9f989`` (flash RTL of
``0c448be``) it took 3 min 56 s, of which about 3 min were the builds on
the shared machine, and every case passed:

=========================  ==========  =========================
Case                       Loads       Time (s)
=========================  ==========  =========================
``first_start``            3           10
``damaged_primary``        3           12
``primary_rewritten``      3           14
``two_loads``              2           3
``torn_count_word``        1           2
``counter_full``           2           7
``golden_write_refused``   1           5
``command_while_busy``     1           5
``primary_no_lock``        4           17
``update_system_reset``    2           7
``reset_during_sequence``  4           9
``update_power_loss``      2           5
``mark_power_loss``        3           4
``count_power_loss``       2           2
=========================  ==========  =========================

The same fourteen cases passed at ``534feb5`` with the flash RTL of
``f694959``. A load simulates 50 to 570 us. At commit ``c67d439``, with the two builds
side by side, a subset of four cases took 4 min 42 s, above the three
minutes that CI allows it, so the boot cases run in the release set only.

At ``504fbf2`` ``update_power_loss``, ``mark_power_loss`` and
``count_power_loss`` failed with "script ended, power expected": the step
that waits for the power loss now polls every 10 ns, and the script could
reach its end in the cycle of the loss, before the process that ends the
load on it. A load that ends in the cycle of a power loss now ends as a
power loss.

``make boot-plant`` (``tb/boot/plant.sh``) plants five faults and fails
unless each makes at least one case fail. At commit ``bd9f989`` (flash RTL
of ``0c448be``) all five were caught, in 12 min:

========================================  ==============================================
Plant                                     First error
========================================  ==============================================
loader: PROGRAMN loads address 0          ``first_start`` run 2: image at 000000 loaded,
(``--plant reload_from_zero``)            expected 400000, and seven other cases
flash model: an erase changes nothing     ``first_start`` run 3: 00000980 reads 00000000,
(``--plant erase_none``)                  expected ffffffff, and five other cases
testbench: read status 0x05 left out of   ``first_start`` run 1: 3 flash commands 05, which
the command table                         the boot chapter's command table does not list,
(``--plant command_table``)               and every other case
``flash_ctrl``: host writes allowed       ``golden_write_refused``: write of 00000002 to
from 0x000000                             00000904 accepted, must be refused
``flash_boot``: a torn word counted as    ``torn_count_word``: 00000014 reads 0000000b,
distance 1                                expected 0000000c, and ``count_power_loss``
========================================  ==============================================

Not covered by the boot testbench: the status poll time-out of the boot
chapter (SPI access), which needs 2\ :sup:`29` ``clk_sys`` cycles (5.4 s,
about a day of simulation at the rate of these loads) and no parameter of
the image shortens it, a power loss during the erase of a full
counter sector (the rule of the flash model leaves the counter words out of
address order, for which the boot chapter does not state the search
result), records held at the queue input until the load count is valid,
and the real configuration timing of the device. The device behaviour that
the loader model follows is marked assumed or taken from an experiment in
the boot chapter, and has not been seen on a board.
