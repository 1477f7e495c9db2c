Clocks and resets
=================

Two PLLs make the internal clocks from the 25 MHz board oscillator, and two
clocks come in from outside: the link's forwarded clock and the PHY's
receive clock. Each domain has its own reset, and every signal that passes
between clocks is in the crossing list below, with its synchronizer.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Source
     - Network
     - Units and cells
   * - ``link_eclk``
     - 200 MHz
     - ``link_clk_p`` on H2 (PCLKT6_0), ECLKSYNCB
     - bank 6 edge clock (ECLK0)
     - the five IDDRX2F and CLKDIVF
   * - ``link_clk``
     - 100 MHz
     - CLKDIVF, ``link_eclk`` divided by 2
     - global
     - link receiver, write side of the link crossing, far side of the link register crossing
   * - ``proc_clk``
     - 90 MHz
     - ``proc_pll`` CLKOP
     - global
     - front end, filter, sequencer, backprojector, the processing side of their crossings
   * - ``mem_clk``
     - 125 MHz
     - ``mem_pll`` CLKOP
     - global
     - memory unit, network unit except the receive MAC, register decode, flash writer, SDRAM and RGMII transmit I/O flops
   * - ``sdram_clk`` (net ``sdram_clk_src``)
     - 125 MHz, 180 degrees after ``mem_clk``, set in ``mem_pll``
     - ``mem_pll`` CLKOS, through ODDRX1F
     - global
     - SDRAM clock pin only
   * - ``txc_clk``
     - 125 MHz, 90 degrees after ``mem_clk``
     - ``mem_pll`` CLKOS2, through ODDRX1F
     - global
     - RGMII transmit clock pin only
   * - ``eth_rx_clk``
     - 125 MHz
     - ``rgmii_rxc`` on D13 (PCLKT1_0)
     - global
     - receive IDDRX1F cells, receive MAC, write side of the receive crossing, far side of the receive register crossing
   * - ``clk_25m``
     - 25 MHz
     - board oscillator on A24
     - global
     - both PLL inputs, ``link_monitor``

The network column is what nextpnr chose in every seed of run 7: seven
global buffers (DCCA) and one edge clock. It placed ``mem_pll`` in the
upper-right corner and ``proc_pll`` in the lower-right one, and in the
routed seed 4 both take the oscillator from its global buffer, not from a
dedicated PLL input.

.. list-table:: PLL settings (``rtl/top/fbp_top.v``)
   :header-rows: 1

   * - PLL
     - CLKI_DIV
     - CLKFB_DIV
     - Feedback
     - VCO
     - Output
     - DIV
     - CPHASE, FPHASE
     - Phase
   * - ``proc_pll``
     - 5
     - 18
     - CLKOP
     - 720 MHz
     - CLKOP, 90 MHz
     - 8
     - 7, 0
     - reference
   * - ``mem_pll``
     - 1
     - 5
     - CLKOP
     - 625 MHz
     - CLKOP, 125 MHz
     - 5
     - 4, 0
     - reference
   * -
     -
     -
     -
     -
     - CLKOS, 125 MHz
     - 5
     - 6, 4
     - 180 degrees
   * -
     -
     -
     -
     -
     - CLKOS2, 125 MHz
     - 5
     - 5, 2
     - 90 degrees (2.0 ns)

``proc_pll`` compares at 5 MHz (25 / 5) and multiplies by 18, so CLKOP is
720 / 8 = 90 MHz. ``mem_pll`` compares at 25 MHz and multiplies by 5. An
output's phase is its CPHASE + FPHASE / 8 VCO periods less those of CLKOP,
the feedback output, which is aligned to the input. So CLKOS2 is one coarse
and two fine steps late, 1.25 periods of 1.6 ns or 2.0 ns, a quarter of the
8 ns period. CLKOS is two coarse and four fine steps late (CPHASE 6,
FPHASE 4), 2.5 periods or 4.0 ns, so the SDRAM clock leaves 180 degrees
behind ``mem_clk`` as the SDRAM I/O budget (``memory.rst``) needs.

