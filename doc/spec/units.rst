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
reset or its port is closed. It runs the same reset cycle as ``cdc_fifo``,
and an access cut off by that cycle is answered with ``reg_err``, so every
``m_stb`` gets exactly one ``m_ack``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Meaning
   * - ``m_clk``, ``m_rst``
     - in
     - mem_clk and the network reset
   * - ``m_stb``, ``m_we``, ``m_addr[19:0]``, ``m_wdata[31:0]``
     - in
     - access from the register master, as a local register port
   * - ``m_ack``, ``m_rdata[31:0]``, ``m_err``
     - out
     - answer to the register master
   * - ``m_open``, ``s_open``
     - out
     - the crossing is open, seen from each side
   * - ``s_clk``, ``s_rst``
     - in
     - far domain clock and reset
   * - ``s_stb``, ``s_we``, ``s_addr[19:0]``, ``s_wdata[31:0]``
     - out
     - local register port of the far unit
   * - ``s_ack``, ``s_rdata[31:0]``, ``s_err``
     - in
     - answer of the far unit, which must answer every ``s_stb`` unless it is reset

``reset_sync`` (``clk``, ``arst``, ``rst``) releases a domain reset two
clock edges after its asynchronous request goes away. ``pulse_xing
#(WIDTH)`` carries a single-cycle event across by toggle and three
synchronizing flops, with ``WIDTH`` bits of data held beside it (``src_clk``,
``src_rst``, ``src_pulse``, ``src_data``, ``dst_clk``, ``dst_rst``,
``dst_pulse``, ``dst_data``). Events must be at least four destination
cycles and two source cycles apart. It has no instance in the image.

Every crossing of the image is listed in ``clocks.rst`` (Crossings), with
its rules and its routed delays.

Link receiver (``link_top``, link_clk)
--------------------------------------

Pins: ``link_clk_p``, ``link_frame_p``, ``link_data_p[3:0]`` (the
differential input buffers are in the top level, so the unit takes the
single-ended outputs ``link_clk_in``, ``link_frame_in``, ``link_data_in[3:0]``).
It instantiates ECLKSYNCB, CLKDIVF, DELAYF and IDDRX2F itself and drives
``link_clk`` out to the top level, which feeds it back as ``clk``.
It writes link words into a ``cdc_fifo`` (``lw_valid``, ``lw_ready``,
``lw_data[35:0]``, ``lw_free[10:0]``) and has a local register port. That
crossing has 1,024 entries (``DEPTH_LOG2`` 10), because a whole frame of
C + 2 = 770 entries must fit in it when the frame starts.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Meaning
   * - ``ref_clk``, ``ref_rst``
     - in
     - 25 MHz board oscillator and the pin reset, for the clock monitor
   * - ``link_clk_bad``
     - out
     - on ``ref_clk``: the forwarded clock is missing, off frequency or not yet started, so the link reset must be held
   * - ``locked``
     - out
     - on ``clk``: word lock, for LED 1
   * - ``lw_free[LW_DEPTH_LOG2:0]``
     - in
     - ``wr_free`` of the link crossing

