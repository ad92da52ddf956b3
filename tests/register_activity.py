#!/usr/bin/env python3
import argparse
import re
import sys


def fail(level, message):
    print(f"register activity of {level}: FAIL, {message}")
    sys.exit(1)


def read_header(vcd, scope):
    # variables below the design's scope, by their path inside it
    variables = {}
    stack = []
    for line in vcd:
        words = line.split()
        if not words:
            continue
        if words[0] == "$scope":
            stack.append(words[2])
        elif words[0] == "$upscope":
            stack.pop()
        elif words[0] == "$var":
            path = ".".join(stack)
            if path == scope or path.startswith(scope + "."):
                inner = path[len(scope) + 1:]
                name = words[4]
                width = int(words[2])
                found = re.fullmatch(r"\[(-?\d+)(?::(-?\d+))?\]", words[5]) if len(words) > 6 else None
                if found:
                    msb = int(found.group(1))
                    lsb = int(found.group(2) if found.group(2) is not None else found.group(1))
                else:
                    msb, lsb = width - 1, 0
                key = f"{inner}.{name}" if inner else name
                variables.setdefault(key, (words[3], width, msb, lsb))
        elif words[0] == "$enddefinitions":
            return variables
    return None


def locate(variables, register):
    # a register bit named as in the netlist (scope.name[bit]$_CELL_) on its dumped variable
    name = register.split("$")[0]
    found = re.fullmatch(r"(.*?)((?:\[\d+\])*)", name)
    base, indices = found.group(1), [int(index) for index in re.findall(r"\d+", found.group(2))]
    candidates = []
    if not indices:
        candidates.append((base, None))
    else:
        candidates.append((base, indices[-1]) if len(indices) == 1 else
                          (base + "".join(f"[{index}]" for index in indices[:-1]), indices[-1]))
        candidates.append((base + "".join(f"[{index}]" for index in indices), None))
    for key, bit in candidates:
        if key not in variables:
            continue
        code, width, msb, lsb = variables[key]
        if bit is None:
            if width == 1:
                return code, width, 0, key
            continue
        if min(msb, lsb) <= bit <= max(msb, lsb):
            return code, width, (bit - lsb) if msb >= lsb else (lsb - bit), key
    return None


def folded(variable):
    # a vector's name with its generate and array indices folded, and the copy that they name
    return re.sub(r"\[\d+\]", "[*]", variable), ",".join(re.findall(r"\[(\d+)\]", variable))


def widened(value, width):
    if len(value) >= width:
        return value[-width:]
    fill = value[0] if value[0] in "xz" else "0"
    return fill * (width - len(value)) + value


