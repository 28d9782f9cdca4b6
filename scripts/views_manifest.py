#!/usr/bin/env python3
"""Manifest of the hand-off views: each file with its size and sha256, and the commit that built them."""

import argparse
import hashlib
import os
import re
import subprocess
import sys

import klayout.db

DESCRIPTIONS = [
    (r"DESIGN\.gds$", "layout, streamed from the final database"),
    (r"DESIGN\.lef$", "abstract with pins, obstructions and antenna figures"),
    (r"DESIGN\.v$", "final netlist, fill cells removed"),
    (r"DESIGN_(func|shift)\.sdc$", "constraints of the mode, as read and written out"),
    (r"DESIGN_(func|shift)_.*\.lib$", "timing model of the mode at the corner"),
    (r"DESIGN_(slow|typical|fast)\.spef$", "parasitics at the corner"),
    (r"DESIGN_scan_chains\.txt$", "scan chains in shift order"),
    (r"port_table\.(tsv|rst)$", "sky130 to IHP port table"),
    (r"DESIGN_sky130_synthesis\.rpt$", "sky130 reference synthesis report"),
]


def fail(message):
    print(f"views_manifest: FAIL: {message}")
    sys.exit(1)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*words):
    return subprocess.run(["git", *words], capture_output=True, text=True, check=True).stdout.rstrip()


# Cell instances in the layout's top cell, vias aside
def layout_instances(path):
    layout = klayout.db.Layout()
    layout.read(path)
    top = layout.top_cell()
    return sum(instance.size() for instance in top.each_inst()
               if re.match(r"sg13g2_|RM_IHPSG13_", instance.cell.name))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("views")
    parser.add_argument("database")
    parser.add_argument("--gds", required=True, help="the layout that was copied")
    parser.add_argument("--parasitics", required=True, help="the folder of the SPEF files that were copied")
    parser.add_argument("--design", default="nlc_coder", choices=["nlc_coder", "nlc_coder_l3"])
    args = parser.parse_args()
    descriptions = [(pattern.replace("DESIGN", args.design), text) for pattern, text in DESCRIPTIONS]

    # The layout must hold the database's instances, or it is from another run.
    with open(os.path.join(args.views, "logs", "database.txt")) as handle:
        found = re.search(r"instances (\d+)", handle.read())
    if not found:
        fail("no instance count in logs/database.txt")
    gds = os.path.join(args.views, f"{args.design}.gds")
    placed = layout_instances(gds)
    if placed != int(found.group(1)):
        fail(f"{gds} has {placed} cell instances, the database {found.group(1)}: the GDS is from another run")

    commit = git("rev-parse", "HEAD").strip()
    changes = [line for line in git("status", "--porcelain").splitlines() if line]

    names = sorted(name for name in os.listdir(args.views)
                   if os.path.isfile(os.path.join(args.views, name)) and name != "manifest.txt")
    rows = []
    for name in names:
        what = next((text for pattern, text in descriptions if re.match(pattern, name)), None)
        if what is None:
            fail(f"{name} is no hand-off view")
        path = os.path.join(args.views, name)
        rows.append((name, os.path.getsize(path), sha256(path), what))
    for pattern, text in descriptions:
        if not any(re.match(pattern, name) for name in names):
            fail(f"no file for: {text}")

    with open(os.path.join(args.views, "manifest.txt"), "w") as handle:
        handle.write(f"# {args.design} hand-off views\n")
        handle.write(f"commit      {commit}\n")
        if changes:
            handle.write(f"tree        dirty, {len(changes)} files changed or new:\n")
            for line in changes:
                handle.write(f"            {line}\n")
        else:
            handle.write("tree        clean\n")
        handle.write(f"database    {args.database} sha256 {sha256(args.database)}\n")
        handle.write(f"layout      {args.gds}, {placed} cell instances, as in the database\n")
        handle.write(f"parasitics  {args.parasitics}/6_final_CORNER.spef\n\n")
        width = max(len(name) for name, *_ in rows)
        handle.write(f"{'file':<{width}} {'bytes':>11}  {'sha256':<64}  content\n")
        for name, size, digest, what in rows:
            handle.write(f"{name:<{width}} {size:>11}  {digest}  {what}\n")
    print(f"views_manifest: PASS: {len(rows)} files, commit {commit[:7]}{', tree dirty' if changes else ''}")


main()
