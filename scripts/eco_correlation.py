#!/usr/bin/env python3

import argparse
import re
import statistics
import sys
from pathlib import Path

SETS = {"setup": "max", "hold": "min"}

# Each factor session is the ECO's set-up with one thing changed. The last two rows are the whole of
# sign-off's set-up, in the layout tool and in OpenROAD.
FACTORS = [
    ("spef", "extraction: sign-off's corner SPEF for the ECO's"),
    ("round", "extraction: the ECO's last-round SPEF, stale"),
    ("corner", "libraries: one corner, as sign-off lists them"),
    ("derate", "derate: the SDC's 0.95/1.05 set back to 1"),
    ("crpr", "clock reconvergence pessimism removal off"),
    ("signoff", "all of sign-off's set-up, layout tool"),
    ("replica", "all of sign-off's set-up, OpenROAD"),
]


def fail(message):
    sys.exit(f"eco_correlation: {message}")


def signoff_slacks(path, side):
    """{pin: slack in ps} for one side of a sign-off sta.tsv, the worst check of each pin."""
    slacks = {}
    with open(path) as facts:
        for number, line in enumerate(facts, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack":
                continue
            if len(fields) < 6 or fields[1] not in ("max", "min"):
                fail(f"{path}:{number}: cannot parse '{line.strip()}'")
            if fields[1] != side:
                continue
            try:
                slack = float(fields[4]) * 1000.0
            except ValueError:
                fail(f"{path}:{number}: cannot parse slack '{fields[4]}'")
            pin = fields[5]
            slacks[pin] = min(slack, slacks.get(pin, slack))
    if not slacks:
        fail(f"{path}: no {side} slacks")
    return slacks


def session_slacks(path):
    """({pin: slack in ps}, {clock: reference pin}, [annotation lines]) of one session."""
    if not Path(path).is_file():
        fail(f"no session output {path}")
    slacks, references, annotation, ended = {}, {}, [], False
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            if kind == "slack" and len(fields) == 5:
                try:
                    slacks[fields[2]] = float(fields[3])
                except ValueError:
                    fail(f"{path}:{number}: cannot parse slack '{fields[3]}'")
            elif kind == "reference" and len(fields) == 3:
                references[fields[1]] = fields[2]
            elif kind == "annotation" and len(fields) == 2:
                annotation.append(fields[1])
            elif kind == "session" and len(fields) == 5:
                pass
            elif kind == "end" and len(fields) == 1:
                ended = True
            else:
                fail(f"{path}:{number}: cannot parse '{line.strip()}'")
    if not ended:
        fail(f"{path}: the session's output has no end line")
    return slacks, references, annotation


def read_list(path):
    endpoints = []
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            if not line.strip():
                continue
            fields = line.split()
            if len(fields) != 2 or fields[0] not in ("max", "min"):
                fail(f"{path}:{number}: cannot parse '{line.strip()}'")
            endpoints.append(fields[1])
    if not endpoints:
        fail(f"{path}: no endpoints")
    return endpoints


def largest(values):
    """The value of largest magnitude, sign kept."""
    return max(values, key=lambda value: (abs(value), value))


def endpoints_command(args):
    slacks = signoff_slacks(args.facts, SETS[args.set])
    worst = sorted(slacks.items(), key=lambda item: (item[1], item[0]))[: args.count]
    if len(worst) < args.count:
        fail(f"{args.facts}: only {len(worst)} {args.set} endpoints")
    with open(args.out, "w") as out:
        for pin, _ in worst:
            out.write(f"{SETS[args.set]} {pin}\n")


def margin_from_config(path, name):
    with open(path) as config:
        for line in config:
            found = re.match(rf"\s*export\s+{name}\s*=\s*(\S+)", line)
            if found:
                return float(found.group(1))
    fail(f"{path}: no {name}")


def report_command(args):
    folder = Path(args.folder)
    sets = {}
    for name, facts in (("setup", args.setup_facts), ("hold", args.hold_facts)):
        endpoints = read_list(folder / f"{name}.list")
        signoff = signoff_slacks(facts, SETS[name])
        sessions = {}
        for variant in ["eco"] + [factor for factor, _ in FACTORS]:
            slacks, references, annotation = session_slacks(folder / f"{name}-{variant}.tsv")
            for pin in endpoints:
                if pin not in slacks:
                    fail(f"{name}-{variant}: no slack for {pin}")
            sessions[variant] = (slacks, references, annotation)
        for pin in endpoints:
            if pin not in signoff:
                fail(f"{facts}: no {SETS[name]} slack for {pin}")
        sets[name] = (endpoints, signoff, sessions)

    lines = []
    write = lines.append
    labels = {"setup": "func mode, SS, setup", "hold": "shift mode, FF, hold"}
    differences = {}
    for name, (endpoints, signoff, sessions) in sets.items():
        eco = sessions["eco"][0]
        write(f"ENDPOINTS: {labels[name]} (ps)")
        write(f"{'endpoint':64} {'sign-off':>9} {'ECO':>9} {'ECO-so':>8}")
        differences[name] = []
        for pin in endpoints:
            difference = eco[pin] - signoff[pin]
            differences[name].append(difference)
            write(f"{pin:64} {signoff[pin]:9.2f} {eco[pin]:9.2f} {difference:8.2f}")
        write(f"{'mean':64} {'':9} {'':9} {statistics.mean(differences[name]):8.2f}")
        write(f"{'most optimistic':64} {'':9} {'':9} {max(differences[name]):8.2f}")
        write("")

    write("FACTORS: shift of each session against the ECO's set-up, same endpoints (ps)")
    write(f"{'factor':52} {'setup mean':>10} {'worst':>8} {'hold mean':>10} {'worst':>8}")
    for factor, label in FACTORS:
        row = []
        for name, (endpoints, _, sessions) in sets.items():
            shifts = [sessions[factor][0][pin] - sessions["eco"][0][pin] for pin in endpoints]
            row += [statistics.mean(shifts), largest(shifts)]
        write(f"{label:52} {row[0]:10.2f} {row[1]:8.2f} {row[2]:10.2f} {row[3]:8.2f}")
    row = []
    for name, (endpoints, signoff, sessions) in sets.items():
        residual = [sessions["replica"][0][pin] - signoff[pin] for pin in endpoints]
        row += [statistics.mean(residual), largest(residual)]
    write(f"{'residual: OpenROAD replica against sign-off reports':52} {row[0]:10.2f} {row[1]:8.2f} {row[2]:10.2f} {row[3]:8.2f}")
    write("")

    write("REFERENCE REGISTERS of the port budgets (at_mean_arrival)")
    for name, (_, _, sessions) in sets.items():
        for variant, (_, references, _) in sessions.items():
            for clock, pin in sorted(references.items()):
                write(f"{name:6} {variant:8} {clock:9} {pin}")
    write("")

    write("PARASITIC ANNOTATION")
    for name, (_, _, sessions) in sets.items():
        for variant, (_, _, annotation) in sessions.items():
            write(f"{name:6} {variant:8} {' / '.join(annotation)}")
    write("")

    setup_margin = margin_from_config(args.config, "ECO_SETUP_MARGIN")
    hold_margin = margin_from_config(args.config, "ECO_HOLD_MARGIN")
    # The ECO reads its own changes on the SPEF that it extracted before them, so the stale session is
    # judged against sign-off too.
    write(f"MARGINS: worst ECO-minus-sign-off difference plus {args.allowance:g} ps (ps)")
    write(f"{'check':8} {'ECO reading':28} {'worst':>8} {'derived':>8} {'config':>8} verdict")
    for name, configured in (("setup", setup_margin), ("hold", hold_margin)):
        endpoints, signoff, sessions = sets[name]
        for variant, label in (("eco", "set-up on the final layout"), ("round", "last-round SPEF, stale")):
            worst = max(sessions[variant][0][pin] - signoff[pin] for pin in endpoints)
            derived = max(worst, 0.0) + args.allowance
            verdict = "supported" if configured >= derived else "short"
            write(f"{name:8} {label:28} {worst:8.2f} {derived:8.2f} {configured:8.1f} {verdict}")

    Path(args.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines[-6:]))


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    endpoints = commands.add_parser("endpoints")
    endpoints.add_argument("facts")
    endpoints.add_argument("set", choices=SETS)
    endpoints.add_argument("count", type=int)
    endpoints.add_argument("out")
    report = commands.add_parser("report")
    report.add_argument("folder")
    report.add_argument("setup_facts")
    report.add_argument("hold_facts")
    report.add_argument("config")
    report.add_argument("allowance", type=float)
    report.add_argument("out")
    args = parser.parse_args()
    {"endpoints": endpoints_command, "report": report_command}[args.command](args)


if __name__ == "__main__":
    main()
