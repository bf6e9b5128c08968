Ethernet
========

The Ethernet unit connects the image to the host over one gigabit RGMII link.
It answers ARP requests for its own address and ICMP echo requests, serves
the register protocol on UDP and sends the dump datagrams of the dump queue.
The link is treated as up only while the PHY reports a resolved
1000BASE-T full-duplex link. Only the dump sender waits for it. ARP, echo
and register requests are received and answered whatever the link state.

The unit has three clock domains. The receive MAC runs on ``clk_eth_rx``,
the receive clock of the PHY. The transmit MAC runs on ``clk_eth_tx``, and
``clk_eth_tx90`` drives TXC only. Everything else runs on ``clk_sys``.
Words of two bytes cross between the MACs and the system clock through two
``cdc_fifo`` instances of 16 entries, so the system side handles up to
200 MB/s against the 125 MB/s of the line.

=================  ===========  ==============================================
Module             Clock        Function
=================  ===========  ==============================================
rgmii_io           RX, TX       IDDRX1F and ODDRX1F cells at the pads
eth_mac_rx         clk_eth_rx   preamble, SFD, FCS check, byte pairing
eth_mac_tx         clk_eth_tx   preamble, padding, FCS, inter-frame gap
eth_rx_buffer      clk_sys      two frame slots, IP and layer 4 sums
eth_rx_proc        clk_sys      frame decode, answers, reply buffer
reg_bridge         clk_sys      master of the register bus
eth_tx_dgram       clk_sys      headers for dump datagrams, two slots
eth_tx_send        clk_sys      answers ahead of datagrams into the TX FIFO
eth_header_writer  clk_sys      Ethernet, ARP, IPv4, ICMP and UDP headers
eth_regs           clk_sys      registers 0x0700 to 0x07FC and counters
mdio_poll          clk_sys      clause 22 polling of the PHY
eth_top            all          the unit without the pad cells
=================  ===========  ==============================================

``rgmii_io`` is placed in the top level next to the pads. ``eth_top`` takes
its byte-wide signals and is placed in the core.

Ports
-----

``eth_top``:

=============================  =====  =========================================
Port                           Dir    Meaning
=============================  =====  =========================================
clk_sys, rst_sys               in     system clock and reset
rst_eth_sys                    in     Ethernet reset, seen in ``clk_sys``
clk_eth_rx, rst_eth_rx         in     receive clock (``rgmii_io.rx_clk``)
clk_eth_tx, rst_eth_tx         in     transmit clock and reset
gmii_rx_dv, gmii_rx_er         in     from ``rgmii_io``, ``clk_eth_rx``
gmii_rxd[7:0]                  in     received byte, ``clk_eth_rx``
gmii_tx_en, gmii_tx_er         out    to ``rgmii_io``, ``clk_eth_tx``
gmii_txd[7:0]                  out    byte to send, ``clk_eth_tx``
mdc, mdio_o, mdio_oe           out    management clock and data driver
mdio_i                         in     management data from the pad
tx_valid                       in     dump payload byte present, ``clk_sys``
tx_ready                       out    payload byte taken
tx_data[7:0], tx_last          in     payload byte and last-byte flag
reg_valid ... reg_error        M      register bus master (``reg_bridge``)
regs_valid ... regs_error      S      register bus slave for 0x0700 to 0x07FC
link_up                        out    1000 Mb/s full-duplex link, ``clk_sys``
=============================  =====  =========================================

The four reset inputs may be asynchronous. Each passes a ``reset_sync`` in
its own clock inside ``eth_top``. The parameters ``PHY_ADDRESS`` (0),
``POLL_CYCLES`` (100,000), ``MDIO_HALF_PERIOD`` (20), ``DEFAULT_MAC`` and
``DEFAULT_IP`` are set by the top level.

