# local drivers for routed constant inputs
# The packer joins every constant input that it cannot fold into a LUT to one
# VCC and one GND net, each driven by a single LUT that the placer may put at
# the far end of the device. The write enables of the distributed RAM delay
# lines and the control pins of the multipliers make most of that load, and
# they lie in the densest rows. Router1 kept ripping up that long tree there
# and requeueing hundreds of its arcs at once (run record "Router1 congestion
# on the constant nets"), so those pins get drivers of their own, one per
# multiplier and one per group of RAMs with a common name prefix, which the
# placer puts among their loads. Only pins that the packer leaves routed are
# moved, because a pin that the packer folds would be routed once moved.
import re

ROUTED = {
    "TRELLIS_DPR16X4": re.compile(r"^(WRE|RAD\[\d\]|WAD\[\d\]|DI\[\d\])$"),
    "MULT18X18D": re.compile(r"^(CE0|CE1|CLK1|RST0|SIGNEDA|SIGNEDB|SOURCEA|SOURCEB)$"),
}
GROUP = {"TRELLIS_DPR16X4": 8, "MULT18X18D": 1}
INIT = {"VCC": "1" * 16, "GND": "0" * 16}

loads = {}
for cell_name, cell in ctx.cells:
    cell_type = str(cell.type)
    if cell_type not in ROUTED:
        continue
    for port_name, port in cell.ports:
        net = port.net
        if not ROUTED[cell_type].match(str(port_name)) or net is None or net.driver.cell is None:
            continue
        value = str(net.driver.cell.type)
        if value in INIT:
            prefix = cell_name.rsplit(".", 1)[0]
            loads.setdefault((prefix, cell_type, value), []).append((cell_name, str(port_name)))

drivers = 0
moved = 0
for (prefix, cell_type, value), pins in sorted(loads.items()):
    cells = sorted({cell_name for cell_name, _ in pins})
    for start in range(0, len(cells), GROUP[cell_type]):
        group = set(cells[start:start + GROUP[cell_type]])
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
    raise RuntimeError("constants: no routed constant input of a distributed RAM or multiplier found")
print(f"constants: {moved} constant inputs of distributed RAMs and multipliers on {drivers} local drivers")
