# Spare cells of a database: count by kind and clock, area, places, which
# are used, and how far the groups lie from the logic that revision 2 changes
#
#   openroad -python -no_init -exit scripts/spare_report.py DATABASE REPORT
import fnmatch
import re
import sys

import odb

# Registers of revision 2's change in the base, by group
TARGETS = [
    ("STATUS and IRQ registers", ["core.registers.status*_reg", "core.registers.irq_reg", "core.registers.irq_enable*_reg"]),
    ("status crossing held set", ["core.registers.hold_*_reg"]),
    ("rate controller choice", ["core.rate.lane*_reg", "core.rate.near*_reg", "core.rate.fits*_reg"]),
]
NEAR_UM = 150.0


def fail(message):
    print(f"spare_report: FAIL: {message}")
    sys.exit(1)


if len(sys.argv) != 3:
    fail("usage: spare_report.py DATABASE REPORT")
database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()


def clock_port(net, depth=0):
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            return bterm.getName()
    if depth > 64:
        fail(f"clock net {net.getName()} not traced")
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            inst = iterm.getInst()
            source = inst.findITerm("A") or inst.findITerm("CLK")
            if source is None or source.getNet() is None:
                fail(f"clock net {net.getName()} driven by {inst.getMaster().getName()}")
            return clock_port(source.getNet(), depth + 1)
    fail(f"clock net {net.getName()} has no driver")


spares = []
registers = []
for inst in block.getInsts():
    name = inst.getName()
    plain = name.replace("\\", "")
    box = inst.getBBox()
    place = ((box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu)
    if plain.startswith("spare_"):
        spares.append((plain, inst, place))
    else:
        registers.append((plain, place))
if not spares:
    fail("no spare cell in the database")

# Kinds, clocks and use
kinds = {}
area = 0.0
groups = {}
used = []
for plain, inst, place in spares:
    master = inst.getMaster()
    match = re.match(r"(spare_[sc]\d+_r\d+)_(\w+)$", plain)
    if not match:
        fail(f"spare name {plain} is not spare_GROUP_KIND")
    group, kind = match.groups()
    clock = ""
    if master.getName().startswith("sg13g2_sdf"):
        clock = clock_port(inst.findITerm("CLK").getNet())
    key = (master.getName(), clock)
    kinds[key] = kinds.get(key, 0) + 1
    area += master.getWidth() * master.getHeight() / dbu / dbu
    groups.setdefault(group, []).append((kind, place, clock))
    # A spare is used once a pin other than a flop's clock, scan and tie
    # pins reaches a net outside its group.
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        pin = iterm.getMTerm().getName()
        if pin in ("CLK", "SCD", "SCE", "Q", "L_HI", "L_LO"):
            continue
        net = iterm.getNet()
        if net is not None and not net.getName().startswith(group + "_"):
            used.append((plain, master.getName()))
            break

lines = []
lines.append(f"Spares in {sys.argv[1]}")
lines.append("")
lines.append(f"{len(spares)} cells in {len(groups)} groups, {area:.1f} um2")
lines.append("")
lines.append(f"{'kind':22s} {'clock':11s} {'count':>6s} {'used':>6s} {'free':>6s}")
used_by_key = {}
for plain, master in used:
    inst = block.findInst(plain)
    clock = ""
    for name, candidate, _ in spares:
        if name == plain and master.startswith("sg13g2_sdf"):
            clock = clock_port(candidate.findITerm("CLK").getNet())
    used_by_key[(master, clock)] = used_by_key.get((master, clock), 0) + 1
for (master, clock), count in sorted(kinds.items()):
    taken = used_by_key.get((master, clock), 0)
    lines.append(f"{master:22s} {clock or '-':11s} {count:6d} {taken:6d} {count - taken:6d}")
lines.append(f"{'total':22s} {'':11s} {len(spares):6d} {len(used):6d} {len(spares) - len(used):6d}")

# Distance from each target group to the spare groups
centres = {}
for group, members in groups.items():
    xs = [place[0] for _, place, _ in members]
    ys = [place[1] for _, place, _ in members]
    centres[group] = (sum(xs) / len(xs), sum(ys) / len(ys))
lines.append("")
lines.append(f"Logic of the change, and the spare groups within {NEAR_UM:.0f} um of it (Manhattan, cell centres)")
lines.append(f"{'logic':28s} {'registers':>9s} {'nearest group':>16s} {'um':>7s} {'groups near':>12s}")
for label, patterns in TARGETS:
    places = [place for plain, place in registers if any(fnmatch.fnmatchcase(plain, pattern) for pattern in patterns)]
    if not places:
        fail(f"no register of {label} ({', '.join(patterns)})")
    nearest = None
    near = set()
    for group, centre in centres.items():
        distance = min(abs(centre[0] - p[0]) + abs(centre[1] - p[1]) for p in places)
        if nearest is None or distance < nearest[1]:
            nearest = (group, distance)
        if distance <= NEAR_UM:
            near.add(group)
    lines.append(f"{label:28s} {len(places):9d} {nearest[0]:>16s} {nearest[1]:7.1f} {len(near):12d}")

lines.append("")
lines.append("Groups (centre of the group's cells, flop clocks)")
for group in sorted(groups):
    clocks = sorted(clock for kind, _, clock in groups[group] if clock)
    lines.append(f"{group:16s} {centres[group][0]:9.1f} {centres[group][1]:9.1f}  {' '.join(clocks)}")
if used:
    lines.append("")
    lines.append("Used spares")
    for plain, master in sorted(used):
        lines.append(f"{plain:28s} {master}")

with open(sys.argv[2], "w") as handle:
    handle.write("\n".join(lines) + "\n")
print(f"spare_report: {len(spares)} spares in {len(groups)} groups, {len(used)} used, report in {sys.argv[2]}")
