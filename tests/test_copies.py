import io
import json
import os
import shutil
import subprocess
import sys
import tempfile
import unittest
from contextlib import redirect_stdout

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "tools"))

import report_synth  # noqa: E402

DESIGN = os.path.join(ROOT, "tests", "cases", "copy_registers.sv")
SCRIPT = os.path.join(ROOT, "flow", "synth.tcl")
KEEP_LINE = "setattr -set keep 1 w:*_copy %ci1:+\\$dff\\[Q\\]\n"


class CopyCountTest(unittest.TestCase):

    def setUp(self):
        self.folder = tempfile.mkdtemp()

    def tearDown(self):
        shutil.rmtree(self.folder)

    def synthesize(self, top, script=SCRIPT):
        datdir = subprocess.run(["yosys-config", "--datdir"], capture_output=True, text=True,
                                check=True).stdout.strip()
        environment = dict(os.environ, TOP=top, OUTPUT=self.folder, RTL_FILES=DESIGN, SLANG_OPTIONS="",
                           ECP5_CELLS=os.path.join(datdir, "ecp5", "cells_bb.v"))
        subprocess.run(["yosys", "-q", "-c", script], env=environment, check=True, capture_output=True)
        return os.path.join(self.folder, "copies.json"), os.path.join(self.folder, top + ".json")

    def check(self, copies, netlist):
        stat = os.path.join(self.folder, "stat.txt")
        if not os.path.exists(stat):
            with open(stat, "w") as handle:
                handle.write("=== t ===\n\n 1 cells\n 1 TRELLIS_FF\n")
        output = io.StringIO()
        with redirect_stdout(output):
            status = report_synth.main([stat, "--estimates", os.path.join(ROOT, "flow", "unit_estimates.csv"),
                                        "--copies", copies, "--netlist", netlist])
        return status, output.getvalue()

    def test_kept_copies_pass(self):
        status, output = self.check(*self.synthesize("copy_registers"))
        self.assertEqual(status, 0, output)
        self.assertIn("8 bits after proc, 8 in the netlist", output)

    def test_copies_without_keep_are_merged_and_fail(self):
        with open(SCRIPT) as handle:
            text = handle.read()
        self.assertIn(KEEP_LINE, text)
        script = os.path.join(self.folder, "synth_without_keep.tcl")
        with open(script, "w") as handle:
            handle.write(text.replace(KEEP_LINE, ""))
        status, output = self.check(*self.synthesize("copy_registers", script))
        self.assertEqual(status, 1, output)
        self.assertIn("shares a flip-flop", output)
        self.assertIn("8 copy bits after proc, 4 in the netlist", output)

    def test_equal_bits_of_one_copy_fail(self):
        status, output = self.check(*self.synthesize("copy_vector"))
        self.assertEqual(status, 1, output)
        self.assertIn("both_copy: 2 bits after proc, 1 in the netlist", output)

    def test_design_without_copies_fails(self):
        empty = {"modules": {"t": {"attributes": {"top": "1"}, "cells": {}, "netnames": {}}}}
        path = os.path.join(self.folder, "empty.json")
        with open(path, "w") as handle:
            json.dump(empty, handle)
        status, output = self.check(path, path)
        self.assertEqual(status, 1)
        self.assertIn("no copy flip-flop found", output)

    def test_missing_netlist_fails(self):
        status, output = self.check(os.path.join(self.folder, "none.json"), os.path.join(self.folder, "none.json"))
        self.assertEqual(status, 1)
        self.assertIn("cannot read", output)


if __name__ == "__main__":
    unittest.main()
