Pins and banks
==============

The pinout follows the board. The detector harness lands on the left
edge, so the LVDS link sits in bank 6 at 2.5 V. The two SDRAMs are on the
right, in banks 2 and 3 at 3.3 V. The PHY and the 25 MHz oscillator share
bank 1 on the top edge at 2.5 V, and the reset button and status lights
use bank 0 at 3.3 V. The configuration flash stays on its configuration
pins in bank 8 at 3.3 V. Every site comes from the Trellis database of the
LFE5U-85F in the CABGA554 package, and ``flow/check_pins.py`` checks the
LPF against it, the banks below and each bank's VCCIO on every CI run.

.. list-table:: Bank plan
   :header-rows: 1

   * - Bank
     - Side
     - VCCIO
     - Pins used of bonded
     - Use
   * - 6
     - left
     - 2.5 V
     - 12 of 48
     - link: clock, frame and four data pairs, LVDS
   * - 7
     - left
     - 2.5 V
     - 0 of 32
     - spare, kept for the fan-beam upgrade
   * - 2
     - right
     - 3.3 V
     - 25 of 32
     - SDRAM clock, control, address and byte masks, LVCMOS33
   * - 3
     - right
     - 3.3 V
     - 32 of 48
     - SDRAM data, LVCMOS33
   * - 1
     - top
     - 2.5 V
     - 16 of 40
     - oscillator, RGMII, MDC, MDIO, PHY reset, LVCMOS25
   * - 0
     - top
     - 3.3 V
     - 5 of 32
     - reset button, status lights, LVCMOS33
   * - 4
     - bottom
     - not set by the design
     - 0 of 14
     - spare
   * - 8
     - bottom
     - 3.3 V
     - 5 of 13
     - configuration flash chip select, data and control pins, LVCMOS33

Why each interface sits where it does
-------------------------------------

Link (bank 6).
   An edge clock serves only its own bank, so the forwarded clock and every
   lane it samples must share one. The clock is on H2, which is PCLKT6_0, a
   clock input of bank 6, so ECLKSYNCB takes it straight onto the bank's
   edge clock (run 7 placed it on bank 6 ECLK0). The frame and data pairs
   sit in rows 50 to 56 of the left edge, next to the clock's row 47 and in
   the same DQS group. Each pair uses the true (A or C) pin, and the LVDS
   input buffer takes the complement.

SDRAM (banks 2 and 3).
   57 signals at 3.3 V need both right-hand banks. Bank 2 takes the clock,
   the commands, the address and the byte masks, and bank 3 the 32 data
   pins, so the data stay together in rows 47 to 80. Every pin except CKE is
   driven or sampled by a flop in its own IOLOGIC, which the I/O budget in
   ``memory.rst`` relies on.

Ethernet (bank 1).
   The PHY's receive clock must reach the IDDRX1F cells on a primary clock,
   so ``rgmii_rxc`` is on D13 (PCLKT1_0) with the receive pins in the
   columns beside it and the transmit pins next to those. The oscillator is
   on A24 (URC_GPLL1T_IN), a PLL input of the upper-right corner, where
   ``mem_pll`` is placed, and it shares the bank's 2.5 V supply.

Board controls (bank 0).
   The reset button and the four lights need no timing and stay at 3.3 V.

Configuration flash (bank 8).
   The flash is wired to the device's SPI configuration pins, so its pins
   are fixed by the board: chip select on AA2 (CSSPIN), MOSI on AE2
   (D0/MOSI), MISO on AD2 (D1/MISO), write protect on AF2 (D2) and hold on
   AE1 (D3). After configuration they are user I/O at the bank's 3.3 V.
   The flash clock is the dedicated configuration clock pin, which is not
   a user pin and has no LPF line. The fabric drives it through
   ``USRMCLK`` (``flash.rst``).

The regions that keep each unit beside its pins are in ``floorplan.rst``.

Ports
-----

Every port bit has one LOCATE and one IOBUF line in
``constraints/fbp.lpf``. LVDS ports show the true and complement sites.
The last column is the cell that drives or samples the pin.

