Known issues
============

This list holds every part of the image that is not yet built, every check
that was not run or did not pass, every target not yet met and every
weakness found by a test or by reasoning. Each entry gives its reason.

Units not yet built
-------------------

The converter power-down outputs (``adc_a_pdwn``, ``adc_b_pdwn``) are driven
low, because no register of the specification controls them.

Checks not run or not met
-------------------------

Whole device
~~~~~~~~~~~~

- Release 1.2 at f16d9fc (release record) meets every clock and hold on
  the committed seed 1 and on seed 3, which the requirements ask for, but
  misses the project's two release goals that releases 1.0 and 1.1 met.
  Seed 1 is 0.7 % above clk_sys (100.7 MHz, the dump queue's request
  address into its store logic and register read value, 8.82 ns of 9.93 ns
  routing), not 3 %, and two of four seeds meet, not three: seed 4 missed
  clk_sys (97.9 MHz, the register file's answer into a written-data
  register, 9.10 ns of routing), and seed 2's router2 did not converge and
  was stopped by ``PNR_TIMEOUT``, as on seed 2 of Run AC. The RTL changed
  against release 1.1 by one flip-flop of the readout, so the loss is the
  placement's, from the new floorplan regions and the changed netlist.
- ``make release`` does not check the free disk space before it starts.
  The disk filled during release 1.1 at 608d018 (old run folders and
  builds on the machine), and its top-level part lost its log and failed;
  the part passed when run again (release record).
- The static placer did not converge on ``meas_accum`` alone within the
  2,400 s limit of ``flow/ooc.sh`` in the release at da83745 (no timing
  report on seeds 1 and 2), nor on ``power_integ`` alone on seed 1 of
  release 1.1, once its squares were in the multipliers' output registers.
  ``flow/ooc_all.sh`` now places both units alone with HeAP, and names the
  placer of every unit run; neither unit alone is shown to place with the
  static placer.
- The golden image is taken from the first of seeds 1 to 3 that passes every
  check (``flow/golden.sh``), not from a committed seed, because it met on
  one of three seeds in the release run at da83745 and in Run Y, and on none
  in Run Z2 (full-device record).
- nextpnr's refinement after the static placer loops for good when a
  block RAM or multiplier lies outside its region and no site of its type
  is near the region's edge. This stopped seeds 1 and 3 of Run AC and is
  the likely cause of the stop on seed 2 of Run Y, which was not traced
  (full-device record). Every region now ends on sites of its blocks'
  type, and ``constraints/floorplan.py`` refuses regions whose edges have no
  sites next to them (floorplan chapter). The
  loop itself was found from stack samples of the stopped process and the
  placer's published source, not in a build of nextpnr with symbols, so the
  cause rests on that reading and on the runs that followed the fix.
  ``flow/pnr.sh`` stops any run after ``PNR_TIMEOUT`` (4,800 s) and fails
  it, so a stalled seed counts as a seed that did not meet.
- Three fixes before that one failed (full-device record). Regions built
  site by site, with 16 block RAM sites of row 22 kept for the system units,
  stopped all seven nextpnr runs of the release at 988dcbd, because the
  static placer legalises into a region's bounding box and put subband
  block RAMs on the kept sites. Leaving the system units' blocks unbound
  spread them over the device and missed timing on seeds 1 and 4. A system
  block RAM region down to row 46 drew the register file down and missed
  clk_sys on the one primary seed that routed.
- The static placer leaves one or two bound blocks of a seed just outside
  their regions, even where the regions have free sites, and the refinement
  does not always move them back. ``constraints/region_report.py`` lists
  them after placement but does not fail the run, so a block outside its
  region is judged only by the timing of its seed. Every site of the system
  regions is shared with a subband, and nothing reserves sites for the
  system units, because regions are rectangles to the static placer.
- The routed worst paths of every clock are mostly routing (6.6 to 7.1 ns of
  8.2 to 8.7 ns on seed 1 of Run V), and the misses of the capture pass
  moved between units from run to run (full-device record). The margin of a
  future netlist change is therefore not predictable from these runs. The
  chopper-phase change was closed by its own runs (Runs AA and AB, release
  1.1), where the committed seed first missed in an integrator that the
  change did not touch.
