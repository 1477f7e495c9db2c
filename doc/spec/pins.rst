Pins and banks
==============

Every site below comes from the Trellis database for the LFE5U-85F in the
CABGA554 package (``iodb.json``), and ``flow/check_pins.py`` checks the LPF
against it, the plan's banks and each bank's VCCIO on every CI run.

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
   * - 8
     - bottom
     - 3.3 V
     - configuration only
     - SPI configuration flash

Link pairs use the true (A or C) pin of a pair, and the complement pin is
taken by the LVDS input buffer. The forwarded clock is on H2 (PCLKT6_0),
whose pair is H1, so it reaches the edge clock of bank 6 directly. The data
and frame pairs sit in rows 50 to 56 of the left edge next to it.

.. list-table:: Link pins
   :header-rows: 1

   * - Port
     - Site (true / complement)
   * - ``link_clk_p``
     - H2 / H1
   * - ``link_frame_p``
     - K2 / J1
   * - ``link_data_p[0]``
     - K3 / L3
   * - ``link_data_p[1]``
     - L2 / M1
   * - ``link_data_p[2]``
     - K1 / L1
   * - ``link_data_p[3]``
     - N3 / M3

The oscillator is on A24, the dedicated input of the upper-right PLL, and
the PHY receive clock on D13 (PCLKT1_0), a primary clock input. The other
sites are in ``constraints/fbp.lpf``.

Link timing budget
------------------

Each data lane runs at 400 Mb/s, a unit interval of 2,500 ps, sampled by
IDDRX2F on the edge clock of the forwarded 200 MHz clock. The per-lane
DELAYF tap is set by training, so static skew between the clock and each
lane is removed up to the tap range, and the budget is left with what
training cannot remove. Figures marked (a) are assumed, because neither the
acquisition board's transmitter data nor the device's characterised
receiver window at this rate is in hand.

.. list-table::
   :header-rows: 1

   * - Item
     - ps
   * - Unit interval
     - 2,500
   * - Receiver sampling window, IDDRX2F with edge clock (a)
     - 700
   * - Transmitter jitter and duty-cycle distortion, peak to peak (a)
     - 400
   * - Skew drift over temperature after training, board and cable (a)
     - 250
   * - Tap quantisation, half a DELAYF step (a)
     - 13
   * - Residual data-dependent jitter of the harness (a)
     - 300
   * - Margin
     - 837

The margin is a third of the unit interval, and the receiver retrains at
each idle gap if its error count rises, so slow drift does not accumulate.
