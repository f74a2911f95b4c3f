#!/usr/bin/env python3
# Hand-off views and manifest

import argparse
import hashlib
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# Every view and the file it was written from, a row for each pair. A path
# under build/ is read from the build folder, any other from the checkout.
# A view from the checkout has no database (None).
VIEWS = [
    ("build/dcs_top/6_final.gds", "build/dcs_top/6_final.odb"),
    ("build/dcs_top/6_final.gds", "build/dcs_part/6_final.gds"),
    ("build/dcs_top/6_final.v", "build/dcs_top/6_final.odb"),
    ("build/dcs_top/6_final_SS.spef", "build/dcs_top/6_final.odb"),
    ("build/dcs_top/6_final_TT.spef", "build/dcs_top/6_final.odb"),
    ("build/dcs_top/6_final_FF.spef", "build/dcs_top/6_final.odb"),
    ("build/dcs_part/6_final.gds", "build/dcs_part/6_final.odb"),
    ("build/dcs_part/6_final.v", "build/dcs_part/6_final.odb"),
    ("build/dcs_part/6_final_SS.spef", "build/dcs_part/6_final.odb"),
    ("build/dcs_part/6_final_TT.spef", "build/dcs_part/6_final.odb"),
    ("build/dcs_part/6_final_FF.spef", "build/dcs_part/6_final.odb"),
    ("build/dcs_part/dcs_part.lef", "build/dcs_part/6_final.odb"),
    ("build/dcs_part/dcs_part_slow.lib", "build/dcs_part/6_final.odb"),
    ("build/dcs_part/dcs_part_slow.lib", "build/dcs_part/6_final_SS.spef"),
    ("build/dcs_part/dcs_part_typical.lib", "build/dcs_part/6_final.odb"),
    ("build/dcs_part/dcs_part_typical.lib", "build/dcs_part/6_final_TT.spef"),
    ("build/dcs_part/dcs_part_fast.lib", "build/dcs_part/6_final.odb"),
    ("build/dcs_part/dcs_part_fast.lib", "build/dcs_part/6_final_FF.spef"),
    ("flow/sdc/dcs_part_func.sdc", None),
    ("flow/sdc/dcs_part_shift.sdc", None),
    ("flow/sdc/dcs_top_func.sdc", None),
    ("flow/sdc/dcs_top_func_scan.sdc", None),
    ("flow/sdc/dcs_top_shift.sdc", None),
    ("flow/cell_list.tcl", None),
]


def locate(name, build):
    if name.startswith("build/"):
        return build / name[len("build/"):]
    return ROOT / name


def hand_off_name(name):
    """Drop the first folder: build/dcs_top/6_final.gds goes to dcs_top/6_final.gds."""
    return name.split("/", 1)[1]


def check_views(build):
    """Return the problem of each view, in table order, and the sources of every view."""
    problems = {}
    sources = {}
    for view, source in VIEWS:
        sources.setdefault(view, [])
        if source:
            sources[view].append(source)
        path = locate(view, build)
        if view in problems:
            continue
        if not path.is_file():
            problems[view] = "missing"
            continue
        if path.stat().st_size == 0:
            problems[view] = "empty"
            continue
        if source is None:
            continue
        source_path = locate(source, build)
        if not source_path.is_file():
            problems[view] = f"cannot be dated, {source} is missing"
        elif path.stat().st_mtime_ns < source_path.stat().st_mtime_ns:
            problems[view] = f"older than {source}"
    return problems, sources


def commit_note():
    """Return the checkout's commit, with a note when its tree differs from it."""
    head = subprocess.run(["git", "-C", str(ROOT), "rev-parse", "HEAD"], capture_output=True, text=True)
    status = subprocess.run(["git", "-C", str(ROOT), "status", "--porcelain"], capture_output=True, text=True)
    if head.returncode != 0 or status.returncode != 0:
        sys.exit("manifest: FAIL, the commit cannot be read: " + (head.stderr or status.stderr).strip())
    lines = status.stdout.splitlines()
    untracked = sum(1 for line in lines if line.startswith("??"))
    changed = len(lines) - untracked
    note = head.stdout.strip()
    if lines:
        note += f" (tree dirty: {changed} tracked files changed, {untracked} untracked)"
    return note


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 24), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description="Copy the hand-off views into one folder and write its MANIFEST.")
    parser.add_argument("--build", type=Path, default=ROOT / "build", help="build folder of both levels")
    parser.add_argument("--out", type=Path, required=True, help="hand-off folder, new or empty")
    args = parser.parse_args()
    build = args.build.resolve()

    # Check every view against the file it was written from
    views = list(dict.fromkeys(view for view, _ in VIEWS))
    print(f"manifest: checking {len(views)} views in {build}")
    problems, sources = check_views(build)
    for view, problem in problems.items():
        print(f"manifest: {view} is {problem}" if problem in ("missing", "empty") else f"manifest: {view} {problem}")
    if problems:
        listed = ", ".join(f"{view} ({problem})" for view, problem in problems.items())
        print(f"manifest: FAIL, {len(problems)} of {len(views)} views not handed off: {listed}")
        return 1

    note = commit_note()
    print(f"manifest: commit {note}")

    # Copy the views
    out = args.out
    if out.exists() and any(out.iterdir()):
        print(f"manifest: FAIL, {out} is not empty")
        return 1
    rows = []
    for view in views:
        target = out / hand_off_name(view)
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copy2(locate(view, build), target)
        size = target.stat().st_size
        if size != locate(view, build).stat().st_size:
            print(f"manifest: FAIL, {target} differs in size from {view}")
            return 1
        written_from = ", ".join(sources[view]) if sources[view] else "checkout"
        rows.append((hand_off_name(view), f"{size:,}", sha256(target), written_from))
        print(f"manifest: copied {view}")

    # Write the table
    header = ("File", "Bytes", "SHA-256", "Written from")
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(3)]
    lines = [
        "Plecotus-DCS hand-off views",
        f"Commit: {note}",
        f"Build folder: {build}",
        "",
        f"{header[0]:<{widths[0]}}  {header[1]:>{widths[1]}}  {header[2]:<{widths[2]}}  {header[3]}",
    ]
    for row in rows:
        lines.append(f"{row[0]:<{widths[0]}}  {row[1]:>{widths[1]}}  {row[2]:<{widths[2]}}  {row[3]}")
    (out / "MANIFEST").write_text("\n".join(lines) + "\n")
    print(f"manifest: wrote {out / 'MANIFEST'} with {len(rows)} views")
    print("manifest: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
