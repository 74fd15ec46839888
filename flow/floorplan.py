# regions of a floorplan, applied before placement
# The regions come from the CSV file named by FLOORPLAN (flow/floorplan.csv
# when unset), one row a region: name, x0, y0, x1, y1 in tiles, the
# hierarchical prefix of the cells it holds and, when given, the one cell
# type it holds. A region without a type leaves the multipliers of the
# border and shadow generators free.
import csv
import os

table = os.environ.get("FLOORPLAN", "flow/floorplan.csv")
regions = []
with open(table) as handle:
    for row in csv.DictReader(line for line in handle if not line.startswith("#")):
        fields = {key.strip(): (value or "").strip() for key, value in row.items() if key is not None}
        regions.append((fields["name"], int(fields["x0"]), int(fields["y0"]), int(fields["x1"]), int(fields["y1"]),
                        fields["prefix"], fields.get("type", "")))
if not regions:
    raise RuntimeError(f"{table}: no regions")
print(f"floorplan: {len(regions)} regions from {table}")

for name, x0, y0, x1, y1, prefix, cell_type in regions:
    ctx.createRectangularRegion(name, x0, y0, x1, y1)


# Synthesis merges equal registers of the two lanes or of the four BSGs and
# names the merged cell after one of them, and a multiplier fed by such a
# register can carry the other unit's name. A multiplier therefore belongs
# to the unit that most of its product's loads belong to.
def owner(cell_name, cell):
    if cell.type != "MULT18X18D":
        return cell_name
    users = []
    for port_name, port in cell.ports:
        if port_name.startswith("P") and port.net is not None:
            for index in range(len(port.net.users)):
                if port.net.users[index].cell is not None:
                    users.append(port.net.users[index].cell.name)
    best, best_count = cell_name, 0
    for prefix in sorted({region[5] for region in regions}):
        count = sum(1 for user in users if user.startswith(prefix))
        if count > best_count:
            best, best_count = prefix, count
    return best


placed = {}
types = {}
for cell_name, cell in ctx.cells:
    types[cell_name] = str(cell.type)
    unit_name = owner(cell_name, cell)
    for name, x0, y0, x1, y1, prefix, cell_type in regions:
        if cell_type == "" and cell.type == "MULT18X18D" and ".g_bsg[" in unit_name:
            continue
        if unit_name.startswith(prefix) and cell_type in ("", cell.type):
            placed[cell_name] = name
            break

# every region holds a cell, and no more cells of a type than its sites
sites = {}
for bel in ctx.getBels():
    location = ctx.getBelLocation(bel)
    bel_type = str(ctx.getBelType(bel))
    for name, x0, y0, x1, y1, prefix, cell_type in regions:
        if x0 <= location.x <= x1 and y0 <= location.y <= y1:
            sites[(name, bel_type)] = sites.get((name, bel_type), 0) + 1
demand = {}
for cell_name, name in placed.items():
    key = (name, types[cell_name])
    demand[key] = demand.get(key, 0) + 1
for name, x0, y0, x1, y1, prefix, cell_type in regions:
    if not any(key[0] == name for key in demand):
        raise RuntimeError(f"{table}: region {name} holds no cell")
for (name, bel_type), count in demand.items():
    if bel_type in ("DP16KD", "MULT18X18D") and count > sites.get((name, bel_type), 0):
        raise RuntimeError(f"{table}: region {name} holds {count} {bel_type} on "
                           f"{sites.get((name, bel_type), 0)} sites")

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