.. csv-table:: Port sites and I/O settings
   :header: Port, Dir, Site, Bank, VCCIO (V), Standard, Attributes, Cell at the pin

   ``clk_25m``, in, A24, 1, 2.5, LVCMOS25, , "global clock, to both PLLs and the clock monitor"
   ``rst_n``, in, E6, 0, 3.3, LVCMOS33, PULLMODE=UP, "fabric, asynchronous reset"
   ``led[0]``, out, B4, 0, 3.3, LVCMOS33, , "fabric"
   ``led[1]``, out, A4, 0, 3.3, LVCMOS33, , "fabric"
   ``led[2]``, out, D5, 0, 3.3, LVCMOS33, , "fabric"
   ``led[3]``, out, C5, 0, 3.3, LVCMOS33, , "fabric"
   ``link_clk_p``, in, H2 / H1, 6, 2.5, LVDS, , "ECLKSYNCB (edge clock)"
   ``link_frame_p``, in, K2 / J1, 6, 2.5, LVDS, , "DELAYF, IDDRX2F"
   ``link_data_p[0]``, in, K3 / L3, 6, 2.5, LVDS, , "DELAYF, IDDRX2F"
   ``link_data_p[1]``, in, L2 / M1, 6, 2.5, LVDS, , "DELAYF, IDDRX2F"
   ``link_data_p[2]``, in, K1 / L1, 6, 2.5, LVDS, , "DELAYF, IDDRX2F"
   ``link_data_p[3]``, in, N3 / M3, 6, 2.5, LVDS, , "DELAYF, IDDRX2F"
   ``sdram_clk``, out, C25, 2, 3.3, LVCMOS33, SLEWRATE=FAST, "ODDRX1F on the mem_pll CLKOS clock"
   ``sdram_cke``, out, C26, 2, 3.3, LVCMOS33, SLEWRATE=FAST, "fabric, held high"
   ``sdram_cs_n``, out, C23, 2, 3.3, LVCMOS33, SLEWRATE=FAST, "output flop in IOLOGIC"
   ``sdram_ras_n``, out, C24, 2, 3.3, LVCMOS33, SLEWRATE=FAST, "output flop in IOLOGIC"
   ``sdram_cas_n``, out, D23, 2, 3.3, LVCMOS33, SLEWRATE=FAST, "output flop in IOLOGIC"
   ``sdram_we_n``, out, D24, 2, 3.3, LVCMOS33, SLEWRATE=FAST, "output flop in IOLOGIC"
   ``sdram_ba[0]``, out, B26, 2, 3.3, LVCMOS33, SLEWRATE=FAST, "output flop in IOLOGIC"
   ``sdram_ba[1]``, out, B24, 2, 3.3, LVCMOS33, SLEWRATE=FAST, "output flop in IOLOGIC"
   ``sdram_a[0]``, out, D25, 2, 3.3, LVCMOS33, SLEWRATE=FAST, "output flop in IOLOGIC"
   ``sdram_a[1]``, out, E26, 2, 3.3, LVCMOS33, SLEWRATE=FAST, "output flop in IOLOGIC"
   ``sdram_a[2]``, out, E24, 2, 3.3, LVCMOS33, SLEWRATE=FAST, "output flop in IOLOGIC"
   ``sdram_a[3]``, out, D26, 2, 3.3, LVCMOS33, SLEWRATE=FAST, "output flop in IOLOGIC"
   ``sdram_a[4]``, out, F25, 2, 3.3, LVCMOS33, SLEWRATE=FAST, "output flop in IOLOGIC"
   ``sdram_a[5]``, out, F26, 2, 3.3, LVCMOS33, SLEWRATE=FAST, "output flop in IOLOGIC"
   ``sdram_a[6]``, out, E23, 2, 3.3, LVCMOS33, SLEWRATE=FAST, "output flop in IOLOGIC"
   ``sdram_a[7]``, out, F24, 2, 3.3, LVCMOS33, SLEWRATE=FAST, "output flop in IOLOGIC"
   ``sdram_a[8]``, out, F22, 2, 3.3, LVCMOS33, SLEWRATE=FAST, "output flop in IOLOGIC"
   ``sdram_a[9]``, out, F23, 2, 3.3, LVCMOS33, SLEWRATE=FAST, "output flop in IOLOGIC"
   ``sdram_a[10]``, out, H22, 2, 3.3, LVCMOS33, SLEWRATE=FAST, "output flop in IOLOGIC"
   ``sdram_a[11]``, out, H21, 2, 3.3, LVCMOS33, SLEWRATE=FAST, "output flop in IOLOGIC"
   ``sdram_a[12]``, out, J21, 2, 3.3, LVCMOS33, SLEWRATE=FAST, "output flop in IOLOGIC"
   ``sdram_dqm[0]``, out, K21, 2, 3.3, LVCMOS33, SLEWRATE=FAST, "output flop in IOLOGIC"
   ``sdram_dqm[1]``, out, H23, 2, 3.3, LVCMOS33, SLEWRATE=FAST, "output flop in IOLOGIC"
   ``sdram_dqm[2]``, out, L22, 2, 3.3, LVCMOS33, SLEWRATE=FAST, "output flop in IOLOGIC"
   ``sdram_dqm[3]``, out, K22, 2, 3.3, LVCMOS33, SLEWRATE=FAST, "output flop in IOLOGIC"
   ``sdram_dq[0]``, inout, H24, 3, 3.3, LVCMOS33, SLEWRATE=FAST, "output, enable and input flops in IOLOGIC"
   ``sdram_dq[1]``, inout, J24, 3, 3.3, LVCMOS33, SLEWRATE=FAST, "output, enable and input flops in IOLOGIC"
   ``sdram_dq[2]``, inout, H25, 3, 3.3, LVCMOS33, SLEWRATE=FAST, "output, enable and input flops in IOLOGIC"
   ``sdram_dq[3]``, inout, H26, 3, 3.3, LVCMOS33, SLEWRATE=FAST, "output, enable and input flops in IOLOGIC"
   ``sdram_dq[4]``, inout, K25, 3, 3.3, LVCMOS33, SLEWRATE=FAST, "output, enable and input flops in IOLOGIC"
   ``sdram_dq[5]``, inout, J26, 3, 3.3, LVCMOS33, SLEWRATE=FAST, "output, enable and input flops in IOLOGIC"
   ``sdram_dq[6]``, inout, K24, 3, 3.3, LVCMOS33, SLEWRATE=FAST, "output, enable and input flops in IOLOGIC"
   ``sdram_dq[7]``, inout, L24, 3, 3.3, LVCMOS33, SLEWRATE=FAST, "output, enable and input flops in IOLOGIC"
   ``sdram_dq[8]``, inout, L25, 3, 3.3, LVCMOS33, SLEWRATE=FAST, "output, enable and input flops in IOLOGIC"
   ``sdram_dq[9]``, inout, M26, 3, 3.3, LVCMOS33, SLEWRATE=FAST, "output, enable and input flops in IOLOGIC"
   ``sdram_dq[10]``, inout, K26, 3, 3.3, LVCMOS33, SLEWRATE=FAST, "output, enable and input flops in IOLOGIC"
   ``sdram_dq[11]``, inout, L26, 3, 3.3, LVCMOS33, SLEWRATE=FAST, "output, enable and input flops in IOLOGIC"
   ``sdram_dq[12]``, inout, N26, 3, 3.3, LVCMOS33, SLEWRATE=FAST, "output, enable and input flops in IOLOGIC"
   ``sdram_dq[13]``, inout, N25, 3, 3.3, LVCMOS33, SLEWRATE=FAST, "output, enable and input flops in IOLOGIC"
   ``sdram_dq[14]``, inout, N24, 3, 3.3, LVCMOS33, SLEWRATE=FAST, "output, enable and input flops in IOLOGIC"
   ``sdram_dq[15]``, inout, M24, 3, 3.3, LVCMOS33, SLEWRATE=FAST, "output, enable and input flops in IOLOGIC"
   ``sdram_dq[16]``, inout, P23, 3, 3.3, LVCMOS33, SLEWRATE=FAST, "output, enable and input flops in IOLOGIC"
   ``sdram_dq[17]``, inout, P22, 3, 3.3, LVCMOS33, SLEWRATE=FAST, "output, enable and input flops in IOLOGIC"
   ``sdram_dq[18]``, inout, P21, 3, 3.3, LVCMOS33, SLEWRATE=FAST, "output, enable and input flops in IOLOGIC"
   ``sdram_dq[19]``, inout, N23, 3, 3.3, LVCMOS33, SLEWRATE=FAST, "output, enable and input flops in IOLOGIC"
   ``sdram_dq[20]``, inout, R23, 3, 3.3, LVCMOS33, SLEWRATE=FAST, "output, enable and input flops in IOLOGIC"
   ``sdram_dq[21]``, inout, T22, 3, 3.3, LVCMOS33, SLEWRATE=FAST, "output, enable and input flops in IOLOGIC"
   ``sdram_dq[22]``, inout, R21, 3, 3.3, LVCMOS33, SLEWRATE=FAST, "output, enable and input flops in IOLOGIC"
   ``sdram_dq[23]``, inout, T23, 3, 3.3, LVCMOS33, SLEWRATE=FAST, "output, enable and input flops in IOLOGIC"
   ``sdram_dq[24]``, inout, V23, 3, 3.3, LVCMOS33, SLEWRATE=FAST, "output, enable and input flops in IOLOGIC"
   ``sdram_dq[25]``, inout, U22, 3, 3.3, LVCMOS33, SLEWRATE=FAST, "output, enable and input flops in IOLOGIC"
   ``sdram_dq[26]``, inout, U21, 3, 3.3, LVCMOS33, SLEWRATE=FAST, "output, enable and input flops in IOLOGIC"
   ``sdram_dq[27]``, inout, U23, 3, 3.3, LVCMOS33, SLEWRATE=FAST, "output, enable and input flops in IOLOGIC"
   ``sdram_dq[28]``, inout, W23, 3, 3.3, LVCMOS33, SLEWRATE=FAST, "output, enable and input flops in IOLOGIC"
   ``sdram_dq[29]``, inout, V21, 3, 3.3, LVCMOS33, SLEWRATE=FAST, "output, enable and input flops in IOLOGIC"
   ``sdram_dq[30]``, inout, W22, 3, 3.3, LVCMOS33, SLEWRATE=FAST, "output, enable and input flops in IOLOGIC"
   ``sdram_dq[31]``, inout, W21, 3, 3.3, LVCMOS33, SLEWRATE=FAST, "output, enable and input flops in IOLOGIC"
   ``rgmii_rxc``, in, D13, 1, 2.5, LVCMOS25, , "clock input (eth_rx_clk)"
   ``rgmii_rx_ctl``, in, C13, 1, 2.5, LVCMOS25, , "IDDRX1F on eth_rx_clk"
   ``rgmii_rxd[0]``, in, C14, 1, 2.5, LVCMOS25, , "IDDRX1F on eth_rx_clk"
   ``rgmii_rxd[1]``, in, B13, 1, 2.5, LVCMOS25, , "IDDRX1F on eth_rx_clk"
   ``rgmii_rxd[2]``, in, B14, 1, 2.5, LVCMOS25, , "IDDRX1F on eth_rx_clk"
   ``rgmii_rxd[3]``, in, A14, 1, 2.5, LVCMOS25, , "IDDRX1F on eth_rx_clk"
   ``rgmii_txc``, out, D16, 1, 2.5, LVCMOS25, SLEWRATE=FAST, "ODDRX1F on txc_clk"
   ``rgmii_tx_ctl``, out, E16, 1, 2.5, LVCMOS25, SLEWRATE=FAST, "ODDRX1F on mem_clk"
   ``rgmii_txd[0]``, out, B16, 1, 2.5, LVCMOS25, SLEWRATE=FAST, "ODDRX1F on mem_clk"
   ``rgmii_txd[1]``, out, C16, 1, 2.5, LVCMOS25, SLEWRATE=FAST, "ODDRX1F on mem_clk"
   ``rgmii_txd[2]``, out, A16, 1, 2.5, LVCMOS25, SLEWRATE=FAST, "ODDRX1F on mem_clk"
   ``rgmii_txd[3]``, out, A17, 1, 2.5, LVCMOS25, SLEWRATE=FAST, "ODDRX1F on mem_clk"
   ``mdc``, out, B17, 1, 2.5, LVCMOS25, , "fabric"
   ``mdio``, inout, C17, 1, 2.5, LVCMOS25, PULLMODE=UP, "fabric, tristate"
   ``phy_rst_n``, out, D17, 1, 2.5, LVCMOS25, , "fabric"
   ``flash_cs_n``, out, AA2, 8, 3.3, LVCMOS33, , "fabric"
   ``flash_mosi``, out, AE2, 8, 3.3, LVCMOS33, , "fabric"
   ``flash_miso``, in, AD2, 8, 3.3, LVCMOS33, , "fabric"
   ``flash_wp_n``, out, AF2, 8, 3.3, LVCMOS33, , "fabric, held high"
   ``flash_hold_n``, out, AE1, 8, 3.3, LVCMOS33, , "fabric, held high"

