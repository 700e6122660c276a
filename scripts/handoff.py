#!/usr/bin/env python3
"""The manifest and the check of a level's hand-off folder (mk/handoff.mk).

  handoff.py manifest DIR LEVEL RELEASE ROOT DB COMMAND UPSTREAM SIGNOFF_RUN FILE...
      writes DIR/MANIFEST.txt: the release, the sign-off run that passed the
      layout, and for each FILE what it is, its corner or mode, the run that
      made it and its sha256. It refuses unless SIGNOFF_RUN/report.json is a
      SIGNOFF PASS of a --release run that judged the files handed off.
  handoff.py check DIR LEVEL RELEASE FILE...
      fails unless every FILE is in DIR, not empty, and listed in
      DIR/MANIFEST.txt with its present sha256, and the manifest is of
      RELEASE and names a passing release run.
"""
import datetime
import hashlib
import json
import os
import re
import subprocess
import sys

PART = "dfea_part"
TOP = "dfea_top"
CORNERS = ("slow", "fast", "typical")

# Where each release's layouts are, the make targets that build them and its
# sign-off configurations.
RELEASES = {
    "1.3.3": {"build": "build", "final": "final", "views": "views", "signoff": "signoff",
            "upstream": "layouts", "layouts": "the layouts in build/"},
}


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as f:
        for block in iter(lambda: f.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(root, *args):
    return subprocess.run(["git", "-C", root, *args], capture_output=True, text=True, check=True).stdout


def corner_of(lib):
    """The corner a Liberty file states, as 'slow: 0.63 V, 100 C'."""
    found = {}
    with open(lib) as f:
        for _, line in zip(range(400), f):
            m = re.match(r"\s*nom_(voltage|temperature)\s*:\s*([-\d.]+)", line)
            if m:
                found.setdefault(m.group(1), float(m.group(2)))
    name = re.search(r"_(slow|fast|typical)\.lib$", lib).group(1)
    if len(found) < 2:
        return f"{name}: no nom_voltage or nom_temperature in the file"
    return f"{name}: {found['voltage']:.2f} V, {found['temperature']:.0f} C (as the file states)"


def describe(level, name, root, upstream, release):
    """(content, corner or mode, made by) of one hand-off file."""
    rel = lambda p: os.path.relpath(p, root)
    paths = RELEASES[release]
    out = f"{root}/{paths['build']}/{level}"
    views = f"{root}/{paths['build']}/{PART}/views"
    part = level == PART
    copied = "checked as built" if upstream == "as-built" else "brought up to date first"
    if name == f"{level}.gds":
        merged = "the standard cells' GDS" + (
            "" if part else f" and {paths['build']}/{PART}/final/{PART}.gds (eight placements)")
        return (f"layout of release {release}, the flow's merged GDS ({merged}); the banks fakeram_256x64 "
                "are empty cells, the kit has no layout for them",
                "all corners",
                f"copy of {rel(out)}/final/{level}.gds, written by make LEVEL={level} {paths['final']} "
                f"(6_final.gds), {copied}")
    if name == f"{level}.lef":
        made = (f"copy of {rel(views)}/{PART}.lef, written by make LEVEL={PART} {paths['views']} (write_views.tcl, "
                f"slow session), {copied}" if part else
                "make handoff: write_views.tcl in the slow session (write_abstract_lef -bloat_occupied_layers)")
        return ("abstract: pins, obstructions on the occupied layers, size", "all corners", made)
    m = re.fullmatch(rf"{level}_(slow|fast|typical)\.lib", name)
    if m:
        corner = m.group(1)
        made = (f"copy of {rel(views)}/{PART}_{corner}.lib, written by make LEVEL={PART} {paths['views']}: "
                f"write_views.tcl with the {corner} libraries alone, on 6_final.odb and the flow's 6_final.spef, "
                f"constraints {PART}_views.sdc; {copied}" if part else
                f"make handoff: write_views.tcl with the {corner} libraries alone and "
                f"{rel(views)}/{PART}_{corner}.lib for the partitions, on 6_final.odb and {level}.spef, "
                f"constraints {level}_views.sdc")
        banks = ("typical-only bank view (0.7 V) inside" if part else
                 "the partitions' views inside rest on the typical-only bank view (0.7 V); write_timing_model "
                 "leaves out the path exceptions with -through or -to (the layout tool warns of it), so the model "
                 "may be tighter than the layout")
        return (f"Liberty timing model of {level} (write_timing_model), library {level}_{corner}; {banks}",
                None, made)
    if name == f"{level}.v":
        return ("final netlist, no supply pins, physical-only cells (taps, fill) left out, as 6_final.v",
                "all corners", "make handoff: write_netlists.tcl on 6_final.odb")
    if name == f"{level}.pg.v":
        return ("final netlist with supply pins (VDD, VSS), physical-only cells left out",
                "all corners", "make handoff: write_netlists.tcl on 6_final.odb")
    if name == f"{level}.spef":
        return ("parasitics of the routed layout: OpenROAD's extractor with rcx_patterns.rules and the "
                "platform's via resistances (extract_openroad.tcl), as sign-off extracts",
                "slow, fast and typical: the kit has one set of extraction rules, so one extraction serves "
                "every corner (sign-off too reads the same file at SS, FF and TT)",
                f"make handoff: extract_openroad.tcl (openroad) on {rel(out)}/final/{level}.def")
    m = re.fullmatch(r"(func|shift|mbist)\.sdc", name)
    if m:
        return (f"constraints of mode {m.group(1)}; they source /opt/signoff/sdc.tcl, which comes with the "
                "installed signoff command and must be present where they are read",
                f"mode {m.group(1)}, every corner",
                f"copy of the committed constraints/{level}/{name}")
    if name == f"{level}_views.sdc":
        made = (f"copy of {rel(views)}/{PART}.sdc, written by make LEVEL={PART} {paths['views']} (sed), {copied}"
                if part else
                "make handoff: scripts/view_sdc.awk on constraints/dfea_top/func.sdc")
        return ("constraints of the Liberty sessions: func.sdc without set_driving_cell and with scan_en free",
                "mode func, every corner", made)
    raise SystemExit(f"handoff.py: no description for {name}")


def signoff_run(folder, level, release, root, run):
    """The manifest's lines on the sign-off run, which must be a passing release run that judged the
    release's layout handed off. The report records the sha256 of each file it judged under build/."""
    report = os.path.join(run, "report.json")

    def shown(path):
        inside = os.path.abspath(path).startswith(os.path.abspath(root) + os.sep)
        return os.path.relpath(path, root) if inside else path

    def refuse(reason):
        return SystemExit(f"FAIL handoff {level}: refused, {reason}")

    try:
        with open(report) as f:
            data = json.load(f)
    except (OSError, ValueError) as error:
        raise refuse(f"no readable sign-off report {report} ({error})")
    if data.get("verdict") != "PASS":
        raise refuse(f"{shown(report)} has verdict SIGNOFF {data.get('verdict')}, not SIGNOFF PASS")
    if data.get("release") is not True:
        raise refuse(f"{shown(report)} is not of a --release run (release: {data.get('release')})")
    if data.get("name") != level:
        raise refuse(f"{shown(report)} is the run of {data.get('name')}, not of {level}")
    checks = data.get("checks", {})
    odd = data.get("not_run", []) + [f"{name} ({check.get('status')})" for name, check in checks.items()
                                     if check.get("status") not in ("pass", "n/a")]
    if odd or not checks:
        raise refuse(f"{shown(report)} has checks not run or not passed: {', '.join(odd) or 'no checks'}")

    # Both releases' runs write to the same folder, so the report must have judged this release's layout.
    inputs = data.get("inputs", {})
    build = RELEASES[release]["build"]
    gds = f"{build}/{level}/final/{level}.gds"
    if gds not in inputs:
        other = [name for name, paths in RELEASES.items() if f"{paths['build']}/{level}/final/{level}.gds" in inputs]
        judged = f"is a run on the release {other[0]} layout" if other else "judged neither release's GDS"
        config = f"{RELEASES[release]['signoff']}/{level}.toml"
        raise refuse(f"{shown(report)} {judged}, not on {gds}, so it is no release {release} sign-off of "
                     f"{level} (signoff run {config} --release --out {shown(run)} writes that)")

    # The GDS as handed off and the DEF that the SPEF is extracted from, then every other layout and view
    # the run read. The top's run must have read the release's partition: its GDS, Liberty views and the
    # notched abstract.
    judged = {gds: os.path.join(folder, f"{level}.gds"),
              f"{build}/{level}/final/{level}.def": os.path.join(root, build, level, "final", f"{level}.def")}
    if level == TOP:
        judged.update({key: os.path.join(root, key) for key in
                       [f"{build}/{PART}/final/{PART}.gds", f"{build}/{TOP}/views/{PART}.lef"]
                       + [f"{build}/{PART}/views/{PART}_{corner}.lib" for corner in CORNERS]})
    judged.update({key: os.path.join(root, key) for key in sorted(inputs)
                   if re.match(r"build/(eco/)?[^/]+/(final|views)/", key) and key not in judged})
    for key, path in judged.items():
        if key not in inputs:
            raise refuse(f"{shown(report)} records no {key}")
        if not os.path.isfile(path):
            raise refuse(f"no {path}")
        if sha256(path) != inputs[key]:
            raise refuse(f"{shown(path)} is not the {key} that {shown(report)} judged (sha256 differs)")

    date = next((str(data[key]) for key in ("date", "started", "finished") if key in data), None)
    if date is None:
        written = datetime.datetime.fromtimestamp(os.path.getmtime(report), datetime.timezone.utc)
        date = f"not in report.json, which was written at {written.strftime('%Y-%m-%d %H:%M UTC')}"
    passed = [name for name, check in checks.items() if check.get("status") == "pass"]
    empty = [name for name, check in checks.items() if check.get("status") == "n/a"]
    return [
        f"sign-off   SIGNOFF PASS, release run (--release), signoff {data.get('version')}, {shown(report)}",
        f"           date {date}",
        f"           {len(passed)} checks passed: {', '.join(passed)}",
        f"           {len(empty)} with nothing to judge (n/a): {', '.join(empty) or 'none'}",
        f"           {', '.join(f'{level}.gds (the copy here)' if key == gds else key for key in judged)} "
        "equal to the files the run judged (sha256 in report.json)",
    ]


def manifest(folder, level, release, root, db, command, upstream, run, names):
    # A refused hand-off leaves no manifest behind, so that its check fails too.
    if os.path.exists(os.path.join(folder, "MANIFEST.txt")):
        os.remove(os.path.join(folder, "MANIFEST.txt"))
    if release not in RELEASES:
        raise SystemExit(f"FAIL handoff {level}: no release {release}, only {', '.join(RELEASES)}")
    paths = RELEASES[release]
    signoff = signoff_run(folder, level, release, root, run)
    status = git(root, "status", "--porcelain").splitlines()
    commit = git(root, "rev-parse", "--short", "HEAD").strip()
    dirty = f"dirty ({'; '.join(line.strip() for line in status)})" if status else "clean"
    now = datetime.datetime.now(datetime.timezone.utc).strftime("%Y-%m-%d %H:%M UTC")
    lines = [
        f"Hand-off views of {level}, release {release}",
        "",
        f"release    {release}, {paths['layouts']}",
        f"made by    {command}, at {now}",
        f"commit     {commit}, work tree {dirty}",
        f"database   {os.path.relpath(db, root)}, sha256 {sha256(db)}",
        "layouts    " + (f"make {paths['upstream']} ran first" if upstream == "make" else
                          "taken as built (HANDOFF_UPSTREAM=as-built): the flow's stages were not run"),
        f"           {paths['build']}/{level}/final/{level}.def and .gds equal to the flow's 6_final.def and .gds"
        + (f"; {paths['build']}/{PART}/stamps/views.sha matches the partition's views" if level == PART else ""),
    ]
    lines += signoff
    lines += ["banks      fakeram_256x64 has a typical Liberty only (0.7 V): bank timing at slow and fast and "
              "all power are estimates", ""]
    for name in names:
        path = os.path.join(folder, name)
        content, corner, made = describe(level, name, root, upstream, release)
        if corner is None:
            corner = corner_of(path)
        lines += [name, f"  content  {content}", f"  corner   {corner}", f"  made by  {made}",
                  f"  sha256   {sha256(path)}", ""]
    with open(os.path.join(folder, "MANIFEST.txt.new"), "w") as f:
        f.write("\n".join(lines))
    os.replace(os.path.join(folder, "MANIFEST.txt.new"), os.path.join(folder, "MANIFEST.txt"))


def check(folder, level, release, names):
    failures = []
    listed = {}
    path = os.path.join(folder, "MANIFEST.txt")
    if not os.path.isfile(path):
        failures.append("MANIFEST.txt missing")
    else:
        current = None
        with open(path) as f:
            for line in f:
                if re.fullmatch(r"\S+\n?", line) and not line.startswith("Hand-off"):
                    current = line.strip()
                m = re.match(r"  sha256   ([0-9a-f]{64})$", line)
                if m and current:
                    listed[current] = m.group(1)
        with open(path) as f:
            text = f.read()
        if not re.search(r"^sign-off   SIGNOFF PASS, release run", text, re.M):
            failures.append("MANIFEST.txt names no passing release run of sign-off")
        stated = re.search(r"^release    (\S+),", text, re.M)
        if not stated or stated.group(1) != release:
            failures.append(f"MANIFEST.txt is of release {stated.group(1) if stated else '(none stated)'}, "
                            f"not {release}")
    for name in names:
        file = os.path.join(folder, name)
        if not os.path.exists(file):
            failures.append(f"{name} missing")
        elif os.path.getsize(file) == 0:
            failures.append(f"{name} empty")
        elif listed and name not in listed:
            failures.append(f"{name} not in MANIFEST.txt")
        elif listed and sha256(file) != listed[name]:
            failures.append(f"{name} differs from its sha256 in MANIFEST.txt")
    for failure in failures:
        print(f"FAIL handoff {level}: {failure}")
    if failures:
        return 1
    print(f"PASS handoff {level}: release {release}, {len(names)} files, none empty, all as MANIFEST.txt lists them")
    return 0


if __name__ == "__main__":
    if len(sys.argv) > 9 and sys.argv[1] == "manifest":
        manifest(*sys.argv[2:10], sys.argv[10:])
    elif len(sys.argv) > 4 and sys.argv[1] == "check":
        sys.exit(check(sys.argv[2], sys.argv[3], sys.argv[4], sys.argv[5:]))
    else:
        sys.exit(__doc__)
