Network unit
============

The network unit (``rtl/net``) is the board's only link to the host. It
answers ARP for the board's IPv4 address, takes register requests on UDP
port 16966 and runs them on the register master port, and sends every
finished image row as one UDP packet. The PHY runs 1000BASE-T full duplex
over RGMII, so the MAC moves one byte per 125 MHz cycle in each direction.

Only the receive MAC runs on eth_rx_clk, the PHY's receive clock. It sits
in the Ethernet receive reset domain and hands whole frames to mem_clk
through a ``cdc_fifo``. Everything else (frame parser, register bridge,
network registers, image sender, transmitter and PHY management) runs on
mem_clk in the network reset domain, which only the reset pin and the
memory PLL's lock can reset. That is what lets a host reset any other
domain through a register and still get its answer.

.. list-table:: Blocks
   :header-rows: 1

   * - Module
     - Clock
     - Job
   * - ``rgmii_io``
     - eth_rx_clk, mem_clk, txc_clk
     - IDDRX1F and ODDRX1F cells and the MDIO buffer, instantiated by the top level
   * - ``net_rx_mac``
     - eth_rx_clk
     - preamble and SFD, FCS and length check, receive counters
   * - ``net_rx_parse``
     - mem_clk
     - Ethernet, ARP, IPv4 and UDP header checks, write data into the request buffer
   * - ``net_bridge``
     - mem_clk
     - register requests, replay rule, saved response
   * - ``net_regs``, ``net_mdio``
     - mem_clk
     - network block registers, counters, reset pulses, MDIO master, PHY reset
   * - ``net_image``
     - mem_clk
     - reads image rows from the ring and hands them to the transmitter
   * - ``net_tx``
     - mem_clk
     - arbiter, frame builder, FCS and inter-frame gap

Receive path
------------

RGMII carries a byte per RXC cycle, the low nibble on the rising edge with
RX_DV and the high nibble on the falling edge with RX_DV xor RX_ER. The
IDDRX1F cells give both nibbles together on the next rising edge
(``rgmii_rxd_ddr``: [3:0] low nibble, [7:4] high nibble, [8] RX_DV, [9]
RX_DV xor RX_ER), and ``net_rx_mac`` registers them once more.

The MAC waits for RX_DV, skips one or more 0x55 bytes and starts the frame
at 0xD5. Any other byte before the SFD, or an SFD with no 0x55 before it,
drops the frame and counts it in ``RX_DROPPED``. A preamble that ends
without an SFD is not a frame and is not counted. Bytes leave for the
crossing five bytes behind the wire, so when RX_DV falls the four FCS bytes
are still held back and the last data byte can carry the verdict. A crossing
entry is 10 bits: [7:0] the byte and [9:8] its kind (1 data, 2 last byte of a
good frame, 3 last byte of a bad frame). A frame is good when its CRC residue
is 0xDEBB20E3, its length with FCS is 64 to 1,522 bytes and RX_ER was never
seen. A frame is forwarded only if, at its SFD, the crossing is open and has
room for 1,519 entries, which is the longest frame without its FCS plus one.
So a frame is either taken whole or not at all, and the MAC never needs
``wr_ready``. The rule is conservative: a short frame can be dropped while
the crossing has room for it, for example behind a 256-word request that
holds the parser. The host's retry covers that case, and its own ARP
requests can be dropped in the same way.

The crossing holds 2,048 entries (two EBR). Its RAM output goes straight
into a two-entry register buffer, because a DP16KD without its output
register is too slow to feed logic at 166 MHz. On the mem_clk side the parser
reads one byte per cycle, so the crossing is nearly empty except while the
parser holds off. It starts a new frame only while the bridge is idle and no
ARP reply is waiting, and the longest such wait is a 256-word request
(by our estimate 256 crossing round trips of some 12 cycles plus an 8.7 us
response, roughly 33 us, which no run has measured). Frames that arrive in that time beyond the crossing's room
are dropped and counted in ``RX_DROPPED``. The host keeps one request in
flight, so only stray broadcasts are at risk.

The parser keeps the header fields it needs by byte position, adds up the
IPv4 header as it goes by and folds the sum once the header is in. When the verdict of a good frame arrives
it decides:

* an ARP request (hardware type 1, protocol 0x0800, lengths 6 and 4,
  operation 1) whose target address is the board's, sent to the broadcast
  or the board's MAC address, queues an ARP reply to the sender;
* an IPv4 frame to the board's MAC and IP addresses with version 4 and a
  20-byte header, no fragment offset and no more-fragments flag, protocol
  17, a header sum of 0xFFFF, UDP destination port 16966, IP and UDP
  lengths that agree and fit in the frame, and a UDP payload of at least
  16 bytes, becomes a register request;
