# Floorplan of the fan-beam upgrade on the LFE5U-85F: the shipping regions of floorplan.py, changed below

import importlib.util

_spec = importlib.util.spec_from_file_location("shipping_floorplan", "constraints/floorplan.py")
shipping = importlib.util.module_from_spec(_spec)
_spec.loader.exec_module(shipping)

# The upgrade's filter keeps its delay lines of 14 entries and more in EBR,
# 32 blocks in all, so its region reaches x 98 for EBR sites at row 22 and
# keeps its own fill under the 80 % limit.
CHANGES = {
    "filter": (2, 2, 98, 36),
}

# The sequencer moves to the bottom edge, left of the shipping region. There
# it shared the bottom right with tile engine 3, the memory unit's fan-beam
# clients and the output path, and no seed routed. Left to the placer, it
# settled at x 26 to 91 along the bottom, and this region holds it there so
# that its slice-area search stays inside one proc_clk cycle.
CHANGES["sequencer"] = (20, 62, 96, 93)

# EBR rows 22, 46 and 70 are full in the upgrade, so the flash writer's page
# buffer goes to row 82, and its logic and the writer's side of its register
# crossing are kept by it rather than 50 rows away.
ADDED = [
    ("flash", 52, 80, 124, 93, ["core.flash.", "core.flash_reg_xing.s_"], None),
]

# The rebinning unit's tables and gather buffers, and the block RAMs of its
# two crossings, go to row 82 as well. Left free, one of them took a site
# of row 70 inside tile engine 3's region, and with rows 22, 46 and 70 full
# an accumulator of engine 3 was pushed one tile outside it. The region
# holds block RAMs alone, and the units' logic stays free.
ADDED.append(("fan_blocks", 50, 76, 124, 93, ["core.fanbeam."], ["DP16KD"]))

# The fan-row writer takes the front end's rows, whose valid is gated by the
# mode combinationally, so it is kept beside the front end. Left free, it
# spread along the bottom edge from x 29 to 115 and missed proc_clk.
ADDED.append(("fan_rows", 16, 60, 50, 82, ["core.fanbeam.fan_rows."], None))

# The memory side of the fan-beam crossings stays by the memory unit. Left
# free, the fan row crossing's read side followed its block RAM and the
# writer to the bottom middle, and its open flag missed mem_clk on its way
# to the fan stage.
ADDED.append(("fan_mem_side", 96, 25, 124, 93, ["core.fanbeam.fan_xing.rd_", "core.fanbeam.fan_gate.",
                                                "core.fanbeam.gather_request_xing.rd_",
                                                "core.fanbeam.gather_response_xing.wr_"], None))

# The side values' delay line ends at the scaler, so its last four stages
# are held by the output units. In the loader's region the placer pulled
# them up to 15 tiles out of it, towards the scaler.
ADDED.append(("side_out", 41, 56, 100, 93, ["core.backprojector.side_pipe[%d]" % stage for stage in range(10, 14)],
              None))

for _index, _region in enumerate(shipping.REGIONS):
    if _region[0] in CHANGES:
        shipping.REGIONS[_index] = (_region[0],) + CHANGES[_region[0]] + tuple(_region[5:])
shipping.REGIONS[:] = shipping.REGIONS + ADDED

REGIONS = shipping.REGIONS

if "ctx" in globals():
    shipping.apply(ctx)
