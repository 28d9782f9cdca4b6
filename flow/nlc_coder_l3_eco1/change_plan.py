# Revision 2 as a metal-only change: the plan of new connections on the base
#
# We simulate the base's routed netlist and the patched RTL's synthesis with
# the same random values on every register output, macro output and input
# port (functional mode), so that equal nets have equal signatures. A
# register, clock gate or output port whose input differs between the two,
# and every register that only the patched RTL has, is changed. The fan-in
# cone of each one is copied from the patched synthesis back to the first
# nets that the base already has, mapped onto the spare kinds by Yosys, and
# each gate goes to the nearest free spare of its kind. The plan is a list of
# connections for change.tcl, and a report.
import hashlib
import json
import math
import os
import re
import subprocess
import sys

import odb

BASE_ODB = os.environ["CHANGE_BASE"]
NEW_NETLIST = os.environ["CHANGE_NETLIST"]
CELL_LIB = os.environ["CHANGE_LIBERTY"]
MACRO_LIBS = os.environ["CHANGE_MACRO_LIBERTY"].split()
WORK = os.environ["CHANGE_WORK"]
EDITS = os.environ["CHANGE_EDITS"]
REPORT = os.environ["CHANGE_REPORT"]

WIDTH = 4096
MASK = (1 << WIDTH) - 1
# Functional mode
HELD_PORTS = {"scan_en": 0, "scan_mode": 0}
# A cut is taken only on a net whose signature is neither almost always 0 nor
# almost always 1, since two rare functions can agree on every pattern.
CUT_MIN_ONES = WIDTH // 64
FANOUT_LIMIT = 8
# The antenna stage pads long nets with spare inputs, so the plan leaves
# three loads of every net free for it.
PLAN_FANOUT = FANOUT_LIMIT - 3

SPARE_KINDS = {
    "NAND": ("sg13g2_nand2_1", ["A", "B"], "Y"),
    "NOR": ("sg13g2_nor2_1", ["A", "B"], "Y"),
    "NOT": ("sg13g2_inv_1", ["A"], "Y"),
    "MUX": ("sg13g2_mux2_1", ["A0", "A1", "S"], "X"),
    "XOR": ("sg13g2_xor2_1", ["A", "B"], "X"),
    "AOI3": ("sg13g2_a21oi_1", ["A1", "A2", "B1"], "Y"),
    "OAI3": ("sg13g2_o21ai_1", ["A1", "A2", "B1"], "Y"),
}
# Yosys's ports of each simple gate, in the order of the spare's pins above
YOSYS_PINS = {
    "NAND": ["A", "B"],
    "NOR": ["A", "B"],
    "NOT": ["A"],
    "MUX": ["A", "B", "S"],
    "XOR": ["A", "B"],
    "AOI3": ["A", "B", "C"],
    "OAI3": ["A", "B", "C"],
}


def fail(message):
    print(f"change_plan: FAIL: {message}")
    sys.exit(1)


# Cell functions

def read_liberty(path):
    cells = {}
    cell = None
    pin = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
            if match:
                cell = match.group(1)
                cells[cell] = {"functions": {}, "sequential": False, "inputs": [], "outputs": []}
                pin = None
                continue
            if cell is None:
                continue
            match = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
            if match:
                pin = match.group(1)
                continue
            if re.match(r"\s*(ff|latch|statetable)\s*\(", line) or re.match(r"\s*clock_gating_integrated_cell\s*:", line):
                cells[cell]["sequential"] = True
            match = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
            if match and pin:
                side = cells[cell]["inputs" if match.group(1) == "input" else "outputs"]
                if pin not in side:
                    side.append(pin)
            match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
            if match and pin:
                cells[cell]["functions"][pin] = match.group(1)
    for name, cell in cells.items():
        for function in cell["functions"].values():
            if re.search(r"\b(IQ|IQN|int_\w+)\b", function):
                cell["sequential"] = True
    return cells


def python_function(function):
    text = function.replace("!", "~").replace("*", "&").replace("+", "|")
    if text.strip() in ("0", "1"):
        return lambda values, constant=int(text.strip()): MASK if constant else 0
    text = re.sub(r"\b([A-Za-z_]\w*)\b", lambda m: f"values[{m.group(1)!r}]", text)
    return eval(f"lambda values: ({text}) & {MASK}")


def verilog_function(function, names):
    text = function.replace("!", "~").replace("*", "&").replace("+", "|")
    if text.strip() == "0":
        return "1'b0"
    if text.strip() == "1":
        return "1'b1"
    return re.sub(r"\b([A-Za-z_]\w*)\b", lambda m: names[m.group(1)], text)


