import contextlib
import csv
import io
import json
import os
import shutil
import subprocess
import sys
import tempfile
import time
import unittest
from contextlib import redirect_stdout

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "tools"))

import congestion  # noqa: E402
import draw_placement  # noqa: E402
import report_pnr  # noqa: E402
import report_synth  # noqa: E402
import stamp  # noqa: E402

STAT = """
4. Printing statistics.

=== unit ===

      502 cells
      112   CCU2C
      132   LUT4
        3   DP16KD
        2   MULT18X18D
      258   TRELLIS_FF
"""

LOG = """Info: Max frequency for clock 'clk_core': 90.00 MHz (PASS at 74.25 MHz)
Info: Routing globals...
Info: Routing complete.
Info: Router1 time 1.00s

Info: Critical path report for clock 'clk_core' (posedge -> posedge):
Info: Max frequency for clock 'clk_core': 80.10 MHz (PASS at 74.25 MHz)
Info: Max frequency for clock 'clk_out': 151.00 MHz (PASS at 148.50 MHz)
"""

HOLD = """
Info: 1 Hold/min time violations (showing 10 worst paths):
ERROR: Hold/min time violation for clock 'posedge clk_out':
"""


def step(cell, kind, delay, to=None):
    return {"from": {"cell": cell}, "to": {"cell": to or cell + "_next"}, "type": kind, "delay": delay}


REPORT = {
    "utilization": {cell: {"used": 10, "available": 100} for cell in report_pnr.DEVICE_CELLS},
    "fmax": {"clk_core": {"achieved": 80.1, "constraint": 74.25},
             "clk_out": {"achieved": 151.0, "constraint": 148.5}},
    "critical_paths": [
        {"from": "posedge clk_core", "to": "posedge clk_core",
         "path": [step("a", "clk-to-q", 0.5), step("a", "routing", 2.0)]},
        {"from": "posedge clk_core", "to": "posedge clk_out",
         "path": [step("b", "clk-to-q", 0.5), step("b", "routing", 1.5, "c")]},
    ],
    "detailed_net_timings": [
        {"net": "hold", "driver": "b", "event": "posedge clk_core",
         "endpoints": [{"cell": "c", "event": "posedge clk_out", "delay": [0.4, 1.9], "port": "DI"}]},
    ],
}

# register name: clock, data input, output, source line
REGISTERS = {
    "b": ("clk_core", None, "hold", "rtl/top/dve_core.sv:208.3"),
    "c": ("clk_out", "hold", None, "rtl/out/out_format.sv:50.3"),
    "g_link[1].u_link.fabric.fifo.wr_gray_TRELLIS_FF_Q_3": (
        "g_link[1].u_link.clk_link", None, "g_link[1].u_link.fabric.fifo.wr_gray[3]", "rtl/link/link_fifo.sv:56.3"),
    "g_link[1].u_link.fabric.fifo.write_pointer_sync.meta_TRELLIS_FF_Q_3": (
        "clk_core", "g_link[1].u_link.fabric.fifo.wr_gray[3]", None, "rtl/top/sync_level.sv:12.3"),
    "u_ctrl.u_regs.cfg_layer_TRELLIS_FF_Q_7": ("osc_25m", None, "u_ctrl.u_regs.cfg_layer[7]", "rtl/ctrl/reg_file.sv:184.3"),
    "u_core.u_lane_even.u_blend.fill_sum_TRELLIS_FF_Q": (
        "clk_core", "u_core.u_lane_even.u_blend.fill_product[0][0]", None, "rtl/core/blend_lane.sv:212.7"),
    "u_core.u_lane_even.u_blend.gain_copy_TRELLIS_FF_Q": (
        "clk_core", "u_ctrl.u_regs.cfg_layer[7]", None, "rtl/core/blend_lane.sv:90.3"),
    "g_link[1].u_link.fabric.fifo.read_reset.rst_TRELLIS_FF_Q": (
        "clk_core", None, "g_link[1].u_link.fabric.fifo.rd_rst", "rtl/top/sync_reset.sv:9.3"),
    "g_link[1].u_link.fabric.link_reset_cdc.rst_TRELLIS_FF_Q": (
        "g_link[1].u_link.clk_link", None, "g_link[1].u_link.fabric.rst_link", "rtl/top/sync_reset.sv:9.3"),
    "g_link[1].u_link.fabric.fifo.write_reset.rst_TRELLIS_FF_Q": (
        "g_link[1].u_link.clk_link", "g_link[1].u_link.fabric.fifo.write_reset.arst", None,
        "rtl/top/sync_reset.sv:9.3"),
    "u_lock_sync.chain_TRELLIS_FF_Q": ("osc_25m", "pll_lock", None, "rtl/top/sync_level.sv:11.3"),
    "u_resets.power_up_TRELLIS_FF_Q": ("osc_25m", None, "u_resets.power_up", "rtl/top/dve_resets.sv:30.3"),
    "g_link[1].u_link.fabric.presence_reset.chain_TRELLIS_FF_Q": (
        "g_link[1].u_link.clk_link", ("LSR", "u_resets.power_up"), None, "rtl/top/sync_reset.sv:11.3"),
    "g_link[1].u_link.fabric.presence_TRELLIS_FF_Q": (
        "g_link[1].u_link.clk_link", ("LSR", "u_resets.power_up"), None, "rtl/link/link_rx_fabric.sv:107.3"),
    "u_resets.u_out.chain_TRELLIS_FF_Q": (
        "clk_out", ("LSR", "u_resets.u_out.arst"), None, "rtl/top/sync_reset.sv:11.3"),
}
BASIC = ["b", "c"]
GRAY = BASIC + ["g_link[1].u_link.fabric.fifo.wr_gray_TRELLIS_FF_Q_3",
                "g_link[1].u_link.fabric.fifo.write_pointer_sync.meta_TRELLIS_FF_Q_3"]