Its parameters are ``CHANNELS``, ``FAST_SIM``, ``LW_DEPTH_LOG2`` (10) and
``TRAINING`` (0x36C9). Its operation is in ``link.rst``.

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
   * - ``fan_mode``
     - in
     - fan-beam mode (``MODE`` of the rebinning unit), used only with ``FANBEAM = 1``
   * - ``fan_row_valid``, ``fan_row_ready``, ``fan_row_position[31:0]``, ``fan_row_det[3:0]``, ``fan_row_last``
     - out, in, out, out, out
     - a kept fan row for the fan-row writer, with its running fan-view position and detector row, and whether it is the last row of fan view 2V - 1
   * - ``fan_sample_valid``, ``fan_sample[15:0]``
     - out
     - its C corrected samples, a short row padded with zeros
   * - ``rb_valid``, ``rb_ready``, ``rb_sample[15:0]``, ``rb_first``, ``rb_last``, ``rb_clip``, ``rb_view[9:0]``, ``rb_det[3:0]``, ``rb_rotation[15:0]``
     - in, out, in
     - rows of the rebinning unit
   * - ``par_valid``, ``par_ready``, ``par_data[31:0]``, ``par_accept``, ``par_tag[31:0]``
     - out, in, out, in, in
     - header of a rebinned row ([31:16] rotation, [14:11] detector row, [9:0] parallel view) and the sequencer's answer, as ``hdr_*``
   * - ``slot_bad[3:0]``
     - in
     - rotation slots that are dropped
   * - ``fan_clamp_valid``, ``fan_clamp_count[10:0]``
     - out
     - correction clamps of a fan row, at its last sample
   * - ``rebin_clamp_valid``, ``rebin_clamp_slot[1:0]``, ``rebin_clamp_row[3:0]``, ``rebin_clamp_count[10:0]``
     - out
     - rebinning clamps of a kept parallel row, with the slot of its tag and its detector row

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
Its parameters are ``DET_ROWS``, ``VIEWS``, ``CHANNELS``, ``PAD``,
``IMAGE`` and ``AREAS``, and its rules are in ``sequencer.rst``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Meaning
   * - ``hdr_*``, ``row_end_*``, ``event_*``
     - in, out
     - the front end's ports above, seen from the other side; ``hdr_ready`` is one cycle with ``hdr_accept`` and ``hdr_tag``
   * - ``lw_open``
     - in
     - the link crossing is open on the processing side
   * - ``fo_start``, ``fo_tag[31:0]``, ``fo_valid``, ``fo_data[31:0]``, ``fo_last``
     - in
     - the filter output
   * - ``row_valid``, ``row_ready``, ``row_data[35:0]``, ``row_free[9:0]``, ``row_open``
     - out, in, out, in, in
     - write side of the row crossing
   * - ``rep_valid``, ``rep_data[7:0]``, ``rep_open``
     - in
     - row write reports (the row tag), valid-only and registered on arrival, and the report crossing's open flag
   * - ``rel_valid``, ``rel_slot[3:0]``
     - in
     - image slot releases from the network unit, valid-only
   * - ``seg_open``, ``img_open``
     - in
     - the segment crossings and the image crossing are open on the processing side; these two, ``rep_open`` and ``row_open`` are registered once before use, except that the row writer uses ``row_open`` directly
   * - ``cmd_*``, ``area_done_*``, ``generation[3:0]``
     - out, in, out
     - the backprojector's ports, seen from the other side; ``cmd_valid`` falls without ``cmd_ready`` when the memory side closes
   * - ``scale_shift[4:0]``, ``scale_gain[15:0]``, ``scale_offset[15:0]``
     - out
     - scaler registers
   * - ``bp_busy``, ``bp_stat_update``, ``bp_stat_load_wait``, ``bp_stat_drain_wait``, ``bp_stat_flush``
     - in
     - the backprojector's status, counted per cycle
   * - ``front_tbl_*``, ``filter_tbl_*``, ``bp_tbl_*``
     - out
     - table write ports of the front end (``[13:0]`` address), filter and backprojector (``[11:0]``), one cycle per accepted write
   * - ``running``
     - out
     - ``CONTROL.RUN``, for the status LED
   * - ``reg_*``
     - in, out
     - local register port of the processing block and the tables
   * - ``fan_mode``, ``tables_ready``, ``pipeline_stopped``
     - in, in, out
     - the rebinning unit's mode and table state, and the stopped state for its writes
   * - ``par_*``, ``slot_bad[3:0]``
     - in, out
     - the front end's ports above, seen from the other side
   * - ``rot_start``, ``rot_base[31:0]``, ``rot_start_number[15:0]``, ``rot_drop``, ``late_error``
     - out
     - rotations given to the rebinning unit
   * - ``rot_done``, ``rot_done_number[15:0]``, ``rot_overwrite``, ``rot_overwrite_number[15:0]``
     - in
     - what the rebinning unit reports
   * - ``fan_clamp_*``, ``rebin_clamp_*``
     - in
     - the front end's clamp reports above
   * - ``sat_rebin[31:0]``
     - out
     - ``SAT_REBIN``, which the rebinning unit answers