The LPF constrains ``clk_25m`` (25 MHz), ``link_clk_p`` (200 MHz) and
``rgmii_rxc`` (125 MHz) as ports and ``proc_clk`` (90 MHz), ``mem_clk``
(125 MHz) and ``link_clk`` (100 MHz) as nets. nextpnr derives 200 MHz for
the edge clock from the port. ``sdram_clk_src`` and ``txc_clk`` drive only
an ODDRX1F each with constant data, so they have no paths to time.

The link clock comes from the acquisition board and the receive clock from
the PHY, so both drift against the oscillator, by up to 100 ppm each
(assumed, the Ethernet clock tolerance, taken for the acquisition board
as well). ``proc_clk`` and ``mem_clk`` come from the same oscillator but
through separate PLLs with no fixed phase relation, so they are treated as
unrelated. Transmit shares ``mem_clk`` with the memory unit.

Clocks at the unit boundaries
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every port of a unit is clocked by the unit's own clock, and every port
that faces another clock is a crossing cell that takes both clocks. The
clocks that are divided or shifted reach their boundaries as follows.

* ``link_clk`` is a divided clock. ``link_top`` drives it out of CLKDIVF to
  the top level, which feeds the same net back as the unit's ``clk`` and as
  the link side clock of the link crossing and of its register crossing.
  Each IDDRX2F gets both ``link_eclk`` and ``link_clk``, and ``link_monitor``
  releases the divider and the IDDRX2F resets while the edge clock is
  stopped, so every IDDRX2F and the divider start on the same edge
  (``link.rst``, Gearing start-up).
* ``proc_clk`` and ``mem_clk`` are PLL outputs that each drive their whole
  domain from one global buffer.
* The SDRAM pins are launched and captured by IOLOGIC flops on ``mem_clk``,
  and the part gets its clock from CLKOS of the same PLL through an ODDRX1F
  on the next pin, so the phase it sees is set in the PLL.
* The RGMII transmit pins leave ODDRX1F cells on ``mem_clk``, and
  ``rgmii_txc`` leaves an ODDRX1F on CLKOS2, so the PHY gets the clock
  shifted by 90 degrees beside its data.
* The RGMII receive pins are captured by IDDRX1F on ``eth_rx_clk``, the
  PHY's own clock, which the PHY delays by 90 degrees (``network.rst``,
  RGMII timing at 125 MHz).

Reset domains
-------------

