# Coarse floorplan of fbp_top on the LFE5U-85F, run by nextpnr-ecp5 with --pre-place

# Regions in tile coordinates, corners included: name, x0, y0, x1, y1, cell name prefixes and
# the kinds of cell held (None for every kind). Logic tiles span x 2..124 and y 2..93, DSP rows
# are y 10, 34 and 58, EBR rows y 22, 46, 70 and 82. A cell takes the region of its longest
# matching prefix, and stays free if that region does not hold its kind.
BLOCKS = ["DP16KD", "MULT18X18D"]

# The tile engines and the filter are held by their block RAMs and multipliers only. With
# their logic in regions too, the static placer's spreading stalled with a quarter of the
# flops still overlapping, because their regions and those of their neighbours share
# tiles at more than the device's 72 % flop fill.
REGIONS = [
    ("filter", 2, 2, 90, 36, ["core.filter."], BLOCKS),
    # the pair input's handshake and its wide enables stay by the input buffer
    ("filter_input", 2, 2, 90, 36, ["core.filter.in_", "core.filter.flt_"], None),
    ("network", 72, 2, 124, 24, ["core.network.", "core.rx_reg_xing.", "net_reset.", "eth_rx_reset."], None),
    ("engine0", 2, 17, 62, 57, ["core.backprojector.engines[0]."], BLOCKS),
    ("engine1", 63, 17, 124, 57, ["core.backprojector.engines[1]."], BLOCKS),
    ("engine2", 2, 46, 62, 81, ["core.backprojector.engines[2]."], BLOCKS),
    ("engine3", 63, 46, 124, 81, ["core.backprojector.engines[3]."], BLOCKS),
    ("link", 2, 38, 30, 69, ["link.receiver.", "core.link_xing.", "core.link_gate.", "core.link_reg_xing.",
                             "link_reset."], None),
    ("front", 2, 58, 50, 93, ["core.front."], None),
    ("loader", 35, 35, 90, 70, ["core.backprojector.", "core.backprojector.loader.",
                                "core.backprojector.issue."], None),
    ("sequencer", 70, 60, 124, 93, ["core.sequencer.", "core.proc_reg_xing.", "core.report_xing.",
                                    "core.release_xing."], None),
    ("output", 41, 56, 100, 93, ["core.backprojector.packer.", "core.backprojector.scaler.",
                                 "core.image_xing.", "core.image_gate."], None),
    ("memory", 100, 25, 124, 80, ["core.memory.", "core.mem_reg_xing.", "core.row_xing.", "core.row_gate.",
                                  "core.seg_req_xing.", "core.seg_rsp_xing.", "core.segment_gate.",
                                  "core.segment_skid.", "core.image_skid.", "core.image_xing.rd_",
                                  "core.image_xing.block", "mem_reset."], None),
]

