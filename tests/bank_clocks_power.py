import re
import sys
import tomllib

MACRO = "sky130_sram_2kbyte_1rw1r_32x512_8"
BANKS = 8
PORTS = ("write", "read")
CLOCK_PINS = ("clk0", "clk1")


def fail(message):
    print("bank clocks power: FAIL, %s" % message)
    sys.exit(1)


# liberty groups
def parse_groups(text):
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = text.replace("\\\n", " ")
    tokens = re.finditer(r'(\w+)\s*\(([^()]*)\)\s*\{|\}|(\w+)\s*:\s*("[^"]*"|[^;]*);|(\w+)\s*\(([^()]*)\)\s*;', text)
    root = {"kind": "root", "name": "", "children": [], "attributes": {}}
    stack = [root]
    for token in tokens:
        if token.group(1):
            group = {"kind": token.group(1), "name": token.group(2).strip().strip('"'), "children": [], "attributes": {}}
            stack[-1]["children"].append(group)
            stack.append(group)
        elif token.group(0) == "}":
            if len(stack) == 1:
                fail("unbalanced braces in the Liberty view")
            stack.pop()
        elif token.group(3):
            stack[-1]["attributes"][token.group(3)] = token.group(4).strip().strip('"')
        else:
            stack[-1]["attributes"][token.group(5)] = token.group(6).strip()
    if len(stack) != 1:
        fail("unbalanced braces in the Liberty view")
    return root


def find(group, kind, name=None):
    found = []
    for child in group["children"]:
        if child["kind"] == kind and (name is None or child["name"] == name):
            found.append(child)
        found += find(child, kind, name)
    return found


def numbers(table):
    values = table["attributes"].get("values")
    if values is None:
        fail("%s table without values" % table["kind"])
    try:
        return [float(value) for value in re.findall(r"[-+0-9.eE]+", values)]
    except ValueError:
        fail("%s table with values that are not numbers: %s" % (table["kind"], values))


# the view's energy unit is its load unit times its voltage unit squared
def energy_unit_pj(library):
    voltage = re.fullmatch(r"([0-9.]+)\s*(m?V)", library["attributes"].get("voltage_unit", ""))
    load = re.fullmatch(r"([0-9.]+)\s*,\s*(pf|ff)", library["attributes"].get("capacitive_load_unit", "").lower())
    if not voltage or not load:
        fail("no voltage_unit or capacitive_load_unit in the Liberty view")
    volts = float(voltage.group(1)) * (1e-3 if voltage.group(2) == "mV" else 1.0)
    picofarads = float(load.group(1)) * (1e-3 if load.group(2) == "ff" else 1.0)
    return picofarads * volts * volts


# energy of one clocked cycle at a clock pin: its rising and its falling transition
def clock_energy(cell, pin_name, unit):
    pins = find(cell, "pin", pin_name)
    if len(pins) != 1:
        fail("%d pins %s in %s" % (len(pins), pin_name, MACRO))
    groups = [group for group in pins[0]["children"] if group["kind"] == "internal_power"]
    if not groups:
        fail("pin %s has no internal_power" % pin_name)
    energies = {}
    for group in groups:
        condition = group["attributes"].get("when", "always")
        for kind in ("rise_power", "fall_power"):
            tables = [table for table in group["children"] if table["kind"] == kind]
            if len(tables) != 1:
                fail("pin %s when %s has %d %s tables" % (pin_name, condition, len(tables), kind))
            values = numbers(tables[0])
            if len(values) != 1:
                fail("pin %s when %s has a %s table of %d entries, where a scalar was read" % (pin_name, condition,
                                                                                               kind, len(values)))
            energies.setdefault(kind, set()).add(values[0] * unit)
    if set(energies) != {"rise_power", "fall_power"}:
        fail("pin %s lacks rise or fall energy" % pin_name)
    if len(energies["rise_power"]) != 1 or len(energies["fall_power"]) != 1:
        fail("pin %s charges different energies by condition, which the counts do not separate" % pin_name)
    rise = energies["rise_power"].pop()
    fall = energies["fall_power"].pop()
    return len(groups), rise, fall