Its parameter ``FANBEAM`` (0) adds the fan-beam rules of ``sequencer.rst``
(Fan-beam mode), and the front end has the same parameter.

Fan-row writer (``fan_writer``, proc_clk)
-----------------------------------------

Only in the fan-beam upgrade. It takes the front end's fan rows
(``row_*``, ``sample_*``) and ``fan_mode`` from the rebinning unit, writes the fan row stream into a ``cdc_fifo``
(``fan_valid``, ``fan_ready``, ``fan_data[35:0]``, ``fan_free[9:0]``,
``fan_open``), takes the memory side's reports from another (``rep_valid``,
``rep_tag[7:0]``, ``rep_open``), and drives ``fan_written[31:0]``,
``fan_writing[31:0]`` and ``last_view_written`` to the rebinning unit. Its parameters are
``DET_ROWS``, ``CHANNELS``, ``RING_VIEWS`` and ``RING_BASE_PAGE``.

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

SDRAM pins as in ``interface.rst``, with ``sdram_dq_i[31:0]``,
``sdram_dq_o[31:0]`` and ``sdram_dq_oe_n[31:0]`` to and from the top
level's I/O cells. ``sdram_dq_oe_n`` is low to drive, one bit per pin, and
each bit must go straight to the T input of its pin's ``BB`` with no logic
between, as must ``sdram_dq_o`` to I and O to ``sdram_dq_i``, because
nextpnr packs a flop into the IOLOGIC only when it alone drives, or alone
is driven by, the pin. An inferred tristate puts an inverter on T and
fails the packing. ``initialised`` is high once the SDRAM is set up.
Clients, on mem_clk: the row write stream (``row_valid``, ``row_ready``,
``row_data``), row reports (``rep_valid``, ``rep_data[7:0]``, valid-only),
segment requests (``seg_req_valid``, ``seg_req_ready``,
``seg_req_data[35:0]``) and responses (``seg_rsp_valid``,
``seg_rsp_ready``, ``seg_rsp_data[35:0]``), the image write stream
(``img_valid``, ``img_ready``, ``img_data[35:0]``), image completions to
the network unit (``imgdone_valid``, ``imgdone_data[31:0]``, valid-only),
and image reads from the network unit (``rd_req_valid``, ``rd_req_ready``,
``rd_req_addr[23:0]``, ``rd_req_count[8:0]`` the word count minus one;
``rd_data_valid``, ``rd_data[31:0]``, valid-only, in order). Its local
register port is described in ``interface/memory.rst``, and its design in
``spec/memory.rst``.

Network (``net_top``, mem_clk and eth_rx_clk)
---------------------------------------------