STRAY = BASIC + ["u_ctrl.u_regs.cfg_layer_TRELLIS_FF_Q_7", "u_core.u_lane_even.u_blend.gain_copy_TRELLIS_FF_Q"]


def placed_design(names, extra=None):
    nets = {}

    def bit(net):
        return nets.setdefault(net, len(nets) + 2)

    cells = {}
    for name in names:
        clock, data, output, source = REGISTERS[name]
        connections, directions = {"CLK": [bit(clock)]}, {"CLK": "input"}
        if data:
            port, net = data if isinstance(data, tuple) else ("DI", data)
            connections[port], directions[port] = [bit(net)], "input"
        if output:
            connections["Q"], directions["Q"] = [bit(output)], "output"
        cells[name] = {"type": "TRELLIS_FF", "attributes": {"src": source, "NEXTPNR_BEL": "X10/Y20/SLICEA.FF0"},
                       "port_directions": directions, "connections": connections}
    for name, (cell_type, inputs, port, output) in (extra or {}).items():
        connections = {name: [bit(net)] for name, net in inputs.items()}
        connections[port] = [bit(output)]
        directions = {name: "input" for name in inputs}
        directions[port] = "output"
        cells[name] = {"type": cell_type, "attributes": {}, "port_directions": directions, "connections": connections}
    netnames = {net: {"bits": [number]} for net, number in nets.items()}
    return {"modules": {"top": {"attributes": {"top": "1"}, "cells": cells, "netnames": netnames}}}


def gray_net(delay):
    return {"net": "g_link[1].u_link.fabric.fifo.wr_gray[3]",
            "driver": "g_link[1].u_link.fabric.fifo.wr_gray_TRELLIS_FF_Q_3",
            "event": "posedge g_link[1].u_link.clk_link",
            "endpoints": [{"cell": "g_link[1].u_link.fabric.fifo.write_pointer_sync.meta_TRELLIS_FF_Q_3",
                           "event": "posedge clk_core", "delay": [delay - 0.1, delay], "port": "M"}]}


def with_nets(*nets):
    report = json.loads(json.dumps(REPORT))
    report["fmax"]["g_link[1].u_link.clk_link"] = {"achieved": 190.0, "constraint": 148.5}
    report["detailed_net_timings"].extend(nets)
    return report


CTRL_LOG = LOG.replace("Info: Max frequency for clock 'clk_out'",
                       "Info: Max frequency for clock 'osc_25m': 80.00 MHz (PASS at 25.00 MHz)\n"
                       "Info: Max frequency for clock 'clk_out'")

# pll lock into the lock synchronizer and, with power-up, into the output reset
LOCK_CELLS = {"u_clocks.u_pll": ("EHXPLLL", {}, "LOCK", "pll_lock"),
              "u_resets.u_out.arst_LUT4_Z": ("TRELLIS_COMB", {"A": "u_resets.power_up", "C": "pll_lock"}, "F",
                                             "u_resets.u_out.arst")}
LOCK_REGISTERS = BASIC + ["u_lock_sync.chain_TRELLIS_FF_Q", "u_resets.power_up_TRELLIS_FF_Q",
                          "u_resets.u_out.chain_TRELLIS_FF_Q"]
LOCK_DELAYS = """net,driver,driver_port,sink,sink_port,sink_type,delay_ns
pll_lock,u_clocks.u_pll,LOCK,u_lock_sync.chain_TRELLIS_FF_Q,DI,TRELLIS_FF,5.010
pll_lock,u_clocks.u_pll,LOCK,u_resets.u_out.arst_LUT4_Z,C,TRELLIS_COMB,2.004
u_resets.u_out.arst,u_resets.u_out.arst_LUT4_Z,F,u_resets.u_out.chain_TRELLIS_FF_Q,LSR,TRELLIS_FF,0.243
"""


def lock_report(release):
    report = json.loads(json.dumps(REPORT))
    report["fmax"]["osc_25m"] = {"achieved": 80.0, "constraint": 25.0}
    report["detailed_net_timings"].append(
        {"net": "u_resets.u_out.arst", "driver": "u_resets.u_out.arst_LUT4_Z", "port": "F", "event": "posedge osc_25m",
         "endpoints": [{"cell": "u_resets.u_out.chain_TRELLIS_FF_Q", "event": "posedge clk_out",
                        "delay": [release - 0.3, release], "port": "LSR"}]})
    return report


LINK_LOG = LOG.replace("Info: Max frequency for clock 'clk_out'",
                       "Info: Max frequency for clock 'g_link[1].u_link.clk_link': 190.00 MHz (PASS at 148.50 MHz)\n"
                       "Info: Max frequency for clock 'clk_out'")


