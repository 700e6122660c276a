#!/usr/bin/env python3
import re
import sys
from pathlib import Path

import numpy

sys.path.insert(0, str(Path(__file__).resolve().parent))
from ir_map import PEAK_SCALE, RAILS, SHARE_AT_PEAK_PCT, TOTAL_PCT, CheckError, draw, read_rail  # noqa: E402

USAGE = "usage: ir_corners.py FOLDER REPORT POWER_REPORT TOP_DEF dfea_part=SIGNOFF_IR dfea_top=SIGNOFF_IR"

CORNERS = {"SS": 0.63, "TT": 0.70, "FF": 0.77}
LEVELS = ("dfea_part", "dfea_top")

# A typical solve on sign-off's own power, without the bank top-up, must give sign-off's worst drop to
# this fraction. With clock gates the banks draw less than 3 mW on the workload, and the top-up then added
# 8% at the top, where it had added about 0.5% before.
SIGNOFF_TOLERANCE = 0.02
SIGNOFF_SOLVE = "TT_plain"

# The solver's own sum of instance power must be the power table's.
POWER_TOLERANCE = 1e-4

ROW = re.compile(r"^(dfea_part|dfea_top)\s+(VDD|VSS)\s+(\d+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+(.*)$")
TOTAL = re.compile(r"^total\s+(VDD|VSS)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)$")
POWER_ROW = re.compile(r"^(SS|TT|FF)\s+(dfea_part|dfea_top)(?:\s+[\d.]+){4}\s+([\d.]+)\s+[\d.]+$")


def read_map_report(path, corner):
    """Rows and totals of one corner's IR map report, and its failures."""
    if not path.is_file():
        raise CheckError(f"no file {path}")
    lines = path.read_text().splitlines()
    if not lines or not lines[0].startswith(f"supply {CORNERS[corner]} V"):
        raise CheckError(f"{path}: not at the {corner} supply of {CORNERS[corner]} V")
    rows, totals, failures, verdict = {}, {}, [], None
    for line in lines[2:]:
        if match := ROW.match(line):
            rows[(match.group(1), match.group(2))] = float(match.group(6))
        elif match := TOTAL.match(line):
            totals[match.group(1)] = float(match.group(3))
        elif line.startswith("FAIL "):
            failures.append(line[5:])
        elif line.startswith("ir map: "):
            verdict = line[8:]
        else:
            raise CheckError(f"{path}: unparsed line {line[:80]}")
    if verdict not in ("PASS", "FAIL") or (verdict == "FAIL") != bool(failures):
        raise CheckError(f"{path}: no verdict")
    return rows, totals, failures


def read_power(path):
    peaks = {}
    for line in path.read_text().splitlines():
        if match := POWER_ROW.match(line):
            peaks[(match.group(2), match.group(1))] = float(match.group(3))
    if not peaks:
        raise CheckError(f"{path}: no power figure")
    return peaks


def solver_power(path):
    match = re.search(r"^instance power: ([\d.]+) mW$", path.read_text() if path.is_file() else "", re.M)
    if not match:
        raise CheckError(f"{path}: no instance power")
    return float(match.group(1))


def partition_origins(path):
    """Lower-left corner in um of each placement of the partition, from the top's DEF."""
    units, origins = None, {}
    with open(path) as handle:
        for line in handle:
            if match := re.match(r"UNITS DISTANCE MICRONS (\d+)", line):
                units = int(match.group(1))
            elif match := re.match(r"\s*- (\S+) dfea_part \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", line):
                if match.group(4) != "N":
                    raise CheckError(f"{path}: {match.group(1)} is placed {match.group(4)}, not N")
                origins[match.group(1)] = (int(match.group(2)), int(match.group(3)))
            elif line.startswith("END COMPONENTS"):
                break
    if not units or len(origins) != 8:
        raise CheckError(f"{path}: {len(origins)} placements of dfea_part")
    return {name: (x / units, y / units) for name, (x, y) in origins.items()}


def total_map(path, corner, rail, origins, folder):
    """Map of both levels added: each partition's drop on top of the top's drop at that partition."""
    supply = CORNERS[corner]
    top_x, top_y, top_drop, top_names = read_rail(folder / "dfea_top" / f"{rail}.voltage.csv", supply, rail)
    part_x, part_y, part_drop, _ = read_rail(folder / "dfea_part" / f"{rail}.voltage.csv", supply, rail)
    at_part = {name: drop for name, drop in zip(top_names, top_drop) if name in origins}
    if set(at_part) != set(origins):
        raise CheckError(f"{corner} {rail}: the top's drop misses partitions {sorted(set(origins) - set(at_part))}")
    keep = numpy.array([name not in origins for name in top_names])
    xs, ys, drops = [top_x[keep]], [top_y[keep]], [top_drop[keep]]
    for name, (x0, y0) in origins.items():
        xs.append(part_x + x0)
        ys.append(part_y + y0)
        drops.append(part_drop + at_part[name])
    scaled = 100.0 * numpy.concatenate(drops) * PEAK_SCALE / supply
    draw(path, numpy.concatenate(xs), numpy.concatenate(ys), scaled / TOTAL_PCT, supply, TOTAL_PCT,
         f"{corner} {rail}, both levels added")
    worst = max(at_part, key=at_part.get)
    return 100.0 * (at_part[worst] + part_drop.max()) * PEAK_SCALE / supply, worst