RGMII pins through the top level's I/O cells (``rgmii_rxd_ddr``,
``rgmii_txd_ddr``), MDIO, the register master (``reg_stb``, ``reg_we``,
``reg_addr``, ``reg_wdata``, ``reg_ack``, ``reg_rdata``, ``reg_err``, one
port that the top level decodes to the domain crossings through one
register stage), image completions
and image reads as above, image slot releases to the sequencer, and the
register-driven reset pulses ``rst_req[4:0]`` (link, proc, mem, eth_rx, flash).
Its parameters are ``IMAGE`` and ``FAST_SIM``. The unit's operation is in
``network.rst``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Meaning
   * - ``clk``, ``rst``
     - in
     - mem_clk and the network reset (pin and memory PLL lock only)
   * - ``rx_clk``, ``rx_rst``
     - in
     - eth_rx_clk and the Ethernet receive reset, for the receive MAC alone
   * - ``rgmii_rxd_ddr[9:0]``
     - in
     - on rx_clk, from ``rgmii_io``: [3:0] nibble of the rising edge, [7:4] of the falling edge, [8] RX_CTL at the rising edge, [9] at the falling edge
   * - ``rgmii_txd_ddr[9:0]``
     - out
     - on clk, to ``rgmii_io``, same layout
   * - ``mdc``, ``mdio_o``, ``mdio_oe``, ``mdio_i``, ``phy_rst_n``
     - out, out, out, in, out
     - PHY management, ``mdio_i`` unsynchronized
   * - ``reg_*``
     - out, in
     - register master, the network block (0x00000 to 0x000FF) and unmapped addresses never leave the unit
   * - ``rx_reg_*``
     - in, out
     - local register port of the receive block on rx_clk, behind a ``reg_xing``
   * - ``mem_ready``
     - in
     - the memory domain is out of reset and initialised, so the image read port works
   * - ``imgdone_valid``, ``imgdone_data[31:0]``
     - in
     - image completions, valid-only
   * - ``rd_req_valid``, ``rd_req_ready``, ``rd_req_addr[23:0]``, ``rd_req_count[8:0]``
     - out, in, out, out
     - image read request of one image row, IMAGE/2 words
   * - ``rd_data_valid``, ``rd_data[31:0]``
     - in
     - image read data, valid-only, in order
   * - ``img_release_valid``, ``img_release_slot[3:0]``
     - out
     - the ring slot may be reused, valid-only
   * - ``rst_req[4:0]``
     - out
     - reset requests on clk: link, processing, memory, Ethernet receive, flash
   * - ``domain_in_reset[4:0]``
     - in
     - each domain's reset, same bit order, synchronized inside the unit

``rgmii_io`` holds the I/O cells and is instantiated by the top level. Its
ports are ``rx_clk``, ``rgmii_rx_ctl``, ``rgmii_rxd[3:0]`` and
``rgmii_rxd_ddr[9:0]`` on the receive side, ``tx_clk`` (mem_clk),
``txc_clk``, ``rgmii_txd_ddr[9:0]``, ``rgmii_txc``, ``rgmii_tx_ctl`` and
``rgmii_txd[3:0]`` on the transmit side, and ``mdio_o``, ``mdio_oe``,
``mdio_i`` and the ``mdio`` pin.

Flash writer (``flash_writer``, mem_clk)
----------------------------------------

The writer answers the flash block on a local register port behind
``flash_reg_xing`` and drives the configuration flash (``flash.rst``). Its
``spi_sck`` goes to ``USRMCLK`` in the top level, and the other three SPI
signals are the ``flash_*`` pins. Its reset is the flash domain's
``flash_rst``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Meaning
   * - ``clk``, ``rst``
     - in
     - mem_clk and the flash reset
   * - ``reg_*``
     - in, out
     - local register port of the flash block
   * - ``spi_sck``, ``spi_cs_n``, ``spi_mosi``
     - out
     - flash clock (to ``USRMCLK``), chip select (set by ``rst``), data to the flash
   * - ``spi_miso``
     - in
     - data from the flash, sampled without a synchronizer (``flash.rst``, SPI timing)

.. list-table:: Parameters
   :header-rows: 1

   * - Parameter
     - Image
     - Meaning
   * - ``PROTECT``
     - 0x40_0000
     - first protected byte address
   * - ``SCK_DIV``
     - 8
     - mem_clk cycles per SCK period, even and at least 4
   * - ``POLL_LOG2``
     - 28
     - a poll gives up after 2^POLL_LOG2 mem_clk cycles

Parameters
----------

The top level takes the geometry as parameters ``DET_ROWS``, ``VIEWS``,
``CHANNELS``, ``PAD``, ``FFT_LOG2``, ``IMAGE``, ``BLOCK`` and ``AREAS`` (33),
and passes them down under the same names. ``FAST_SIM`` (0 in the built
image) shortens the long start-up waits for simulation only: SDRAM power-up
200 us to 2 us, PHY reset 10 ms to 1 us, link clock settling 1 ms to 2 us.
Every unit with such a wait takes ``FAST_SIM``.
