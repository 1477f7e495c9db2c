Clocks and resets
=================

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Source
     - Logic
   * - ``link_eclk``
     - 200 MHz
     - forwarded link clock on PCLKT6_0 (site H2), ECLKSYNCB
     - IDDRX2F cells only
   * - ``link_clk``
     - 100 MHz
     - CLKDIVF, divide by 2 of ``link_eclk``
     - link receiver
   * - ``proc_clk``
     - 90 MHz
     - ``proc_pll`` CLKOP
     - front end, filter, sequencer, backprojector
   * - ``mem_clk``
     - 125 MHz
     - ``mem_pll`` CLKOP
     - memory unit, network unit except the receive MAC
   * - ``sdram_clk``
     - 125 MHz
     - ``mem_pll`` CLKOS through ODDRX1F
     - SDRAM clock pin only
   * - ``txc_clk``
     - 125 MHz, 90 degrees
     - ``mem_pll`` CLKOS2 through ODDRX1F
     - RGMII transmit clock pin only
   * - ``eth_rx_clk``
     - 125 MHz
     - PHY RXC on PCLKT1_0 (site D13)
     - receive MAC

Both PLLs take the 25 MHz board oscillator on site A24, the input of the
upper-right PLL. ``proc_pll`` divides it by 5 and multiplies by 18
(CLKOP_DIV 8, VCO 720 MHz). ``mem_pll`` multiplies it by 5 (CLKOP_DIV 5, VCO
625 MHz). One VCO period of ``mem_pll`` is 1.6 ns, so a phase step of one
coarse and two fine steps (1.25 VCO periods, 2.0 ns) is 90 degrees at
125 MHz.

The link clock comes from the acquisition board and the receive clock from
the PHY, so both drift against the oscillator, by up to 100 ppm each
(assumed). ``proc_clk`` and ``mem_clk`` come from the same oscillator but
through separate PLLs with no fixed phase relation, so they are treated as
unrelated. Transmit shares ``mem_clk`` with the memory unit.

Reset domains
-------------

.. list-table::
   :header-rows: 1

   * - Domain
     - Clock
     - Reset by
   * - network
     - ``mem_clk``
     - reset pin, loss of ``mem_pll`` lock
   * - memory
     - ``mem_clk``
     - as network, and the ``RESET`` register bit 2
   * - processing
     - ``proc_clk``
     - reset pin, loss of either PLL's lock, ``RESET`` bit 1
   * - link
     - ``link_clk``
     - reset pin, loss of either PLL's lock, ``RESET`` bit 0, loss of the forwarded clock
   * - Ethernet receive
     - ``eth_rx_clk``
     - reset pin, loss of either PLL's lock, ``RESET`` bit 3

Every domain reset is asserted asynchronously and released by
``reset_sync`` two edges of its own clock after the request goes away. A
register-driven reset is a pulse of fixed length from the network unit,
which starts only after the response to the write has been queued. The
register bridge and its replay state sit in the network domain, which no
register can reset, so a host can never lock itself out.

What a reset of one domain does
-------------------------------

.. list-table::
   :header-rows: 1

   * - Domain reset alone
     - Effect
   * - link
     - The receiver retrains and relocks. The link crossing closes, so the row in progress is lost and the rotation being filled is dropped. Filling resumes at the next index pulse.
   * - processing
     - The rotation being filled and the rotation being backprojected are dropped, with every rotation held, because the sequencer's area map is lost. Every crossing of the domain closes and reopens empty, and the segment generation changes. The tables are kept (block RAM contents are not reset) but ``CONTROL.RUN`` clears, so the host must set it again.
   * - memory
     - SDRAM is initialised again. Every rotation held in SDRAM and every image in the ring is dropped. The backprojector is held in reset while the segment crossing is closed, and the image being sent is cut short.
   * - Ethernet receive
     - Frames in reception are lost. The register bridge keeps its replay state.
   * - network
     - Only the reset pin and PLL lock do this, and they reset every domain.

While a domain is in reset, no port of a crossing into it accepts a
transfer, and the register bridge answers an access to it with status
0x0001_nnnn.