- Hold is decided by nextpnr's own check and by ``flow/hold_check.py`` with
  the skew of the primary clock lines taken as zero and an assumed hold
  figure for six I/O cell pins that the Trellis database lacks. The database
  has no delay for the primary clock network, so hold with clock skew is not
  shown. ``flow/seeds.sh`` runs the check a second time with the skew of the
  routed clock tree at an assumed 39.1 ps per tile (the slowest general
  routing per tile) and reports it beside the verdict. At that figure every
  routed seed of cfa52c3 misses hold on clk_sig (about -0.6 ns) and clk_sys
  (-1.35 to -1.96 ns), and at 10 ps per tile every seed meets it (hold skew
  record). nextpnr writes no routing for the resets on primary lines, so
  their clock-tree paths come from the layout.
- The worst hold slack of a seed at zero skew is the clock skew between a
  launching and a capturing register that every path of that seed can
  absorb: 0.264 ns in release 1.0 (clk_sig of seeds 1, 3 and 4, and 0.337 ns
  on seed 2, release record). Hold with clock skew would be shown by a
  published skew of the family's primary clock network below that figure,
  but none could be read. The ECP5 and ECP5-5G Family Data Sheet was sought
  in indexes of public documentation and web pages, which held only the
  ECP5 and ECP5-5G High-Speed I/O Interface technical note, whose interface
  figures point to the data sheet's External Switching Characteristics, and
  third-party summaries of the data sheet without the figure. A primary
  clock skew of 450 ps quoted in a public repository comes from the data
  sheet of the CrossLink family and was not used.
- The floorplan binds only block RAMs and multipliers. Regions for all logic
  did not place with nextpnr 0.11 (runs C to F), and regions for the capture
  units' logic alone did not either (runs P4 and P5).
- yosys 0.69 does not map the DP16KD output register, so every block RAM
  output reaches its first register with about 4.3 ns of clock-to-output.
  These are the next clk_sig paths of the correction and the FFTs.
- ``rst_sig`` still reaches logic through one LUT in a few places: the active
  set loads of the correction units, frame control's set and bin loads, the
  readout's record FIFO, the capture units and the measurement unit's list
  load, which drives about 700 clock enables.
- The chopper pin's delay to its synchronizer has not been read from a
  placed netlist.
- The two resets of a toggle crossing are asserted from one source but
  reach their flip-flops by different routes. The receiving side must be
  in reset within two periods of its clock after the sending toggle is
  cleared (clocks chapter, Resets of toggle crossings), and neither
  ``flow/crossings.py`` nor any routed report checks this bound.
- ``flow/crossings.py`` does not see the inputs of bidirectional pins (MDIO,
  SDRAM data), because their pad bits have a driver in the netlist. Both are
  synchronous to the system clock and are timed by their budgets.
- The 16 multipliers of the integrators, the measurement units and the
  readout have no input or output registers.
- The collision check of the integrator and measurement banks covers the
  integration's own reads only. The readout's reads of a bank are not
  checked in the RAM, because the units cannot tell a readout read from an
  idle one. They rest on the readout starting after the bank's last write,
  and a stale word would show in the bit-exact spectra of the top-level
  cases.
- The collision check of the Ethernet datagram buffer in ``eth_sys`` reads
  two signals of ``eth_tx_send`` by hierarchical reference, so renaming
  them breaks the check at build time.

Logic depth left in the whole device
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The two passes on logic depth (full-device record, Runs T and A) left these
paths deeper than about 5 LUT levels, ranked by ``flow/logic_depth.py`` on the
synthesized whole device. The ranking is an estimate and moves by tens of
endpoints from one synthesis to the next.

- The alignment sequencer's ``sent`` (fanout 34) into ``leave`` and the step
  strobes, with 40 endpoints at or above 10.5 ns estimated and a worst of
  12.0 ns.
- The flash boot sequencer's clock enables from the controller's state
  (about 10.8 ns) and the SPI engine's phase compares (about 9.7 ns).
- The readout's state into ``issue`` (fanout 40), the channel step and the
  range and zero compares (12.6 ns), the ``live`` flag's next-state input
  (11.6 ns) and ``in_flight`` (9.9 ns).