Every domain reset is asserted asynchronously and released by
``reset_sync`` two edges of its own clock after the request goes away. A
register-driven reset is a pulse of 1,024 ``mem_clk`` cycles (8.2 us) from
the network unit, which starts only after the response to the write has been
queued. The register bridge and its replay state sit in the network domain,
which no register can reset, so a host can never lock itself out.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clock
     - Requested by
     - Released by
     - At power-up
     - Effect of this reset alone
   * - network (``net_rst``)
     - ``mem_clk``
     - reset pin, loss of ``mem_pll`` lock
     - ``reset_sync`` ``net_reset``
     - first, with the memory reset, two edges after ``mem_pll`` locks
     - Only the reset pin and PLL lock do this, and they reset every domain.
   * - memory (``mem_rst``)
     - ``mem_clk``
     - as network, and ``RESET`` bit 2
     - ``reset_sync`` ``mem_reset``
     - first, with the network reset
     - SDRAM is initialised again. Every rotation held in SDRAM and every image in the ring is dropped. The backprojector is held in reset while the segment crossing is closed, and the image being sent is cut short.
   * - processing (``proc_rst``)
     - ``proc_clk``
     - reset pin, loss of either PLL's lock, ``RESET`` bit 1
     - ``reset_sync`` ``proc_reset``
     - two edges after both PLLs lock
     - The rotation being filled and the rotation being backprojected are dropped, with every rotation held, because the sequencer's area map is lost. Every crossing of the domain closes and reopens empty, and the segment generation changes. The tables are kept (block RAM contents are not reset) but ``CONTROL.RUN`` clears, so the host must set it again.
   * - backprojector (``bp_rst``)
     - ``proc_clk``
     - processing reset, or the segment request, segment response or image crossing closed on the processing side
     - one flop in ``fbp_core``
     - one edge after the processing reset, once those crossings are open
     - The slice in progress is abandoned, and the sequencer drops its rotation.
   * - Ethernet receive (``eth_rx_rst``)
     - ``eth_rx_clk``
     - reset pin, loss of either PLL's lock, ``RESET`` bit 3
     - ``reset_sync`` ``eth_rx_reset``
     - two ``rgmii_rxc`` edges after both PLLs lock, so not before the PHY drives its clock (the PHY is held in reset for 10 ms after the network reset)
     - Frames in reception are lost. The register bridge keeps its replay state.
   * - flash (``flash_rst``)
     - ``mem_clk``
     - reset pin, loss of ``mem_pll`` lock, ``RESET`` bit 4
     - ``reset_sync`` ``flash_reset``
     - with the network and memory resets
     - Flash chip select rises at once, so a command in progress is cut off (``flash.rst``). The writer's registers clear and its page buffer keeps undefined contents. A network reset alone does not reach the writer, which finishes its command.
   * - link (``link_rst``)
     - ``link_clk``
     - reset pin, loss of either PLL's lock, ``RESET`` bit 0, ``link_clk_bad``
     - ``reset_sync`` ``link_reset``
     - last, two edges after ``link_clk_bad`` falls, at least 1.024 ms after the forwarded clock is good
     - The receiver retrains and relocks. The link crossing closes, so the row in progress is lost and the rotation being filled is dropped. Filling resumes at the next index pulse.
   * - clock monitor
     - ``clk_25m``
     - reset pin only
     - none, the pin is used directly
     - at the pin's release
     - only with the pin reset, which resets every domain
   * - link gearing
     - ``link_eclk``
     - ``link_monitor`` (``gear_rst``, ``div_rst``, ``STOP``)
     - the start-up steps of ``link_monitor``
     - before the link reset, in the order of ``link.rst`` (Gearing start-up)
     - held while the forwarded clock is bad, so it goes with every link clock loss

After configuration every domain is held in reset while the PLLs lock,
and every crossing starts in its reset cycle because each side's reset
notice is set. The network and memory domains come out first. The
memory unit then waits 200 us before it initialises the SDRAM, and the PHY
is held in reset for 10 ms. Processing follows once both PLLs are locked,
and Ethernet receive once the PHY's clock runs. The link domain comes last,
after the forwarded clock has been inside 95 to 105 MHz for 25 windows of
40.96 us and the gearing has started. A crossing opens only when both its
sides are out of reset and have finished the reset cycle, so its ports
accept nothing before that.

The clock monitor's reset comes straight from the pin, so its release is
not synchronized to the oscillator. Its flops leave reset in the clock-bad
state with a window restart pending, and that state can only be left at the
end of a full window, 1,024 cycles later, so flops that see the release in
different cycles only shift the first window.

While a domain is in reset, no port of a crossing into it accepts a
transfer, and the register bridge answers an access to it with status
0x0001_nnnn.

Crossings
---------

Words and streams cross in ``cdc_fifo``, the local register ports in
``reg_xing``, and every domain reset is released by ``reset_sync``, all
cells of ``rtl/common``. The other crossings are the network block's
two-flop sample of each domain's reset for ``RESET_STATUS``, the two
Gray-coded counters between ``link_clk`` and the oscillator in the link
receiver, the asynchronous assertion of the reset requests, and the
gearing reset. The list below is all of them, and no other path may join
two clock domains. ``pulse_xing`` is in ``rtl/common`` with its own
testbench but has no instance in the image.

