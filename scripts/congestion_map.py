# usage: openroad -python -no_splash -no_init scripts/congestion_map.py [--png PNG] ODB GUIDE
# ODB is a database after global routing (5_1_grt.odb), GUIDE the route guides written with it
import os
import sys
import textwrap

import numpy as np
import odb


def fail(message):
    print(f"FAIL {message}")
    sys.stdout.flush()
    # openroad's interpreter turns SystemExit into a traceback, so the exit status is set here
    os._exit(1)


def edge_demand(guides, horizontal):
    # a guide box over n gcells along the layer direction takes one track on n - 1 gcell edges,
    # counted once per net where boxes of one net overlap
    nets, left, bottom, right, top = (np.array(column, dtype=np.int64) for column in zip(*guides))
    if horizontal:
        start = np.searchsorted(grid_x, left, "right") - 1
        end = np.searchsorted(grid_x, right - 1, "right") - 1
        across = np.searchsorted(grid_y, (bottom + top) // 2, "right") - 1
    else:
        start = np.searchsorted(grid_y, bottom, "right") - 1
        end = np.searchsorted(grid_y, top - 1, "right") - 1
        across = np.searchsorted(grid_x, (left + right) // 2, "right") - 1
    count = np.maximum(end - start, 0)
    along = np.repeat(start, count) + np.arange(count.sum()) - np.repeat(np.cumsum(count) - count, count)
    across = np.repeat(across, count)
    cells = across * columns_grid + along if horizontal else along * columns_grid + across
    keys = np.unique(np.repeat(nets, count) * cells_grid + cells)
    return np.bincount(keys % cells_grid, minlength=cells_grid).reshape(rows_grid, columns_grid)


arguments = sys.argv[1:]
picture = None
if arguments[:1] == ["--png"] and len(arguments) > 1:
    picture = arguments[1]
    arguments = arguments[2:]
if len(arguments) != 2:
    fail("usage: congestion_map.py [--png PNG] ODB GUIDE")
database_path, guide_path = arguments

# guide file
if not os.path.isfile(guide_path):
    fail(f"no guide file {guide_path}")
file_guides = {}
net_names = []
with open(guide_path) as guide_file:
    for line in guide_file:
        words = line.split()
        if len(words) == 1 and words[0] not in ("(", ")"):
            net_names.append(words[0])
        elif len(words) == 5 and net_names:
            file_guides.setdefault(words[4], []).append((len(net_names) - 1, *(int(value) for value in words[:4])))
if not file_guides:
    fail(f"guide file {guide_path} holds no guides")

# database
if not os.path.isfile(database_path):
    fail(f"no database {database_path}")
database = odb.dbDatabase.create()
odb.read_db(database, database_path)
if database.getChip() is None:
    fail(f"{database_path} holds no design")
block = database.getChip().getBlock()
tech = database.getTech()
gcell_grid = block.getGCellGrid()
if gcell_grid is None:
    fail(f"{database_path} holds no global-routing map, so it was not globally routed")

missing = [name for name in net_names if block.findNet(name) is None]
if missing:
    fail(f"{len(missing)} of {len(net_names)} nets of {guide_path} are not in {database_path}, first {missing[0]}")

units = block.getDbUnitsPerMicron()
die = block.getDieArea()
left, bottom = die.xMin() / units, die.yMin() / units
width, height = die.dx() / units, die.dy() / units
grid_x = np.array(gcell_grid.getGridX(), dtype=np.int64)
grid_y = np.array(gcell_grid.getGridY(), dtype=np.int64)
columns_grid, rows_grid = len(grid_x), len(grid_y)
cells_grid = columns_grid * rows_grid
edges_x = np.append(grid_x, die.xMax()) / units
edges_y = np.append(grid_y, die.yMax()) / units
if block.getMinRoutingLayer() < 1:
    fail(f"{database_path} holds no routing layer range")
layers = [tech.findRoutingLayer(level) for level in range(block.getMinRoutingLayer(), block.getMaxRoutingLayer() + 1)]
horizontal = {layer.getName(): layer.getDirection() == "HORIZONTAL" for layer in layers}

# guides kept in the database
# the routing map is compared with these rather than with the guide file, because the flow's
# post-route step can reroute nets after route.guide is written
database_guides = {}
for index, database_net in enumerate(block.getNets()):
    for guide in database_net.getGuides():
        box = guide.getBox()
        database_guides.setdefault(guide.getLayer().getName(), []).append(
            (index, box.xMin(), box.yMin(), box.xMax(), box.yMax()))

# demand and capacity per gcell
# the map keeps raw tracks as capacity, and as usage the demand plus the tracks lost to blockages
# and layer adjustments, so the database guides' own demand gives back the tracks left to route on
demand = {}
database_demand = {}
capacity = {}
raw = {}
for layer in layers:
    name = layer.getName()
    if name not in file_guides or name not in database_guides:
        fail(f"no guides on {name}")
    tracks = np.array([[gcell_grid.getCapacity(layer, x, y) for x in range(columns_grid)] for y in range(rows_grid)])
    usage = np.array([[gcell_grid.getUsage(layer, x, y) for x in range(columns_grid)] for y in range(rows_grid)])
    database_demand[name] = edge_demand(database_guides[name], horizontal[name])
    lost = usage - database_demand[name]

    # no gcell edge leaves the last column or row in the layer direction
    if horizontal[name]:
        tracks[:, -1] = lost[:, -1] = 0
    else:
        tracks[-1, :] = lost[-1, :] = 0
    if (lost < 0).any():
        fail(f"the routing map of {name} is older than the database guides ({(lost < 0).sum()} gcells)")

    demand[name] = edge_demand(file_guides[name], horizontal[name])
    capacity[name] = tracks - lost
    raw[name] = tracks

# bins as scripts/layout_image.py cuts them
columns = max(1, round(width / 100))
rows = max(1, round(height / 100))
bin_width = width / columns
bin_height = height / rows
bin_column = np.minimum(((edges_x[:-1] + edges_x[1:]) / 2 - left) // bin_width, columns - 1).astype(int)
bin_row = np.minimum(((edges_y[:-1] + edges_y[1:]) / 2 - bottom) // bin_height, rows - 1).astype(int)
bin_index = (bin_row[:, None] * columns + bin_column[None, :]).ravel()


def binned(values):
    return np.bincount(bin_index, weights=values.ravel(), minlength=rows * columns).reshape(rows, columns)


bin_demand = {name: binned(demand[name]) for name in demand}
bin_capacity = {name: binned(capacity[name]) for name in demand}
bin_raw = {name: binned(raw[name]) for name in demand}

# summary per layer
print(f"global-routing congestion of {block.getName()} from {guide_path} and {database_path}")
print(textwrap.fill(f"Demand counts the guide wires of every net across each edge of the {edges_x[1] - edges_x[0]:.1f} um "
                    "gcells. Capacity is the tracks that the global router left on that edge after blockages and "
                    "layer adjustments, taken from the routing map in the database. The percentages estimate the "
                    "load on the detailed router from guides, not from routed wires.", 100))
print()
print("layer      direction   adjustment   demand   capacity   usage   overflow   gcells over")
for layer in layers:
    name = layer.getName()
    over = np.maximum(demand[name] - capacity[name], 0)
    total = capacity[name].sum()
    print(f"{name:<10} {'horizontal' if horizontal[name] else 'vertical':<11} {layer.getLayerAdjustment():10.2f} "
          f"{demand[name].sum():8.0f} {total:10.0f} {100 * demand[name].sum() / max(total, 1):6.1f}% "
          f"{over.sum():10.0f} {(over > 0).sum():13d}")

file_total = sum(demand[name].sum() for name in demand)
database_total = sum(database_demand[name].sum() for name in demand)
if file_total != database_total:
    print(f"note: the database guides give {database_total:.0f} edge crossings against {file_total:.0f} in the guide file")

# tables per direction, north at the top
for direction, is_horizontal in (("horizontal", True), ("vertical", False)):
    names = [name for name in demand if horizontal[name] == is_horizontal]
    used = sum(bin_demand[name] for name in names)
    available = sum(bin_capacity[name] for name in names)
    nominal = sum(bin_raw[name] for name in names)
    print()
    print(f"{direction} ({', '.join(names)}): demand in percent of capacity in {columns} x {rows} bins of "
          f"{bin_width:.0f} x {bin_height:.0f} um, -- where less than 10% of the tracks are left")
    for row in reversed(range(rows)):
        line = []
        for column in range(columns):
            if available[row, column] < 0.1 * nominal[row, column] or available[row, column] == 0:
                line.append(" --")
            else:
                line.append(f"{min(100 * used[row, column] / available[row, column], 999):3.0f}")
        print(" ".join(line))

# worst bins
ranking = []
for row in range(rows):
    for column in range(columns):
        shares = []
        for name in demand:
            if bin_capacity[name][row, column] >= 0.1 * bin_raw[name][row, column] > 0:
                shares.append((100 * bin_demand[name][row, column] / bin_capacity[name][row, column], name))
        if shares:
            ranking.append((max(shares), row, column, sorted(shares, reverse=True)))
ranking.sort(reverse=True)
print()
print("worst bins (um), layers by usage")
for _, row, column, shares in ranking[:5]:
    x = left + column * bin_width
    y = bottom + row * bin_height
    layers_text = ", ".join(f"{name} {share:.0f}%" for share, name in shares)
    print(f"  x {x:4.0f} to {x + bin_width:4.0f}, y {y:4.0f} to {y + bin_height:4.0f}: {layers_text}")

overflow = [(name, y, x) for name in demand for y, x in zip(*np.nonzero(demand[name] > capacity[name]))]
print(f"gcells over capacity: {len(overflow) or 'none'}")
for name, y, x in overflow[:10]:
    print(f"  {name} x {edges_x[x]:.1f} to {edges_x[x + 1]:.1f}, y {edges_y[y]:.1f} to {edges_y[y + 1]:.1f}: "
          f"{demand[name][y, x]:.0f} of {capacity[name][y, x]:.0f} tracks")

# heat map, horizontal layers on the left and vertical on the right
if picture:
    import klayout.db as db
    import klayout.lay as lay

    classes = [(50, 0xf0f0c0), (70, 0xf8d070), (85, 0xf09030), (100, 0xd04020), (None, 0x800000)]
    outline, macro, label = len(classes) + 1, len(classes) + 2, len(classes) + 3
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell(block.getName())
    shapes = {number: top.shapes(layout.layer(number, 0)) for number in range(1, label + 1)}
    for panel, (direction, is_horizontal) in enumerate((("horizontal", True), ("vertical", False))):
        shift = panel * 1.05 * width
        names = [name for name in demand if horizontal[name] == is_horizontal]
        used = sum(demand[name] for name in names)
        available = sum(capacity[name] for name in names)
        nominal = sum(raw[name] for name in names)
        for y, x in zip(*np.nonzero((used > 0) & (available >= 0.1 * nominal) & (available > 0))):
            share = 100 * used[y, x] / available[y, x]
            number = next(index for index, (limit, _) in enumerate(classes, 1) if limit is None or share < limit)
            shapes[number].insert(db.DBox(shift + edges_x[x], edges_y[y], shift + edges_x[x + 1], edges_y[y + 1]))
        shapes[outline].insert(db.DBox(shift + left, bottom, shift + left + width, bottom + height))
        for instance in block.getInsts():
            if instance.getMaster().isBlock():
                box = instance.getBBox()
                shapes[macro].insert(db.DBox(shift + box.xMin() / units, box.yMin() / units,
                                             shift + box.xMax() / units, box.yMax() / units))
        shapes[label].insert(db.DText(direction, db.DTrans(shift + left + 10, bottom + height + 15)))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("cell-box-visible", "false")
    view.set_config("default-text-size", str(0.03 * height))
    index = view.create_layout(True)
    view.cellview(index).layout().assign(layout)
    view.cellview(index).cell = view.cellview(index).layout().top_cell()
    styles = [(color, color, 0) for _, color in classes]
    styles += [(0x000000, 0xffffff, 1), (0x202020, 0xffffff, 1), (0x000000, 0x000000, 1)]
    for number, (frame, fill, dither) in enumerate(styles, 1):
        properties = lay.LayerPropertiesNode()
        properties.source = f"{number}/0@1"
        properties.frame_color = frame
        properties.fill_color = fill
        properties.dither_pattern = dither
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_fit()
    view.save_image(picture, 2000, 750)
    print(f"heat map in {picture}: gcells below 50, 70, 85 and 100% and over 100% from light to dark, macros outlined")