* anything else is counted in ``FRAMES_IGNORED``.

The UDP checksum is not checked, because the FCS already covers the frame
and a host may send zero there. Write data go straight into the request
buffer (256 words) at byte positions 58 onwards. A frame with a bad verdict
is dropped without a count here, because the receive MAC already counted it.
If the crossing closes in the middle of a frame (an Ethernet receive reset),
the parser drops the frame and waits for the next one, and the receive MAC
stops forwarding the rest of that frame. A frame whose SFD arrives before the
crossing has reopened is dropped and counted in ``RX_DROPPED``, and the
host's resend covers it.

Register requests
-----------------

The request and response formats, the statuses and the replay rule are in
the interface description. The bridge keeps the last executed request's
session, sequence number, operation, count, address and status, plus up to
256 read words in its response buffer, which together form the saved
response.

For a request that is not a repeat, the bridge first decides whether it is
malformed (magic other than 0x4252, an operation other than 1 or 2, or a UDP
payload other than 16 bytes for a read or 16 + 4n bytes for a write of n
words). A malformed request is not executed but still becomes the saved
response, with status 0x0004_0000 and no data. Otherwise the words are run
in address order, one at a time, each waiting for its ``reg_ack``.
Addresses 0x00000 to 0x000FF go to the local network registers, which answer
in two cycles. Every other address in the register map goes out on the
master port. An address in no block fails at once without a bus access, so
holes never reach a crossing. The first failing word stops the request,
and its index goes into the low 16 bits of the status. Read data of words
from the failing one onwards are sent as zero.

With ``reg_err``, ``reg_rdata[1:0]`` tells the bridge why: 2 is a table
write refused while the pipeline runs (status 0x0002_nnnn), 3 is an address
the far unit does not map (0x0003_nnnn), and any other value is taken as a
domain in reset or a closed crossing (0x0001_nnnn), which is how
``reg_xing`` answers for itself.

A request whose session and sequence numbers both equal the saved ones is a
repeat. It is counted in ``REG_REPEATS`` and answered with the saved
response, and nothing is executed. The saved response goes to the repeat's
own source address and port, so a host that moved still gets it. For
example, a host that writes ``RESET`` with sequence 41, loses the answer and
sends sequence 41 again gets status 0 and no second reset. A host that
restarts with a new session and happens to reuse 41 has its request run.

The response is sent from the board's MAC and IP addresses as they were
when the request arrived, so a request that changes ``MAC_LO`` or ``IP`` is
still answered from the old address.

Transmit path
-------------

The transmitter takes one frame at a time from three sources, in fixed
priority: a waiting ARP reply, then the register response, then an image
row. At a grant it latches the addresses, ports and payload length, works
out the IPv4 header sum during the eight preamble bytes, and then sends
the 42-byte Ethernet, IPv4 and UDP header (or the 28-byte ARP reply after
the Ethernet header) byte by byte. The payload follows from 32-bit words,
most significant byte first. The frame builder asks for word k + 1 when it
starts sending word k, and a source answers any word index three cycles
later (its RAM output is registered once more before the header multiplexer),
so no handshake is needed. The register bridge and the image sender also
register their RAM address, because the transmitter can be placed far from
either of them. Each reads one word ahead to keep the three cycles. While
the index is k the bridge addresses response word k - 4 and the image sender
row word k - 3, which are the words that index k + 1 will ask for (a
response has five header words ahead of its data and an image packet four).
In the first cycle of index k the register still holds the address formed
from k - 1, which is the word for k. This holds because the index only
steps by one and every index is held for four cycles. Frames shorter than
60 bytes are padded with zeros, the FCS follows, and 12 idle byte times (13
in practice) separate frames.

IPv4 frames carry identification 0, the don't-fragment flag, a TTL of 64 and
a UDP checksum of zero. Responses go from port 16966 to the requester's
port, image packets from 16967 to ``HOST_PORT``.

An image packet of a 512-pixel row is 1,082 bytes, so with FCS, preamble
and gap it takes 1,107 byte times or 8.86 us, and an image takes 4.53 ms.
At 24 images per second that is 11% of the link.

Image sender
------------

