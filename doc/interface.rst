Interface
=========

The host controls the image with the register protocol on UDP port 7000 and
receives every dump record as a series of datagrams from UDP port 7001. On
the board side the image has the converter lanes and controls, the two
reference clocks, the PPS input, the Ethernet PHY, the SDRAM and the
configuration flash. This chapter specifies what is seen at these ports, in
the registers and in the packets. Where another chapter already defines a
format in full, this chapter names it and adds only what is seen from
outside.

All multi-byte fields on the network and in records are big-endian.
Registers are 32 bits wide at byte addresses that are multiples of 4. Bits
that a table does not name are written as zero and read as zero.

Ports
-----

Every port of ``ffts_top`` is listed below. Balls and differential pairs are
given in the chapter on the pin and bank plan. LVDS inputs use the on-chip
100-ohm termination. Every LVCMOS33 output has 8 mA drive unless a 4 mA
drive is noted.

Converters and reference clocks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=================  =====  =====  ========  ====  ===============================
Port               Dir    Width  Standard  Bank  Carries
=================  =====  =====  ========  ====  ===============================
clk_ref            in     1      LVDS      6     100 MHz sample-clock reference,
                                                 input of the signal PLL
clk_osc            in     1      LVCMOS33  0     25 MHz local oscillator, input
                                                 of the system PLL
adc_a_dco          in     1      LVDS      6     converter A data clock, 250 MHz
adc_a_frame        in     1      LVDS      6     converter A frame lane
adc_a_lane         in     8      LVDS      6     converter A data lanes,
                                                 500 Mb/s each
adc_b_dco          in     1      LVDS      3     converter B data clock
adc_b_frame        in     1      LVDS      3     converter B frame lane
adc_b_lane         in     8      LVDS      3     converter B data lanes
adc_a_sclk         out    1      LVCMOS33  7     converter A SPI clock, 10 MHz
adc_a_cs_n         out    1      LVCMOS33  7     converter A SPI chip select
adc_a_sdi          out    1      LVCMOS33  7     converter A SPI data to the
                                                 converter
adc_a_sdo          in     1      LVCMOS33  7     converter A SPI data from the
                                                 converter, pull-up
adc_a_pdwn         out    1      LVCMOS33  7     converter A power-down, driven
                                                 low
adc_b_sclk         out    1      LVCMOS33  2     as adc_a_sclk, converter B
adc_b_cs_n         out    1      LVCMOS33  2     as adc_a_cs_n
adc_b_sdi          out    1      LVCMOS33  2     as adc_a_sdi
adc_b_sdo          in     1      LVCMOS33  2     as adc_a_sdo, pull-up
adc_b_pdwn         out    1      LVCMOS33  2     as adc_a_pdwn
=================  =====  =====  ========  ====  ===============================

Lane format, frame pattern and training word are those of the chapter on
signal path arithmetic. The converter SPI frames are those of the capture
chapter (Converter registers). Both power-down outputs are held low, so the
converters run whenever the image is loaded.

Timing inputs and status
~~~~~~~~~~~~~~~~~~~~~~~~

=================  =====  =====  ========  ====  ===============================
Port               Dir    Width  Standard  Bank  Carries
=================  =====  =====  ========  ====  ===============================
pps                in     1      LVCMOS33  7     pulse per second, rising edge,
                                                 pull-down
chopper_phase      in     1      LVCMOS33  7     chopper phase, level,
                                                 pull-down
led                out    4      LVCMOS33  2     status lights, active high
=================  =====  =====  ========  ====  ===============================

The PPS input passes a two-flop synchronizer in ``clk_sig``, so a pulse must
be high for at least two signal clock cycles (20 ns) to be seen. The lights
show:

===  =============================================================
LED  Lit while
===  =============================================================
0    both PLLs are locked
1    both subbands are aligned
2    the Ethernet link is up at 1,000 Mb/s
3    the time is locked to the PPS input
===  =============================================================

Ethernet PHY
~~~~~~~~~~~~

=================  =====  =====  ========  ====  ===============================
Port               Dir    Width  Standard  Bank  Carries
=================  =====  =====  ========  ====  ===============================
rgmii_rxc          in     1      LVCMOS33  0     RGMII receive clock, 125 MHz,
                                                 delayed inside the PHY
rgmii_rx_ctl       in     1      LVCMOS33  0     RGMII receive control
rgmii_rxd          in     4      LVCMOS33  0     RGMII receive data
rgmii_txc          out    1      LVCMOS33  0     RGMII transmit clock, 90
                                                 degrees after the data
rgmii_tx_ctl       out    1      LVCMOS33  0     RGMII transmit control
rgmii_txd          out    4      LVCMOS33  0     RGMII transmit data
mdc                out    1      LVCMOS33  0     management clock, 2.5 MHz,
                                                 4 mA
mdio               inout  1      LVCMOS33  0     management data, pull-up, 4 mA
phy_reset_n        out    1      LVCMOS33  0     PHY reset, low for 10.5 ms
                                                 from a system or Ethernet
                                                 reset, 4 mA
=================  =====  =====  ========  ====  ===============================

The RGMII outputs have fast slew. Their timing budget, with its assumed
figures, is in the Ethernet chapter (RGMII timing budget). The PHY must
have its receive clock delay on and its transmit clock delay off.

