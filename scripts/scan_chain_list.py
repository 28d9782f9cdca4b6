# Scan chains of the final database in shift order, checked against the scan report
#
#   openroad -python -no_init -exit scripts/scan_chain_list.py DATABASE REPORT OUT
import re
import sys

import odb


def fail(message):
    print(f"scan_chain_list: FAIL: {message}")
    sys.exit(1)


def is_scan_flop(inst):
    master = inst.getMaster()
    return master.findMTerm("SCD") is not None and master.findMTerm("Q") is not None


def output_net(inst, pin):
    iterm = inst.findITerm(pin)
    return iterm.getNet() if iterm is not None else None


# Scan flops and scan_out ports that a net reaches through buffers, delay
# cells and inverters, with the inversion on the way
def scan_loads(net):
    found = []
    stack = [(net, 0)]
    seen = set()
    while stack:
        net, inverted = stack.pop()
        if net is None or net.getName() in seen:
            continue
        seen.add(net.getName())
        for bterm in net.getBTerms():
            if bterm.getIoType() == "OUTPUT" and bterm.getName().startswith("scan_out["):
                found.append(("port", bterm.getName(), inverted))
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            pin = iterm.getMTerm().getName()
            if pin == "SCD" and is_scan_flop(inst):
                found.append(("flop", inst, inverted))
            elif pin == "A" and re.match(r"sg13g2_(buf|dlygate)", master):
                stack.append((output_net(inst, "X"), inverted))
            elif pin == "A" and master.startswith("sg13g2_inv_"):
                stack.append((output_net(inst, "Y"), 1 - inverted))
    return found


# The clock port behind a clock pin, through the tree's buffers and gates
def clock_port(iterm):
    for _ in range(100):
        net = iterm.getNet()
        if net is None:
            return None
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm.getName()
        drivers = [other for other in net.getITerms() if other.isOutputSignal()]
        if len(drivers) != 1:
            return None
        inst = drivers[0].getInst()
        master = inst.getMaster().getName()
        if master.startswith("sg13g2_buf_") or master.startswith("sg13g2_inv_"):
            iterm = inst.findITerm("A")
        elif master.startswith("sg13g2_slgcp_") or master.startswith("sg13g2_lgcp_"):
            iterm = inst.findITerm("CLK")
        else:
            return None
    return None


# Instance names as the Verilog netlist has them, without the database's escapes
def plain(inst):
    return inst.getName().replace("\\", "")


def read_report(path):
    chains = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 4 and fields[0].isdigit():
                chains[int(fields[0])] = (fields[1], int(fields[2]), fields[3].replace("\\", ""))
    if not chains:
        fail(f"no chain lines in {path}")
    return chains


def main():
    if len(sys.argv) != 4:
        fail("usage: scan_chain_list.py DATABASE REPORT OUT")
    database, report, out = sys.argv[1:]
    expected = read_report(report)

    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    block = db.getChip().getBlock()

    chains = {}
    chained = set()
    for chain in sorted(expected):
        port = block.findBTerm(f"scan_in[{chain}]")
        if port is None:
            fail(f"no port scan_in[{chain}]")
        flops = []
        inverted = 0
        net = port.getNet()
        while True:
            loads = scan_loads(net)
            where = flops[-1].getName() if flops else f"scan_in[{chain}]"
            if len(loads) != 1:
                fail(f"chain {chain}: {where} reaches {len(loads)} scan inputs")
            kind, target, parity = loads[0]
            inverted ^= parity
            if kind == "port":
                if target != f"scan_out[{chain}]":
                    fail(f"chain {chain} ends on {target}")
                break
            if target.getName() in chained:
                fail(f"chain {chain}: {target.getName()} is met a second time")
            chained.add(target.getName())
            flops.append(target)
            net = output_net(target, "Q")
        clocks = sorted({clock_port(flop.findITerm("CLK")) or "unknown" for flop in flops})
        chains[chain] = (clocks, flops, inverted)

    # Against the scan report of the placement stage
    for chain, (clock, length, last) in sorted(expected.items()):
        clocks, flops, inverted = chains[chain]
        if clocks != [clock]:
            fail(f"chain {chain}: clocks {', '.join(clocks)} where the report has {clock}")
        if len(flops) != length:
            fail(f"chain {chain}: {len(flops)} flops where the report has {length}")
        if plain(flops[-1]) != last:
            fail(f"chain {chain}: last flop {plain(flops[-1])} where the report has {last}")
    loose = [inst.getName() for inst in block.getInsts() if is_scan_flop(inst) and inst.getName() not in chained]
    if loose:
        fail(f"{len(loose)} scan flops are in no chain, the first {loose[0]}")

    with open(out, "w") as handle:
        handle.write(f"# {block.getName()} scan chains in shift order, from scan_in to scan_out\n")
        handle.write("# shift: scan_en = 1, scan_mode = 1, every clock port at 25 MHz, rising edge\n")
        handle.write(f"{'chain':<6} {'clock':<11} {'length':>6}  scan_in      scan_out     inverted\n")
        for chain, (clocks, flops, inverted) in sorted(chains.items()):
            handle.write(f"{chain:<6} {clocks[0]:<11} {len(flops):>6}  scan_in[{chain}]   scan_out[{chain}]  "
                         f"{'yes' if inverted else 'no'}\n")
        for chain, (clocks, flops, inverted) in sorted(chains.items()):
            handle.write(f"\nchain {chain} {clocks[0]} {len(flops)}\n")
            for position, flop in enumerate(flops, 1):
                handle.write(f"{position:5d} {plain(flop)}\n")
    total = sum(len(chain[1]) for chain in chains.values())
    print(f"scan_chain_list: PASS: {len(chains)} chains, {total} flops, as in {report}, written to {out}")


main()
