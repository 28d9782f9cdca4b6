#!/usr/bin/env python3
"""Hold the IHP netlist, and optionally the sky130 reference netlist, to the port table."""

import argparse
import csv
import glob
import os
import re
import sys
from collections import Counter

TABLE_COLUMNS = ["wrapper", "use", "instances", "sky130_cell", "sky130_per_wrapper",
                 "ihp_cell", "ihp_per_wrapper"]

KITS = {
    "ihp": {
        "name": "IHP SG13G2",
        "cell_column": "ihp_cell",
        "count_column": "ihp_per_wrapper",
        "libraries": ["ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"],
        "macro_libraries": "ihp-sg13g2/libs.ref/sg13g2_sram/lib/*_typ_1p20V_25C.lib",
        "foreign": ("sky130_",),
    },
    "sky130": {
        "name": "sky130",
        "cell_column": "sky130_cell",
        "count_column": "sky130_per_wrapper",
        "libraries": ["sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib"],
        "macro_libraries": "sky130A/libs.ref/sky130_sram_macros/lib/*.lib",
        "foreign": ("sg13g2_", "RM_IHPSG13_"),
    },
}

# Statements in a netlist module that instantiate nothing
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1",
                "assign", "parameter", "localparam", "defparam", "genvar", "integer"}
BEHAVIOUR = {"always", "initial", "generate", "function", "task", "specify", "begin",
             "primitive", "always_ff", "always_comb"}


class CheckError(Exception):
    pass


def fail_to_run(message):
    print(f"check_port_table: ERROR: {message}")
    print("check_port_table: FAIL (the check could not run)")
    sys.exit(2)


def read_table(path):
    if not os.path.isfile(path):
        raise CheckError(f"port table {path} not found")
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        if reader.fieldnames != TABLE_COLUMNS:
            raise CheckError(f"{path}: columns are {reader.fieldnames}, expected {TABLE_COLUMNS}")
        rows = list(reader)
    if not rows:
        raise CheckError(f"{path}: no rows")
    # A cell of '-' with a count of 0 has no counterpart in that kit
    for number, row in enumerate(rows, start=2):
        for column in ("instances", "sky130_per_wrapper", "ihp_per_wrapper"):
            value = row[column]
            if value is None or not value.isdigit():
                raise CheckError(f"{path} line {number}: {column} is '{value}', expected a count")
            row[column] = int(value)
        if row["instances"] == 0:
            raise CheckError(f"{path} line {number}: no instances of {row['wrapper']}")
        if not re.fullmatch(r"[A-Za-z_][\w$]*", row["wrapper"] or ""):
            raise CheckError(f"{path} line {number}: wrapper '{row['wrapper']}' is not a module name")
        for kit in ("sky130", "ihp"):
            cell, count = row[f"{kit}_cell"], row[f"{kit}_per_wrapper"]
            if cell == "-" and count == 0:
                continue
            if not re.fullmatch(r"[A-Za-z_][\w$]*", cell or "") or count == 0:
                raise CheckError(f"{path} line {number}: {kit} cell '{cell}' with count {count}")
        if row["sky130_cell"] == "-" and row["ihp_cell"] == "-":
            raise CheckError(f"{path} line {number}: neither kit has a cell")
    return rows


def read_liberty(path):
    """Return the cell names of a Liberty file and the set of integrated clock gates."""
    cells = set()
    gates = set()
    current = None
    cell_pattern = re.compile(r'(?<![\w])cell\s*\(\s*"?([A-Za-z_][\w$]*)"?\s*\)')
    with open(path, errors="replace") as handle:
        for line in handle:
            match = cell_pattern.search(line)
            if match:
                current = match.group(1)
                cells.add(current)
            elif "clock_gating_integrated_cell" in line and current:
                gates.add(current)
    if not cells:
        raise CheckError(f"{path}: no cell found")
    return cells, gates


def kit_cells(kit):
    pdk_root = os.environ.get("PDK_ROOT")
    if not pdk_root:
        raise CheckError("PDK_ROOT is not set")
    cells, gates = set(), set()
    for relative in KITS[kit]["libraries"]:
        path = os.path.join(pdk_root, relative)
        if not os.path.isfile(path):
            raise CheckError(f"kit library {path} not found")
        names, clock_gates = read_liberty(path)
        cells |= names
        gates |= clock_gates
    macro_files = sorted(glob.glob(os.path.join(pdk_root, KITS[kit]["macro_libraries"])))
    if not macro_files:
        raise CheckError(f"no macro Liberty under {os.path.join(pdk_root, KITS[kit]['macro_libraries'])}")
    macros = set()
    for path in macro_files:
        names, _ = read_liberty(path)
        macros |= names
    return cells, gates, macros


TOKEN = re.compile(r"""\\\S+           # escaped identifier
                     | [A-Za-z_][\w$]*  # identifier or keyword
                     | '[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+ | \d[\d_]*
                     | "(?:[^"\\]|\\.)*"
                     | \S""", re.VERBOSE)


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)


def plain(name):
    return name[1:] if name.startswith("\\") else name


def skip_statement(tokens, position):
    """Return the position after the ';' that ends the statement, outside brackets."""
    depth = 0
    while position < len(tokens):
        token = tokens[position]
        if token in "([{":
            depth += 1
        elif token in ")]}":
            depth -= 1
        elif token == ";" and depth == 0:
            return position + 1
        position += 1
    raise CheckError("netlist ends inside a statement")


def skip_group(tokens, position):
    """tokens[position] is '(': return the position after its ')'."""
    depth = 0
    while position < len(tokens):
        if tokens[position] == "(":
            depth += 1
        elif tokens[position] == ")":
            depth -= 1
            if depth == 0:
                return position + 1
        position += 1
    raise CheckError("netlist ends inside a bracket")