SDRAM and configuration flash
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=================  =====  =====  ========  ====  ===============================
Port               Dir    Width  Standard  Bank  Carries
=================  =====  =====  ========  ====  ===============================
sdram_clk          out    1      LVCMOS33  1     SDRAM clock, 100 MHz
sdram_cke          out    1      LVCMOS33  1     clock enable
sdram_cs_n         out    1      LVCMOS33  1     chip select
sdram_ras_n        out    1      LVCMOS33  1     row address strobe
sdram_cas_n        out    1      LVCMOS33  1     column address strobe
sdram_we_n         out    1      LVCMOS33  1     write enable
sdram_dqm          out    2      LVCMOS33  1     byte masks
sdram_ba           out    2      LVCMOS33  1     bank address
sdram_a            out    13     LVCMOS33  1     row and column address
sdram_dq           inout  16     LVCMOS33  1     data
flash_cs_n         out    1      LVCMOS33  8     flash chip select
flash_mosi         out    1      LVCMOS33  8     flash data in
flash_miso         in     1      LVCMOS33  8     flash data out, pull-up
flash_wp_n         out    1      LVCMOS33  8     flash write protect, held high
flash_hold_n       out    1      LVCMOS33  8     flash hold, held high
reload_n           out    1      LVCMOS33  8     reload request to PROGRAMN,
                                                 open drain, 4 mA
=================  =====  =====  ========  ====  ===============================

The SDRAM outputs have fast slew. The flash clock is the dedicated
configuration clock pin, which has no user I/O cell and is driven through
USRMCLK. ``reload_n`` is either driven low or released, and the board pulls
it up and wires it to PROGRAMN (boot chapter).

Register access
---------------

A register protocol request (chapter on Ethernet, Register protocol) is
carried out by the register bridge as a sequence of single bus accesses in
``clk_sys``. The register decoder registers each access, passes it to one
target by its address and registers the answer. A target may hold an access
for any number of cycles, and the bus has no time-out.

==========================  ====================  ======================================
Address                     Block                 Target
==========================  ====================  ======================================
0x0000_0000 - 0x0000_05FC   control and settings  register file
0x0000_0600 - 0x0000_06FC   converter SPI and     SPI masters and alignment sequencers
                            alignment             (capture chapter, Registers)
0x0000_0700 - 0x0000_07FC   Ethernet              Ethernet unit (Ethernet chapter,
                                                  Registers)
0x0000_0800 - 0x0000_08FC   dump queue            dump queue
0x0000_0900 - 0x0000_09FC   flash access          flash controller (boot chapter)
0x0000_0A00 - 0x0000_FFFC   none                  register file
0x0010_0000 - 0x0011_FFFC   coefficients          register file
any other address           none                  decoder
==========================  ====================  ======================================

An access is refused (``reg_error``, answer status 1) when:

- its address is outside the ranges above (the decoder answers one cycle
  after it registered the access),
- it writes a read-only register or reads a write-only range,
- its address names no register of its block,
- its value is outside the range given for the register,
- or a rule of the register (RESET, REALIGN, TIME_SET, coefficient writes,
  COEF_SWAP, SPI_x_CONTROL) refuses it at that time.

A refused write changes nothing. Reads of the write-only registers (RESET,
REALIGN, TIME_SET, COEF_SWAP and SPI_x_CONTROL) are not refused and return
zero.

Control and settings
--------------------

These registers are held in the register file in ``clk_sys``. A system reset
returns them to the values below. A reset of any other domain leaves them
unchanged.

=============  ==================  ====  ============  ===========================================
Address        Name                Mode  Reset         Content
=============  ==================  ====  ============  ===========================================
0x0000         ID                  RO    0x53464654    fixed
0x0004         VERSION             RO    0x00000100    bits 30:0 image version, bit 31 set in the
                                                       golden image
0x0008         STATUS              RO                  bit 0 aligned A, 1 aligned B, 2 link up,
                                                       3 time locked, 4 swap pending A, 5 swap
                                                       pending B, 6 signal PLL locked, 7 system
                                                       PLL locked, 8 signal domain ready, 9
                                                       capture A up, 10 capture B up
0x000C         RESET               WO                  bit 0 signal domain, 1 capture A, 2 capture
                                                       B, 3 Ethernet, 4 whole image
0x0010         RUN_NUMBER          RO                  load count [31:16], system resets since
                                                       the load [15:0]
0x0014         LOAD_COUNT          RO    0             image loads counted in flash [15:0], 0 until
                                                       FLASH_STATUS bit 2 is set
0x0018         REALIGN             WO                  bit 0 subband A, bit 1 subband B
0x0100         DUMP_FRAMES         RW    977           frames per dump, 196 to 976,563
0x0104         MEAS_ENABLE         RW    0             bit 0 measurement mode
0x0108         TIME_SET            WO                  second count for the next accepted pulse
0x010C         PPS_WINDOW          RW    10,000        half-width of the PPS window in signal
                                                       clock cycles
0x0110         TIME_STATUS         RC    0             bit 0 time locked, bit 1 pulse missed,
                                                       bit 2 pulse rejected
0x0120         STITCH_LENGTH       RW    4,080         words in the stitched spectrum, 0 to 4,080
0x0124         STITCH_CROSSOVER    RW    2,040         first stitched index taken from subband B,
                                                       0 to 4,080
0x0128         STITCH_B_OFFSET     RW    2,040         stitched index of subband B's index 0,
                                                       bits 15:0
0x012C         STITCH_ORDER        RW    0             bit 0 subband A reversed, bit 1 subband B
                                                       reversed
0x0130         GAIN_A              RW    0x00010000    exponent [31:24] signed, mantissa [16:0]
                                                       with bit 16 set
0x0134         GAIN_B              RW    0x00010000    as GAIN_A
0x0140-0x014C  OFFSET_A[0..3]      RW    0             core offset, bits 9:0 signed, read back
                                                       sign-extended
0x0150-0x015C  OFFSET_B[0..3]      RW    0             as OFFSET_A
0x0160         LANE_IDLE_LIMIT     RW    1,024         samples without a transition before a
                                                       data lane is faulted, 0 to 1,024, 0 turns
                                                       the check off
0x0170         CHOP_CONTROL        RW    0             bit 0 chopper mode, bit 1 inverted level,
                                                       settling time [31:4], bits 3:2 read 0
