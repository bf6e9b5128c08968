Units and internal interfaces
=============================

The image is one top level, ``ffts_top``, with the PLLs and resets
(``clocks``), the SDRAM pad cells, the MDIO tristate, the open drain of
``reload_n`` and USRMCLK, around ``ffts_core``. The converter lanes and
the RGMII pins pass through ``ffts_core`` to ``adc_capture`` and
``rgmii_io``, which hold their own I/O cells and edge clocks. Both take the
parameter ``MIN_DUMP_FRAMES`` (196 in the image, lower in simulation
builds). ``ffts_core`` passes ``QUEUE_SLOTS`` (2,048 in the image, a smaller
power of two in the simulation build of a full queue) to the dump queue,
and ``PPS_PERIOD`` (10\ :sup:`8` in the image, 10,000 in the simulation
build of the PPS case) to frame control.
This chapter fixes the ports between units so
that each can be built and tested alone. Widths and types come from
``rtl/ffts_pkg.sv``. Number formats are defined in the chapter on signal path
arithmetic.

Conventions
-----------

Latencies from ``in_first`` to ``out_first`` (or ``frame_done``) in cycles
of ``clk_sig``:

=============  ========
Unit           Latency
=============  ========
fft1024        1,071
mismatch_corr  11
power_integ    7 to ``frame_done`` after the frame's last item
meas_accum     533 to ``frame_done`` after the frame's last item
=============  ========

Every reset input is active high, asserted asynchronously and released
synchronously to the clock of its unit (``reset_sync``). Only control state
is reset. Datapath registers and memories have no reset.

The signal path is a continuous stream with one item per cycle of
``clk_sig`` and no back-pressure. A ``*_first`` strobe marks item 0 of a
frame and repeats every 1,024 cycles. Each unit has a fixed latency from its
``in_first`` to its ``out_first``, exported as a localparam named
``LATENCY``.

Complex buses are packed as ``{re, im}``. A vector of four complex core
values is packed with core 0 in the most significant position.

Clock domain crossings use only the project's library:

==============  ==========================================================
Module          Use
==============  ==========================================================
cdc_sync        two-flop synchronizer for a level
cdc_pulse       toggle-based pulse crossing
cdc_handshake   multi-bit value with request and acknowledge
cdc_fifo        dual-clock FIFO with Gray pointers and reset flush
reset_sync      asynchronous assert, synchronous release
==============  ==========================================================

A ``cdc_fifo`` with either side in reset reads as full on its write side and
empty on its read side, and both pointers are cleared.

A stream that crosses the device within one clock passes a ``reg_slice``, a
two-entry register slice whose output valid, output data and input ready
come from flip-flops. It takes a word every cycle while its output is taken,
holds at most two, and is not ready in reset or in the first cycle after
it, because the reset must not reach the ready through logic. The coefficient stream of each
subband passes one after its FIFO, and the slice is flushed with the FIFO by
either domain's reset. Its testbench (``tb/unit/lib/tb_reg_slice.sv``)
checks order, data, the two-word limit, the full rate, that no output moves
between clock edges and that nothing is taken in reset.

Signal path units
-----------------

fft1024
~~~~~~~

==============  =====  ======================================================
Port            Dir    Meaning
==============  =====  ======================================================
clk, rst        in     signal clock and reset
in_first        in     sample 0 of a frame
in_re, in_im    in     11-bit signed samples, natural order
out_first       out    bit-reversed index 0 of a frame
out_re, out_im  out    17-bit signed, ``v[p]`` in bit-reversed order
==============  =====  ======================================================

pair_split
~~~~~~~~~~

=================  =====  ==================================================
Port               Dir    Meaning
=================  =====  ==================================================
clk, rst           in     signal clock and reset
in_first           in     from ``fft1024.out_first``
in_re, in_im       in     17-bit, bit-reversed order
out_first          out    output cycle ``t = 0``
out_first_early    out    one cycle ahead of ``out_first``, from a register
out_pass           out    0 in the first pass, 1 in the second
out_bin            out    core bin ``k`` (10 bits)
out_addr           out    coefficient address ``a`` (10 bits)
out_a, out_b       out    complex 17-bit ``P`` of the real-part and
                          imaginary-part core, conjugated in the second pass
=================  =====  ==================================================

mismatch_corr
~~~~~~~~~~~~~

==================  =====  =================================================
Port                Dir    Meaning
==================  =====  =================================================
clk, rst            in     signal clock and reset
in_first            in     from the pair split
in_token            in     ``frame_token_t``, held for the whole frame
in_addr             in     coefficient address
in_p                in     four complex 17-bit core values
cmd_valid, cmd      in     ``coef_cmd_t`` from the coefficient FIFO
cmd_ready           out    the entry is taken this cycle
init_set            in     active set to load while ``rst`` is asserted
init_generation     in     its generation number
swap_request        out    a swap entry has been taken and not yet applied
active_set          out    set in use at the correction input
active_generation   out    its generation number
out_first           out    output cycle 0 of a frame
out_token           out    token of the output frame
out_addr            out    channel index within each half
out_lower           out    complex 18-bit channel ``out_addr``
out_upper           out    complex 18-bit channel ``1024 + out_addr``
==================  =====  =================================================

