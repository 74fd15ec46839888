import re

# Edge-clock plan of Clocks and Resets, section Edge clocks. nextpnr gives
# the first edge clock of every bank index 0, so link 1 reaches edge clock 1
# of bank 6 through the left bridge, and link 3 feeds CLKDIV_R1 from a second
# synchronizer on edge clock 1 of bank 3.
BRIDGED_LINK = 1
SPLIT_LINK = 3
SPLIT_SYNC_BEL = "X126/Y47/ECLKSYNC1_BK3"
SPLIT_DIVIDER_BEL = "X126/Y46/CLKDIV1"


def link_cell(index, cell_type):
    pattern = re.compile(rf"^g_link\[{index}\]\.")
    found = []
    for item in ctx.cells:
        if item.second.type == cell_type and pattern.match(str(item.first)):
            found.append(item.second)
    if len(found) != 1:
        raise RuntimeError(f"link {index} has {len(found)} {cell_type} cells, expected one")
    return found[0]


def port_net(cell, port):
    net = cell.ports[port].net if port in cell.ports else None
    if net is None:
        raise RuntimeError(f"{cell.name}.{port} is not connected")
    return net


# link 1, bridge ahead of the synchronizer
sync = link_cell(BRIDGED_LINK, "ECLKSYNCB")
pin = port_net(sync, "ECLKI")
if pin.driver.cell is not None and pin.driver.cell.type == "ECLKBRIDGECS":
    print(f"eclk_plan: {sync.name} is already bridged")
else:
    prefix = f"g_link[{BRIDGED_LINK}]."
    bridge = ctx.createCell(prefix + "eclk_bridge", "ECLKBRIDGECS")
    bridge.addInput("CLK0")
    bridge.addInput("CLK1")
    bridge.addOutput("ECSOUT")
    ctx.createNet(prefix + "eclk_bridged")
    ctx.disconnectPort(sync.name, "ECLKI")
    ctx.connectPort(pin.name, bridge.name, "CLK0")
    ctx.connectPort(pin.name, bridge.name, "CLK1")
    ctx.connectPort(prefix + "eclk_bridged", bridge.name, "ECSOUT")
    ctx.connectPort(prefix + "eclk_bridged", sync.name, "ECLKI")
    print(f"eclk_plan: {sync.name} bridged to edge clock 1")

# link 3, divider on its own synchronizer
sync = link_cell(SPLIT_LINK, "ECLKSYNCB")
divider = link_cell(SPLIT_LINK, "CLKDIVF")
if port_net(divider, "CLKI").name != port_net(sync, "ECLKO").name:
    print(f"eclk_plan: {divider.name} already has its own synchronizer")
else:
    prefix = f"g_link[{SPLIT_LINK}]."
    pin = port_net(sync, "ECLKI")
    second = ctx.createCell(prefix + "eclk_sync_divider", "ECLKSYNCB")
    second.addInput("ECLKI")
    second.addInput("STOP")
    second.addOutput("ECLKO")
    second.setAttr("BEL", SPLIT_SYNC_BEL)
    ctx.createNet(prefix + "eclk_divider")
    ctx.connectPort(pin.name, second.name, "ECLKI")
    if "STOP" in sync.ports and sync.ports["STOP"].net is not None:
        ctx.connectPort(sync.ports["STOP"].net.name, second.name, "STOP")
    ctx.connectPort(prefix + "eclk_divider", second.name, "ECLKO")
    ctx.disconnectPort(divider.name, "CLKI")
    ctx.connectPort(prefix + "eclk_divider", divider.name, "CLKI")
    divider.setAttr("BEL", SPLIT_DIVIDER_BEL)
    print(f"eclk_plan: {divider.name} fed from {SPLIT_SYNC_BEL}")