- The dump queue's rewind (``in_flight == 0`` into the acknowledgement
  timer clear), the record skid buffer's ``record_move`` (about 43 clock
  enables from the queue's combinational ready), the queue register read
  multiplexer, the SDRAM controller's ``idle_free`` input and the send path
  from ``tx_ready`` through the fragment read address.
- Frame control's ``armed`` flag has a simulation check that it equals the
  expression it replaces, but a planted fault that drops ``!pulse`` from its
  unlocked branch was not caught, because the frame testbench never sends a
  pulse in the cycle that the candidate's age enters the window.

Units alone
~~~~~~~~~~~

- Every unit meets a third above its clock alone on seeds 1 and 2 (record of
  every unit alone, last sections). Seeds 3 and 4 were not run.

Top-level testbench
~~~~~~~~~~~~~~~~~~~

- Dumps are 16 frames in the testbench (``MIN_DUMP_FRAMES``) except in
  ``full_rates``, and the coefficient banks are preloaded through a backdoor
  except in ``coefficient_swap``, ``front_door_load``, ``measurement_mode``
  and ``full_rates``.
- The fault ranges after a stuck lane, a REALIGN or a capture reset are
  checked against the bounds of the capture chapter (Realignment time). The
  bound is about 860 samples wide, mostly from letting every synchronizer
  take one more edge over about 284 commands, so an attempt about 6 us longer
  than the measured ones still passes. The tap moves of an attempt are read
  from the image's own tap registers, the 4 to 21 samples between the
  capture FIFO and the FFT inputs are bounded from the FIFO band and not
  traced, and a failed attempt is not covered. The earlier learned runs
  flagged about 1,500 samples fewer on the same cases, which was not
  examined.
- The capture chapter gives 65 unflagged words after a lane stops in one
  place and 63 in its results table.
- ``lane_stop_sweep`` holds one lane low at a time at ten positions, and
  releases it 64 samples after its first flag, so a lane that stays low
  into the realignment is not run with the fault window. The sweep over
  every position from 80 samples before a frame's end to 20 after it runs
  in the model only (``test_lane_stop_sweep``).
- The generator's own check of a stopped lane judges only the frames that
  hold a wrong word, so it fails on a model window of 1,024 samples but not
  on one of 1,025 to 1,039. The exact window length is checked by the
  record comparison of the two last stops of ``lane_stop_sweep``.
- The top-level testbench is built with ``-Wno-fatal``, so frame control's
  elaboration check of ``FAULT_WINDOW`` (it must end inside the frame after
  next) is only a warning there. A window of 1,024 built and ran until
  frame control's simulation check stopped it on an amendment of a token
  that had left the queue.
- ``pps_events`` runs on a build whose pulse period is 10,000 cycles
  (``PPS_PERIOD``), so the image's own period of 10\ :sup:`8` cycles is
  not simulated at the top level. The pin is driven in exact cycles, so the
  synchronizer's metastability is not modelled.
- After the system reset of ``late_ack_after_reset`` only the record words
  that the specification fixes are checked, because that case has no second
  model run. ``queue_reset_mid_drain`` resets the whole image in mid-drain
  and compares the run after it with a model run of its own, but no case
  resets it while case records are still being made.
- The system reset of ``queue_reset_mid_drain`` fell while the queue passed
  a fragment to the Ethernet unit (sender state 5), and the PHY model saw no
  cut frame, so a datagram cut on the wire by a system reset is not run at
  the top level. Where the reset falls is decided by the simulation and is
  checked only to be in mid-drain.
- The PHY model does not take ``phy_reset_n``, so its link stays up through
  a system reset and an Ethernet reset, where a PHY would drop it while the
  image holds the pin low (10.5 ms). The run after the system reset of
  ``queue_reset_mid_drain`` and ``late_ack_after_reset`` sends its first
  datagram at the image's first poll, about 1 ms after the reset.
- The top-level testbench connects its flash model in
  ``records_after_abandon`` only. Every other case ties the flash MISO low,
  so the boot sequencer reads a full counter sector of invalid words and
  starts each case with a load count of 16,385 (run number 0x4001 in the
  upper half). The flash access itself is run by the boot testbench.
