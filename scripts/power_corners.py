#!/usr/bin/env python3
import csv
import hashlib
import json
import re
import sys
from pathlib import Path

USAGE = "usage: power_corners.py FOLDER REPORT PART_NETLIST TOP_NETLIST PART_SIGNOFF_JSON TOP_SIGNOFF_JSON"

CORNERS = {"SS": 0.63, "TT": 0.70, "FF": 0.77}
LEVELS = ("dfea_part", "dfea_top")
BANK_CELL = "fakeram_256x64"
PART_CELL = "dfea_part"
BANKS_PER_PART = 5
PARTS = 8

# Each busy bank draws 3 mW at peak at 1,050 MHz, so 3 mW times 1,100 / 1,050 at the 1,100 MHz grade. The
# bank's view has a typical corner only, and where its own figure (internal and leakage) comes out lower,
# the difference is added to the bank.
BANK_PEAK_W = 3.0e-3 * 1100 / 1050

# Pins whose activity the workload does not set, as a share of all pins, at most.
UNSET_SHARE = 0.05

# The typical corner must give sign-off's figure, without the bank top-up, to this fraction.
SIGNOFF_TOLERANCE = 0.005

SUMMARY = re.compile(r"^POWER (\S+) (\S+) activity (\d+) user (\d+) other unlinked (\S*)$")


class CheckError(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def read_table(path):
    if not path.is_file():
        raise CheckError(f"no file {path}")
    rows = []
    with open(path, newline="") as handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, [])
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise CheckError(f"{path}: unknown header {header}")
        for number, row in enumerate(reader, start=2):
            try:
                rows.append((row[0], row[1], *(float(value) for value in row[2:6])))
            except (IndexError, ValueError):
                raise CheckError(f"{path}:{number}: unparsed line {' '.join(row)[:80]}")
    if not rows:
        raise CheckError(f"{path}: no instance")
    return rows


def read_summary(path, level, corner):
    if not path.is_file():
        raise CheckError(f"no file {path}")
    match = None
    for line in path.read_text().splitlines():
        match = SUMMARY.match(line) or match
    if not match:
        raise CheckError(f"{path}: no POWER line")
    if match.group(1) != level or match.group(2) != corner:
        raise CheckError(f"{path}: the run is of {match.group(1)} {match.group(2)}")
    user, other = int(match.group(3)), int(match.group(4))
    return user, other, [cell for cell in match.group(5).split(",") if cell]


def sums(rows):
    return [sum(row[column] for row in rows) for column in (2, 3, 4, 5)]