0x0174         CHOP_STATUS         RC    0             bit 0 filtered level, bit 1 edge in
                                                       settling time, bit 2 dump with no frame
                                                       integrated, edge count [31:16]
0x0180         COEF_SWAP           WO                  bit 0 subband A, bit 1 subband B,
                                                       generation [31:16]
0x0184         COEF_GENERATION     RO    0             generation of the set in use, A [31:16],
                                                       B [15:0]
0x0188         COEF_STATUS         RO    0             bit 0 swap pending A, bit 1 swap pending B
0x0190         MEAS_BIN_COUNT      RW    0             chosen bins, A [6:0] and B [22:16], each
                                                       0 to 64
0x0200-0x02FC  MEAS_BINS_A[0..63]  RW    0             core bin of each slot, 0 to 512
0x0300-0x03FC  MEAS_BINS_B[0..63]  RW    0             as MEAS_BINS_A
=============  ==================  ====  ============  ===========================================

RC means read-only with bits 1 and 2 cleared by the read. A write of a value
outside the stated range of DUMP_FRAMES, STITCH_LENGTH, STITCH_CROSSOVER,
LANE_IDLE_LIMIT, MEAS_BIN_COUNT or MEAS_BINS is refused. The upper limit of
LANE_IDLE_LIMIT keeps a stopped lane's unflagged words inside the fault window
of frame control (readout chapter, Fault window). A GAIN write with bit 16
clear is refused. The lower limit of DUMP_FRAMES is ``MIN_DUMP_FRAMES`` (196 in the
image), a top-level parameter that a simulation build may set lower.

Side effects and domains
~~~~~~~~~~~~~~~~~~~~~~~~

=====================  =============================================================
Register               Effect of a write
=====================  =============================================================
RESET                  Each set bit resets its domain, as the chapter on clocks,
                       crossings and resets describes. The reset starts 4,096
                       ``clk_sys`` cycles (40.96 us) after the write is answered, so
                       that the answer leaves the image first. A RESET write during
                       those cycles is refused. A write of zero does nothing.
REALIGN                A one-cycle request to the alignment sequencer of each named
                       subband in ``clk_sys``. The subband leaves the aligned state
                       at once and realigns (capture chapter, Alignment). The write
                       is refused while the capture side of a named subband is down
                       (STATUS bit 9 or 10 clear).
DUMP_FRAMES,           Sent to ``clk_sig`` in the settings bundle (below) and taken by
MEAS_ENABLE            frame control at the first frame of a dump.
MEAS_BIN_COUNT,        Sent in the settings bundle and latched by frame control at
MEAS_BINS              the first frame of a dump, together with MEAS_ENABLE.
STITCH_*, GAIN_*       Sent in the settings bundle and taken by the readout at the end
                       of each dump's last frame, for that dump's record.
PPS_WINDOW             Sent in the settings bundle and used by frame control from the
                       cycle it arrives.
CHOP_CONTROL           Sent in the settings bundle to frame control, which takes it
                       as the chopper chapter states (Settings and status).
TIME_SET               Sent to ``clk_sig`` by its own handshake. Frame control keeps
                       the value until the next accepted or relocking pulse, which
                       takes it as its second count. The write is refused while the
                       signal domain is not ready (STATUS bit 8 clear).
OFFSET_x,              Sent to the capture domain by the alignment sequencer of the
LANE_IDLE_LIMIT        subband. While aligned, a change is sent without leaving the
                       aligned state, so the words around it may use either value.
                       During an alignment the values are sent just before RUN.
COEF_SWAP              Queued behind the coefficient writes of each named subband
                       (Coefficients, below).
=====================  =============================================================

The settings bundle (``sig_settings_t``) carries every setting that
``clk_sig`` uses, together with the coefficient set in use and its
generation. Any accepted write to one of its registers sends the whole
bundle again through one ``cdc_handshake``, about 12 ``clk_sig`` cycles after
the write is answered. A write that arrives while a bundle is in flight is
sent with the next bundle.

The status bits come from these sources. ``aligned``, ``link up``, ``capture
up`` (``cap_up`` of each capture unit) and ``signal domain ready``
(``ready_sig``) are ``clk_sys`` signals. ``time locked`` passes a two-flop
synchronizer from ``clk_sig``, and the two sticky TIME_STATUS bits are set by
``cdc_pulse`` events from frame control. The PLL lock bits pass a two-flop
synchronizer in ``clk_sys``. The chopper level of CHOP_STATUS passes a two-flop
synchronizer from ``clk_sig``, and its sticky bits and edge count are set and
counted in ``clk_sys`` from ``cdc_pulse`` events of frame control. The
receiving side of these crossings and the CHOP_STATUS registers are reset
from ``rst_sig`` itself. The meaning of every field and the outcome of a
signal reset are given in the chopper chapter (Settings and status, Where
requests meet).

Coefficients
~~~~~~~~~~~~

The coefficient window holds the shadow set of each subband. It is write-only
and a read of it is refused. The address of a part is::

    0x0010_0000 + subband * 0x1_0000 + half * 0x8000 + core * 0x2000
                + address * 8 + part * 4

``subband`` is 0 for A and 1 for B, ``half`` 0 for the lower channels and 1
for the upper ones, and ``address`` the coefficient address ``a`` of the
chapter on signal path arithmetic (Correction). ``part`` 0 is the real part
and 1 the imaginary part, each a 17-bit signed value in bits 16 to 0 with
unit 2\ :sup:`15`.

A real part is held in the register file, one per subband. Writing an
imaginary part commits the coefficient at its own address with the last real
part written to the same subband, so a host writes the real part and then the
imaginary part of every coefficient. The committed word enters a 32-entry
``cdc_fifo`` of the subband (``coef_cmd_t``) into ``clk_sig``, and the
correction unit writes it into the set not in use. If the FIFO is full, the
bus access waits until there is room.

