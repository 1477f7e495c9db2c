#!/usr/bin/env python3
"""Fail when any name of the simulation-only stall injector is in a netlist."""

import argparse
import json
import re
import sys

INJECTOR = re.compile(r"inject", re.IGNORECASE)


def names(module_name, module):
    yield "module", module_name
    for port in module.get("ports", {}):
        yield "port", port
    for cell_name, cell in module.get("cells", {}).items():
        yield "cell", cell_name
        yield "cell type", cell.get("type", "")
        for port in cell.get("connections", {}):
            yield "cell port", port
        for key in ("hdlname", "scopename"):
            if key in cell.get("attributes", {}):
                yield "cell " + key, str(cell["attributes"][key])
    for net_name, net in module.get("netnames", {}).items():
        yield "net", net_name
        if "hdlname" in net.get("attributes", {}):
            yield "net hdlname", str(net["attributes"]["hdlname"])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="yosys JSON netlist")
    parser.add_argument("--top", default="fbp_top")
    args = parser.parse_args()

    try:
        with open(args.netlist) as f:
            netlist = json.load(f)
        modules = netlist["modules"]
        top = modules[args.top]
    except (OSError, ValueError, KeyError, TypeError) as error:
        sys.exit("check_injector: cannot read %s as a netlist with module %s (%s)"
                 % (args.netlist, args.top, error))

    # the issue stage must be there to be judged
    nets = top.get("netnames", {})
    issue = [n for n in nets if ".issue." in n]
    cells = len(top.get("cells", {}))
    if not issue or cells == 0:
        sys.exit("check_injector: %s has %d cells and no net of the issue stage, so it cannot be judged"
                 % (args.netlist, cells))

    found = []
    for module_name, module in modules.items():
        for kind, name in names(module_name, module):
            if INJECTOR.search(name):
                found.append("%s: %s %s" % (module_name, kind, name))
    for line in found[:20]:
        print("injector name in the netlist: " + line)
    if found:
        sys.exit("check_injector: FAIL, %d injector names in %s" % (len(found), args.netlist))
    print("check_injector: no injector name among %d cells and %d nets of %s (%d issue-stage nets)"
          % (cells, len(nets), args.top, len(issue)))


if __name__ == "__main__":
    main()