.. list-table:: Crossing list
   :header-rows: 1

   * - Crossing
     - Cell
     - From, to
     - Size
   * - ``link_xing``
     - ``cdc_fifo``
     - ``link_clk`` to ``proc_clk``
     - 1,024 x 36
   * - ``row_xing``
     - ``cdc_fifo``
     - ``proc_clk`` to ``mem_clk``
     - 512 x 36
   * - ``report_xing``
     - ``cdc_fifo``
     - ``mem_clk`` to ``proc_clk``
     - 16 x 8
   * - ``seg_req_xing``
     - ``cdc_fifo``
     - ``proc_clk`` to ``mem_clk``
     - 16 x 36
   * - ``seg_rsp_xing``
     - ``cdc_fifo``
     - ``mem_clk`` to ``proc_clk``
     - 512 x 36
   * - ``image_xing``
     - ``cdc_fifo``
     - ``proc_clk`` to ``mem_clk``
     - 512 x 36
   * - ``release_xing``
     - ``cdc_fifo``
     - ``mem_clk`` (network reset) to ``proc_clk``
     - 16 x 4
   * - ``fanbeam.fan_xing``
     - ``cdc_fifo``
     - ``proc_clk`` to ``mem_clk``
     - 512 x 36
   * - ``fanbeam.fan_report_xing``
     - ``cdc_fifo``
     - ``mem_clk`` to ``proc_clk``
     - 16 x 8
   * - ``fanbeam.gather_request_xing``
     - ``cdc_fifo``
     - ``proc_clk`` to ``mem_clk``
     - 32 x 36
   * - ``fanbeam.gather_response_xing``
     - ``cdc_fifo``
     - ``mem_clk`` to ``proc_clk``
     - 512 x 36
   * - ``network.receive_fifo``
     - ``cdc_fifo``
     - ``eth_rx_clk`` to ``mem_clk``
     - 2,048 x 10
   * - ``link_reg_xing``
     - ``reg_xing``
     - ``mem_clk`` and ``link_clk``
     - one access
   * - ``proc_reg_xing``
     - ``reg_xing``
     - ``mem_clk`` and ``proc_clk``
     - one access
   * - ``rx_reg_xing``
     - ``reg_xing``
     - ``mem_clk`` and ``eth_rx_clk``
     - one access
   * - ``mem_reg_xing``
     - ``reg_xing``
     - ``mem_clk`` on both sides, network and memory resets
     - one access
   * - ``flash_reg_xing``
     - ``reg_xing``
     - ``mem_clk`` on both sides, network and flash resets
     - one access
   * - ``network.registers.in_reset``
     - two flops per bit
     - ``link_clk``, ``proc_clk``, ``eth_rx_clk`` to ``mem_clk`` (the memory and flash levels are on ``mem_clk`` already)
     - 5 levels
   * - ``link.receiver.monitor.probe_sync``
     - two flops, Gray code
     - ``link_clk`` to ``clk_25m``
     - 16-bit cycle count
   * - ``link.receiver.losses_sync``
     - two flops, Gray code
     - ``clk_25m`` to ``link_clk``
     - 16-bit clock-loss count
   * - reset requests
     - ``reset_sync``, asynchronous assertion
     - ``mem_clk`` (``rst_req``) to ``link_clk``, ``proc_clk``, ``eth_rx_clk``, and ``clk_25m`` (``link_clk_bad``) to ``link_clk``
     - 1 bit each
   * - gearing reset
     - none, held eight oscillator cycles
     - ``clk_25m`` to the IDDRX2F cells on ``link_clk``
     - 1 bit

``mem_reg_xing`` and ``flash_reg_xing`` join two resets on one clock, so
they have no clock crossing and no entry in ``flow/crossings.json``, which
bounds pairs of clocks. They are there so that the memory and flash blocks
answer like every other block while their domain is in reset. The gearing reset is
unsynchronized on purpose, as the end of this section explains.

The link, row, segment response and image crossings have an
``xing_start_gate`` on their write side. Their writer is not reset with
their reader, so after the crossing has closed the gate drops the writer's
entries until a ``START`` arrives with the port open again. The four
``fanbeam`` crossings exist only in the fan-beam upgrade (``FANBEAM = 1``).
Their sizes follow from the rates. A fan row is 391 entries at full size
(six ``START`` entries, 384 words and the ``END``) and arrives every
28.9 us, and the writer starts a row only when all of it fits, so one row
fits in 512 entries while the memory side stages two more. A gather access
is a ``START`` and at most 16 runs, so 32 entries hold one access and the
start of the next. Its response is a ``START`` and at most 512 words, which
the memory side sends only when they fit in its own 512-entry buffer, so a
512-entry crossing never holds the memory side back for more than one
access. The fan row, gather request and gather response crossings have a
start gate as well. Every gather response opens with a ``START`` that
carries the generation of its request, and the rebinning unit takes the
words of a response only when that generation is the current one, so the
tail of an access that was running at a processing reset is dropped there
(Rebinning unit, Gather). These gates and the two ``skid_buffer`` stages on
``mem_clk`` work inside one clock and are not crossings.

