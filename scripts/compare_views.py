#!/usr/bin/env python3
import re
import sys

CLASSES = (
    ("input setup", "input", (0, 1)),
    ("input hold", "input", (2, 3)),
    ("output max", "output", (0, 1)),
    ("output min", "output", (2, 3)),
)
EDGES = ("rise", "fall", "rise", "fall")
EXCEPTIONS = ("set_false_path", "set_multicycle_path", "set_max_delay", "set_min_delay")
PASSED = ("create_clock", "set_clock_uncertainty", "set_propagated_clock", "set_case_analysis", "set_timing_derate",
          "set_max_transition", "set_driving_cell", "set_load") + EXCEPTIONS


class CompareError(Exception):
    pass


def read_text(path):
    try:
        with open(path) as source:
            return source.read()
    except OSError as error:
        raise CompareError("cannot read %s: %s" % (path, error.strerror))


# wrapper netlist
def write_wrapper(netlist, level, path):
    text = read_text(netlist)
    found = re.search(r"^\s*module\s+%s\b(.*?)^\s*endmodule\b" % re.escape(level), text, re.S | re.M)
    if not found:
        raise CompareError("no module %s in %s" % (level, netlist))
    declarations = []
    names = []
    for statement in found.group(1).split(";"):
        declared = re.match(r"\s*(input|output|inout)\s*(\[\s*\d+\s*:\s*\d+\s*\])?\s*(.+)$", statement, re.S)
        if declared:
            direction, width, listed = declared.groups()
            for name in listed.split(","):
                name = name.strip()
                if not re.match(r"^[A-Za-z_]\w*$", name):
                    raise CompareError("port %r of %s is not a plain name" % (name, netlist))
                declarations.append("  %s %s%s;" % (direction, width + " " if width else "", name))
                names.append(name)
    if not names:
        raise CompareError("module %s in %s has no ports" % (level, netlist))
    lines = ["module %s_wrapper (%s);" % (level, ", ".join(names))]
    lines += declarations
    lines.append("  %s u_model (%s);" % (level, ", ".join(".%s(%s)" % (name, name) for name in names)))
    lines.append("endmodule")
    with open(path, "w") as target:
        target.write("\n".join(lines) + "\n")
    return len(names)


# constraints
def statements(text):
    pending = ""
    first = 0
    for number, line in enumerate(text.split("\n"), 1):
        if not pending:
            first = number
        if line.endswith("\\"):
            pending += line[:-1] + " "
            continue
        line = (pending + line).strip()
        pending = ""
        if line and not line.startswith("#"):
            yield first, re.sub(r"\s+", " ", line)
    if pending:
        raise CompareError("constraints end inside a continued line")


def read_references(path):
    references = {}
    for line in read_text(path).splitlines():
        fields = line.split()
        if len(fields) != 4 or fields[0] != "reference":
            raise CompareError("unparsed line in %s: %s" % (path, line))
        references[fields[1]] = {"max": float(fields[2]), "min": float(fields[3])}
    return references


def model_sdc(layout_sdc, references_path, path):
    references = read_references(references_path)
    kept = []
    for number, line in statements(read_text(layout_sdc)):
        command = line.split()[0]
        if command == "current_design":
            continue
        if command in ("set_input_delay", "set_output_delay"):
            found = re.match(r"(\S+) (-?[\d.]+) (.*)$", line)
            reference = re.search(r" -reference_pin \[get_pins \{([^}]+)\}\]", line)
            bound = re.findall(r" -(min|max)\b", line)
            if not found or len(bound) != 1 or "get_pins" in line and not reference:
                raise CompareError("%s line %d: unparsed %s" % (layout_sdc, number, line))
            value = float(found.group(2))
            rest = found.group(3)
            if reference:
                if reference.group(1) not in references:
                    raise CompareError("%s line %d: no arrival of %s" % (layout_sdc, number, reference.group(1)))
                # The model's arcs start at its clock port, so the arrival at
                # the reference register moves into the delay itself, later
                # for an input and earlier for an output.
                arrival = references[reference.group(1)][bound[0]]
                value += arrival if command == "set_input_delay" else -arrival
                rest = rest.replace(reference.group(0), "")
            kept.append("%s %.6f %s" % (command, value, rest))
            continue
        if command not in PASSED:
            raise CompareError("%s line %d: unparsed %s" % (layout_sdc, number, line))
        if re.search(r"get_(pins|cells|nets)\b", line):
            raise CompareError("%s line %d: names an object inside the level: %s" % (layout_sdc, number, line))
        kept.append(line)
    with open(path, "w") as target:
        target.write("\n".join(kept) + "\n")
    return len(kept)


