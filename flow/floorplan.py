# Floorplan

# Each input's chain stays on its own side of the die, next to its converter
# and link banks, and its link stays next to the link pins together with the
# output reorder. The link's input flops and their logic are named after the
# reorder's nets, so both must share a region. The accumulator takes the inner
# half of its side, and the solver, the tracking solver, the basis ROM that
# they share, the kernel builder and the sequencer sit across the middle,
# where the routes from both accumulators and to both coefficient banks are
# shortest. The middle spans both accumulators over the whole height,
# because the static placer's legaliser never ends in a crowded region.
# Regions are in tiles, x from 0 (left) to 126, y from 0 (top) to 95, both
# ends included. A cell takes the region of the first prefix it matches, so
# the narrower prefixes come first.
REGIONS = {
    "left_link": (0, 34, 24, 95),
    "right_link": (102, 4, 126, 56),
    "left_accumulator": (36, 0, 62, 95),
    "right_accumulator": (64, 0, 90, 95),
    "left_side": (0, 0, 62, 95),
    "right_side": (64, 0, 126, 95),
    "middle": (36, 0, 90, 95),
}

PREFIXES = [
    ("sides[0].link.", "left_link"),
    ("sides[0].chain.output_order.", "left_link"),
    ("sides[1].link.", "right_link"),
    ("sides[1].chain.output_order.", "right_link"),
    ("sides[0].accumulator.", "left_accumulator"),
    ("sides[1].accumulator.", "right_accumulator"),
    ("sides[0].", "left_side"),
    ("sides[1].", "right_side"),
    ("solver.", "middle"),
    ("basis.", "middle"),
    ("builder.", "middle"),
    ("sequence_control.", "middle"),
    ("tracker.", "middle"),
]
REGION_OF_PREFIX = dict(PREFIXES)

# Nets with more users than this (clocks, resets, enables) do not tie cells
LOCAL_FANOUT = 4


def prefix_of(cell_name):
    for prefix, _ in PREFIXES:
        if cell_name.startswith(prefix):
            return prefix
    return None


def region_of(cell_name):
    prefix = prefix_of(cell_name)
    return REGION_OF_PREFIX[prefix] if prefix else None


def tied_cells():
    tied = set()
    for _, net in ctx.nets:
        # Collect the cells on the net with plain loops, the bound iterators
        # do not work inside comprehensions
        cells = []
        for user in net.users:
            cells.append(user.cell)
            if len(cells) > LOCAL_FANOUT:
                break
        if len(cells) > LOCAL_FANOUT:
            continue
        if net.driver is not None:
            cells.append(net.driver.cell)

        names = [cell.name for cell in cells if cell is not None]
        regions = {region_of(name) for name in names} - {None}
        if len(regions) > 1:
            tied.update(names)

    # A LUT packed with the flip-flop it feeds (its DI input) shares a slice
    # whatever the fanout of their net
    for _, net in ctx.nets:
        if net.driver is None or net.driver.cell is None:
            continue
        for user in net.users:
            if user.cell is None or user.port != "DI":
                continue
            names = [net.driver.cell.name, user.cell.name]
            if len({region_of(name) for name in names}) > 1:
                tied.update(names)
    return tied


# Make the regions
for name, (x0, y0, x1, y1) in REGIONS.items():
    ctx.createRectangularRegion(name, x0, y0, x1, y1)

# Constrain every cell under each prefix. A cell on a local net with the other
# side stays free, because the packer may have paired it with a cell there
# (a LUT named after one side can drive a flip-flop of the other) and the pair
# could then be placed nowhere.
counts = {prefix: 0 for prefix, _ in PREFIXES}
free = 0
feed_cells = 0
tied = tied_cells()

# Give every cell of a carry chain the same region. The packer adds unnamed
# feed-in and feed-out cells to each chain, and the static placer's
# legaliser never ends on a chain whose root may be placed outside a
# member's region. A chain with a free cell or two regions stays free.
chain_of = {}


def chain_root(name):
    while chain_of.get(name, name) != name:
        name = chain_of[name]
    return name


for _, net in ctx.nets:
    if net.driver is None or net.driver.cell is None or net.driver.port not in ("FCO", "COUT"):
        continue
    for user in net.users:
        if user.cell is not None and user.port in ("FCI", "CIN"):
            chain_of[chain_root(user.cell.name)] = chain_root(net.driver.cell.name)

