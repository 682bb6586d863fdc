"""Write the worst-path record of one revision (runs/paths_base.rst, runs/paths_eco.rst) from the reports of make paths.

Usage: python3 scripts/paths_rst.py FOLDER TITLE SOURCE > runs/paths_NAME.rst

FOLDER holds the reports of one revision (build/paths/bte or build/paths/bte_eco), TITLE is the record's title and
SOURCE one sentence naming the run whose databases and parasitics the reports were written from. Each report is copied
unchanged into a code block. A missing or empty report, or one whose first line is not the header that
scripts/path_report.tcl writes, stops the script with an error.
"""

import os
import sys

MODES = ["func", "capture", "shift"]
CORNERS = [("slow", "setup", "Setup", "slow corner"), ("fast", "hold", "Hold", "fast corner")]


class PathsError(Exception):
    pass


def read_report(folder, mode, corner, check):
    path = os.path.join(folder, f"{mode}_{corner}.txt")
    try:
        with open(path) as report:
            lines = [line.rstrip("\n") for line in report]
    except OSError as error:
        raise PathsError(f"cannot read {path}: {error}")
    if not lines:
        raise PathsError(f"{path} is empty")
    if not lines[0].startswith(f"# {check}, "):
        raise PathsError(f"{path}:1: expected a header '# {check}, ...', found '{lines[0]}'")
    if len(lines) < 3:
        raise PathsError(f"{path} holds no path")
    return lines


def main():
    if len(sys.argv) != 4:
        raise PathsError("usage: paths_rst.py FOLDER TITLE SOURCE")
    folder, title, source = sys.argv[1:]
    out = [title, "=" * len(title), ""]
    out.append(
        f"Written by ``scripts/paths_rst.py`` from the reports of ``make paths`` (``scripts/path_report.tcl``, one "
        f"session a mode and corner) in ``{folder}``. {source} Setup is at the slow corner and hold at the fast "
        "corner; recovery and removal checks are included with setup and hold. The capture and shift modes time the "
        "core clock at the 40 ns scan period, so their setup slacks are large. The ``clock`` column is the capturing "
        "clock."
    )
    out.append("")
    for mode in MODES:
        for corner, check, name, where in CORNERS:
            lines = read_report(folder, mode, corner, check)
            heading = f"{name}, {mode}, {where}"
            out += [heading, "-" * len(heading), "", ".. code-block:: text", ""]
            out += ["   " + line if line else "" for line in lines]
            out.append("")
    sys.stdout.write("\n".join(out))


if __name__ == "__main__":
    try:
        main()
    except PathsError as error:
        print(f"paths_rst: {error}", file=sys.stderr)
        sys.exit(1)