Synchronizers
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Cell
     - What crosses
     - Flops
   * - ``cdc_fifo``
     - write and read pointers (Gray code), reset-cycle phase (Gray code), reset notice
     - 2
   * - ``reg_xing``
     - request and answer levels, reset-cycle phase (Gray code), reset notice
     - 2
   * - ``reg_xing``
     - access and answer data, held while the level that follows them is up
     - none
   * - ``link_monitor``
     - ``link_clk`` cycle count (Gray code)
     - 2
   * - ``link_rx``
     - clock-loss count from ``link_monitor`` (Gray code)
     - 2
   * - ``reset_sync``
     - reset release
     - 2
   * - ``net_regs``
     - each domain's reset level, for ``RESET_STATUS`` only
     - 2
   * - ``net_mdio``
     - ``mdio`` pin, not a clock crossing
     - 2

The first flop of a synchronizer feeds only the second. In ``cdc_fifo`` the
synchronized read pointer is converted to binary in one more register on the
write side, and the read side compares the synchronized write pointer one
cycle late, so both flags are conservative. The storage of a ``cdc_fifo`` is
written on one clock and read on the other, and a word is read only after
the write pointer that covers it has crossed, so no timed path runs through
it.

The reset cycle
~~~~~~~~~~~~~~~

Each side of a ``cdc_fifo`` or ``reg_xing`` steps through four phases, sent
to the other side as a two-bit Gray code.

.. list-table::
   :header-rows: 1

   * - Phase
     - Code
     - Port
     - Leaves when
   * - open
     - 00
     - open, unless a reset notice is up
     - its own reset notice or the other's is seen with the other side open, or the other side is in flush
   * - flush
     - 01
     - closed
     - its own reset has been released and the other side is in flush or empty. On leaving, the side zeroes its pointer and drops what it holds.
   * - empty
     - 11
     - closed
     - the other side is in empty or reopen
   * - reopen
     - 10
     - closed
     - the other side is in reopen or open. The write side of a ``cdc_fifo`` also waits until the read pointer it sees is zero.

A side leaves a phase only when the other side is in the same phase or one
ahead, so the two sides are never more than one phase apart, and every
change seen through the synchronizer is a single bit. A side zeroes its
pointer only when the other side is closed, so the other side never samples
a pointer jumping to zero. By the time either side reopens, the other side
has zeroed its pointer and the zero has crossed, so the first word read
after a reopen is always one written after the write side reopened.

The reset notice is a flop set asynchronously by the domain reset and
cleared when its side leaves flush. It closes its own side at once, and
crosses as a single level, so the other side closes two of its own cycles
later even when the reset side has no clock (the link clock lost). The phase
and pointer registers have no reset, because a side in reset must not zero a
pointer that the other side may be sampling. They start at zero from the
configuration and are cleared by the cycle itself.

For example, when the link domain is reset during a frame, the write side of
the link-to-processing crossing closes at once. The read side sees the
notice after two ``proc_clk`` cycles, stops delivering, and enters flush.
The link side leaves flush when its reset ends, each side zeroes its
pointer on leaving flush, the frame's remaining words are dropped, and both
sides open again after two more round trips through the synchronizers.

In ``reg_xing`` the network side answers ``reg_err`` itself while it is
closed, and also when the crossing closes under an access, before the far
answer has been seen. The far side leaves flush only when it has no access in
flight, so its unit must answer every ``s_stb`` unless it is reset.

Routed delay of the crossing paths
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bits of a Gray-coded value must reach their first synchronizer flops
with a skew of less than one period of the launching clock, or a sample can
mix two successive values. We bound it by a stronger rule that also covers
the held data of ``reg_xing``: every path from a flop in one domain to a flop
in another, as routed, must be shorter than the period of the faster clock
of the two.

