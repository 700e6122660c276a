#!/usr/bin/env python3
import argparse
import os
import re
import sys

# TARGETS
PART_LIMIT_MW = 5.0
ENGINE_SHARE = 0.25
ANNOTATION_FLOOR = 0.95

# Whole-engine idle power of release 1.1 on the layouts of clean-signoff-3,
# measured by this check (make idle-power-1.1) in run idle-power-1.
BASELINE_ENGINE_MW = 200.771
BASELINE_RUN = "idle-power-1"

PARTS = 8
PHY_PORT_BITS = {"dfea_part": 160 + 160 + 5, "dfea_top": 1280 + 1280 + 40}


# REDUCE
# A value counts once simulated time has moved on, so that changes within one
# time step (zero-delay races in the netlist) make no toggle. Only changes
# between 0 and 1 are toggles. Time spent at x or z is kept apart.
class Signal:
    __slots__ = ("value", "since", "toggles", "high", "unknown")

    def __init__(self):
        self.value = "x"
        self.since = 0
        self.toggles = 0
        self.high = 0
        self.unknown = 0

    def settle(self, value, time):
        if value == self.value:
            return
        self.close(time)
        if self.value in "01" and value in "01":
            self.toggles += 1
        self.value = value
        self.since = time

    def close(self, time):
        span = time - self.since
        if self.value == "1":
            self.high += span
        elif self.value != "0":
            self.unknown += span
        self.since = time


def unescape(name):
    return name[1:] if name.startswith("\\") else name


def read_dump(path, scope):
    """Signals by net name below scope, and the dump's first and last times in its units."""
    codes = {}
    names = {}
    stack = []
    timescale = None
    scope_path = scope.split(".")
    with open(path, "r", encoding="ascii", errors="replace") as dump:
        header = []
        for line in dump:
            header.append(line)
            if "$enddefinitions" in line:
                break
        text = " ".join(header).split()
        index = 0
        while index < len(text):
            word = text[index]
            if word == "$timescale":
                end = text.index("$end", index)
                timescale = "".join(text[index + 1:end])
                index = end
            elif word == "$scope":
                stack.append(unescape(text[index + 2]))
                index = text.index("$end", index)
            elif word == "$upscope":
                stack.pop()
                index = text.index("$end", index)
            elif word == "$var":
                end = text.index("$end", index)
                fields = text[index + 1:end]
                width, code, name = int(fields[1]), fields[2], unescape(fields[3])
                if stack[:len(scope_path)] == scope_path:
                    prefix = "/".join(stack[len(scope_path):] + [""])
                    bits = []
                    if width == 1:
                        bits.append(prefix + name)
                    else:
                        match = re.fullmatch(r"\[(\d+):(\d+)\]", fields[4]) if len(fields) > 4 else None
                        if not match:
                            raise SystemExit(f"idle power: FAIL dump: no range for {name} in {path}")
                        left, right = int(match.group(1)), int(match.group(2))
                        step = -1 if left >= right else 1
                        bits = [f"{prefix}{name}[{bit}]" for bit in range(left, right + step, step)]
                    for bit in bits:
                        if bit not in names:
                            names[bit] = Signal()
                    codes.setdefault(code, []).append([names[bit] for bit in bits])
                index = end
            index += 1

        if timescale is None:
            raise SystemExit(f"idle power: FAIL dump: no timescale in {path}")
        if not names:
            raise SystemExit(f"idle power: FAIL dump: no signal below {scope} in {path}")

        # VALUE CHANGES
        first = None
        time = 0
        pending = {}

        def flush():
            for code, value in pending.items():
                for signals in codes.get(code, ()):
                    if len(signals) == 1:
                        signals[0].settle(value[-1] if len(value) > 1 else value, time)
                    else:
                        fill = value[0] if value[0] in "xz" else "0"
                        for signal, bit in zip(signals, value.rjust(len(signals), fill)[-len(signals):]):
                            signal.settle(bit, time)
            pending.clear()

        for line in dump:
            if not line or line[0] in "$\n":
                continue
            head = line[0]
            if head == "#":
                flush()
                time = int(line[1:])
                if first is None:
                    first = time
                    for signal in names.values():
                        signal.since = first
            elif head in "01xzXZ":
                pending[line[1:].rstrip("\n")] = head.lower()
            elif head in "bB":
                value, code = line[1:].split()
                pending[code] = value.lower()
            elif head in "rR":
                continue
            else:
                raise SystemExit(f"idle power: FAIL dump: unread line {line.strip()!r} in {path}")
        flush()
        for signal in names.values():
            signal.close(time)

    if first is None or time <= first:
        raise SystemExit(f"idle power: FAIL dump: no time span in {path}")
    return names, first, time, timescale