COEF_SWAP enters the same FIFO behind every write answered before it, with
the generation from bits 31 to 16. From the cycle the register file takes a
COEF_SWAP until the new set is in use, the subband's swap is pending
(COEF_STATUS and STATUS bits 4 and 5). The correction switches sets at the
first frame of the next dump that starts after it has taken the swap entry.
The register file then clears the pending bit and COEF_GENERATION shows the
new generation. Each record header carries the set and the generation that
corrected its dump (words 10 and 11).

A coefficient write (either part) or a COEF_SWAP is refused:

- for a subband whose swap is pending,
- while the signal domain is in reset or has not yet taken its settings back
  (``ready_sig`` low),
- and, for COEF_SWAP, when bits 1 and 0 are both clear.

A COEF_SWAP that names a subband with a swap pending is refused as a whole,
and neither subband is swapped. After a system reset set 0 is in use with
generation 0, and the coefficient memories keep whatever they held, which is
undefined after the image is loaded. A host must therefore load all 8,192
coefficients of a subband's shadow set and swap it in before the spectra of
that subband have a meaning.

Converter SPI and alignment
---------------------------

The registers 0x0600 to 0x067C are those of the capture chapter (Registers),
with the B registers at the A address plus 0x40. They live in ``clk_sys``
beside the SPI masters and sequencers, so a capture reset does not change
them. Their counters start at zero after a system reset. SPI_x_CONTROL is
refused while its SPI master is not ready for the host, which is while a
host transfer is in progress (SPI_x_DATA bit 31) and while the sequencer
holds the converter (bit 30). A host must therefore read SPI_x_DATA until
both bits are clear before it starts a transfer, and again before it reads
the data of a read.

Ethernet
--------

The registers 0x0700 to 0x07FC, their reset values and their rules are
those of the Ethernet chapter (Registers). They live in the system part of
the Ethernet unit, which takes only the system reset. An Ethernet reset
(RESET bit 3) restarts the MACs and their FIFOs and pulses ``phy_reset_n``,
and the local and host addresses, the ports, DUMP_ENABLE and the counters
keep their values.

Dump queue
----------

The dump queue and its rules are those of the dump queue chapter. Its
registers are in ``clk_sys`` and are cleared by a system reset only. Each
access is answered two cycles after the block registers it, and a read
returns the value that the register held two cycles before the answer.

=======  ==============  ====  ===========  ==================================================
Address  Name            Mode  Reset        Content
=======  ==============  ====  ===========  ==================================================
0x0800   QUEUE_CONTROL   RW    0x00400000   bit 0 acknowledgement enabled, window [27:16] in
                                            records
0x0804   ACK_TIMEOUT     RW    10,000,000   acknowledgement timeout in ``clk_sys`` cycles
                                            (100 ms), 0 turns the timeout off
0x0808   ACK_RUN         RW    0            run number of the next acknowledgement
0x080C   ACK_SEQUENCE    RW    0            sequence number, a write submits the
                                            acknowledgement
0x0810   QUEUE_WRITE     RO    0            pointer W
0x0814   QUEUE_SEND      RO    0            pointer S
0x0818   QUEUE_ACK       RO    0            pointer A
0x081C   QUEUE_STATUS    RO                 bit 0 SDRAM ready, bit 1 sender busy, bit 2
                                            record being written, [27:16] ``W - A``
0x0820   DROPS_PENDING   RO    0            records dropped since the last stored record
                                            (``D``)
0x0824   DROPPED         RO    0            records dropped by a full queue
0x0828   ABORTED         RO    0            records discarded by the queue: an abort entry,
                                            a record longer than a slot, or a start entry
                                            inside an open record. A record abandoned with
                                            no entry in the record FIFO writes no abort
                                            entry and is counted in word 13 only
0x082C   ACK_REJECTED    RO    0            acknowledgements counted and ignored
0x0830   REWINDS         RO    0            rewinds of S to A, by timeout or link loss
=======  ==============  ====  ===========  ==================================================

Acknowledgement is off after a system reset, so A follows S and a record is
freed as soon as it has been sent. A host that needs every record enables
acknowledgement before it sets DUMP_ENABLE. The sender keeps at most the
window of records unacknowledged (``S - A``), so a window of 0 stops it. A
host acknowledges with one burst write of two words to ACK_RUN and
ACK_SEQUENCE. An ignored acknowledgement is answered as done. The counters
are 32 bits, wrap, and are not cleared by a read. Bits of QUEUE_CONTROL
other than 0 and 27 to 16 are ignored, and ACK_RUN and ACK_SEQUENCE read back
the last value written.

Flash access
------------

The flash controller carries out host commands on the configuration flash
and runs the boot sequence of the boot chapter. Its registers are in
``clk_sys``. Each access is answered in the cycle after the block registers
it. A command is answered when it is accepted, and it then runs until
FLASH_STATUS bit 0 clears.

=============  ===================  ====  ==========  ====================================================
Address        Name                 Mode  Reset       Content
=============  ===================  ====  ==========  ====================================================
0x0900         FLASH_ADDRESS        RW    0           flash byte address [23:2], bits 1:0 zero
0x0904         FLASH_COMMAND        WO                operation [2:0] (1 read, 2 page program, 3 sector
                                                      erase, 4 reload), words minus one [20:16]
0x0908         FLASH_STATUS         RO                bit 0 busy, bit 1 boot sequence running, bit 2 load
                                                      count valid, bit 3 reload requested, bit 4 poll
                                                      time-out, [9:8] mark state found at this load,
                                                      [23:16] last status register of the flash
0x0980-0x09FC  FLASH_BUFFER[0..31]  RW    0           data words, word ``i`` at flash address
                                                      FLASH_ADDRESS + 4 ``i``
=============  ===================  ====  ==========  ====================================================

