#!/usr/bin/env python3
"""Logic cone of a net in a flat gate netlist, back to registers and ports, as gates and as a boolean function."""
import argparse
import re
import sys

import sympy

FLOP_PINS = {"Q", "Q_N"}


def read_liberty(path):
    cells = {}
    cell = None
    pin = None
    for line in open(path):
        found = re.match(r'\s*cell\s*\(\s*"?([\w]+)"?\s*\)', line)
        if found:
            cell = cells.setdefault(found.group(1), {"outputs": {}, "sequential": False})
            continue
        if cell is None:
            continue
        found = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
        if found:
            pin = found.group(1)
            continue
        found = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
        if found and pin:
            cell["outputs"][pin] = found.group(1)
        if re.match(r'\s*(ff|latch)\s*\(', line):
            cell["sequential"] = True
    return cells


def read_netlist(path):
    text = open(path).read()
    instances = {}
    for cell, name, pins in re.findall(r"^\s*(sky130\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
        connections = dict(re.findall(r"\.(\w+)\(\s*(.*?)\s*\)\s*(?:,|$)", pins, re.S))
        instances[name.lstrip("\\")] = (cell, {pin: net.strip().lstrip("\\").strip() for pin, net in connections.items()})
    return instances


def liberty_expression(function, inputs):
    text = function.replace("!", "~").replace("*", "&").replace("+", "|")
    text = re.sub(r"(\w)\s+(?=[\w(~])", r"\1 & ", text)
    text = re.sub(r"\)\s+(?=[\w(~])", r") & ", text)
    names = {pin: sympy.Symbol("pin_" + pin) for pin in inputs}
    expression = sympy.sympify(re.sub(r"\b([A-Z]\w*)\b", r"pin_\1", text), locals={"pin_" + k: v for k, v in names.items()})
    return expression, names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("liberty")
    parser.add_argument("register", help="register instance whose D input is traced, or a net with --net")
    parser.add_argument("--net", action="store_true", help="trace the named net instead of a register's D input")
    parser.add_argument("--equals", metavar="EXPRESSION",
                        help="prove the cone equal to this function of the leaves (~ & | ^, leaves in double quotes)")
    arguments = parser.parse_args()

    cells = read_liberty(arguments.liberty)
    instances = read_netlist(arguments.netlist)
    drivers = {}
    for name, (cell, pins) in instances.items():
        for pin in cells.get(cell, {}).get("outputs", {}):
            if pin in pins:
                drivers[pins[pin]] = (name, pin)

    if arguments.net:
        start = arguments.register
    else:
        if arguments.register not in instances:
            print(f"no instance {arguments.register} in {arguments.netlist}")
            return 1
        start = instances[arguments.register][1]["D"]

    gates = []
    symbols = {}
    memo = {}

    # a register's output is named after the register, a port after itself
    def leaf(net):
        name = net
        if net in drivers:
            instance, pin = drivers[net]
            name = re.sub(r"\$_.*$", "", instance) + ("_n" if pin == "Q_N" else "")
        if name not in symbols:
            symbols[name] = sympy.Symbol(name)
        return symbols[name]

    def trace(net):
        if net in memo:
            return memo[net]
        if net in ("1'b0", "1'h0"):
            return sympy.false
        if net in ("1'b1", "1'h1"):
            return sympy.true
        if net not in drivers:
            memo[net] = leaf(net)
            return memo[net]
        name, pin = drivers[net]
        cell, pins = instances[name]
        if cells[cell]["sequential"] or cell.startswith("sky130_sram"):
            memo[net] = leaf(net)
            return memo[net]
        function = cells[cell]["outputs"][pin]
        inputs = [p for p in pins if p != pin and re.search(r"\b%s\b" % p, function)]
        expression, names = liberty_expression(function, inputs)
        gates.append((name, cell, pin, net, {p: pins[p] for p in inputs}))
        result = expression.subs({names[p]: trace(pins[p]) for p in inputs})
        memo[net] = result
        return result

    function = trace(start)
    print(f"cone of {start}: {len(gates)} gates")
    for name, cell, pin, net, inputs in gates:
        joined = ", ".join(f"{p}={n}" for p, n in inputs.items())
        print(f"  {cell} {name}: {pin}={net} <- {joined}")
    print("leaves: " + ", ".join(sorted(symbols)))
    if not arguments.equals:
        if len(symbols) <= 8:
            function = sympy.simplify_logic(function, form="dnf")
        print(f"function: {function}")
        return 0
    if arguments.equals:
        names = {}
        text = re.sub(r'"([^"]+)"', lambda m: names.setdefault(m.group(1), "leaf_%d" % len(names)), arguments.equals)
        unknown = [name for name in names if name not in symbols]
        if unknown:
            print("not leaves of the cone: " + ", ".join(unknown))
            return 1
        claimed = sympy.sympify(text, locals={alias: symbols[name] for name, alias in names.items()})
        difference = sympy.satisfiable(sympy.Xor(function, claimed))
        if difference:
            print("differs, for example at " + ", ".join(f"{k}={int(bool(v))}" for k, v in sorted(difference.items(), key=str)))
            return 1
        print("equal to " + arguments.equals)
    return 0


if __name__ == "__main__":
    sys.exit(main())