def scale_to_ns(timescale):
    match = re.fullmatch(r"(1|10|100)(s|ms|us|ns|ps|fs)", timescale)
    if not match:
        raise SystemExit(f"idle power: FAIL dump: timescale {timescale}")
    unit = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}[match.group(2)]
    return int(match.group(1)) * unit


def reduce(arguments):
    names, first, last, timescale = read_dump(arguments.dump, arguments.scope)
    to_ns = scale_to_ns(timescale)
    with open(arguments.activity, "w") as out:
        out.write(f"window_ns\t{first * to_ns:.3f}\t{last * to_ns:.3f}\n")
        for name in sorted(names):
            signal = names[name]
            out.write(f"{name}\t{signal.toggles}\t{signal.high * to_ns:.3f}\t{signal.unknown * to_ns:.3f}\n")

    toggling = sum(1 for signal in names.values() if signal.toggles)
    unknown = sum(1 for signal in names.values() if signal.unknown)
    clock = names.get(arguments.clock)
    clock_toggles = clock.toggles if clock else 0
    print(f"idle power: dump {arguments.dump}: {len(names)} nets from {first * to_ns:.3f} to {last * to_ns:.3f} ns, "
          f"{toggling} toggling, {unknown} unknown for part of the window, {arguments.clock} {clock_toggles} toggles")
    if clock is None:
        raise SystemExit(f"idle power: FAIL dump: no net {arguments.clock} below {arguments.scope}")


# JUDGE
CATEGORIES = ["banks", "registers", "clock tree", "gates", "rest"]
NUMBER = r"([-+\d.e]+)"
SUMMARY_LINES = {
    "run": re.compile(r"run (\S+) (\S+)$"),
    "window": re.compile(r"window ([\d.]+) ns, (\d+) core cycles$"),
    "pins": re.compile(r"pins (\d+) annotated (\d+) unconnected (\d+) unannotated (\d+)$"),
    "clock": re.compile(r"clock nets (\d+) annotated (\d+) toggling (\d+)$"),
    "gated": re.compile(r"gated clock nets (\d+) toggling (\d+)$"),
    "registers": re.compile(r"registers (\d+) gated (\d+) banks (\d+) gated (\d+)$"),
    "group": re.compile(rf"group (\S+) (banks|registers|clock_tree|gates|rest) {NUMBER} {NUMBER} {NUMBER} {NUMBER} (\d+)$"),
    "engine": re.compile(rf"engine {NUMBER}$"),
    "note": re.compile(r"note (.*)$"),
    "fail": re.compile(r"FAIL (.*)$"),
    "end": re.compile(r"end$"),
}


class Unparsed(Exception):
    pass


def read_summary(path):
    """The power session's summary of one level. Every line must be of a known kind."""
    summary = {"groups": {}, "notes": [], "failures": []}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            for key, pattern in SUMMARY_LINES.items():
                match = pattern.match(line)
                if match:
                    break
            else:
                raise Unparsed(f"{path}:{number}: {line!r}")
            values = match.groups()
            if key == "group":
                scope, category = values[0], values[1].replace("_", " ")
                summary["groups"].setdefault(scope, {})[category] = [float(value) for value in values[2:6]] + [int(values[6])]
            elif key in ("note", "fail"):
                summary["notes" if key == "note" else "failures"].append(values[0])
            elif key == "run":
                summary["level"], summary["corner"] = values
            elif key == "window":
                summary["window_ns"], summary["cycles"] = float(values[0]), int(values[1])
            elif key == "engine":
                summary["engine_w"] = float(values[0])
            elif key == "end":
                summary["end"] = True
            else:
                summary[key] = tuple(int(value) for value in values)
    for key in ("level", "window_ns", "pins", "clock", "registers", "engine_w", "end"):
        if key not in summary:
            raise Unparsed(f"{path}: no '{key}' line")
    for scope, groups in summary["groups"].items():
        missing = [category for category in CATEGORIES if category not in groups]
        if missing:
            raise Unparsed(f"{path}: group {scope} without {', '.join(missing)}")
    if "all" not in summary["groups"]:
        raise Unparsed(f"{path}: no group 'all'")
    return summary


