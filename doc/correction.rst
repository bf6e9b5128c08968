Correction, integrator and measurement units
============================================

Each subband has one ``mismatch_corr``, one ``power_integ`` and one
``meas_accum``, all in ``clk_sig``. The correction takes the four core bins
of the pair split every cycle and gives one lower and one upper channel, the
integrator adds their powers into the bank named by the frame token, and the
measurement unit picks the chosen core bins out of the same pair split
stream. Number formats are those of the chapter on signal path arithmetic,
and the ports are those of the chapter on units and internal interfaces.
This chapter gives what those chapters leave open.

Every path in the three units is a single-cycle path. There is no
multicycle or false path. The correction's multipliers are ``mult18_reg``
instances, MULT18X18D with its own input and output registers on
``clk_sig``, because synth_ecp5 maps a product to the multiplier alone and
leaves its registers in the fabric. Those registers have no reset and no
clock enable, as the rest of the data pipeline. The multipliers of the
integrator and the measurement unit, and every block RAM, have fabric
registers on their inputs and outputs, and a block RAM output feeds a
register before any logic. All memories are simple dual-port RAMs
(``corr_sdp_ram``) with one write and one read port on the same clock.

Mismatch correction
-------------------

Pipeline
~~~~~~~~

====== =================================================================
Stage  Content
====== =================================================================
1      inputs registered, read address ``{set, in_addr}``
2      eight coefficient reads (block RAM)
3      coefficient words registered
4      sums: ``a + b`` per core, ``c + d`` and ``d - c`` per coefficient,
       in the multiplier input registers
5      products ``k1 = c (a + b)``, ``k2 = a (d - c)``, ``k3 = b (c + d)``
       in the multiplier output registers
6      products registered in the fabric
7      ``re = k1 - k3``, ``im = k1 + k2`` (35 bits, exact)
8      pair sums of cores 0 + 1 and 2 + 3 (36 bits)
9      four-term sum, bits 36 to 14 kept
10     ``rnd(., 15)`` as ``v[36:15] + v[14]``
11     ``sat(., 18)``, output registers
====== =================================================================

Here ``(a, b)`` is the core bin and ``(c, d)`` the coefficient. The data sum
``a + b`` serves both halves, so a subband uses 24 multipliers for its eight
complex products. ``LATENCY`` is 11 cycles from ``in_first`` to
``out_first``. ``out_addr`` and ``out_token`` travel with the data.

Coefficient banks
~~~~~~~~~~~~~~~~~

Bank ``h * 4 + m`` holds 2,048 words, the set bit being the most significant
address bit. The two zero bits of the 36-bit bank word are not stored, so a
word is ``{re, im}`` in 34 bits. Each bank maps to four block RAMs, 32 per
subband. Reads always use the active set and writes the other one, and the
write of an entry lands one cycle after it is taken.

Swap
~~~~

``cmd_ready`` is a register. It is low while ``rst`` is asserted and in the
first cycle after, and then high unless ``swap_request`` is set. An entry
offered in the first cycle after a reset is held by the FIFO and taken in
the second. The register keeps ``rst_sig`` out of the FIFO's read pointer
logic, where it lay on the worst ``clk_sig`` path of the whole device.
A write entry goes to the shadow set at ``{half, core, addr}``. A swap entry
sets ``swap_request`` and keeps its generation. At an ``in_first`` whose
token has ``coef_set`` different from ``active_set`` while ``swap_request``
is set, the unit reads the new set from that frame on, takes the generation
and clears ``swap_request``. The switch comes at the earliest in the cycle
after the swap entry was taken, and the first read of the new set one cycle
later, so every write taken before the swap entry is in the RAM by then.

The following behaviour was decided here, because the units chapter leaves
it open:

* ``out_token.coef_set`` is the set that corrected the frame, so the record
  header names the set in use even if frame control disagrees.
* A token whose ``coef_set`` differs from ``active_set`` while no swap is
  pending is ignored, and the set in use does not change.
* While ``rst`` is asserted, ``active_set`` and ``active_generation`` are
  loaded from ``init_set`` and ``init_generation`` on each clock edge, and a
  pending swap is dropped. The coefficients written before the reset stay
  in the RAMs. The load is synchronous because an asynchronous load of a
  variable value does not map to the ECP5 flip-flop, so ``rst`` must be held
  for at least one clock edge, which ``reset_sync`` provides.

Power and integrator
--------------------

Pipeline
~~~~~~~~

====== =================================================================
Stage  Content
====== =================================================================
1      inputs registered, integrator read at ``in_addr`` in the token bank
2      ``re * re`` and ``im * im`` for each half (block RAM read)
3      power ``p`` (36 bits), forced to zero when ``accumulate`` is clear,
       block RAM outputs registered