- The page program time of the top-level flash model is fixed in the build
  (0.78 ms). ``records_after_abandon`` needs the count word to finish
  between the first frames of dumps 4 and 5, and checks that it does with
  about 76 us of margin on one side and 79 us on the other, so a change of
  the boot or setup timing fails the case until the time is chosen again.
  At 0.9 ms the count word finished after dump 5 began, dump 3 was
  abandoned as well with nothing in the record FIFO, and dump 4's word 13
  read 2.
- An abandoned record with no entry in the record FIFO clears the readout's
  count of words in flight, so the fault of that count that lost every
  record after an abort entry hid wherever such an abandonment followed. The
  unit testbench's first runs and a run of ``records_after_abandon`` at
  0.9 ms kept their records for this reason. ``records_after_abandon`` runs
  on the main build of 2,048 slots, not the four-slot build.
- ``queue_fill_measurement`` fills the four-slot build, so the top level
  holds four measurement records and never a full queue of 2,048. The 2,048
  slots are filled in the queue unit testbench with records of random
  length. The lead records of the case are checked in their record type and
  dump number only.
- The landing rule is checked as the span of the landing latencies of one
  subband within a case, the lead's included, and not against a latency
  derived from the capture path. A fault that moves every landing alike,
  such as another FIFO start level, is not caught by it. A fault that moves
  a realignment's landing by two groups is caught only where the
  realignment would otherwise land on the lead's stream offset, as in
  ``realign_across_boundary``. Where it would land on the other offset of
  the pair, the fault shows as an allowed move of one group. A read side
  that starts at level 10 after a FLUSH, planted in a copy, moved the
  landing of ``realign_across_boundary`` by one group and passed
  (Top-level verification, Running).
- ``realign_phase_step`` moves the stream because its 9 ns step carries the
  eighth word after the FLUSH past the ``clk_sig`` edge that showed it
  before. A change of the capture path's latency can move that edge, and
  the case then fails on the missing move until its step is chosen again.
  The other cases land on the lead's stream offset, so a move at a fixed
  output phase is followed by the same code but is not run.
- The landing window assumes that every alignment samples the frame lane
  on the same DCO edge. The 127 delay taps span 3.2 ns, more than one bit,
  so two eyes of a lane can fit in the sweep, and an alignment that centres
  the frame lane in the other eye would add one bit (2 ns) to the latency.
  This was found by reasoning and not run.
- The synchronizer of the write pointer is not metastable in simulation,
  so a landing whose eighth word meets the setup window of a ``clk_sig``
  edge takes one value here and either value on the device. Both lie within
  the landing rule.
- ``phy_100_mbps`` holds two records at 100 Mb/s, and the PHY model still
  decodes what the image sends after the speed change, where a real PHY
  would lose it.
- CHOP_STATUS is tested in the register file testbench against a stand-in
  for frame control's chopper outputs. The testbench drives the resets of
  ``clocks`` without delays, so the receiving side of the chopper status
  crossings enters reset in the same time step whether it takes ``rst_sig``
  or ``rst_sig_sys``, and a copy that takes ``rst_sig_sys`` passed. The
  planted fault that leaves it and the status registers on ``rst_sys`` alone
  is caught. The order of the asynchronous reset assertions in the routed
  device is not timed.
- ``reset_alone_status`` puts its transmit underrun into the source toggle
  of the underrun crossing by a force, because the transmit MAC never
  underruns in normal operation. The level fault crossings are not
  prepared by the case, and their toggles were clear at its signal reset,
  so that crossing is run with a set toggle only in the capture unit
  testbench.
- The Ethernet reset of ``reset_alone_status`` falls between datagrams,
  because the PHY model keeps its link through ``phy_reset_n`` and the
  image, seeing no link loss, does not send again a record whose datagram
  the reset cut. In an earlier run of the case the reset cut a datagram of
  record 10 and the datagram checker failed on the missing record. A
  datagram cut by an Ethernet reset and sent again after the link loss is
  not run at the top level.
- The signal reset of ``reset_alone_status`` falls in mid-dump and clear of
  a readout, because the record checker rejects a record cut short at the
  record FIFO. A signal reset in a readout is not run. The queue unit
  testbench offers a record without its end entry followed by a new record,
  which is what the queue sees of such a reset.
