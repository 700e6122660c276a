#!/usr/bin/env python3
import json
import re
import sys
from pathlib import Path

USAGE = """usage: worst_paths.py level OUTPUT LEVEL SIGNOFF_RUN_FOLDER
       worst_paths.py flat OUTPUT FLAT_TIMING_FOLDER"""

MODES = ("func", "shift", "mbist")
CORNERS = ("SS", "FF")
SIDES = (("setup", "max"), ("hold", "min"))

# A report rounds to 0.1 ps, so its worst path may differ from the exact
# worst slack by half of that.
ROUNDING_PS = 0.05 + 1e-6

SLACK = re.compile(r"^\s*(-?\d+(?:\.\d+)?)\s+slack \((MET|VIOLATED)\)")
PIN = re.compile(r"\s[\^v]\s+(\S+)")
PARTITION = re.compile(r"^(u_part_\d+)/")
COLUMNS = re.compile(r"^\s*(Fanout\s+.*)?Delay\s+Time\s+Description")


class CheckError(Exception):
    pass


def read(path):
    if not path.is_file():
        raise CheckError(f"no file {path}")
    return path.read_text()


# PATH REPORTS
def point(lines, index, key):
    """Name and description of a Startpoint or Endpoint line, with its continuation."""
    text = lines[index][len(key):].strip()
    if index + 1 < len(lines) and re.match(r"^\s+\(", lines[index + 1]):
        text += " " + lines[index + 1].strip()
    name, _, rest = text.partition(" ")
    return name, rest


def parse_path(path, number, lines, scale):
    """One path of an OpenSTA report: its points, slack in ps and the excerpt lines."""
    start, start_text = point(lines, 0, "Startpoint:")
    where = f"{path}: path {number} (from {start})"
    keys = {}
    for index, line in enumerate(lines):
        for key in ("Endpoint:", "Path Group:", "Path Type:"):
            if line.startswith(key) and key not in keys:
                keys[key] = index
    for key in ("Endpoint:", "Path Type:"):
        if key not in keys:
            raise CheckError(f"{where} has no {key[:-1]} line")
    end, end_text = point(lines, keys["Endpoint:"], "Endpoint:")
    group = lines[keys["Path Group:"]].split(":", 1)[1].strip() if "Path Group:" in keys else "none"
    kind = lines[keys["Path Type:"]].split(":", 1)[1].strip()

    header = next((i for i, line in enumerate(lines) if COLUMNS.match(line)), None)
    arrival = next((i for i, line in enumerate(lines) if line.strip().endswith("data arrival time")), None)
    required = None if arrival is None else next(
        (i for i in range(arrival + 1, len(lines)) if lines[i].strip().endswith("data required time")), None)
    slack_index = next((i for i, line in enumerate(lines) if SLACK.match(line)), None)
    for what, found in (("column header", header), ("data arrival time", arrival),
                        ("data required time", required), ("slack line", slack_index)):
        if found is None:
            raise CheckError(f"{where} has no {what}")
    if not header < arrival < required < slack_index:
        raise CheckError(f"{where}: its lines are out of order")

    pins = [i for i in range(header + 2, arrival) if PIN.search(lines[i])]
    if not pins:
        raise CheckError(f"{where} has no pin before its data arrival time")
    end_pin = PIN.search(lines[pins[-1]]).group(1)
    section = [i for i in range(arrival + 1, required + 1) if lines[i].strip()]
    captured = [i for i in section if PIN.search(lines[i])]
    shown = [lines[header]] + lines[max(header + 2, arrival - 2):arrival + 1]
    shown += lines[captured[-1] if captured else section[0]:required + 1] + [lines[slack_index]]
    return {"start": start, "start_text": start_text, "end": end, "end_text": end_text, "end_pin": end_pin,
            "group": group, "type": kind, "slack_ps": float(SLACK.match(lines[slack_index]).group(1)) * scale,
            "lines": [line.rstrip() for line in shown]}


def read_paths(path, scale):
    """Every path of a report_checks file. A report without a path or with a cut path fails."""
    lines = read(path).splitlines()
    starts = [i for i, line in enumerate(lines) if line.startswith("Startpoint:")]
    for line in lines[:starts[0] if starts else len(lines)]:
        if line.strip() and not line.startswith("[WARNING"):
            raise CheckError(f"{path}: unparsed line before the first path: {line.strip()[:80]}")
    if not starts:
        raise CheckError(f"{path}: no path")
    bounds = starts + [len(lines)]
    return [parse_path(path, number + 1, lines[bounds[number]:bounds[number + 1]], scale)
            for number in range(len(starts))]


def worst(paths, kind, path, alone=True):
    """The path of least slack of one type, which must be the report's only type unless alone is false."""
    chosen = [entry for entry in paths if entry["type"] == kind]
    if not chosen or (alone and len(chosen) != len(paths)):
        raise CheckError(f"{path}: {len(chosen)} of {len(paths)} paths of type {kind}")
    return min(chosen, key=lambda entry: entry["slack_ps"])


def agree(found, expected, what):
    if abs(found - expected) > ROUNDING_PS:
        raise CheckError(f"{what}: worst path {found:.1f} ps, but the worst slack is {expected:.3f} ps")


def excerpt(title, entry, note):
    lines = [f"{title}: slack {entry['slack_ps']:.1f} ps{note}, path group {entry['group']}",
             f"  start  {entry['start']} {entry['start_text']}".rstrip(),
             f"  end    {entry['end']} {entry['end_text']}".rstrip()]
    if entry["end_pin"] != entry["end"]:
        lines.append(f"         at {entry['end_pin']}")
    return lines + [f"    {line}" for line in entry["lines"]] + [""]