def boundary_value(key):
    digest = hashlib.sha256(repr(key).encode()).digest()
    seed = int.from_bytes(digest, "big")
    value = 0
    block = 0
    while block * 256 < WIDTH:
        value |= int.from_bytes(hashlib.sha256(digest + block.to_bytes(4, "big")).digest(), "big") << (256 * block)
        block += 1
    return (value ^ seed) & MASK


def plain(name):
    return name.replace("\\", "")


def register_name(name):
    name = plain(name)
    return name[:-5] if name.endswith("_cell") else name


# Generic netlist: cells with pins on nets, ports, and a simulator

class Netlist:
    def __init__(self):
        self.cells = {}       # name -> (master, {pin: net})
        self.inputs = {}      # port -> net
        self.outputs = {}     # port -> net
        self.constants = {}   # net -> 0 or 1
        self.cell_outputs = {}  # name -> output pins

    def simulate(self, library, boundary_key):
        drivers = {}
        for name, (master, pins) in self.cells.items():
            for pin in self.cell_outputs[name]:
                if pins.get(pin) is not None:
                    drivers[pins[pin]] = (name, pin)
        values = {}
        for net, constant in self.constants.items():
            values[net] = MASK if constant else 0
        for port, net in self.inputs.items():
            if port in HELD_PORTS:
                values[net] = MASK if HELD_PORTS[port] else 0
            else:
                values[net] = boundary_value(("port", port))
        for name, (master, pins) in self.cells.items():
            cell = library.get(master)
            if cell is None or cell["sequential"]:
                for pin, net in pins.items():
                    if net is None or drivers.get(net) != (name, pin):
                        continue
                    values[net] = boundary_value(("register", boundary_key(name), pin))
        self.drivers = drivers
        # Combinational cells in dependency order
        pending = {}
        for name, (master, pins) in self.cells.items():
            cell = library.get(master)
            if cell is None or cell["sequential"]:
                continue
            pending[name] = [pins[pin] for pin in cell["inputs"] if pins.get(pin) is not None]
        loads = {}
        for name, nets in pending.items():
            for net in nets:
                loads.setdefault(net, []).append(name)
        waiting = {name: sum(1 for net in nets if net not in values) for name, nets in pending.items()}
        ready = [name for name, count in waiting.items() if count == 0]
        functions = {}
        while ready:
            name = ready.pop()
            master, pins = self.cells[name]
            cell = library[master]
            inputs = {pin: values.get(pins.get(pin), 0) for pin in cell["inputs"]}
            for pin, function in cell["functions"].items():
                net = pins.get(pin)
                if net is None:
                    continue
                key = (master, pin)
                if key not in functions:
                    functions[key] = python_function(function)
                if net in values:
                    continue
                values[net] = functions[key](inputs)
                for load in loads.get(net, []):
                    waiting[load] -= 1
                    if waiting[load] == 0:
                        ready.append(load)
        unsettled = [name for name, count in waiting.items() if count > 0]
        if unsettled:
            name = unsettled[0]
            master, pins = self.cells[name]
            missing = [pin for pin in library[master]["inputs"] if pins.get(pin) is not None and pins[pin] not in values]
            fail(f"{len(unsettled)} cells never settled, first {name} ({master}, inputs {missing} unknown)")
        self.values = values
        return values


def read_base(path, library):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    block = database.getChip().getBlock()
    netlist = Netlist()
    netlist.block = block
    netlist.net_objects = {}
    netlist.places = {}
    for net in block.getNets():
        if net.isSpecial():
            continue
        netlist.net_objects[net.getName()] = net
    for bterm in block.getBTerms():
        net = bterm.getNet()
        if net is None:
            continue
        if bterm.getIoType() == "INPUT":
            netlist.inputs[bterm.getName()] = net.getName()
        elif bterm.getIoType() == "OUTPUT":
            netlist.outputs[bterm.getName()] = net.getName()
    for inst in block.getInsts():
        master = inst.getMaster()
        pins = {}
        outputs = set()
        for iterm in inst.getITerms():
            if iterm.getSigType() in ("POWER", "GROUND"):
                continue
            net = iterm.getNet()
            pins[iterm.getMTerm().getName()] = None if net is None else net.getName()
            if iterm.getIoType() == "OUTPUT":
                outputs.add(iterm.getMTerm().getName())
        if not pins:
            continue
        netlist.cells[inst.getName()] = (master.getName(), pins)
        netlist.cell_outputs[inst.getName()] = outputs
        box = inst.getBBox()
        netlist.places[inst.getName()] = ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)
    return netlist