def power_up_run(test, endpoint, release):
    """Power-up release from the control domain into one register of link 1."""
    net = {"net": "u_resets.power_up", "driver": "u_resets.power_up_TRELLIS_FF_Q", "event": "posedge osc_25m",
           "endpoints": [{"cell": endpoint, "event": "posedge g_link[1].u_link.clk_link",
                          "delay": [release - 0.2, release], "port": "LSR"}]}
    report = with_nets(net)
    report["fmax"]["osc_25m"] = {"achieved": 80.0, "constraint": 25.0}
    log = LINK_LOG.replace("Info: Max frequency for clock 'clk_out'",
                           "Info: Max frequency for clock 'osc_25m': 80.00 MHz (PASS at 25.00 MHz)\n"
                           "Info: Max frequency for clock 'clk_out'")
    return test.pnr_run(report, log, BASIC + ["u_resets.power_up_TRELLIS_FF_Q", endpoint])


def quiet(function, *args):
    output = io.StringIO()
    with redirect_stdout(output):
        status = function(*args)
    return status, output.getvalue()


class FlowToolsTest(unittest.TestCase):

    def setUp(self):
        self.folder = tempfile.mkdtemp()

    def tearDown(self):
        shutil.rmtree(self.folder)

    def write(self, name, text):
        path = os.path.join(self.folder, name)
        with open(path, "w") as handle:
            handle.write(text)
        return path

    def test_stamp_changes_only_with_content(self):
        source = self.write("source.sv", "module a; endmodule\n")
        output = os.path.join(self.folder, "inputs.sha")
        self.assertEqual(stamp.main([output, source, "--", "tool 1"]), 0)
        first = os.stat(output).st_mtime_ns
        time.sleep(0.01)
        os.utime(source)
        self.assertEqual(stamp.main([output, source, "--", "tool 1"]), 0)
        self.assertEqual(os.stat(output).st_mtime_ns, first)
        self.write("source.sv", "module b; endmodule\n")
        self.assertEqual(stamp.main([output, source, "--", "tool 1"]), 0)
        self.assertNotEqual(os.stat(output).st_mtime_ns, first)

    def test_stamp_fails_on_missing_input(self):
        status, _ = quiet(stamp.main, [os.path.join(self.folder, "x.sha"), "/nonexistent.sv", "--"])
        self.assertEqual(status, 1)

    def test_synth_counts(self):
        path = self.write("stat.txt", STAT)
        used = report_synth.resources(report_synth.parse_stat(path))
        self.assertEqual(used, {"lut": 356, "bram": 3, "mult": 2, "ff": 258})

    def test_synth_report_without_cells_fails(self):
        path = self.write("stat.txt", "=== unit ===\n\n   12 wires\n")
        status, output = quiet(report_synth.main, [path, "--estimates", os.path.join(ROOT, "flow/unit_estimates.csv")])
        self.assertEqual(status, 1)
        self.assertIn("no cell count", output)

    def pnr_run(self, report, log, names=BASIC, extra=None):
        run = os.path.join(self.folder, "run")
        os.makedirs(run, exist_ok=True)
        self.write("run/report.json", json.dumps(report))
        self.write("run/nextpnr.log", log)
        self.write("run/placed.json", json.dumps(placed_design(names, extra)))
        return run

    def split_run(self, report, log):
        run = self.pnr_run(report, log)
        self.write("run/place.log", "Info: Max frequency for clock 'clk_core': 76.00 MHz (PASS at 74.25 MHz)\n"
                   "Info: Max frequency for clock 'clk_out': 150.00 MHz (PASS at 148.50 MHz)\n")
        rows = "".join(f"{name},TRELLIS_FF,10,20\n" for name in BASIC)
        self.write("run/placement.csv", "cell,type,x,y\n" + rows)
        return run

    def test_pnr_report_of_a_met_run(self):
        run = self.pnr_run(REPORT, LOG)
        status, output = quiet(report_pnr.main, [run])
        self.assertEqual(status, 0, output)
        self.assertIn("80.10", output)
        self.assertRegex(output, r"synchronous pair +clk_core +clk_out +1 +1.90 +6.73 met")

    def test_pnr_report_fails_on_slow_synchronous_crossing(self):
        slow = json.loads(json.dumps(REPORT))
        slow["critical_paths"][1]["path"].insert(1, step("b", "routing", 5.0))
        status, output = quiet(report_pnr.main, [self.pnr_run(slow, LOG)])
        self.assertEqual(status, 1)
        self.assertIn("bound 6.73 ns FAIL", output)

    def test_pnr_report_fails_on_hold_violation(self):
        log = LOG.replace("Info: Critical path report", HOLD + "Info: Critical path report")
        status, output = quiet(report_pnr.main, [self.pnr_run(REPORT, log)])
        self.assertEqual(status, 1)
        self.assertRegex(output, r"clk_out +151.00 +148.50 +PASS +1 viol")

    def test_pnr_report_fails_without_post_route_timing(self):
        unrouted = LOG.split("Info: Routing complete.")[0]
        status, output = quiet(report_pnr.main, [self.pnr_run(REPORT, unrouted)])
        self.assertEqual(status, 1)
        self.assertIn("no post-route timing section", output)
        self.assertIn("hold is not known", output)

    def test_pnr_report_fails_without_critical_path_report(self):
        cut = LOG.replace("Info: Critical path report for clock 'clk_core' (posedge -> posedge):\n", "")
        status, output = quiet(report_pnr.main, [self.pnr_run(REPORT, cut)])
        self.assertEqual(status, 1)
        self.assertIn("no 'Critical path report for' line", output)

    def test_pnr_report_of_a_placement_that_was_not_routed(self):
        run = os.path.join(self.folder, "run")
        os.makedirs(run)
        self.write("run/place.log", "Info: Max frequency for clock 'clk_core': 65.48 MHz (FAIL at 74.25 MHz)\n")
        self.write("run/routing.txt", "router1: stopped after 90 minutes with 594 arcs left to route\n"
                   "router2: stopped after 60 minutes with 812 overused wires\n")
        status, output = quiet(report_pnr.main, [run])
        self.assertEqual(status, 1)
        self.assertIn("not routed: router1: stopped after 90 minutes with 594 arcs left to route; router2:", output)
        self.assertIn("placement estimate missed: clk_core 65.48 MHz against 74.25", output)

    def test_missed_placement_estimate_is_flagged_and_not_judged(self):
        run = self.split_run(REPORT, LOG)
        self.write("run/place.log", "Warning: Max frequency for clock 'clk_core': 70.00 MHz (FAIL at 74.25 MHz)\n"
                   "Info: Max frequency for clock 'clk_out': 150.00 MHz (PASS at 148.50 MHz)\n")
        status, output = quiet(report_pnr.main, [run])
        self.assertEqual(status, 0, output)
        self.assertIn("placement estimate missed: clk_core 70.00 MHz against 74.25, which does not stop", output)

    def test_seed_summary_needs_the_first_run_and_one_other(self):
        met = self.split_run(REPORT, LOG)
        unrouted = os.path.join(self.folder, "unrouted")
        os.makedirs(unrouted)
        with open(os.path.join(unrouted, "routing.txt"), "w") as handle:
            handle.write("placement stopped after 60 minutes\n")
        status, output = quiet(report_pnr.main, [met, unrouted, "--need", "1"])
        self.assertEqual(status, 1)
        self.assertIn(f"  {met}: met\n", output)
        self.assertIn(f"  {unrouted}: not routed: placement stopped after 60 minutes", output)
        status, output = quiet(report_pnr.main, [met, met, unrouted, "--need", "1"])
        self.assertEqual(status, 0, output)

    def test_use_above_the_unit_estimates_does_not_fail(self):
        estimates = self.write("estimates.csv", "row,count,lut_each,bram_each,mult_each,modules\n"
                               "unit,1,4,1,2,unit\n")
        status, output = quiet(report_pnr.main, [self.pnr_run(REPORT, LOG), "--estimates", estimates])
        self.assertEqual(status, 0, output)
        self.assertIn("LUT4: 6 above the customer's estimate, for information", output)
        self.assertNotIn("budget", output)

    def test_crossing_within_its_bound(self):
        status, output = quiet(report_pnr.main, [self.pnr_run(with_nets(gray_net(1.5)), LINK_LOG, GRAY)])
        self.assertEqual(status, 0, output)
        self.assertRegex(output, r"gray pointer +g_link\[1\]\.u_link\.clk_link +clk_core +1 +1\.50 +6\.73 met")

    def test_crossing_over_its_bound_fails(self):
        status, output = quiet(report_pnr.main, [self.pnr_run(with_nets(gray_net(7.2)), LINK_LOG, GRAY)])
        self.assertEqual(status, 1)
        self.assertIn("gray pointer: link_fifo:g_link[1].u_link.fabric.fifo.wr_gray -> "
                      "sync_level:g_link[1].u_link.fabric.fifo.write_pointer_sync.meta", output)
        self.assertIn("7.20 ns, bound 6.73 ns", output)

    def test_planted_bad_bound_fails(self):
        table = self.write("crossings.csv", "kind,bound,from,to,driver,endpoint\n"
                           "gray pointer,1 ns,link,core,^link_fifo:,^{synchronizer}:.*_pointer_sync\\b\n"
                           "synchronous pair,shorter,core,out,.,.\n")
        run = self.pnr_run(with_nets(gray_net(1.5)), LINK_LOG, GRAY)
        status, output = quiet(report_pnr.main, [run, "--crossings", table])
        self.assertEqual(status, 1)
        self.assertIn("1.50 ns, bound 1.00 ns", output)

    def test_unclassified_crossing_fails(self):
        stray = {"net": "u_ctrl.u_regs.cfg_layer[7]", "driver": "u_ctrl.u_regs.cfg_layer_TRELLIS_FF_Q_7",
                 "event": "posedge osc_25m",
                 "endpoints": [{"cell": "u_core.u_lane_even.u_blend.gain_copy_TRELLIS_FF_Q",
                                "event": "posedge clk_core", "delay": [0.9, 1.0], "port": "DI"}]}
        report = with_nets(stray)
        report["fmax"]["osc_25m"] = {"achieved": 80.0, "constraint": 25.0}
        log = LINK_LOG.replace("Info: Max frequency for clock 'clk_out'",
                               "Info: Max frequency for clock 'osc_25m': 80.00 MHz (PASS at 25.00 MHz)\n"
                               "Info: Max frequency for clock 'clk_out'")
        status, output = quiet(report_pnr.main, [self.pnr_run(report, log, STRAY)])
        self.assertEqual(status, 1)
        self.assertIn("unclassified: reg_file:u_ctrl.u_regs.cfg_layer -> blend_lane:u_core.u_lane_even.u_blend.gain "
                      "(osc_25m -> clk_core) 1.00 ns, no kind", output)

    def test_crossing_from_a_second_clock_of_a_net(self):
        # nextpnr files the whole net under the link clock, so only the netlist shows the core register in it
        names = BASIC + ["g_link[1].u_link.fabric.fifo.read_reset.rst_TRELLIS_FF_Q",
                         "g_link[1].u_link.fabric.link_reset_cdc.rst_TRELLIS_FF_Q",
                         "g_link[1].u_link.fabric.fifo.write_reset.rst_TRELLIS_FF_Q"]
        gate = {"g_link[1].u_link.fabric.fifo.write_reset.arst_LUT4_Z": (
            "TRELLIS_COMB", {"A": "g_link[1].u_link.fabric.fifo.rd_rst", "B": "g_link[1].u_link.fabric.rst_link"},
            "F", "g_link[1].u_link.fabric.fifo.write_reset.arst")}
        endpoint = "g_link[1].u_link.fabric.fifo.write_reset.rst_TRELLIS_FF_Q"
        net = {"net": "g_link[1].u_link.fabric.fifo.write_reset.arst", "port": "F",
               "driver": "g_link[1].u_link.fabric.fifo.write_reset.arst_LUT4_Z",
               "event": "posedge g_link[1].u_link.clk_link",
               "endpoints": [{"cell": endpoint, "event": "posedge g_link[1].u_link.clk_link", "delay": [1.0, 1.2],
                              "port": "LSR"},
                             {"cell": endpoint, "event": "posedge g_link[1].u_link.clk_link", "delay": [2.0, 2.4],
                              "port": "LSR"}]}
        run = self.pnr_run(with_nets(net), LINK_LOG, names, gate)
        status, output = quiet(report_pnr.main, [run])
        self.assertEqual(status, 0, output)
        self.assertRegex(output, r"reset +clk_core +g_link\[1\]\.u_link\.clk_link +1 +2\.40 +13\.47 met")
        with open(os.path.join(run, "crossings.csv")) as handle:
            rows = list(csv.DictReader(handle))
        self.assertEqual(len(rows), 2)
        self.assertEqual(rows[1]["driver_key"], "sync_reset:g_link[1].u_link.fabric.fifo.read_reset.rst")

    def test_multiplier_clock_tied_to_ground_clocks_nothing(self):
        # dsp_mult ties the unused clocks of its MULT18X18D low, and the packer names that net
        names = BASIC + ["u_core.u_lane_even.u_blend.fill_sum_TRELLIS_FF_Q"]
        multiplier = {"u_core.u_lane_even.u_blend.g_fill_product[0].g_channel[0].u_mult.u_mult": (
            "MULT18X18D", {"A0": "hold", "CLK0": "clk_core", "CLK1": "$PACKER_GND_NET", "CLK2": "$PACKER_GND_NET"},
            "P0", "u_core.u_lane_even.u_blend.fill_product[0][0]")}
        status, output = quiet(report_pnr.main, [self.pnr_run(REPORT, LOG, names, multiplier)])
        self.assertEqual(status, 0, output)
        self.assertNotIn("PACKER_GND", output)

    def test_crossing_that_nextpnr_does_not_time_fails(self):
        pll = {"u_clocks.u_pll": ("EHXPLLL", {}, "LOCK", "pll_lock")}
        report = json.loads(json.dumps(REPORT))
        report["fmax"]["osc_25m"] = {"achieved": 80.0, "constraint": 25.0}
        run = self.pnr_run(report, CTRL_LOG, BASIC + ["u_lock_sync.chain_TRELLIS_FF_Q"], pll)
        status, output = quiet(report_pnr.main, [run])
        self.assertEqual(status, 1)
        self.assertIn("level: ?:u_clocks.u_pll -> sync_level:u_lock_sync.chain (<async> -> osc_25m) "
                      "not timed by nextpnr nor in route_delays.csv, bound 40.00 ns", output)

    def test_untimed_crossings_take_the_written_route_delays(self):
        run = self.pnr_run(lock_report(6.2), CTRL_LOG, LOCK_REGISTERS, LOCK_CELLS)
        self.write("run/route_delays.csv", LOCK_DELAYS)
        status, output = quiet(report_pnr.main, [run])
        self.assertEqual(status, 0, output)
        self.assertRegex(output, r"level +<async> +osc_25m +1 +5\.01 +40\.00 met")
        with open(os.path.join(run, "crossings.csv")) as handle:
            rows = {(row["driver"], row["endpoint"]): row for row in csv.DictReader(handle)}

        # lock route, one logic cell and the route of the cell's output
        row = rows[("u_clocks.u_pll", "u_resets.u_out.chain_TRELLIS_FF_Q")]
        self.assertEqual((row["max_ns"], row["delay_from"], row["kind"]), ("2.747", "route_delays.csv", "reset"))
        self.assertEqual(rows[("u_resets.power_up_TRELLIS_FF_Q", "u_resets.u_out.chain_TRELLIS_FF_Q")]["delay_from"],
                         "nextpnr")

    def test_crossing_missing_from_the_written_route_delays_fails(self):
        run = self.pnr_run(lock_report(6.2), CTRL_LOG, LOCK_REGISTERS, LOCK_CELLS)
        self.write("run/route_delays.csv", LOCK_DELAYS.replace("u_resets.u_out.chain_TRELLIS_FF_Q,LSR", "x,LSR"))
        status, output = quiet(report_pnr.main, [run])
        self.assertEqual(status, 1)
        self.assertIn("reset: ?:u_clocks.u_pll -> sync_reset:u_resets.u_out.chain (<async> -> clk_out) "
                      "not timed by nextpnr nor in route_delays.csv", output)
        self.assertRegex(output, r"level +<async> +osc_25m +1 +5\.01 +40\.00 met")

    def test_unreadable_route_delays_fail(self):
        run = self.pnr_run(lock_report(6.2), CTRL_LOG, LOCK_REGISTERS, LOCK_CELLS)
        self.write("run/route_delays.csv", LOCK_DELAYS.replace("5.010", "5,010"))
        status, output = quiet(report_pnr.main, [run])
        self.assertEqual(status, 1)
        self.assertIn("cannot extract: " + os.path.join(run, "route_delays.csv"), output)

    def test_reset_release_within_two_destination_periods(self):
        run = power_up_run(self, "g_link[1].u_link.fabric.presence_reset.chain_TRELLIS_FF_Q", 9.6)
        status, output = quiet(report_pnr.main, [run])
        self.assertEqual(status, 0, output)
        self.assertRegex(output, r"reset +osc_25m +g_link\[1\]\.u_link\.clk_link +1 +9\.60 +13\.47 met")

    def test_reset_release_over_two_destination_periods_fails(self):
        run = power_up_run(self, "g_link[1].u_link.fabric.presence_reset.chain_TRELLIS_FF_Q", 13.6)
        status, output = quiet(report_pnr.main, [run])
        self.assertEqual(status, 1)
        self.assertIn("reset: dve_resets:u_resets.power_up -> sync_reset:g_link[1].u_link.fabric.presence_reset.chain "
                      "(osc_25m -> g_link[1].u_link.clk_link) 13.60 ns, bound 13.47 ns", output)

    def test_power_up_release_without_a_synchronizer_fails(self):
        run = power_up_run(self, "g_link[1].u_link.fabric.presence_TRELLIS_FF_Q", 2.0)
        status, output = quiet(report_pnr.main, [run])
        self.assertEqual(status, 1)
        self.assertIn("unclassified: dve_resets:u_resets.power_up -> link_rx_fabric:g_link[1].u_link.fabric.presence "
                      "(osc_25m -> g_link[1].u_link.clk_link) 2.00 ns, no kind", output)

    def test_crossing_table_of_the_flow(self):
        rules = report_pnr.load_crossing_table()
        self.assertIn("gray pointer", {rule["kind"] for rule in rules})
        self.assertEqual({rule["bound"] for rule in rules if rule["kind"] == "reset"}, {"2 destination"})
        self.assertEqual(report_pnr.register_name("u_core.rst_copy_TRELLIS_FF_Q_2"), "u_core.rst")
        self.assertEqual(report_pnr.register_name("link2_d[7]$tr_io$IOL"), "link2_d[7]")

    def test_split_run_keeps_targets_and_placement(self):
        status, output = quiet(report_pnr.main, [self.split_run(REPORT, LOG)])
        self.assertEqual(status, 0, output)
        self.assertIn("2 placed cells, 0 not on their placed location", output)

    def test_split_run_with_other_targets_fails(self):
        run = self.split_run(REPORT, LOG.replace("(PASS at 148.50 MHz)", "(PASS at 12.00 MHz)"))
        status, output = quiet(report_pnr.main, [run])
        self.assertEqual(status, 1)
        self.assertIn("clk_out is constrained to 12.00 MHz after routing against 148.50 at placement", output)

    def test_split_run_with_a_moved_cell_fails(self):
        run = self.split_run(REPORT, LOG)
        rows = "".join(f"{name},TRELLIS_FF,{11 if name == 'b' else 10},20\n" for name in BASIC)
        self.write("run/placement.csv", "cell,type,x,y\n" + rows)
        status, output = quiet(report_pnr.main, [run])
        self.assertEqual(status, 1)
        self.assertIn("2 placed cells, 1 not on their placed location", output)

    def test_pnr_report_fails_on_missing_section(self):
        broken = dict(REPORT)
        del broken["critical_paths"]
        status, output = quiet(report_pnr.main, [self.pnr_run(broken, LOG)])
        self.assertEqual(status, 1)
        self.assertIn("no 'critical_paths' section", output)

    def test_pnr_report_of_a_failing_clock(self):
        failing = LOG.replace("Info: Max frequency for clock 'clk_out': 151.00 MHz (PASS",
                              "Warning: Max frequency for clock 'clk_out': 141.00 MHz (FAIL")
        status, output = quiet(report_pnr.main, [self.pnr_run(REPORT, failing)])
        self.assertEqual(status, 1)
        self.assertRegex(output, r"clk_out +141.00 +148.50 +FAIL")

    def test_pnr_report_fails_on_unparsable_line(self):
        run = self.pnr_run(REPORT, LOG + "Info: Max frequency for clock 'clk_out': fast\n")
        status, output = quiet(report_pnr.main, [run])
        self.assertEqual(status, 1)
        self.assertIn("cannot parse", output)

    def test_placement_picture(self):
        placement = self.write("placement.csv", "cell,type,x,y\nu_core.g_bsg[2].x,TRELLIS_COMB,60,40\n")
        picture = os.path.join(self.folder, "placement.png")
        status, output = quiet(draw_placement.main, [placement, picture])
        self.assertEqual(status, 0, output)
        with open(picture, "rb") as handle:
            self.assertEqual(handle.read(8), b"\x89PNG\r\n\x1a\n")

    def test_placement_outside_the_device_fails(self):
        placement = self.write("placement.csv", "cell,type,x,y\na,TRELLIS_FF,400,2\n")
        status, output = quiet(draw_placement.main, [placement, os.path.join(self.folder, "p.png")])
        self.assertEqual(status, 1)
        self.assertIn("outside the device", output)

    def congestion_run(self, map_text):
        self.write("placement.csv", "cell,type,x,y\nu_core.u_lane_even.u_blend.a,TRELLIS_COMB,1,1\n"
                   "u_ctrl.b,TRELLIS_FF,2,2\nu_core.g_bsg[1].c,TRELLIS_COMB,0,0\n")
        self.write("heat_congestion_by_coordinate_3.csv", "0,0,0,\n0,0,0,\n0,0,0,\n")
        self.write("heat_congestion_by_coordinate_4.csv", map_text)
        return quiet(congestion.main, [self.folder, "--bin", "2"])

    def test_congestion_by_area_and_unit(self):
        status, output = self.congestion_run("0,0,0,\n0,6,0,\n0,0,0,\n")
        self.assertEqual(status, 0, output)
        self.assertIn("iteration 4, map total 6", output)
        self.assertIn("y  0     6     0", output)
        self.assertIn("y  2     0     0", output)
        self.assertIn("u_core.u_lane_even.u_blend        33.3%", output)

    def test_congestion_fails_on_a_bad_map(self):
        error = io.StringIO()
        with contextlib.redirect_stderr(error):
            status, _ = self.congestion_run("0,0,0,\n0,x,0,\n")
        self.assertEqual(status, 1)
        self.assertIn("not a row of counts", error.getvalue())

    def test_congestion_fails_without_maps(self):
        self.write("placement.csv", "cell,type,x,y\na,TRELLIS_FF,1,1\n")
        error = io.StringIO()
        with contextlib.redirect_stderr(error):
            status, _ = quiet(congestion.main, [self.folder])
        self.assertEqual(status, 1)
        self.assertIn("no congestion maps", error.getvalue())