Only two attributes are set: ``SLEWRATE=FAST`` on every SDRAM and RGMII
output, and ``PULLMODE=UP`` on ``rst_n`` and ``mdio``. ``DRIVE`` is not
set, so every output has the default drive of its standard. No
``DIFFRESISTOR`` is set on the LVDS inputs, so they have no on-die
termination, and each pair must be terminated with 100 ohms on the board
next to the device. In run 7, nextpnr placed 61 IOLOGIC cells (55 SDRAM
pins, the ``sdram_clk`` ODDRX1F and the five link lanes) and 11 SIOLOGIC
cells (the RGMII DDR cells), as the last column says.

Clock and PLL pins
------------------

.. list-table::
   :header-rows: 1

   * - Site
     - Function in the database
     - Use
   * - H2 / H1
     - PCLKT6_0 / PCLKC6_0
     - forwarded link clock, to the bank 6 edge clock
   * - D13
     - PCLKT1_0
     - PHY receive clock, to a global clock
   * - A24
     - URC_GPLL1T_IN
     - 25 MHz oscillator, taken onto a global clock
   * - C25, C26
     - URC_GPLL0T_IN, URC_GPLL0C_IN
     - ``sdram_clk`` and ``sdram_cke`` as plain outputs
   * - H24, J24, H25, H26
     - PCLKT3_1, PCLKC3_1, PCLKT3_0, PCLKC3_0
     - ``sdram_dq[3:0]`` as plain I/O