nextpnr-ecp5 takes no maximum-delay constraint, so ``flow/sdf_timing.py``
checks the bound on the SDF of every routed seed, and ``flow/summary.py``
runs it for each seed of a full-size run. It finds the largest arrival at
any flop of one clock from any flop of another and compares it with the
bound of the pair in ``flow/crossings.json``. A pair of clocks with a path
and no bound fails, so a new crossing cannot pass unlisted.

The pair bound covers every crossing between two clocks but does not show
that each one is there. The file therefore also names the ``cdc_fifo``
crossings between ``proc_clk`` and ``mem_clk``, and for each the check
finds the largest routed arrival from the launching clock at flops of the
capturing clock inside the crossing's cell. A named crossing with no such
path fails, so one that is missing from the netlist or renamed is seen.
The four ``fanbeam`` crossings are listed for the upgrade alone and checked
in its timing stage (``flow/summary.py --image fanbeam``).

.. list-table:: Crossings checked by name
   :header-rows: 1

   * - Crossing
     - From
     - To
     - Bound (ns)
     - Image
   * - ``row_xing``
     - ``proc_clk``
     - ``mem_clk``
     - 8.0
     - both
   * - ``seg_req_xing``
     - ``proc_clk``
     - ``mem_clk``
     - 8.0
     - both
   * - ``image_xing``
     - ``proc_clk``
     - ``mem_clk``
     - 8.0
     - both
   * - ``report_xing``
     - ``mem_clk``
     - ``proc_clk``
     - 8.0
     - both
   * - ``seg_rsp_xing``
     - ``mem_clk``
     - ``proc_clk``
     - 8.0
     - both
   * - ``release_xing``
     - ``mem_clk``
     - ``proc_clk``
     - 8.0
     - both
   * - ``fanbeam.fan_xing``
     - ``proc_clk``
     - ``mem_clk``
     - 8.0
     - upgrade
   * - ``fanbeam.gather_request_xing``
     - ``proc_clk``
     - ``mem_clk``
     - 8.0
     - upgrade
   * - ``fanbeam.fan_report_xing``
     - ``mem_clk``
     - ``proc_clk``
     - 8.0
     - upgrade
   * - ``fanbeam.gather_response_xing``
     - ``mem_clk``
     - ``proc_clk``
     - 8.0
     - upgrade

The upgrade adds these four crossings and no new pair of clocks. The
fan-row writer, the rebinning unit and the sequencer all run on
``proc_clk``, so the sequencer's generation reaches the rebinning unit
inside one domain. It goes to the memory side only as part of a gather
request and comes back in the ``START`` of the response, through the two
gather crossings. The rebinning unit's registers are reached through
``proc_reg_xing``, like the sequencer's, so the upgrade has no register
crossing of its own. The timing stage checks itself on a small SDF
(``tests/cases/crossings/no_gather.sdf``) in which the gather request
crossing is missing, which must fail for the upgrade and pass for the
shipping image. In the release run of 2.1 (commit f031add,
``runs/release_2.1.md``) every one of them was inside its 8 ns bound on
all four seeds of the upgrade:

.. list-table:: Largest routed delay of the upgrade's crossings in release run 2.1 (ns)
   :header-rows: 1

   * - Crossing
     - Seed 1
     - Seed 2
     - Seed 3 (committed)
     - Seed 4
   * - ``fanbeam.fan_xing``
     - 1.23
     - 1.18
     - 1.39
     - 1.43
   * - ``fanbeam.gather_request_xing``
     - 1.38
     - 1.25
     - 1.41
     - 1.63
   * - ``fanbeam.fan_report_xing``
     - 1.89
     - 1.40
     - 1.63
     - 1.34
   * - ``fanbeam.gather_response_xing``
     - 1.27
     - 1.60
     - 1.50
     - 1.44

The figures below are from the release run on commit 36e8751
(``runs/release_1.0.md``). Every crossing is inside its bound on all four
seeds. The reports name ``eth_rx_clk`` after its pin, ``rgmii_rxc``.
Each figure is the largest arrival over every path between the two clocks,
so it bounds every crossing of the pair in the list above. In release run 2.1 the largest over
every pair was 4.83 ns on the shipping image's two routed seeds and
4.75 ns on the upgrade's four, both from ``mem_clk`` into ``link_clk``.

