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

Crossings
---------

Every signal that changes clock domain goes through one of the cells in
``rtl/common``. Words and streams use ``cdc_fifo``, the local register ports
use ``reg_xing``, single events use ``pulse_xing`` and every domain reset is
released by ``reset_sync``. The only other crossing is the network
block's two-flop sample of each domain's reset for ``RESET_STATUS``, a
level read by the host. No other path may join two clock domains.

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
     - ``link_clk`` cycle count and the clock-loss count (Gray code)
     - 2
   * - ``pulse_xing``
     - toggle
     - 3
   * - ``reset_sync``
     - reset release
     - 2
   * - ``net_regs``
     - each domain's reset level, for ``RESET_STATUS`` only
     - 2

The first flop of a synchronizer feeds only the second. In ``cdc_fifo`` the
synchronized read pointer is converted to binary in one more register on the
write side, and the read side compares the synchronized write pointer one
cycle late, so both flags are conservative.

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

.. list-table::
   :header-rows: 1

   * - Clock pair
     - Bound
   * - ``link_clk`` and ``proc_clk``
     - 10.0 ns
   * - ``proc_clk`` and ``mem_clk``
     - 8.0 ns
   * - ``link_clk`` and ``mem_clk`` (``reg_xing``)
     - 8.0 ns
   * - ``eth_rx_clk`` and ``mem_clk``
     - 8.0 ns
   * - ``link_clk`` and the 25 MHz oscillator (``link_monitor``)
     - 10.0 ns

nextpnr-ecp5 takes no maximum-delay constraint, so the bound is checked in
its report. With every clock constrained, the log gives ``Max delay posedge
A -> posedge B`` for each clock pair, and the JSON report holds the same
worst path under ``critical_paths``. Every entry whose two clocks differ must
be below the bound of its pair. In the out-of-context runs of the common
cells at 166 MHz on both clocks (``runs/link_ooc.md``), the worst crossing
path was 1.15 ns in ``cdc_fifo`` (36 bits, 512 entries) and 1.22 ns in
``reg_xing``.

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
seed, with its start and end points, and the release verdict fails when any
of them is negative on any seed reported. The timing target also runs the
check on a two-register SDF (``tests/cases/hold/short_path.sdf``) with a
148 ps path slack, which must pass with no allowance and fail with the
table's 300 ps.