# SIGN-OFF RUNS
def level_excerpts(level, run):
    report = json.loads(read(run / "report.json"))
    if report.get("name") != level:
        raise CheckError(f"{run / 'report.json'} is the run of {report.get('name')}, not {level}")
    kind = "a release run" if report.get("release") is True else "not a release run"
    lines = [f"Worst paths of {level}, sign-off run {run}",
             f"report.json: SIGNOFF {report.get('verdict')}, {kind}, signoff {report.get('version')}",
             "Taken from timing/MODE/CORNER/setup.rpt and hold.rpt, whose times are in ns.",
             "Setup covers every max check (recovery and output ports included), hold every min check.",
             "Each slack agrees with the run's worst slack in sta.tsv to within the report's rounding.",
             ""]
    for mode in MODES:
        for corner in CORNERS:
            folder = run / "timing" / mode / corner
            facts = dict(re.findall(r"^worst\t(max|min)\t(-?[\d.]+)$", read(folder / "sta.tsv"), re.M))
            for check, side in SIDES:
                if side not in facts:
                    raise CheckError(f"{folder / 'sta.tsv'}: no worst {side} slack")
                expected = 1e3 * float(facts[side])
                entry = worst(read_paths(folder / f"{check}.rpt", 1e3), side, folder / f"{check}.rpt")
                agree(entry["slack_ps"], expected, f"{folder / check}.rpt")
                lines += excerpt(f"{mode} {corner} {check}", entry, f" (sta.tsv {expected:.3f} ps)")
    return lines


# FLAT TIMING
def flat_excerpts(folder):
    lines = [f"Worst paths of the flat timing check, {folder}",
             "Taken from MODE_CORNER.rpt.paths and MODE_CORNER.rpt.boundary, whose times are in ps.",
             "A boundary path starts and ends in different hierarchies (two partitions u_part_N, or one",
             "partition and the top's own logic). Each slack agrees with the check's MODE_CORNER.rpt.",
             ""]
    for mode in MODES:
        for corner in CORNERS:
            name = f"{mode}_{corner}"
            text = read(folder / f"{name}.rpt")
            verdict = re.search(rf"^flat timing {mode} {corner}: (PASS|FAIL.*)$", text, re.M)
            if not verdict:
                raise CheckError(f"{folder / name}.rpt: no verdict")
            lines.append(f"{mode} {corner}: flat timing {verdict.group(1)}")
            all_paths = read_paths(folder / f"{name}.rpt.paths", 1.0)
            boundary_paths = None
            for check, side in SIDES:
                summary = re.search(rf"^{check}\s+worst slack\s+(-?[\d.]+) ps", text, re.M)
                if not summary:
                    raise CheckError(f"{folder / name}.rpt: no worst {check} slack")
                entry = worst(all_paths, side, folder / f"{name}.rpt.paths", alone=False)
                agree(entry["slack_ps"], float(summary.group(1)), f"{folder / name}.rpt.paths")
                lines += excerpt(f"{mode} {corner} {check}", entry, "")

                summary = re.search(rf"^boundary {check}(:| +worst slack +(-?[\d.]+) ps from (\S+) to (\S+))(.*)$",
                                    text, re.M)
                if not summary:
                    raise CheckError(f"{folder / name}.rpt: no boundary {check} line (a report older than the "
                                     "boundary paths in flat_timing.tcl)")
                if summary.group(1) == ":":
                    raise CheckError(f"{folder / name}.rpt: boundary {check}:{summary.group(5)}")
                if boundary_paths is None:
                    boundary_paths = read_paths(folder / f"{name}.rpt.boundary", 1.0)
                entry = worst(boundary_paths, side, folder / f"{name}.rpt.boundary", alone=False)
                agree(entry["slack_ps"], float(summary.group(2)), f"{folder / name}.rpt.boundary")
                for reported, named in ((summary.group(3), entry["start"]), (summary.group(4), entry["end"])):
                    if reported != named and not reported.startswith(named + "/"):
                        raise CheckError(f"{folder / name}.rpt.boundary: path at {named}, the report names {reported}")
                ends = [PARTITION.match(entry[key]) for key in ("start", "end")]
                ends = [match.group(1) if match else "top" for match in ends]
                if ends[0] == ends[1]:
                    raise CheckError(f"{folder / name}.rpt.boundary: {check} path within {ends[0]}")
                lines += excerpt(f"{mode} {corner} {check} across a partition boundary ({ends[0]} to {ends[1]})",
                                 entry, "")
    return lines


def main():
    if len(sys.argv) == 5 and sys.argv[1] == "level":
        name = sys.argv[3]
    elif len(sys.argv) == 4 and sys.argv[1] == "flat":
        name = "flat timing"
    else:
        sys.exit(USAGE)
    output = Path(sys.argv[2])
    output.unlink(missing_ok=True)
    try:
        lines = level_excerpts(name, Path(sys.argv[4])) if sys.argv[1] == "level" else flat_excerpts(Path(sys.argv[3]))
    except (CheckError, OSError, ValueError) as error:
        print(f"FAIL worst paths {name}: {error}")
        sys.exit(1)
    output.write_text("\n".join(lines) + "\n")
    count = sum(bool(re.match(r"\S.*: slack ", line)) for line in lines)
    print(f"worst paths {name}: {count} paths in {output}")


if __name__ == "__main__":
    main()
