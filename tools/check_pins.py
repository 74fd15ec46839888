#!/usr/bin/env python3
"""Check the pin constraints against the pin and bank plan and the Trellis package database."""

import argparse
import json
import os
import re
import sys

DEVICE = "LFE5U-85F"
PACKAGE = "CABGA381"
PIN_COUNT = 127

DEFAULT_DB = os.path.join(
    os.environ.get("TRELLIS_DB", "/usr/local/share/trellis/database"),
    "ECP5", DEVICE, "iodb.json")

BANK_VCCIO = {0: 3.3, 1: 3.3, 2: 2.5, 3: 2.5, 6: 2.5, 7: 2.5}
LINK_BANK = {0: 7, 1: 6, 2: 2, 3: 3}
IO_VCCIO = {"LVCMOS33": 3.3, "LVCMOS25": 2.5, "LVDS": 2.5}
FREQUENCIES = {
    "link0_clk": 297.0, "link1_clk": 297.0, "link2_clk": 297.0, "link3_clk": 297.0,
    "genlock_clk": 148.5, "osc_25m": 25.0,
}
LOW_SPEED_INPUTS = {"ref_h", "ref_v", "ref_f", "spi_sck", "spi_mosi", "spi_cs_n", "reset_n"}


class LpfError(Exception):
    pass


def parse_lpf(path):
    """Return (locate, iobuf, frequency) from an LPF file."""
    with open(path) as handle:
        text = handle.read()
    statements = []
    buffer = ""
    for number, line in enumerate(text.splitlines(), 1):
        line = re.split(r"#|//", line, maxsplit=1)[0]
        if not line.strip():
            continue
        buffer += " " + line
        while ";" in buffer:
            statement, buffer = buffer.split(";", 1)
            statements.append((number, statement.split()))
    if buffer.strip():
        raise LpfError(f"{path}: statement without a closing semicolon at the end")

    locate, iobuf, frequency = {}, {}, {}
    for number, words in statements:
        where = f"{path}:{number}"
        name = words[2].strip('"') if len(words) > 2 else ""
        if words[:2] == ["LOCATE", "COMP"] and len(words) == 5 and words[3] == "SITE":
            if name in locate:
                raise LpfError(f"{where}: port {name} located twice")
            locate[name] = words[4].strip('"')
        elif words[:2] == ["IOBUF", "PORT"] and len(words) >= 4:
            settings = {}
            for item in words[3:]:
                if "=" not in item:
                    raise LpfError(f"{where}: cannot parse IOBUF setting '{item}'")
                key, value = item.split("=", 1)
                settings[key] = value
            if name in iobuf:
                raise LpfError(f"{where}: port {name} has two IOBUF statements")
            iobuf[name] = settings
        elif words[0] == "FREQUENCY" and len(words) == 5 and words[1] in ("PORT", "NET"):
            if words[4].upper() != "MHZ":
                raise LpfError(f"{where}: frequency unit must be MHz")
            frequency[(words[1], name)] = float(words[3])
        else:
            raise LpfError(f"{where}: cannot parse '{' '.join(words)}'")
    return locate, iobuf, frequency


def load_package(db_path):
    with open(db_path) as handle:
        db = json.load(handle)
    metadata = {(m["row"], m["col"], m["pio"]): m for m in db["pio_metadata"]}
    pins = {}
    for pin, loc in db["packages"][PACKAGE].items():
        key = (loc["row"], loc["col"], loc["pio"])
        meta = metadata.get(key, {})
        pins[pin] = {"row": loc["row"], "col": loc["col"], "pio": loc["pio"],
                     "bank": meta.get("bank"), "function": meta.get("function", "")}
    by_site = {(p["row"], p["col"], p["pio"]): name for name, p in pins.items()}
    return pins, by_site


def load_ports(ports_path, top):
    """Port bits of the top level from a Yosys JSON netlist, as {bit name: direction}."""
    with open(ports_path) as handle:
        netlist = json.load(handle)
    if top not in netlist.get("modules", {}):
        raise LpfError(f"{ports_path}: no module {top}")
    bits = {}
    for name, port in netlist["modules"][top]["ports"].items():
        width = len(port["bits"])
        offset = port.get("offset", 0)
        if width == 1 and not port.get("upto") and offset == 0 and "[" not in name:
            bits[name] = port["direction"]
        else:
            for index in range(width):
                bits[f"{name}[{index + offset}]"] = port["direction"]
    return bits