def main():
    if len(sys.argv) != 7:
        sys.exit(USAGE)
    folder = Path(sys.argv[1])
    report = Path(sys.argv[2])
    netlists = {"dfea_part": Path(sys.argv[3]), "dfea_top": Path(sys.argv[4])}
    signoff = {"dfea_part": Path(sys.argv[5]), "dfea_top": Path(sys.argv[6])}
    failures = []
    lines = []

    for level in LEVELS:
        if netlists[level].is_file():
            lines.append(f"netlist {level}: {netlists[level]} sha256 {sha256(netlists[level])}")
        else:
            failures.append(f"{level}: no netlist {netlists[level]}")
    lines.append(f"bank power from the typical view at every corner, raised to {1e3 * BANK_PEAK_W:.3f} mW "
                 "where its internal and leakage power are lower")
    lines.append("")

    # PARTITION
    part_total = {}
    part_plain = {}
    bank_lines = []
    results = {}
    for corner in CORNERS:
        try:
            rows = read_table(folder / f"dfea_part_{corner}.tsv")
            user, other, unlinked = read_summary(folder / f"dfea_part_{corner}.log", "dfea_part", corner)
        except CheckError as error:
            failures.append(f"dfea_part {corner}: {error}")
            continue
        pins = user + other
        if unlinked:
            failures.append(f"dfea_part {corner}: cells without a Liberty view: {', '.join(unlinked)}")
        if pins == 0 or other > UNSET_SHARE * pins:
            failures.append(f"dfea_part {corner}: {other} of {pins} pins without activity")
        banks = [row for row in rows if row[1] == BANK_CELL]
        if len(banks) != BANKS_PER_PART:
            failures.append(f"dfea_part {corner}: {len(banks)} of {BANKS_PER_PART} banks")
        top_up = {row[0]: max(0.0, BANK_PEAK_W - row[2] - row[4]) for row in banks}
        internal, switching, leakage, total = sums(rows)
        part_plain[corner] = total
        part_total[corner] = total + sum(top_up.values())
        results[("dfea_part", corner)] = (internal, switching, leakage, sum(top_up.values()), part_total[corner])
        for row in banks:
            bank_lines.append(f"{corner:6} {row[0]:16} {1e3 * row[2]:9.4f} {1e3 * row[4]:8.4f} {1e3 * (row[2] + row[4]):8.4f} "
                              f"{1e3 * top_up[row[0]]:7.4f} {1e3 * row[3]:10.4f}")
        with open(folder / f"dfea_part_{corner}.watts", "w") as handle:
            handle.write("instance\twatts\n")
            for row in rows:
                handle.write(f"{row[0]}\t{row[5] + top_up.get(row[0], 0.0):.6e}\n")
        if corner == "TT":
            with open(folder / "dfea_part_TT_plain.watts", "w") as handle:
                handle.write("instance\twatts\n")
                for row in rows:
                    handle.write(f"{row[0]}\t{row[5]:.6e}\n")

    # TOP
    # Each placement of the partition draws the partition run's power, as in sign-off.
    top_plain = {}
    for corner in CORNERS:
        try:
            rows = read_table(folder / f"dfea_top_{corner}.tsv")
            user, other, unlinked = read_summary(folder / f"dfea_top_{corner}.log", "dfea_top", corner)
        except CheckError as error:
            failures.append(f"dfea_top {corner}: {error}")
            continue
        pins = user + other
        if unlinked:
            failures.append(f"dfea_top {corner}: cells without a Liberty view: {', '.join(unlinked)}")
        if pins == 0 or other > UNSET_SHARE * pins:
            failures.append(f"dfea_top {corner}: {other} of {pins} pins without activity")
        parts = [row for row in rows if row[1] == PART_CELL]
        own = [row for row in rows if row[1] != PART_CELL]
        if len(parts) != PARTS:
            failures.append(f"dfea_top {corner}: {len(parts)} of {PARTS} partitions")
        if corner not in part_total:
            failures.append(f"dfea_top {corner}: no partition power at this corner")
            continue
        internal, switching, leakage, total = sums(own)
        top_plain[corner] = total + PARTS * part_plain[corner]
        results[("dfea_top", corner)] = (internal, switching, leakage, PARTS * (part_total[corner] - part_plain[corner]),
                                         total + PARTS * part_total[corner])
        with open(folder / f"dfea_top_{corner}.watts", "w") as handle:
            handle.write("instance\twatts\n")
            for row in own:
                handle.write(f"{row[0]}\t{row[5]:.6e}\n")
            for row in parts:
                handle.write(f"{row[0]}\t{part_total[corner]:.6e}\n")
        if corner == "TT":
            with open(folder / "dfea_top_TT_plain.watts", "w") as handle:
                handle.write("instance\twatts\n")
                for row in own:
                    handle.write(f"{row[0]}\t{row[5]:.6e}\n")
                for row in parts:
                    handle.write(f"{row[0]}\t{part_plain[corner]:.6e}\n")

    # TABLE
    lines.append(f"{'corner':6} {'level':9} {'internal':>9} {'switching':>9} {'leakage':>8} {'top-up':>7} "
                 f"{'peak mW':>9} {'mA':>7}   (own cells of the level and bank top-up, mW)")
    for corner in CORNERS:
        for level in LEVELS:
            if (level, corner) in results:
                internal, switching, leakage, top_up, total = results[(level, corner)]
                lines.append(f"{corner:6} {level:9} {1e3 * internal:9.3f} {1e3 * switching:9.3f} {1e3 * leakage:8.3f} "
                             f"{1e3 * top_up:7.3f} {1e3 * total:9.3f} {1e3 * total / CORNERS[corner]:7.2f}")
    peaks = {corner: results[("dfea_top", corner)][4] for corner in CORNERS if ("dfea_top", corner) in results}
    if peaks:
        worst = max(peaks, key=peaks.get)
        lines.append(f"highest peak: {worst}, {1e3 * peaks[worst]:.3f} mW")
    lines.append("")
    lines.append(f"{'corner':6} {'bank':16} {'internal':>9} {'leakage':>8} {'own mW':>8} {'top-up':>7} {'switching':>10}")
    lines += bank_lines
    lines.append("")

    # SIGN-OFF
    plain = {"dfea_part": part_plain, "dfea_top": top_plain}
    for level in LEVELS:
        try:
            figures = json.loads(signoff[level].read_text())["figures"]
            reference = float(figures["power_mw"]) * 1e-3
        except (OSError, ValueError, KeyError, TypeError) as error:
            failures.append(f"{level}: no power figure in {signoff[level]} ({error})")
            continue
        if "TT" not in plain[level]:
            failures.append(f"{level}: no typical figure to compare with sign-off")
            continue
        ratio = plain[level]["TT"] / reference - 1.0
        lines.append(f"sign-off {level}: TT without top-up {1e3 * plain[level]['TT']:.3f} mW, sign-off "
                     f"{1e3 * reference:.3f} mW ({signoff[level]}, sha256 {sha256(signoff[level])[:16]}), {100 * ratio:+.2f}%")
        if abs(ratio) > SIGNOFF_TOLERANCE:
            failures.append(f"{level} TT: {100 * ratio:+.2f}% against sign-off, beyond {100 * SIGNOFF_TOLERANCE:.1f}%")

    lines += [f"FAIL {failure}" for failure in failures]
    lines.append(f"power corners: {'FAIL' if failures else 'PASS'}")
    report.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
