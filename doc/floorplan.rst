Floorplan
=========

Each subband chain is placed on the half of the device next to its
converter. Subband A (its ``adc_capture``, both ``fft1024``, both
``pair_split``, ``mismatch_corr``, ``power_integ`` and ``meas_accum``) is
placed in the left half and subband B in the right half. Frame control, the
readout, the register file, the queue, the SDRAM controller and the Ethernet
units are placed in the upper middle, next to banks 0 and 1. The regions are
set before packing by ``constraints/floorplan.py``, which nextpnr runs with
``--pre-pack``. The regions bind the block RAMs and multipliers, and the
logic follows them.

Regions
-------

The LFE5U-85F grid has columns 0 to 126 and rows 0 to 95, with banks 0 and 1
at row 0. Block RAMs sit in rows 22, 46, 70 and 82 and multipliers in rows 10,
34 and 58, so two thirds of the multipliers lie in the upper half. Column 63
is the centre of the device and holds multipliers only.

==============  ==============  ===========================  =================
Region          Columns, rows   Bound blocks                 Sites
==============  ==============  ===========================  =================
subband_a       1-62, 1-94      subband A                    108 DP16KD, 81
                                                             MULT18X18D
subband_b_ram   64-125, 1-94    subband B's block RAMs       100 DP16KD
subband_b_mult  63-125, 1-94    subband B's multipliers      75 MULT18X18D
system_ram      36-90, 1-22     system units' block RAMs     23 DP16KD
system_mult     36-91, 1-34     system units' multipliers    48 MULT18X18D
==============  ==============  ===========================  =================

The subband regions hold 41,480 LUT4 sites each. The system regions overlap
both subband regions. They cannot be cut out of them, because rows 10 and
34 hold two thirds of the multipliers and each subband needs its own share
of them, and nextpnr lets the regions share the overlap. The static placer
treats a region as a target rather than a bound, and leaves one or two
blocks of a seed just outside their regions even where the regions have
free sites (full-device record).

nextpnr's refinement after the static placer loops for good when a block
lies outside its region and no site of the block's type lies within one
tile of the point where the region's edge clamps it, because the window in
which it draws sites shrinks to one tile around that point. The regions are
therefore set per block type, and every edge lies on a row or column that
holds sites of its type: the system block RAMs end on row 22 and columns 36
and 90 (next to the sites of columns 37 and 89), the system multipliers on
row 34 and columns 36 and 91, and subband B's multipliers start at column
63, whose multipliers a subband B multiplier is clamped onto, where column
64 holds none. The earlier system region of both types (columns 36 to 90,
rows 1 to 40) clamped block RAMs to row 40, six rows from any site, and
seeds 1 and 3 of a full-device run stopped this way (full-device record).

``constraints/floorplan.py`` checks before placement that every region edge
with sites of a bound type beyond it holds a site of that type within one
tile of it on each row (or column) of such sites, and that every region has
more sites than its blocks and the free blocks of the type. It stops
nextpnr if either fails. After placement nextpnr runs
``constraints/region_report.py``, which lists every bound block outside its
region and stops the run only if a bound block was not placed. The scripts
print these counts with every run:

==============  ==========  =====  =====  =========================
Region          Type        Cells  Sites  Sites when the other
                                          regions fill those shared
==============  ==========  =====  =====  =========================
subband_a       DP16KD      74     108    97
subband_a       MULT18X18D  55     81     79
subband_b_ram   DP16KD      74     100    89
subband_b_mult  MULT18X18D  55     75     73
system_ram      DP16KD      11     23     0
system_mult     MULT18X18D  2      48     0
==============  ==========  =====  =====  =========================

The halves hold different numbers of blocks, because the block RAM and
multiplier columns do not fall evenly on both sides of the centre (chapter
on derived sizes and margins, Block RAM and multipliers). The netlist of
``flow/synth.sh`` at c5aba6f holds these cells, counted from the cell names
as ``constraints/floorplan.py`` matches them. At c549de6 nextpnr packing the
netlist with the script (the command of ``flow/pnr.sh`` with
``--pack-only``) printed 129 bound cells for each subband, 11 and 2 in the
system regions and none unbound:

==========  ======  ======  ==========  ==========  =============  =======
Region      DP16KD  Bound   MULT18X18D  Bound       LUT4 and       FF
                                                    carry halves
==========  ======  ======  ==========  ==========  =============  =======
subband_a   108     74      81          55          13,917         13,898
subband_b   100     74      75          55          13,980         13,985
system      23      11      48          2           16,380         17,954
device      208     159     156         112         44,400         45,926
==========  ======  ======  ==========  ==========  =============  =======

