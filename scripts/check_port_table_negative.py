#!/usr/bin/env python3
"""Show that check_port_table.py fails on copies of the IHP netlist with one fault each."""

import argparse
import os
import re
import subprocess
import sys

CHECK = os.path.join(os.path.dirname(os.path.abspath(__file__)), "check_port_table.py")


def instance_span(text, cell):
    """Start and end of the first statement that instantiates cell."""
    match = re.search(rf"^[ \t]*\\?{re.escape(cell)}\s+[^\s(;]+\s*\(", text, flags=re.M)
    if not match:
        return None
    return match.start(), text.index(";", match.end()) + 1


def add_sky130_cell(text, top):
    module = re.search(rf"^module\s+\\?{re.escape(top)}\b", text, flags=re.M)
    end = text.index("endmodule", module.end())
    cell = "  sky130_fd_sc_hd__inv_1 fixture_inverter (.A(1'b0), .Y());\n"
    return text[:end] + cell + text[end:]


def swap_cell(text, old, new):
    span = instance_span(text, old)
    if span is None:
        return None
    start, end = span
    statement = re.sub(rf"\\?{re.escape(old)}", new, text[start:end], count=1)
    return text[:start] + statement + text[end:]


def drop_cell(text, cell):
    span = instance_span(text, cell)
    if span is None:
        return None
    start, end = span
    return text[:start] + text[end:]


# name, how the copy is made, what the check must say
FAULTS = [
    ("sky130_cell", lambda text, top: add_sky130_cell(text, top),
     "is the other kit's cell sky130_fd_sc_hd__inv_1"),
    ("sky130_sram", lambda text, top: swap_cell(text, "RM_IHPSG13_1P_1024x64_c2_bm_bist",
                                                "sky130_sram_2kbyte_1rw1r_32x512_8"),
     "is the other kit's cell sky130_sram_2kbyte_1rw1r_32x512_8"),
    ("missing_fifo", lambda text, top: drop_cell(text, "RM_IHPSG13_2P_1024x32_c2_bm_bist"),
     "0 instances of RM_IHPSG13_2P_1024x32_c2_bm_bist"),
    ("unlisted_gate", lambda text, top: swap_cell(text, "sg13g2_slgcp_1", "sg13g2_lgcp_1"),
     "which the port table does not list"),
]


def run_check(table, netlist, top):
    result = subprocess.run([sys.executable, CHECK, "--table", table, "--ihp", netlist, "--top", top],
                            capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--table", default="flow/port_table.tsv")
    parser.add_argument("--ihp", required=True, help="IHP SG13G2 netlist that passes the check")
    parser.add_argument("--top", default="nlc_coder")
    parser.add_argument("--out", default="build/checks/port_table")
    arguments = parser.parse_args()

    if not os.path.isfile(arguments.ihp):
        print(f"check_port_table_negative: ERROR: netlist {arguments.ihp} not found")
        sys.exit(2)
    os.makedirs(arguments.out, exist_ok=True)

    # The unmodified netlist must pass, or a failure below proves nothing
    status, output = run_check(arguments.table, arguments.ihp, arguments.top)
    if status != 0:
        print(output)
        print("check_port_table_negative: FAIL (the unmodified netlist does not pass)")
        sys.exit(1)
    print(f"unmodified {arguments.ihp}: passes")

    with open(arguments.ihp) as handle:
        original = handle.read()
    faults = 0
    for name, make, expected in FAULTS:
        text = make(original, arguments.top)
        if text is None:
            print(f"check_port_table_negative: ERROR: no instance to change for fixture {name}")
            faults += 1
            continue
        fixture = os.path.join(arguments.out, f"{name}.v")
        with open(fixture, "w") as handle:
            handle.write(text)
        status, output = run_check(arguments.table, fixture, arguments.top)
        lines = [line for line in output.splitlines() if "ERROR" in line or "FAIL" in line]
        if status == 1 and any(expected in line for line in lines):
            print(f"fixture {name}: fails as it must")
            for line in lines:
                print(f"  {line}")
        else:
            print(f"check_port_table_negative: ERROR: fixture {name} gave exit {status} without '{expected}'")
            print(output)
            faults += 1

    if faults:
        print(f"check_port_table_negative: FAIL ({faults} fixtures)")
        sys.exit(1)
    print("check_port_table_negative: PASS")


if __name__ == "__main__":
    main()