- A REALIGN in the first cycle after a capture reset is taken or refused
  by ``cap_up`` at the register file's decision, which the case checks.
  Which of the two happens is not controlled. It was refused once, after
  the capture A reset of an earlier run of ``reset_alone_status``, and
  taken in the later runs.
- ``time_set_after_reset`` checks that the value reaches frame control after
  its reset. With no pulse in the case, the value never appears in a record.
- The check that every SDRAM request stays in a slot below ``QUEUE_SLOTS``
  can fail only in the four-slot build, and nothing checks at elaboration
  that ``QUEUE_SLOTS`` is a power of two.
- ``measurement_mode`` loads its coefficients through the register protocol
  close to a dump boundary. One more cycle per bus access in the register
  bridge moved the load past that boundary and failed the case (record 42
  kept the old generation), so the bridge change was taken out. The case's
  margin against the register path's latency was not measured.
- ``measurement_mode`` derives its coefficients from the model's measurement
  records, which the case checks equal to the image's.
- ``register_blocks``, ``queue_go_back_n``, ``phy_100_mbps``,
  ``measurement_mode``, ``queue_fill_measurement`` and
  ``queue_reset_mid_drain`` run in the release list only, for the time of
  the CI run. The boot cases (``make boot``, 4 minutes) run in the release list
  only as well.
- A signal reset restarts the model's timeline, so no case compares
  records across one. It is run in the register file testbench, the
  four-state run and the boot cases, and in mid-traffic after the compared
  records of ``reset_alone_status``, which checks only status registers and
  the order of the datagrams after it. Records across a system reset are
  compared only in ``queue_reset_mid_drain``, where it follows the case
  records.
- The netlist smoke test checks the lead records as datagrams. The netlist's
  own records were seen as datagrams only in one 12 ms probe run.

Full-length run
~~~~~~~~~~~~~~~

- ``full_drain`` times 32 of the 258 records that it holds when the link
  returns, and the rest of the backlog is not drained within the run. A
  full ring of 2,048 records is held only in the queue unit testbench. The
  queue fills with 9-frame dumps of a simulation build and, after the case
  stream, a quiet converter pattern, and only two of its records are
  compared with the model. DUMP_FRAMES is set to 196 by the backdoor.
- The host of ``full_drain`` acknowledges every record at once. A late
  acknowledgement, a window that stops the sender, a rewind or a link loss
  during a full-length drain are not run, and the drain at 10 ms dumps and
  the longest reboot are derived from the measured rate (budget chapter,
  Ethernet bandwidth).
- Dump 0 after a signal reset integrates 192 of 196 frames.
- The rate probes take the SDRAM controller's state numbers as typed
  constants.

Chopper cases
~~~~~~~~~~~~~

- The converter model takes a sample on a reference edge a fixed 3 ns
  before its word leaves, and the part's pipeline latency of 0 to 8 cycles
  is covered by classing each sample under every latency. Every edge of the
  runs reached the FFT input 19.1 to 19.8 cycles after the pin (``p =
  0``), so only this one path latency was run. The ends of the chapter's
  ``L`` (0 and 45 cycles), other levels of the FIFO band and a realignment
  that lands one sample group apart were not produced on purpose.
- The pin is driven at planned offsets inside a cycle and the synchronizer
  is not modelled as metastable, so every edge was decided 106 cycles after
  the cycle of its pin change, never 105, except at a release with the pin
  high, where the testbench allows both.
- Five points of ``chop_edge_sweep`` (``SWEEP_BOUNDARY`` in
  ``tb/top/cases.py``) rely on the 17 cycles from the synchronizer change to
  the FFT input seen in this testbench. The case fails, and does not pass
  unseen, when that moves by more than a cycle.
- The signal reset with the chopper running is the reset that starts the
  timeline of ``chop_signal_reset``, about 12 frames after the image was
  started in chopper mode, so no record was made before it. A signal reset
  in the middle of a case restarts the model's timeline and is not run.
- The CHOP_CONTROL writes at a boundary go by the backdoor and reached frame
  control 4 cycles after the write. Their side of the boundary depends on
  the phase of the system and signal clocks, so which sides a run covers is
  not fixed by the case. A write through the register protocol at a
  boundary was not run.