The logic columns are the synthesis counts of each region's cells (LUT4 plus
two for every CCU2C), which the placer adds to by packing, and the device
row includes 123 logic cells and 89 flip-flops that synthesis named after a
top-level port (in the converter and flash SPI masters, the PHY reset counter
and the SDRAM read registers), which no pattern of the script matches. The logic is not bound, so the figures only show
where it is drawn. The right half keeps 26 block RAMs and 20 multipliers
spare. The system units' block RAMs are those of the Ethernet unit (5), the
queue (4) and the readout's record FIFO (2), and their multipliers the
readout's gain. Their logic exceeds the LUT4 sites of the upper middle, so
part of it lands in the subband regions around it, which the placement
picture of each run shows.

Assignment
----------

Cells are assigned by the hierarchical name that synthesis keeps in each
cell name. The chain of each subband is one instance of ``subband``
(``core.subband_a``, ``core.subband_b``), which holds both FFTs, both pair
splits, the correction, the integrator and the measurement accumulator.
These, and the capture units ``core.capture_a`` and ``core.capture_b``, go
to their subband. Every other block goes to the system region of its type.
I/O cells, PLLs and clock cells are placed at their pins.

Only the block RAMs and multipliers are constrained. The logic cells follow
their blocks, and the placement picture of each run shows where they land.
Constraining logic cells as well did not place. The static placer did not
leave its strict legalisation in 20 minutes, with or without regions, and
HeAP with logic cells in regions either gave up on a carry cell added by the
packer or did not finish its first iteration. The run record gives the
details. The script prints the number of cells per region and the
number left unconstrained (blocks whose names lost their hierarchy in
synthesis).

Replicated registers
--------------------

A register whose fanout spans many cells is copied where the routing
congestion maps of router2 showed it among the most overused nets. The
copies are named with the suffix ``_replica``, and ``flow/synth.sh`` splits
their flip-flop cells into single bits and sets ``keep`` on them before
``synth_ecp5``, because ``opt_merge`` would otherwise fold identical
flip-flops back into one. Without the split, a vector of one-bit copies kept
only its multi-bit cell and still lost its copies.
``flow/check_replicas.py`` then fails the synthesis if a declared copy has
fewer flip-flops in the netlist than bits in the source.

=========================================  ======  ======================================
Register                                   Copies  Sinks per copy
=========================================  ======  ======================================
``meas_accum.bin_1_replica``               8       eight 10-bit slot compares
``dump_stitch.copy_low_a_replica``         8       one 8-way select of subband A's 10 bits
``dump_stitch.copy_low_b_replica``         8       one 8-way select of subband B's 10 bits
``meas_accum.allocate_4_replica``          8       eight slot-table updates
``mismatch_corr.read_addr_replica``        2       the read ports of the four banks of a half
``mismatch_corr.data_re_3_replica``        2       the four multipliers of a half
``mismatch_corr.data_im_3_replica``        2       the four multipliers of a half
``mismatch_corr.data_sum_3_replica``       2       the four multipliers of a half
``regfile.decode_addr_replica``            1       the address decode, apart from ``held_addr``
``regfile.bin_select_replica``             8       one 16-way select of 10 bits
``regfile.group_select_replica``           1       the 8-way bin group select of the read
``regfile.offset_select_replica``          1       the 8-way offset select of the read
``regfile.bins_written_replica``           8       the enables of sixteen bin slots
``regfile.bin_data_replica``               8       the data of sixteen bin slots
``frame_ctrl.bin_load_replica``            16      the load enables of eight bins of one list
``meas_accum.list_load_replica``           8       the load enables of eight bins
``capture_core.tap_target_replica``        9       one lane's tap compare and direction
=========================================  ======  ======================================

The register file's address copies exist because ``request_addr`` and
``held_addr`` hold the same bits and synthesis merged them into one register
with every address use as its load. In the baseline run of the cross-device
pass its bit 2 reached the offset read select 3.88 ns and 4.66 ns away
(full-device record).

The correction's copies answer a different problem. In the release run at
805d869 one of its longest clk_sig nets was a core value that fed the
multipliers of both halves through an adder (6.27 ns and 2.93 ns). Each half
now has its own read address and core values, with the sum formed before the
register. The other, the write address into the far bank, ran through the
collision bypass of the bank (flow chapter) and went with it. Copies of the
write port per bank were tried and left out, because on seed 1 they added
about 11,000 to the placer's wirelength of about 450,000 (full-device
record).