The memory unit passes each image's ``END`` entry (``imgdone_data``: [3:0]
ring slot, [7:4] detector row, [23:8] rotation, [30] scaler clamp, [31]
filter clamp) once all of its pixels are in SDRAM. The two clamp bits go
to bits 6 and 7 of header byte 4. The sender queues up to 16 of them, one per ring slot. For each
image it reads row y from word address 23,760 x 512 + 131,072 s + y IMAGE/2
(slot s, two pixels per word) with one request of IMAGE/2 words
(``rd_req_count`` is that number minus one), into one
half of a two-row buffer (one EBR). When the row is in, it asks for the
transmitter, and it reads the next row into the other half while this one is
sent. The payload is the 16-byte image header of the interface description
followed by the row's words, with the two pixels of each word swapped so
that pixel x = 2i leaves first, big-endian.

The slot is released (``img_release_valid`` with the slot, one cycle) as
soon as its last row is in the buffer, which can be up to two packets
before the image has left. The image sequence number counts every image
whose rows were all sent. When an image comes up, the sender samples
``HOST_MAC``, ``HOST_IP`` and ``HOST_PORT`` and sends each of its packets to
that destination, so a host that moves during an image gets the next one.
If ``HOST_PORT`` is zero or memory is not ready when an image comes up,
the slot is released at once and nothing is sent.
If memory stops being ready while rows are still to be read (a memory
reset loses the read in flight), the sender releases the slot, finishes any
packet it has already asked for and drops the rest of the image. The
images still queued then come up while memory is not ready, so they are
released unsent too, well inside the sequencer's guard time for slots held
at a memory reset. Both cases are counted in ``IMAGES_SKIPPED``.

Resets
------

.. list-table:: Resets seen by the unit
   :header-rows: 1

   * - Reset
     - Effect on the unit
   * - network (pin, PLL lock)
     - everything on mem_clk restarts with reset values, the saved response is forgotten, the PHY is held in reset for 10 ms, the image sequence number restarts at zero
   * - Ethernet receive (pin, PLL lock, ``RESET`` bit 3)
     - the receive MAC and its counters restart, the crossing closes and reopens, a frame in flight is lost
   * - memory (``RESET`` bit 2)
     - image reads stop as described above, memory block accesses fail with status 0x0001_nnnn
   * - link, processing, flash (``RESET`` bits 0, 1 and 4)
     - accesses to their blocks fail with status 0x0001_nnnn while they are down

A ``RESET`` write only marks the domains. Their reset requests
(``rst_req[4:0]``) go high for 1,024 mem_clk cycles (8.2 us) when the
transmitter grants the response frame of that request, so the response is
already being sent before any domain goes down. Each domain has its own
pulse counter, so a domain's pulse starts at its own request's response
even while another domain's pulse runs, and a second request for a domain
whose pulse runs starts its 1,024 cycles again. A repeat of the request
re-sends the saved response and never starts a second pulse. Because the
replay state is in the network domain, no register-driven reset can clear
it. ``RESET_STATUS`` shows the pulse itself and the domains' own reset
signals, synchronized into mem_clk (``domain_in_reset``), so the host can
poll it until the domains are back.

PHY management
--------------

``phy_rst_n`` is held low for 1,250,000 mem_clk cycles (10 ms) after the
network reset, 125 cycles (1 us) with ``FAST_SIM``. The MDIO master sends
clause 22 frames (32 preamble ones, start, operation, PHY and register
address, turnaround, 16 data bits) at mem_clk / 64, 1.95 MHz. MDC is low
for the first half of each bit. We change MDIO at the start of the low half,
256 ns before the rising edge, and sample read data just before the rising
edge, so the PHY has some 500 ns after its own rising edge to drive it.

Clock crossings
---------------

.. list-table::
   :header-rows: 1

   * - Crossing
     - From, to
     - Cell
   * - received frames
     - eth_rx_clk to mem_clk
     - ``cdc_fifo`` 10 bits x 2,048, inside ``net_top``
   * - receive block registers
     - mem_clk to eth_rx_clk
     - ``reg_xing`` in the top level, to the ``rx_reg_*`` port
   * - ``domain_in_reset[3:0]``
     - each domain to mem_clk
     - two flops per bit in ``net_regs``, level only
   * - ``mdio_i``
     - PHY to mem_clk
     - two flops in ``net_mdio``
   * - transmit data
     - mem_clk to txc_clk
     - none needed, the same PLL's 0 and 90 degree outputs

RGMII timing at 125 MHz
-----------------------

Each RGMII data bit lasts half a 125 MHz period, 4.0 ns. The figures marked
assumed are the PHY's, the board's and the device's I/O figures that must be
checked against their data sheets and the board layout before release. The
PHY figures are those of the RGMII 2.0 specification, and the device and
board figures are estimates, because no data sheet of the device's I/O
timing or board layout was in hand. None of the I/O timing below has been
checked by a tool, because the flow constrains only the internal clocks.

