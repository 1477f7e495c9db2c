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

for _index, _region in enumerate(shipping.REGIONS):
    if _region[0] in CHANGES:
        shipping.REGIONS[_index] = (_region[0],) + CHANGES[_region[0]] + tuple(_region[5:])

REGIONS = shipping.REGIONS

if "ctx" in globals():
    shipping.apply(ctx)
