#!/usr/bin/env python3
"""Split sign-off's power figure on the workload into the idle run's groups.

Sign-off's power step writes the power of every instance on the workload
(power/instances.tsv of a level's run). The idle-power check writes, for the
same final netlist, the group of every instance: banks, registers, clock
tree, gates or rest (the logic). This script joins the two by instance name
and prints the dynamic power of each group and the leakage, in mW, for the
partition and for the top with its partitions.

Sign-off's top table gives each partition as one instance of zero power, so
the top's figure is its own cells plus the partition's figure times the
number of partitions that the top's table holds.

Exit 0 with the table written, 1 where an instance with power has no group
or a table can't be read.
"""
import argparse
import sys

GROUPS = ["banks", "registers", "clock tree", "gates", "rest"]


class SplitError(Exception):
    pass


def read_groups(path, keep):
    groups = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:3] != ["instance", "cell", "group"]:
            raise SplitError(f"{path}: header {header[:3]} is not instance, cell, group")
        for number, line in enumerate(table, 2):
            values = line.rstrip("\n").split("\t")
            if len(values) != 7:
                raise SplitError(f"{path}:{number}: {len(values)} fields, not 7")
            if keep(values[0]):
                group = values[2].replace("_", " ")
                if group not in GROUPS:
                    raise SplitError(f"{path}:{number}: unknown group {values[2]}")
                groups[values[0]] = group
    if not groups:
        raise SplitError(f"{path}: no instance")
    return groups


def read_power(path):
    rows = []
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise SplitError(f"{path}: unexpected header {header}")
        for number, line in enumerate(table, 2):
            values = line.rstrip("\n").split("\t")
            if len(values) != 6:
                raise SplitError(f"{path}:{number}: {len(values)} fields, not 6")
            try:
                internal, switching, leakage, total = (float(value) for value in values[2:])
            except ValueError:
                raise SplitError(f"{path}:{number}: unparsed power {values[2:]}")
            rows.append((values[0], values[1], internal + switching, leakage, total))
    if not rows:
        raise SplitError(f"{path}: no instance")
    return rows


def split(power_path, groups, macro=None):
    """Dynamic power by group and leakage in W; the count of macro instances."""
    dynamic = {group: 0.0 for group in GROUPS}
    leakage = 0.0
    macros = 0
    missing = []
    for instance, cell, dyn, leak, total in read_power(power_path):
        if macro and cell == macro:
            if total != 0.0:
                raise SplitError(f"{power_path}: partition {instance} has {total} W of its own")
            macros += 1
            continue
        if instance not in groups:
            if total != 0.0:
                missing.append(instance)
            continue
        dynamic[groups[instance]] += dyn
        leakage += leak
    if missing:
        raise SplitError(f"{power_path}: {len(missing)} instances with power and no group, first {missing[0]}")
    return dynamic, leakage, macros


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--part-power", required=True, help="sign-off's power/instances.tsv of the partition")
    parser.add_argument("--part-groups", required=True, help="the idle run's instances.tsv of the partition")
    parser.add_argument("--top-power", required=True, help="sign-off's power/instances.tsv of the top")
    parser.add_argument("--top-groups", required=True, help="the idle run's instances.tsv of the whole engine")
    parser.add_argument("--label", required=True)
    arguments = parser.parse_args()
    try:
        part_groups = read_groups(arguments.part_groups, lambda name: True)
        top_groups = read_groups(arguments.top_groups, lambda name: not name.startswith("u_part_"))
        part, part_leak, _ = split(arguments.part_power, part_groups)
        top, top_leak, count = split(arguments.top_power, top_groups, macro="dfea_part")
        if count == 0:
            raise SplitError(f"{arguments.top_power}: no partition instance")
    except (OSError, SplitError) as error:
        print(f"peak split: FAIL {error}")
        return 1
    engine = {group: top[group] + count * part[group] for group in GROUPS}
    engine_leak = top_leak + count * part_leak
    print(f"peak power on the workload, TT, by group, mW: {arguments.label}")
    print(f"{'group':24}{'partition':>12}{'top own':>12}{'engine':>12}")
    for group in GROUPS:
        label = "banks (estimate)" if group == "banks" else ("logic" if group == "rest" else group)
        print(f"{label + ', dynamic':24}{1e3 * part[group]:12.3f}{1e3 * top[group]:12.3f}{1e3 * engine[group]:12.3f}")
    print(f"{'leakage':24}{1e3 * part_leak:12.3f}{1e3 * top_leak:12.3f}{1e3 * engine_leak:12.3f}")
    totals = [sum(part.values()) + part_leak, sum(top.values()) + top_leak, sum(engine.values()) + engine_leak]
    print(f"{'total':24}" + "".join(f"{1e3 * value:12.3f}" for value in totals))
    print(f"partitions {count}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
