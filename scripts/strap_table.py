#!/usr/bin/env python3
import hashlib
import json
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

USAGE = "usage: strap_table.py DEF SIGNOFF_REPORT_JSON"
NETS = ("VDD", "VSS")
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def fail(message):
    print(f"FAIL {message}")
    print("strap table: FAIL")
    sys.exit(1)


def special_nets(path):
    """Text of each supply net's entry in SPECIALNETS."""
    entries = defaultdict(list)
    current = None
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("SPECIALNETS"):
                inside = True
                continue
            if line.startswith("END SPECIALNETS"):
                break
            if not inside:
                continue
            match = re.match(r"\s*-\s+(\S+)", line)
            if match:
                current = match.group(1)
            if current in NETS:
                entries[current].append(line)
    return {net: " ".join(lines) for net, lines in entries.items()}


def segments(text):
    """(layer, width, shape, points, via) of each ROUTED or NEW item."""
    for item in re.split(r"\+ ROUTED |\bNEW ", text)[1:]:
        item = item.split(";")[0].split("+ USE")[0]
        fields = item.split()
        layer, width = fields[0], int(fields[1])
        shape = re.search(r"\+ SHAPE (\w+)", item)
        points = []
        for x, y in POINT.findall(item):
            last_x, last_y = points[-1] if points else (None, None)
            points.append((last_x if x == "*" else int(x), last_y if y == "*" else int(y)))
        via = item[item.rfind(")") + 1:].split()
        yield layer, width, shape.group(1) if shape else "", points, via[0] if via else ""


def main():
    if len(sys.argv) != 3:
        sys.exit(USAGE)
    def_path, report_path = Path(sys.argv[1]), Path(sys.argv[2])
    if not def_path.is_file():
        fail(f"no file {def_path}")
    digest = hashlib.sha256(def_path.read_bytes()).hexdigest()

    # The DEF must be the one that sign-off read.
    try:
        inputs = json.loads(report_path.read_text())["inputs"]
    except (OSError, ValueError, KeyError) as error:
        fail(f"no inputs in {report_path} ({error})")
    signed = [value for key, value in inputs.items() if key.endswith(f"/final/{def_path.name}")]
    if signed != [digest]:
        fail(f"{def_path} (sha256 {digest[:16]}) is not the DEF of {report_path}")

    units = None
    with open(def_path) as handle:
        for line in handle:
            match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
                break
    if not units:
        fail(f"{def_path}: no UNITS")

    nets = special_nets(def_path)
    if set(nets) != set(NETS):
        fail(f"{def_path}: supply nets {sorted(nets)} in SPECIALNETS")

    straps = defaultdict(set)
    vias = Counter()
    for net, text in nets.items():
        for layer, width, shape, points, via in segments(text):
            if via:
                vias[(net, layer, via)] += 1
                continue
            if width == 0 or shape == "DRCFILL" or len(points) != 2:
                continue
            (x0, y0), (x1, y1) = points
            kind = "rail" if shape == "FOLLOWPIN" else "strap"
            # Straps are grouped by their span as well, which parts the top's own straps from those
            # over the partitions.
            if y0 == y1:
                span = (min(x0, x1), max(x0, x1))
                straps[(layer, kind, "horizontal", width, net, span)].add(y0)
            elif x0 == x1:
                span = (min(y0, y1), max(y0, y1))
                straps[(layer, kind, "vertical", width, net, span)].add(x0)
    if not straps:
        fail(f"{def_path}: no supply wire")

    um = lambda value: f"{value / units:.3f}"
    print(f"DEF {def_path} sha256 {digest}")
    print(f"{'layer':5} {'kind':5} {'direction':10} {'width':>6} {'net':4} {'lines':>5} {'first':>9} {'last':>9} "
          f"{'span from':>9} {'to':>9}  pitches (count)")
    for key in sorted(straps, key=lambda key: (int(key[0][1:]), key[1], key[3], key[5], key[4])):
        layer, kind, direction, width, net, (low, high) = key
        centres = sorted(straps[key])
        steps = Counter(b - a for a, b in zip(centres, centres[1:]))
        pitches = ", ".join(f"{um(step)} ({count})" for step, count in steps.most_common(3))
        print(f"{layer:5} {kind:5} {direction:10} {um(width):>6} {net:4} {len(centres):5d} {um(centres[0]):>9} "
              f"{um(centres[-1]):>9} {um(low):>9} {um(high):>9}  {pitches}")
    print()
    print(f"{'net':4} {'layer':5} {'via':36} {'count':>6}")
    for (net, layer, via), count in sorted(vias.items(), key=lambda item: (item[0][1], item[0][2], item[0][0])):
        print(f"{net:4} {layer:5} {via:36} {count:6d}")
    print("strap table: PASS")


if __name__ == "__main__":
    main()