4      previous word, forced to zero on a first frame
5      55-bit sum
6      ``usat(., 54)``, write registers
====== =================================================================

A first frame therefore writes ``p`` or zero, and a frame with
``accumulate`` clear writes back the word it read. Each bank half is a
1,024 by 54 RAM in three 1,024 by 18 block RAMs, 12 in all.

The read of an address is latched at the end of stage 1 and its write at the
end of stage 6, five cycles later. Every frame visits the 1,024 addresses of
each half once in the same order, so the next read of an address is exactly
1,024 cycles after the previous one. A read can therefore never meet a write
that is still in the pipeline. At a bank change the new frame reads the
other bank while the last five writes of the previous frame complete, and
the two banks are separate RAMs. The integrator testbench checks this with
an assertion on the RAM ports.

Frame end and saturation
~~~~~~~~~~~~~~~~~~~~~~~~

``frame_done`` is asserted for one cycle ``LATENCY`` = 7 cycles after the
last item (``in_addr`` of cycle 1,023) of a frame entered, which is the
first cycle in which a read sees the last write. ``done_token`` holds that
frame's token until the next ``frame_done``. ``saturated[b]`` is cleared by
every write of a first frame into bank ``b`` and set by any write into bank
``b`` whose sum exceeds 2\ :sup:`54` - 1. A sum of exactly 2\ :sup:`54` - 1
does not set it, as in the reference arithmetic.

The unit integrates only after it has seen ``in_first`` since its reset.
A reset in the middle of a frame leaves that frame's words partly written,
and no ``frame_done`` is given for it.

Readout
~~~~~~~

``rd_addr[10]`` selects the half and ``rd_addr[9:0]`` the channel within it,
so ``rd_addr`` is the channel number. ``rd_data`` follows the address by
``RD_LATENCY`` = 4 cycles. The read port of a bank belongs to the integrator
while the bank is being integrated, and a readout of that bank returns zero
in those cycles.

Measurement accumulation
------------------------

Capture
~~~~~~~

The bin list and ``bin_count`` are taken at ``in_first`` of a first frame
and while ``rst`` is asserted, so they change only at a dump boundary, like
the mode. Slot ``s`` of ``bin_list`` is bits ``10 s + 9`` to ``10 s``. Every
cycle the unit compares ``in_bin`` with the slots below ``bin_count`` and
takes the lowest matching slot. The values are written to a capture buffer
at that slot. Slots that repeat a bin point at the entry of the lowest of
them, so they all receive the same products. A slot whose bin is above 512,
or at or beyond ``bin_count``, accumulates zero.

The buffer cannot take all four core values of a bin in the cycle in which
it passes, because a block RAM writes at most 36 bits per cycle and four
complex values are 136 bits. Adjacent chosen bins arrive one per cycle. The
unit therefore uses both passes and two block RAMs (69-bit entries):

=============  ===========================  ==================================
Bin            Pass                         Entry
=============  ===========================  ==================================
1 to 511       first                        ``A_0``, ``A_1``
1 to 511       second                       ``A_2``, ``A_3``, imaginary parts
                                            negated back
0              first (only pass)            four real parts, real flag
512            second (only pass)           four real parts, real flag
=============  ===========================  ==================================

The conjugation of the second pass is exact, so the products equal those
from first-pass values. This needs 2 block RAMs for the buffer instead of
the architecture's 1, and 6 per subband in all instead of 5. The buffer is
double-buffered by frame. The slot tables (entry and seen bit per slot) are
flip-flops, because a repeated bin writes several slots in one cycle, and
they are copied when a frame ends.

Products and accumulation
~~~~~~~~~~~~~~~~~~~~~~~~~

The product schedule starts when the last item of a whole frame has been
written to the buffer and runs for 520 cycles: each slot is fetched in two
reads, then its four products are formed one per two cycles and their real
and imaginary parts are accumulated one per cycle, in entry order
``slot * 8 + core * 2 + part``. ``A_m conj A_0`` uses ``k1 = c (a + b)``,
``k2 = a (c + d)``, ``k3 = b (c - d)``, ``re = k1 - k3``, ``im = k1 - k2``
on three multipliers. Its sums stay within 18 bits for every 17-bit input.
The accumulators are two banks of 512 by 64 bits (two block RAMs each).

Each bank entry is read once per frame and written five cycles later, and
the next read of it is 1,024 cycles later. The capture buffer half of a
frame is read in the next frame and rewritten one frame after that, after
the schedule has ended.

The first/accumulate rule and 64-bit signed saturation apply as in the
reference arithmetic. With core values of at most 46,305 (chapter on signal
path arithmetic, FFT) a product component is below 4.3e9, and 976,563
frames stay below 4.2e15, against 9.2e18 at saturation. Saturation therefore
needs a preload and is tested that way. A frame whose token has ``meas``
clear writes nothing, so its bank keeps its contents.

