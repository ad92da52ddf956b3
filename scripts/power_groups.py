#!/usr/bin/env python3
"""Power of a level by group, from its sign-off run's report and instance table."""
import csv
import json
import re
import sys
from pathlib import Path

SRAM = "sky130_sram_2kbyte_1rw1r_32x512_8"


def fail(message):
    print(f"power groups: FAIL, {message}")
    sys.exit(1)


def main():
    if len(sys.argv) != 2:
        fail("usage: scripts/power_groups.py build/signoff/LEVEL")
    run = Path(sys.argv[1])
    report_file = run / "report.json"
    table_file = run / "power" / "instances.tsv"
    for path in (report_file, table_file):
        if not path.is_file():
            fail(f"no {path}")
    report = json.loads(report_file.read_text())
    figures = report.get("figures", {})
    names = ("power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw")
    missing = [name for name in names if name not in figures]
    if missing:
        fail(f"{report_file} lacks {', '.join(missing)}")
    figure = {name: float(figures[name]["value"] if isinstance(figures[name], dict) else figures[name]) for name in names}

    # the SRAMs' own rows, the hardened blocks' rows
    sram_mw = 0.0
    srams = 0
    blocks = {}
    with table_file.open() as table:
        for row in csv.DictReader(table, delimiter="\t"):
            if row["cell"] == SRAM:
                sram_mw += float(row["total_w"]) * 1e3
                srams += 1
            elif not row["cell"].startswith("sky130_fd_sc_hd__"):
                blocks[row["instance"]] = row["cell"]

    # what the run added to the macros: a fixed figure per SRAM, a block's own run
    notes = [note for check in report["checks"].values() for note in check.get("notes", [])]
    block_mw = 0.0
    for note in notes:
        found = re.match(r"each (\S+) counts with the ([0-9.]+) mW of its own run", note)
        if found:
            count = sum(1 for cell in blocks.values() if cell == found.group(1))
            block_mw += count * float(found.group(2))
    fixed_mw = figure["macro_power_mw"] - sram_mw - block_mw
    if blocks and block_mw == 0.0:
        fail("the report names no block's own power")

    rows = [
        ("SRAM clock edges (Liberty view)", sram_mw),
        (f"SRAM fixed figure ({srams} macros)", fixed_mw),
        (f"partitions ({len(blocks)} at their own runs' power)", block_mw),
        ("clock network", figure["clock_power_mw"]),
        ("registers", figure["sequential_power_mw"]),
        ("combinational logic", figure["combinational_power_mw"]),
    ]
    total = sum(value for _, value in rows)
    if abs(total - figure["power_mw"]) > 0.01 * figure["power_mw"]:
        fail(f"the groups add up to {total:.2f} mW, the run gives {figure['power_mw']:.2f} mW")
    print(f"power groups of {report.get('name', run.name)}: {figure['power_mw']:.2f} mW")
    for name, value in rows:
        if value or name.startswith(("clock", "registers", "combinational")):
            print(f"  {name:45s} {value:8.2f} mW")


if __name__ == "__main__":
    main()