Run 7 placed ``mem_pll`` in the upper-right corner and ``proc_pll`` in the
lower-right one, and nextpnr fed both from the oscillator's global clock
rather than from the dedicated input of either corner. The lower-right
corner's own input pins (W24, W25) stay free.

Spare pins for the fan-beam upgrade
-----------------------------------

The upgrade keeps every pin and clock, so nothing below is planned for it
and the spare pins are margin. Bank 7 is kept empty at 2.5 V on the
harness side for the upgrade all the same.

.. list-table::
   :header-rows: 1

   * - Bank
     - Spare of bonded
     - Spare clock and PLL inputs
   * - 7
     - 32 of 32
     - PCLKT7_0 (N6), PCLKT7_1 (K4), ULC_GPLL0T_IN (C2)
   * - 6
     - 36 of 48
     - PCLKT6_1 (H3), LLC_GPLL0T_IN (W2)
   * - 3
     - 16 of 48
     - LRC_GPLL0T_IN (W25)
   * - 2
     - 7 of 32
     - PCLKT2_0 (N21), PCLKT2_1 (K23)
   * - 1
     - 24 of 40
     - PCLKT1_1 (E13)
   * - 0
     - 27 of 32
     - PCLKT0_0 (A12), PCLKT0_1 (E11), ULC_GPLL1T_IN (A2)
   * - 4
     - 14 of 14
     - none

