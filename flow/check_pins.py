#!/usr/bin/env python3
"""Check the LPF against the top level's ports and the package database.

Every port bit must have exactly one LOCATE and one IOBUF with an IO_TYPE,
on a site of the CABGA554 package in the bank that the pin plan gives its
interface, with an I/O standard that the bank's VCCIO supports. LVDS inputs
must sit on the true pin of a pair whose complement is free. Any line of
the LPF that is not understood is an error.
"""

import argparse
import json
import os
import re
import sys

DEVICE = "LFE5U-85F"
PACKAGE = "CABGA554"

BANK_VCCIO = {0: 3.3, 1: 2.5, 2: 3.3, 3: 3.3, 6: 2.5, 7: 2.5, 8: 3.3}

STANDARD_VCCIO = {"LVCMOS33": 3.3, "LVCMOS25": 2.5, "LVDS": 2.5}

# interface prefix -> banks allowed by the pin plan
PLAN = [
    ("link_", {6}),
    ("sdram_", {2, 3}),
    ("rgmii_", {1}),
    ("mdc", {1}),
    ("mdio", {1}),
    ("phy_rst_n", {1}),
    ("clk_25m", {1}),
    ("rst_n", {0}),
    ("led", {0}),
    ("flash_", {8}),
]


def trellis_db():
    candidates = [os.environ.get("TRELLIS_DB", ""),
                  "/usr/local/share/trellis/database",
                  "/usr/share/trellis/database"]
    for path in candidates:
        if path and os.path.isfile(os.path.join(path, "ECP5", DEVICE, "iodb.json")):
            return os.path.join(path, "ECP5", DEVICE, "iodb.json")
    sys.exit("check_pins: Trellis database with %s iodb.json not found" % DEVICE)


def load_sites():
    db = json.load(open(trellis_db()))
    meta = {(m["row"], m["col"], m["pio"]): m for m in db["pio_metadata"]}
    sites = {}
    by_location = {}
    for pin, loc in db["packages"][PACKAGE].items():
        key = (loc["row"], loc["col"], loc["pio"])
        sites[pin] = {"bank": meta[key]["bank"], "row": loc["row"], "col": loc["col"],
                      "pio": loc["pio"]}
        by_location[key] = pin
    return sites, by_location


def load_ports(netlist, top):
    design = json.load(open(netlist))
    module = design["modules"].get(top)
    if module is None:
        sys.exit("check_pins: module %s not in %s" % (top, netlist))
    bits = []
    for name, port in module["ports"].items():
        width = len(port["bits"])
        if width == 1 and not re.search(r"\[", name):
            # a one-bit vector keeps its index in the LPF only if declared so
            bits.append((name, port["direction"]))
        else:
            for i in range(width):
                bits.append(("%s[%d]" % (name, i), port["direction"]))
    return bits


def parse_lpf(path):
    locate = {}
    iobuf = {}
    errors = []
    text = open(path).read()
    for number, raw in enumerate(text.splitlines(), 1):
        line = raw.split("#")[0].strip()
        if not line:
            continue
        if not line.endswith(";"):
            errors.append("%s:%d: no terminating semicolon" % (path, number))
            continue
        body = line[:-1].strip()
        m = re.fullmatch(r'LOCATE\s+COMP\s+"([^"]+)"\s+SITE\s+"([A-Z]+[0-9]+)"', body)
        if m:
            if m.group(1) in locate:
                errors.append("%s:%d: second LOCATE for %s" % (path, number, m.group(1)))
            locate[m.group(1)] = m.group(2)
            continue
        m = re.fullmatch(r'IOBUF\s+PORT\s+"([^"]+)"((?:\s+[A-Z_]+=[A-Z0-9_.]+)+)', body)
        if m:
            if m.group(1) in iobuf:
                errors.append("%s:%d: second IOBUF for %s" % (path, number, m.group(1)))
            iobuf[m.group(1)] = dict(kv.split("=") for kv in m.group(2).split())
            continue
        if re.fullmatch(r'FREQUENCY\s+(PORT|NET)\s+"[^"]+"\s+[0-9.]+\s+MHZ', body):
            continue
        errors.append("%s:%d: line not understood: %s" % (path, number, raw.strip()))
    return locate, iobuf, errors


def plan_banks(port):
    for prefix, banks in PLAN:
        if port.startswith(prefix):
            return banks
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="Yosys JSON with the top level")
    parser.add_argument("--top", default="fbp_top")
    parser.add_argument("--lpf", required=True)
    args = parser.parse_args()

    sites, by_location = load_sites()
    ports = load_ports(args.netlist, args.top)
    locate, iobuf, errors = parse_lpf(args.lpf)

    used = {}
    port_names = {name for name, _ in ports}
    for extra in sorted(set(locate) - port_names):
        errors.append("LOCATE for %s, which is not a port" % extra)
    for extra in sorted(set(iobuf) - port_names):
        errors.append("IOBUF for %s, which is not a port" % extra)

    for name, direction in ports:
        site = locate.get(name)
        attrs = iobuf.get(name)
        if site is None:
            errors.append("%s has no LOCATE" % name)
            continue
        if attrs is None or "IO_TYPE" not in attrs:
            errors.append("%s has no IOBUF IO_TYPE" % name)
            continue
        if site not in sites:
            errors.append("%s: site %s is not a %s %s pin" % (name, site, DEVICE, PACKAGE))
            continue
        info = sites[site]
        standard = attrs["IO_TYPE"]
        if standard not in STANDARD_VCCIO:
            errors.append("%s: I/O standard %s is not in the plan" % (name, standard))
            continue
        banks = plan_banks(name)
        if banks is None:
            errors.append("%s belongs to no interface of the pin plan" % name)
        elif info["bank"] not in banks:
            errors.append("%s: site %s is in bank %d, the plan gives %s"
                          % (name, site, info["bank"], sorted(banks)))
        vccio = BANK_VCCIO.get(info["bank"])
        if vccio != STANDARD_VCCIO[standard]:
            errors.append("%s: %s needs %.1f V, bank %d is at %s V"
                          % (name, standard, STANDARD_VCCIO[standard], info["bank"], vccio))
        claims = [site]
        if standard == "LVDS":
            if direction != "input":
                errors.append("%s: LVDS is planned for inputs only" % name)
            if info["pio"] not in ("A", "C"):
                errors.append("%s: LVDS site %s is not the true pin of a pair" % (name, site))
            else:
                partner = {"A": "B", "C": "D"}[info["pio"]]
                complement = by_location.get((info["row"], info["col"], partner))
                if complement is None:
                    errors.append("%s: complement of %s is not bonded" % (name, site))
                else:
                    claims.append(complement)
        for claimed in claims:
            if claimed in used:
                errors.append("%s: site %s already used by %s" % (name, claimed, used[claimed]))
            used[claimed] = name

    if errors:
        for e in errors:
            print("check_pins: " + e)
        print("check_pins: FAIL, %d problems" % len(errors))
        return 1
    print("check_pins: %d port bits placed, all in plan: PASS" % len(ports))
    return 0


if __name__ == "__main__":
    sys.exit(main())