``rgmii_io`` connects ``rgmii_rxc``, ``rgmii_rxd[3:0]``, ``rgmii_rx_ctl``,
``rgmii_txc``, ``rgmii_txd[3:0]`` and ``rgmii_tx_ctl`` to the pads and
outputs ``rx_clk``, which is ``clk_eth_rx``. The bidirectional MDIO buffer
belongs to the top level (``mdio = mdio_oe ? mdio_o : 'z``).

Receive
-------

The receive MAC waits for at least one ``0x55`` and the SFD ``0xD5``, then
pairs bytes into words with the earlier byte in bits 15 to 8. The last word
of a frame carries its status. A frame is good when its CRC residue is
``0xDEBB20E3``, it holds at least 64 bytes with the FCS, no byte came with
RX_ER and no word was lost at a full FIFO. The FIFO read side is drained on
every cycle.

The receive buffer holds two slots of 2,048 bytes in two EBR. A frame is
written into the free slot and kept only if it is good and fits. While the
frame is written, the buffer sums the IP header words (bytes 14 to 33) and
the layer 4 words from byte 34 up to the end given by the IP total length,
so padding is left out. The sums are kept without end-around carry and
folded by the reader.

The processor takes one slot at a time, reads the first 54 bytes into
registers and answers when one of these holds:

* ARP request (hardware type 1, protocol 0x0800, lengths 6 and 4) whose
  target address is the local IP, sent to the broadcast or local MAC.
* IPv4 to the local MAC and IP with header length 5, a correct header
  checksum, no fragmentation (MF clear and offset 0) and a total length
  between 28 and the frame length, carrying either an ICMP echo request
  (type 8, code 0) with a correct checksum, or UDP to port 7000 with a UDP
  length equal to the IP payload, of at least 20 bytes, and a checksum that
  is zero or correct.

Every other good frame is dropped and counted in RX_DROPPED. Frames with
IP options, VLAN tags or fragments are among them.

The echo reply copies the request from byte 38 to the end of the IP packet.
Its checksum is derived from the request checksum for the change of type
from 8 to 0.

Transmit
--------

Answers are composed into a reply buffer of 2,048 bytes (one EBR). Dump
payloads are written into one of two datagram slots of 2,048 bytes (two
EBR) at byte 42 as they arrive, while their 16-bit sum is formed. After the
last byte the header is written in front, with the IPv4 header checksum and
the UDP checksum. A UDP checksum that computes to zero is sent as
``0xFFFF``. ``tx_ready`` is low while both slots are full or a header is
being written.

The sender moves one complete frame at a time from a buffer into the
transmit FIFO. It chooses the reply buffer whenever it holds an answer, so
an answer waits for at most the frame in progress, and datagrams leave in
the order they were given. Reads are issued only while the FIFO has room
for them, two bytes per ``clk_sys`` cycle.

The transmit MAC starts a frame when a word flagged first is at the FIFO
head and at least 12 idle byte times have passed. It sends seven ``0x55``,
the SFD, the frame, zero padding up to 60 bytes and the FCS. A word not
marked first at the head while idle is discarded. If the FIFO runs empty in
mid-frame, the MAC asserts TX_ER for one byte, ends the frame, discards the
rest of it and counts an underrun.

IPv4 headers carry version 4, header length 5, DF set, TTL 64 and an
identification that counts up separately for echo and register answers and
for datagrams.

Register protocol
-----------------

Requests are UDP datagrams to port 7000 of the local IP. The answer goes
to the source IP, MAC and port of the request, from port 7000. Fields are
big-endian.

Request:

======  ======  ==============================================================
Offset  Bytes   Field
======  ======  ==============================================================
0       4       sequence number, echoed in the answer
4       1       opcode: 0x01 read, 0x02 write, 0x03 burst write
5       1       zero
6       2       word count: 1 for read and write, 1 to 256 for burst write
8       4       register address, a multiple of 4
12      4 * n   data words, none for a read
======  ======  ==============================================================

The UDP payload must be exactly 12 bytes for a read, 16 for a write and
12 + 4n for a burst write of n words.

Answer (always 16 bytes):

======  ======  ==============================================================
Offset  Bytes   Field
======  ======  ==============================================================
0       4       sequence number of the request
4       1       opcode of the request with bit 7 set
5       1       status: 0 done, 1 refused, 2 malformed
6       2       words done
8       4       request address, or the address that was refused
12      4       read data, zero for writes and refusals
======  ======  ==============================================================

A burst write goes to the address, the address plus 4 and so on, in order,
each word a separate bus write. When a word is refused, the burst stops.
The answer has status 1, the refused address and the number of words
written before it, and the words after it are never written. A read or
write that the bus refuses is answered the same way with zero words done.

A request with a known port but an unknown opcode, a count or length that
does not match, or an unaligned address is answered with status 2 and
nothing is written. A datagram to port 7000 shorter than 12 bytes is
dropped.

The sequence number is echoed and not interpreted. A request that the host
repeats because an answer was lost is carried out again, so the host must
read back before repeating a write to a pulse register such as RESET or
COEF_SWAP.

The bridge holds ``reg_valid`` until ``reg_ready``. There is no time-out,
so a slave that never answers stops the register protocol until a system
reset.

Dump datagrams
--------------

Each payload from the dump queue leaves as one UDP datagram from port 7001
of the local IP to HOST_MAC, HOST_IP and HOST_PORT. Payloads up to 1,472
bytes are sent whole. Bytes beyond 1,472 are dropped and the datagram is
sent truncated. The dump queue sends at most 1,040 bytes, the 16-byte
datagram header and 1,024 record bytes.

While DUMP_ENABLE is clear, payloads are taken from the queue and
discarded, and each is counted in TX_DISCARDED. The setting is sampled at
the first byte of a payload. The host sets its address and port before it
sets DUMP_ENABLE. The queue's acknowledgement rules resend whatever was
discarded.

Registers
---------

The unit answers an access to 0x0700 to 0x07FC four cycles after it takes
it. The address is decoded into a registered select, the settings and the
counters are each read into a register of their own, and the answer is
formed from those two. A write takes effect on the clock edge that registers
its answer. Addresses not listed, and writes to read-only registers, are
refused.

=======  =============  ====  ===============================================
Address  Name           Mode  Content
=======  =============  ====  ===============================================
0x0700   ETH_STATUS     RO    bit 0 link up, bit 1 PHY link status,
                              [31:16] PHY register 10 of the last poll
0x0704   ETH_CONTROL    RW    bit 0 DUMP_ENABLE, reset 0
0x0708   LOCAL_MAC_HI   RW    bytes 0 and 1 of the local MAC in [15:0]
0x070C   LOCAL_MAC_LO   RW    bytes 2 to 5 of the local MAC
0x0710   LOCAL_IP       RW    local IPv4 address
0x0714   HOST_MAC_HI    RW    bytes 0 and 1 of the dump host MAC in [15:0]
0x0718   HOST_MAC_LO    RW    bytes 2 to 5 of the dump host MAC
0x071C   HOST_IP        RW    dump host IPv4 address
0x0720   HOST_PORT      RW    dump host UDP port in [15:0]
0x0740   RX_FRAMES      RO    good frames stored
0x0744   RX_FCS_ERRORS  RO    frames with a bad FCS, RX_ER, a lost word or
                              fewer than 64 bytes
0x0748   RX_DROPPED     RO    good frames not answered
0x074C   RX_OVERFLOW    RO    frames lost for want of a free slot, or longer
                              than 2,048 bytes
0x0750   TX_REPLIES     RO    ARP, echo and register answers
0x0754   TX_DATAGRAMS   RO    dump datagrams built
0x0758   TX_DISCARDED   RO    dump payloads discarded while disabled
0x075C   TX_UNDERRUNS   RO    frames ended by a transmit underrun
=======  =============  ====  ===============================================

Counters are 32 bits, wrap, and are cleared only by a system reset.

================  ======================  ====================================
Setting           Reset value             Note
================  ======================  ====================================
local MAC         02:53:46:46:54:01       ``DEFAULT_MAC``, locally administered
local IP          192.168.1.10            ``DEFAULT_IP``
host MAC          ff:ff:ff:ff:ff:ff
host IP           192.168.1.1
host port         7002
================  ======================  ====================================

A change of LOCAL_MAC or LOCAL_IP takes effect for the next frame. The
answer to the write that changes them is still sent from the old address,
because the source of an answer is taken when its request is decoded.

Link state
----------

``mdio_poll`` reads PHY registers 0, 1, 9 and 10 with clause 22 read
frames (32-bit preamble) every ``POLL_CYCLES`` cycles of ``clk_sys``. MDC is
``clk_sys`` divided by 40 (2.5 MHz). The driver changes MDIO on the falling
edge of MDC, and read data are sampled through a two-flop synchronizer at
the rising edge. The timing of the sample is derived in the chapter on I/O
timing (MDIO).

``link_up`` is set after a poll when all of these hold:

* Every frame of the poll was answered (the PHY drove the second
  turnaround bit low).
* Register 1 bit 2 (link status) is set.
* Register 10 bit 15 (master-slave configuration fault) is clear.
* With auto-negotiation on (register 0 bit 12), register 1 bit 5
  (auto-negotiation complete), register 9 bit 9 (1000BASE-T full duplex
  advertised) and register 10 bit 11 (link partner 1000BASE-T full duplex)
  are set. With it off, register 0 selects 1000 Mb/s (bit 6 set, bit 13
  clear) and full duplex (bit 8).

These are IEEE 802.3 clause 22 and clause 40 registers, so no vendor
register is needed. A link at 10 or 100 Mb/s resolves without register 10
bit 11 and reads as down. Register 1 bit 2 latches low, so a short loss
between polls is seen as one poll with the link down. With the default
parameters a change is seen within 1.1 ms (one poll of 102 us and one
pause of 1 ms).

Clock crossings
---------------

=====================  =====================  ===============================
From                   To                     Method
=====================  =====================  ===============================
clk_eth_rx words       clk_sys                ``cdc_fifo``, 20 bits, 16 deep
clk_sys words          clk_eth_tx             ``cdc_fifo``, 20 bits, 16 deep
underrun (clk_eth_tx)  clk_sys                ``cdc_pulse``
mdio_i (pad)           clk_sys                ``cdc_sync``
=====================  =====================  ===============================

``clk_eth_tx`` and ``clk_eth_tx90`` come from one PLL. The only path between
them is the TXC output cell, which has constant inputs.

Resets
------

A receive reset loses the frame in progress. Both FIFO pointers are
flushed, and the receive buffer drops the partial frame when the next
first word arrives. A transmit reset cuts the frame on the wire short,
without an FCS, so the link partner drops it. The sender keeps feeding the
rest of that frame, which the transmit MAC discards, and the next frame
goes out whole. A system reset empties both buffers and all slots, returns
the registers and counters to their reset values, clears ``link_up`` until
the next poll and flushes both FIFOs.

The Ethernet reset (``rst_eth_sys`` with the receive and transmit resets)
restarts both MACs and flushes both FIFOs, with the effects of a receive and
a transmit reset above. Everything else in ``clk_sys`` takes only the system
reset: the buffers, frame processing, register bridge, link polling and the
registers and counters of the table above. An Ethernet reset therefore keeps
the local and host addresses, the host port, DUMP_ENABLE, the counters and
``link_up``, and a bus access in progress is completed.

RGMII timing budget
-------------------

Receive relies on the clock delay inside the PHY (assumed 1.5 to 2.0 ns),
so RXC arrives in the middle of the data eye. Transmit shifts TXC by 90 degrees (2.0 ns) with
``clk_eth_tx90``, so the PHY's own transmit clock delay must be turned off.
nextpnr does not time these pads. Figures marked assumed are not checked by
any run here.

=======================================  ==========  ==========================
Item                                     Value       Source
=======================================  ==========  ==========================
RX data valid before and after RXC at    1.2, 1.2    assumed, RGMII 2.0 figures
the PHY pins (TsetupT, TholdT)           ns          for delay in the PHY
Board skew, RXD to RXC                   0.1 ns      assumed
IDDRX1F window on a PCLK clock           0.8 ns      assumed, device data sheet
(setup plus hold, centred)
RX margin on each side                   0.7 ns      (2.4 - 0.8 - 2 x 0.1) / 2
TXC shift after TXD                      2.0 ns      ``clk_eth_tx90``
Output skew, TXD to TXC, same bank       0.5 ns      assumed
TX setup and hold at the PHY pins        1.5, 1.5    2.0 ns less the skew
                                         ns
PHY requirement (TsetupR, TholdR)        1.0, 1.0    assumed, RGMII 2.0 figures
                                         ns
TX margin on each side                   0.5 ns
=======================================  ==========  ==========================

The receive margin also depends on the clock insertion delay from the PCLK
pin to the IDDRX1F cells, which moves the sampling point later. It is not
known here and must be taken from the device data sheet or measured.

Resources
---------

The unit takes 5 DP16KD: two for the receive slots, two for the datagram
slots and one for the reply buffer. The two FIFOs are in distributed RAM.
Logic and register counts per clock domain are given with their runs in
the out-of-context timing record of the Ethernet unit.

Tests
-----

``tb/unit/eth/run.sh [BUILD_DIR]`` builds the testbench with Verilator,
runs it and checks the log. It exits non-zero on any mismatch, a missing
log line or a failed build. It takes about 18 s with two build jobs. The script
``tb/unit/eth/eth_test.py`` builds every frame that the testbench sends,
predicts every frame, bus access and link event that must result, and
checks each transmitted frame on its own (length, FCS, IPv4, ICMP and UDP
checksums, inter-frame gap).

==========================================  =================================
Case                                        Expected result
==========================================  =================================
link at 1000 Mb/s full duplex               ``link_up`` set
ARP request for the local IP                ARP reply
ARP request for another IP                  dropped
echo request, 56 and 57 data bytes          echo reply
register write, read, burst of 8            answers done, bus accesses
                                            in order
burst of 4 crossing into a refused range    refused at the third word,
                                            2 done, no fourth access
read of a refused address                   refused
write with a bad FCS, write with RX_ER      no bus access, counted
unknown opcode                              malformed answer
bad UDP checksum, other port, bad IP        dropped, counted
checksum, IPv6
UDP checksum zero                           answered
dump payloads of 1,040, 21 and 3 bytes      datagrams with correct sums,
                                            the last padded
counter reads, write to a read-only         values, refused
register
payload while DUMP_ENABLE is clear          discarded, counted
answer while a datagram waits               answer goes first
receive, transmit and system reset in       frame lost or cut, the next
mid-frame, then a request at once           request answered, defaults back
Ethernet reset in mid-frame                 frame lost, HOST_PORT and
                                            DUMP_ENABLE kept, next datagram
                                            to the host set before
PHY at 100 Mb/s, then 1000, then no link    ``link_up`` 0, 1, 0
==========================================  =================================

The receive clock of the PHY model runs 100 ppm slow against
``clk_eth_tx``. The register slave adds 0 to 3 wait states.

The PHY model ``rgmii_phy_model`` (``tb/unit/eth/rgmii_phy_model.sv``) can
serve other testbenches:

============================  ================================================
Item                          Use
============================  ================================================
RXC_PERIOD, RX_SKEW           receive clock period and its delay after the
                              data, in ns
PHY_ADDRESS                   address answered on MDIO
send_frame(bytes, error_at)   sends preamble, SFD and the bytes as given
                              (FCS included), with RX_ER at byte error_at
set_link(mode)                0 no link, 1 1000 Mb/s full duplex, 2 100 Mb/s
tx_bytes, tx_lengths          transmitted frames after the SFD, FCS included
tx_gaps                       idle byte times before each frame
tx_errors                     TX_ER bytes and bad preambles seen
============================  ================================================

The MDIO pins of the model are ``mdc``, ``mdio_from_mac``, ``mdio_oe_mac``
and ``mdio_to_mac``, with a pull-up when neither side drives.

The checks were seen to fail with each of these faults planted in turn:
the FCS check removed from the receive MAC (an extra answer and bus write),
register 10 bit 11 left out of the link rule (no link loss at 100 Mb/s), an
off-by-one UDP checksum (checksum and frame mismatches), and a burst that
goes on after a refused word (missing answers).

The reply buffer and the datagram buffer are built without the collision
bypass (flow chapter, Read and write collisions), and ``eth_sys`` stops a
simulation when a word of either is written while the sender reads it.
``tb/unit/eth/plant.sh`` runs in ``make release-gate`` and plants three
faults, each caught by its own check: a reply buffer write while the reply
is being sent, datagram payload written at the sender's read address, and
an answer kind taken in CLASSIFY before it has settled.

Not covered: frames arriving while both receive slots are full, a transmit
underrun, a register slave that never answers, payloads longer than 1,472
bytes, and the RGMII pad timing.
