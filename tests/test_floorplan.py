import io
import os
import tempfile
import unittest
from contextlib import redirect_stdout

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = os.path.join(ROOT, "flow", "floorplan.py")


class CellMap(dict):
    """nextpnr's maps iterate as pairs."""

    def __iter__(self):
        return iter(list(self.items()))


class Location:
    def __init__(self, x, y):
        self.x, self.y = x, y


class Ref:
    def __init__(self, cell):
        self.cell = cell


class Net:
    def __init__(self, driver):
        self.driver = Ref(driver)
        self.users = []


class Port:
    def __init__(self, net=None):
        self.net = net


class Cell:
    def __init__(self, name, cell_type):
        self.name, self.type = name, cell_type
        self.ports = CellMap()


class Context:
    """The few calls of nextpnr's context that the floorplan script makes."""

    def __init__(self, cells, bels):
        self.cells = cells
        self.bels = bels
        self.regions = {}
        self.constrained = {}

    def createRectangularRegion(self, name, x0, y0, x1, y1):
        self.regions[name] = (x0, y0, x1, y1)

    def constrainCellToRegion(self, cell, region):
        self.constrained[cell] = region

    def getBels(self):
        return range(len(self.bels))

    def getBelLocation(self, bel):
        return Location(*self.bels[bel][1:])

    def getBelType(self, bel):
        return self.bels[bel][0]


def design():
    cells = CellMap()
    for name, cell_type in [
        ("u_core.g_bsg[0].u_bsg.u_ring.ram", "DP16KD"),
        ("u_core.u_lane_even.u_blend.mul", "MULT18X18D"),
        ("u_core.u_lane_odd.u_blend.background_mul", "MULT18X18D"),
        ("u_core.u_lane_even.u_blend.product_reg", "TRELLIS_FF"),
        ("u_core.u_lane_odd.u_blend.mul", "MULT18X18D"),
        ("u_core.u_lane_odd.u_blend.product_reg", "TRELLIS_FF"),
    ]:
        cells[name] = Cell(name, cell_type)
    # the merged background multiplier drives lane 0's registers
    for multiplier, load in [("u_core.u_lane_odd.u_blend.background_mul", "u_core.u_lane_even.u_blend.product_reg"),
                             ("u_core.u_lane_even.u_blend.mul", "u_core.u_lane_even.u_blend.product_reg"),
                             ("u_core.u_lane_odd.u_blend.mul", "u_core.u_lane_odd.u_blend.product_reg")]:
        net = Net(cells[multiplier])
        net.users.append(Ref(cells[load]))
        cells[multiplier].ports["P0"] = Port(net)
    bels = [("DP16KD", 4, 22), ("MULT18X18D", 4, 10), ("MULT18X18D", 8, 10), ("MULT18X18D", 4, 58)]
    return Context(cells, bels)


TABLE = """# test
name,x0,y0,x1,y1,prefix,type
bsg0,0,22,63,46,u_core.g_bsg[0]., DP16KD
blend0,0,10,126,10,u_core.u_lane_even.u_blend.,MULT18X18D
lane1,0,58,126,58,u_core.u_lane_odd.,MULT18X18D
"""


class FloorplanTest(unittest.TestCase):

    def run_script(self, table):
        with tempfile.NamedTemporaryFile("w", suffix=".csv", delete=False) as handle:
            handle.write(table)
        os.environ["FLOORPLAN"] = handle.name
        context = design()
        try:
            with redirect_stdout(io.StringIO()):
                with open(SCRIPT) as script:
                    exec(compile(script.read(), SCRIPT, "exec"), {"ctx": context})
        finally:
            del os.environ["FLOORPLAN"]
            os.unlink(handle.name)
        return context

    def test_blocks_by_type_and_owner(self):
        context = self.run_script(TABLE)
        self.assertEqual(context.constrained["u_core.g_bsg[0].u_bsg.u_ring.ram"], "bsg0")
        self.assertEqual(context.constrained["u_core.u_lane_even.u_blend.mul"], "blend0")
        self.assertEqual(context.constrained["u_core.u_lane_odd.u_blend.background_mul"], "blend0")
        self.assertEqual(context.constrained["u_core.u_lane_odd.u_blend.mul"], "lane1")
        self.assertNotIn("u_core.u_lane_even.u_blend.product_reg", context.constrained)

    def test_region_without_cells_fails(self):
        with self.assertRaisesRegex(RuntimeError, "region bsg1 holds no cell"):
            self.run_script(TABLE + "bsg1,0,70,63,82,u_core.g_bsg[1].,DP16KD\n")

    def test_region_without_sites_fails(self):
        table = TABLE.replace("blend0,0,10,126,10,", "blend0,0,22,126,22,")
        with self.assertRaisesRegex(RuntimeError, "region blend0 holds 2 MULT18X18D on 0 sites"):
            self.run_script(table)


if __name__ == "__main__":
    unittest.main()