# a stand-in for nextpnr-ecp5 that writes what flow/pnr.sh reads: the
# placement with a missed estimate, then a routing run that completes or, with
# STAND_IN_ROUTE=stall, one that runs on until it is stopped
STAND_IN = """#!/usr/bin/env python3
import os, sys, time
args = sys.argv[1:]
def value(option):
    return args[args.index(option) + 1] if option in args else None
if "--run" in args:
    with open(os.environ["ESTIMATE_PATHS_OUT"], "w") as handle:
        handle.write("clock clk_core: slowest path 14.40 ns\\n")
elif "--no-route" in args:
    with open(value("--log"), "w") as handle:
        handle.write("Warning: Max frequency for clock 'clk_core': 69.66 MHz (FAIL at 74.25 MHz)\\n"
                     "Info: Max frequency for clock 'clk_out': 153.89 MHz (PASS at 148.50 MHz)\\n")
    with open(value("--write"), "w") as handle:
        handle.write('{\\n  "settings": {\\n    "router": "router2",\\n    "seed": "1"\\n  }\\n}\\n')
else:
    router = "router1" if '"router": "router1",' in open(value("--json")).read() else "router2"
    log = open(value("--log"), "w")
    if os.environ.get("STAND_IN_ROUTE") == "stall":
        for iteration in range(1, 1000):
            if router == "router1":
                log.write(f"Info:    {iteration * 1000:6d} |    100     200 |   10    20 |       594|       3.00    10.00|\\n")
            else:
                log.write(f"Info:     iter={iteration} wires=260000 overused=812 overuse=900 tmgfail=0 archfail=NA\\n")
            log.flush()
            time.sleep(0.5)
    log.write("Info: Routing complete.\\n")
    log.close()
    open(value("--textcfg"), "w").close()
"""