- CHOP_STATUS reads are placed at least 3,000 cycles away from each status
  event, so the spans of the model chapter (16 cycles for an edge, three
  frames for a dump with no frame integrated) are not checked at their
  ends.
- The sample-side check covers the case frames. The lead dumps, including
  the first dump after the signal reset, and dumps with chopper mode off are
  not checked by it.
- Of the chopper cases only ``chop_phases`` runs in the CI list (it covers
  review rows C1, C2 and C4 and the CHOP_STATUS reads); the other five run in
  the release list.

Boot and flash
~~~~~~~~~~~~~~

- Two device behaviours of the boot chapter are assumed, because only the
  introduction of the Lattice dual-boot note could be read: that PROGRAMN
  loads the running image's next pattern, and that a failed load goes
  through the jump command. The description of the Project Trellis change
  that added the jump command states both, as a second-hand source. Neither
  was seen on a board.
- Every power-up loads three images (golden, golden copy, primary), because
  ``ecpmulti`` chains the image at address 0 to the golden copy.
- Run numbers of earlier loads can repeat after a power loss during the
  erase of a full counter sector (once in 16,384 loads) or after two power
  losses in a row, each during the program of a count word. After a power
  loss during that erase the words are no longer in address order, and
  what the search finds is not specified.
- The flash status poll time-out (2\ :sup:`29` cycles, 5.4 s) has no test,
  because no parameter shortens it in simulation.
- The flash file was assembled from the release images but not loaded on a
  device.

Four-state run
~~~~~~~~~~~~~~

- Icarus 13 does not read the RTL as written (54 errors in five
  constructs), so the four-state run takes the RTL as elaborated and written
  back by yosys. A fault in the front end of yosys would be carried into that
  run (four-state record).

Chopper model
~~~~~~~~~~~~~

- CHOP_STATUS bits 1 and 2 follow the readings that the model chapter fixes
  where the chopper chapter leaves them open, and the delay with which the
  image shows each status event is an assumed span (16 cycles for an edge,
  three frames for a dump with no integrated frame). Frame control follows
  both readings and pulses an edge in its decision cycle, an edge inside the
  settling time two cycles later and an empty dump about 1,060 cycles after
  the end of the dump's last frame at the FFT input. The frame testbench
  checks these cycles against its own reference. The top-level chopper
  cases read CHOP_STATUS through the register protocol against the model,
  with every read at least 3,000 cycles from a status event, so the spans
  themselves are not checked at their ends.
- The model tests of the chopper run with ``min_dump_frames`` of 4 and dumps
  of up to 10 frames. The saturation of the edge offset at 4,294,967,295 is
  tested on the offset function, not in a run.

Chopper gating in frame control
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Frame control alone grew from release 1.0 (784bb9b) to the gating
  (4808487) from 511 to 779 LUT4, 300 to 372 CCU2C and 2,202 to 2,573
  flip-flops (yosys 0.69, ``synth_ecp5 -nowidelut``), 70 LUT4 and 75
  flip-flops of it for the fault window. The specification allows the
  readout to grow by a tenth. Frame control alone exceeds that, and whether
  its growth counts against that limit has not been decided.
- The saturation of the edge offset and of the settling age is tested by
  forcing the counters close to their limits in the frame testbench, not by
  running 2\ :sup:`32` cycles.
- The planted fault that drops the edge's own frame from the blanking is
  caught by the simulation check of the blanking flag, which stops the run
  before the testbench compares a token.
- The unit runs start each case from a signal reset. A signal reset in
  mid-dump with the chopper running is left to the top-level testbench.

Design limits
-------------

- In chopper mode, an edge decided in the first ``MIN_DUMP_FRAMES - 1``
  frames of a dump holds it to ``MIN_DUMP_FRAMES`` frames with every frame
  from the edge on blanked, so an edge just after a dump boundary costs up to
  196 frames (2 ms) of integration besides the settling time (chopper
  chapter, Dumps).
- The sender of the dump queue fetches each fragment from the SDRAM before
  it sends it, and not while it sends the one before, so a backlog drains at
  15.6 us per datagram (3,995 records per second) and not at the 10.4 us of
  the byte path to the Ethernet unit. The requirements set no drain rate,
  and the queue drains eight times faster than 2 ms dumps arrive (budget
  chapter, Ethernet bandwidth).
