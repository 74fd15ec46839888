import io
import json
import os
import sys
import tempfile
import unittest
from contextlib import redirect_stdout

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "tools"))

import check_pins  # noqa: E402

# top-level ports of the interface chapter, an LVDS pair counted as one port
PORTS = [("link0_d", "input", 8), ("link1_d", "input", 8), ("link2_d", "input", 8),
         ("link3_d", "input", 8), ("link0_clk", "input", 1), ("link1_clk", "input", 1),
         ("link2_clk", "input", 1), ("link3_clk", "input", 1), ("genlock_clk", "input", 1),
         ("ref_h", "input", 1), ("ref_v", "input", 1), ("ref_f", "input", 1),
         ("osc_25m", "input", 1), ("reset_n", "input", 1), ("spi_sck", "input", 1),
         ("spi_mosi", "input", 1), ("spi_cs_n", "input", 1), ("spi_miso", "output", 1),
         ("status", "output", 3), ("fill_d", "output", 20), ("fill_clk", "output", 1),
         ("key_d", "output", 20), ("key_clk", "output", 1)]

BAD_LPF_FAULTS = [
    "link1_d[3]: LVDS on J1 (PIO B), not the true pin of a pair",
    "link2_clk: forwarded clock on H18 (no clock function), not a PCLKT pin of bank 2",
    "fill_d[5]: fill bus belongs in bank 1 as LVCMOS33",
    "key_d[2]: LVCMOS25 needs 2.5 V but bank 0 runs at 3.3 V",
    "status[1]: pin D6 already used by spi_miso",
    "ref_h: top-level port has no pin",
    "genlock_clk: genlock clock on D17 (URC_GPLL0C_IN), not URC_GPLL0T_IN as LVCMOS25",
    "link0_d[7]: link 0 belongs in bank 7, pin N3 is in bank 6",
    "status[2]: pin Y19 is not bonded in CABGA381",
    "ref_f: pin M20 already used by link3_d[0]",
    "osc_25m: FREQUENCY PORT must be 25.0 MHz",
]


def interface_ports():
    ports = {}
    bit = 2
    for name, direction, width in PORTS:
        ports[name] = {"direction": direction, "bits": list(range(bit, bit + width))}
        bit += width
    return {"modules": {"dve_top": {"ports": ports}}}


def run_check(lpf, ports_json):
    output = io.StringIO()
    with redirect_stdout(output):
        status = check_pins.main([lpf, "--ports", ports_json])
    return status, output.getvalue()


class CheckPinsTest(unittest.TestCase):

    def setUp(self):
        handle, self.ports = tempfile.mkstemp(suffix=".json")
        with os.fdopen(handle, "w") as stream:
            json.dump(interface_ports(), stream)

    def tearDown(self):
        os.unlink(self.ports)

    def test_project_lpf_meets_the_plan(self):
        status, output = run_check(os.path.join(ROOT, "constraints/dve.lpf"), self.ports)
        self.assertEqual(status, 0, output)
        self.assertIn("127 pins", output)

    def test_bad_lpf_reports_every_fault(self):
        status, output = run_check(os.path.join(ROOT, "tests/cases/bad_pins.lpf"), self.ports)
        self.assertEqual(status, 1)
        for fault in BAD_LPF_FAULTS:
            self.assertIn(fault, output)

    def test_missing_database_fails(self):
        output = io.StringIO()
        with redirect_stdout(output):
            status = check_pins.main([os.path.join(ROOT, "constraints/dve.lpf"), "--ports", self.ports,
                                      "--db", "/nonexistent/iodb.json"])
        self.assertEqual(status, 1)
        self.assertIn("FAIL", output.getvalue())

    def test_unparsable_line_fails(self):
        with tempfile.NamedTemporaryFile("w", suffix=".lpf", delete=False) as stream:
            stream.write('LOCATE COMP "ref_h" "E16";\n')
        try:
            status, output = run_check(stream.name, self.ports)
        finally:
            os.unlink(stream.name)
        self.assertEqual(status, 1)
        self.assertIn("cannot parse", output)

    def test_rtl_ports_match_the_interface(self):
        if not os.environ.get("PORTS_JSON"):
            self.fail("PORTS_JSON must name the Yosys JSON of the RTL top level")
        rtl = check_pins.load_ports(os.environ["PORTS_JSON"], "dve_top")
        expected = check_pins.load_ports(self.ports, "dve_top")
        self.assertEqual(rtl, expected)


if __name__ == "__main__":
    unittest.main()