Coefficient writes go to the shadow set (the set not in use) on the second
port of each bank. A swap entry raises ``swap_request`` and stops the unit
from taking further entries. Frame control answers by toggling
``coef_set`` in the token of the next first frame of a dump. When that
token reaches ``in_first``, the unit switches ``active_set``, takes the new
generation and drops ``swap_request``.

power_integ
~~~~~~~~~~~

==================  =====  =================================================
Port                Dir    Meaning
==================  =====  =================================================
clk, rst            in     signal clock and reset
in_first, in_token  in     from the correction
in_addr             in     channel index within each half
in_lower, in_upper  in     complex 18-bit channels
frame_done          out    pulse after the last write of a frame
done_token          out    token of that frame
saturated           out    per bank, set by a saturating write of a dump
                           and cleared by its first frame
rd_bank, rd_addr    in     bank and channel (11 bits) to read
rd_data             out    54-bit word, ``RD_LATENCY`` (4) cycles after
                           the address
==================  =====  =================================================

A read of the bank being integrated returns zero.

meas_accum
~~~~~~~~~~

==================  =====  =================================================
Port                Dir    Meaning
==================  =====  =================================================
clk, rst            in     signal clock and reset
in_first, in_token  in     from the pair split and frame control
in_first_early      in     ``out_first_early`` of the pair split, which
                           loads the bin list a cycle ahead
in_pass, in_bin     in     pass and core bin of the cycle
in_p                in     four complex 17-bit core values
bin_count           in     number of chosen bins, 0 to 64
bin_list            in     64 core bins of 10 bits, slot ``s`` in bits
                           ``10 s + 9`` to ``10 s``
frame_done          out    pulse when a frame's products are all written
done_token          out    token of that frame
saturated           out    per bank, set when a component saturated in a
                           dump and cleared by its first frame
rd_bank, rd_addr    in     bank, and entry ``slot * 8 + core * 2 + part``
rd_data             out    64-bit signed, ``RD_LATENCY`` (4) cycles later
==================  =====  =================================================

The bin list and count are taken at the first frame of each dump. Bins above
512 and slots at or above ``bin_count`` accumulate zero. The capture buffer
takes 2 EBR, because one EBR cannot write the 136 bits of a bin's four core
values in one cycle, so the unit uses 6 EBR against the plan's 5.

frame_ctrl
~~~~~~~~~~

Frame control owns the frame counter, the dump counter, the integrator bank,
the coefficient set of each subband in the token, and the timestamp. It
gathers the fault bits of every sample of a frame and delivers the frame's
tokens to the corrections, which take them with the pair split's ``out_first``. When a dump's
last frame has left both integrators, it hands a dump descriptor to the
stitch.

dump_stitch
~~~~~~~~~~~

The stitch reads the idle integrator banks of both subbands (and, in
measurement mode, the measurement banks), converts and scales each word and
writes the record into the record FIFO, which crosses to the system clock.
Each FIFO entry is ``{record_tag_t, data[31:0]}``. A record is the start
entry (first header word), the data entries and an end entry (the last
word), or it ends in an abort entry when its bank is needed again before the
readout has finished.

System units
------------

The register bus is a single-request bus in the system clock:

============  =====  =======================================================
Port          Dir    Meaning
============  =====  =======================================================
reg_valid     M->S   request present, held until ``reg_ready``
reg_write     M->S   1 for a write
reg_addr      M->S   32-bit byte address, word aligned
reg_wdata     M->S   write data
reg_ready     S->M   request done this cycle
reg_rdata     S->M   read data, valid with ``reg_ready``
reg_error     S->M   request refused, valid with ``reg_ready``
============  =====  =======================================================

The dump queue takes the record stream (``rec_valid``, ``rec_ready``,
``rec_tag``, ``rec_data``) from the record FIFO and gives datagram payloads
to the Ethernet transmitter as a byte stream (``tx_valid``, ``tx_ready``,
``tx_data``, ``tx_last``).

``reg_decode`` registers each request of the register bridge and passes it
to one of five targets: the register file, the converter registers
(``capture_regs``), the Ethernet registers, the dump queue and the flash
controller (interface chapter, Register access). The flash controller gives
the load count to the register file (``load_count``, ``count_valid``) and
drives ``reload``. ``ffts_core`` holds the record stream at the input of the
dump queue until ``count_valid`` is set, by gating ``rec_valid`` and
``rec_ready`` with it. The boot sequencer of the primary image waits for
``ready_sig`` before it handles the boot attempt mark (boot chapter, Boot
sequence).
