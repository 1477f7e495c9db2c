# net_top out of context at 166 MHz

Run on 2026-12-21 with yosys 0.69 and nextpnr-ecp5 0.11, by `tb/net/ooc.sh N` for seeds
1 to 4 (the script takes several seeds and runs them side by side), with IMAGE = 512 and
FAST_SIM = 0:

    yosys -p "read_verilog rtl/net/net_*.v rtl/common/cdc_fifo.v; synth_ecp5 -top net_top
              -json build/net/net_top.json"
    nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static \
        --json build/net/net_top.json --freq 166 --seed N --report build/net/net_top_report_sN.json

`--freq 166` applies to both of the unit's clocks, `clk` (mem_clk, 125 MHz in the design)
and `rx_clk` (eth_rx_clk, 125 MHz). `rgmii_io` is left out, because its DDR cells only
place against pins.

## Result

| Seed | clk Fmax | rx_clk Fmax | Target |
|---|---|---|---|
| 1 | 173.5 MHz | 188.7 MHz | 166 MHz |
| 2 | 171.6 MHz | 177.7 MHz | 166 MHz |
| 3 | 179.5 MHz | 197.8 MHz | 166 MHz |
| 4 | 170.8 MHz | 192.8 MHz | 166 MHz |

    Info: Max frequency for clock    'clk': 173.52 MHz (PASS at 166.00 MHz)
    Info: Max frequency for clock 'rx_clk': 188.68 MHz (PASS at 166.00 MHz)

Utilisation is the same on every seed: 4,026 TRELLIS_COMB (2,686 LUT4 and 516 CCU2C after
synthesis), 3,392 TRELLIS_FF, 6 TRELLIS_RAMW (the image completion queue) and 5 DP16KD,
against the unit's estimate of 3,500 LUTs and 6 EBR. The logic is 15% over its estimate.
Most of the excess is registers and multiplexers added for timing (below) and ten 32-bit
counters, and we have not yet tried to win it back.

## How it got there

The first version reached 103 MHz on `clk`. Its critical path ran from the receive
crossing's RAM output (4.26 ns clock to output in a DP16KD without its output register)
straight into the parser's field compares. Most of the later paths were long compares or
wide multiplexers feeding a state decision in the same cycle. We moved each of them one
or two cycles ahead into registers, where the protocol left room for it.

| Change | clk | rx_clk |
|---|---|---|
| first version | 103.3 | 150.1 |
| parser takes bytes a cycle late, payload RAM outputs registered once more | 139.4 | 149.3 |
| frame verdict in two registered steps, bridge address decode registered | 139.4 | 151.1 |
| IP and UDP lengths and the last payload word registered at the grant | 143.7 | 148.9 |
| repeat test registered ahead of the request | 153.2 | 162.6 |
| transmit count narrowed to 6 bits | 159.9 | 176.4 |
| transmit phases counted down, with a registered last-cycle flag | 163.9 | 167.2 |
| header byte picked one cycle ahead | 159.9 | 166.9 |
| header byte picked in two steps of eight and six | 168.0 | 196.6 |
| CRC step as a module, lint clean-up, receive MAC stops a frame when the crossing closes | 155.6 | 153.2 |
| receive verdict registered before the counters, header sum folded after the header, payload header words registered | 167.0 | 173.5 |
| two-entry register buffer after the crossing, register reads in two cycles | 171.6 | 177.7 |

Figures are MHz, the worse of seeds 1 and 2, from the final lines of the logs. The
`rx_clk` figures of the first rows were set by the crossing's write-side free count, and
from the receive-verdict row on by the receive MAC's own end-of-frame logic. The swings
between rows that changed little (the CRC row) are placement noise of this size.

Seeds 3 and 4 were also run on the versions of the last three rows. On the CRC row seed 3
passed and seed 4 missed `clk` at 157.7 MHz, on the receive-verdict row both missed `clk`
(163.5 and 165.8 MHz), and both passed on the final version.

## Not checked here

`tb/net/io_check.sh` places `rgmii_io` alone against the RGMII and MDIO sites of
`constraints/fbp.lpf`. It found all eleven DDR cells packed into IOLOGIC, and nextpnr
promoted `rgmii_rxc` to a global clock. It failed as it should with `rgmii_txc` removed
from the LPF. Whether the `rgmii_rxc` site is PCLK-capable was not checked.

The I/O timing of the RGMII and MDIO pins is not checked by any run, because the flow
constrains only the internal clocks. Its budget is worked by hand in the network part of
the specification, with the PHY, board and device I/O figures marked as assumed. The
hold-side margin of the receive budget (0.1 ns) is the one to confirm first.