Frame end and readout
~~~~~~~~~~~~~~~~~~~~~

``meas_accum`` has two outputs that the units chapter does not list:
``frame_done`` and ``done_token``, asserted ``LATENCY`` = 533 cycles after
the last item of a frame, when its last accumulator write is in the RAM.
The stitch must wait for this pulse of the last frame of a dump before it
reads a measurement bank. The readout port works as in the integrator, with
``RD_LATENCY`` = 4 and entry ``slot * 8 + core * 2 + part``.

Resources and timing
--------------------

Each unit was placed and routed alone with ``flow/ooc.sh`` at 133 MHz, seed
1. The runs are recorded, with their commits, in the timing record of the
correction units and in that of every unit alone. The ``mismatch_corr`` row
is the run at 9e0dce6, with the multipliers' own registers, whose
flip-flops are not counted as FF.

=============  ======  ======  =====  =====  ======  ======  ========
Unit           LUT4    CCU2C   FF     EBR    EBR     MULT    fmax
                                             budget  (of)    (MHz)
=============  ======  ======  =====  =====  ======  ======  ========
mismatch_corr  405     744     2,129  32     32      24/24   171.5
power_integ    550     97      1,333  12     12      4/4     179.4
meas_accum     2,110   289     4,079  6      5       3/3     164.2
=============  ======  ======  =====  =====  ======  ======  ========

The requirements give 3,500 LUTs for each correction and 2,000 for each
integrator. nextpnr counts 2,127 and 766 logic cells (LUT4 and carry
halves). The measurement unit has no LUT figure in the requirements. It
takes 2,958 logic cells, most of them in its 64 bin comparators and slot
table multiplexers.

Verification
------------

``tb/unit/corr/run.sh`` lints each unit with Verilator ``-Wall``, writes the
vectors with ``tb/unit/corr/vectors.py`` and runs one Verilator testbench
per unit. Every output bit is compared, a testbench fails if it compared
fewer items than planned, and the script exits non-zero on any failure.
Expected values come from ``model/ffts/arith.py``, except the measurement
products, which the vector script computes from their definition on Python
integers.

=================  ==========================================================
Testbench          Cases
=================  ==========================================================
tb_mismatch_corr   36 frames, 23 compared (23,552 outputs). Random core bins
                   and coefficients at full 17-bit range, ideal coefficients
                   with frames of a real signal, two full set loads with a
                   swap at a dump boundary, a write four cycles before the
                   boundary whose word is read in the first cycle after it,
                   a token toggle with no pending swap, a reset in
                   mid-frame with an entry offered in the first cycle after
                   it and taken in the second, ``out_first`` timing, tokens,
                   set and generation
tb_power_integ     8 dumps of 3 or 4 frames, every word of 7 read back (14,336),
                   all first/accumulate combinations, power of 2\ :sup:`35`,
                   backdoor preloads that end exactly at 2\ :sup:`54` - 1
                   (flag clear) and beyond it (flag set), flag cleared by
                   the next first frame, ``frame_done`` timing and token,
                   reads of the bank in use, read-after-write assertion,
                   a reset inside dump 5 (not compared) during a readout
tb_meas_accum      7 dumps of 3 frames: bins 449 to 512 and 0 to 63 (64
                   adjacent bins each, with the real bins 0 and 512), a list
                   with repeated bins, bins 600 and 1,023 and 40 slots, a
                   dump with the mode off, preloads that saturate at both
                   signs, a new list offered inside the last frame of the
                   dump before, ``frame_done`` timing and token, a reset
                   inside a frame with the mode off during a readout
=================  ==========================================================

``tb/unit/corr/plant.sh`` copies the sources, plants one fault at a time and
fails unless the testbench run (without lint) fails. It plants nineteen: the
correction rounding bit, shadow set address, swap condition, ``out_first``
timing, ``cmd_ready`` in reset and a multiplier without its output register,
the integrator ``frame_done`` timing,
saturation, first-frame rule and busy-bank read, a repeated address that
must trip the read-after-write assertion, and the measurement saturation,
slot sharing, product sign, bin list timing, ``frame_done`` timing, and the
setting and clearing of its saturation flag, and a capture buffer read from
the half being filled, which must stop on the collision check of
``corr_sdp_ram``. All nineteen were caught, each by a data or timing
mismatch of its own testbench or by that check, and not by lint. The script
runs in ``make release-gate``.

The integrator and measurement testbenches reset their unit inside a frame
while the idle bank is read out. The readout continues through the reset,
including a read in the first cycle after it, the cut frame gives no
``frame_done``, and the next first frame starts cleanly.

Not covered: random seeds other than 1, and a formal proof of any property
of these units.
