Network registers
=================

The network unit answers two register blocks. The network block
(0x00000 to 0x000FF) is on mem_clk in the network reset domain, so its
settings and counters survive every register-driven reset. The receive
block (0x04000 to 0x040FF) is in the Ethernet receive domain and is reached
through a register crossing like the other far domains. Counters are 32
bits wide, count from zero after their domain's reset and wrap. Writes to
read-only registers are ignored and answered without error, and any address
of a block that is not listed answers "address not mapped".

.. list-table:: Network block
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x00000
     - ``ID``
     - RO
     - 0x4246_5031
     - device identifier
   * - 0x00002
     - ``RESET``
     - WO
     -
     - [0] link, [1] processing, [2] memory, [3] Ethernet receive, [4] flash. A set bit starts a 1,024-cycle mem_clk pulse (8.2 us) on that domain's reset request when the transmitter takes this request's response frame, whatever other domains' pulses run, and from its start again if that domain's own pulse runs. Reads give zero.
   * - 0x00003
     - ``RESET_STATUS``
     - RO
     -
     - [4:0] the domain's reset pulse is running or the domain is in reset, bit order as ``RESET``
   * - 0x00004
     - ``MAC_HI``
     - RW
     - 0x0000_0200
     - [15:0] board MAC address bits 47..32
   * - 0x00005
     - ``MAC_LO``
     - RW
     - 0x0000_0001
     - board MAC address bits 31..0
   * - 0x00006
     - ``IP``
     - RW
     - 0xC0A8_0132
     - board IPv4 address (192.168.1.50)
   * - 0x00007
     - ``HOST_IP``
     - RW
     - 0
     - image destination IPv4 address
   * - 0x00008
     - ``HOST_MAC_HI``
     - RW
     - 0
     - [15:0] image destination MAC bits 47..32
   * - 0x00009
     - ``HOST_MAC_LO``
     - RW
     - 0
     - image destination MAC bits 31..0
   * - 0x0000A
     - ``HOST_PORT``
     - RW
     - 0
     - [15:0] image destination UDP port. Images are sent only while it is nonzero, and it is sampled with ``HOST_MAC`` and ``HOST_IP`` when an image starts (Image packets).
   * - 0x0000C
     - ``MDIO_CONTROL``
     - RW
     - 0
     - [29:28] operation (1 write, 2 read), [25:21] PHY address, [20:16] PHY register, [15:0] write data. A write with operation 1 or 2 starts a management frame and is ignored while one is running. Reads give [31] busy and the last value written.
   * - 0x0000D
     - ``MDIO_DATA``
     - RO
     - 0
     - [31] busy, [15:0] data of the last read frame
   * - 0x00010
     - ``FRAMES_IGNORED``
     - RO
     - 0
     - frames with a good FCS that were not an ARP request for the board's address or a register request (other addresses, other protocols, IPv4 options or fragments, a bad header sum, an IPv4 length past the end of the frame, register requests shorter than 16 bytes)
   * - 0x00011
     - ``ARP_REPLIES``
     - RO
     - 0
     - ARP replies sent
   * - 0x00012
     - ``REG_REQUESTS``
     - RO
     - 0
     - register requests executed, malformed ones included, repeats not
   * - 0x00013
     - ``REG_REPEATS``
     - RO
     - 0
     - repeated requests answered with the saved response
   * - 0x00014
     - ``IMAGE_PACKETS``
     - RO
     - 0
     - image packets sent
   * - 0x00015
     - ``IMAGES_SENT``
     - RO
     - 0
     - images whose every row was sent, which is also the image sequence number of the next image
   * - 0x00016
     - ``IMAGES_SKIPPED``
     - RO
     - 0
     - images released unsent because ``HOST_PORT`` was zero or memory was not ready, or cut short by a memory reset

.. list-table:: Receive block
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x04000
     - ``RX_FRAMES``
     - RO
     - 0
     - frames with a good FCS and length passed to the network side
   * - 0x04001
     - ``RX_FCS_ERRORS``
     - RO
     - 0
     - frames of legal length with a bad FCS
   * - 0x04002
     - ``RX_DROPPED``
     - RO
     - 0
     - frames dropped for a bad preamble (including an SFD with no 0x55 before it), a receive error, a length outside 64 to 1,522 bytes, or too little room in the receive crossing

Note that a register request is counted by ``RX_FRAMES`` before it is
executed, so a request that reads ``RX_FRAMES`` sees itself counted. The
``RESET`` bit of the Ethernet receive domain clears the receive block's
counters.