def objects(line, option):
    found = re.search(r" %s (\[list .*?\]\]|\[get_\w+ \{[^}]*\}\])" % option, line)
    if not found:
        return []
    return re.findall(r"\[get_(\w+) \{([^}]*)\}\]", found.group(1))


def read_constraints(layout_sdc):
    clocks = set()
    constants = set()
    port_clocks = {}
    exceptions = []
    for number, line in statements(read_text(layout_sdc)):
        command = line.split()[0]
        if command == "create_clock":
            clocks.update(re.findall(r"\[get_ports \{([^}]+)\}\]", line))
        elif command == "set_case_analysis":
            constants.update(re.findall(r"\[get_ports \{([^}]+)\}\]", line))
        elif command in ("set_input_delay", "set_output_delay"):
            clock = re.search(r" -clock \[get_clocks \{([^}]+)\}\]", line)
            port = re.search(r"\[get_ports \{([^}]+)\}\]\s*$", line)
            if not clock or not port:
                raise CompareError("%s line %d: unparsed %s" % (layout_sdc, number, line))
            port_clocks.setdefault(port.group(1), set()).add(clock.group(1))
        elif command in EXCEPTIONS:
            exception = {"line": line, "number": number}
            for option in ("-from", "-through", "-to"):
                exception[option] = objects(line, option)
            exceptions.append(exception)
    if not clocks:
        raise CompareError("%s creates no clock" % layout_sdc)
    return clocks, constants, port_clocks, exceptions


# model tables
def interpolation_bound(path):
    """Largest error of linear interpolation in the model's check and delay tables, from their curvature (h^2 f''/8),
    over loads up to 0.1 pF."""
    text = read_text(path).replace("\\\n", " ")
    templates = {}
    for found in re.finditer(r"lu_table_template\((\w+)\)\s*\{(.*?)\}", text, re.S):
        body = found.group(2)
        variables = re.findall(r"variable_\d\s*:\s*(\w+)\s*;", body)
        indices = [[float(value) for value in axis.split(",")] for axis in re.findall(r"index_\d\s*\(\s*\"([^\"]*)\"", body)]
        if len(variables) != len(indices):
            raise CompareError("unparsed template %s in %s" % (found.group(1), path))
        templates[found.group(1)] = list(zip(variables, indices))

    def along(points, values, limit):
        worst = 0.0
        for index in range(1, len(points) - 1):
            x0, x1, x2 = points[index - 1:index + 2]
            if x2 > limit:
                break
            y0, y1, y2 = values[index - 1:index + 2]
            curvature = 2 * ((y2 - y1) / (x2 - x1) - (y1 - y0) / (x1 - x0)) / (x2 - x0)
            worst = max(worst, max(x1 - x0, x2 - x1) ** 2 * abs(curvature) / 8)
        return worst

    bounds = {"check": 0.0, "delay": 0.0}
    tables = 0
    for found in re.finditer(r"(\w+)\s*\((\w+)\)\s*\{\s*values\s*\((.*?)\)\s*;", text, re.S):
        kind, template, listed = found.groups()
        if template == "scalar":
            tables += 1
            continue
        if template not in templates:
            raise CompareError("table %s names no template in %s" % (template, path))
        axes = templates[template]
        rows = [[float(value) for value in row.split(",")] for row in re.findall(r"\"([^\"]*)\"", listed)]
        limits = [0.1 if "capacitance" in variable else float("inf") for variable, _ in axes]
        if len(axes) == 1:
            worst = along(axes[0][1], rows[0], limits[0])
        else:
            worst = max([along(axes[1][1], row, limits[1]) for row in rows] +
                        [along(axes[0][1], [row[column] for row in rows], limits[0])
                         for column, point in enumerate(axes[1][1]) if point <= limits[1]])
        group = "check" if kind.endswith("_constraint") else "delay" if kind.startswith("cell_") else None
        if group:
            bounds[group] = max(bounds[group], worst)
            tables += 1
    if tables == 0:
        raise CompareError("no timing tables in %s" % path)
    return bounds