# I/O cells, PLLs, clock buffers and edge clocks stay free
PLACED_TYPES = ["TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "MULT18X18D"]

# A region's own cells fill at most this share of its sites of one kind. Together,
# with overlaps, all regions must fit into the shares of SHARED_LIMIT.
FILL_LIMIT = {"TRELLIS_COMB": 0.70, "TRELLIS_FF": 0.70, "TRELLIS_RAMW": 0.70, "DP16KD": 0.80, "MULT18X18D": 0.80}
SHARED_LIMIT = {"TRELLIS_COMB": 0.85, "TRELLIS_FF": 0.85, "TRELLIS_RAMW": 0.85, "DP16KD": 1.0, "MULT18X18D": 1.0}


def region_of(name, kind=None):
    best = None
    for region in REGIONS:
        for prefix in region[5]:
            if name.startswith(prefix) and (best is None or len(prefix) > len(best[1])):
                best = (region, prefix)
    if best is None or (kind is not None and best[0][6] is not None and kind not in best[0][6]):
        return None
    return best[0][0]


def inside(region, x, y):
    return region[1] <= x <= region[3] and region[2] <= y <= region[4]


def fill_table(assigned, bels):
    """Cells and sites of each kind per region, and the share that neighbours see.

    The shared fill spreads every region's cells evenly over its own sites and
    averages the result over the region, so it counts what overlapping regions
    put into the same tiles.
    """
    demand = {(r[0], t): 0 for r in REGIONS for t in PLACED_TYPES}
    for region, kind in assigned:
        demand[(region, kind)] += 1
    sites = {(r[0], t): {} for r in REGIONS for t in PLACED_TYPES}
    for x, y, kind in bels:
        for region in REGIONS:
            if inside(region, x, y):
                tiles = sites[(region[0], kind)]
                tiles[(x, y)] = tiles.get((x, y), 0) + 1
    load = {}
    for (region, kind), tiles in sites.items():
        total = sum(tiles.values())
        for tile in tiles:
            load[(kind, tile)] = load.get((kind, tile), 0.0) + demand[(region, kind)] / total
    rows = []
    for region in REGIONS:
        for kind in PLACED_TYPES:
            tiles = sites[(region[0], kind)]
            need = demand[(region[0], kind)]
            if not need:
                continue
            total = sum(tiles.values())
            own = need / total if total else float("inf")
            shared = sum(load[(kind, t)] * n for t, n in tiles.items()) / total if total else float("inf")
            rows.append((region[0], kind, need, total, own, shared))
    return rows


def fits(assigned, bels, kind):
    """Whether every region's cells of one kind fit into its sites at the shared limit.

    A maximum flow from regions to groups of sites (tiles grouped by the set of
    regions that contain them) decides it, so overlaps are counted exactly.
    """
    demand = {}
    for region, cell_kind in assigned:
        if cell_kind == kind:
            demand[region] = demand.get(region, 0) + 1
    groups = {}
    for x, y, bel_kind in bels:
        if bel_kind == kind:
            owners = frozenset(r[0] for r in REGIONS if inside(r, x, y))
            if owners:
                groups[owners] = groups.get(owners, 0) + 1
    capacity = {}
    for region, need in demand.items():
        capacity[("source", region)] = need
    for owners, count in groups.items():
        capacity[(owners, "sink")] = int(count * SHARED_LIMIT[kind])
        for region in owners:
            capacity[(region, owners)] = count
    flow = dict.fromkeys(capacity, 0)
    graph = {}
    for a, b in capacity:
        graph.setdefault(a, []).append(b)
        graph.setdefault(b, []).append(a)
    total = 0
    while True:
        parent = {"source": None}
        queue = ["source"]
        while queue and "sink" not in parent:
            node = queue.pop(0)
            for nxt in graph.get(node, ()):
                room = capacity.get((node, nxt), 0) - flow.get((node, nxt), 0) + flow.get((nxt, node), 0)
                if nxt not in parent and room > 0:
                    parent[nxt] = node
                    queue.append(nxt)
        if "sink" not in parent:
            break
        path = []
        node = "sink"
        while parent[node] is not None:
            path.append((parent[node], node))
            node = parent[node]
        step = min(capacity.get(e, 0) - flow.get(e, 0) + flow.get((e[1], e[0]), 0) for e in path)
        for a, b in path:
            back = min(step, flow.get((b, a), 0))
            if back:
                flow[(b, a)] -= back
            if step - back:
                flow[(a, b)] = flow.get((a, b), 0) + step - back
        total += step
    return total, sum(demand.values())


def users(net):
    # the bindings' user list has an iterator but cannot be looped over directly
    found = []
    iterator = net.users.__iter__()
    while True:
        try:
            user = iterator.__next__()
        except StopIteration:
            return found
        found.append((user.cell.name, str(user.port)))


# Carry chains, wide multiplexers, LUT RAM and the LUT and flop pairs of the packer are
# placed as one cluster, whose cells must share a region. These ports join a cluster.
CLUSTER_OUTPUTS = ["F", "F1", "FCO", "OFX", "WDO0", "WDO1", "WDO2", "WDO3", "WADO0", "WADO1", "WADO2", "WADO3"]
CLUSTER_INPUTS = ["DI", "FCI", "FXA", "FXB", "WD", "WAD0", "WAD1", "WAD2", "WAD3"]


def assign(ctx):
    """Region of every placed cell, the same for every cell of a cluster.

    A cluster takes the region that most of its named cells have, so the carry
    cells that the packer adds (named $nextpnr_CCU2C) follow their chain. A
    cluster of packer cells alone takes the region of the nets it drives and reads.
    """
    cells = {}
    for name, cell in ctx.cells:
        if cell.type in PLACED_TYPES:
            cells[name] = cell
    root = {name: name for name in cells}

    def find(name):
        while root[name] != name:
            root[name] = root[root[name]]
            name = root[name]
        return name

    for name, cell in cells.items():
        for port_name, port in cell.ports:
            if str(port_name) in CLUSTER_OUTPUTS and port.net is not None:
                for user, user_port in users(port.net):
                    if user in cells and user_port in CLUSTER_INPUTS:
                        root[find(user)] = find(name)
    clusters = {}
    for name in cells:
        clusters.setdefault(find(name), []).append(name)

    assigned = {}
    moved = 0
    for members in clusters.values():
        votes = {}
        for name in members:
            region = region_of(name, cells[name].type)
            if region:
                votes[region] = votes.get(region, 0) + 1
        # only clusters made wholly of cells that the packer named look at their nets,
        # and clock and constant nets are skipped
        if not votes and all(name.startswith("$") for name in members):
            for name in members:
                for _, port in cells[name].ports:
                    net = port.net
                    if net is None or net.name.startswith("$"):
                        continue
                    names = [net.name] + [user for user, _ in users(net)][:64]
                    if net.driver.cell is not None:
                        names.append(net.driver.cell.name)
                    for other in names:
                        region = region_of(other, cells[name].type)
                        if region:
                            votes[region] = votes.get(region, 0) + 1
        if votes:
            region = max(sorted(votes), key=votes.get)
            for name in members:
                assigned[name] = region
                moved += region_of(name, cells[name].type) not in (None, region)
    print("floorplan: %d clusters of more than one cell, %d cells in the region of their cluster's majority"
          % (sum(1 for m in clusters.values() if len(m) > 1), moved))
    return assigned


def apply(ctx):
    assigned = assign(ctx)
    # the bindings' maps must be looped over by a plain for statement
    kinds = {}
    for name, cell in ctx.cells:
        kinds[name] = cell.type
    pairs = [(region, kinds[name]) for name, region in assigned.items()]
    bels = []
    for bel in ctx.getBels():
        kind = ctx.getBelType(bel)
        if kind in PLACED_TYPES:
            location = ctx.getBelLocation(bel)
            bels.append((location.x, location.y, kind))

    over = []
    print("floorplan: region     kind           cells   sites   fill  shared")
    for region, kind, need, count, own, shared in fill_table(pairs, bels):
        print("floorplan: %-10s %-13s %6d  %6d  %4.0f%%  %4.0f%%" % (region, kind, need, count, 100 * own, 100 * shared))
        if own > FILL_LIMIT[kind]:
            over.append("%s %s" % (region, kind))
    for kind in PLACED_TYPES:
        placed, need = fits(pairs, bels, kind)
        print("floorplan: %-13s %d of %d cells fit at %.0f%% of shared sites" % (kind, placed, need, 100 * SHARED_LIMIT[kind]))
        if placed < need:
            over.append("all regions %s" % kind)
    if over:
        raise RuntimeError("floorplan: over the fill limit: " + ", ".join(over))

    for region in REGIONS:
        ctx.createRectangularRegion(region[0], region[1], region[2], region[3], region[4])
    # the attribute reaches the written JSON, where flow/check_floorplan.py reads it
    for name, region in assigned.items():
        ctx.constrainCellToRegion(name, region)
        ctx.cells[name].setAttr("FLOORPLAN_REGION", region)
    free = sum(1 for name, kind in kinds.items() if kind in PLACED_TYPES and name not in assigned)
    print("floorplan: %d cells constrained to %d regions, %d logic cells free" % (len(assigned), len(REGIONS), free))


if "ctx" in globals():
    apply(ctx)
