=========
Floorplan
=========

The floorplan keeps each unit next to the pins it drives and on the block
RAM and multiplier rows it uses, so that the paths between units stay short
enough for 90 MHz and 125 MHz. It is a set of rectangular regions in
``constraints/floorplan.py``, which nextpnr-ecp5 runs before placement
(``--pre-place``). Each cell goes to the region with the longest cell-name
prefix that matches it. I/O cells, PLLs, clock buffers and edge clocks are
left out of the regions.

The device
==========

Coordinates are nextpnr's tile columns (x) and rows (y). Logic tiles span
x 2 to 124 and y 2 to 93. The multipliers sit in three rows (y 10, 34 and
58) and the block RAM in four others (y 22, 46, 70 and 82), so a unit that
uses both must straddle at least one gap of 12 rows. The pins ring the
die.

.. list-table:: Edges and the interfaces on them
   :header-rows: 1

   * - Edge
     - Banks
     - Interface
   * - left, x 0
     - 7 (y 11 to 44), 6 (y 47 to 92)
     - link pairs in bank 6 at y 47 to 56, bank 7 spare
   * - right, x 126
     - 2 (y 11 to 44), 3 (y 47 to 92)
     - SDRAM, control at y 11 to 41, data at y 47 to 80
   * - top, y 0
     - 0 (x 4 to 65), 1 (x 69 to 121)
     - reset and lights at x 6 to 11, RGMII and MDIO at x 71 to 98, oscillator at x 121
   * - bottom, y 95
     - 8 (x 4 to 18), 4 (x 107 to 121)
     - configuration flash, bank 4 spare

Regions
=======

.. list-table::
   :header-rows: 1

   * - Region
     - Corners (x, y)
     - Holds
     - Cells
     - Why there
   * - ``link``
     - (2, 38) to (30, 69)
     - every cell
     - link receiver, link crossing, its start gate and register crossing, link reset synchronizer
     - beside the link pins of bank 6 on the left edge
   * - ``front``
     - (2, 58) to (50, 93)
     - every cell
     - front end
     - below the link, on block RAM rows 70 and 82 for the correction tables
   * - ``filter``
     - (2, 2) to (90, 36)
     - block RAM and multipliers
     - filter
     - top left, on multiplier rows 10 and 34 and block RAM row 22, above the engines
   * - ``filter_input``
     - (2, 2) to (90, 36)
     - every cell
     - the filter's pair input (``in_`` and ``flt_`` cells)
     - by the input buffer, so that the input handshake and its wide enables stay in one place
   * - ``engine0``, ``engine1``
     - (2, 17) to (62, 57), (63, 17) to (124, 57)
     - block RAM and multipliers
     - tile engines 0 and 1
     - block RAM rows 22 and 46, each 12 rows from multiplier row 34
   * - ``engine2``, ``engine3``
     - (2, 46) to (62, 81), (63, 46) to (124, 81)
     - block RAM and multipliers
     - tile engines 2 and 3
     - block RAM rows 46 and 70, each 12 rows from multiplier row 58
   * - ``loader``
     - (35, 35) to (90, 70)
     - every cell
     - the rest of the backprojector, with the segment loader and issue stage
     - in the middle of the four engines, whose banks it writes
   * - ``output``
     - (41, 56) to (100, 93)
     - every cell
     - scaler, packer, write side of the image crossing and its gate
     - between the engines and the memory unit
   * - ``sequencer``
     - (70, 60) to (124, 93)
     - every cell
     - sequencer, processing register crossing, report and release crossings
     - bottom right, beside the memory unit
   * - ``memory``
     - (100, 25) to (124, 80)
     - every cell
     - memory unit, memory register crossing, row and segment crossings with their gates, the three skid buffers, the read side and block RAM of the image crossing, the memory reset synchronizer
     - beside the SDRAM pins of banks 2 and 3 on the right edge, below the network region
   * - ``network``
     - (72, 2) to (124, 24)
     - every cell
     - network unit, the receive register crossing, the network and receive reset synchronizers
     - under the RGMII pins of bank 1 on the top edge

