import argparse
import collections
import os
import sys

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
GROUPS = ["clock", "sequential", "combinational", "macro"]


class PowerError(Exception):
    pass


def read_instances(path):
    instances = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            raise PowerError(f"{path}:1: header {header}, expected {COLUMNS}")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(COLUMNS):
                raise PowerError(f"{path}:{number}: {len(fields)} fields, expected {len(COLUMNS)}: {line.strip()}")
            try:
                powers = [float(field) for field in fields[2:]]
            except ValueError:
                raise PowerError(f"{path}:{number}: not a number: {line.strip()}")
            if fields[0] in instances:
                raise PowerError(f"{path}:{number}: {fields[0]} appears twice")
            instances[fields[0]] = (fields[1], *powers)
    if not instances:
        raise PowerError(f"{path}: no instances")
    return instances


# clocks.log ends with SCRIPT FINISHED, so a file without it was cut short.
def read_clock_groups(path):
    groups = {}
    finished = False
    with open(path) as log:
        for number, line in enumerate(log, start=1):
            words = line.split()
            if finished:
                raise PowerError(f"{path}:{number}: text after SCRIPT FINISHED: {line.strip()}")
            if words == ["SCRIPT", "FINISHED"]:
                finished = True
            elif len(words) == 3 and words[0] == "GROUP" and words[1] in ("clock", "sequential"):
                groups.setdefault(words[2], set()).add(words[1])
            elif len(words) == 4 and words[0] == "CLOCK":
                continue
            elif len(words) == 2 and words[0] == "PINS" and words[1].isdigit():
                continue
            else:
                raise PowerError(f"{path}:{number}: unparsed line: {line.strip()}")
    if not finished:
        raise PowerError(f"{path}: ends before SCRIPT FINISHED")
    return groups


def main():
    parser = argparse.ArgumentParser(description="Power of a sign-off power run by group, in mW.")
    parser.add_argument("folder", help="the sign-off's power folder, with instances.tsv and clocks.log")
    arguments = parser.parse_args()

    try:
        instances = read_instances(os.path.join(arguments.folder, "instances.tsv"))
        named = read_clock_groups(os.path.join(arguments.folder, "clocks.log"))
        missing = sorted(name for name in named if name not in instances)
        if missing:
            raise PowerError(f"{len(missing)} instances of clocks.log are not in instances.tsv, first {missing[0]}")
    except (OSError, PowerError) as error:
        print(f"power_groups: {error}")
        return 1

    # clocks.log names the SRAMs as sequential. They count as macros, as in the sign-off's own figures.
    totals = {group: [0, 0.0, 0.0, 0.0, 0.0] for group in GROUPS}
    clock_masters = collections.defaultdict(lambda: [0, 0.0])
    for name, (cell, internal, switching, leakage, total) in instances.items():
        kinds = named.get(name, set())
        if "clock" in kinds:
            group = "clock"
            clock_masters[cell][0] += 1
            clock_masters[cell][1] += total
        elif cell.startswith("RM_IHPSG13_"):
            group = "macro"
        elif "sequential" in kinds:
            group = "sequential"
        else:
            group = "combinational"
        row = totals[group]
        row[0] += 1
        for index, value in enumerate((internal, switching, leakage, total), start=1):
            row[index] += value

    power = sum(row[4] for row in totals.values())
    if power <= 0.0 or totals["clock"][0] == 0:
        print(f"power_groups: {arguments.folder} gives {power * 1e3:.3f} mW and {totals['clock'][0]} clock cells")
        return 1
    print(f"power_groups: {arguments.folder}, {len(instances)} instances, {power * 1e3:.3f} mW")
    print(f"{'group':<15} {'cells':>8} {'internal':>10} {'switching':>10} {'leakage':>10} {'total':>10} {'share':>7}")
    for group in GROUPS:
        count, internal, switching, leakage, total = totals[group]
        print(f"{group:<15} {count:>8} {internal * 1e3:>10.3f} {switching * 1e3:>10.3f} {leakage * 1e3:>10.3f} "
              f"{total * 1e3:>10.3f} {100 * total / power:>6.1f}%")
    sums = [sum(totals[group][index] for group in GROUPS) for index in range(5)]
    print(f"{'all':<15} {sums[0]:>8} {sums[1] * 1e3:>10.3f} {sums[2] * 1e3:>10.3f} {sums[3] * 1e3:>10.3f} "
          f"{sums[4] * 1e3:>10.3f} {100.0:>6.1f}%")

    print()
    clock_power = totals["clock"][4]
    print(f"{'clock master':<20} {'cells':>8} {'total':>10} {'share':>7}")
    for cell, (count, total) in sorted(clock_masters.items(), key=lambda item: -item[1][1]):
        print(f"{cell:<20} {count:>8} {total * 1e3:>10.3f} {100 * total / clock_power:>6.1f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
