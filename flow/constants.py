# local drivers for routed constant inputs
# The packer joins every constant input that it cannot fold into a LUT to one
# VCC and one GND net, each driven by a single LUT that the placer may put at
# the far end of the device. The write enables of the distributed RAM delay
# lines make most of that load, in the densest rows, and router1 kept
# ripping up that long tree there and requeueing hundreds of its arcs at once
# (run record "Router1 congestion on the constant nets"). The constant inputs
# of each group of eight RAMs with a common name prefix therefore get a
# driver of their own, which the placer puts among them. Every pin that this
# moves is routed after packing anyway.
# The multipliers keep the shared nets, because nextpnr allows at most four
# distinct clock, enable and reset nets each in a block of two DSP slices,
# and with a driver for each multiplier the placer could not legalise them.
import re

ROUTED = re.compile(r"^(WRE|RAD\[\d\]|WAD\[\d\]|DI\[\d\])$")
GROUP = 8
INIT = {"VCC": "1" * 16, "GND": "0" * 16}

loads = {}
for cell_name, cell in ctx.cells:
    if str(cell.type) != "TRELLIS_DPR16X4":
        continue
    for port_name, port in cell.ports:
        net = port.net
        if not ROUTED.match(str(port_name)) or net is None or net.driver.cell is None:
            continue
        value = str(net.driver.cell.type)
        if value in INIT:
            prefix = cell_name.rsplit(".", 1)[0]
            loads.setdefault((prefix, value), []).append((cell_name, str(port_name)))

drivers = 0
moved = 0
for (prefix, value), pins in sorted(loads.items()):
    cells = sorted({cell_name for cell_name, _ in pins})
    for start in range(0, len(cells), GROUP):
        group = set(cells[start:start + GROUP])
        name = f"{cells[start]}$const_{value.lower()}"
        driver = ctx.createCell(name, "LUT4")
        for port_name in ("A", "B", "C", "D"):
            driver.addInput(port_name)
        driver.addOutput("Z")
        driver.setParam("INIT", INIT[value])
        ctx.createNet(name)
        ctx.connectPort(name, name, "Z")
        drivers += 1
        for cell_name, port_name in pins:
            if cell_name in group:
                ctx.disconnectPort(cell_name, port_name)
                ctx.connectPort(name, cell_name, port_name)
                moved += 1

if not moved:
    raise RuntimeError("constants: no routed constant input of a distributed RAM found")
print(f"constants: {moved} constant inputs of distributed RAMs on {drivers} local drivers")