That is 156 spare user pins. Two of the four PLLs (upper-left and
lower-left), 49 of the 56 global clock buffers (DCCA), three of the four
CLKDIVF and nine of the ten ECLKSYNCB are also unused.

Link timing budget
------------------

Each data lane runs at 400 Mb/s, a unit interval of 2,500 ps, sampled by
IDDRX2F on the edge clock of the forwarded 200 MHz clock. The per-lane
DELAYF tap is set by training, so static skew between the clock and each
lane is removed up to the tap range (128 taps), and the budget is left with
what training cannot remove. Training takes a lane-to-lane skew at the pins
of up to one bit (2.5 ns) between each data lane and the frame lane
(``link.rst``, Training). Figures marked assumed have no data sheet
behind them, because neither the acquisition board's transmitter figures
nor the device's characterised receiver window at this rate is in hand.

.. list-table::
   :header-rows: 1

   * - Item
     - ps
     - Basis
   * - Unit interval
     - 2,500
     - 400 Mb/s per pair
   * - Receiver sampling window, IDDRX2F with edge clock
     - 700
     - assumed, estimate
   * - Transmitter jitter and duty-cycle distortion, peak to peak
     - 400
     - assumed, estimate
   * - Skew drift over temperature after training, board and cable
     - 250
     - assumed, estimate
   * - Tap quantisation, half a DELAYF step
     - 13
     - assumed, the 25 ps step of the DELAYF model
   * - Residual data-dependent jitter of the harness
     - 300
     - assumed, estimate
   * - Margin
     - 837
     -

The margin is a third of the unit interval. The receiver does not retrain
while it holds word lock, so drift after training must stay inside the
250 ps allowance. Drift beyond the margin shows as bad words, which lose
lock (``link.rst``, Word lock and its loss) and start a new training, and
the rotation in progress is dropped.
