#!/usr/bin/env python3
"""Show that scan_flush fails on copies of the netlist with one chain cut or two flops swapped."""

import argparse
import os
import re
import subprocess
import sys
from importlib.machinery import SourceFileLoader
from importlib.util import module_from_spec, spec_from_loader

# The check itself, loaded for its netlist reader
FLUSH = os.path.join(os.path.dirname(os.path.abspath(__file__)), "scan_flush")
loader = SourceFileLoader("scan_flush", FLUSH)
flush = module_from_spec(spec_from_loader("scan_flush", loader))
loader.exec_module(flush)


def fail_to_run(message):
    print(f"scan_flush_negative: ERROR: {message}")
    sys.exit(1)


def chain_order(netlist, chain):
    """The flops of a chain from scan_in to scan_out."""
    flops = []
    net = f"scan_in[{chain}]"
    while True:
        loads = flush.scan_loads(netlist, net)
        if len(loads) != 1 or loads[0][0] != "flop":
            return flops
        flops.append(loads[0][1])
        net = netlist.cells[flops[-1]][1]["Q"][0]


def escaped(name):
    if re.fullmatch(r"[A-Za-z_][\w$]*", name):
        return name
    return "\\" + name + " "


def pin_span(text, instance, pin):
    """Start and end of the net text that a pin of an instance connects."""
    head = re.search(rf"^\s*\w+\s+{re.escape(escaped(instance).strip())}\s*\(", text, re.M)
    if not head:
        fail_to_run(f"instance {instance} not found in the netlist text")
    connection = re.compile(rf"\.{pin}\s*\(").search(text, head.end())
    if not connection or connection.start() > text.index(";", head.end()):
        fail_to_run(f"pin {pin} of {instance} not found")
    close = text.index(")", connection.end())
    return connection.end(), close


def cut(text, flop):
    start, end = pin_span(text, flop, "SCD")
    head = re.search(rf"^\s*\w+\s+{re.escape(escaped(flop).strip())}\s*\(", text, re.M)
    text = text[:start] + "scan_cut_open" + text[end:]
    return text[:head.start()] + "\n wire scan_cut_open;" + text[head.start():]


def swap(text, first, second):
    spans = sorted([pin_span(text, first, "SCD"), pin_span(text, second, "SCD")])
    (start_a, end_a), (start_b, end_b) = spans
    net_a = text[start_a:end_a]
    net_b = text[start_b:end_b]
    return text[:start_a] + net_b + text[end_a:start_b] + net_a + text[end_b:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="netlist or .odb that passes scan_flush")
    parser.add_argument("--report", required=True, help="chain report of the scan stitching")
    parser.add_argument("--design", default="nlc_coder", choices=sorted(flush.DESIGNS), help="top module")
    parser.add_argument("--out", default="build/scan/negative")
    options = parser.parse_args()

    for path in (options.netlist, options.report):
        if not os.path.isfile(path):
            fail_to_run(f"{path} not found")
    os.makedirs(options.out, exist_ok=True)
    source = flush.verilog_netlist(options.netlist, options.out)
    with open(source) as handle:
        text = handle.read()
    netlist = flush.Netlist(source, options.design)
    first = chain_order(netlist, 0)
    middle = chain_order(netlist, 3)
    fabric = chain_order(netlist, 6)
    if len(first) < 200 or len(middle) < 200 or len(fabric) < 40:
        fail_to_run("chains 0, 3 and 6 are not stitched in the netlist")

    # Chain 3 is cut halfway, so its second half shifts an open input. Flop
    # 100 of chain 0 and flop 20 of chain 6 swap their scan inputs, so each
    # chain's head continues in the other's tail.
    head_length = 100
    fabric_head = 20
    faults = [
        ("cut", cut(text, middle[len(middle) // 2]),
         {3: rf"^SCAN_FLUSH FAIL chain 3: scan_out\[3\] is [xz] at clock"}),
        ("swap", swap(text, first[head_length], fabric[fabric_head]),
         {0: r"^SCAN_FLUSH FAIL chain 0: scan_out\[0\] returns the marker of scan_in\[6\]",
          6: r"^SCAN_FLUSH FAIL chain 6: scan_out\[6\] returns the marker of scan_in\[0\]"}),
    ]

    # Both copies are simulated side by side
    runs = []
    for name, faulty, wanted in faults:
        folder = os.path.join(options.out, name)
        os.makedirs(folder, exist_ok=True)
        path = os.path.join(folder, f"{options.design}.v")
        with open(path, "w") as handle:
            handle.write(faulty)
        log = open(os.path.join(folder, "result.log"), "w")
        process = subprocess.Popen([FLUSH, "--netlist", path, "--report", options.report, "--out", folder,
                                    "--design", options.design],
                                   stdout=log, stderr=subprocess.STDOUT)
        runs.append((name, wanted, process, log))

    missed = 0
    for name, wanted, process, log in runs:
        status = process.wait()
        log.close()
        with open(log.name) as handle:
            output = handle.read()
        print(f"== {name}")
        print(output.rstrip())
        failing = {int(chain) for chain in re.findall(r"^SCAN_FLUSH FAIL chain (\d+):", output, re.M)}
        matched = all(re.search(pattern, output, re.M) for pattern in wanted.values())
        if status == 1 and failing == set(wanted) and matched:
            print(f"scan_flush_negative: {name} fails as it must (chains {sorted(failing)})")
        else:
            missed += 1
            print(f"scan_flush_negative: {name} was not caught as expected "
                  f"(status {status}, failing chains {sorted(failing)}, expected {sorted(wanted)})")

    if missed:
        print(f"scan_flush_negative: FAIL ({missed} of {len(faults)} faulty netlists)")
        sys.exit(1)
    print(f"scan_flush_negative: PASS ({len(faults)} faulty netlists fail)")


if __name__ == "__main__":
    main()