.. list-table:: Bounds and the largest routed delay of the release run per clock pair (ns), from ``flow/summary.py``
   :header-rows: 1

   * - From
     - To
     - Bound
     - Seed 1
     - Seed 2
     - Seed 3
     - Seed 4
   * - ``link_clk``
     - ``proc_clk``
     - 10.0
     - 0.94
     - 0.97
     - 0.96
     - 1.10
   * - ``proc_clk``
     - ``link_clk``
     - 10.0
     - 1.11
     - 1.32
     - 1.12
     - 1.12
   * - ``proc_clk``
     - ``mem_clk``
     - 8.0
     - 1.40
     - 1.61
     - 1.62
     - 1.80
   * - ``mem_clk``
     - ``proc_clk``
     - 8.0
     - 1.63
     - 1.66
     - 2.35
     - 1.86
   * - ``link_clk``
     - ``mem_clk``
     - 8.0
     - 3.72
     - 4.08
     - 3.15
     - 3.50
   * - ``mem_clk``
     - ``link_clk``
     - 8.0
     - 4.39
     - 4.40
     - 4.37
     - 4.46
   * - ``eth_rx_clk``
     - ``mem_clk``
     - 8.0
     - 1.22
     - 1.25
     - 1.17
     - 1.38
   * - ``mem_clk``
     - ``eth_rx_clk``
     - 8.0
     - 1.33
     - 1.26
     - 1.42
     - 1.33
   * - ``link_clk``
     - ``clk_25m``
     - 10.0
     - 1.34
     - 1.41
     - 1.19
     - 1.87
   * - ``clk_25m``
     - ``link_clk``
     - 10.0
     - 2.39
     - 2.35
     - 2.56
     - 2.30

The reset release from ``reset_sync`` is an ordinary path inside its own
domain and is timed as one. The gearing controls of ``link_monitor``
(``STOP``, the CLKDIVF and IDDRX2F resets) leave the oscillator domain
unsynchronized on purpose, because the cells they drive have no running
clock to synchronize to while they change, and each holds for eight
oscillator cycles.

Hold and the clock skew allowance
---------------------------------

nextpnr-ecp5 reports setup only, so ``flow/sdf_timing.py`` checks hold on the
routed delays of its SDF. That file gives every clock net zero delay, which
would make the check assume an ideal clock tree. To cover the spread of a
primary clock across the die, the check subtracts an allowance per clock from
every hold slack between two registers of that clock, and a slack that is
negative after the subtraction is a hold violation.

.. list-table::
   :header-rows: 1

   * - Clock
     - Global net
     - Allowance
   * - ``proc_clk``
     - ``$gbuf$proc_clk``
     - 300 ps (assumed)
   * - ``mem_clk``
     - ``$gbuf$mem_clk``
     - 300 ps (assumed)
   * - ``link_clk``
     - ``$gbuf$link_clk``
     - 300 ps (assumed)
   * - ``eth_rx_clk``
     - ``$gbuf$rgmii_rxc$TRELLIS_IO_IN``
     - 300 ps (assumed)
   * - 25 MHz oscillator
     - ``$gbuf$clk_25m$TRELLIS_IO_IN``
     - 300 ps (assumed)

Every figure is assumed. No vendor document with the primary clock skew of
this device was at hand when the figure was set, so we took one round figure
that we expect to be on the safe side for a primary clock reaching the whole
die, and used it for all five clocks. It must be replaced by the data sheet's
primary clock skew once that is filed, and the allowances sit in one table
at the top of ``flow/sdf_timing.py``. A clock with hold checks and no
allowance stops the check.

``flow/summary.py`` prints the worst hold slack with the allowance on every
seed, with its start and end points. A seed with a negative slack fails, so
the release verdict needs hold with the allowance on the committed seed and
on one other, as the specification asks of every clock, and the aim line
below the verdict names every seed that fails. The timing target also runs the
check on a two-register SDF (``tests/cases/hold/short_path.sdf``) with a
148 ps path slack, which must pass with no allowance and fail with the
table's 300 ps.