Word ``i`` of FLASH_BUFFER holds the flash bytes at FLASH_ADDRESS + 4 ``i``
to FLASH_ADDRESS + 4 ``i`` + 3, the lowest address in bits 31 to 24, as in
the load counter words. FLASH_ADDRESS and FLASH_BUFFER are written only by
the host, never by the boot sequencer. A system reset clears FLASH_ADDRESS.
FLASH_BUFFER is zero after an image load and keeps its content through a
system reset. The operations are:

===============  ====================================================================
Operation        Effect
===============  ====================================================================
1 read           reads ``words`` words from FLASH_ADDRESS into FLASH_BUFFER[0] and up
2 page program   programs FLASH_BUFFER[0] and up, ``words`` words, at FLASH_ADDRESS,
                 then polls the flash until the program has finished
3 sector erase   erases the 64 KiB sector at FLASH_ADDRESS, then polls the flash
                 until the erase has finished
4 reload         drives ``reload_n`` low, so the device loads the running image's
                 next pattern (boot chapter)
===============  ====================================================================

``words`` is bits 20 to 16 plus one (1 to 32) and is ignored by the erase and
the reload. Programming only clears bits, so the host erases a sector before
it programs it. A FLASH_COMMAND write is refused, and nothing changes, when:

- FLASH_STATUS bit 0 is set (a command or the boot sequence is in progress,
  or the controller is waiting for the flash after a reset),
- the operation is 0, 5, 6 or 7,
- a read passes the end of the flash (0xFFFFFF),
- a page program crosses a 256-byte page boundary,
- a sector erase has FLASH_ADDRESS bits 15 to 0 not all zero,
- or a page program or sector erase touches any byte outside 0x800000 to
  0xC1FFFF, which refuses every write to the golden area and the jump
  sector.

A FLASH_ADDRESS write with bits 31 to 24 or 1 to 0 set is refused. While
FLASH_STATUS bit 0 is set, writes of FLASH_ADDRESS and FLASH_BUFFER and reads
of FLASH_BUFFER are refused too, so the data of a command in progress never
changes under it. Reads of FLASH_ADDRESS and FLASH_STATUS are always
answered, and a read of FLASH_COMMAND returns zero. The addresses 0x090C to
0x097C name no register and are refused.

FLASH_STATUS bit 0 is set from the cycle a command is accepted until the
read data are in FLASH_BUFFER, or until the flash reports that a program or
erase has finished. A reload keeps it set until the device clears the
image. Bit 4 is set when a status poll found the flash still busy after
2\ :sup:`29` cycles (boot chapter, SPI access) and is cleared only by a
system reset. The operation then ended without its program or erase
confirmed, and the host reads the range back. Bits 9 and 8 are the mark
state that the sequencer read (boot chapter), and bits 23 to 16 the last
value read from the flash's status register. A host therefore reads FLASH_STATUS until bit 0 is clear before
each command and before it reads FLASH_BUFFER.

Ownership and resets
~~~~~~~~~~~~~~~~~~~~

The boot sequencer owns the flash from the end of ``rst_sys`` after an
image load until its sequence ends, and FLASH_STATUS bits 0 and 1 are set
for that time. Host commands are refused while it runs, and the sequencer
never starts while a host command runs, because it starts only from the
status poll after a reset, before the controller takes any command, and
only while it has not yet finished since the load. The sequencer of a golden image that stays, and of every primary
image, ends with FLASH_STATUS bit 1 clear. A golden image that reloads keeps
bit 1 set until the device clears it.

A system reset cuts a command in progress (chip select rises). The program or erase that the flash had already
started goes on inside the flash, so the host reads the affected range back
after the reset. After the reset the controller reads the flash's status
register until it is idle, with FLASH_STATUS bit 0 set, and then takes
commands again. An access in the first cycle after a system reset is
answered. A read of FLASH_STATUS returns bit 0 set and a command is
refused. LOAD_COUNT, RUN_NUMBER's upper half, FLASH_STATUS bits 1 to 3 and
9 to 8, FLASH_BUFFER and a requested reload keep their values through a system
reset, because these registers have no reset. FLASH_STATUS bits 4 and 23 to
16 and FLASH_ADDRESS return to zero. Resets of the other domains do not
reach the controller.

A system reset while the boot sequence runs cuts it. After the status poll
the sequencer starts again from its search of the counter sector, because
it has not yet finished. If the first pass had already written the new
count, the second pass counts the load again, and LOAD_COUNT and the run
number take the second value. The boot testbench does not run this case
(verification chapter, Boot testbench).

================================  ===============================================
Flash controller state at a       After the reset
system reset
================================  ===============================================
idle, boot sequence finished      status poll, then idle and taking commands
host read in progress             cut, FLASH_BUFFER holds the words read so far,
                                  status poll, then idle
host program or erase in          the SPI transfer or the poll is cut, the flash
progress                          goes on with its program or erase, and the
                                  status poll waits until it has ended
boot sequence running             status poll, then the sequence again from its
                                  start (above)
reload requested                  ``reload_n`` stays low until the device clears
                                  the image
================================  ===============================================

Where requests meet on the flash
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

================================  ===============================================
Requests                          Outcome
================================  ===============================================
a command while a read, program   Refused with status 1, nothing changes, and the
or erase is in progress           operation in progress goes on. Commands are
                                  never queued.
a write of FLASH_ADDRESS or       Refused while FLASH_STATUS bit 0 is set, so the
FLASH_BUFFER, or a read of        address and data of the command in progress
FLASH_BUFFER, during a command    never change under it.
a host command and the boot       The host command is refused while the
sequence                          sequencer owns the flash (FLASH_STATUS bits 0
                                  and 1 set). The sequencer's reads and writes
                                  use its own address and data registers and
                                  leave FLASH_ADDRESS and FLASH_BUFFER as the
                                  host wrote them.
a host command and a program or   Refused until the status poll after the reset
erase that the flash still runs   has seen the flash idle (FLASH_STATUS bit 0
after a system reset              clear).
a reload command                  Taken only while bit 0 is clear. Bit 0 then
                                  stays set, and every later command is refused
                                  until the device clears the image.