# counts from the bench
def read_counts(path):
    text = open(path).read()
    heading = re.search(r"^bank clocks over (\d+) clk cycles of ([0-9.]+) ns$", text, re.M)
    if not heading:
        fail("no cycle count in %s" % path)
    cycles = int(heading.group(1))
    period = float(heading.group(2))
    if cycles <= 0 or period <= 0.0:
        fail("%d cycles of %s ns in %s" % (cycles, period, path))
    counts = {}
    for bank, port, accesses, closing, resets, clocked, extra, missed, unclosed in re.findall(
            r"^ *([0-9]+) +(write|read) +([0-9]+) +([0-9]+) +([0-9]+) +([0-9]+) +([0-9]+) +([0-9]+) +([0-9]+)$", text, re.M):
        counts[int(bank), port] = {"accesses": int(accesses), "clocked": int(clocked)}
    wanted = {(bank, port) for bank in range(BANKS) for port in PORTS}
    if set(counts) != wanted:
        fail("%d of the %d bank and port rows in %s" % (len(set(counts) & wanted), len(wanted), path))
    return cycles, period, counts


def main():
    if len(sys.argv) != 4:
        fail("expected the Liberty view, the bench's log and the limits file")
    liberty, log, limits = sys.argv[1:]
    try:
        library = parse_groups(open(liberty).read())
    except OSError as error:
        fail("cannot read %s (%s)" % (liberty, error.strerror))
    libraries = find(library, "library")
    cells = find(library, "cell", MACRO)
    if len(libraries) != 1 or len(cells) != 1:
        fail("%s holds %d libraries and %d cells %s" % (liberty, len(libraries), len(cells), MACRO))
    unit = energy_unit_pj(libraries[0])
    try:
        fixed_mw = float(tomllib.load(open(limits, "rb"))["power"]["macro_mw"][MACRO])
    except (OSError, KeyError, ValueError, tomllib.TOMLDecodeError):
        fail("no power.macro_mw for %s in %s" % (MACRO, limits))
    cycles, period, counts = read_counts(log)

    print("SRAM clock pin energy from %s" % liberty.split("/")[-1])
    print("pin   conditions  rise pJ  fall pJ  cycle pJ")
    energy = {}
    for port, pin in zip(PORTS, CLOCK_PINS):
        conditions, rise, fall = clock_energy(cells[0], pin, unit)
        energy[port] = rise + fall
        print("%-4s  %10d  %7.3f  %7.3f  %8.3f" % (pin, conditions, rise, fall, energy[port]))
    print("Every table is a scalar, the same under each csb and web condition, so no entry is chosen by")
    print("transition or load. A clocked cycle costs the rise and the fall at the pin.")

    run_ns = cycles * period
    print("port clock power over %d cycles (%.1f ns), mW" % (cycles, run_ns))
    print("                every cycle       gated             floor")
    print("bank  port      cycles   mW     clocked   mW     accesses  mW")
    totals = {"every": 0.0, "gated": 0.0, "floor": 0.0}
    for bank in range(BANKS):
        for port in PORTS:
            every = cycles * energy[port] / run_ns
            gated = counts[bank, port]["clocked"] * energy[port] / run_ns
            floor = counts[bank, port]["accesses"] * energy[port] / run_ns
            totals["every"] += every
            totals["gated"] += gated
            totals["floor"] += floor
            print("%4d  %-5s  %9d  %5.3f  %9d  %5.3f  %9d  %5.3f" % (bank, port, cycles, every,
                                                                     counts[bank, port]["clocked"], gated,
                                                                     counts[bank, port]["accesses"], floor))
    print("all eight banks: every cycle %.3f mW, gated %.3f mW, floor %.3f mW" % (totals["every"], totals["gated"],
                                                                               totals["floor"]))
    print("fixed macro power, apart from the above: %.1f mW for each of %d instances, %.1f mW" % (fixed_mw, BANKS,
                                                                                               fixed_mw * BANKS))


main()
