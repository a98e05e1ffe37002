# Floorplan

# Each input's chain stays on its own side of the die, next to its converter
# and link banks, and its link stays next to the link pins together with the
# output reorder. The link's input flops and their logic are named after the
# reorder's nets, so both must share a region. The accumulator takes the inner
# half of its side, and the solver, its basis ROM, the kernel builder and the
# sequencer sit across the middle, where the routes from both accumulators and
# to both coefficient banks are shortest. Regions are in tiles, x from 0
# (left) to 126, y from 0 (top) to 95, both ends included. A cell takes the
# region of the first prefix it matches, so the narrower prefixes come first.
REGIONS = {
    "left_link": (0, 34, 24, 95),
    "right_link": (102, 4, 126, 56),
    "left_accumulator": (36, 0, 62, 95),
    "right_accumulator": (64, 0, 90, 95),
    "left_side": (0, 0, 62, 95),
    "right_side": (64, 0, 126, 95),
    "middle": (44, 12, 82, 83),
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
tied = tied_cells()
for cell_name, cell in ctx.cells:
    region = region_of(cell_name)
    if region is None or (cell.bel is not None and str(cell.bel) != ""):
        continue
    if cell_name in tied:
        free += 1
        continue
    ctx.constrainCellToRegion(cell_name, region)
    counts[prefix_of(cell_name)] += 1

for prefix, name in PREFIXES:
    print(f"floorplan: {counts[prefix]} cells of {prefix} in {name}")
print(f"floorplan: {free} cells left free at the boundary")

# Stop when only some regions found their cells, since a renamed instance
# would otherwise be placed anywhere. A top with no side instances at all
# (the clock plan) is placed without regions.
if sum(counts.values()) and not all(counts.values()):
    raise RuntimeError("floorplan: a region matched no cells, check the prefixes against mmc_top")
