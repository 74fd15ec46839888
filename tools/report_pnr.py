#!/usr/bin/env python3
"""Figures of a nextpnr run: utilization, every clock with hold, worst paths and clock crossings."""

import argparse
import csv
import json
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CROSSINGS = os.path.join(ROOT, "flow", "crossings.csv")
ROLES = os.path.join(ROOT, "flow", "crossing_roles.csv")
ROUTE_DELAYS = "route_delays.csv"

# Every logic cell on a path that nextpnr does not time is charged the slowest
# input to output delay of a slice at the -8 grade (A0 to F1 in carry mode),
# because the routing run's script can read route delays but no cell delays.
LOGIC_CELL_NS = 0.5

DEVICE_CELLS = {"TRELLIS_COMB": "LUT4", "TRELLIS_FF": "FF", "DP16KD": "DP16KD", "MULT18X18D": "MULT18X18D"}
ESTIMATE_KEYS = {"TRELLIS_COMB": "lut_each", "DP16KD": "bram_each", "MULT18X18D": "mult_each"}

FMAX_LINE = re.compile(r"(?:Info|Warning|ERROR): Max frequency for clock\s+'(.+)': ([\d.]+) MHz \((PASS|FAIL) at ([\d.]+) MHz\)")
HOLD_LINE = re.compile(r"Hold/min time violation for (?:clock|path) '(?:posedge |negedge )?([^']+)'")
HOLD_COUNT = re.compile(r"(\d+) Hold/min time violations")
MISSING_NET = re.compile(r"Warning: .*(?:does not exist|not found).*")
ROUTED = "Info: Routing complete."

# clock nets of the constraints by group, as the crossing table names them
CLOCK_GROUPS = [
    (re.compile(r"u_link\.clk_link$"), "link"),
    (re.compile(r"clk_core$"), "core"),
    (re.compile(r"clk_out$"), "out"),
    (re.compile(r"osc_25m"), "ctrl"),
    (re.compile(r"^<async>$"), "pin"),
]

class ReportError(Exception):
    pass


def load_estimates(path):
    totals = {key: 0 for key in ESTIMATE_KEYS}
    with open(path) as handle:
        for row in csv.DictReader(handle):
            for cell, column in ESTIMATE_KEYS.items():
                totals[cell] += int(row["count"]) * int(row[column])
    return totals