def complement(pin, pins, by_site):
    info = pins[pin]
    other = {"A": "B", "C": "D"}.get(info["pio"])
    if other is None:
        return None
    return by_site.get((info["row"], info["col"], other))


def group_of(port):
    base = port.split("[")[0]
    match = re.fullmatch(r"link(\d)_(d|clk)", base)
    if match:
        return ("link", int(match.group(1)), match.group(2))
    return (base,)


def check(locate, iobuf, frequency, pins, by_site, ports):
    errors = []
    used = {}
    bank_voltage = {}
    count = 0

    for port in sorted(set(locate) | set(iobuf)):
        if port not in locate:
            errors.append(f"{port}: IOBUF without LOCATE")
            continue
        if port not in iobuf or "IO_TYPE" not in iobuf[port]:
            errors.append(f"{port}: no IO_TYPE")
            continue
        pin = locate[port]
        io_type = iobuf[port]["IO_TYPE"]
        if pin not in pins:
            errors.append(f"{port}: pin {pin} is not bonded in {PACKAGE}")
            continue
        if io_type not in IO_VCCIO:
            errors.append(f"{port}: IO_TYPE {io_type} is not used by the plan")
            continue
        info = pins[pin]
        bank = info["bank"]
        direction = ports.get(port)
        if direction is None:
            errors.append(f"{port}: not a port of the top level")

        claimed = [pin]
        if io_type == "LVDS":
            if info["pio"] not in ("A", "C"):
                errors.append(f"{port}: LVDS on {pin} (PIO {info['pio']}), not the true pin of a pair")
            else:
                partner = complement(pin, pins, by_site)
                if partner is None:
                    errors.append(f"{port}: {pin} has no bonded complement pin")
                else:
                    claimed.append(partner)
            if bank not in (2, 3, 6, 7):
                errors.append(f"{port}: LVDS input in bank {bank}, not a left or right bank")
        for item in claimed:
            if item in used:
                errors.append(f"{port}: pin {item} already used by {used[item]}")
            used[item] = port
        count += len(claimed)

        if bank not in BANK_VCCIO:
            errors.append(f"{port}: pin {pin} is in bank {bank}, which the plan leaves unused")
        else:
            voltage = IO_VCCIO[io_type]
            if voltage != BANK_VCCIO[bank]:
                errors.append(f"{port}: {io_type} needs {voltage} V but bank {bank} runs at {BANK_VCCIO[bank]} V")
            if bank in bank_voltage and bank_voltage[bank][0] != voltage:
                errors.append(f"{port}: bank {bank} mixes {voltage} V with {bank_voltage[bank][1]}")
            bank_voltage.setdefault(bank, (voltage, port))
            if direction == "input" and BANK_VCCIO[bank] != 2.5:
                errors.append(f"{port}: input in the {BANK_VCCIO[bank]} V bank {bank}")
            if direction == "output" and BANK_VCCIO[bank] != 3.3:
                errors.append(f"{port}: output in the {BANK_VCCIO[bank]} V bank {bank}")

        group = group_of(port)
        function = info["function"]
        if group[0] == "link":
            want = LINK_BANK[group[1]]
            if io_type != "LVDS":
                errors.append(f"{port}: link pins must be LVDS")
            if bank != want:
                errors.append(f"{port}: link {group[1]} belongs in bank {want}, pin {pin} is in bank {bank}")
            if group[2] == "clk" and not function.startswith(f"PCLKT{want}_"):
                errors.append(f"{port}: forwarded clock on {pin} ({function or 'no clock function'}), "
                              f"not a PCLKT pin of bank {want}")
        elif group[0] in ("fill_d", "fill_clk"):
            if bank != 1 or io_type != "LVCMOS33":
                errors.append(f"{port}: fill bus belongs in bank 1 as LVCMOS33")
        elif group[0] in ("key_d", "key_clk", "spi_miso", "status"):
            if bank != 0 or io_type != "LVCMOS33":
                errors.append(f"{port}: belongs in bank 0 as LVCMOS33")
        elif group[0] == "genlock_clk":
            if function != "URC_GPLL0T_IN" or io_type != "LVCMOS25":
                errors.append(f"{port}: genlock clock on {pin} ({function or 'no function'}), "
                              "not URC_GPLL0T_IN as LVCMOS25")
        elif group[0] == "osc_25m":
            if not function.startswith("PCLKT") or io_type != "LVCMOS25":
                errors.append(f"{port}: oscillator on {pin} ({function or 'no function'}), "
                              "not a PCLKT pin as LVCMOS25")
        elif group[0] in LOW_SPEED_INPUTS:
            if io_type != "LVCMOS25":
                errors.append(f"{port}: must be LVCMOS25")
        else:
            errors.append(f"{port}: no rule of the plan covers this port")

    for port in sorted(ports):
        if port not in locate:
            errors.append(f"{port}: top-level port has no pin")
    for port, mhz in FREQUENCIES.items():
        if frequency.get(("PORT", port)) != mhz:
            errors.append(f"{port}: FREQUENCY PORT must be {mhz} MHz")
    if count != PIN_COUNT:
        errors.append(f"{count} pins used, the plan has {PIN_COUNT}")
    return errors, count


