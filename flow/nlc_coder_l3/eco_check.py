# nlc_coder_l3 ECO: wires of the nets that the ECO did not route again
# The ECO's detailed route rewrites nets that it was not asked to route, and
# once cut some of them open without reporting it (clock_trunk_0 lost 469 um
# of its 1,011 um). A net that had a wire before the ECO and is not on the
# list of nets routed afresh fails the stage when it loses more than 20 um,
# or more than a quarter of its wire and 2 um. On that ECO the router's own
# repairs shortened such nets by up to 6.2 um, and short ones by up to 18%.
import os
import sys
import odb

before_path = os.environ["ECO_BEFORE"]
after_path = os.environ["ECO_AFTER"]
routed_path = os.environ["ECO_ROUTED"]


def read(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database.getChip().getBlock()


def lengths(block):
    table = {}
    for net in block.getNets():
        if net.isSpecial():
            continue
        wire = net.getWire()
        table[net.getName()] = None if wire is None else wire.getLength()
    return table


with open(routed_path) as handle:
    routed = {line.strip() for line in handle if line.strip()}
before_block = read(before_path)
dbu = before_block.getDbUnitsPerMicron()
before = lengths(before_block)
after = lengths(read(after_path))

judged = 0
changed = 0
failures = []
for name, length in sorted(before.items()):
    if length is None or name in routed:
        continue
    judged += 1
    if name not in after:
        failures.append(f"{name}: missing after the ECO")
        continue
    new_length = after[name]
    if new_length is None:
        failures.append(f"{name}: no wire after the ECO")
        continue
    if new_length != length:
        changed += 1
    lost = (length - new_length) / dbu
    if lost > 20.0 or (lost > 2.0 and lost > 0.25 * length / dbu):
        failures.append(f"{name}: {length / dbu:.2f} um before, {new_length / dbu:.2f} um after")

print(f"eco_check: {judged} nets not routed again, {changed} with another length, {len(failures)} shortened")
for line in failures:
    print(f"eco_check: {line}")
if judged == 0 or failures:
    sys.exit(1)
