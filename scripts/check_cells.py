#!/usr/bin/env python3
# Cell list and Vt share check
#
# Usage: scripts/check_cells.py [--allowed build/kit/allowed.txt] LEVEL_NETLIST ...
#
# Each file is one level (a synthesized or final Verilog netlist, or an .odb).
# Fails on any cell that is not on the approved list and on an SLVT share above
# 28% of the standard cells at a level. Fill, decap and tap cells are left out
# of the share, so a filled layout reads the same as its netlist.

import argparse
import fnmatch
import re
import subprocess
import sys
import tempfile
from collections import Counter
from pathlib import Path

SLVT_LIMIT_PCT = 28.0
CELL_NAME = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
FLAVOR = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign",
            "supply0", "supply1", "tri", "parameter", "localparam", "defparam", "genvar"}


def read_netlist(path):
    """Return {module: Counter(master)} and the list of modules instantiated by others."""
    text = path.read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\\\S+|\w+)(.*?)\bendmodule\b", text, flags=re.S):
        name, body = match.group(1), match.group(2)
        counts = Counter()
        # Drop the header, then read each statement
        for statement in body.split(";")[1:]:
            found = re.match(r"\s*(\\\S+|\w+)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|\w+)\s*(\[[^\]]*\]\s*)?\(",
                             statement, flags=re.S)
            if found and found.group(1) not in KEYWORDS:
                counts[found.group(1)] += 1
        modules[name] = counts
    return modules


def read_odb(path):
    """Return the masters of a database's instances, with its block masters as macros."""
    script = (f"read_db {{{path}}}\n"
              "foreach inst [[ord::get_db_block] getInsts] {\n"
              "  set master [$inst getMaster]\n"
              "  puts \"CELL [$master getName] [$master isBlock]\"\n"
              "}\n")
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as handle:
        handle.write(script)
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", handle.name],
                            capture_output=True, text=True)
    Path(handle.name).unlink()
    if result.returncode != 0:
        raise RuntimeError(f"openroad could not read {path}:\n{result.stderr[-2000:]}")
    counts = Counter()
    blocks = set()
    for line in result.stdout.splitlines():
        if line.startswith("CELL "):
            _, master, is_block = line.split()
            counts[master] += 1
            if is_block == "1":
                blocks.add(master)
    return {"<odb>": counts}, blocks


def flatten(modules, top, allowed, macros, blocks):
    """Count leaf masters below top, with hierarchy multiplied out."""
    totals = Counter()
    memo = {}

    def walk(name, trail):
        if name in memo:
            return memo[name]
        if name in trail:
            raise RuntimeError(f"recursive hierarchy at {name}")
        counts = Counter()
        for master, number in modules[name].items():
            if master in modules:
                for leaf, leaf_number in walk(master, trail | {name}).items():
                    counts[leaf] += leaf_number * number
            else:
                counts[master] += number
        memo[name] = counts
        return counts

    totals.update(walk(top, frozenset()))
    return totals


def judge(path, totals, allowed, macros, blocks):
    flavors = Counter()
    physical = 0
    macro_count = Counter()
    bad = Counter()
    for master, number in totals.items():
        if master in blocks or any(fnmatch.fnmatchcase(master, pattern) for pattern in macros):
            macro_count[master] += number
            continue
        if master not in allowed:
            bad[master] += number
            continue
        found = CELL_NAME.match(master)
        if PHYSICAL.match(master):
            physical += number
        else:
            flavors[found.group(2)] += number

    logic = sum(flavors.values())
    print(f"check_cells: {path}")
    print(f"check_cells:   {'flavor':<8}{'instances':>10}{'share':>9}")
    for tag in ("R", "L", "SL"):
        share = 100.0 * flavors[tag] / logic if logic else 0.0
        print(f"check_cells:   {FLAVOR[tag]:<8}{flavors[tag]:>10}{share:>8.1f}%")
    print(f"check_cells:   {'physical':<8}{physical:>10}")
    for master, number in sorted(macro_count.items()):
        print(f"check_cells:   macro {master} x{number}")

    failures = []
    if logic == 0:
        failures.append("no standard cell found")
    for master, number in sorted(bad.items()):
        failures.append(f"{master} x{number} is not on the approved cell list")
    slvt_pct = 100.0 * flavors["SL"] / logic if logic else 0.0
    if slvt_pct > SLVT_LIMIT_PCT:
        failures.append(f"SLVT share {slvt_pct:.1f}% is above {SLVT_LIMIT_PCT:.0f}%")
    return failures


def main():
    parser = argparse.ArgumentParser(description="Check a netlist against the approved ASAP7 cell list.")
    parser.add_argument("files", nargs="+", type=Path, help="one netlist (.v) or database (.odb) a level")
    parser.add_argument("--allowed", type=Path, default=Path("build/kit/allowed.txt"))
    parser.add_argument("--top", help="top module of a hierarchical netlist (default: the one nobody instantiates)")
    parser.add_argument("--macro", action="append", default=["fakeram*", "dcs_part"],
                        help="masters that are macros or hardened blocks")
    args = parser.parse_args()

    if not args.allowed.is_file():
        print(f"check_cells: FAIL {args.allowed} is missing (run tclsh flow/cell_list.tcl build/kit)")
        return 1
    allowed = set(args.allowed.read_text().split())
    if len(allowed) < 100:
        print(f"check_cells: FAIL {args.allowed} holds only {len(allowed)} names")
        return 1

    failed = False
    for path in args.files:
        try:
            if not path.is_file():
                raise RuntimeError(f"{path} is missing")
            if path.suffix == ".odb":
                modules, blocks = read_odb(path)
                top = "<odb>"
            else:
                modules, blocks = read_netlist(path), set()
                if not modules:
                    raise RuntimeError(f"{path} holds no module")
                used = {master for counts in modules.values() for master in counts}
                tops = [name for name in modules if name not in used]
                top = args.top or (tops[0] if len(tops) == 1 else None)
                if top not in modules:
                    raise RuntimeError(f"name the top module with --top (candidates: {', '.join(tops)})")
            totals = flatten(modules, top, allowed, args.macro, blocks)
            failures = judge(path, totals, allowed, args.macro, blocks)
        except RuntimeError as error:
            failures = [str(error)]
        for failure in failures:
            print(f"check_cells: FAIL {failure}")
        failed = failed or bool(failures)

    print("check_cells: FAIL" if failed else "check_cells: PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
