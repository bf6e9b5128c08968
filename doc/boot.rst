Boot and flash
==============

The configuration flash holds the golden image twice, the primary image, a
boot attempt mark, a load counter and the device's fallback jump command.
The flash is a 128 Mbit SPI NOR part with 64 KiB erase sectors, 256-byte
program pages and 24-bit addresses (assumed part). The same sources give
both images, and the ``GOLDEN`` parameter of ``ffts_top`` alone selects the
golden behaviour (``VERSION`` bit 31). After configuration the image reaches
the flash through the flash controller (``flash_ctrl``) in ``clk_sys``,
which also runs the boot sequencer.

The fabric of the ECP5 has no primitive that starts a new configuration, so
the image drives the output ``reload_n`` low to start one. The board wires
``reload_n`` to the device's PROGRAMN pin with a pull-up, and the output is
open drain (driven low or released). A low PROGRAMN makes the device load
the next pattern of the running image.

Device behaviour
----------------

The points below decide the layout. Their sources are the Lattice technical
note "LatticeECP3, LatticeECP2/M, ECP5 and ECP5-5G Dual Boot and Multiple
Boot Feature" and an experiment with the installed ``ecpmulti`` (Project
Trellis 1.4-12-ge821bcb) on two stand-in bitstreams for the LFE5U-85F.
Only the introduction of the technical note could be read. Its device
sections and the "ECP5 and ECP5-5G sysCONFIG Usage Guide" were not found,
so every point marked "experiment" or "assumed" below must be confirmed
against those documents and on a board.

==============================  =============================================  ==========
Point                           Behaviour                                      Source
==============================  =============================================  ==========
first load                      At power-up the device loads the pattern at    note,
                                flash address 0.                               Introduction
fallback                        When a pattern is corrupt, the device loads    note,
                                the known good (golden) pattern instead.       Introduction
golden protection               The golden pattern is placed in sectors that   note,
                                the flash's sector lock can protect.           Introduction
next pattern                    Each image written by ``ecpmulti`` carries a   experiment
                                next-pattern address (``BOOTADDR``, address
                                bits 23 to 16) and has multi-boot enabled.
PROGRAMN                        A low PROGRAMN loads the running image's       assumed
                                next-pattern address. ``ecppack`` describes
                                ``BOOTADDR`` as the next boot address.
chain                           ``ecpmulti`` gives input 0 the golden copy as  experiment
                                its next pattern, the golden copy input 1,
                                and the last input address 0. The golden
                                copy must lie above input 0 and below input
                                1, and ``--golden`` needs at least two
                                inputs.
jump command                    ``--golden`` writes a jump command in the      experiment
                                last 256 bytes of the flash (from
                                0xFFFF00). It carries the golden copy's
                                address with the read opcode 0x03.
image format                    ``ecpmulti`` writes each image uncompressed    experiment
                                behind 256 bytes of 0xFF. An LFE5U-85F image
                                then ends 0x1D6B29 bytes after its start.
failed load                     A load that fails (bad preamble, device ID or  assumed
                                CRC) reads the jump command and loads the
                                golden copy. If that load fails too, the
                                device stays unconfigured until PROGRAMN or
                                power is cycled.
==============================  =============================================  ==========

