# Upgrade floorplan with the side values' delay line held over the loader and output regions (run V10, not taken)

import importlib.util

_spec = importlib.util.spec_from_file_location("fanbeam_floorplan", "constraints/floorplan_fanbeam.py")
fanbeam = importlib.util.module_from_spec(_spec)
_spec.loader.exec_module(fanbeam)

# stages 6 to 9 run from the loader's region to the output units'
fanbeam.REGIONS.append(("side_path", 35, 35, 100, 93,
                        ["core.backprojector.side_pipe[%d]" % stage for stage in range(6, 10)], None))

REGIONS = fanbeam.REGIONS

if "ctx" in globals():
    fanbeam.shipping.apply(ctx)