a read of FLASH_STATUS in the     Returns bit 0 clear only when the data are in
cycle the command ends            FLASH_BUFFER or the flash reported idle, so a
                                  read that sees bit 0 clear can read the buffer
                                  in its next access.
dump records and the load count   Records are held at the queue input until
                                  FLASH_STATUS bit 2 is set (boot chapter).
================================  ===============================================

Packets and records
-------------------

==========================  ===========================================================
Format                      Defined in
==========================  ===========================================================
register protocol request   chapter on Ethernet, Register protocol
and answer
UDP, IPv4, ARP and ICMP     chapter on Ethernet, Receive and Transmit
handling
dump record header          this chapter, below
spectrum payload            chapter on signal path arithmetic, Conversion to single
                            precision and Stitch
measurement payload         readout chapter, Measurement payload
dump datagram header        this chapter, below
==========================  ===========================================================

Dump record
~~~~~~~~~~~

A record is a 64-byte header of 16 words followed by its payload. Its length
is ``64 + 4 * payload words`` bytes, at most 16,384, so it always fits one
16 KiB queue slot.

=====  =====================================================================
Word   Content
=====  =====================================================================
0      ``0x53464654``
1      format version [31:24] (1), record type [23:16] (0 spectrum,
       1 measurement), payload words [15:0]
2      run number, written by the dump queue
3      sequence number, the queue's pointer W for the slot, written by the
       dump queue
4      dump number since the signal domain left reset, from 0
5      timestamp, seconds
6      timestamp, signal clock cycles since the second mark
7      frames that the dump held
8      frames integrated, subband A
9      frames integrated, subband B
10     flags: bit 0 saturated A, 1 saturated B, 2 capture fault A, 3
       capture fault B, 4 time not locked, 5 pulse missed, 6 measurement,
       7 coefficient set A, 8 coefficient set B, 9 measurement saturated
       A, 10 measurement saturated B, 11 stitch order A reversed, 12
       stitch order B reversed, 13 chopper mode, 14 chopper phase, 16:15
       end cause, 17 chopper edge known, edge offset [31:18] in bits 31:18
11     coefficient generation, A [31:16], B [15:0]
12     records dropped by the full queue since the last stored record,
       written by the dump queue
13     records abandoned by the readout since the last record written
       whole
14     stitch crossover [31:16], stitch B offset [15:0]
15     measurement slots, A [6:0] (``count_a``), B [22:16] (``count_b``),
       edge offset [17:9] in bits 31:23 and [8:0] in bits 15:7
=====  =====================================================================

The timestamp and the measurement slot counts are taken at the first frame of
the dump (readout chapter, Timestamp and Measurement bins), and the frames
per dump at its end. The chopper fields are those of the chopper
chapter (Record fields), and all of them read 0 in a dump with chopper mode
off. A capture fault flag means that at least one frame of the subband held
a faulted sample and was not integrated. Chopper blanking alone never sets
it. A saturated flag means that at least one integrator word of
the subband reached its limit, and a measurement saturated flag that at
least one cross-spectrum component of the subband did. The measurement
saturated flags are zero in a spectrum record. Bits 11 and 12 and word 14
are the stitch settings that the record was read out with. A spectrum
payload has STITCH_LENGTH words and both slot counts are zero. A
measurement payload has ``21 * (count_a + count_b)`` words, at most 2,688. Channels 0 and 1,024 of each subband read
``0x7FC00000`` and a stitched index outside a subband reads ``0x7FC00001``.

Dump datagrams
~~~~~~~~~~~~~~

Each record leaves as ``ceil(length / 1,024)`` UDP datagrams from port 7001
to HOST_IP and HOST_PORT, at most 16. Datagram ``i`` carries a 16-byte
header and bytes ``1024 i`` to ``1024 i + 1023`` of the record (fewer in the
last one), so a UDP payload is at most 1,040 bytes.

=====  =====================================================================
Word   Content
=====  =====================================================================
0      ``0x53464644``
1      run number
2      sequence number
3      fragment index [31:16], fragment count [15:0]
=====  =====================================================================

The datagrams of a record leave in fragment order, and records leave in
sequence order. After a rewind, records are sent again from A, so a host
must drop duplicates by run and sequence number and reassemble a record
only from fragments of one run and sequence.

Where requests meet
-------------------

These are the places where two requests can meet on one address or
resource, with the outcome of each. Cycle figures are of the clock named.

Coefficients and dump boundaries
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

================================  ===============================================
Requests                          Outcome
================================  ===============================================
coefficient writes, then          Every write answered before the COEF_SWAP is in
COEF_SWAP                         the shadow set before the switch, because both
                                  travel in one FIFO and the correction takes
                                  entries in order.
coefficient write or COEF_SWAP    Refused with status 1, nothing changes. The
while the subband's swap is       host waits for the COEF_STATUS bit to clear.
pending                           A burst that meets the refusal stops there.
swap entry and the first frame    The correction switches at a dump's first frame
of a dump                         only if it took the swap entry before frame
                                  control latched that frame (the cycle in which
                                  sample 0 of the frame enters the FFTs).
                                  Otherwise the switch waits for the next dump.
                                  The dump's header words 10 and 11 always name
                                  the set that corrected it.
coefficient write after the       Taken, and written into the set that has just
COEF_STATUS bit clears            left use, because the correction has already
                                  switched when the register file clears the bit.
COEF_SWAP for both subbands       Both swaps are pending together and normally
                                  take effect at the same dump. Each takes effect
                                  at the first dump after its own entry.
signal domain reset and a         The pending swap and any writes still in the
pending swap                      FIFO are dropped. COEF_STATUS clears and
                                  COEF_GENERATION keeps the set in use, which is
                                  written back before the units leave reset.
================================  ===============================================