On receive we assume the PHY adds the RXC delay (RGMII-ID), so data are
centred on both RXC edges at the PHY pins. ``rgmii_rxc`` lands on D13,
which the Trellis database lists as PCLKT1_0, so that eth_rx_clk reaches the
IDDRX1F cells through the primary clock network with a known insertion
delay. No input delay is set on the data pins.

.. list-table:: Receive budget, per edge
   :header-rows: 1

   * - Item
     - Setup side
     - Hold side
   * - data valid around RXC at the PHY pins (assumed, RGMII 2.0 figure for a PHY with internal delay)
     - 1.2 ns
     - 1.2 ns
   * - board skew between RXC and RXD (assumed, estimate for matched traces)
     - -0.1 ns
     - -0.1 ns
   * - IDDRX1F requirement with a PCLK pin clock, centred input (assumed, estimate for the device)
     - -0.5 ns
     - -1.0 ns
   * - margin
     - 0.6 ns
     - 0.1 ns

The hold margin is thin, and it is the first thing to confirm. If the
device figure is worse, an input DELAYG on the data pins moves the window.
``tb/net/io_check.sh`` places ``rgmii_io`` at the pin plan's sites and
finds all eleven DDR cells packed into IOLOGIC, and the full-size run 7
placed them in 11 SIOLOGIC cells of the top edge and put ``rgmii_rxc`` on a
global buffer.

On transmit the data leave ODDRX1F cells on mem_clk and ``rgmii_txc`` leaves
an ODDRX1F on txc_clk, the same PLL's CLKOS2 output shifted by 90 degrees
(CLKOS2_CPHASE 5 and CLKOS2_FPHASE 2 against CLKOP's 4 and 0, 1.25 VCO
periods or 2.0 ns).
So the clock edges fall in the middle of each data bit, and the PHY's own
TXC delay must be off.

.. list-table:: Transmit budget, per edge
   :header-rows: 1

   * - Item
     - Setup side
     - Hold side
   * - clock offset from the data transition
     - 2.0 ns
     - 2.0 ns
   * - output skew between ODDRX1F pins (assumed, estimate for the device)
     - -0.2 ns
     - -0.2 ns
   * - PLL phase error between the outputs (assumed, estimate for the device)
     - -0.1 ns
     - -0.1 ns
   * - board skew between TXC and TXD (assumed, estimate for matched traces)
     - -0.1 ns
     - -0.1 ns
   * - PHY requirement without its TXC delay (assumed, RGMII 2.0 receiver setup and hold)
     - -1.0 ns
     - -1.0 ns
   * - margin
     - 0.6 ns
     - 0.6 ns

Sizes
-----

.. list-table:: Memories
   :header-rows: 1

   * - Memory
     - Size
     - EBR
   * - receive crossing
     - 2,048 x 10 bits, one longest frame plus 529 bytes
     - 2
   * - request buffer (write data)
     - 256 x 32 bits
     - 1
   * - response buffer (read data)
     - 256 x 32 bits
     - 1
   * - image row buffer, two rows of up to 256 words
     - 512 x 32 bits
     - 1
   * - image completion queue, one entry per ring slot
     - 16 x 24 bits
     - distributed

Implementation
--------------

Out of context at 166 MHz on both clocks, with IMAGE = 512, the unit uses
4,026 TRELLIS_COMB, 3,392 TRELLIS_FF, 6 TRELLIS_RAMW and 5 DP16KD, and
meets timing on seeds 1 to 4 (``runs/net_ooc.md``). That is 15% more logic
than the unit's estimate of 3,500 LUTs, with one EBR to spare.

Verification
------------

The unit testbench (``tb/net/net_tb.v``, run by ``tb/net/run.sh``) puts a
host model on the RGMII pins through the behavioural IDDRX1F and ODDRX1F
models, a register bus model behind the master port with the real
``reg_xing`` in front of the receive block, a stub image ring and a PHY
management model. The host builds Ethernet, IPv4 and UDP frames with their
FCS and header sum and checks every frame the unit sends (preamble, FCS,
length, gap, addresses, header sum, lengths). It runs with eth_rx_clk
100 ppm fast and 100 ppm slow against mem_clk, at IMAGE = 16 by default,
and it has also passed at IMAGE = 32, 64 and 512 (``IMAGES="32 64 512"``,
the full size taking about 9 minutes per clock offset and sending 2,560
image packets). It covers:

* ARP replies for the board's address and none for another;
* reads and writes of local and far registers, one word to 256 words;
* the replay rule (a repeat is answered from the saved response and not
  run, also for a read whose register changed meanwhile, and the same
  sequence number with a new session is run);
* every status: a failing word in the middle of a request with zero data
  after it, a unit's unmapped address, an address in no block, a refused
  table write, a domain in reset, and three kinds of malformed request,
  with a far error answer's ``reg_rdata`` of 3, 2, 1, 0 and wider values
  taken by its bits 1..0;
* a frame with a bad FCS (dropped and counted in ``RX_FCS_ERRORS``), one
  with a bad IPv4 header sum (counted in ``FRAMES_IGNORED``), and one with
  RX_ER and one of 1,534 bytes (both counted in ``RX_DROPPED``);
* far registers that answer in the same cycle as ``reg_stb``;
* MDIO write and read against the PHY model, and the PHY reset length;
* images from three slots, each packet's header and every pixel checked,
  with register traffic in between, an image skipped with ``HOST_PORT``
  zero, and an image cut short by memory going down, with each slot
  released exactly once and only after all of its rows were read;
* the image destination written while an image is in flight (``HOST_PORT``
  zero, another port, and a new ``HOST_IP`` and ``HOST_MAC_LO``), every
  packet of that image going to the destination it started with and the
  next image to the new one or skipped;
* a memory ``RESET`` whose response frame is dropped by the host and whose
  request is then resent, with exactly one 1,024-cycle pulse that starts while
  the response is in the transmitter, the saved response, and a memory
  block access failing with 0x0001_0000 while the domain is down;
* ``RESET`` writes for two domains, the second while the first one's pulse
  runs (processing then flash, link then memory, memory then processing),
  each pulse starting as its own response leaves and lasting 1,024 cycles,
  ``RESET_STATUS`` showing each domain until it is back, and a repeat of
  the second request starting nothing; and a second flash ``RESET`` 4 us
  into that domain's own pulse, which runs on without a gap for 1,024
  cycles from its own response;
* an Ethernet receive reset requested by register and followed by traffic,
  with the receive counters cleared;
* an Ethernet receive reset in the middle of a write request (no response,
  nothing written), and a request sent as such a reset ends (answered at
  once in both clock offsets);
* an Ethernet receive reset with the receive crossing full (a 526-byte and a
  1,518-byte frame behind a slow 256-word read, 8 entries left), once while
  the parser waits and once 100 bytes into its read of the first frame. The
  frames in the crossing are neither executed nor answered, the 256-word
  read is answered, a request sent in the first cycle after the reset ends
  (its SFD 88 ns later) is answered at once, and the receive counters
  restart;
* a request sent as soon as the crossing reopens after a receive reset
  (64 ns after the reset ends), and a read of the receive block whose first
  word meets a receive reset (status 0x0001_0000 and zero data);
* a network reset in the middle of a 256-word request and an image, after
  which the PHY is reset again, the request's session and sequence numbers
  run again, and the image sequence number restarts at zero.

The two planted faults of the bridge model in ``model/murphi`` (a repeat
matched on the sequence number alone, and the replay state reset with the
memory domain) are the new-session case and the memory ``RESET`` case above.

Directed corner cases, each followed by a normal request that must be
answered:

* runts of 62 and 63 bytes with a good and a bad FCS, a 46-byte ARP request,
  four bytes after the SFD, an SFD alone and a preamble alone, and a bad FCS
  on an ARP request and on a 256-word write (none answered or executed,
  ``RX_DROPPED`` and ``RX_FCS_ERRORS`` as counted above);
* IPv4 headers with IHL 0 to 4 (header sum over 20 bytes), 6 and 15, a
  header sum without the end-around carry,
  fragments with MF set and at offset 1,480, another UDP port, an IPv4
  length past the end of the frame, and ARP requests and replies not for the
  board (all ignored and counted in ``FRAMES_IGNORED``);
* 40 frames at the minimum gap of 12 bytes behind a 256-word read, so that
  the receive crossing fills. Frames are taken or dropped whole, each one
  exactly when the crossing has room for 1,519 entries at its SFD, every
  frame read out is one frame sent, byte for byte and in order, and the
  dropped requests run once each when resent.

Throughout the run the bench asserts that no port takes a transfer while
the logic behind it is in reset. During the Ethernet receive reset, that is
the receive crossing's write side and the receive block port, and from the
third mem_clk cycle of that reset on the crossing's read side, and every
answer of the receive block must carry ``reg_err``. During the network
reset, it is the master port, image read requests, slot releases and the
crossing's read side.

Not covered yet: line coverage of the network unit in its own bench.
