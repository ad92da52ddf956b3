#!/usr/bin/env python3
import argparse
import csv
import json
import re
import sys
import tomllib
from pathlib import Path

LIBRARY = "sky130_fd_sc_hd__"
OUTPUTS = ("X", "Y", "Q", "Q_N", "GCLK", "SUM", "COUT", "HI", "LO")
CLOCK_PINS = ("CLK", "CLK_N", "GATE", "GATE_N")

REGISTER = re.compile(r"(s?e?df\w+|dl[rx]\w*)_\d+")
CLOCK_GATE = re.compile(r"s?dlclkp_\d+")
BUFFER = re.compile(r"(clk)?(buf|bufbuf)_\d+")
INVERTER = re.compile(r"(clk)?(inv|invlp|bufinv)_\d+")
DELAY = re.compile(r"(dlygate4sd\d|dlymetal6s\ds|clkdlybuf4s\d+|dlybuf4s\d+)_\d+")
PHYSICAL = re.compile(r"(fill|decap|tapvpwrvgnd|tapvgnd\w*|tap\w*|diode)_\d+")

KINDS = (
    "register, gated",
    "register, free clock",
    "clock gate",
    "clock buffer or inverter",
    "delay cell on a clock",
    "logic",
    "macro",
    "fill, tap or diode",
)

# the fetch unit's registers by name, the rest of it being its control registers
PARTS = {
    "g_dcol[*].u_fetch": (("buffer entries", re.compile(r"g_entry\[")), ("region flags", re.compile(r"flags\[")),
                          ("control registers", re.compile(r""))),
}

UNIT_NAMES = (
    (re.compile(r".*reset_sync$"), "reset synchronizers"),
)


class Failure(Exception):
    pass


def kind_of_cell(cell):
    if not cell.startswith(LIBRARY):
        return "macro"
    base = cell[len(LIBRARY):]
    if CLOCK_GATE.fullmatch(base):
        return "clock gate"
    if REGISTER.fullmatch(base):
        return "register"
    if BUFFER.fullmatch(base) or INVERTER.fullmatch(base):
        return "buffer"
    if DELAY.fullmatch(base):
        return "delay"
    if PHYSICAL.fullmatch(base):
        return "physical"
    return "logic"


def inverting(cell):
    return bool(INVERTER.fullmatch(cell[len(LIBRARY):]))


def plain(name):
    return name[1:].strip() if name.startswith("\\") else name.strip()


def normalized(path):
    return re.sub(r"\[\d+\]", "[*]", path)


class Netlist:
    def __init__(self, path):
        path = Path(path)
        if not path.is_file() or path.stat().st_size == 0:
            raise Failure(f"no netlist {path}")
        text = path.read_text()
        self.path = path
        modules = re.findall(r"^module\s+(\w+)", text, re.M)
        if len(modules) != 1:
            raise Failure(f"{path} holds {len(modules)} modules, not one")
        self.module = modules[0]
        self.inputs = set()
        for width, names in re.findall(r"^\s*input\s+(\[\d+:\d+\]\s*)?([^;]+);", text, re.M):
            if not width:
                self.inputs.update(plain(name) for name in names.split(","))
        self.instances = {}
        self.drivers = {}
        self.loads = {}
        pattern = r"^\s*(\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s+\((.*?)\);"
        for cell, name, body in re.findall(pattern, text, re.M | re.S):
            if cell in ("module", "input", "output", "wire", "inout", "assign"):
                continue
            name = plain(name)
            pins = {pin: plain(net) for pin, net in re.findall(r"\.(\w+)\(([^(){}]*)\)", body)}
            self.instances[name] = (cell, pins)
            for pin, net in pins.items():
                if pin in OUTPUTS:
                    self.drivers[net] = name
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        if not self.instances:
            raise Failure(f"{path} holds no instances")
        self.traced = {}

    def trace(self, net):
        # registers and gates reach their clock port through buffers, inverters and delay cells only
        if net in self.traced:
            return self.traced[net]
        path = []
        inversions = 0
        gate = None
        start = net
        for step in range(256):
            if net in self.inputs:
                result = (gate, net, inversions % 2 == 1, path, None)
                break
            name = self.drivers.get(net)
            if name is None:
                result = (gate, None, False, path, f"net {net} is driven by no cell and is no input")
                break
            cell, pins = self.instances[name]
            kind = kind_of_cell(cell)
            if kind == "clock gate" and gate is None:
                gate = name
                net = pins.get("CLK")
            elif kind == "clock gate":
                path.append(name)
                net = pins.get("CLK")
            elif kind in ("buffer", "delay") and "A" in pins:
                path.append(name)
                inversions += inverting(cell)
                net = pins["A"]
            else:
                result = (gate, None, False, path, f"net {net} is driven by {name} ({cell})")
                break
            if net is None:
                result = (gate, None, False, path, f"{name} has no clock input")
                break
        else:
            result = (gate, None, False, path, f"net {start} passes more than 256 cells")
        self.traced[start] = result
        return result

    def clock_of(self, name):
        cell, pins = self.instances[name]
        for pin in CLOCK_PINS:
            if pin in pins:
                gate, root, falling, path, error = self.trace(pins[pin])
                if pin.endswith("_N"):
                    falling = not falling
                return gate, root, falling, path, error
        return None, None, False, [], f"{name} ({cell}) has no clock pin"

    def clock_network(self, roots):
        # every buffer, inverter or delay cell fed from a clock port or a gate's output
        network = set()
        nets = list(roots)
        seen = set(nets)
        while nets:
            net = nets.pop()
            for name, pin in self.loads.get(net, []):
                cell, pins = self.instances[name]
                kind = kind_of_cell(cell)
                if (kind in ("buffer", "delay") and pin == "A") or (kind == "clock gate" and pin == "CLK"):
                    if kind != "clock gate":
                        network.add(name)
                    for output in OUTPUTS:
                        if output in pins and pins[output] not in seen:
                            seen.add(pins[output])
                            nets.append(pins[output])
        return network