Settings and dump boundaries
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A setting arrives in ``clk_sig`` about 12 cycles after its write is answered
and takes effect at the point below. Settings written in one burst can arrive
in different bundles, so a dump boundary can fall between them, and the
record header words 7, 10, 14 and 15 show what each dump used.

================================  ===============================================
Setting                           Takes effect
================================  ===============================================
DUMP_FRAMES, MEAS_ENABLE          at the first frame of the next dump that starts
                                  after it arrived, never within a dump
MEAS_BIN_COUNT, MEAS_BINS         at the first frame of the next dump that starts
                                  after it arrived, latched once by frame control
                                  together with MEAS_ENABLE. Word 0 of each slot
                                  of a record names the bin that was
                                  accumulated. A list written in
                                  several accesses can be split by a dump
                                  boundary, so the host writes it with
                                  MEAS_ENABLE clear or checks the slot words.
STITCH_*, GAIN_*                  at the end of the last frame of the dump in
                                  progress, for its record
PPS_WINDOW                        at once
OFFSET_x, LANE_IDLE_LIMIT         at once in the capture domain, not tied to a
                                  frame, so one frame can mix both values
TIME_SET                          at the next accepted or relocking pulse
DUMP_ENABLE                       at the first byte of the next datagram payload
LOCAL_MAC, LOCAL_IP               for the next frame, the answer to the write
                                  itself still coming from the old address
================================  ===============================================

Time and alignment
~~~~~~~~~~~~~~~~~~

================================  ===============================================
Requests                          Outcome
================================  ===============================================
TIME_SET and a pulse              The value applies to the first accepted or
                                  relocking pulse seen in or after the cycle the
                                  value reaches frame control. A rejected pulse
                                  and a window that ends without a pulse leave it
                                  pending. A later TIME_SET replaces a pending
                                  one.
pulse and a dump's first frame    The timestamp is the count before the pulse,
in the same cycle                 which takes effect from the next cycle.
TIME_STATUS read and a pulse      The read returns the bits before the event. The
event in the same cycle           event's bit stays set for the next read, so no
                                  event is lost.
REALIGN and an alignment in       The sequencer takes REALIGN only in the aligned
progress                          state. A REALIGN that arrives while an attempt
                                  runs or waits to retry is answered as done and
                                  ignored, because the attempt in progress has the
                                  same effect. While the capture side is down the
                                  write is refused (Events and domain resets).
REALIGN and a capture fault in    The fault is handled first. Both lead to a new
the same cycle                    attempt.
SPI_x_CONTROL and the sequencer   The sequencer has priority. A host transfer is
                                  refused while the sequencer holds the converter
                                  or a transfer is in progress, and a host
                                  transfer in progress is finished before the
                                  sequencer's next one.
================================  ===============================================

Readout and queue
~~~~~~~~~~~~~~~~~

================================  ===============================================
Requests                          Outcome
================================  ===============================================
readout of a dump and the first   The readout of dump ``n`` must have its end
frame of dump ``n + 2``           entry in the record FIFO before the first frame
                                  of dump ``n + 2`` reaches the integrator, about
                                  one dump length after dump ``n`` ended.
                                  Otherwise the record is abandoned with an abort
                                  entry, the queue discards the slot, and word 13
                                  of the next whole record counts it. The
                                  derived sizes and margins chapter gives the
                                  time a readout takes.
record and a full queue           The whole record is dropped at its start entry
                                  and word 12 of the next stored record counts
                                  it.
acknowledgement of the record     Ignored and counted in ACK_REJECTED, answered
being sent (``sequence = S``)     as done. S moves past the record only when its
                                  last datagram has been handed to the
                                  transmitter, so the record stays owned by the
                                  sender, and the host's next acknowledgement
                                  frees it.
acknowledgement checked in the    The check is made again one cycle later
cycle that A or S moves (a send   against the moved pointers, so an
completion, a rewind or another   acknowledgement of the record whose send has
accepted acknowledgement)         just completed is accepted.
acknowledgement and a rewind in   S takes the new A, so the rewind restarts
the same cycle                    after the acknowledged records.
send completion and a rewind in   The rewind wins and S takes A. With
the same cycle                    acknowledgement off, A has taken the completed
                                  record, so it is not sent again.
record commit and an              Independent, W and A move in the same cycle.
acknowledgement
acknowledgement for a record      Ignored and counted, answered as done.
not yet sent (``sequence > S``),
already acknowledged
(``sequence < A``) or of an
older run
acknowledgement while             Ignored and counted. A record is freed as
acknowledgement is off            soon as it has been sent.
================================  ===============================================

Events and domain resets
~~~~~~~~~~~~~~~~~~~~~~~~

A write that is an event rather than a setting is refused while the domain
that must carry it out is in reset, so an event is never answered as done and
then lost. Settings are kept and written back instead.

=====================  ===========================  ==========================
Event                  Refused while                Seen by the host in
=====================  ===========================  ==========================
TIME_SET               signal domain not ready      STATUS bit 8
coefficient write,     signal domain not ready, or  STATUS bit 8, COEF_STATUS
COEF_SWAP              the subband's swap pending
REALIGN                capture side of a named      STATUS bits 9 and 10
                       subband down
RESET                  an earlier RESET not yet     none, the earlier reset
                       started (4,096 cycles)       follows within 41 us
SPI_x_CONTROL          sequencer holds the          capture chapter,
                       converter or a transfer      Registers
                       runs
acknowledgement        never, the dump queue is in  dump queue chapter
                       ``clk_sys`` and resets only
                       with the register file
=====================  ===========================  ==========================

A TIME_SET accepted in the first cycle after STATUS bit 8 is set reaches
frame control after its units have left reset, because the write takes at
least four ``clk_sys`` cycles to be answered and its handshake two more
``clk_sig`` cycles, against three ``clk_sig`` cycles from ``ready_sig`` to the
release of ``rst_sig``. A TIME_SET accepted shortly before a loss of the
signal PLL can still be lost with the reset, and the host sees bit 8 clear.

