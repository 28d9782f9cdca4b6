#!/usr/bin/env python3
"""Liberty models of the hand-off views against the flat block with its parasitics."""

import argparse
import json
import os
import re
import subprocess
import sys
import time

CORNERS = {"slow": "slow_1p08V_125C", "typical": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}

# Sample ports by interface, each with its clock
SAMPLES = {
    "func": [
        ("pixel", "pix_valid", "clk_core"),
        ("pixel", "pix_data[0]", "clk_core"),
        ("pixel", "pix_data[11]", "clk_core"),
        ("pixel", "pix_eol", "clk_core"),
        ("pixel", "pix_eof", "clk_core"),
        ("pixel", "pix_ready", "clk_core"),
        ("downlink", "dl_ready", "clk_dl"),
        ("downlink", "dl_valid", "clk_dl"),
        ("downlink", "dl_data[0]", "clk_dl"),
        ("downlink", "dl_data[31]", "clk_dl"),
        ("AHB", "ahb_hsel", "clk_fabric"),
        ("AHB", "ahb_haddr[2]", "clk_fabric"),
        ("AHB", "ahb_htrans[1]", "clk_fabric"),
        ("AHB", "ahb_hwrite", "clk_fabric"),
        ("AHB", "ahb_hwdata[0]", "clk_fabric"),
        ("AHB", "ahb_hready", "clk_fabric"),
        ("AHB", "ahb_hresetn", "clk_fabric"),
        ("AHB", "ahb_hreadyout", "clk_fabric"),
        ("AHB", "ahb_hresp", "clk_fabric"),
        ("AHB", "ahb_hrdata[0]", "clk_fabric"),
        ("AHB", "ahb_hrdata[15]", "clk_fabric"),
        ("status", "sts_irq", "clk_fabric"),
    ],
    "shift": [
        ("scan", "scan_in[0]", "clk_core"),
        ("scan", "scan_in[5]", "clk_core"),
        ("scan", "scan_in[6]", "clk_fabric"),
        ("scan", "scan_in[7]", "clk_dl"),
        ("scan", "scan_out[0]", "clk_core"),
        ("scan", "scan_out[5]", "clk_core"),
        ("scan", "scan_out[6]", "clk_fabric"),
        ("scan", "scan_out[7]", "clk_dl"),
    ],
}
INPUT_FIGURES = ("setup", "hold")
OUTPUT_FIGURES = ("output_max", "output_min")


def error(message):
    print(f"TIMING_MODEL ERROR: {message}")
    print("check_timing_model: FAIL (the check could not run)")
    sys.exit(1)


def run_session(command, environment, log):
    with open(log, "w") as handle:
        status = subprocess.run(command, env={**os.environ, **environment}, stdout=handle,
                                stderr=subprocess.STDOUT, timeout=1800).returncode
    with open(log) as handle:
        text = handle.read()
    problem = re.search(r"^(Error|\[ERROR [A-Z]+-\d+\]).*$", text, re.M)
    if status != 0 or problem:
        print("\n".join(text.splitlines()[-15:]))
        error(f"{command[0]} failed (status {status}), see {log}")


def read_figures(path):
    figures = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 4 or fields[0] != "FIGURE":
                error(f"unparsed line in {path}: {line.strip()}")
            figures[f"{fields[1]} {fields[2]}"] = float(fields[3])
    return figures


# A wrapper whose ports are those of the final netlist, around one instance
def write_wrapper(design, netlist, path):
    with open(netlist) as handle:
        text = handle.read()
    header = re.search(rf"\bmodule\s+{design}\s*\((.*?)\);(.*?)\n\s*(wire|sg13g2_|RM_)", text, re.S)
    if not header:
        error(f"no module {design} header in {netlist}")
    declarations = re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);", header.group(2), re.M)
    if not declarations:
        error(f"no port declarations in {netlist}")
    names = []
    lines = []
    for direction, width, port_names in declarations:
        for name in port_names.split(","):
            names.append(name.strip())
            lines.append(f"  {direction} {width} {name.strip()};")
    connections = ",\n".join(f"    .{name}({name})" for name in names)
    with open(path, "w") as handle:
        handle.write(f"module {design}_model_top ({', '.join(names)});\n")
        handle.write("\n".join(lines) + "\n")
        handle.write(f"  {design} block (\n{connections}\n  );\nendmodule\n")