def pin_table(locate, iobuf, pins, by_site):
    """The pin table of the pin and bank plan, as reStructuredText."""
    lines = [".. list-table:: Pins",
             "   :header-rows: 1",
             "",
             "   * - Port",
             "     - Pin",
             "     - Complement",
             "     - Bank",
             "     - PIO",
             "     - Standard",
             "     - Pin function"]

    def order(port):
        base, _, index = port.partition("[")
        return (base, int(index.rstrip("]")) if index else -1)

    for port in sorted(locate, key=lambda name: (pins[locate[name]]["bank"], order(name))):
        pin = locate[port]
        info = pins[pin]
        io_type = iobuf[port]["IO_TYPE"]
        partner = complement(pin, pins, by_site) if io_type == "LVDS" else None
        site = f"R{info['row']}C{info['col']}{info['pio']}"
        lines += [f"   * - ``{port}``", f"     - {pin}", f"     - {partner or ''}",
                  f"     - {info['bank']}", f"     - {site}", f"     - {io_type}",
                  f"     - {info['function']}"]
    return "\n".join(line.rstrip() for line in lines) + "\n"


def check_document(path, table):
    with open(path) as handle:
        text = handle.read()
    if table not in text:
        return [f"{path}: pin table differs from the constraints, regenerate it with --table"]
    return []


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lpf")
    parser.add_argument("--ports", help="Yosys JSON holding the top-level module")
    parser.add_argument("--top", default="dve_top")
    parser.add_argument("--db", default=DEFAULT_DB)
    parser.add_argument("--table", action="store_true", help="print the pin table and stop")
    parser.add_argument("--doc", help="document that must hold the current pin table")
    args = parser.parse_args(argv)

    try:
        locate, iobuf, frequency = parse_lpf(args.lpf)
        pins, by_site = load_package(args.db)
        if args.table:
            print(pin_table(locate, iobuf, pins, by_site), end="")
            return 0
        if not args.ports:
            raise LpfError("--ports is required for the check")
        ports = load_ports(args.ports, args.top)
        errors, count = check(locate, iobuf, frequency, pins, by_site, ports)
        if args.doc and not errors:
            errors += check_document(args.doc, pin_table(locate, iobuf, pins, by_site))
    except (OSError, ValueError, KeyError, LpfError) as error:
        print(f"check_pins: FAIL: {error}")
        return 1

    for error in errors:
        print(f"check_pins: {error}")
    if errors:
        print(f"check_pins: FAIL: {len(errors)} violations in {args.lpf}")
        return 1
    print(f"check_pins: {args.lpf}: {count} pins, {len(ports)} port bits, all rules met")
    return 0


if __name__ == "__main__":
    sys.exit(main())