# port slacks
def read_ports(path):
    ports = {}
    for line in read_text(path).splitlines():
        fields = line.split()
        if len(fields) != 7 or fields[0] != "port" or fields[2] not in ("input", "output", "inout"):
            raise CompareError("unparsed line in %s: %s" % (path, line))
        values = []
        for field in fields[3:]:
            if field == "INF":
                values.append(None)
            else:
                try:
                    values.append(float(field))
                except ValueError:
                    raise CompareError("unparsed slack in %s: %s" % (path, line))
        ports[fields[1]] = (fields[2], values)
    if not ports:
        raise CompareError("%s lists no ports" % path)
    return ports


def exception_reach(exception, ports, port_clocks):
    """Ports that the exception names, ports whose clock it names, and whether the model can hold it."""
    named = set()
    clocked = set()
    carried = True
    for option, direction in (("-from", "input"), ("-to", "output")):
        for kind, name in exception[option]:
            if kind == "ports":
                named.update(name.split())
            elif kind == "clocks":
                for clock in name.split():
                    clocked.update(port for port, (port_direction, _) in ports.items()
                                   if port_direction == direction and clock in port_clocks.get(port, ()))
            else:
                carried = False
    if exception["-through"]:
        carried = False
    # The model's check arcs hold the clock insertion, which no exception can take out again.
    if "-ignore_clock_latency" in exception["line"]:
        carried = False
    return named, clocked, carried


