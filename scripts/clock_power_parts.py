#!/usr/bin/env python3
"""Clock power at TT by domain and by part of the tree.

Usage: clock_power_parts.py CLOCK_CELLS_LOG POWER [LABEL]

CLOCK_CELLS_LOG is the log of scripts/clock_cells.tcl on a final database;
POWER is the power folder of the sign-off run on the same database, whose
instances.tsv gives each cell's internal, switching and leakage power at TT
with the workload's activity, or a table of the same columns that
clock_cells.tcl wrote with CHECK_ACTIVITY. A cell's switching power is that of the net it
drives, so a leaf buffer's figure holds its leaf net and the sink pins on it.
The register's own clock-pin power is in the sequential group and is not here.

Fails when a clock cell has no power row, or when the log has no CELLS line.
"""
import os
import re
import sys
from collections import defaultdict


def part_of(name):
    rules = [
        (r"^clkbuf_leaf_", "leaf buffers"),
        (r"^clkload", "tree dummy loads"),
        (r"^clkbuf_balance_", "balance chain"),
        (r"^clkbuf_sram_", "SRAM branch copies"),
        (r"^clkbuf_near_", "far-load buffers"),
        (r"^clkbuf_lone_", "lone-register buffers"),
        (r"^mux_input_", "multiplexer input chains"),
        (r"^clkbuf_clk_core_pin", "head: trunk buffer"),
        (r"^u_clkgen\.", "head: clock generator cells"),
        (r"^_\d+_$", "head: clock generator cells"),
        (r"^clkbuf_\d+_[^\d]", "tree level 0"),
    ]
    for pattern, part in rules:
        if re.match(pattern, name):
            return part
    level = re.match(r"^clkbuf_(\d+)_\d+_", name)
    if level:
        return "tree level %s" % level.group(1)
    return "other"


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    log, power_dir = sys.argv[1], sys.argv[2]
    label = sys.argv[3] if len(sys.argv) > 3 else power_dir
    cells = {}
    counted = None
    for line in open(log):
        fields = line.split()
        if fields[:1] == ["CELL"] and len(fields) == 7:
            cells[fields[1]] = fields[2:]
        elif fields[:1] == ["CELL"]:
            sys.exit("unparsed line: " + line.strip())
        elif fields[:1] == ["CELLS"]:
            counted = int(fields[1])
    if counted is None or counted != len(cells):
        sys.exit("%s: CELLS line missing or count differs (%s against %d)" % (log, counted, len(cells)))
    power = {}
    path = power_dir + "/instances.tsv" if os.path.isdir(power_dir) else power_dir
    with open(path) as table:
        next(table)
        for line in table:
            fields = line.rstrip("\n").split("\t")
            power[fields[0]] = [float(value) for value in fields[2:6]]
    missing = [name for name in cells if name not in power]
    if missing:
        sys.exit("%d clock cells without a power row, first %s" % (len(missing), missing[0]))

    rows = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    rule_rows = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    masters = defaultdict(lambda: defaultdict(int))
    for name, (master, clocks, net, rule, loads) in cells.items():
        domain = clocks if "," not in clocks else "shared: " + clocks
        part = part_of(name)
        for table, key in ((rows, (domain, part)), (rows, ("all", part)), (rows, ("all", "total"))):
            row = table[key]
            row[0] += 1
            for i in range(4):
                row[i + 1] += power[name][i] * 1e3
        if rule != "-":
            row = rule_rows[domain]
            row[0] += 1
            for i in range(4):
                row[i + 1] += power[name][i] * 1e3
        masters[part][master] += 1

    print("%s: clock power at TT by domain and part (mW)" % label)
    print("%s: %-44s %6s %9s %9s %9s %9s" % (label, "domain / part", "cells", "internal", "switching", "leakage", "total"))
    for key in sorted(rows, key=lambda k: (k[0] == "all", k[0], k[1])):
        count, internal, switching, leakage, total = rows[key]
        print("%s: %-44s %6d %9.3f %9.3f %9.3f %9.3f" % (label, " / ".join(key), count, internal, switching, leakage, total))
    for domain in sorted(rule_rows):
        count, internal, switching, leakage, total = rule_rows[domain]
        print("%s: %-44s %6d %9.3f %9.3f %9.3f %9.3f" % (label, domain + " / drives a rule net", count, internal, switching, leakage, total))
    for part in sorted(masters):
        print("%s: masters %s: %s" % (label, part, ", ".join("%s %d" % item for item in sorted(masters[part].items()))))


if __name__ == "__main__":
    main()