def read_new(path, work):
    json_path = os.path.join(work, "new_netlist.json")
    libraries = " ".join(f"read_liberty -lib {lib};" for lib in [CELL_LIB] + MACRO_LIBS)
    command = f"{libraries} read_verilog {path}; hierarchy -top nlc_coder_l3; write_json {json_path}"
    subprocess.run(["yosys", "-q", "-p", command], check=True)
    with open(json_path) as handle:
        module = json.load(handle)["modules"]["nlc_coder_l3"]
    netlist = Netlist()
    names = {}
    for name, entry in module["netnames"].items():
        for index, bit in enumerate(entry["bits"]):
            if isinstance(bit, int) and (bit not in names or entry.get("hide_name", 0) == 0):
                label = name if len(entry["bits"]) == 1 else f"{name}[{index + entry.get('offset', 0)}]"
                if bit not in names or not names[bit].startswith("$"):
                    names.setdefault(bit, label)
    netlist.bit_names = names

    def net_of(bit):
        if bit in ("0", "1"):
            net = f"const{bit}"
            netlist.constants[net] = int(bit)
            return net
        if bit in ("x", "z"):
            net = "const0"
            netlist.constants[net] = 0
            return net
        return f"bit{bit}"

    for name, port in module["ports"].items():
        for index, bit in enumerate(port["bits"]):
            label = name if len(port["bits"]) == 1 else f"{name}[{index}]"
            if port["direction"] == "input":
                netlist.inputs[label] = net_of(bit)
            else:
                netlist.outputs[label] = net_of(bit)
    for name, cell in module["cells"].items():
        pins = {}
        outputs = set()
        for pin, bits in cell["connections"].items():
            labels = [pin] if len(bits) == 1 else [f"{pin}[{index}]" for index in range(len(bits))]
            for label, bit in zip(labels, bits):
                pins[label] = net_of(bit)
                if cell.get("port_directions", {}).get(pin) == "output":
                    outputs.add(label)
        netlist.cells[plain(name)] = (cell["type"], pins)
        netlist.cell_outputs[plain(name)] = outputs
    return netlist


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def main():
    os.makedirs(WORK, exist_ok=True)
    library = read_liberty(CELL_LIB)
    for path in MACRO_LIBS:
        for name, cell in read_liberty(path).items():
            cell["sequential"] = True
            library[name] = cell

    base = read_base(BASE_ODB, library)
    new = read_new(NEW_NETLIST, WORK)
    print(f"change_plan: base {len(base.cells)} cells, patched synthesis {len(new.cells)} cells")

    def is_register(netlist, name):
        master = netlist.cells[name][0]
        return master in library and library[master]["sequential"] and "CLK" in library[master]["inputs"] \
            and "GATE" not in library[master]["inputs"]

    def is_clock_gate(netlist, name):
        master = netlist.cells[name][0]
        return master in library and "GATE" in library[master]["inputs"]

    base_values = base.simulate(library, register_name)

    # Registers that synthesis left unnamed (_123_) are numbered afresh in
    # each run, so they are matched to the base's by the value of their data
    # and reset inputs, until no more match.
    macros = {name for name in library if name.startswith("RM_IHPSG13")}
    base_names = {register_name(name) for name in base.cells
                  if is_register(base, name) or is_clock_gate(base, name) or base.cells[name][0] in macros}
    unmatched = {}
    for name in base.cells:
        if plain(name).startswith("spare_") or not is_register(base, name):
            continue
        pins = base.cells[name][1]
        key = (base_values.get(pins.get("D")), base_values.get(pins.get("RESET_B")))
        unmatched.setdefault(key, []).append(name)
    alias = {}

    def new_key(name):
        return alias.get(name, register_name(name))

    for attempt in range(20):
        new_values = new.simulate(library, new_key)
        found = 0
        for name in new.cells:
            if name in alias or register_name(name) in base_names or not is_register(new, name):
                continue
            pins = new.cells[name][1]
            key = (new_values.get(pins.get("D")), new_values.get(pins.get("RESET_B")))
            candidates = [candidate for candidate in unmatched.get(key, []) if register_name(candidate) not in alias.values()]
            if len(candidates) == 1:
                alias[name] = register_name(candidates[0])
                found += 1
        if found == 0:
            break
    print(f"change_plan: {len(alias)} unnamed registers matched to the base's")

    # Registers, clock gates and macros by name, spares apart
    macros = {name for name in library if name.startswith("RM_IHPSG13")}
    base_registers = {}
    spares = {}
    for name in base.cells:
        if plain(name).startswith("spare_"):
            spares[name] = base.cells[name][0]
            continue
        if is_register(base, name) or is_clock_gate(base, name) or base.cells[name][0] in macros:
            base_registers[register_name(name)] = name
    new_registers = [name for name in new.cells
                     if is_register(new, name) or is_clock_gate(new, name) or new.cells[name][0] in macros]

    # Changed endpoints: (kind, new cell or port, pin, base cell or None)
    endpoints = []
    added = []
    for name in new_registers:
        master, pins = new.cells[name]
        if new_key(name) not in base_registers:
            if not is_register(new, name):
                fail(f"{name} ({master}) is new and not a register")
            added.append(name)
            continue
        base_name = base_registers[new_key(name)]
        base_pins = base.cells[base_name][1]
        for pin in library[master]["inputs"]:
            if pin in ("SCD", "SCE") or pin not in pins or pin not in base_pins:
                continue
            if new_values.get(pins[pin]) == base_values.get(base_pins[pin]):
                continue
            if pin == "CLK":
                fail(f"{name}/CLK changed, which a metal-only change cannot give")
            endpoints.append(("pin", name, pin, base_name))
    # Scan outputs are stitched after synthesis and carry nothing in
    # functional mode.
    for port, net in new.outputs.items():
        if port.startswith("scan_out"):
            continue
        if port not in base.outputs:
            fail(f"output {port} is not in the base")
        if new_values.get(net) != base_values.get(base.outputs[port]):
            endpoints.append(("port", port, None, None))
    print(f"change_plan: {len(added)} new registers, {len(endpoints)} changed endpoints")
    for endpoint in endpoints:
        print(f"change_plan: changed {endpoint[0]} {endpoint[1]} {endpoint[2] or ''}")
    if not added and not endpoints:
        fail("the patched synthesis equals the base")

    # Base nets by signature, for cuts
    by_value = {}
    for net, value in base_values.items():
        if net not in base.net_objects:
            continue
        ones = bin(value).count("1")
        if ones < CUT_MIN_ONES or ones > WIDTH - CUT_MIN_ONES:
            continue
        driver = base.drivers.get(net)
        if driver and plain(driver[0]).startswith("spare_"):
            continue
        if base.net_objects[net].getSigType() == "CLOCK":
            continue
        # A port's own net stays with its port buffer
        if any(True for _ in base.net_objects[net].getBTerms()):
            continue
        by_value.setdefault(value, []).append(net)

    # Spare flops for the new registers, by clock
    def clock_port(netlist, net, depth=0):
        if depth > 64:
            fail(f"clock of net {net} not traced")
        for port, port_net in netlist.inputs.items():
            if port_net == net:
                return port
        driver = netlist.drivers.get(net)
        if driver is None:
            fail(f"clock net {net} has no driver")
        cell, pin = driver
        master, pins = netlist.cells[cell]
        if "CLK" in pins and "GATE" in pins:
            return clock_port(netlist, pins["CLK"], depth + 1)
        if "A" in pins:
            return clock_port(netlist, pins["A"], depth + 1)
        fail(f"clock net {net} is driven by {master}")

    free = {}
    for name, master in spares.items():
        free.setdefault(master, []).append(name)
    spare_clock = {}
    for name in free.get("sg13g2_sdfrbpq_1", []):
        spare_clock[name] = clock_port(base, base.cells[name][1]["CLK"])

    # Patch inputs: base nets, spare flop outputs and constants
    patch_inputs = {}   # new net -> (kind, detail)
    patch_outputs = []  # (label, new net or expression, endpoint)
    cone_cells = set()
    new_flops = {}      # new register -> spare flop

    def base_loads(net):
        count = sum(1 for iterm in base.net_objects[net].getITerms()
                    if iterm.getSigType() not in ("POWER", "GROUND") and iterm.getIoType() != "OUTPUT")
        count += sum(1 for bterm in base.net_objects[net].getBTerms() if bterm.getIoType() == "OUTPUT")
        return count

    def has_room(candidates):
        return any(base_loads(candidate) < PLAN_FANOUT for candidate in candidates)

    def cut(net):
        if net in patch_inputs:
            return
        if net in new.constants:
            patch_inputs[net] = ("constant", new.constants[net])
            return
        value = new_values.get(net)
        driver = new.drivers.get(net)
        if driver is not None and driver[0] in added:
            patch_inputs[net] = ("spare", driver[0])
            return
        # A cut needs a base net below the fanout limit, or else the cone
        # goes one gate deeper.
        if value in by_value and has_room(by_value[value]):
            patch_inputs[net] = ("base", by_value[value], False)
            return
        inverse = (~value) & MASK if value is not None else None
        if inverse in by_value and has_room(by_value[inverse]):
            patch_inputs[net] = ("base", by_value[inverse], True)
            return
        if driver is None:
            fail(f"net {new.bit_names.get(net, net)} has no driver and no equal in the base")
        cell, pin = driver
        master = new.cells[cell][0]
        if library[master]["sequential"]:
            fail(f"{cell}/{pin} ({master}) has no equal in the base")
        if cell not in cone_cells:
            cone_cells.add(cell)
            for input_pin in library[master]["inputs"]:
                source = new.cells[cell][1].get(input_pin)
                if source is not None:
                    cut(source)

    for kind, name, pin, base_name in endpoints:
        if kind == "port":
            net = new.outputs[name]
        else:
            net = new.cells[name][1][pin]
        cut(net)
        patch_outputs.append((f"out{len(patch_outputs)}", net, (kind, name, pin, base_name)))

    for name in sorted(added):
        master, pins = new.cells[name]
        clock = clock_port(new, pins["CLK"])
        enable = None
        driver = new.drivers.get(pins["CLK"])
        if driver is not None and "GATE" in new.cells[driver[0]][1]:
            enable = new.cells[driver[0]][1]["GATE"]
            cut(enable)
        cut(pins["D"])
        reset = pins.get("RESET_B")
        if reset is not None and new_values.get(reset) == MASK:
            reset = None
        if reset is not None:
            value = new_values.get(reset)
            if value not in by_value:
                fail(f"{name}'s reset has no equal in the base")
        new_flops[name] = {"clock": clock, "enable": enable, "data": pins["D"], "reset": reset}

    # Places: each new register goes to the free spare flop of its clock
    # nearest to the base cells that its cone reads
    def base_net_place(net):
        driver = base.drivers.get(net)
        if driver is not None:
            return base.places[driver[0]]
        for iterm in base.net_objects[net].getITerms():
            return base.places.get(iterm.getInst().getName())
        return None

    def input_place(net):
        entry = patch_inputs[net]
        if entry[0] == "base":
            places = [place for place in (base_net_place(candidate) for candidate in entry[1]) if place]
            return places[0] if places else None
        if entry[0] == "spare" and entry[1] in new_flops and "spare" in new_flops[entry[1]]:
            return base.places[new_flops[entry[1]]["spare"]]
        return None

    def endpoint_place(endpoint):
        kind, name, pin, base_name = endpoint
        if kind == "port":
            for bterm in base.block.getBTerms():
                if bterm.getName() == name:
                    box = bterm.getBBox()
                    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)
        return base.places[base_name]

    def cone_inputs(net, seen=None):
        seen = set() if seen is None else seen
        if net in seen:
            return []
        seen.add(net)
        if net in patch_inputs:
            return [net]
        cell, pin = new.drivers[net]
        result = []
        for input_pin in library[new.cells[cell][0]]["inputs"]:
            source = new.cells[cell][1].get(input_pin)
            if source is not None:
                result += cone_inputs(source, seen)
        return result

    for name in sorted(added):
        flop = new_flops[name]
        places = [input_place(net) for net in cone_inputs(flop["data"])]
        if flop["enable"] is not None:
            places += [input_place(net) for net in cone_inputs(flop["enable"])]
        places = [place for place in places if place]
        if not places:
            fail(f"no place for {name}")
        target = (sum(p[0] for p in places) / len(places), sum(p[1] for p in places) / len(places))
        choices = [spare for spare in free.get("sg13g2_sdfrbpq_1", []) if spare_clock[spare] == flop["clock"]]
        if not choices:
            fail(f"no free spare flop on {flop['clock']} for {name}")
        spare = min(choices, key=lambda spare: (distance(base.places[spare], target), spare))
        free["sg13g2_sdfrbpq_1"].remove(spare)
        flop["spare"] = spare
        flop["target"] = target
        patch_outputs.append((f"out{len(patch_outputs)}", None, ("flop", name, "D", spare)))

    # The patch as a Verilog module, then mapped onto the spare kinds
    input_names = {}
    lines = []
    for index, net in enumerate(sorted(patch_inputs, key=str)):
        input_names[net] = f"in{index}"
    wires = {}
    for net in input_names:
        entry = patch_inputs[net]
        if entry[0] == "constant":
            wires[net] = "1'b1" if entry[1] else "1'b0"
        elif entry[0] == "base" and entry[2]:
            wires[net] = f"~{input_names[net]}"
        else:
            wires[net] = input_names[net]
    body = []
    for cell in sorted(cone_cells):
        master, pins = new.cells[cell]
        names = {pin: f"n_{pins[pin]}" for pin in library[master]["inputs"] if pins.get(pin) is not None}
        for pin, function in library[master]["functions"].items():
            if pins.get(pin) is None:
                continue
            body.append(f"  assign n_{pins[pin]} = {verilog_function(function, names)};")
    declared = set()
    for cell in sorted(cone_cells):
        for pin, net in new.cells[cell][1].items():
            if net is not None:
                declared.add(net)
    for net in input_names:
        declared.add(net)
    port_list = [input_names[net] for net in sorted(input_names, key=str)] + [label for label, _, _ in patch_outputs]
    lines.append(f"module eco_patch ({', '.join(port_list)});")
    for net in sorted(input_names, key=str):
        lines.append(f"  input {input_names[net]};")
    for label, _, _ in patch_outputs:
        lines.append(f"  output {label};")
    for net in sorted(declared, key=str):
        lines.append(f"  wire n_{net};")
    for net in sorted(input_names, key=str):
        lines.append(f"  assign n_{net} = {wires[net]};")
    lines += body
    for label, net, endpoint in patch_outputs:
        if endpoint[0] == "flop":
            flop = new_flops[endpoint[1]]
            spare_q = [n for n, e in patch_inputs.items() if e == ("spare", endpoint[1])]
            if flop["enable"] is not None:
                if spare_q:
                    q = f"n_{spare_q[0]}"
                else:
                    q = f"in_q_{endpoint[1].replace('.', '_').replace('[', '_').replace(']', '_')}"
                    patch_inputs[("q", endpoint[1])] = ("spare", endpoint[1])
                    input_names[("q", endpoint[1])] = q
                    lines.insert(1, f"  input {q};")
                    lines[0] = lines[0].replace(");", f", {q});")
                lines.append(f"  assign {label} = n_{flop['enable']} ? n_{flop['data']} : {q};")
            else:
                lines.append(f"  assign {label} = n_{flop['data']};")
        else:
            lines.append(f"  assign {label} = n_{net};")
    lines.append("endmodule")
    patch_path = os.path.join(WORK, "patch.v")
    with open(patch_path, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    mapped_path = os.path.join(WORK, "patch_mapped.json")
    script = (f"read_verilog {patch_path}; synth -flatten -top eco_patch -noabc; "
              f"abc -g NAND,NOR,MUX,XOR,AOI3,OAI3; opt_clean -purge; stat; write_verilog -noattr {WORK}/patch_mapped.v; "
              f"write_json {mapped_path}")
    subprocess.run(["yosys", "-q", "-l", os.path.join(WORK, "patch_yosys.log"), "-p", script], check=True)
    with open(mapped_path) as handle:
        module = json.load(handle)["modules"]["eco_patch"]

    # Patch nets: Yosys bits to base nets
    port_bits = {}
    for name, port in module["ports"].items():
        port_bits[name] = port["bits"][0]
    label_of_input = {v: k for k, v in input_names.items()}

    gates = []
    for name, cell in sorted(module["cells"].items()):
        kind = cell["type"].strip("$_")
        if kind not in SPARE_KINDS:
            fail(f"mapped patch holds {cell['type']}, which no spare serves")
        gates.append((name, kind, cell["connections"]))
    counts = {}
    for _, kind, _ in gates:
        counts[kind] = counts.get(kind, 0) + 1
    print(f"change_plan: patch gates {sum(counts.values())}: " + ", ".join(f"{k} {v}" for k, v in sorted(counts.items())))

    # Where each bit comes from
    source_place = {}
    bit_source = {}
    for name, bit in port_bits.items():
        if name in label_of_input:
            bit_source[bit] = ("input", label_of_input[name])
    for net in patch_inputs:
        if patch_inputs[net][0] == "spare" and patch_inputs[net][1] in new_flops:
            source_place[input_names[net]] = base.places[new_flops[patch_inputs[net][1]]["spare"]]
        elif patch_inputs[net][0] == "base":
            source_place[input_names[net]] = input_place(net)

    gate_driver = {}
    for name, kind, connections in gates:
        output_pin = "Y"
        gate_driver[connections[output_pin][0]] = name
    endpoint_of_bit = {}
    for label, net, endpoint in patch_outputs:
        endpoint_of_bit.setdefault(port_bits[label] if not isinstance(port_bits[label], str) else label, []).append(endpoint)

    # Gates in dependency order, each to the nearest free spare of its kind
    order = []
    placed = set()
    remaining = list(gates)
    while remaining:
        progress = False
        for gate in list(remaining):
            name, kind, connections = gate
            inputs = [connections[pin][0] for pin in YOSYS_PINS[kind]]
            if all(not isinstance(bit, int) or bit not in gate_driver or gate_driver[bit] in placed for bit in inputs):
                order.append(gate)
                placed.add(name)
                remaining.remove(gate)
                progress = True
        if not progress:
            fail("the mapped patch has a loop")

    assignment = {}
    place_of_bit = {}
    for name, bit in port_bits.items():
        if name in label_of_input and source_place.get(name):
            place_of_bit[bit] = source_place[name]
    for name, kind, connections in order:
        master = SPARE_KINDS[kind][0]
        places = []
        for pin in YOSYS_PINS[kind]:
            bit = connections[pin][0]
            if bit in place_of_bit:
                places.append(place_of_bit[bit])
        out_bit = connections["Y"][0]
        for endpoint in endpoint_of_bit.get(out_bit, []):
            if endpoint[0] == "flop":
                places.append(base.places[endpoint[3]])
            else:
                places.append(endpoint_place(endpoint))
        if not places:
            places = [flop["target"] for flop in new_flops.values()]
        target = (sum(p[0] for p in places) / len(places), sum(p[1] for p in places) / len(places))
        choices = free.get(master, [])
        if not choices:
            fail(f"no free spare {master} for {kind}")
        spare = min(choices, key=lambda spare: (distance(base.places[spare], target), spare))
        choices.remove(spare)
        assignment[name] = spare
        place_of_bit[out_bit] = base.places[spare]

    # Connections
    edits = []
    new_nets = {}
    buffer_spares = []

    # A base net takes a new load only below the kit's fanout limit of 8, so
    # each cone input goes to the nearest of its equal base nets with room.
    added_loads = {}

    def load_count(net):
        return base_loads(net) + added_loads.get(net, 0)

    # The last free load of a group of equal nets goes to a spare buffer,
    # whose output then serves the group's further loads.
    group_buffers = {}

    def take_base_net(candidates, consumer_place):
        key = tuple(sorted(candidates))
        if key in group_buffers and added_loads.get(group_buffers[key], 0) < PLAN_FANOUT:
            net = group_buffers[key]
            added_loads[net] = added_loads.get(net, 0) + 1
            return net
        room = [candidate for candidate in candidates if load_count(candidate) < PLAN_FANOUT]
        if not room:
            room = [min(candidates, key=lambda candidate: (load_count(candidate), candidate))]
            if load_count(room[0]) >= FANOUT_LIMIT:
                fail(f"every base net equal to {candidates[0]} has {FANOUT_LIMIT} loads or more")
        net = min(room, key=lambda candidate: (distance(base_net_place(candidate) or (0, 0), consumer_place), candidate))
        added_loads[net] = added_loads.get(net, 0) + 1
        if sum(PLAN_FANOUT - load_count(candidate) for candidate in room) > 0 or key in group_buffers:
            return net
        choices = free.get("sg13g2_buf_4", [])
        if not choices:
            fail(f"no free spare sg13g2_buf_4 to buffer {candidates[0]}")
        spare = min(choices, key=lambda spare: (distance(base.places[spare], consumer_place), spare))
        choices.remove(spare)
        buffer_net = f"eco1_{len(new_nets)}"
        new_nets[("buffer", spare)] = buffer_net
        edits.append(("connect", spare, "A", net))
        edits.append(("connect", spare, "X", buffer_net))
        buffer_spares.append(spare)
        group_buffers[key] = buffer_net
        added_loads[buffer_net] = 1
        return buffer_net

    def net_for_bit(bit, consumer_place):
        if bit in ("0", "1"):
            groups = sorted(spares, key=lambda spare: distance(base.places[spare], consumer_place))
            tie = "tiehi" if bit == "1" else "tielo"
            for spare in groups:
                if plain(spare).endswith("_" + tie):
                    pin = "L_HI" if bit == "1" else "L_LO"
                    return base.cells[spare][1][pin]
            fail("no tie cell")
        if bit in gate_driver:
            gate = gate_driver[bit]
            if gate not in new_nets:
                new_nets[gate] = f"eco1_{len(new_nets)}"
            return new_nets[gate]
        for name, port_bit in port_bits.items():
            if port_bit == bit and name in label_of_input:
                net = label_of_input[name]
                entry = patch_inputs[net]
                if entry[0] == "base":
                    return take_base_net(entry[1], consumer_place)
                if entry[0] == "spare":
                    spare = new_flops[entry[1]]["spare"]
                    return base.cells[spare][1]["Q"]
                if entry[0] == "constant":
                    return net_for_bit("1" if entry[1] else "0", consumer_place)
        fail(f"patch bit {bit} has no source")

    for name, kind, connections in order:
        spare = assignment[name]
        master, pins, output = SPARE_KINDS[kind]
        place = base.places[spare]
        for yosys_pin, spare_pin in zip(YOSYS_PINS[kind], pins):
            edits.append(("connect", spare, spare_pin, net_for_bit(connections[yosys_pin][0], place)))
        edits.append(("connect", spare, output, net_for_bit(connections["Y"][0], place)))

    for label, net, endpoint in patch_outputs:
        bit = port_bits[label]
        kind, name, pin, base_name = endpoint
        if kind == "port":
            port_net = base.outputs[name]
            driver = base.drivers.get(port_net)
            if driver is None or base.cells[driver[0]][0] not in ("sg13g2_buf_1", "sg13g2_buf_2", "sg13g2_buf_4", "sg13g2_buf_8", "sg13g2_buf_16"):
                fail(f"output {name} is not driven by a port buffer")
            target = (driver[0], "A")
        elif kind == "flop":
            target = (base_name, "D")
        else:
            target = (base_name, pin)
        place = base.places[target[0]]
        edits.append(("connect", target[0], target[1], net_for_bit(bit, place)))

    for name, flop in sorted(new_flops.items()):
        reset = flop["reset"]
        if reset is not None:
            candidates = by_value[new_values[reset]]
            place = base.places[flop["spare"]]
            net = take_base_net(candidates, place)
            edits.append(("connect", flop["spare"], "RESET_B", net))

    # The base with the plan applied must give the patched synthesis's next
    # state at every register and port, the new registers on their spares.
    if os.environ.get("CHANGE_NEGATIVE") == "1":
        # The negative test: inputs of the first two spare gates trade nets.
        inputs = [i for i, edit in enumerate(edits) if edit[2] not in ("X", "Y")]
        index = inputs[0]
        other = next(i for i in inputs if edits[i][1] != edits[index][1] and edits[i][3] != edits[index][3])
        first, second = edits[index], edits[other]
        edits[index] = first[:3] + (second[3],)
        edits[other] = second[:3] + (first[3],)
        print(f"change_plan: negative test, {plain(first[1])}/{first[2]} and {plain(second[1])}/{second[2]} swapped")
    for action, inst, pin, net in edits:
        base.cells[inst][1][pin] = net
    for name, flop in new_flops.items():
        alias[name] = register_name(flop["spare"])
    patched_values = base.simulate(library, register_name)
    new_values = new.simulate(library, new_key)
    mismatches = []
    for name in new_registers:
        master, pins = new.cells[name]
        if name in new_flops:
            flop = new_flops[name]
            target = flop["spare"]
            data = new_values[flop["data"]]
            if flop["enable"] is not None:
                enable = new_values[flop["enable"]]
                data = (enable & data) | (~enable & boundary_value(("register", new_key(name), "Q")) & MASK)
            expected = {"D": data}
            if flop["reset"] is not None:
                expected["RESET_B"] = new_values[flop["reset"]]
        else:
            target = base_registers[new_key(name)]
            expected = {pin: new_values.get(pins[pin]) for pin in library[master]["inputs"]
                        if pin not in ("CLK", "SCD", "SCE") and pins.get(pin) is not None}
        for pin, value in expected.items():
            if patched_values.get(base.cells[target][1].get(pin)) != value:
                mismatches.append(f"{plain(target)}/{pin}")
    for port, net in new.outputs.items():
        if not port.startswith("scan_out") and patched_values.get(base.outputs[port]) != new_values.get(net):
            mismatches.append(port)
    if mismatches:
        fail(f"the planned base differs from the patched synthesis at {len(mismatches)} points, first {mismatches[:5]}")
    print(f"change_plan: the planned base equals the patched synthesis at every register input and output port")

    # Plan and report
    with open(EDITS, "w") as handle:
        handle.write("# Generated by flow/nlc_coder_l3_eco1/change_plan.py: spare pins and their new nets\n")
        for net in sorted(new_nets.values()):
            handle.write(f"net {{{net}}}\n")
        for action, inst, pin, net in edits:
            handle.write(f"{action} {{{inst}}} {pin} {{{net}}}\n")

    dbu = base.block.getDbUnitsPerMicron()
    with open(REPORT, "w") as handle:
        handle.write("Revision 2 change plan\n\n")
        handle.write(f"New registers on spare flops: {len(new_flops)}\n")
        for name, flop in sorted(new_flops.items()):
            x, y = base.places[flop["spare"]]
            handle.write(f"  {name:44s} {flop['clock']:11s} {plain(flop['spare']):26s} ({x / dbu:8.1f} {y / dbu:8.1f})"
                         f"{'  enable muxed' if flop['enable'] is not None else ''}\n")
        handle.write(f"\nChanged endpoints: {len(endpoints)}\n")
        for kind, name, pin, base_name in endpoints:
            handle.write(f"  {kind:5s} {name}{'/' + pin if pin else ''}\n")
        handle.write(f"\nCut nets taken from the base: {sum(1 for e in patch_inputs.values() if e[0] == 'base')}"
                     f" ({sum(1 for e in patch_inputs.values() if e[0] == 'base' and e[2])} inverted)\n")
        handle.write(f"Cells copied from the patched synthesis: {len(cone_cells)}\n")
        handle.write(f"Spare gates used: {len(assignment)} (" + ", ".join(f"{SPARE_KINDS[k][0]} {v}" for k, v in sorted(counts.items())) + ")\n")
        for name, kind, connections in order:
            x, y = base.places[assignment[name]]
            handle.write(f"  {kind:5s} {plain(assignment[name]):26s} ({x / dbu:8.1f} {y / dbu:8.1f})\n")
        handle.write(f"Spare buffers for nets at the fanout limit: {len(buffer_spares)}\n")
        for spare in buffer_spares:
            x, y = base.places[spare]
            handle.write(f"  BUF   {plain(spare):26s} ({x / dbu:8.1f} {y / dbu:8.1f})\n")
        handle.write(f"\nConnections: {len(edits)}, new nets: {len(new_nets)}\n")
    print(f"change_plan: {len(new_flops)} spare flops, {len(assignment)} spare gates and {len(buffer_spares)} spare buffers, {len(edits)} connections")


if __name__ == "__main__":
    main()
