# regions of the floorplan, applied before placement
# each border and shadow generator sits in the quadrant of its link, over two
# block ram rows (tile rows 22 and 46, or 70 and 82); lane 0 takes the
# multiplier rows 10 and 34 and lane 1 the row 58; the generators'
# multipliers are left free to take what the lanes leave

regions = [
    ("bsg0", 0, 12, 63, 52, "u_core.g_bsg[0]."),
    ("bsg1", 0, 60, 63, 94, "u_core.g_bsg[1]."),
    ("bsg2", 63, 12, 126, 52, "u_core.g_bsg[2]."),
    ("bsg3", 63, 60, 126, 94, "u_core.g_bsg[3]."),
    ("lane0", 0, 2, 126, 42, "u_core.u_lane_even."),
    ("lane1", 0, 50, 126, 66, "u_core.u_lane_odd."),
]

for name, x0, y0, x1, y1, prefix in regions:
    ctx.createRectangularRegion(name, x0, y0, x1, y1)

placed = {}
for cell_name, cell in ctx.cells:
    if cell.type == "MULT18X18D" and ".g_bsg[" in cell_name:
        continue
    for name, x0, y0, x1, y1, prefix in regions:
        if cell_name.startswith(prefix):
            placed[cell_name] = name
            break

# the packer's own carry cells carry no hierarchy in their names, so they
# follow the region of a cell on their nets to keep each chain whole; a chain
# start made by the packer has only a user, so users count as well as drivers
def neighbours(net):
    cells = [net.driver.cell] if net.driver.cell is not None else []
    users = net.users
    cells += [users[i].cell for i in range(len(users)) if users[i].cell is not None]
    return cells


for sweep in range(64):
    changed = False
    for cell_name, cell in ctx.cells:
        if cell_name in placed or not cell_name.startswith("$nextpnr_CCU2C"):
            continue
        for port_name, port in cell.ports:
            if port.net is None or port.net.name.startswith("$PACKER"):
                continue
            found = [placed[c.name] for c in neighbours(port.net) if c.name in placed]
            if found:
                placed[cell_name] = found[0]
                changed = True
                break
    if not changed:
        break

counts = {}
for cell_name, region in placed.items():
    ctx.constrainCellToRegion(cell_name, region)
    counts[region] = counts.get(region, 0) + 1

for name in sorted(counts):
    print(f"floorplan: {counts[name]} cells in {name}")