Register accesses and resets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A reset of one domain does not reset the register file. A register access
during a reset of another domain is answered, and every read returns the
register file's value.

================================  ===============================================
Reset                             Register writes during it
================================  ===============================================
signal domain (RESET bit 0 or a   Settings writes are kept and sent with the
loss of the signal PLL)           write-back before the units leave reset.
                                  Coefficient writes, COEF_SWAP and TIME_SET
                                  are refused until ``ready_sig`` is set
                                  (STATUS bit 8).
capture A or B (RESET bit 1 or    OFFSET_x and LANE_IDLE_LIMIT writes are kept
2, or a lost DCO)                 and written into the capture domain before the
                                  subband is marked aligned. REALIGN is refused
                                  while the capture side is down. SPI_x_CONTROL
                                  is refused while the sequencer holds the
                                  converter.
Ethernet (RESET bit 3)            A request that arrives during the reset is lost
                                  without an answer, and an answer or datagram
                                  on its way to the transmit MAC is cut short.
                                  The Ethernet registers and counters keep their
                                  values, because only the MACs and their FIFOs
                                  take this reset. A bus access already started
                                  by the bridge is completed and answered.
system or whole image             Every domain restarts. The run number changes,
(RESET bit 4)                     the queue is emptied and every register returns
                                  to its reset value, except what the flash
                                  controller keeps (Flash access, Ownership and
                                  resets).
================================  ===============================================

An access in the first ``clk_sys`` cycle after a domain's reset ends is
handled as at any other time, with these outcomes. The end of a reset is
taken in ``clk_sys``: ``rst_sig_sys`` for the signal domain, the request
``rst_cap_a_request`` or ``rst_cap_b_request`` for a capture domain,
``rst_eth_sys`` for the Ethernet domain and ``rst_sys`` for the system.

================================  ===============================================
Access in the first cycle after   Outcome
================================  ===============================================
signal domain reset               STATUS bit 8 is still clear, because the
                                  register file first sends the settings back.
                                  Settings writes are taken and sent with the
                                  write-back. Coefficient writes, COEF_SWAP and
                                  TIME_SET are refused.
first cycle after STATUS bit 8    TIME_SET is taken and reaches frame control
is set                            after its units have left reset (Events and
                                  domain resets). A coefficient write or
                                  COEF_SWAP is taken and waits on the bus until
                                  the coefficient FIFO has room, since the
                                  FIFO's write side leaves its reset a few
                                  cycles after bit 8 is set, through its own
                                  ``reset_sync`` after ``rst_sig``. It is
                                  neither refused nor lost.
capture A or B reset              OFFSET_x and LANE_IDLE_LIMIT writes are taken
                                  and written into the capture side by the
                                  sequencer before the subband is marked
                                  aligned. REALIGN is refused until the capture
                                  side is up again (STATUS bit 9 or 10), which
                                  takes its own reset release and a two-flop
                                  synchronizer. The request lasts one cycle and
                                  the capture side can be up again within a few
                                  cycles, so a REALIGN in the first cycle may be
                                  taken. The sequencer then ignores it, since
                                  it realigns after the reset in any case. The
                                  converter registers answer as
                                  before, since they are in ``clk_sys``.
Ethernet reset                    A bus access is answered as before. The MACs
                                  and their FIFOs leave reset three cycles of
                                  their clocks later, and the PHY is held in
                                  reset for 10.5 ms, so no request can arrive
                                  through the network before the PHY has
                                  restarted.
system or whole-image reset       Every target leaves reset with the decoder in
                                  the same cycle and answers with its reset
                                  values. The flash controller answers with
                                  FLASH_STATUS bit 0 set and refuses a command
                                  until its status poll has ended (Flash access,
                                  Ownership and resets). As after an Ethernet
                                  reset, the first request from the network
                                  comes only after the PHY has restarted.
================================  ===============================================

The top-level testbench makes the first access through a backdoor on the
register bus (verification chapter). It runs an OFFSET write after each
capture reset and an ID read after the Ethernet reset (``domain_resets``),
a REALIGN after each capture reset, a TX_UNDERRUNS read after the Ethernet
reset and a TIME_STATUS read after the signal reset (``reset_alone_status``),
and TIME_SET in the first cycle after STATUS bit 8 is set
(``time_set_after_reset``).
The register file testbench runs a coefficient write in the first cycle
after the signal reset ends, and the boot testbench an access in the first
cycle after a system reset (``update_system_reset``).

Register protocol
~~~~~~~~~~~~~~~~~

================================  ===============================================
Requests                          Outcome
================================  ===============================================
two requests back to back         Carried out one at a time in arrival order. The
                                  bus accesses of the second start only after the
                                  answer to the first has left the reply buffer.
                                  The receive buffer holds two frames, and the
                                  frame being answered keeps its slot until its
                                  answer is in the reply buffer, so a request that
                                  arrives while it and one more frame are held is
                                  lost and counted in RX_OVERFLOW, without an
                                  answer.
a burst refused in the middle     The words before the refused one are written,
                                  each as its own bus access, and those writes
                                  stand. The refused word and every word after it
                                  are not written. The answer has status 1, the
                                  refused address and the number of words done.
a repeated request                Carried out again. The sequence number is not
                                  interpreted, so a host reads back before it
                                  repeats a write to RESET, REALIGN, TIME_SET
                                  or COEF_SWAP.
a register read and a counter     The read returns the count before or after the
increment                         increment of that cycle and the increment is
                                  kept. Every counter lives in ``clk_sys`` and is
                                  read whole in one access, and no counter is
                                  cleared by a read.
an answer and a dump datagram     The answer leaves first, after at most the
waiting together                  frame on the wire (Ethernet chapter, Transmit).
================================  ===============================================