def main():
    if len(sys.argv) != 7:
        sys.exit(USAGE)
    folder, report, power_report, top_def = (Path(argument) for argument in sys.argv[1:5])
    signoff = dict(argument.split("=", 1) for argument in sys.argv[5:])
    failures = []
    lines = [f"static drop at {PEAK_SCALE} times each corner's peak power, as % of the corner's supply",
             f"{'corner':6} {'level':9} {'peak mW':>9} {'VDD mV':>7} {'VDD %':>6} {'VSS mV':>7} {'VSS %':>6} {'limit %':>7}"]

    try:
        peaks = read_power(power_report)
        origins = partition_origins(top_def)
    except (CheckError, OSError) as error:
        failures.append(str(error))
        peaks, origins = {}, {}

    highest = None
    partition_lines = []
    for corner, supply in CORNERS.items():
        try:
            rows, totals, map_failures = read_map_report(folder / corner / "ir_map.rpt", corner)
        except CheckError as error:
            failures.append(f"{corner}: {error}")
            continue
        failures += [f"{corner} {failure}" for failure in map_failures]
        for level in LEVELS:
            peak = peaks.get((level, corner))
            if peak is None:
                failures.append(f"{corner} {level}: no peak power")
                continue
            cells = []
            for rail in RAILS:
                try:
                    solved = solver_power(folder / corner / level / f"{rail}.log")
                except CheckError as error:
                    failures.append(f"{corner} {level} {rail}: {error}")
                    continue
                if abs(solved / peak - 1.0) > POWER_TOLERANCE:
                    failures.append(f"{corner} {level} {rail}: the grid carried {solved:.3f} mW, not {peak:.3f} mW")
                percent = rows.get((level, rail))
                if percent is None:
                    failures.append(f"{corner} {level} {rail}: no drop")
                    cells += [float("nan")] * 2
                else:
                    cells += [10.0 * percent * supply, percent]
            limit = SHARE_AT_PEAK_PCT[level] * PEAK_SCALE
            lines.append(f"{corner:6} {level:9} {peak:9.3f} " + " ".join(f"{value:{width}.3f}" for value, width in
                                                                         zip(cells, (7, 6, 7, 6))) + f" {limit:7.2f}")
        if set(totals) == set(RAILS):
            lines.append(f"{corner:6} {'total':9} {'':9} {'':7} {totals['VDD']:6.3f} {'':7} {totals['VSS']:6.3f} {TOTAL_PCT:7.2f}")
            for rail in RAILS:
                if highest is None or totals[rail] > highest[2]:
                    highest = (corner, rail, totals[rail])
        else:
            failures.append(f"{corner}: no total over both levels")

        # MAPS
        if origins:
            for rail in RAILS:
                try:
                    worst, name = total_map(folder / corner / f"total_{rail}.png", corner, rail, origins, folder / corner)
                    partition_lines.append(f"{corner} {rail}: {worst:.3f}% at the cells of {name}")
                except CheckError as error:
                    failures.append(f"{corner} {rail}: {error}")

    if highest:
        lines.append(f"highest drop: {highest[0]} {highest[1]} {highest[2]:.3f}% of {TOTAL_PCT}%")
    lines.append("")
    lines.append("both levels added at each partition's supply pins, at 1.25 times peak:")
    lines += partition_lines
    lines.append("")

    # SIGN-OFF
    for level in LEVELS:
        for rail in RAILS:
            try:
                mine = read_rail(folder / SIGNOFF_SOLVE / level / f"{rail}.voltage.csv", CORNERS["TT"], rail)[2].max()
                theirs = read_rail(Path(signoff[level]) / f"{rail}.voltage.csv", CORNERS["TT"], rail)[2].max()
            except (CheckError, KeyError) as error:
                failures.append(f"TT {level} {rail}: no comparison with sign-off ({error})")
                continue
            ratio = mine / theirs - 1.0
            lines.append(f"sign-off TT {level} {rail}: {1e3 * mine:.3f} mV here without the top-up, {1e3 * theirs:.3f} mV in "
                         f"{signoff[level]}, {100 * ratio:+.2f}%")
            if abs(ratio) > SIGNOFF_TOLERANCE:
                failures.append(f"TT {level} {rail}: {1e3 * mine:.3f} mV, {100 * ratio:+.2f}% from sign-off's "
                                f"{1e3 * theirs:.3f} mV")

    lines += [f"FAIL {failure}" for failure in failures]
    lines.append(f"ir corners: {'FAIL' if failures else 'PASS'}")
    report.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
