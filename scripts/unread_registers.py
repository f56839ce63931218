#!/usr/bin/env python3
"""Registers that nothing reads with scan_en held at 0 must all be spare flops.

usage: unread_registers.py NETLIST [PATTERN]
PATTERN is the names allowed to go unread (default spare_*_flop). A register goes unread
when its output reaches only the scan inputs of flops whose scan enable comes from scan_en,
and the scan outputs. Exits 1 on an unread register of another name, 2 when it cannot run.
"""

import fnmatch
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from spare_chains import read_netlist, through  # noqa: E402

PASSING = {"sg13g2_buf_": ("A", "X"), "sg13g2_dlygate": ("A", "X"), "sg13g2_inv_": ("A", "Y")}


def same_polarity(start, cells, loads):
    """Nets that carry a net's value, through buffers and pairs of inverters."""
    seen = {(start, 0)}
    pending = [(start, 0)]
    while pending:
        net, inverted = pending.pop()
        for inst, pin in loads.get(net, []):
            master, pins = cells[inst]
            passing = through(master, PASSING)
            if not passing or pin != passing[0] or not pins.get(passing[1]):
                continue
            following = (pins[passing[1]], inverted ^ master.startswith("sg13g2_inv_"))
            if following not in seen:
                seen.add(following)
                pending.append(following)
    return {net for net, inverted in seen if not inverted}


def unread(net, cells, loads, enables):
    """True when a net feeds nothing but scan inputs under scan_en and the scan outputs."""
    pending = [net]
    seen = set()
    while pending:
        current = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        if not current.startswith("scan_out[") and current.split("[")[0] in PORTS:
            return False
        for inst, pin in loads.get(current, []):
            master, pins = cells[inst]
            if pin == "SCD" and pins.get("SCE") in enables:
                continue
            passing = through(master, PASSING)
            if passing and pin == passing[0]:
                if pins.get(passing[1]):
                    pending.append(pins[passing[1]])
                continue
            return False
    return True


PORTS = set()


def main(netlist, pattern):
    cells, loads, _ = read_netlist(netlist)
    with open(netlist) as handle:
        for line in handle:
            words = line.replace(";", " ").replace(",", " ").split()
            if words and words[0] == "output":
                PORTS.update(word for word in words[1:] if not word.startswith("["))
    if "scan_en" not in loads:
        raise RuntimeError(f"scan_en drives nothing in {netlist}")
    enables = same_polarity("scan_en", cells, loads)

    registers = [inst for inst, (master, pins) in cells.items() if "CLK" in pins and "Q" in pins]
    idle = sorted(inst for inst in registers if unread(cells[inst][1]["Q"], cells, loads, enables))
    others = [inst for inst in idle if not fnmatch.fnmatchcase(inst, pattern)]
    print(f"{len(registers)} registers, {len(idle)} read by nothing with scan_en at 0, "
          f"{len(idle) - len(others)} of them named {pattern}")
    for inst in others:
        print(f"MISS {inst} ({cells[inst][0]}) is read by nothing and is not named {pattern}")
    return 1 if others else 0


if __name__ == "__main__":
    if len(sys.argv) not in (2, 3):
        print(__doc__)
        sys.exit(2)
    try:
        sys.exit(main(sys.argv[1], sys.argv[2] if len(sys.argv) == 3 else "spare_*_flop"))
    except (OSError, RuntimeError, KeyError) as error:
        print(f"MISS cannot read the registers: {error}")
        sys.exit(2)