def unit_of(name):
    if "spare" in name:
        return "spare cells"
    parts = name.split(".")
    if len(parts) == 1:
        return None
    for index, part in enumerate(parts[:-1]):
        if part.startswith("u_"):
            unit = normalized(".".join(parts[:index + 1]))
            break
    else:
        unit = normalized(parts[0])
    for pattern, label in UNIT_NAMES:
        if pattern.fullmatch(unit):
            return label
    return unit


def inside(unit, name):
    # the name below its unit, or None for a unit named by a pattern
    prefix = unit.replace("[*]", r"\[\d+\]").replace(".", r"\.")
    found = re.match(prefix + r"\.", name)
    return name[found.end():] if found else None


def part_of(unit, name):
    rest = inside(unit, name)
    for label, pattern in PARTS.get(unit, ()):
        if rest is not None and pattern.match(rest):
            return label
    return ""


def clock_label(unit, gate, root, falling):
    edge = f"falling {root}" if falling else root
    if gate is None:
        return f"free {edge}"
    gate = re.sub(r"\.u_cell$", "", gate)
    rest = inside(unit, gate) if unit else None
    return f"gate {normalized(rest if rest is not None else gate)} on {edge}"


def classify(netlist):
    """Unit, part and kind of every instance, and the clock of every register."""
    registers = {}
    errors = []
    roots = set()
    tree = set()
    for name, (cell, pins) in netlist.instances.items():
        kind = kind_of_cell(cell)
        if kind not in ("register", "clock gate"):
            continue
        gate, root, falling, path, error = netlist.clock_of(name)
        if error:
            errors.append(f"{name}: {error}")
            continue
        roots.add(root)
        tree.update(path)
        if kind == "register":
            registers[name] = (gate, root, falling)
    if errors:
        shown = "; ".join(errors[:5])
        raise Failure(f"{len(errors)} clocks of {netlist.path} cannot be traced to a gate or a port: {shown}")
    tree |= netlist.clock_network(roots)

    rows = {}
    groups = {}
    for name, (cell, pins) in netlist.instances.items():
        kind = kind_of_cell(cell)
        unit = unit_of(name)
        if kind in ("buffer", "delay") and name in tree:
            unit = "clock tree"
        if kind == "physical":
            unit = "other"
        elif unit is None:
            if kind == "macro":
                unit = re.sub(r"\d+$", "*", name)
            else:
                unit = "other"
        part = ""
        group = None
        if kind == "register":
            gate, root, falling = registers[name]
            part = part_of(unit, name)
            kind = "register, gated" if gate else "register, free clock"
            label = " ".join(item for item in (unit, part) if item)
            group = (label, clock_label(unit if unit not in ("spare cells", "other") else "", gate, root, falling))
            groups[name] = {"group": group, "gated": gate is not None, "root": root, "falling": falling}
        elif kind == "buffer":
            kind = "clock buffer or inverter" if name in tree else "logic"
        elif kind == "delay":
            kind = "delay cell on a clock" if name in tree else "logic"
        elif kind == "physical":
            kind = "fill, tap or diode"
        rows[name] = (unit, part, kind, cell)
    return rows, groups