def main():
    parser = argparse.ArgumentParser(prog="tests/register_activity.py")
    parser.add_argument("level")
    parser.add_argument("--groups", required=True)
    parser.add_argument("--vcd", required=True)
    parser.add_argument("--scope", required=True)
    parser.add_argument("--reset", action="append", default=[], help="PORT:low or PORT:high")
    parser.add_argument("--table", required=True)
    parser.add_argument("--by-vector", dest="vectors", metavar="VECTORS",
                        help="free-clock registers with their power, for a table by register vector")
    parser.add_argument("--vector-table")
    parser.add_argument("--run", default="", help="sign-off run that gave the power, for the table's title")
    arguments = parser.parse_args()
    level = arguments.level
    if arguments.vectors and not arguments.vector_table:
        fail(level, "--by-vector needs --vector-table")

    # register groups from the netlist
    registers = []
    groups = {}
    with open(arguments.groups) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["register", "group", "clock", "root", "edge", "instance"]:
            fail(level, f"{arguments.groups} has no register table")
        for line in table:
            register, group, clock, root, edge, copy = line.rstrip("\n").split("\t")
            key = (group, clock)
            groups.setdefault(key, {"root": root, "edge": edge, "registers": 0, "changed": 0, "off_edge": 0,
                                    "copies": {}, "index": len(groups)})
            groups[key]["registers"] += 1
            groups[key]["copies"].setdefault(copy, 0)
            registers.append((register, key, copy))
    if not registers:
        fail(level, f"{arguments.groups} lists no register")

    # free-clock registers with their power
    powered = {}
    spares = []
    if arguments.vectors:
        try:
            table = open(arguments.vectors)
        except OSError as error:
            fail(level, f"cannot read {arguments.vectors}: {error}")
        with table:
            if table.readline().rstrip("\n").split("\t") != ["register", "source", "clock", "mw"]:
                fail(level, f"{arguments.vectors} has no register table")
            for line in table:
                register, source, root, value = line.rstrip("\n").split("\t")
                if source == "spare":
                    spares.append((root, float(value)))
                else:
                    powered[register] = float(value)
        grouped = {register for register, _, _ in registers}
        strays = sorted(set(powered) - grouped)
        if strays:
            fail(level, f"{len(strays)} registers of {arguments.vectors} are not in {arguments.groups}, "
                        f"such as {strays[0]}")
        if not powered:
            fail(level, f"{arguments.vectors} lists no free-clock register")
    keys = sorted(groups, key=lambda key: groups[key]["index"])

    try:
        vcd = open(arguments.vcd)
    except OSError as error:
        fail(level, f"cannot read {arguments.vcd}: {error}")
    variables = read_header(vcd, arguments.scope)
    if variables is None:
        fail(level, f"{arguments.vcd} has no header")

    # every register bit on a dumped variable
    watched = {}
    missing = {}
    vectors = {}
    partly_gated = {}
    for register, key, copy in registers:
        found = locate(variables, register)
        if found is None:
            missing.setdefault(key, []).append(register)
            continue
        code, width, bit, variable = found
        watched.setdefault(code, {"width": width, "bits": {}, "vectors": {}})
        watched[code]["bits"].setdefault(bit, set()).add((groups[key]["index"], copy))
        if not arguments.vectors:
            continue
        vector, vector_copy = folded(variable)
        if register not in powered:
            partly_gated[vector] = partly_gated.get(vector, 0) + 1
            continue
        group = groups[key]
        vectors.setdefault(vector, {"root": group["root"], "edge": group["edge"], "copies": {},
                                    "changed": 0, "off_edge": 0, "index": len(vectors)})
        entry = vectors[vector]
        if (entry["root"], entry["edge"]) != (group["root"], group["edge"]):
            fail(level, f"the bits of {vector} are on more than one clock")
        entry["copies"].setdefault(vector_copy, {"registers": 0, "mw": 0.0, "changed": 0})
        entry["copies"][vector_copy]["registers"] += 1
        entry["copies"][vector_copy]["mw"] += powered[register]
        watched[code]["vectors"].setdefault(bit, set()).add((entry["index"], vector_copy))
    if missing:
        described = "; ".join(f"{key[0]} ({key[1]}): {len(names)} of {groups[key]['registers']}, such as {names[0]}"
                              for key, names in missing.items())
        fail(level, f"registers of the netlist with no signal in the simulation: {described}")

    clocks = {}
    for root in {groups[key]["root"] for key in keys}:
        if root not in variables or variables[root][1] != 1:
            fail(level, f"no clock {root} at the design's ports in {arguments.vcd}")
        clocks[variables[root][0]] = root
    resets = {}
    for reset in arguments.reset:
        port, _, active = reset.partition(":")
        if port not in variables:
            fail(level, f"no reset {port} at the design's ports in {arguments.vcd}")
        resets[variables[port][0]] = "0" if active == "low" else "1"
    if not resets:
        fail(level, "no reset is given")

    # one pass over the changes
    # Within a time step the dump holds the settled values, so the values before an edge are those of the
    # last step before it and the values after it are those of the edge's own step.
    interesting = set(watched) | set(clocks) | set(resets)
    group_index = {groups[key]["index"]: key for key in keys}
    vector_index = {entry["index"]: name for name, entry in vectors.items()}
    edges = {(groups[key]["root"], groups[key]["edge"]): 0 for key in keys}
    values = {}
    step = {}
    released = None
    asserted = False
    reset_edges = 0

    def in_reset():
        return any(values.get(code) != ("1" if active == "0" else "0") for code, active in resets.items())

    def settle(time):
        nonlocal released, asserted, reset_edges
        before_reset = in_reset()
        seen = set()
        for code, root in clocks.items():
            if code in step:
                before, after = values.get(code, "x"), step[code]
                if before == "0" and after == "1":
                    seen.add((root, "rising"))
                elif before == "1" and after == "0":
                    seen.add((root, "falling"))
        changed = set()
        changed_vectors = set()
        for code, value in step.items():
            if code not in watched:
                continue
            entry = watched[code]
            width = entry["width"]
            old = widened(values.get(code, "x"), width)
            new = widened(value, width)
            if old == new:
                continue
            for bit, indices in entry["bits"].items():
                if old[width - 1 - bit] != new[width - 1 - bit]:
                    changed |= indices
                    changed_vectors |= entry["vectors"].get(bit, set())
        values.update(step)
        after_reset = in_reset()
        if released is None:
            # the release ends the first reset that the run asserts, and the time before it is left out
            if after_reset and all(values.get(code) in ("0", "1") for code in resets):
                asserted = True
            elif asserted and not after_reset:
                released = time
            return
        if before_reset or after_reset:
            reset_edges += len(seen & set(edges))
            return
        for edge in seen:
            if edge in edges:
                edges[edge] += 1
        for index in {index for index, _ in changed}:
            group = groups[group_index[index]]
            if (group["root"], group["edge"]) in seen:
                group["changed"] += 1
            else:
                group["off_edge"] += 1
        for index, copy in changed:
            group = groups[group_index[index]]
            if (group["root"], group["edge"]) in seen:
                group["copies"][copy] += 1
        for index in {index for index, _ in changed_vectors}:
            vector = vectors[vector_index[index]]
            if (vector["root"], vector["edge"]) in seen:
                vector["changed"] += 1
            else:
                vector["off_edge"] += 1
        for index, copy in changed_vectors:
            vector = vectors[vector_index[index]]
            if (vector["root"], vector["edge"]) in seen:
                vector["copies"][copy]["changed"] += 1

    time = None
    for line in vcd:
        first = line[:1]
        if first == "#":
            if time is not None:
                settle(time)
            step = {}
            time = int(line[1:])
        elif first in ("0", "1", "x", "z", "X", "Z"):
            code = line[1:].strip()
            if code in interesting:
                step[code] = first.lower()
        elif first in ("b", "B"):
            value, _, code = line[1:].partition(" ")
            code = code.strip()
            if code in interesting:
                step[code] = value.lower()
    if time is not None:
        settle(time)
    vcd.close()
    if released is None:
        fail(level, "the resets are never released in the run")

    # table
    lines = [f"register activity of {level} over the workload, from the reset release at {released} to {time} "
             f"in the dump's time units",
             f"{'group':40s} {'clock':48s} {'registers':>9s} {'edges':>6s} {'changing':>8s} {'share':>7s} "
             f"{'per copy':>8s}"]
    problems = []
    for key in keys:
        group = groups[key]
        cycles = edges[(group["root"], group["edge"])]
        if cycles == 0:
            problems.append(f"no edge of {group['root']} after the reset release")
            continue
        share = 100.0 * group["changed"] / cycles
        copies = group["copies"]
        per_copy = 100.0 * sum(copies.values()) / (len(copies) * cycles)
        lines.append(f"{key[0]:40s} {key[1]:48s} {group['registers']:9d} {cycles:6d} {group['changed']:8d} "
                     f"{share:6.1f}% {per_copy:7.1f}%")
        if group["off_edge"]:
            problems.append(f"{key[0]} ({key[1]}) changes {group['off_edge']} times away from an edge of its clock")
    lines.append("share: cycles in which a register of the group changes; per copy: the same for each copy "
                 "of a replicated unit, averaged")
    counted = ", ".join(f"{count} {edge} edges of {root}" for (root, edge), count in sorted(edges.items()))
    lines.append(f"edges counted: {counted}; {reset_edges} edges in a later reset left out")
    with open(arguments.table, "w") as table:
        table.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    summary = ""
    if arguments.vectors:
        summary = vector_table(level, arguments, vectors, edges, partly_gated, spares, problems)
    if problems:
        fail(level, "; ".join(problems))
    print(f"register activity of {level}: PASS, {len(keys)} groups, {len(registers)} registers, {counted}{summary}")