class PnrScriptTest(unittest.TestCase):
    """flow/pnr.sh with a stand-in nextpnr, so that its steps run in seconds."""

    def setUp(self):
        self.folder = tempfile.mkdtemp()
        tools = os.path.join(self.folder, "bin")
        os.makedirs(tools)
        path = os.path.join(tools, "nextpnr-ecp5")
        with open(path, "w") as handle:
            handle.write(STAND_IN)
        os.chmod(path, 0o755)
        self.environment = dict(os.environ, PATH=tools + os.pathsep + os.environ["PATH"])
        self.netlist = os.path.join(self.folder, "netlist.json")
        with open(self.netlist, "w") as handle:
            handle.write("{}\n")
        self.run_folder = os.path.join(self.folder, "run")

    def tearDown(self):
        shutil.rmtree(self.folder)

    def pnr(self, **settings):
        return subprocess.run(["bash", "flow/pnr.sh", self.netlist, self.run_folder, "1"], cwd=ROOT,
                              env=dict(self.environment, **settings), capture_output=True, text=True, timeout=120)

    def read(self, name):
        with open(os.path.join(self.run_folder, name)) as handle:
            return handle.read()

    def test_placement_whose_estimate_misses_is_routed(self):
        result = self.pnr()
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        self.assertIn("placement estimate misses a clock, routed all the same", result.stdout)
        self.assertEqual(self.read("routing.txt"), "router1: routed, nextpnr exit 0\n")
        self.assertIn("slowest path", self.read("estimate_paths.txt"))
        self.assertIn('FREQUENCY NET "clk_core" 74.25 MHZ;', self.read("clocks.lpf"))
        self.assertTrue(os.path.exists(os.path.join(self.run_folder, "dve_top.config")))

    def test_routing_that_does_not_finish_fails_with_its_reason(self):
        result = self.pnr(STAND_IN_ROUTE="stall", ROUTER1_MINUTES="0", ROUTER2_MINUTES="0")
        self.assertNotEqual(result.returncode, 0)
        self.assertEqual(self.read("routing.txt"),
                         "router1: stopped after 0 minutes with 594 arcs left to route\n"
                         "router2: stopped after 0 minutes with 812 overused wires\n")
        self.assertFalse(os.path.exists(os.path.join(self.run_folder, "dve_top.config")))
        status, output = quiet(report_pnr.main, [self.run_folder])
        self.assertEqual(status, 1)
        self.assertIn("not routed: router1: stopped after 0 minutes with 594 arcs left to route", output)