The tile engines and the filter are held by their block RAMs and
multipliers alone, and their logic is left to the placer. With their logic
in regions too, the regions of the engines, the filter and their neighbours
shared tiles at more than the device's flop fill, and the placer's spreading
stalled with a quarter of the flops still overlapping.

Regions overlap where two units share a row of block RAM or multipliers,
for example engines 0 and 2 on row 46. A carry chain, a wide multiplexer, a
distributed RAM and the LUT and flop pairs that the packer joins are placed
as one cluster, so every cell of a cluster takes the region that most of its
cells have. A region's own cells may fill at most 70 % of its logic, flop
and distributed RAM sites and 80 % of its block RAM and multipliers. All
regions together must fit into 85 % of the logic sites they cover and into
every block RAM and multiplier site, which the script decides by a maximum
flow over the overlapping tiles. It stops the run if either limit is
broken. Each constrained cell carries the attribute ``FLOORPLAN_REGION``
into the netlist that nextpnr writes, where ``flow/check_floorplan.py``
finds the cells placed outside their region.

The static placer treats the regions as strong but not absolute. On run 8
it left 5 to 26 cells per seed outside their regions, up to 10 tiles past an
edge, one of them a block RAM of the front end. The check therefore fails a
seed only when a block RAM or multiplier of a tile engine is outside its
region (design review R7 needs the lanes by their banks and multipliers) or
any cell is more than 10 tiles out.

On the first release attempt (commit 5abc686) the static placer's strict
legalisation of seed 4 never ended. The same netlist and seed, placed again
in a process of its own, stopped at the same step (``Strict legalising
69844 cells`` after 14 minutes, then nothing written for 61 minutes with one
core busy), while seed 3 of that netlist, run beside it, finished the step
in 22 s and repeated its first figures to the hundredth of a MHz. A seed's
result, the hang included, is fixed by the netlist and the seed. In
nextpnr's source the strict legaliser searches for a site for one cell
until it finds one, with no bound on the search, and a cell of a cluster
only takes a location where every cell of the cluster falls inside its
region and no other cluster is ripped up. Which cell it was is not known,
because the nextpnr binary has no symbols. The netlist of commit 36e8751,
whose filter delay lines decode their write address, placed on all four
seeds of the release run.

``flow/pnr.sh`` stops a seed whose log has not grown for ``PNR_STALL``
seconds (1,800 by default, against 206 s for the longest quiet stretch of a
seed that routed) and any seed after ``PNR_TIMEOUT`` seconds (9,000). The
``pnr`` target checks the first stop on a stand-in for nextpnr that writes
one line and then nothing (``tests/cases/pnr/silent_nextpnr.sh``).

The image crossing is split by clock. Its write side stays with the packer,
and its read side, its block RAM and the image skid buffer sit in the memory
region with the memory reset synchronizer. On run 8 the read handshake ran
from the reset synchronizer, placed 45 rows away, through the skid buffer's
ready and back across the tall output region, and limited mem_clk on three
seeds (``runs/pnr_run8.md``).

Run 7 (``runs/pnr_final.md``) was routed without these regions. Runs 8 to
10 and the release run were routed with them (``runs/pnr_run8.md`` to
``runs/pnr_run10.md``, ``runs/release_1.0.md``). On run 7's netlist the
regions narrowed the spread of mem_clk between the four seeds from 46.8 to
16.7 MHz and of proc_clk from 12.1 to 7.9 MHz. On the release run (commit
36e8751) the four seeds span 4.4 MHz on mem_clk (148.8 to 153.2) and
10.8 MHz on proc_clk (97.5 to 108.3).

Room for the fan-beam upgrade
=============================

