#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco_wire_compare.py
# Routed wires of two final DEFs compared net by net
# ----------------------------------------------------------------------------

import argparse
import collections
import re
import sys

VIA_NAME = re.compile(r"^via(\d)_?\d", re.IGNORECASE)
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def via_cuts(lines):
    cuts = {}
    for line in lines:
        match = re.match(r"\s*-\s+(\S+)", line)
        if not match:
            continue
        layers = re.search(r"LAYERS\s+\S+\s+(\S+)\s+\S+", line) or re.search(r"RECT\s+(V\d)\s", line)
        if layers:
            cuts[match.group(1)] = layers.group(1)
    return cuts


def statements(text):
    body = text.split("+ ROUTED", 1)
    if len(body) < 2:
        return []
    routed = re.split(r"\+\s*(?:SOURCE|USE|WEIGHT|NONDEFAULTRULE|FIXEDBUMP|SHIELDNET)\b", body[1])[0]
    return [" ".join(part.split()) for part in routed.rstrip(" ;\n").split("NEW")]


def read_def(path):
    units = None
    cuts = {}
    nets = {}
    with open(path) as stream:
        lines = iter(stream)
        for line in lines:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("VIAS "):
                block = []
                for line in lines:
                    if line.startswith("END VIAS"):
                        break
                    if re.match(r"\s*-\s", line) or not block:
                        block.append(line.rstrip("\n"))
                    else:
                        block[-1] += " " + line.strip()
                cuts = via_cuts(block)
            elif line.startswith("NETS "):
                text = None
                for line in lines:
                    if line.startswith("END NETS"):
                        break
                    if re.match(r"\s*-\s", line):
                        text = line
                    else:
                        text += line
                    if text is not None and text.rstrip().endswith(";"):
                        header = text.split("\n", 1)[0].split()
                        kind = "clock" if "+ USE CLOCK" in text else "signal"
                        nets[header[1]] = (kind, statements(text))
                        text = None
    if units is None or not nets:
        sys.exit(f"{path}: no UNITS or no NETS section")
    return units, cuts, nets


def totals(units, cuts, nets):
    length = collections.Counter()
    vias = collections.Counter()
    for kind, parts in nets.values():
        for part in parts:
            fields = part.split()
            if not fields:
                continue
            layer = fields[0]
            points = POINT.findall(part)
            tail = part.rsplit(")", 1)[-1].split()
            if "RECT" in fields or "VIRTUAL" in fields:
                continue
            if len(points) >= 2:
                x, y = points[0]
                for next_x, next_y in points[1:]:
                    next_x = x if next_x == "*" else next_x
                    next_y = y if next_y == "*" else next_y
                    length[layer] += abs(int(next_x) - int(x)) + abs(int(next_y) - int(y))
                    x, y = next_x, next_y
            if tail:
                via = tail[0]
                match = VIA_NAME.match(via)
                cut = cuts.get(via) or (f"V{match.group(1)}" if match else None)
                if cut is None:
                    sys.exit(f"via {via}: cut layer not known")
                vias[cut] += 1
    return {layer: value / units for layer, value in length.items()}, vias


def main():
    parser = argparse.ArgumentParser(description="compare the routed nets of two DEFs")
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--changed", help="write the names of the nets whose wires differ")
    arguments = parser.parse_args()

    before = read_def(arguments.before)
    after = read_def(arguments.after)

    # Nets by state
    counts = collections.Counter()
    changed = []
    for name, (kind, parts) in after[2].items():
        if name not in before[2]:
            counts[kind, "new"] += 1
            changed.append(name)
        elif sorted(parts) != sorted(before[2][name][1]):
            counts[kind, "changed"] += 1
            changed.append(name)
        else:
            counts[kind, "same"] += 1
    for name, (kind, _) in before[2].items():
        if name not in after[2]:
            counts[kind, "removed"] += 1

    print(f"{'nets':<8} {'same':>8} {'changed':>8} {'new':>6} {'removed':>8}")
    for kind in ("signal", "clock"):
        print(f"{kind:<8} {counts[kind, 'same']:>8} {counts[kind, 'changed']:>8} "
              f"{counts[kind, 'new']:>6} {counts[kind, 'removed']:>8}")

    # Wire and vias by layer
    length_before, vias_before = totals(*before)
    length_after, vias_after = totals(*after)
    print(f"\n{'layer':<6} {'before um':>12} {'after um':>12} {'change':>8}")
    for layer in sorted(set(length_before) | set(length_after)):
        old, new = length_before.get(layer, 0.0), length_after.get(layer, 0.0)
        share = f"{100 * (new - old) / old:+.2f}%" if old else "new"
        print(f"{layer:<6} {old:>12.1f} {new:>12.1f} {share:>8}")
    old, new = sum(length_before.values()), sum(length_after.values())
    print(f"{'all':<6} {old:>12.1f} {new:>12.1f} {100 * (new - old) / old:+.2f}%")
    print(f"\n{'cut':<6} {'before':>10} {'after':>10} {'change':>8}")
    for cut in sorted(set(vias_before) | set(vias_after)):
        old, new = vias_before.get(cut, 0), vias_after.get(cut, 0)
        share = f"{100 * (new - old) / old:+.2f}%" if old else "new"
        print(f"{cut:<6} {old:>10} {new:>10} {share:>8}")
    old, new = sum(vias_before.values()), sum(vias_after.values())
    print(f"{'all':<6} {old:>10} {new:>10} {100 * (new - old) / old:+.2f}%")

    if arguments.changed:
        with open(arguments.changed, "w") as stream:
            stream.write("\n".join(sorted(changed)) + "\n")


if __name__ == "__main__":
    main()