def figure(report, name):
    value = report.get("figures", {}).get(name)
    if value is None:
        raise Failure(f"the report lacks {name}")
    return float(value["value"] if isinstance(value, dict) else value)


def breakdown(level, run, netlist_path, limits_path, out):
    report_file = run / "report.json"
    table_file = run / "power" / "instances.tsv"
    for path in (report_file, table_file, limits_path):
        if not path.is_file():
            raise Failure(f"no {path}")
    report = json.loads(report_file.read_text())
    total_mw = figure(report, "power_mw")
    macro_mw = figure(report, "macro_power_mw")
    if report.get("top") not in (None, level):
        raise Failure(f"{report_file} is a run of {report.get('top')}, not {level}")

    netlist = Netlist(netlist_path)
    if netlist.module != level:
        raise Failure(f"{netlist_path} holds module {netlist.module}, not {level}")
    rows, groups = classify(netlist)

    # instance power, each row on its netlist instance
    power = {}
    cells = {}
    unmatched = []
    with table_file.open() as table:
        reader = csv.DictReader(table, delimiter="\t")
        needed = {"instance", "cell", "total_w"}
        if not needed <= set(reader.fieldnames or ()):
            raise Failure(f"{table_file} lacks the columns {', '.join(sorted(needed))}")
        for number, row in enumerate(reader, start=2):
            try:
                watts = float(row["total_w"])
            except (TypeError, ValueError):
                raise Failure(f"{table_file} line {number}: no power in '{row.get('total_w')}'")
            name = row["instance"]
            if name in rows:
                if rows[name][3] != row["cell"]:
                    unmatched.append(f"{name} is {row['cell']} in the run, {rows[name][3]} in the netlist")
                    continue
                key = rows[name][:3]
            elif kind_of_cell(row["cell"]) == "physical":
                key = ("other", "", "fill, tap or diode")
            else:
                unmatched.append(f"{name} ({row['cell']}) is not in the netlist")
                continue
            if name in power:
                raise Failure(f"{table_file} lists {name} twice")
            power[name] = watts * 1e3
            cells[name] = key
    missing = [name for name, row in rows.items() if name not in power and row[2] != "fill, tap or diode"]
    unmatched += [f"{name} ({rows[name][3]}) has no row in the run" for name in missing]
    if unmatched:
        raise Failure(f"{len(unmatched)} instances of the run and {netlist_path} disagree: {'; '.join(unmatched[:5])}")

    # macros that the run counts with a figure of their own
    extra = {}
    notes = [note for check in report.get("checks", {}).values() for note in check.get("notes", [])]
    for note in notes:
        found = re.match(r"each (\S+) counts with the ([0-9.]+) mW of its own run", note)
        if not found:
            continue
        for name, (unit, part, kind, cell) in rows.items():
            if cell == found.group(1):
                key = (unit, "own run", kind)
                extra.setdefault(key, [0, 0.0])
                extra[key][0] += 1
                extra[key][1] += float(found.group(2))
    limits = tomllib.loads(limits_path.read_text())
    for cell, each_mw in limits.get("power", {}).get("macro_mw", {}).items():
        for name, (unit, part, kind, row_cell) in rows.items():
            if row_cell == cell:
                key = (unit, "fixed figure", kind)
                extra.setdefault(key, [0, 0.0])
                extra[key][0] += 1
                extra[key][1] += float(each_mw)
    blocks = [name for name, row in rows.items() if row[2] == "macro" and not row[3].startswith("sky130_sram_")]
    if blocks and not any(key[1] == "own run" for key in extra):
        raise Failure("the report names no block's own power")

    # units by kind
    table = {}
    for name, key in cells.items():
        table.setdefault(key, [0, 0.0])
        table[key][0] += 1
        table[key][1] += power[name]
    for key, (count, value) in extra.items():
        table.setdefault(key, [0, 0.0])
        table[key][1] += value
    unit_order = sorted({key[0] for key in table}, key=lambda unit: (unit in ("spare cells", "clock tree", "other"),
                                                                      unit == "other", unit))
    sum_mw = sum(value for _, value in table.values())
    macro_sum = sum(value for key, (_, value) in table.items() if key[2] == "macro")

    instances_of = {}
    for name in rows:
        unit = rows[name][0]
        if "[*]" in unit:
            instances_of.setdefault(unit, set()).add(tuple(re.findall(r"\[(\d+)\]", name)[:unit.count("[*]")]))

    print(f"power breakdown of {level}, run {run} ({report.get('version', '')}), netlist {netlist_path}")
    print(f"{'unit':34s} {'part':18s} {'kind':26s} {'cells':>7s} {'mW':>8s}")
    for unit in unit_order:
        shown = unit + (f" ({len(instances_of[unit])})" if unit in instances_of else "")
        keys = sorted((key for key in table if key[0] == unit), key=lambda key: (key[1], KINDS.index(key[2])))
        for key in keys:
            count, value = table[key]
            print(f"{shown:34s} {key[1]:18s} {key[2]:26s} {count:7d} {value:8.3f}")
            shown = ""
        unit_mw = sum(table[key][1] for key in keys)
        unit_cells = sum(table[key][0] for key in keys)
        if len(keys) > 1:
            print(f"{'':34s} {'':18s} {'unit total':26s} {unit_cells:7d} {unit_mw:8.3f}")
    print(f"{'total':34s} {'':18s} {'':26s} {sum(count for count, _ in table.values()):7d} {sum_mw:8.3f}")
    print(f"by kind:")
    for kind in KINDS:
        count = sum(value[0] for key, value in table.items() if key[2] == kind)
        value = sum(value[1] for key, value in table.items() if key[2] == kind)
        if count or value:
            print(f"  {kind:26s} {count:7d} {value:8.3f}")

    # register groups
    members = {}
    for name, info in groups.items():
        members.setdefault(info["group"], []).append(name)
    out.mkdir(parents=True, exist_ok=True)
    print("register groups:")
    print(f"{'group':40s} {'clock':48s} {'gated':>5s} {'registers':>9s} {'mW':>8s}")
    lines = ["group\tclock\tgated\tregisters\tmw"]
    for group in sorted(members, key=lambda group: (group[0] == "spare cells", group)):
        names = members[group]
        value = sum(power[name] for name in names)
        gated = "yes" if groups[names[0]]["gated"] else "no"
        print(f"{group[0]:40s} {group[1]:48s} {gated:>5s} {len(names):9d} {value:8.3f}")
        lines.append(f"{group[0]}\t{group[1]}\t{gated}\t{len(names)}\t{value:.4f}")
    (out / "groups.tsv").write_text("\n".join(lines) + "\n")

    # totals against the run
    if abs(sum_mw - total_mw) > 0.01 * total_mw:
        raise Failure(f"the units add up to {sum_mw:.3f} mW, the run gives {total_mw:.3f} mW")
    if abs(macro_sum - macro_mw) > max(0.01 * macro_mw, 1e-3):
        raise Failure(f"the macros add up to {macro_sum:.3f} mW, the run gives {macro_mw:.3f} mW")
    return sum_mw, total_mw, len(groups)


def main():
    parser = argparse.ArgumentParser(prog="scripts/power_breakdown.py")
    parser.add_argument("level")
    parser.add_argument("netlist", nargs="?")
    parser.add_argument("--run", help="sign-off run folder, build/signoff/LEVEL unless given")
    parser.add_argument("--out", help="folder of the group table, build/power_breakdown/LEVEL unless given")
    arguments = parser.parse_args()
    level = arguments.level
    run = Path(arguments.run or f"build/signoff/{level}")
    netlist = Path(arguments.netlist or f"build/{level}/7_final.v")
    out = Path(arguments.out or f"build/power_breakdown/{level}")
    try:
        sum_mw, total_mw, registers = breakdown(level, run, netlist, Path(f"signoff/{level}.limits.toml"), out)
    except Failure as failure:
        print(f"power breakdown of {level}: FAIL, {failure}")
        sys.exit(1)
    print(f"power breakdown of {level}: PASS, {sum_mw:.3f} mW by unit against the run's {total_mw:.3f} mW, "
          f"{registers} registers traced")


if __name__ == "__main__":
    main()