The upgrade adds a rebinning unit of at most 5,400 LUTs, with its tables on
chip. The device's totals are nextpnr's, and the design's are those of the
release run on commit 36e8751 (seed 1; the packed counts are the same on
every seed).

.. list-table:: Resources of the LFE5U-85F after the shipping image
   :header-rows: 1

   * - Resource
     - Device
     - Used by the design
     - Spare
   * - LUT4 sites (``TRELLIS_COMB``)
     - 83,640
     - 58,205 (69.6 %)
     - 25,435
   * - Flops (``TRELLIS_FF``)
     - 83,640
     - 62,412 (74.6 %)
     - 21,228
   * - Block RAM (``DP16KD``)
     - 208
     - 169 (81.2 %)
     - 39
   * - Multipliers (``MULT18X18D``)
     - 156
     - 108 (69.2 %)
     - 48
   * - PLLs (``EHXPLLL``)
     - 4
     - 2
     - 2
   * - Global clock buffers (``DCCA``)
     - 56
     - 7
     - 49

Synthesis counts 54,309 LUTs for the same netlist (two per carry cell and
four per distributed RAM cell), so nextpnr's packed cells are about 7 %
more than the synthesis count. At that ratio the upgrade's 5,400 LUTs take
about 5,800 sites and bring the device to about 77 % of its LUT sites.
Run 7 (commit 100390d) used 53,773 sites; the clamp counters and the
pipeline stages since then took about 4,400 more.

39 block RAMs are spare against the 40 that the architecture keeps for the
upgrade, because the shipping image uses 169 where its unit table planned
168 (synthesis statistics of the release run, ``flow/unit_utilization.py``).

.. list-table:: Block RAM by unit
   :header-rows: 1

   * - Unit
     - Planned
     - Release run
   * - link receiver
     - 4
     - 0
   * - front end (correction tables)
     - 24
     - 26
   * - filter
     - 26
     - 28
   * - memory unit
     - 8
     - 3
   * - backprojector (engines, scaler and packer)
     - 98
     - 102
   * - network unit
     - 6
     - 5
   * - sequencer
     - 2
     - 0
   * - crossings in the top level
     - 0
     - 5
   * - total
     - 168
     - 169

The upgrade's tables must therefore fit in 39 block RAMs, or a unit must
give one back.

The upgrade is mapped to LUT4s alone (``synth_ecp5 -nowidelut``). With
the PFU multiplexers of the shipping mapping it packed into 66,032 LUT
sites and 65,970 flops, 79 % of each, and every static and heap placement
stopped in strict legalisation, because each multiplexer tree is a fixed
cluster of LUT sites that the legaliser cannot break up. Mapped to LUT4s
alone it packs into 59,595 LUT sites, about the shipping image's fill,
and legalises (``runs/fanbeam_closure.md``).

Its floorplan, ``constraints/floorplan_fanbeam.py``, takes the shipping
regions, moves one and adds one. The upgrade's filter keeps its delay
lines of 14 entries and more in EBR, 32 blocks in all, so its region
reaches x 98 to keep its EBR fill under 80 %. The sequencer's region moves
from the bottom right to the bottom edge, (20, 62) to (96, 93). In the
shipping region the sequencer shared the bottom right with tile engine 3,
whose lanes are squeezed there by the memory unit's fan-beam clients, and
the router's congestion map showed the two units holding two thirds of the
overused wires; no seed routed with that region. Left free, the sequencer
settled along the bottom edge and every seed routed, but its slice-area
search then spread over 65 columns and missed proc_clk, so the new region
holds it where it settled (``runs/fanbeam_closure.md``). EBR rows 22, 46
and 70 are full in the
upgrade, so the flash writer's page buffer lands on row 82, and a
``flash`` region from (52, 80) to (124, 93) keeps the writer's logic and
its side of the register crossing next to it.

