Units and their ports
=====================

The top level (``rtl/top/fbp_top.v``) holds the clock and reset cells and
instantiates the units below, joined by the crossings of
``rtl/common``. Every port name below is fixed, and a unit may add ports
only with a matching change here. Each unit's clock is ``clk`` and its
reset ``rst`` (active high, asserted asynchronously, released
synchronously by the domain's reset synchronizer). Control registers reset,
data registers need not.

Valid/ready streams transfer an entry in a cycle where both are high.
Valid-only streams have no backpressure, and their receiver must take every
entry.

Common cells (``rtl/common``)
-----------------------------

``cdc_fifo #(WIDTH, DEPTH_LOG2)`` is the asynchronous FIFO used by every
crossing, with Gray pointers and its own reset handshake.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Meaning
   * - ``wr_clk``, ``wr_rst``
     - in
     - write side clock and domain reset
   * - ``wr_valid``, ``wr_ready``, ``wr_data[WIDTH-1:0]``
     - in, out, in
     - write stream; ``wr_ready`` is low while the port is closed
   * - ``wr_free[DEPTH_LOG2:0]``
     - out
     - entries that can be written without waiting (never more than the truth)
   * - ``wr_open``
     - out
     - the port is open on the write side
   * - ``rd_clk``, ``rd_rst``
     - in
     - read side clock and domain reset
   * - ``rd_valid``, ``rd_ready``, ``rd_data[WIDTH-1:0]``
     - out, in, out
     - read stream; ``rd_valid`` is low while the port is closed
   * - ``rd_open``
     - out
     - the port is open on the read side

A reset of either side closes the port on both sides. Each side flushes
what it holds, resets its own pointer and acknowledges, and the port
reopens only after both sides have acknowledged with both pointers at zero.
While a side's reset is asserted its port is closed.

``reg_xing`` carries the local register port from the network domain to one
other domain by a four-phase handshake with the request and answer held. It
answers ``reg_err`` at once, without a handshake, while the far domain is in
reset or its port is closed.

``reset_sync`` releases a domain reset two clock edges after its
asynchronous request goes away. ``pulse_xing`` carries a single-cycle event
across by toggle and three synchronizing flops.

Link receiver (``link_top``, link_clk)
--------------------------------------

Pins: ``link_clk_p``, ``link_frame_p``, ``link_data_p[3:0]`` (the
differential input buffers are in the top level, so the unit takes the
single-ended outputs ``link_clk_in``, ``link_frame_in``, ``link_data_in[3:0]``).
It instantiates ECLKSYNCB, CLKDIVF, DELAYF and IDDRX2F itself and drives
``link_clk`` out to the top level, which feeds it back as ``clk``.
It writes link words into a ``cdc_fifo`` (``lw_valid``, ``lw_ready``,
``lw_data[35:0]``, ``lw_free[9:0]``) and has a local register port.

Processing front end (``front_top``, proc_clk)
----------------------------------------------

Takes link words (``lw_valid``, ``lw_ready``, ``lw_data``), applies
correction, pairs rows, and feeds the filter. Row headers go to the
sequencer, which answers with the row's fate:

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Meaning
   * - ``hdr_valid``, ``hdr_ready``, ``hdr_data[31:0]``
     - out, in, out
     - the ``START`` payload of each frame
   * - ``hdr_accept``, ``hdr_tag[31:0]``
     - in
     - with ``hdr_ready``: keep the row, and the row write tag and page address it gets
   * - ``row_end_valid``, ``row_end_status[1:0]``
     - out
     - the ``END`` payload of a kept row (CRC good, length good)
   * - ``event_valid``, ``event_data[2:0]``
     - out
     - a link ``EVENT`` payload
   * - ``flt_*``
     - out
     - filter input, below
   * - ``tbl_*``
     - in
     - correction table write port (``tbl_we``, ``tbl_addr[13:0]``, ``tbl_data[31:0]``)

Filter input (front end to ``filter_top``): ``flt_start`` for one cycle
with ``flt_tag_a[31:0]``, ``flt_tag_b[31:0]`` and ``flt_b_valid`` (row b
present), then C cycles of ``flt_valid`` with ``flt_a[15:0]`` and
``flt_b[15:0]``, taken only while ``flt_ready`` is high. ``flt_ready`` is
high only when the filter can take a whole pair.

The front end also takes ``lw_open`` from the crossing. When the crossing
closes (a link reset), the row in progress is lost and reported as a row
end with both status bits clear, and a ``START`` that arrives inside a row
ends that row the same way.

Filter (``filter_top``, proc_clk)
---------------------------------

Input as above. Output is valid-only: ``out_start`` with ``out_tag[31:0]``,
then S/2 cycles of ``out_valid`` with ``out_data[31:0]`` (two samples, the
even one in bits 15..0) and ``out_last`` on the final one, row a before
row b. Row b is sent only when ``flt_b_valid`` was set. Kernel table write
port ``tbl_we``, ``tbl_addr[11:0]`` (partition in bits 11..10),
``tbl_data[31:0]`` (real part in bits 31..16).

Sequencer (``seq_top``, proc_clk)
---------------------------------

Owns rotations and slice areas, the row writer and the control registers.
It takes the front end's header and end ports, the filter output (through
its row writer into the row ``cdc_fifo``), row write reports from memory,
image slot releases from the network unit, and gives slice commands to the
backprojector. It counts every counter of the processing domain.

