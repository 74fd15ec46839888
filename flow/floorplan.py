# regions of a floorplan, applied before placement
# The regions come from the CSV file named by FLOORPLAN (flow/floorplan.csv,
# the hard blocks alone, when unset), one row a region: name, x0, y0, x1, y1 in tiles, the
# hierarchical prefix of the cells it holds and, when given, the one cell type
# it holds. The multipliers of the border and shadow generators are left free
# to take what the lanes leave.
import csv
import os

table = os.environ.get("FLOORPLAN", "flow/floorplan.csv")
regions = []
with open(table) as handle:
    for row in csv.DictReader(line for line in handle if not line.startswith("#")):
        regions.append((row["name"], int(row["x0"]), int(row["y0"]), int(row["x1"]), int(row["y1"]),
                        row["prefix"], row.get("type") or ""))
if not regions:
    raise RuntimeError(f"{table}: no regions")
print(f"floorplan: {len(regions)} regions from {table}")

for name, x0, y0, x1, y1, prefix, cell_type in regions:
    ctx.createRectangularRegion(name, x0, y0, x1, y1)

placed = {}
for cell_name, cell in ctx.cells:
    if cell.type == "MULT18X18D" and ".g_bsg[" in cell_name:
        continue
    for name, x0, y0, x1, y1, prefix, cell_type in regions:
        if cell_name.startswith(prefix) and cell_type in ("", cell.type):
            placed[cell_name] = name
            break

# a carry chain must lie in one region, but the packer's own carry cells
# carry no hierarchy in their names and a chain can touch two units, so every
# chain linked through its carry nets takes the region most of its named
# cells have, and a chain with no named cell stays free
parent = {}


def root(name):
    while parent.get(name, name) != name:
        name = parent[name]
    return name


for cell_name, cell in ctx.cells:
    for port_name, port in cell.ports:
        if port_name == "FCI" and port.net is not None and port.net.driver.cell is not None:
            a, b = root(cell_name), root(port.net.driver.cell.name)
            if a != b:
                parent[a] = b

chains = {}
for cell_name in parent:
    chains.setdefault(root(cell_name), []).append(cell_name)
for top in list(chains):
    if top not in chains[top]:
        chains[top].append(top)

for members in chains.values():
    votes = {}
    for name in members:
        if name in placed:
            votes[placed[name]] = votes.get(placed[name], 0) + 1
    if votes:
        region = max(votes, key=votes.get)
        for name in members:
            placed[name] = region
    else:
        for name in members:
            placed.pop(name, None)

counts = {}
for cell_name, region in placed.items():
    ctx.constrainCellToRegion(cell_name, region)
    counts[region] = counts.get(region, 0) + 1

for name in sorted(counts):
    print(f"floorplan: {counts[name]} cells in {name}")
