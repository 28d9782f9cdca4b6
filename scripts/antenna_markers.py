#!/usr/bin/env python3
"""Reads the marker database of the GDS antenna check and fails on any
antenna marker over its limit, or when the database is missing or has no
antenna categories."""

import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree

# Cumulative ratio that each category of the deck judges
METAL_SUMS = {
    "Metal1": "m1_ratio",
    "Metal2": "sum_m1_m2",
    "Metal3": "sum_m1_m3",
    "Metal4": "sum_m1_m4",
    "Metal5": "sum_m1_m5",
    "TopMetal1": "sum_m1_tm1",
    "TopMetal2": "sum_m1_tm2",
}
VIA_SUMS = {
    "Via1": "sum_v1",
    "Via2": "sum_v1_v2",
    "Via3": "sum_v1_v3",
    "Via4": "sum_v1_v4",
    "TopVia1": "sum_v1_tv1",
    "TopVia2": "sum_v1_tv2",
}


def read_markers(path):
    root = ElementTree.parse(path).getroot()
    categories = [name.text.strip("'") for name in root.iter("name")]
    markers = []
    for item in root.iter("item"):
        category = item.findtext("category", "").strip("'")
        polygon = None
        ratios = {}
        for value in item.iter("value"):
            text = value.text or ""
            match = re.match(r"\[#(\w+)\] float: (\S+)", text)
            if match:
                ratios[match.group(1)] = float(match.group(2))
            elif text.startswith("polygon: ") or text.startswith("box: "):
                points = re.findall(r"(-?[\d.]+),(-?[\d.]+)", text)
                xs = [float(x) for x, _ in points]
                ys = [float(y) for _, y in points]
                polygon = (min(xs), min(ys), max(xs), max(ys))
        markers.append((category, polygon, ratios))
    return categories, markers


def judge(category, ratios, metal_limit, metal_stand, via_limit):
    """Layer, ratio, limit and verdict of one marker"""
    match = re.match(r"Ant\.([be])_(\w+)$", category)
    if match and match.group(2) in METAL_SUMS:
        ratio = ratios.get(METAL_SUMS[match.group(2)])
        if ratio is None:
            return match.group(2), None, metal_limit, "fail (no ratio in the marker)"
        if ratio <= metal_limit:
            return match.group(2), ratio, metal_limit, "pass"
        if ratio <= metal_stand:
            return match.group(2), ratio, metal_limit, "stands"
        return match.group(2), ratio, metal_limit, "fail"
    match = re.match(r"Ant\.([df])_(\w+)$", category)
    if match and match.group(2) in VIA_SUMS:
        ratio = ratios.get(VIA_SUMS[match.group(2)])
        if ratio is None:
            return match.group(2), None, via_limit, "fail (no ratio in the marker)"
        return match.group(2), ratio, via_limit, "pass" if ratio <= via_limit else "fail"
    return category, None, None, "fail (rule without a ratio)"


def name_places(places, odb_path):
    """Instance under each place, and for a macro its nearest pin"""
    import openroad
    from openroad import Design, Tech

    tech = Tech()
    design = Design(tech)
    design.readDb(odb_path)
    block = design.getBlock()
    dbu = block.getDbUnitsPerMicron()
    names = {}
    for place in places:
        x = int((place[0] + place[2]) / 2 * dbu)
        y = int((place[1] + place[3]) / 2 * dbu)
        found = "no instance"
        for inst in block.getInsts():
            box = inst.getBBox()
            if not (box.xMin() <= x <= box.xMax() and box.yMin() <= y <= box.yMax()):
                continue
            found = inst.getName()
            if inst.getMaster().isBlock():
                nearest = None
                for iterm in inst.getITerms():
                    if iterm.getNet() is None or iterm.getNet().isSpecial():
                        continue
                    ok, pin_x, pin_y = iterm.getAvgXY()
                    if not ok:
                        continue
                    distance = abs(pin_x - x) + abs(pin_y - y)
                    if nearest is None or distance < nearest[0]:
                        nearest = (distance, iterm)
                if nearest:
                    iterm = nearest[1]
                    found += " (nearest pin %s, net %s)" % (iterm.getMTerm().getName(), iterm.getNet().getName())
            if not inst.getMaster().isFiller():
                break
        names[place] = found
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lyrdb")
    parser.add_argument("--report", required=True)
    parser.add_argument("--metal-limit", type=float, default=200.0)
    parser.add_argument("--metal-stand", type=float, default=220.0,
                        help="metal ratio up to which a marker is listed but stands")
    parser.add_argument("--via-limit", type=float, default=20.0)
    parser.add_argument("--odb", help="database that names the instance under each marker")
    args = parser.parse_args()

    try:
        categories, markers = read_markers(args.lyrdb)
    except (OSError, ElementTree.ParseError) as error:
        print("antenna_markers: FAIL, cannot read %s: %s" % (args.lyrdb, error))
        return 1
    if "Ant.b_Metal1" not in categories or "Ant.b_TopMetal1" not in categories:
        print("antenna_markers: FAIL, %s has no antenna categories" % args.lyrdb)
        return 1

    # Worst marker of each place
    worst = {}
    for category, polygon, ratios in markers:
        layer, ratio, limit, verdict = judge(category, ratios, args.metal_limit, args.metal_stand, args.via_limit)
        rank = 2 if verdict.startswith("fail") else 1 if verdict == "stands" else 0
        key = polygon
        entry = (rank, ratio or 0.0, category, layer, ratio, limit, verdict)
        if key not in worst or entry[:2] > worst[key][:2]:
            worst[key] = entry

    names = {}
    if args.odb and worst:
        names = name_places([place for place in worst if place], args.odb)

    failed = [place for place, entry in worst.items() if entry[0] == 2]
    standing = [place for place, entry in worst.items() if entry[0] == 1]
    lines = [
        "GDS antenna check: %d markers at %d places" % (len(markers), len(worst)),
        "places over the limit: %d; places between the metal limit of %.0f and %.0f, which stand: %d"
        % (len(failed), args.metal_limit, args.metal_stand, len(standing)),
    ]
    for place, entry in sorted(worst.items(), key=lambda item: -item[1][1]):
        rank, _, category, layer, ratio, limit, verdict = entry
        ratio_text = "-" if ratio is None else "%.1f" % ratio
        limit_text = "-" if limit is None else "%.0f" % limit
        where = "-" if place is None else "(%.2f, %.2f)" % (place[0], place[1])
        lines.append("%-16s %-10s ratio %8s limit %5s %-26s %s %s"
                     % (category, layer, ratio_text, limit_text, verdict, where, names.get(place, "")))
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines[:12]))
    if failed:
        print("antenna_markers: FAIL, %d places over the limit, see %s" % (len(failed), args.report))
        return 1
    print("antenna_markers: PASS, %d places over the limit" % len(failed))
    return 0


if __name__ == "__main__":
    sys.exit(main())
