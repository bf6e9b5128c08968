Known issues
============

This list holds every part of the image that is not yet built or not yet
integrated, every check that was not run or did not pass, and every target
not yet met. Each entry gives its reason.

Units not yet integrated
------------------------

The top level ties these units off in ``ffts_core`` (or ``subband``). Each
tie-off holds its outputs at an idle value, and synthesis removes the logic
that only a missing unit would drive, so resource and timing figures of the
whole device are partial until the list is empty.

==============  ============================================================
Unit            Tie-off
==============  ============================================================
flash access    not built (boot chapter). Flash pins are idle, LOAD_COUNT
                reads zero, the flash registers (0x0900 to 0x09FC) answer
                with an error.
chopper gating  a later change, the input is placed and unused.
==============  ============================================================

The converter power-down outputs (``adc_a_pdwn``, ``adc_b_pdwn``) are driven
low, because no register of the specification controls them.

Checks not run or not met
-------------------------

Whole device
~~~~~~~~~~~~

- The release flow at cfa52c3 (full-device run record) meets every clock
  and hold on the committed seed 1 and on seed 4, with the routed crossing
  bounds met on all four seeds. Seed 2 misses clk_sig (99.93 MHz) and
  clk_sys (96.70 MHz), and seed 3 misses clk_sys (89.41 MHz). Seed 1 meets
  clk_sig by 0.04 MHz and clk_sys by 0.45 MHz, so a change of the netlist
  can lose the committed seed. Of seeds 1 to 8, three meet every clock. The paths left are the Ethernet register read
  multiplexer and frame decoder in clk_sys, the signal reset release through
  its DCCA at the device edge, and the correction's multipliers, which yosys
  maps without their input and output registers.
- nextpnr-ecp5 0.11.1 prints hold violations only when it finds them and
  gives no hold slack otherwise. ``flow/hold_check.py`` gives the slack from
  the routed netlist, with the skew of the primary clock lines taken as zero
  and assumed hold figures for six I/O cell pins that the Trellis database
  lacks (flow chapter). Neither is a sign-off hold analysis with clock
  insertion delays.
- The floorplan binds only block RAMs and multipliers. Regions for all logic
  did not place with nextpnr 0.11 (runs C to F), and regions for the capture
  units' logic alone did not either: the static placer did not leave its
  strict legalisation (run P4) and HeAP found no legal place for a capture
  cell (run P5).
- The correction's and the FFTs' multipliers are mapped by yosys without
  their input or output registers, so a product path runs from a fabric
  register through the MULT18X18D to a fabric register (about 3.1 ns of cell
  delay). It is the nearest clk_sig path on several seeds.

Units alone
~~~~~~~~~~~

- Every unit meets a third above its clock alone on seeds 1 and 2 at
  cb319b7 (record of every unit alone). Seeds 3 and 4 and ``reg_decode``
  alone were not run, and the changes after cb319b7 were not timed alone.

Top-level testbench
~~~~~~~~~~~~~~~~~~~

- Dumps are 16 frames in the testbench (``MIN_DUMP_FRAMES``), and the
  coefficient banks are preloaded through a backdoor except in
  ``coefficient_swap`` (1,024 words through the register protocol) and
  ``front_door_load`` (the full set, release list only).
- Records are checked twice, at the record FIFO inside ``ffts_core`` and
  as UDP datagrams from the PHY model, through the SDRAM model on the image's
  pins. ``queue_fill`` (fill the 2,048-slot queue with the link pulled) cannot
  run, because the queue depth is a fixed local parameter and filling it
  takes about 2,048 dumps; it is listed in ``tests/known_failures.tsv``.
  Host acknowledgements and a system reset in mid-drain with a late
  acknowledgement run only in the queue unit testbench.
- No top-level case runs measurement mode, PPS faults, 64 adjacent chosen
  bins or a PHY at 100 Mb/s. These are covered by unit and model tests only.
- Fault ranges after a stuck lane or a realignment are learned from the run
  and fed back into the expectation. The guards (stuck-lane fault starts at
  the model's idle rule, no fault into the last dump, aligned at the end)
  still let a realignment that lasts longer than needed pass, as long as it
  ends before the last dump. ``realign_across_boundary`` and
  ``domain_resets`` pass only on their learned rerun.
- Line coverage is 94.1 % on the release list at 9b237fe (the RTL of
  cfa52c3). The register blocks of the queue and the converters are the
  least covered (67 % and 68 %).
- The reset of each domain alone in mid-traffic is run by
  ``domain_resets``. RESET bit 3 keeping the Ethernet registers is tested on
  ``eth_top`` alone.
- The converter registers (``capture_regs``, 0x0600 to 0x067C) have no
  testbench of their own. They are reached only through the top-level
  testbench.

Design limits and other
~~~~~~~~~~~~~~~~~~~~~~~

- The words between the moment a data lane stops and the moment its idle
  limit is reached are wrong and not flagged (capture chapter).
- The run number repeats after an image load because LOAD_COUNT reads zero.
- The crossing report does not cover the flash access, which is not built.
- The release target (``make release``) has not been run from a clean
  checkout as one command.
- The netlist smoke test last passed at 609f3b7. Its rerun at d7f53ac had not
  ended 110,000 cycles past where the RTL case ends when the session
  stopped; the cause was not looked for (netlist smoke record).