def vector_table(level, arguments, vectors, edges, partly_gated, spares, problems):
    rows = []
    for name, entry in vectors.items():
        cycles = edges[(entry["root"], entry["edge"])]
        if cycles == 0:
            continue
        copies = entry["copies"].values()
        registers = sum(copy["registers"] for copy in copies)
        power = sum(copy["mw"] for copy in copies)
        share = entry["changed"] / cycles
        per_copy = sum(copy["changed"] for copy in copies) / (len(copies) * cycles)
        held = sum(copy["mw"] * (1 - copy["changed"] / cycles) for copy in copies)
        clock = entry["root"] if entry["edge"] == "rising" else f"falling {entry['root']}"
        rows.append((name, clock, registers, len(copies), power, share, per_copy, held))
        if entry["off_edge"]:
            problems.append(f"{name} changes {entry['off_edge']} times away from an edge of its clock")
    rows.sort(key=lambda row: (-row[7], row[0]))

    width = max(len("vector"), *(len(row[0]) for row in rows))
    lines = [f"free-clock register vectors of {level} over the workload, power from {arguments.run}",
             f"{'vector':{width}s} {'clock':8s} {'flops':>5s} {'copies':>6s} {'mW':>7s} {'share':>6s} "
             f"{'per copy':>8s} {'held mW':>7s} {'mW(1-share)':>11s}"]
    for name, clock, registers, copies, power, share, per_copy, held in rows:
        shown = f"{100 * per_copy:7.1f}%" if copies > 1 else ""
        lines.append(f"{name:{width}s} {clock:8s} {registers:5d} {copies:6d} {power:7.3f} {100 * share:5.1f}% "
                     f"{shown:>8s} {held:7.3f} {power * (1 - share):11.3f}")
    total = sum(row[4] for row in rows)
    total_held = sum(row[7] for row in rows)
    total_whole = sum(row[4] * (1 - row[5]) for row in rows)
    registers = sum(row[2] for row in rows)
    lines.append(f"{'total':{width}s} {'':8s} {registers:5d} {'':6s} {total:7.3f} {'':6s} {'':8s} {total_held:7.3f} "
                 f"{total_whole:11.3f}")
    lines.append("share: edges of the vector's clock in which a bit of it changes, over clk cycles or, for ring_clk "
                 "vectors, ring_clk cycles; per copy: the same for each generate or array copy, averaged")
    lines.append("held mW: each copy's mW times the share of edges at which the copy holds, summed over the copies; "
                 "it differs from mW(1-share) only for vectors with copies")
    if spares:
        lines.append(f"spare cells: {len(spares)} free-clock flip-flops, {sum(value for _, value in spares):.3f} mW, "
                     f"not in the RTL and left out")
    for name, count in sorted(partly_gated.items()):
        if name in vectors:
            lines.append(f"{name}: {count} more flip-flops behind a gate, left out")
    with open(arguments.vector_table, "w") as table:
        table.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return f"; {len(rows)} free-clock vectors, {registers} flip-flops, {total:.3f} mW, {total_held:.3f} mW held"


if __name__ == "__main__":
    main()