def read_netlist(path):
    """Return {module: [(cell, instance), ...]} for a structural Verilog netlist."""
    if not os.path.isfile(path):
        raise CheckError(f"netlist {path} not found")
    with open(path, errors="replace") as handle:
        tokens = TOKEN.findall(strip_comments(handle.read()))
    modules = {}
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token.startswith("`"):
            raise CheckError(f"{path}: compiler directive {token} in a netlist")
        if token != "module":
            position += 1
            continue
        name = plain(tokens[position + 1])
        position = skip_statement(tokens, position)
        instances = []
        while True:
            if position >= len(tokens):
                raise CheckError(f"{path}: module {name} has no endmodule")
            token = tokens[position]
            if token == "endmodule":
                position += 1
                break
            if token in BEHAVIOUR:
                raise CheckError(f"{path}: '{token}' in module {name}, not a gate-level netlist")
            if token in DECLARATIONS:
                position = skip_statement(tokens, position)
                continue
            cell = plain(token)
            position += 1
            if tokens[position] == "#":
                position = skip_group(tokens, position + 1)
            while True:
                instance = plain(tokens[position])
                position += 1
                if tokens[position] == "[":
                    while tokens[position] != "]":
                        position += 1
                    position += 1
                if tokens[position] != "(":
                    raise CheckError(f"{path}: cannot read the statement at {cell} {instance} in module {name}")
                position = skip_group(tokens, position)
                instances.append((cell, instance))
                if tokens[position] == ",":
                    position += 1
                    continue
                if tokens[position] != ";":
                    raise CheckError(f"{path}: missing ';' after instance {instance} in module {name}")
                position += 1
                break
        modules[name] = instances
    if not modules:
        raise CheckError(f"{path}: no module found")
    return modules


def leaf_instances(modules, top, path):
    """Flatten the hierarchy below top into a list of (cell, hierarchical instance name)."""
    if top not in modules:
        raise CheckError(f"{path}: top module {top} not found (modules: {', '.join(sorted(modules)[:8])})")
    leaves = []

    def walk(module, prefix, stack):
        if module in stack:
            raise CheckError(f"{path}: module {module} instantiates itself")
        for cell, instance in modules[module]:
            name = f"{prefix}{instance}"
            if cell in modules and modules[cell]:
                walk(cell, f"{name}/", stack + [module])
            else:
                leaves.append((cell, name))

    walk(top, "", [])
    return leaves


def check_kit(kit, netlist, table, top):
    settings = KITS[kit]
    cells, clock_gates, macros = kit_cells(kit)
    errors = []

    # Table cells exist in the kit
    expected = Counter()
    for row in table:
        cell = row[settings["cell_column"]]
        if cell == "-":
            continue
        if cell not in cells and cell not in macros:
            errors.append(f"port table names {cell} for {row['wrapper']}, which is not a {settings['name']} cell")
        expected[cell] += row["instances"] * row[settings["count_column"]]

    modules = read_netlist(netlist)
    for module in modules:
        if module.startswith(settings["foreign"]):
            errors.append(f"{netlist}: module {module} of the other kit is defined in the {settings['name']} netlist")
    leaves = leaf_instances(modules, top, netlist)

    found = Counter()
    logic = 0
    foreign, unlisted_gates, unmapped = [], [], []
    for cell, instance in leaves:
        if cell.startswith(settings["foreign"]):
            foreign.append((cell, instance))
        elif cell in expected:
            found[cell] += 1
        elif cell in clock_gates:
            unlisted_gates.append((cell, instance))
        elif cell in cells:
            logic += 1
        else:
            unmapped.append((cell, instance))

    for cell, instance in foreign:
        errors.append(f"{netlist}: instance {instance} is the other kit's cell {cell}")
    for cell, instance in unlisted_gates:
        errors.append(f"{netlist}: clock gate {instance} is {cell}, which the port table does not list for {settings['name']}")
    for cell, instance in unmapped:
        errors.append(f"{netlist}: instance {instance} of {cell} is unmapped (neither a standard cell of {settings['name']} nor a port-table cell)")
    for cell in sorted(expected):
        if found[cell] != expected[cell]:
            errors.append(f"{netlist}: {found[cell]} instances of {cell}, the port table gives {expected[cell]}")

    print(f"{settings['name']} netlist {netlist}")
    print(f"  {'cell':<40} {'table':>6} {'netlist':>8}")
    for cell in sorted(expected):
        print(f"  {cell:<40} {expected[cell]:>6} {found[cell]:>8}")
    print(f"  other standard cells {logic}, other-kit cells {len(foreign)}, "
          f"unlisted clock gates {len(unlisted_gates)}, unmapped {len(unmapped)}")
    return errors


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--table", default="flow/port_table.tsv")
    parser.add_argument("--ihp", required=True, help="IHP SG13G2 netlist")
    parser.add_argument("--sky130", help="sky130 reference netlist")
    parser.add_argument("--top", default="nlc_coder")
    arguments = parser.parse_args()

    try:
        table = read_table(arguments.table)
        errors = check_kit("ihp", arguments.ihp, table, arguments.top)
        if arguments.sky130:
            errors += check_kit("sky130", arguments.sky130, table, arguments.top)
    except (CheckError, OSError) as error:
        fail_to_run(error)

    for error in errors:
        print(f"check_port_table: ERROR: {error}")
    if errors:
        print(f"check_port_table: FAIL ({len(errors)} error{'s' if len(errors) > 1 else ''})")
        sys.exit(1)
    print("check_port_table: PASS")


if __name__ == "__main__":
    main()