def compare(level, corner, layout_path, model_path, layout_sdc, model_lib, tolerance):
    layout = read_ports(layout_path)
    model = read_ports(model_path)
    if set(layout) != set(model):
        missing = sorted(set(layout) - set(model))
        extra = sorted(set(model) - set(layout))
        raise CompareError("ports differ: %d missing in the model (%s), %d extra (%s)"
                           % (len(missing), " ".join(missing[:3]), len(extra), " ".join(extra[:3])))
    turned = sorted(port for port in layout if layout[port][0] != model[port][0])
    if turned:
        raise CompareError("direction differs at %s" % " ".join(turned[:3]))
    clocks, constants, port_clocks, exceptions = read_constraints(layout_sdc)
    bounds = interpolation_bound(model_lib)

    name = "%s %s" % (level, corner)
    lines = []
    skipped = sorted(port for port in layout if port in clocks or port in constants)
    lines.append("compare views %s: tolerance %.3f ns, interpolation bound %.3f ns in check tables and %.3f ns in delay"
                 " tables, %d ports, not compared: %s"
                 % (name, tolerance, bounds["check"], bounds["delay"], len(layout), " ".join(skipped)))

    # ports that an exception names and the model cannot hold
    noted = {}
    for exception in exceptions:
        named, _, carried = exception_reach(exception, layout, port_clocks)
        if not carried:
            for port in named:
                noted[port] = exception["line"]

    def cause(where):
        port = where.split()[0]
        return ", under %s" % noted[port] if port in noted else ""

    failed = False
    for label, direction, columns in CLASSES:
        differences = []
        missing = []
        extra = []
        for port in sorted(layout):
            if layout[port][0] != direction or port in skipped:
                continue
            for column in columns:
                detailed = layout[port][1][column]
                modelled = model[port][1][column]
                where = "%s %s" % (port, EDGES[column])
                if detailed is None and modelled is None:
                    continue
                if modelled is None:
                    missing.append((where, detailed))
                elif detailed is None:
                    extra.append((where, modelled))
                else:
                    differences.append((modelled - detailed, where, detailed, modelled))
        if not differences and not missing:
            raise CompareError("no %s arcs to compare" % label)
        differences.sort(reverse=True)
        outside = [item for item in differences if item[0] > tolerance]
        verdict = "FAIL" if outside or missing else "PASS"
        failed |= verdict == "FAIL"
        summary = "compare views %s %s: %d arcs" % (name, label, len(differences))
        if differences:
            summary += ", largest optimism %+.3f ns at %s" % differences[0][:2]
            free = [item for item in differences if item[1].split()[0] not in noted]
            if free and free[0] != differences[0]:
                summary += " (%+.3f ns at %s outside the exceptions)" % free[0][:2]
            summary += ", largest pessimism %+.3f ns at %s" % differences[-1][:2]
        summary += ", %d optimistic beyond the tolerance, %d only in the layout, %d only in the model: %s" % (
            len(outside), len(missing), len(extra), verdict)
        lines.append(summary)
        for where, detailed in missing[:10]:
            lines.append("compare views %s %s: %s timed in the layout (slack %.3f ns), not in the model%s"
                         % (name, label, where, detailed, cause(where)))
        for where, modelled in extra[:10]:
            lines.append("compare views %s %s: %s timed in the model (slack %.3f ns), not in the layout%s"
                         % (name, label, where, modelled, cause(where)))
        for difference, where, detailed, modelled in outside[:10]:
            lines.append("compare views %s %s: %s optimistic by %.3f ns (layout %.3f, model %.3f ns)%s"
                         % (name, label, where, difference, detailed, modelled, cause(where)))
        if len(outside) > 10:
            lines.append("compare views %s %s: %d more optimistic beyond the tolerance" % (name, label, len(outside) - 10))

    for exception in exceptions:
        named, clocked, carried = exception_reach(exception, layout, port_clocks)
        reach = []
        if named:
            reach.append("names %s" % " ".join(sorted(named)))
        if clocked:
            reach.append("can reach %d ports by their clock" % len(clocked))
        lines.append("compare views %s exception: %s: %s, %s"
                     % (name, exception["line"], "held by the wrapper" if carried else "not carried by the model",
                        ", ".join(reach) or "reaches no port"))
    lines.append("compare views %s: %s" % (name, "FAIL" if failed else "PASS"))
    return lines, not failed


def main():
    try:
        if len(sys.argv) == 5 and sys.argv[1] == "wrapper":
            count = write_wrapper(sys.argv[2], sys.argv[3], sys.argv[4])
            print("compare views: wrapper with %d port declarations" % count)
            return 0
        if len(sys.argv) == 5 and sys.argv[1] == "sdc":
            count = model_sdc(sys.argv[2], sys.argv[3], sys.argv[4])
            print("compare views: model constraints with %d statements" % count)
            return 0
        if len(sys.argv) == 9 and sys.argv[1] == "compare":
            lines, passed = compare(*sys.argv[2:8], float(sys.argv[8]))
            print("\n".join(lines))
            return 0 if passed else 1
    except CompareError as error:
        print("compare views: FAIL, %s" % error)
        return 1
    print("usage: compare_views.py wrapper NETLIST LEVEL OUT | sdc LAYOUT_SDC REFERENCES OUT"
          " | compare LEVEL CORNER LAYOUT MODEL LAYOUT_SDC MODEL_LIB TOLERANCE")
    return 2


if __name__ == "__main__":
    sys.exit(main())