members = {}
for name in list(chain_of):
    members.setdefault(chain_root(name), []).append(name)
chain_region = {}
chains_freed = 0
for root, names in members.items():
    names = set(names) | {root}
    named = {name for name in names if not name.startswith("$nextpnr")}
    regions = {None if name in tied else region_of(name) for name in named}
    if len(regions) == 1 and None not in regions:
        region = regions.pop()
        for name in names:
            chain_region[name] = region
    elif regions - {None}:
        tied.update(names)
        chains_freed += 1

for cell_name, cell in ctx.cells:
    region = chain_region.get(cell_name, region_of(cell_name))
    if region is None or (cell.bel is not None and str(cell.bel) != ""):
        continue
    if cell_name in tied:
        free += 1
        continue
    ctx.constrainCellToRegion(cell_name, region)
    if prefix_of(cell_name):
        counts[prefix_of(cell_name)] += 1
    else:
        feed_cells += 1

for prefix, name in PREFIXES:
    print(f"floorplan: {counts[prefix]} cells of {prefix} in {name}")
print(f"floorplan: {free} cells left free at the boundary")
print(f"floorplan: {feed_cells} feed cells of carry chains with their chain's region")
print(f"floorplan: {chains_freed} carry chains left free across a boundary")

# Fix the phase check's two left flops and their first right samples in three
# neighbouring tiles, so the two routes into the samples are short and equal.
# Clocks and resets bounds their arrivals to within 0.5 ns of each other. A
# tile's flip-flops share one clock and its polarity, so each group takes a
# tile of its own, with the samples between the two left flops.
PHASE_CHECK = "clocks.phase_check."
PHASE_TILES = {"beat": (37, 36), "samples": (38, 36), "beat_half": (39, 36)}


def net_named(name):
    for net_name, net in ctx.nets:
        if net_name == name:
            return net
    return None


def pin_phase_check():
    beat = net_named(PHASE_CHECK + "beat")
    beat_half = net_named(PHASE_CHECK + "beat_half")
    if beat is None or beat_half is None:
        return False

    # Find the toggle, its inverter and the two first-stage samples
    toggle = beat.driver.cell
    copy = beat_half.driver.cell
    inverter = None
    samples = []
    for _, net in ctx.nets:
        if net.driver is None or net.driver.cell is None:
            continue
        for user in net.users:
            if user.cell is not None and user.cell.name == toggle.name and user.port == "DI":
                inverter = net.driver.cell
    for net in (beat, beat_half):
        found = []
        for user in net.users:
            if user.cell is not None and user.cell.type == "TRELLIS_FF" and user.cell.name != copy.name:
                found.append(user.cell)
        if len(found) != 1:
            raise RuntimeError(f"floorplan: {len(found)} samples of a phase check flop, expected one")
        samples.append(found[0])
    if inverter is None or inverter.type != "TRELLIS_COMB":
        raise RuntimeError("floorplan: no inverter in front of the phase check toggle")

    # Bind them through the placer's BEL attribute
    x, y = PHASE_TILES["beat"]
    placement = [(toggle, f"X{x}/Y{y}/SLICEA.FF0"), (inverter, f"X{x}/Y{y}/SLICEA.K0")]
    x, y = PHASE_TILES["beat_half"]
    placement.append((copy, f"X{x}/Y{y}/SLICEA.FF0"))
    x, y = PHASE_TILES["samples"]
    placement += [(samples[0], f"X{x}/Y{y}/SLICEA.FF0"), (samples[1], f"X{x}/Y{y}/SLICEA.FF1")]
    for cell, bel in placement:
        cell.setAttr("BEL", bel)
        print(f"floorplan: {cell.name} at {bel}")
    return True


phase_check_pinned = pin_phase_check()

# Stop when only some regions found their cells, since a renamed instance
# would otherwise be placed anywhere. A top with no side instances at all
# (the clock plan) is placed without regions.
if sum(counts.values()) and not all(counts.values()):
    raise RuntimeError("floorplan: a region matched no cells, check the prefixes against mmc_top")
phase_check_cells = 0
for cell_name, _ in ctx.cells:
    if cell_name.startswith(PHASE_CHECK):
        phase_check_cells += 1
if phase_check_cells and not phase_check_pinned:
    raise RuntimeError("floorplan: the phase check nets are missing, check the names against mmc_clocks")