class RouteDelaysRunTest(unittest.TestCase):
    """The post-route script on a small routed design whose pll lock nextpnr does not time."""

    @classmethod
    def setUpClass(cls):
        cls.folder = tempfile.mkdtemp()
        cls.routed = os.path.join(cls.folder, "run")
        os.makedirs(cls.routed)
        datdir = subprocess.run(["yosys-config", "--datdir"], capture_output=True, text=True,
                                check=True).stdout.strip()
        sources = [os.path.join(datdir, "ecp5", "cells_bb.v"), os.path.join(ROOT, "tests", "cases", "lock_crossing.sv")]
        for name in ("dve_clocks", "sync_level", "sync_reset"):
            sources.append(os.path.join(ROOT, "rtl", "top", name + ".sv"))
        netlist = os.path.join(cls.folder, "lock_crossing.json")
        subprocess.run(["yosys", "-q", "-p", f"read_slang -D SYNTHESIS -v {' '.join(sources)} --top lock_crossing; "
                        f"synth_ecp5 -top lock_crossing -nowidelut -json {netlist}"], check=True, capture_output=True)
        environment = dict(os.environ, ROUTE_DELAYS_CSV=os.path.join(cls.routed, "route_delays.csv"))
        subprocess.run(["nextpnr-ecp5", "--85k", "--package", "CABGA381", "--speed", "8", "--json", netlist,
                        "--lpf", os.path.join(ROOT, "tests", "cases", "lock_crossing.lpf"),
                        "--report", os.path.join(cls.routed, "report.json"), "--detailed-timing-report",
                        "--post-route", os.path.join(ROOT, "flow", "route_delays.py"),
                        "--write", os.path.join(cls.routed, "placed.json"),
                        "--log", os.path.join(cls.routed, "nextpnr.log"), "--quiet"],
                       check=True, capture_output=True, env=environment, cwd=cls.folder)

        # the flow's table has no kind for the pins of the small design
        with open(report_pnr.CROSSINGS) as handle:
            table = handle.read()
        cls.table = os.path.join(cls.folder, "crossings.csv")
        with open(cls.table, "w") as handle:
            handle.write(table + "pin,40 ns,ctrl|core|out,pin,.,^pin:\n")

    @classmethod
    def tearDownClass(cls):
        shutil.rmtree(cls.folder)

    def delays(self):
        with open(os.path.join(self.routed, "route_delays.csv"), newline="") as handle:
            return list(csv.DictReader(handle))

    def test_lock_routes_are_written(self):
        lock = [row for row in self.delays() if row["driver"] == "u_clocks.u_pll"]
        self.assertEqual({row["driver_port"] for row in lock}, {"LOCK"})
        self.assertEqual({row["sink_type"] for row in lock}, {"TRELLIS_FF", "TRELLIS_COMB"})
        self.assertTrue(all(float(row["delay_ns"]) > 0 for row in lock))

        # and on through the gate in front of the reset synchronizer
        gates = {row["sink"] for row in lock if row["sink_type"] == "TRELLIS_COMB"}
        after = [row for row in self.delays() if row["driver"] in gates]
        self.assertEqual({row["sink_port"] for row in after}, {"LSR"})

    def test_report_takes_the_lock_crossings_from_the_written_delays(self):
        status, output = quiet(report_pnr.main, [self.routed, "--crossings", self.table])
        self.assertEqual(status, 0, output)
        with open(os.path.join(self.routed, "crossings.csv")) as handle:
            lock = [row for row in csv.DictReader(handle) if row["driver"] == "u_clocks.u_pll"]
        self.assertEqual({row["kind"] for row in lock}, {"level", "reset"})
        self.assertEqual({row["delay_from"] for row in lock}, {"route_delays.csv"})

    def test_report_without_the_written_delays_fails(self):
        run = os.path.join(self.folder, "unwritten")
        shutil.copytree(self.routed, run)
        os.remove(os.path.join(run, "route_delays.csv"))
        status, output = quiet(report_pnr.main, [run, "--crossings", self.table])
        self.assertEqual(status, 1)
        self.assertIn("not timed by nextpnr nor in route_delays.csv", output)


if __name__ == "__main__":
    unittest.main()
