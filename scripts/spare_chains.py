#!/usr/bin/env python3
"""Spare flops on the scan chains of one level's netlist, for check_scan.

usage: spare_chains.py NETLIST CHAINS OUT
CHAINS is the level's scan_chains.txt (index, clock, flops). OUT gets one line per
chain: index, clock, flops traced, spare flops. Exits 1 on a miss, 2 when it cannot run.
"""

import re
import sys

SPARE_FLOP = re.compile(r"spare_[a-z]+_[0-9]{2}_flop$")
# Cells that pass a scan bit or a clock on, as input and output pin. Repair puts
# inverters on a flop's output, and the chain then runs through one of them.
SCAN_THROUGH = {"sg13g2_buf_": ("A", "X"), "sg13g2_dlygate": ("A", "X"), "sg13g2_inv_": ("A", "Y")}
CLOCK_THROUGH = dict(SCAN_THROUGH, **{"sg13g2_slgcp_": ("CLK", "GCLK")})
OUTPUTS = {"Q", "Q_N", "X", "Y", "GCLK", "L_HI", "L_LO"}


def name_of(text):
    return text.strip().lstrip("\\").strip()


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    cells = {}
    buses = {}
    for found in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
        master, inst, body = found.groups()
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        # Bus pins of macros and partitions come as {a, b, ..}, and count as one pin.
        pins = {pin: [name_of(bit) for bit in net.strip().strip("{}").split(",")]
                for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
        cells[name_of(inst)] = (master, {pin: nets[0] for pin, nets in pins.items() if len(nets) == 1})
        buses[name_of(inst)] = pins
    if not cells:
        raise RuntimeError(f"no cells read from {path}")
    loads = {}
    drivers = {}
    for inst, pins in buses.items():
        for pin, nets in pins.items():
            for net in nets:
                if not net:
                    continue
                if pin in OUTPUTS:
                    drivers[net] = (inst, pin)
                else:
                    loads.setdefault(net, []).append((inst, pin))
    return cells, loads, drivers


def through(master, table):
    for prefix, pins in table.items():
        if master.startswith(prefix):
            return pins
    return None


def scan_next(net, cells, loads):
    """Flops whose SCD a net reaches, through buffers and delay cells."""
    found = []
    pending = [net]
    seen = set()
    while pending:
        current = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        for inst, pin in loads.get(current, []):
            master, pins = cells[inst]
            if pin == "SCD":
                found.append(inst)
                continue
            passing = through(master, SCAN_THROUGH)
            if passing and pin == passing[0] and pins.get(passing[1]):
                pending.append(pins[passing[1]])
    return found


def clock_root(inst, cells, drivers):
    """Port behind a flop's CLK and the clock gates on the way."""
    net = cells[inst][1].get("CLK")
    gates = []
    for _ in range(64):
        if not net:
            return None, gates
        if net not in drivers:
            return net, gates
        driver, _ = drivers[net]
        master, pins = cells[driver]
        passing = through(master, CLOCK_THROUGH)
        if passing is None:
            return None, gates
        if master.startswith("sg13g2_slgcp_"):
            gates.append(driver)
        net = pins.get(passing[0])
    return None, gates


def main(netlist, chain_file, out):
    cells, loads, drivers = read_netlist(netlist)
    chains = []
    with open(chain_file) as handle:
        for line in handle:
            if line.strip():
                index, clock, length = line.split()
                chains.append((int(index), clock, int(length)))
    if not chains:
        raise RuntimeError(f"no chains read from {chain_file}")

    misses = 0
    chained = {}
    rows = []
    for index, clock, length in chains:
        flops = []
        net = f"scan_in[{index}]"
        while True:
            following = scan_next(net, cells, loads)
            if len(following) != 1 or following[0] in chained:
                break
            flop = following[0]
            chained[flop] = (index, clock)
            flops.append(flop)
            net = cells[flop][1].get("Q", "")
        spares = [flop for flop in flops if SPARE_FLOP.match(flop)]
        if len(flops) != length:
            print(f"MISS chain {index} traces {len(flops)} flops from scan_in[{index}], the report has {length}")
            misses += 1
        rows.append(f"{index}\t{clock}\t{len(flops)}\t{len(spares)}")

    spare_flops = sorted(inst for inst in cells if SPARE_FLOP.match(inst))
    if not spare_flops:
        print(f"MISS no spare flop in {netlist}")
        misses += 1
    for flop in spare_flops:
        root, gates = clock_root(flop, cells, drivers)
        if flop not in chained:
            print(f"MISS {flop} (clock {root}) is in no chain")
            misses += 1
            continue
        index, clock = chained[flop]
        if root != clock:
            print(f"MISS {flop} is clocked by {root} in chain {index} of {clock}")
            misses += 1
        if gates:
            print(f"MISS {flop} is clocked through the clock gate {gates[0]}")
            misses += 1
    with open(out, "w") as handle:
        handle.write("\n".join(rows) + "\n")
    print(f"{len(spare_flops)} spare flops, {sum(1 for flop in spare_flops if flop in chained)} on chains")
    return 1 if misses else 0


if __name__ == "__main__":
    if len(sys.argv) != 4:
        print(__doc__)
        sys.exit(2)
    try:
        sys.exit(main(*sys.argv[1:]))
    except (OSError, RuntimeError, ValueError) as error:
        print(f"MISS cannot trace the chains: {error}")
        sys.exit(2)