The description of the Project Trellis change that added the jump command
to ``ecpmulti`` ("Added the dual-boot/multi-boot jump table just before the
end of the SPI flash") states both assumed points as well. A PROGRAMN pulse
loads the next bitstream of the chain, and without the jump command the
golden bitstream is not used when the primary one is corrupted. That is a
second-hand source, so the two points stay marked as assumed.

The jump command therefore sits at the top of the flash, away from the
image at address 0, and serves only the fallback, while a reload follows the
next-pattern address. Because
``ecpmulti`` chains the image at address 0 to the golden copy and not to
the primary image, one reload from address 0 lands in the golden copy, so
the boot attempt mark has two steps (Boot sequence).

Layout
------

The flash file is assembled by ``ecpmulti`` with the golden image as input
0, the golden image again as ``--golden`` and the primary image as input 1
(``make flash-image``). ``flow/check_flash_image.py`` holds this table as
its constants, compares them with this chapter and reads the built file
back against them.

==========  ========  ====================================  ===========
Offset      Size      Content                               Next
==========  ========  ====================================  ===========
0x000000    4 MiB     golden image, loaded at power-up      0x400000
0x400000    4 MiB     golden image, fallback copy           0x800000
0x800000    4 MiB     primary image                         0x000000
0xC00000    64 KiB    boot attempt mark
0xC10000    64 KiB    load counter
0xC20000    3.8 MiB   unused, erased
0xFF0000    64 KiB    jump command at 0xFFFF00 to 0x400000
==========  ========  ====================================  ===========

The golden area is 0x000000 to 0x7FFFFF together with the jump sector
(0xFF0000 to 0xFFFFFF). The host can program and erase only 0x800000 to
0xC1FFFF (primary image and both control sectors). The image never writes
the flash's status register, so the golden area can also be locked by the
flash's block protection, set when the board is programmed. An uncompressed
image takes 1.84 MiB, and block RAM contents can add at most 0.46 MiB (208
blocks of 18 kbit), so each 4 MiB area keeps at least 1.7 MiB spare.

Boot sequence
-------------

After every image load the sequencer owns the flash. It waits until the
flash reports no write in progress, advances the load counter, and then
handles the boot attempt mark as below. The golden image handles the mark
at once. The primary image first waits until ``rst_sys`` has ended and the
signal domain is ready (STATUS bit 8), which needs both PLLs locked.

The mark sector holds two marks, word 0 at 0xC00000 and word 1 at 0xC00004.
A word counts as programmed when it is not 0xFFFFFFFF, so a word that a
power loss left partly programmed counts as programmed. The mark state is 2
when word 1 is programmed, otherwise 1 when word 0 is programmed, otherwise
0 (clear).

=====  ==================================  ==================================
State  Golden image                        Primary image
=====  ==================================  ==================================
0      programs word 0 with 0x00000000,    nothing
       waits until the flash reports
       the program finished, then
       drives ``reload_n`` low
1      as state 0, with word 1             erases the mark sector
2      stays and serves the registers      erases the mark sector
=====  ==================================  ==================================

A normal power-up therefore runs the golden image at 0x000000 (state 0 to
1), the golden copy at 0x400000 (1 to 2) and the primary image, which
clears the mark. The cases that matter are these.

==================================  ==========================================
Event                               Outcome
==================================  ==========================================
primary image fails to load         The device falls back to the golden copy,
                                    which finds state 2 and stays.
primary image loads but its PLLs    The mark stays at 2, so the next power-up
never lock                          or reload stays in the golden image.
power lost between the two golden   The next power-up finds state 1, programs
loads                               word 1 and reloads into the golden copy,
                                    which stays.
reload from the primary image       Its next pattern is address 0, so the
                                    sequence starts again with a clear mark.
==================================  ==========================================

A golden image that stays shows ``VERSION`` bit 31 and serves every
register, so the host can write a new primary image, erase the mark sector
and start a reload (FLASH_COMMAND operation 4). A reload from the image at
0x000000 passes through the golden copy, and one from the golden copy goes
straight to the primary image. While ``reload_n`` is low the image stays
busy and the device clears it.

The sequencer runs once per image load. Its done flag, the load count and
its valid bit are set only by configuration and keep their values through
a system reset. A system reset while the sequencer runs (a loss of the
system PLL or RESET bit 4) starts the sequence again after the reset, so the
count can advance twice for one load and never repeats.

Load counter
------------

The load counter sector holds up to 16,384 words, written in address order,
one per image load. Each word holds the 16-bit count ``C`` as
``{~C, C}`` (bits 31 to 16 the complement of bits 15 to 0), and the flash
stores the word's bits 31 to 24 at its lowest address. A word is written
when it is not 0xFFFFFFFF and valid when its upper half is the complement
of its lower half. Programming only clears bits, so a word that a power loss
left partly programmed has a bit pair with both bits set and is never
valid.

The sequencer finds the number ``n`` of written words (0 to 16,384) by a
binary search for the first word that reads 0xFFFFFFFF, in at most 15
single-word reads. It then reads
word ``n - 1`` and, if that is not valid, word ``n - 2``. The new count is
the first valid word's count plus its distance from ``n`` (1 or 2). When
``n`` is 0, or neither word is valid, the new count is ``n + 1``. The count
wraps from 65,535 to 0. The new word is programmed at index ``n``. When the
sector is full (``n`` is 16,384) the sequencer first erases it and then
programs the new count at index 0, so the count continues.

At 25 MHz a single-word read takes 64 SCLK periods, so the search and the
reads take about 50 us, and the whole advance is dominated by the page
program time of the flash. The count and the run number become valid when
the flash reports the program finished (FLASH_STATUS bit 2). Until then
LOAD_COUNT reads 0, RUN_NUMBER reads ``{0, system resets}``, and the image
holds every dump record at the input of the dump queue, so no record carries
an invalid run number. A record that the readout cannot hand over in time
is abandoned and counted in word 13 of the next record, which can happen
only when a full sector must be erased first.

A power loss during that erase (once in 16,384 loads) leaves a sector that
can be partly erased, and the count then restarts from a small value, so
run numbers of earlier loads can repeat. Two power losses in a row, each
during the program of a count word, can do the same.

SPI access
----------

The controller drives SCLK through USRMCLK at ``clk_sys`` divided by 4
(25 MHz) in SPI mode 0 (SCLK low when idle, data sampled by the flash on
the rising edge). MOSI changes with the falling edge, and MISO is sampled at
the ``clk_sys`` edge that launches the next falling edge, a whole SCLK
period after the falling edge at which the flash drove it. Chip select is high
for at least 8 ``clk_sys`` cycles (80 ns) between commands. Write protect
and hold are held high. The timing budget is in the chapter on I/O timing
(Configuration flash). Every access uses single-bit commands with 24-bit
addresses.

==============  ======  ===================================================
Command         Opcode  Use
==============  ======  ===================================================
read            0x03    host read, load counter search, mark read
write enable    0x06    before every page program and sector erase
page program    0x02    host program, count word, mark word
sector erase    0xD8    host erase, mark clear, full counter sector
read status     0x05    polled after every program or erase until bit 0
                        (write in progress) is clear
==============  ======  ===================================================

After every reset the controller reads the status register until the flash
is idle before it takes a command, because a reset can cut a transfer while
the flash still runs a program or erase that it started. A transfer cut by
a reset raises chip select. The flash drops a page program or erase whose
chip select rises off a byte boundary, but carries out one cut exactly at
the end of a byte, so a reset in the last cycles of a program or erase
command can still start it. The status poll after the reset covers both
outcomes, and the host must read the area back after a reset during an
update. A poll
that still finds the flash busy after 2\ :sup:`29` ``clk_sys`` cycles
(5.4 s, above the sector erase time of the assumed part) ends its operation
and sets FLASH_STATUS bit 4. When this happens to the sequencer, it ends the
sequence at once. LOAD_COUNT then reads 0 if the count was not yet written,
and FLASH_STATUS bit 2 is set, so dump records flow even from a board whose
flash does not answer (MISO stuck high). A golden image that ends this way
stays.

Registers
---------

The flash access registers (0x0900 to 0x09FC) are specified in the
interface chapter (Flash access).

Test plan
---------

The flash access and the boot sequence are verified at the top level, with
``ffts_top`` built once as the primary and once as the golden image, a
behavioural model of the flash on its pins and a model of the configuration
loader that follows the device behaviour table above. Each load is its own
simulation, started from the flash contents that the previous one left
(chapter on top-level verification, Boot testbench). Every case below
passed with the flash RTL of ``0c448be``, run by ``make boot`` at commit
``bd9f989``, and before that with the RTL of ``f694959``.

Besides the checks named in the table, every load is checked for the image
the loader starts, a counter sector that holds exactly the word that the
rules of Load counter add, the mark state of the Boot sequence table, an
unchanged golden area, jump sector and unused area, no protocol error at the
flash and an idle flash whenever ``reload_n`` goes low.

.. list-table::
   :header-rows: 1
   :widths: 20 30 40 10

   * - Case
     - Start
     - Expected
     - Result
   * - ``first_start``
     - flash as ``make flash-image`` lays it out, mark clear, counter
       sector erased
     - golden at 0 programs word 0 and reloads, the golden copy programs
       word 1 and reloads, the primary finds state 2 and erases the
       mark, ``LOAD_COUNT`` 3
     - passes
   * - ``damaged_primary``
     - as first_start, the primary's check word wrong
     - the primary load fails, the jump command loads the golden copy,
       which finds state 2, stays, serves registers and shows
       ``VERSION`` bit 31, no reload within 500 us
     - passes
   * - ``primary_rewritten``
     - damaged primary, mark state 2
     - golden stays, the host erases and programs the primary area,
       erases the mark and reloads, the golden copy finds state 0 and
       reloads, the new primary finds state 1 and erases the mark
     - passes
   * - ``two_loads``
     - mark state 2, five count words
     - golden stays and reloads on command, the golden copy stays,
       ``LOAD_COUNT`` 6 then 7, run numbers differ with equal system
       reset counts
     - passes
   * - ``torn_count_word``
     - ten count words and a partly programmed eleventh
     - the torn word is skipped, count 12 at index 11
     - passes
   * - ``counter_full``
     - 16,383 count words
     - the first load writes the last word (16,384), the next erases the
       sector and writes 16,385 at index 0
     - passes
   * - ``golden_write_refused``
     - mark state 2
     - page program and sector erase in the golden image, the golden
       copy, the jump sector and the unused area, a page crossing, an
       unaligned erase, a read past the end, operations 0 and 5 to 7 and
       a bad FLASH_ADDRESS are refused with nothing changed, a program
       at 0x810000 is taken
     - passes
   * - ``command_while_busy``
     - mark state 2, a pattern at 0x810000
     - during a sector erase every command and every FLASH_ADDRESS and
       FLASH_BUFFER access is refused, and the erase completes
     - passes
   * - ``primary_no_lock``
     - as first_start, the sample-clock reference stopped in the primary
       load
     - the primary advances the count, keeps FLASH_STATUS bits 0 and 1
       set and the mark at 2, and the next power-up stays golden
     - passes
   * - ``update_system_reset``
     - mark state 2, RESET bit 4 written during a host erase of the
       primary area
     - in the first cycle after the reset FLASH_STATUS shows busy and a
       command is refused, ``LOAD_COUNT`` and the run number's upper
       half are kept, its lower half advances, the erase completes, and
       the next power-up stays golden
     - passes
   * - ``reset_during_sequence``
     - as ``primary_no_lock``, RESET bit 4 written while the primary's
       sequence waits for its PLLs
     - in the first cycle after the reset FLASH_STATUS shows busy, the
       sequence starts again and advances the count a second time
       (``LOAD_COUNT`` 4 after 3, two count words for one load), the
       next power-up stays golden
     - passes
   * - ``update_power_loss``
     - mark state 2, power lost half way through the program of a new
       primary
     - the next power-up stays golden, and the host reads the
       half-programmed image back
     - passes
   * - ``mark_power_loss``
     - as first_start, power lost half way through the program of mark
       word 0
     - the next power-up finds state 1, programs word 1 and reloads, the
       golden copy stays
     - passes
   * - ``count_power_loss``
     - mark state 2, power lost half way through a count word
     - the next load skips the torn word and the count advances by two
     - passes

Not run at the top level: the status poll time-out, which takes 5.4 s of
simulated time that no parameter of the image shortens, and a power loss
during the erase of a full counter sector. Records held at the dump queue
input until the load count is valid are run at the top level by
``records_after_abandon`` (verification chapter).

Implementation
--------------

``flash_ctrl`` holds the register block, the command and status-poll
sequencing and the 32-word buffer (LUT RAM). ``flash_spi`` shifts one
command at a time, and ``flash_boot`` is the sequencer. All three are in
``clk_sys`` with ``rst_sys``, and the unit has no clock crossing. Its only
asynchronous input is ``flash_miso``, which the crossing listing of ``make
synth`` shows as an interface input. Dump records pass from the readout to
the dump queue only while the load count is valid.

Alone, with the sources of 0c448be (flash timing record), the unit takes 608
LUT4, 117 CCU2C, 16 DPR16X4 and 512 flip-flops and reaches 152.2 MHz on seed
1 and 151.0 MHz on seed 2 against a target of 133 MHz.

Status
------

The behaviour marked "assumed" in the device table has not been checked
against the device sections of the Lattice documents or on a board, and
the flash file of release 1.0 at 2246e27 was assembled by
``release-flash-file`` from golden seed 1 and primary seed 1 and read back
against the layout without error (release record). No image was loaded on a
device.
The poll time-out (SPI access) has no case in the test plan.