def mw(watts):
    return 1e3 * watts


def level_total(groups):
    return sum(values[3] for values in groups.values())


def split_table(groups, title):
    """Dynamic power of each group of cells, then the leakage of all, in mW."""
    lines = [title, "",
             f"{'':16}{'cells':>8}{'internal':>10}{'switching':>10}{'dynamic':>10}{'leakage':>10}{'total':>10}"]
    sums = [0.0, 0.0, 0.0, 0.0]
    for category in CATEGORIES:
        internal, switching, leakage, total, cells = groups[category]
        label = "banks (estimate)" if category == "banks" else category
        lines.append(f"{label:16}{cells:>8}{mw(internal):>10.3f}{mw(switching):>10.3f}{mw(internal + switching):>10.3f}"
                     f"{mw(leakage):>10.3f}{mw(total):>10.3f}")
        for index, value in enumerate((internal, switching, leakage, total)):
            sums[index] += value
    cells = sum(groups[category][4] for category in CATEGORIES)
    lines.append(f"{'all cells':16}{cells:>8}{mw(sums[0]):>10.3f}{mw(sums[1]):>10.3f}{mw(sums[0] + sums[1]):>10.3f}"
                 f"{mw(sums[2]):>10.3f}{mw(sums[3]):>10.3f}")
    split = ", ".join(f"{category} {mw(groups[category][0] + groups[category][1]):.3f}" for category in CATEGORIES)
    lines += ["", f"split: {split}, leakage {mw(sums[2]):.3f}, total {mw(sums[3]):.3f} mW"]
    return lines


def check_level(level, label, summary, cycles, say, errors):
    """The lines that tell how far a level's run can be trusted, and the failures among them."""
    pins, annotated, unconnected, unannotated = summary["pins"]
    clock_nets, clock_annotated, clock_toggling = summary["clock"]
    registers, gated, banks, gated_banks = summary["registers"]
    share = annotated / pins if pins else 0.0
    say(f"{label}: {summary['cycles']} core cycles recorded ({summary['window_ns']:.3f} ns)")
    say(f"{label}: {annotated} of {pins} pins ({100 * share:.2f}%) have activity from the simulation, "
        f"{unconnected} pins unconnected, {unannotated} others without")
    say(f"{label}: {clock_annotated} of {clock_nets} clock nets have activity from the simulation, "
        f"{clock_toggling} of them toggle")
    if "gated" in summary:
        say(f"{label}: {summary['gated'][1]} of {summary['gated'][0]} clock nets behind a gate toggle")
    say(f"{label}: {gated} of {registers} registers ({100 * gated / max(registers, 1):.1f}%) and "
        f"{gated_banks} of {banks} banks are behind a clock gate")
    for note in summary["notes"]:
        say(f"{label}: {note}")
    for failure in summary["failures"]:
        errors.append(f"{label}: {failure}")
    if summary["level"] != level or summary["corner"] != "TT":
        errors.append(f"{label}: the summary is of {summary['level']} at {summary['corner']}")
    if summary["cycles"] != cycles:
        errors.append(f"{label}: {summary['cycles']} core cycles recorded, not {cycles}")
    if share < ANNOTATION_FLOOR:
        errors.append(f"{label}: {100 * share:.2f}% of pins annotated from the simulation, "
                      f"under {100 * ANNOTATION_FLOOR:.0f}%")
    if clock_annotated < clock_nets:
        errors.append(f"{label}: {clock_nets - clock_annotated} of {clock_nets} clock nets without activity "
                      f"from the simulation")
    total = level_total(summary["groups"]["all"])
    if abs(total - summary["engine_w"]) > 1e-3 * abs(summary["engine_w"]):
        errors.append(f"{label}: the groups add up to {mw(total):.4f} mW, the power engine's total is "
                      f"{mw(summary['engine_w']):.4f} mW")