Rows 22, 46 and 70 have 156 sites, and the engines, the filter, the
network and memory units, the link and the loader need 152 of them. The
rebinning unit's 14 block RAMs and those of its two crossings therefore go
to row 82 as well, in a ``fan_blocks`` region from (50, 76) to (124, 93)
that holds block RAMs alone. Left free, one of them took a site of row 70
inside tile engine 3's region, and an accumulator of engine 3 was pushed
one tile outside it. The fan-row writer, whose row valid comes from the
front end through a gate on the mode, has a region beside the front end
from (16, 60) to (50, 82). Left free, it spread along the bottom edge from
x 29 to 115. The memory side of the three fan-beam crossings is held by the memory unit
(``fan_mem_side``), because the fan row crossing's read side followed its
block RAM to the bottom middle and missed mem_clk. The last four stages of
the side values' delay line to the
scaler are held over the output units (``side_out``), because in the
loader's region the placer pulled them up to 15 tiles out of it.

The upgrade is placed with ``constraints/floorplan_fanbeam_gather.py``,
which adds one region to that floorplan, (40, 62) to (96, 93), for the
rebinning unit's gather control. Left free, the gather control stretches
along the bottom edge between the sequencer and the gather request
crossing, and its paths limited proc_clk on three seeds of release run
2.0. With the region every seed passed on that netlist (run V11,
``runs/fanbeam_closure.md``).

The upgrade is placed with its own floorplan and the shipping image's
placer unless given others. ``flow/pnr.sh`` takes the floorplan file as its fifth
argument and the placer options from ``PNR_OPTIONS``, and make passes
``FANBEAM_FLOORPLAN`` and ``FANBEAM_PNR_OPTIONS`` for the upgrade and
``FLOORPLAN`` and ``PNR_OPTIONS`` for the shipping image. The floorplan
check of each seed reads the same file that placed it. The shipping image's
defaults give the same nextpnr options as before (``--placer static
--pre-place constraints/floorplan.py``), and these go into each seed's
stamp, so seeds already run on the same netlist are kept. Whatever regions
the upgrade uses, its timing stage still checks the lane path in the
routed delays (design review R7). The upgrade's lanes keep the multiplier's
input and product stages in the MULT18X18D, so there the path is checked
in three stages: bank to bank register, difference register to the
multiplier's input register, and product register to the lane value.

What is left in the device
==========================

Both images of release 2.1 as placed on their committed seeds (shipping
image seed 4, upgrade seed 3, ``runs/release_2.1.md``). The packed counts
of one image are the same on every seed.

.. list-table:: Resources of the LFE5U-85F in release 2.1
   :header-rows: 1

   * - Resource
     - Device
     - Shipping image 1.2
     - Fan-beam upgrade
     - Spare in the upgrade
   * - LUT4 sites (``TRELLIS_COMB``)
     - 83,640
     - 59,036 (70.6 %)
     - 59,861 (71.6 %)
     - 23,779
   * - Flops (``TRELLIS_FF``)
     - 83,640
     - 63,136 (75.5 %)
     - 62,548 (74.8 %)
     - 21,092
   * - Block RAM (``DP16KD``)
     - 208
     - 170 (81.7 %)
     - 195 (93.8 %)
     - 13
   * - Multipliers (``MULT18X18D``)
     - 156
     - 108 (69.2 %)
     - 110 (70.5 %)
     - 46
   * - PLLs (``EHXPLLL``)
     - 4
     - 2
     - 2
     - 2
   * - Global clock buffers (``DCCA``)
     - 56
     - 7
     - 7
     - 49
   * - I/O (``TRELLIS_IO``)
     - 365
     - 89
     - 89
     - 276

The upgrade packs into about as many LUT sites as the shipping image
although it adds 6,335 LUTs at synthesis, because it is mapped to LUT4s
alone and its lanes keep the multiplier stages in the DSP blocks. Block
RAM is the scarce resource, with 13 blocks spare and rows 22, 46 and 70
full.
