# Upgrade floorplan with the rebinning unit's gather control held in a region of its own (run V11)

import importlib.util

_spec = importlib.util.spec_from_file_location("fanbeam_floorplan", "constraints/floorplan_fanbeam.py")
fanbeam = importlib.util.module_from_spec(_spec)
_spec.loader.exec_module(fanbeam)

# The gather control takes generation from the sequencer and drives the
# gather request crossing. Left free, it stretched along the bottom edge
# from x 34 to 118, and its paths limited proc_clk on seeds 1, 2 and 4 of
# release run 2.0.
fanbeam.REGIONS.append(("rebin_gather", 40, 62, 96, 93, ["core.fanbeam.rebin.gather."], None))

REGIONS = fanbeam.REGIONS

if "ctx" in globals():
    fanbeam.shipping.apply(ctx)