def gates_verdict(level, summary, say, errors, misses):
    """Every clock net behind a gate must stay still over the record."""
    if "gated" not in summary:
        errors.append(f"{level}: no 'gated clock nets' line in the summary")
        return
    nets, toggling = summary["gated"]
    if nets == 0:
        errors.append(f"{level}: no clock net behind a gate")
    verdict = "FAIL" if toggling else "PASS"
    say(f"{verdict} {level}: {toggling} of {nets} clock nets behind a gate toggle")
    if toggling:
        misses.append(level)


def judge(arguments):
    lines = []
    errors = []
    misses = []
    gates_open = []

    def say(line=""):
        lines.append(line)
        print(line)

    summaries = {}
    for level, path in (("dfea_part", arguments.part), ("dfea_top", arguments.top)):
        try:
            summaries[level] = read_summary(path)
        except FileNotFoundError:
            errors.append(f"{level}: no summary {path}")
        except Unparsed as unparsed:
            errors.append(f"{level}: unparsed line {unparsed}")

    say(arguments.title)
    say()
    for level, summary in summaries.items():
        check_level(level, level, summary, arguments.cycles, say, errors)
        groups = summary["groups"]
        say()
        if level == "dfea_part":
            for line in split_table(groups["all"], "Partition dfea_part (mW)"):
                say(line)
        else:
            for line in split_table(groups["all"], "Whole engine: top and eight partitions (mW)"):
                say(line)
            say()
            if "top" in groups:
                for line in split_table(groups["top"], "Top's own cells (mW)"):
                    say(line)
            else:
                errors.append("dfea_top: no group of the top's own cells")
            say()
            say("Partition instances, dynamic power of each group, leakage and total (mW)")
            say()
            say(f"{'':10}" + "".join(f"{category:>11}" for category in CATEGORIES) + f"{'leakage':>11}{'total':>11}")
            for index in range(PARTS):
                name = f"u_part_{index}"
                if name not in groups:
                    errors.append(f"dfea_top: no group of {name}")
                    continue
                dynamic = [mw(groups[name][category][0] + groups[name][category][1]) for category in CATEGORIES]
                leakage = mw(sum(groups[name][category][2] for category in CATEGORIES))
                say(f"{name:10}" + "".join(f"{value:>11.3f}" for value in dynamic) + f"{leakage:>11.3f}"
                    f"{mw(level_total(groups[name])):>11.3f}")
        say()

    # TARGETS
    if "dfea_part" in summaries:
        part = mw(level_total(summaries["dfea_part"]["groups"]["all"]))
        verdict = "PASS" if part <= PART_LIMIT_MW else "FAIL"
        say(f"{verdict} partition idle power: {part:.3f} mW, limit {PART_LIMIT_MW:.1f} mW")
        if verdict == "FAIL":
            misses.append("partition")
    if "dfea_top" in summaries:
        engine = mw(level_total(summaries["dfea_top"]["groups"]["all"]))
        limit = ENGINE_SHARE * BASELINE_ENGINE_MW
        verdict = "PASS" if engine <= limit else "FAIL"
        say(f"{verdict} whole-engine idle power: {engine:.3f} mW, {100 * engine / BASELINE_ENGINE_MW:.1f}% of "
            f"release 1.1's {BASELINE_ENGINE_MW:.3f} mW ({BASELINE_RUN}), limit {100 * ENGINE_SHARE:.0f}% "
            f"({limit:.3f} mW)")
        if verdict == "FAIL":
            misses.append("whole engine")
    if arguments.gates_closed:
        for level, summary in summaries.items():
            gates_verdict(level, summary, say, errors, gates_open)

    for error in errors:
        say(f"FAIL {error}")
    if errors:
        say("idle power: FAIL, the check could not judge")
        status = 2
    elif misses or gates_open:
        reasons = []
        if misses:
            reasons.append(f"{' and '.join(misses)} over the target")
        if gates_open:
            reasons.append(f"clock gates open in {' and '.join(gates_open)}")
        say(f"idle power: FAIL, {', '.join(reasons)}")
        status = 1
    else:
        say("idle power: PASS")
        status = 0
    with open(arguments.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    return status


# INGRESS
# The run with PHY traffic against the idle run from reset on the same
# netlists, instance by instance.
def read_instances(path):
    """Power of each leaf instance as the power session wrote it: group and total in watts."""
    instances = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "group", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise Unparsed(f"{path}:1: header {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 7:
                    raise ValueError
                instances[fields[0]] = (fields[2].replace("_", " "), float(fields[5]),
                                        float(fields[3]) + float(fields[4]), float(fields[6]))
            except ValueError:
                raise Unparsed(f"{path}:{number}: {line.strip()!r}") from None
    if not instances:
        raise Unparsed(f"{path}: no instance")
    return instances


def read_port_toggles(path):
    """Toggles of each PHY input port bit, from the level's own scope in the activity table."""
    toggles = {}
    with open(path) as handle:
        if not handle.readline().startswith("window_ns\t"):
            raise Unparsed(f"{path}:1: no window line")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4 or not fields[1].isdigit():
                raise Unparsed(f"{path}:{number}: {line.strip()!r}")
            if re.fullmatch(r"phy_(dec|err|valid)\[\d+\]", fields[0]):
                toggles[fields[0]] = int(fields[1])
    return toggles


def unit_of(name, level):
    """The RTL unit of an instance. At the top the eight partitions' units are summed."""
    placed = re.match(r"u_part_\d+/", name)
    name = name[placed.end():] if placed else name
    match = re.match(r"([^./]+)[./]", name)
    unit = match.group(1) if match else "no unit"
    if level == "dfea_top":
        unit = f"{'partitions' if placed else 'top'}: {unit}"
    return unit


def register_of(name):
    """A register's name without its placement, bit index and cell suffix."""
    name = re.sub(r"^u_part_\d+/", "", name)
    return re.sub(r"(\[\d+\])*(\$.*)?$", "", name)


def ingress(arguments):
    lines = []
    errors = []
    gates_open = []

    def say(line=""):
        lines.append(line)
        print(line)

    say("Ingress power at TT (0.70 V) with random PHY words outside any window")
    say()
    runs = {}
    for level, traffic, still in (("dfea_part", arguments.part, arguments.idle_part),
                                  ("dfea_top", arguments.top, arguments.idle_top)):
        run = {}
        for kind, path in (("traffic", traffic), ("reset", still)):
            label = f"{level} {'PHY traffic' if kind == 'traffic' else 'from reset'}"
            folder = os.path.dirname(os.path.abspath(path))
            try:
                summary = read_summary(path)
                check_level(level, label, summary, arguments.cycles, say, errors)
                run[kind] = (summary, read_instances(os.path.join(folder, "instances.tsv")),
                             read_port_toggles(os.path.join(folder, "activity.tsv")))
            except FileNotFoundError as missing:
                errors.append(f"{label}: no file {missing.filename}")
            except Unparsed as unparsed:
                errors.append(f"{label}: unparsed line {unparsed}")
            say()
        if len(run) < 2:
            continue

        # PHY inputs
        moving, still_ports = run["traffic"][2], run["reset"][2]
        if len(moving) != PHY_PORT_BITS[level] or len(still_ports) != PHY_PORT_BITS[level]:
            errors.append(f"{level}: {len(moving)} and {len(still_ports)} PHY input bits in the dumps, "
                          f"not {PHY_PORT_BITS[level]}")
        quiet = sorted(name for name, count in moving.items() if count == 0)
        if quiet:
            errors.append(f"{level}: {len(quiet)} PHY input bits never toggle under PHY traffic, first {quiet[:3]}")
        busy = sorted(name for name, count in still_ports.items() if count)
        if busy:
            errors.append(f"{level}: {len(busy)} PHY input bits toggle in the run from reset, first {busy[:3]}")
        if moving:
            counts = sorted(moving.values())
            say(f"{level}: {len(counts)} PHY input bits toggle {counts[0]} to {counts[-1]} times in "
                f"{arguments.cycles} cycles, {sum(counts) / len(counts) / arguments.cycles:.3f} a cycle on average")
        if set(run["traffic"][1]) != set(run["reset"][1]):
            errors.append(f"{level}: the two runs' instance tables name different instances")
            continue
        gates_verdict(level, run["traffic"][0], say, errors, gates_open)
        say()
        runs[level] = run

    # FIGURES
    titles = {"dfea_part": "partition", "dfea_top": "whole engine"}
    if runs:
        say("Power (mW)")
        say()
        say(f"{'':16}{'from reset':>12}{'PHY traffic':>13}{'change':>10}")
        for level, run in runs.items():
            before = mw(level_total(run["reset"][0]["groups"]["all"]))
            after = mw(level_total(run["traffic"][0]["groups"]["all"]))
            say(f"{titles[level]:16}{before:>12.3f}{after:>13.3f}{after - before:>+10.3f}  "
                f"({100 * (after - before) / before:+.1f}%)")
        if "dfea_top" in runs:
            engine = mw(level_total(runs["dfea_top"]["traffic"][0]["groups"]["all"]))
            say()
            say(f"With PHY traffic the whole engine draws {100 * engine / BASELINE_ENGINE_MW:.1f}% of release 1.1's "
                f"idle {BASELINE_ENGINE_MW:.3f} mW ({BASELINE_RUN}).")
        say()
        say("Change by group, dynamic and leakage (mW)")
        say()
        say(f"{'':16}" + "".join(f"{titles[level]:>14}" for level in runs))
        for category in CATEGORIES + ["leakage"]:
            values = []
            for level, run in runs.items():
                if category == "leakage":
                    change = sum(run["traffic"][0]["groups"]["all"][name][2] - run["reset"][0]["groups"]["all"][name][2]
                                 for name in CATEGORIES)
                else:
                    change = sum(run["traffic"][0]["groups"]["all"][category][index]
                                 - run["reset"][0]["groups"]["all"][category][index] for index in (0, 1))
                values.append(mw(change))
            say(f"{category:16}" + "".join(f"{value:>+14.3f}" for value in values))

    for level, run in runs.items():
        traffic, reset = run["traffic"][1], run["reset"][1]
        units = {}
        registers = {}
        for name, (group, _, _, total) in traffic.items():
            change = total - reset[name][3]
            unit = units.setdefault(unit_of(name, level), {})
            unit[group] = unit.get(group, 0.0) + change
            if group == "registers":
                entry = registers.setdefault(register_of(name), [0, 0.0])
                entry[0] += 1
                entry[1] += change
        scope = "whole engine, the eight partitions summed" if level == "dfea_top" else "partition"
        say()
        say(f"Change by unit, {scope}, units that moved by more than 1 uW (mW)")
        say()
        say(f"{'':24}" + "".join(f"{category:>11}" for category in CATEGORIES) + f"{'total':>11}")
        for unit, groups in sorted(units.items(), key=lambda item: -sum(item[1].values())):
            if abs(sum(groups.values())) < 1e-6:
                continue
            say(f"{unit:24}" + "".join(f"{mw(groups.get(category, 0.0)):>+11.3f}" for category in CATEGORIES)
                + f"{mw(sum(groups.values())):>+11.3f}")
        say()
        say(f"Registers that take the change, {scope}, those that moved by more than 1 uW (mW)")
        say()
        for name, (count, change) in sorted(registers.items(), key=lambda item: -item[1][1]):
            if abs(change) >= 1e-6:
                say(f"{name:40}{count:>7} registers{mw(change):>+11.3f}")
    say()

    for error in errors:
        say(f"FAIL {error}")
    if errors:
        say("ingress power: FAIL, the check could not judge")
        status = 2
    elif gates_open:
        say(f"ingress power: FAIL, clock gates open under PHY traffic in {' and '.join(gates_open)}")
        status = 1
    else:
        say("ingress power: figures recorded, no limit")
        status = 0
    with open(arguments.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    return status


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("reduce")
    command.add_argument("dump")
    command.add_argument("activity")
    command.add_argument("--scope", required=True)
    command.add_argument("--clock", default="core_clk")
    command = commands.add_parser("judge")
    command.add_argument("report")
    command.add_argument("--part", required=True)
    command.add_argument("--top", required=True)
    command.add_argument("--cycles", type=int, required=True)
    command.add_argument("--title", default="Idle power at TT (0.70 V) from simulated activity")
    command.add_argument("--gates-closed", action="store_true")
    command = commands.add_parser("ingress")
    command.add_argument("report")
    command.add_argument("--part", required=True)
    command.add_argument("--top", required=True)
    command.add_argument("--idle-part", required=True)
    command.add_argument("--idle-top", required=True)
    command.add_argument("--cycles", type=int, required=True)
    arguments = parser.parse_args()
    if arguments.command == "reduce":
        reduce(arguments)
        return 0
    if arguments.command == "ingress":
        return ingress(arguments)
    return judge(arguments)


if __name__ == "__main__":
    sys.exit(main())
