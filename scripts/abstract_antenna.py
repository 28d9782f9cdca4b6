# Antenna figures of the block's signal pins, added to its abstract LEF
#
#   openroad -python -no_init -exit scripts/abstract_antenna.py DATABASE LEF TECH_LEF
import re
import sys

import odb


def fail(message):
    print(f"abstract_antenna: FAIL: {message}")
    sys.exit(1)


def micron_area(block, box_area):
    units = block.getDbUnitsPerMicron()
    return box_area / (units * units)


def add(figures, layer, area):
    figures[layer] = figures.get(layer, 0.0) + area


# Gate, diffusion and routed metal of a pin's net inside the block
def net_figures(block, net):
    gate = 0.0
    diffusion = 0.0
    for iterm in net.getITerms():
        mterm = iterm.getMTerm()
        if mterm.hasDefaultAntennaModel():
            gate += sum(area for area, layer in mterm.getDefaultAntennaModel().getGateArea())
        diffusion += sum(area for area, layer in mterm.getDiffArea())

    metal = {}
    cut = {}
    wire = net.getWire()
    if wire is not None:
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        piece = odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(piece):
                shape = piece.shape
                if shape.isVia():
                    via = shape.getTechVia() or shape.getVia()
                    for box in via.getBoxes():
                        layer = box.getTechLayer()
                        area = micron_area(block, box.getDX() * box.getDY())
                        if layer.getType() == "CUT":
                            add(cut, layer.getName(), area)
                        else:
                            add(metal, layer.getName(), area)
                else:
                    add(metal, shape.getTechLayer().getName(),
                        micron_area(block, shape.getDX() * shape.getDY()))
    return gate, diffusion, metal, cut


def lef_lines(gate, diffusion, metal, cut):
    lines = []
    for layer in sorted(metal):
        lines.append(f"    ANTENNAPARTIALMETALAREA {metal[layer]:.4f} LAYER {layer} ;")
    for layer in sorted(cut):
        lines.append(f"    ANTENNAPARTIALCUTAREA {cut[layer]:.4f} LAYER {layer} ;")
    if diffusion > 0:
        lines.append(f"    ANTENNADIFFAREA {diffusion:.4f} ;")
    if gate > 0:
        lines.append("    ANTENNAMODEL OXIDE1 ;")
        lines.append(f"      ANTENNAGATEAREA {gate:.4f} ;")
    return lines


def main():
    if len(sys.argv) != 4:
        fail("usage: abstract_antenna.py DATABASE LEF TECH_LEF")
    database, lef, tech_lef = sys.argv[1:]

    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    block = db.getChip().getBlock()

    # Figures by pin
    figures = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() != "SIGNAL":
            continue
        net = bterm.getNet()
        if net is None:
            fail(f"pin {bterm.getName()} has no net")
        figures[bterm.getName()] = (bterm.getIoType(), net_figures(block, net))

    # Lines after each signal pin's USE
    # write_abstract_lef writes no antenna figures, so the chip's antenna check
    # would see no gate behind an input and no driver behind an output.
    with open(lef) as handle:
        text = handle.read()
    if "ANTENNA" in text:
        fail(f"{lef} already has antenna figures")
    written = set()

    def insert(match):
        name = match.group(1)
        if name not in figures:
            return match.group(0)
        written.add(name)
        return match.group(0) + "\n" + "\n".join(lef_lines(*figures[name][1]))

    text = re.sub(r"^  PIN (\S+)\n    DIRECTION \w+ ;\n    USE SIGNAL ;", insert, text, flags=re.M)
    missing = sorted(set(figures) - written)
    if missing:
        fail(f"{len(missing)} pins not found in {lef}, the first {missing[0]}")
    with open(lef, "w") as handle:
        handle.write(text)

    # Read back: every input has a gate area and every output a diffusion area
    check = odb.dbDatabase.create()
    odb.read_lef(check, tech_lef)
    odb.read_lef(check, lef)
    master = None
    for library in check.getLibs():
        master = library.findMaster(block.getName()) or master
    if master is None:
        fail(f"{lef} holds no macro {block.getName()}")
    faults = []
    for name, (direction, _) in sorted(figures.items()):
        mterm = master.findMTerm(name)
        if mterm is None:
            faults.append(f"{name}: not in the LEF as read")
            continue
        gate = mterm.hasDefaultAntennaModel() and mterm.getDefaultAntennaModel().getGateArea()
        expected_gate = figures[name][1][0] > 0
        if direction == "INPUT" and expected_gate and not gate:
            faults.append(f"{name}: input without ANTENNAGATEAREA")
        if direction == "OUTPUT" and not mterm.getDiffArea():
            faults.append(f"{name}: output without ANTENNADIFFAREA")
    if faults:
        fail(f"{len(faults)} pins, the first {faults[0]}")

    unread = sorted(name for name, (direction, net) in figures.items() if direction == "INPUT" and net[0] == 0)
    print(f"abstract_antenna: unread inputs, no gate behind them: {' '.join(unread) or 'none'}")
    print(f"abstract_antenna: PASS: {len(figures)} signal pins in {lef}")


main()