# clk_core insertion delay to a rising edge, as the model states it
def model_insertion(library):
    with open(library) as handle:
        text = handle.read()
    pin = re.search(r'pin\("clk_core"\)\s*\{(.*?)\n    \}', text, re.S)
    found = {}
    if pin:
        for kind, body in re.findall(r"timing_type : (min|max)_clock_tree_path;(.*?)\n      \}", pin.group(1), re.S):
            rise = re.search(r'cell_rise\(scalar\) \{\s*values\("([-\d.]+)"\)', body)
            if rise:
                found[f"clk_core insertion_{kind}"] = float(rise.group(1))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default="nlc_coder", choices=["nlc_coder", "nlc_coder_l3"])
    parser.add_argument("--setup", help="flow setup of the block (default flow/DESIGN/setup.tcl)")
    parser.add_argument("--views", default="build/nlc_coder/views")
    parser.add_argument("--database", default="build/nlc_coder/6_final.odb")
    parser.add_argument("--parasitics", default="build/nlc_coder", help="folder of 6_final_CORNER.spef")
    parser.add_argument("--out", default="build/checks/timing_model")
    parser.add_argument("--flat", help="flat figures of an earlier run (flat.json), instead of timing the block again")
    parser.add_argument("--label", default="", help="the database's name for the table's heading")
    parser.add_argument("--threads", default="4")
    args = parser.parse_args()

    # The model and the flat block without derates must agree to 10 ps.
    tolerance_ns = 0.010

    os.makedirs(args.out, exist_ok=True)
    design = args.design
    netlist = os.path.join(args.views, f"{design}.v")
    for path in [netlist, args.database]:
        if not os.path.isfile(path):
            error(f"{path} is missing")
    wrapper = os.path.join(args.out, "model_top.v")
    write_wrapper(design, netlist, wrapper)

    flat = {}
    if args.flat:
        with open(args.flat) as handle:
            flat = json.load(handle)
    model = {}
    started = time.time()
    for mode, samples in SAMPLES.items():
        sdc = os.path.join(args.views, f"{design}_{mode}.sdc")
        ports = " ".join(f"{{{port}}} {clock}" for _, port, clock in samples)
        for role, corner in CORNERS.items():
            key = f"{mode} {role}"
            library = os.path.join(args.views, f"{design}_{mode}_{corner}.lib")
            spef = os.path.join(args.parasitics, f"6_final_{role}.spef")
            for path in [sdc, library] + ([] if args.flat else [spef]):
                if not os.path.isfile(path):
                    error(f"{path} is missing")
            common = {"FIGURE_SDC": sdc, "FIGURE_CORNER": role, "FIGURE_PORTS": ports,
                      "FLOW_SETUP": args.setup or f"flow/{design}/setup.tcl"}

            if not args.flat:
                figures = os.path.join(args.out, f"flat_{mode}_{role}.txt")
                run_session(["openroad", "-no_init", "-exit", "-threads", args.threads, "scripts/timing_model_figures.tcl"],
                            {**common, "FIGURE_KIND": "flat", "FIGURE_DATABASE": args.database,
                             "FIGURE_SPEF": spef, "FIGURE_OUT": figures},
                            os.path.join(args.out, f"flat_{mode}_{role}.log"))
                flat[key] = read_figures(figures)

            figures = os.path.join(args.out, f"model_{mode}_{role}.txt")
            run_session(["sta", "-no_init", "-no_splash", "-exit", "scripts/timing_model_figures.tcl"],
                        {**common, "FIGURE_KIND": "model", "FIGURE_MODEL": library,
                         "FIGURE_WRAPPER": wrapper, "FIGURE_OUT": figures},
                        os.path.join(args.out, f"model_{mode}_{role}.log"))
            model[key] = read_figures(figures)
            if mode == "func":
                model[key].update(model_insertion(library))
            print(f"timed {mode} at {role} ({time.time() - started:.0f} s)")
    if not args.flat:
        with open(os.path.join(args.out, "flat.json"), "w") as handle:
            json.dump(flat, handle, indent=1)

    # Comparison
    # write_timing_model leaves out the OCV derates, so the model is compared
    # with the flat block without them. The flat figure with the block's 5%
    # derates is shown beside it, and so is the earliest output change, which
    # the model does not hold: it has one arc for each output, the latest.
    rows = []
    faults = []
    compared = 0
    for mode, samples in SAMPLES.items():
        checks = []
        for interface, port, _ in samples:
            output = any(f"{port} output_max" in figures for figures in flat.values())
            checks += [(interface, port, figure) for figure in (OUTPUT_FIGURES if output else INPUT_FIGURES)]
        if mode == "func":
            checks += [("clock", "clk_core", "insertion_min"), ("clock", "clk_core", "insertion_max")]
        for interface, port, figure in checks:
            row = [mode, interface, port, figure.replace("_", " ")]
            for role in CORNERS:
                flat_figures = flat.get(f"{mode} {role}", {})
                flat_value = flat_figures.get(f"{port} {figure}")
                ocv_value = flat_figures.get(f"{port} {figure}_ocv")
                model_value = model.get(f"{mode} {role}", {}).get(f"{port} {figure}")
                cells = []
                for value in (flat_value, model_value, ocv_value):
                    cells.append("missing" if value is None else f"{value:.3f}")
                if None in (flat_value, model_value, ocv_value):
                    faults.append(f"{mode} {role} {port} {figure}: missing")
                elif figure != "output_min":
                    compared += 1
                    if abs(model_value - flat_value) > tolerance_ns:
                        faults.append(f"{mode} {role} {port} {figure}: model {model_value:.3f} ns, flat {flat_value:.3f} ns")
                        cells[1] += " (!)"
                row += cells
            rows.append(row)

    # reStructuredText tables
    def rst_table(heading, rows):
        widths = [max(len(str(row[column])) for row in rows + [heading]) for column in range(len(heading))]
        rule = " ".join("=" * width for width in widths)
        lines = [rule, " ".join(cell.ljust(width) for cell, width in zip(heading, widths)).rstrip(), rule]
        lines += [" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
        lines.append(rule)
        return "\n".join(lines)

    heading = ["mode", "interface", "port", "figure"] + [f"{role} {side}" for role in CORNERS
                                                        for side in ("flat", "model", "OCV")]
    table = rst_table(heading, rows)

    insertion_rows = []
    for role in CORNERS:
        figures = flat.get(f"func {role}", {})
        row = [role]
        for suffix in ("", "_ocv", "_ocv_driven"):
            values = [figures.get(f"clk_core insertion_{kind}{suffix}") for kind in ("min", "mean", "max")]
            if None in values:
                faults.append(f"func {role} clk_core insertion{suffix}: missing")
                row.append("missing")
            else:
                row.append(" / ".join(f"{value:.3f}" for value in values))
        insertion_rows.append(row)
    insertion_table = rst_table(["corner", "ideal edge, no OCV", "5% OCV", "5% OCV, sg13g2_buf_4 driver"], insertion_rows)

    with open(os.path.join(args.out, "table.rst"), "w") as handle:
        handle.write(table + "\n\n" + insertion_table + "\n")
    print()
    if args.label:
        print(f"Figures in ns, {args.label}")
    print(f"Tolerance {tolerance_ns * 1000:.0f} ps between flat and model; output min and OCV are not compared")
    print()
    print(table)
    print()
    print("clk_core insertion delay, flat, min / mean / max (ns)")
    print()
    print(insertion_table)
    print()
    if faults:
        for fault in faults[:20]:
            print(f"TIMING_MODEL MISMATCH: {fault}")
        print(f"check_timing_model: FAIL ({len(faults)} faults, {compared} figures compared)")
        sys.exit(1)
    print(f"check_timing_model: PASS ({compared} figures compared)")


main()
