import pathlib
import subprocess
import sys
import tempfile
import unittest

TOOL = pathlib.Path(__file__).resolve().parent.parent / "tools" / "check_pack.py"

GOOD = """Info: Device utilisation:
Info: \t          TRELLIS_IO:      91/    365    24%
Info: \t             EHXPLLL:       1/      4    25%
Info: \t             CLKDIVF:       4/      4   100%
Info: \t              DP16KD:     172/    208    82%
Info: \t          MULT18X18D:     140/    156    89%
Info: \t          TRELLIS_FF:   53226/  83640    63%
Info: \t        TRELLIS_COMB:   54930/  83640    65%

Info: Program finished normally.
"""


def run(text):
    with tempfile.NamedTemporaryFile("w", suffix=".log", delete=False) as handle:
        handle.write(text)
    return subprocess.run([sys.executable, str(TOOL), handle.name], capture_output=True, text=True)


class CheckPack(unittest.TestCase):
    def test_fits(self):
        self.assertEqual(run(GOOD).returncode, 0)

    def test_over_capacity(self):
        result = run(GOOD.replace("140/    156", "170/    156"))
        self.assertEqual(result.returncode, 1)
        self.assertIn("over capacity", result.stdout)

    def test_missing_section(self):
        self.assertEqual(run("Info: Program finished normally.\n").returncode, 1)

    def test_missing_resource(self):
        text = "\n".join(l for l in GOOD.splitlines() if "MULT18X18D" not in l)
        self.assertEqual(run(text).returncode, 1)

    def test_unparsed_line(self):
        self.assertEqual(run(GOOD.replace("172/    208", "172 of 208")).returncode, 1)


if __name__ == "__main__":
    unittest.main()