def read_run(folder):
    report_path = os.path.join(folder, "report.json")
    log_path = os.path.join(folder, "nextpnr.log")
    outcome_path = os.path.join(folder, "routing.txt")
    if not os.path.exists(report_path):
        outcome = "no report.json and no routing.txt"
        if os.path.exists(outcome_path):
            with open(outcome_path) as handle:
                outcome = "; ".join(line.strip() for line in handle if line.strip()) or "routing.txt is empty"
        raise ReportError(f"not routed: {outcome}")
    try:
        with open(log_path) as handle:
            log = handle.read()
    except OSError as error:
        raise ReportError(f"cannot read {log_path}: {error}")
    try:
        with open(report_path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        raise ReportError(f"cannot read {report_path}: {error}")
    for section in ("utilization", "fmax", "critical_paths"):
        if section not in report:
            raise ReportError(f"{report_path}: no '{section}' section")
    return report, log


def routed_section(log):
    """The timing analysis after routing, which holds every hold violation that nextpnr reports."""
    if ROUTED not in log:
        raise ReportError("log has no post-route timing section ('Routing complete.' missing), so hold is not known")
    section = log[log.rindex(ROUTED):]
    for needed in ("Critical path report for", "Max frequency for clock"):
        if needed not in section:
            raise ReportError(f"post-route timing section has no '{needed}' line, so hold is not known")
    return section


def fmax_lines(text, where):
    lines = [line for line in text.splitlines() if "Max frequency for clock" in line]
    if not lines:
        raise ReportError(f"{where} holds no 'Max frequency for clock' line")
    result = {}
    for line in lines:
        match = FMAX_LINE.search(line)
        if not match:
            raise ReportError(f"cannot parse: {line.strip()}")
        result[match.group(1)] = (float(match.group(2)), match.group(3), float(match.group(4)))
    return result


def placement_estimate(log):
    """Max frequency lines that the placer writes before any routing."""
    end = log.find("Info: Routing globals")
    return fmax_lines(log if end < 0 else log[:end], "placement log")


def hold_violations(section):
    counts = {}
    for match in HOLD_LINE.finditer(section):
        counts[match.group(1)] = counts.get(match.group(1), 0) + 1
    total = sum(int(match.group(1)) for match in HOLD_COUNT.finditer(section))
    if sum(counts.values()) > total or (total and not counts):
        raise ReportError(f"hold report counts {total} violations but shows {sum(counts.values())}")
    return counts, total


def path_summary(path):
    steps = path.get("path")
    if not steps:
        raise ReportError(f"critical path from '{path.get('from')}' has no steps")
    total = sum(step["delay"] for step in steps)
    routed = sum(step["delay"] for step in steps if step["type"] == "routing")
    return total, routed, steps[0]["from"]["cell"], steps[-1]["to"]["cell"]


def crossing_nets(report, design):
    """Every endpoint reached from another clock, with the launching clocks found in the netlist.

    nextpnr's report gives one launching clock for a whole net and lists an endpoint once for each clock that
    reaches it, so a net with paths from two clocks is shown under one of them. The launching clocks are therefore
    traced through the combinational cells of the design, and an endpoint that several clocks reach is given the
    longest of its delays for each."""
    if "detailed_net_timings" not in report:
        raise ReportError("no 'detailed_net_timings' section, run nextpnr with --detailed-timing-report")
    clocks = {design.domain(clock): clock for clock in report["fmax"]}
    rows = []
    for net in report["detailed_net_timings"]:
        launches = design.launches(net["driver"], net.get("port", ""))
        launches.setdefault(design.domain(clock_name(net["event"])), net["driver"])
        endpoints = {}
        for endpoint in net["endpoints"]:
            key = (endpoint["cell"], endpoint.get("port", ""), clock_name(endpoint["event"]))
            low, high = endpoint["delay"]
            known = endpoints.get(key, (low, high))
            endpoints[key] = (min(known[0], low), max(known[1], high))
        for (cell, port, target), (low, high) in endpoints.items():
            for domain, launcher in sorted(launches.items(), key=lambda item: str(item[0])):
                if domain == design.domain(target):
                    continue
                source = clocks.get(domain) or design.clock_name(domain)
                timed = not design.untimed(launcher)
                rows.append(dict(source=source, target=target, net=net["net"], driver=launcher,
                                 via=net["driver"], endpoint=cell, port=port, min_ns=round(low, 3) if timed else "",
                                 max_ns=round(high, 3) if timed else "", delay_from="nextpnr" if timed else ""))
    listed = {(row["endpoint"], design.domain(row["source"])) for row in rows}
    for cell, port, target, domain, launcher in design.register_crossings():
        if (cell, domain) in listed:
            continue
        listed.add((cell, domain))
        rows.append(dict(source=clocks.get(domain) or design.clock_name(domain),
                         target=clocks.get(target) or design.clock_name(target), net="", driver=launcher, via="",
                         endpoint=cell, port=port, min_ns="", max_ns="", delay_from=""))
    return rows


def load_route_delays(path):
    """Routed delays of the nets that nextpnr does not time, by driving cell, or None without the file."""
    if not os.path.exists(path):
        return None
    arcs = {}
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        needed = {"driver", "sink", "sink_port", "sink_type", "delay_ns"}
        if not needed <= set(reader.fieldnames or []):
            raise ReportError(f"{path}: header lacks {', '.join(sorted(needed - set(reader.fieldnames or [])))}")
        for number, row in enumerate(reader, 2):
            if None in row or None in row.values():
                raise ReportError(f"{path}:{number}: {len(reader.fieldnames)} fields expected")
            try:
                delay = float(row["delay_ns"])
            except (TypeError, ValueError):
                raise ReportError(f"{path}:{number}: delay '{row['delay_ns']}' is not a number")
            arcs.setdefault(row["driver"], []).append((row["sink"], row["sink_port"], row["sink_type"], delay))
    return arcs


def written_delay(arcs, launcher, endpoint, port, depth=0):
    """Shortest and longest path from an output that no clock times to one register input, or None."""
    if depth > 2000:
        raise ReportError(f"path of more than 2000 cells from {launcher} in {ROUTE_DELAYS}")
    found = []
    for sink, sink_port, sink_type, delay in arcs.get(launcher, []):
        if sink == endpoint and sink_port == port:
            found.append((delay, delay))
        elif sink_type == "TRELLIS_COMB":
            rest = written_delay(arcs, sink, endpoint, port, depth + 1)
            if rest is not None:
                found.append((delay + LOGIC_CELL_NS + rest[0], delay + LOGIC_CELL_NS + rest[1]))
    if not found:
        return None
    return min(low for low, _ in found), max(high for _, high in found)


def add_written_delays(nets, arcs):
    for net in nets:
        if net["max_ns"] != "" or arcs is None:
            continue
        delay = written_delay(arcs, net["driver"], net["endpoint"], net["port"])
        if delay is not None:
            net["min_ns"], net["max_ns"] = round(delay[0], 3), round(delay[1], 3)
            net["delay_from"] = ROUTE_DELAYS


class Design:
    """Cells of the placed design, or of the synthesized netlist, for modules and launching clocks."""

    CLOCK_PORTS = re.compile(r"^(CLK[AB0-3]?|WCK|SCLK|ECLK)$")
    REGISTER_INPUTS = ("DI", "M", "LSR", "CE")
    WRITE_PORTS = re.compile(r"^(WRE|WAD\d*|WD\d*|DI\d*)$")
    COMBINATIONAL = {"TRELLIS_COMB", "TRELLIS_RAMW", "LUT4", "CCU2C", "PFUMX", "L6MUX21", "MULT18X18D", "TRELLIS_DPR16X4"}

    def __init__(self, path):
        try:
            with open(path) as handle:
                netlist = json.load(handle)
        except (OSError, ValueError) as error:
            raise ReportError(f"cannot read netlist {path}: {error}")
        modules = netlist.get("modules", {})
        top = next((module for module in modules.values() if "top" in module.get("attributes", {})), None)
        if top is None and len(modules) == 1:
            top = next(iter(modules.values()))
        if top is None or not top.get("cells"):
            raise ReportError(f"netlist {path} has no top module with cells")
        self.cells = top["cells"]
        self.bits = {}
        self.names = {}
        for name, net in top.get("netnames", {}).items():
            for bit in net["bits"]:
                self.bits.setdefault(name, bit)
                if name.startswith("$glbnet$") or bit not in self.names:
                    self.names[bit] = name
        self.inputs = {bit for port in top.get("ports", {}).values() if port["direction"] == "input"
                       for bit in port["bits"]}
        self.drivers = {}
        for name, cell in self.cells.items():
            for port, bits in cell.get("connections", {}).items():
                if cell.get("port_directions", {}).get(port) == "output":
                    for bit in bits:
                        self.drivers[bit] = (name, port)
        self.memo = {}

    def module(self, cell):
        source = self.cells.get(cell, {}).get("attributes", {}).get("src", "")
        found = sorted({match.group(1) for match in re.finditer(r"(?:^|[|/])rtl/(?:[\w/]*/)?(\w+)\.sv:", source)})
        return "+".join(found) if found else "?"

    def domain(self, clock):
        if clock == "<async>":
            return clock
        bit = self.bits.get(clock, self.bits.get(plain(clock)))
        return bit if bit is not None else clock

    def clock_name(self, domain):
        return self.names.get(domain, domain) if not isinstance(domain, str) else domain

    def launches(self, cell, port):
        """Launching clock of every register that reaches this output, with one of those registers."""
        connections = self.cells.get(cell, {}).get("connections", {})
        bits = connections.get(port) or [bit for name, bits in connections.items()
                                         if self.cells[cell]["port_directions"].get(name) == "output" for bit in bits]
        found = {}
        for bit in bits:
            for domain, launcher in self.trace(bit, 0).items():
                found.setdefault(domain, launcher)
        return found

    def untimed(self, cell):
        """An output that no clock times and that is not a pin, which nextpnr leaves out of its analysis."""
        item = self.cells.get(cell)
        if item is None or item["type"] in ("TRELLIS_IO", "TRELLIS_FF") or item["type"] in self.COMBINATIONAL:
            return False
        return not any(self.CLOCK_PORTS.match(port) and bits for port, bits in item.get("connections", {}).items()
                       if item.get("port_directions", {}).get(port) == "input")

    def register_crossings(self):
        """Every fabric register input that a register of another clock reaches, found in the netlist alone."""
        for name, cell in self.cells.items():
            if cell["type"] != "TRELLIS_FF" or not cell["connections"].get("CLK"):
                continue
            clock = cell["connections"]["CLK"][0]
            for port in self.REGISTER_INPUTS:
                for bit in cell["connections"].get(port, []):
                    for domain, launcher in self.trace(bit, 0).items():
                        if domain != clock:
                            yield name, port, clock, domain, launcher

    @staticmethod
    def clocks_output(cell, clock, output):
        """Block RAM ports have their own clocks, and both output ports follow the read clock at 36 bits."""
        if cell["type"] != "DP16KD" or not output.startswith("DO"):
            return True
        width = str(cell.get("parameters", {}).get("DATA_WIDTH_A", "0"))
        wide = int(width, 2) == 36 if set(width) <= {"0", "1"} and len(width) > 8 else width == "36"
        return clock == "CLKB" if wide else clock == "CLK" + output[2]

    def constant(self, bit):
        return not isinstance(bit, int) or self.names.get(bit, "").startswith(("$PACKER_GND", "$PACKER_VCC"))

    def trace(self, bit, depth):
        if not isinstance(bit, int):
            return {}
        if bit in self.memo:
            return self.memo[bit]
        if depth > 2000:
            raise ReportError("combinational path of more than 2000 cells in the netlist")
        self.memo[bit] = {}
        found = {}
        if bit in self.drivers:
            name, output = self.drivers[bit]
            cell = self.cells[name]
            # a clock port tied to a constant, as on a multiplier's unused clocks, clocks nothing
            inputs = {port: bits for port, bits in cell.get("connections", {}).items()
                      if cell.get("port_directions", {}).get(port) == "input" and bits
                      and not (self.CLOCK_PORTS.match(port) and self.constant(bits[0]))}
            clocks = [port for port in inputs if self.CLOCK_PORTS.match(port)]

            # gearing outputs are in the domain of the divided clock, not of the edge clock
            if "ECLK" in clocks and len(clocks) > 1:
                clocks.remove("ECLK")
            for port in clocks:
                if self.clocks_output(cell, port, output):
                    found.setdefault(inputs[port][0], name)
            if cell["type"] in self.COMBINATIONAL:
                for port, bits in inputs.items():
                    if port in clocks or self.WRITE_PORTS.match(port):
                        continue
                    for source in bits:
                        for domain, launcher in self.trace(source, depth + 1).items():
                            found.setdefault(domain, launcher)

            # pins, and outputs that no clock times, such as the lock of the PLL
            elif cell["type"] == "TRELLIS_IO" or not clocks:
                found["<async>"] = name
        elif bit in self.inputs:
            found["<async>"] = self.names.get(bit, str(bit)) + "$tr_io"
        self.memo[bit] = found
        return found


def plain(clock):
    return clock.replace("$glbnet$", "").replace("$TRELLIS_IO_IN", "")


def clock_name(event):
    return re.sub(r"^(posedge|negedge) ", "", event)


def clock_group(clock):
    for pattern, group in CLOCK_GROUPS:
        if pattern.search(clock):
            return group
    raise ReportError(f"clock {clock} belongs to no clock group of the crossing table")


# crossing table

def load_crossing_table(table_path=CROSSINGS, roles_path=ROLES):
    roles = {}
    with open(roles_path) as handle:
        for row in csv.DictReader(handle):
            roles[row["role"]] = "(?:" + "|".join(row["modules"].split()) + ")"
    rules, bounds = [], {}
    with open(table_path) as handle:
        for number, row in enumerate(csv.DictReader(handle), 2):
            where = f"{table_path}:{number}"
            try:
                patterns = [re.compile(row[column].format(**roles)) for column in ("driver", "endpoint")]
            except (KeyError, IndexError, re.error) as error:
                raise ReportError(f"{where}: bad pattern: {error}")
            kind = row["kind"]
            if bounds.setdefault(kind, row["bound"]) != row["bound"]:
                raise ReportError(f"{where}: kind '{kind}' has bound '{row['bound']}' here and "
                                  f"'{bounds[kind]}' above")
            parse_bound(row["bound"], where)
            rules.append(dict(kind=kind, bound=row["bound"], sources=set(row["from"].split("|")),
                              targets=set(row["to"].split("|")), driver=patterns[0], endpoint=patterns[1]))
    if not rules:
        raise ReportError(f"{table_path}: no rows")
    return rules


def parse_bound(text, where):
    match = re.fullmatch(r"(?:([\d.]+) (destination|source)|shorter|([\d.]+) ns)", text.strip())
    if not match:
        raise ReportError(f"{where}: bound '{text}' is none of 'N destination', 'N source', 'shorter', 'X ns'")
    return match


def bound_ns(text, source_period, target_period):
    match = parse_bound(text, "bound")
    if match.group(3):
        return float(match.group(3))
    periods = {"source": source_period, "destination": target_period}
    needed = list(periods.values()) if text == "shorter" else [periods[match.group(2)]]
    if None in needed:
        raise ReportError(f"bound '{text}' needs the period of a clock that has none (a pin)")
    if text == "shorter":
        return min(needed)
    return float(match.group(1)) * needed[0]


def register_name(cell):
    if "$tr_io" in cell:
        return cell.split("$tr_io")[0]
    if cell.startswith("$"):
        return cell
    name = re.split(r"_(?:TRELLIS_|LUT4|CCU2C|DPRAM|DP16KD|MULT18X18D|PFUMX|L6MUX)|\$", cell, maxsplit=1)[0]

    # a deliberate copy of a register is judged as the register itself
    return re.sub(r"_copy(?=$|[\[.])", "", name)


def cell_key(cell, design):
    if "$tr_io" in cell:
        return f"pin:{register_name(cell)}"
    return f"{design.module(cell)}:{register_name(cell)}"


def classify(nets, rules, design, periods):
    """Kind, bound and verdict of every crossing net; a net that matches no row is unclassified."""
    for net in nets:
        source, target = clock_group(net["source"]), clock_group(net["target"])
        net["driver_key"] = cell_key(net["driver"], design)
        net["endpoint_key"] = cell_key(net["endpoint"], design)
        net["kind"], net["bound_ns"], net["result"] = "unclassified", "", "FAIL"
        for rule in rules:
            if (source in rule["sources"] and target in rule["targets"] and rule["driver"].search(net["driver_key"])
                    and rule["endpoint"].search(net["endpoint_key"])):
                bound = bound_ns(rule["bound"], periods.get(net["source"]), periods.get(net["target"]))
                net["kind"], net["bound_ns"] = rule["kind"], round(bound, 3)
                if net["max_ns"] == "":
                    net["result"] = f"FAIL: not timed by nextpnr nor in {ROUTE_DELAYS}"
                else:
                    net["result"] = "met" if net["max_ns"] <= bound else "FAIL"
                break
    return nets


def check_crossings(folder, report, netlist, rules):
    design = Design(netlist or os.path.join(folder, "placed.json"))
    nets = crossing_nets(report, design)
    add_written_delays(nets, load_route_delays(os.path.join(folder, ROUTE_DELAYS)))
    lines = []
    periods = {clock: 1000.0 / entry["constraint"] for clock, entry in report["fmax"].items()}
    classify(nets, rules, design, periods)
    columns = ["source", "target", "net", "driver", "via", "endpoint", "port", "min_ns", "max_ns", "delay_from",
               "kind", "bound_ns", "result", "driver_key", "endpoint_key"]
    with open(os.path.join(folder, "crossings.csv"), "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=columns)
        writer.writeheader()
        writer.writerows(nets)

    groups = {}
    for net in nets:
        key = (net["kind"], plain(net["source"]), plain(net["target"]))
        count, worst, bound, failures = groups.get(key, (0, None, net["bound_ns"], 0))
        if net["max_ns"] != "":
            worst = net["max_ns"] if worst is None else max(worst, net["max_ns"])
        groups[key] = (count + 1, worst, bound, failures + (net["result"] != "met"))
    lines.append("clock crossings by kind, arrival at the capture register (every one in crossings.csv)")
    lines.append(f"  {'kind':<18} {'from':<24} {'to':<24} {'nets':>5} {'longest':>8} {'bound':>7} result")
    if not nets:
        lines.append("  none reported")
    for (kind, source, target), (count, worst, bound, failures) in sorted(groups.items()):
        verdict = "met" if not failures else f"{failures} FAIL"
        bound_text = f"{bound:7.2f}" if bound != "" else f"{'-':>7}"
        worst_text = f"{worst:8.2f}" if worst is not None else f"{'-':>8}"
        lines.append(f"  {kind:<18} {source:<24} {target:<24} {count:>5} {worst_text} {bound_text} {verdict}")

    failing = [net for net in nets if net["result"] != "met"]
    for net in failing[:40]:
        bound = f"bound {net['bound_ns']:.2f} ns" if net["kind"] != "unclassified" else "no kind"
        if net["max_ns"] == "":
            delay = f"not timed by nextpnr nor in {ROUTE_DELAYS}"
        elif net["delay_from"] == ROUTE_DELAYS:
            delay = f"{net['max_ns']:.2f} ns from {ROUTE_DELAYS}"
        else:
            delay = f"{net['max_ns']:.2f} ns"
        lines.append(f"  {net['kind']}: {net['driver_key']} -> {net['endpoint_key']} "
                     f"({plain(net['source'])} -> {plain(net['target'])}) {delay}, {bound}")
    if len(failing) > 40:
        lines.append(f"  and {len(failing) - 40} more in crossings.csv")
    lines.append("")

    endpoint_bounds = {}
    for net in nets:
        if net["kind"] != "unclassified":
            key = (net["source"], net["target"], net["endpoint"])
            endpoint_bounds[key] = min(endpoint_bounds.get(key, net["bound_ns"]), net["bound_ns"])
    return lines, bool(failing), endpoint_bounds


def check_split_run(folder, log, fmax):
    """Checks of a run placed in one nextpnr process and routed in another."""
    place_log = os.path.join(folder, "place.log")
    if not os.path.exists(place_log):
        return [], False
    lines, failed = ["placement and routing runs"], False
    with open(place_log) as handle:
        estimate = placement_estimate(handle.read())
    for clock, (achieved, verdict, target) in sorted(estimate.items()):
        routed = fmax.get(clock)
        if routed is None:
            raise ReportError(f"clock {clock} of the placement is missing after routing")
        if abs(routed[2] - target) > 0.01:
            lines.append(f"  {clock} is constrained to {routed[2]:.2f} MHz after routing against {target:.2f} at placement")
            failed = True
    if re.search(r"Running .*placer", log):
        lines.append("  the routing run placed the design again")
        failed = True

    placed, moved = placed_bels(os.path.join(folder, "placed.json")), 0
    with open(os.path.join(folder, "placement.csv")) as handle:
        routed = {row["cell"]: (int(row["x"]), int(row["y"])) for row in csv.DictReader(handle)}
    for cell, location in placed.items():
        if routed.get(cell) != location:
            moved += 1
    lines.append(f"  {len(placed)} placed cells, {moved} not on their placed location in the routed design")
    failed |= moved > 0 or not placed

    routing = os.path.join(folder, "routing.txt")
    if os.path.exists(routing):
        with open(routing) as handle:
            lines.extend(f"  {line.strip()}" for line in handle if line.strip())
    lines.append("")
    return lines, failed


def placed_bels(path):
    try:
        with open(path) as handle:
            design = json.load(handle)
    except (OSError, ValueError) as error:
        raise ReportError(f"cannot read {path}: {error}")
    placed = {}
    for module in design.get("modules", {}).values():
        for name, cell in module.get("cells", {}).items():
            bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
            match = re.match(r"X(\d+)/Y(\d+)/", bel or "")
            if match:
                placed[name] = (int(match.group(1)), int(match.group(2)))
    return placed


def summarize(folder, estimates, netlist=None, rules=None, judge_crossings=True):
    report, log = read_run(folder)
    lines = [f"run {folder}", ""]
    misses = []

    # the customer's unit figures are estimates, so use above them is shown and never fails a run
    lines.append("utilization")
    lines.append(f"  {'resource':<12} {'used':>7} {'device':>7} {'estimate':>9}")
    for cell, label in DEVICE_CELLS.items():
        entry = report["utilization"].get(cell)
        if entry is None:
            raise ReportError(f"utilization has no {cell}")
        estimate = estimates.get(cell, "") if estimates else ""
        lines.append(f"  {label:<12} {entry['used']:>7} {entry['available']:>7} {estimate:>9}")
    for cell, label in DEVICE_CELLS.items():
        used = report["utilization"][cell]["used"]
        if estimates and cell in estimates and used > estimates[cell]:
            lines.append(f"  {label}: {used - estimates[cell]} above the customer's estimate, for information")
    lines.append("")

    section = routed_section(log)
    fmax = fmax_lines(section, "post-route timing section")
    holds, hold_total = hold_violations(section)
    lines.append("clocks after routing (hold: violations that nextpnr reports, no slack is given)")
    lines.append(f"  {'clock':<40} {'fmax MHz':>9} {'target':>8} {'setup':>6} {'hold':>6}")
    for clock, (achieved, verdict, target) in sorted(fmax.items()):
        hold = holds.get(clock, 0)
        hold_text = "none" if hold == 0 else f"{hold} viol"
        lines.append(f"  {clock:<40} {achieved:>9.2f} {target:>8.2f} {verdict:>6} {hold_text:>6}")
        if verdict != "PASS":
            misses.append(f"{plain(clock)} {achieved:.2f} MHz against {target:.2f}")
    for clock in report["fmax"]:
        if clock not in fmax:
            raise ReportError(f"clock {clock} of the report is missing from the log")
    if hold_total:
        lines.append(f"  {hold_total} hold violations in all")
        misses.append(f"{hold_total} hold violations")
    lines.append("")

    split_lines, split_failed = check_split_run(folder, log, fmax)
    lines.extend(split_lines)
    if split_failed:
        misses.append("routing run differs from its placement")

    if judge_crossings:
        crossing_lines, crossing_failed, endpoint_bounds = check_crossings(folder, report, netlist,
                                                                    rules or load_crossing_table())
        if crossing_failed:
            misses.append("clock crossings over their bound or of no kind")
    else:
        crossing_lines, crossing_failed, endpoint_bounds = ["clock crossings not judged: out-of-context run", ""], False, None

    same, crossing = [], []
    for path in report["critical_paths"]:
        total, routed, start, end = path_summary(path)
        source, target = clock_name(path["from"]), clock_name(path["to"])
        (same if source == target else crossing).append((total, routed, source, target, start, end))

    lines.append("worst paths")
    for total, routed, source, _, start, end in sorted(same, reverse=True):
        lines.append(f"  {source:<32} {total:6.2f} ns ({routed:5.2f} routed)  {start} -> {end}")
    lines.append("")

    # setup of the capture register included
    lines.append("clock crossings, worst path of each pair against the bound of its kind")
    if not crossing:
        lines.append("  none reported")
    path_failed = False
    for total, routed, source, target, start, end in sorted(crossing, key=lambda item: (item[2], item[3])):
        bound = endpoint_bounds.get((source, target, end)) if endpoint_bounds is not None else None
        if endpoint_bounds is None:
            verdict = ""
        elif bound is None:
            verdict = ", endpoint of no classified net, FAIL"
            path_failed = True
        else:
            verdict = f", bound {bound:.2f} ns " + ("met" if total <= bound else "FAIL")
            path_failed |= total > bound
        lines.append(f"  {plain(source)} -> {plain(target)}: {total:.2f} ns, {routed:.2f} ns routed{verdict}, "
                     f"{start} -> {end}")
    lines.append("")
    lines.extend(crossing_lines)
    if path_failed and not crossing_failed:
        misses.append("clock crossings over their bound or of no kind")

    missing = MISSING_NET.findall(log)
    for warning in missing:
        lines.append(f"  constraint not applied: {warning}")
    if missing:
        misses.append("constraints not applied")
    if misses:
        lines.append("result: FAIL: " + "; ".join(misses))
    else:
        lines.append("result: every clock met, no hold violation reported, every crossing bounded")
    return lines, misses


def estimate_note(folder):
    """The clocks whose placement estimate missed, which flags a run and never fails it."""
    path = os.path.join(folder, "place.log")
    if not os.path.exists(path):
        return None
    with open(path) as handle:
        text = handle.read()
    try:
        estimate = placement_estimate(text)
    except ReportError:
        return "none"
    missed = [f"{plain(clock)} {achieved:.2f} MHz against {target:.2f}"
              for clock, (achieved, verdict, target) in sorted(estimate.items()) if verdict != "PASS"]
    return "missed: " + "; ".join(missed) if missed else "met"


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="+", help="folders holding report.json and nextpnr.log")
    parser.add_argument("--estimates", help="customer's unit estimates in CSV, shown beside the utilization")
    parser.add_argument("--netlist", help="netlist whose cells the runs placed (default: placed.json of each run)")
    parser.add_argument("--crossings", default=CROSSINGS, help="crossing kinds by register pattern")
    parser.add_argument("--roles", default=ROLES, help="module names by role, used in the crossing patterns")
    parser.add_argument("--out-of-context", action="store_true",
                        help="a unit placed alone, whose clock crossings are not judged")
    parser.add_argument("--need", type=int, default=0,
                        help="runs besides the first that must meet timing (0 means all)")
    parser.add_argument("--extract-only", action="store_true",
                        help="fail only when a figure cannot be extracted, not on a timing miss")
    args = parser.parse_args(argv)

    try:
        estimates = load_estimates(args.estimates) if args.estimates else None
        rules = load_crossing_table(args.crossings, args.roles)
    except (OSError, KeyError, ValueError, ReportError) as error:
        print(f"report_pnr: FAIL: {error}")
        return 1

    verdicts, outcomes = [], []
    for folder in args.runs:
        try:
            lines, misses = summarize(folder, estimates, args.netlist, rules, not args.out_of_context)
            outcome = "FAIL: " + "; ".join(misses) if misses else "met"
            extract_failed = False
        except (OSError, ReportError, KeyError, TypeError, ValueError) as error:
            outcome = str(error) if str(error).startswith("not routed: ") else f"cannot extract: {error}"
            lines, misses = [f"run {folder}", f"report_pnr: {outcome}"], True
            extract_failed = True
        try:
            estimate = estimate_note(folder)
        except OSError as error:
            estimate = f"cannot read: {error}"
        if estimate is not None:
            lines.insert(1, f"placement estimate {estimate}" +
                         (", which does not stop routing and is not judged" if estimate.startswith("missed") else ""))
        print("\n".join(lines))
        print()
        verdicts.append(extract_failed if args.extract_only else bool(misses))
        outcomes.append((folder, outcome, estimate))

    if len(args.runs) > 1:
        print("runs after routing, with the placement estimate of each")
        for folder, outcome, estimate in outcomes:
            print(f"  {folder}: {outcome}")
            if estimate is not None:
                print(f"  {' ' * len(folder)}  placement estimate {estimate}")
        print()

    if args.need and len(verdicts) > 1:
        ok = not verdicts[0] and verdicts[1:].count(False) >= args.need
    else:
        ok = not any(verdicts)
    print("report_pnr: " + ("PASS" if ok else "FAIL"))
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