Backprojector (``bp_top``, proc_clk)
------------------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Meaning
   * - ``cmd_valid``, ``cmd_ready``, ``cmd_page[14:0]``, ``cmd_slot[3:0]``, ``cmd_row[3:0]``, ``cmd_rotation[15:0]``
     - in, out, in
     - backproject the slice whose area starts at ``cmd_page`` into ring slot ``cmd_slot``
   * - ``area_done_valid``, ``area_done_page[14:0]``
     - out
     - the area's last segment has been read, so it may be freed
   * - ``seg_req_valid``, ``seg_req_ready``, ``seg_req_data[35:0]``
     - out, in, out
     - segment requests
   * - ``seg_rsp_valid``, ``seg_rsp_ready``, ``seg_rsp_data[35:0]``
     - in, out, in
     - segment responses
   * - ``generation[3:0]``
     - in
     - the current segment generation
   * - ``img_valid``, ``img_ready``, ``img_data[35:0]``, ``img_free[9:0]``
     - out, in, out, in
     - image write stream and the crossing's free entries
   * - ``scale_shift[4:0]``, ``scale_gain[15:0]``, ``scale_offset[15:0]``
     - in
     - scaler registers
   * - ``tbl_we``, ``tbl_addr[11:0]``, ``tbl_data[31:0]``
     - in
     - trigonometric table write (view in bits 11..2, word in bits 1..0: 0 cos, 1 sin, 2 t0)
   * - ``busy``, ``stat_update``, ``stat_load_wait``, ``stat_drain_wait``, ``stat_flush``
     - out
     - per cycle: work held, and whether the lanes updated or why not

The top level holds the backprojector in reset while the segment crossing
is closed, so a memory reset aborts the slice in progress and the sequencer
drops that rotation.

Memory (``mem_top``, mem_clk)
-----------------------------

SDRAM pins as in ``interface.rst``, with ``sdram_dq_i``, ``sdram_dq_o`` and
``sdram_dq_oe`` from the top level's I/O cells. Clients, on mem_clk: the row
write stream (``row_valid``, ``row_ready``, ``row_data``), row reports
(``rep_valid``, ``rep_data[7:0]``, valid-only), segment requests and
responses, the image write stream, image completions to the network unit
(``imgdone_valid``, ``imgdone_data[31:0]``, valid-only), and image reads
from the network unit (``rd_req_valid``, ``rd_req_ready``,
``rd_req_addr[23:0]``, ``rd_req_count[8:0]``; ``rd_data_valid``,
``rd_data[31:0]``, valid-only, in order).

Network (``net_top``, mem_clk and eth_rx_clk)
---------------------------------------------

RGMII pins through the top level's I/O cells (``rgmii_rxd_ddr``,
``rgmii_txd_ddr``), MDIO, the register master (``reg_stb``, ``reg_we``,
``reg_addr``, ``reg_wdata``, ``reg_ack``, ``reg_rdata``, ``reg_err``, one
port that the top level decodes to the domain crossings), image completions
and image reads as above, image slot releases to the sequencer, and the
register-driven reset pulses ``rst_req[3:0]`` (link, proc, mem, eth_rx).

Parameters
----------

The top level takes the geometry as parameters ``DET_ROWS``, ``VIEWS``,
``CHANNELS``, ``PAD``, ``FFT_LOG2``, ``IMAGE``, ``BLOCK`` and ``AREAS`` (33),
and passes them down under the same names. ``FAST_SIM`` (0 in the built
image) shortens the long start-up waits for simulation only: SDRAM power-up
200 us to 2 us, PHY reset 10 ms to 1 us, link clock settling 1 ms to 2 us.
Every unit with such a wait takes ``FAST_SIM``.
