import os

output = os.environ["PLACEMENT_CSV"]

with open(output, "w") as handle:
    handle.write("cell,type,x,y\n")
    for item in ctx.cells:
        cell = item.second
        if cell.bel is None or str(cell.bel) == "":
            continue
        location = ctx.getBelLocation(cell.bel)
        handle.write(f"{item.first},{cell.type},{location.x},{location.y}\n")
