# Handed-over partition SDC: the constraints written for one mode, behind a header of port budgets
#
# usage: partition_sdc.py MODE SOURCE_SDC WRITTEN_SDC > OUT
# The origin of each budget is the comment above its port group in the source SDC.

import re
import sys


def fail(text):
    sys.exit(f"partition_sdc: {text}")


def source_groups(path):
    """Port groups of the source SDC that get a delay: title, explanation, port patterns"""
    groups = []
    with open(path) as handle:
        blocks = re.split(r"\n\s*\n", handle.read())
    for block in blocks:
        lines = [line.strip() for line in block.splitlines()]
        comments = [line.lstrip("#").strip() for line in lines if line.startswith("#")]
        code = [line for line in lines if line and not line.startswith("#")]
        if not comments or not any(re.match(r"set_(input|output)_delay\b", line) for line in code):
            continue
        patterns = []
        for line in code:
            for braced, bare in re.findall(r"get_ports\s+(?:\{([^}]*)\}|([^\s\]]+))", line):
                patterns += (braced or bare).split()
        if not patterns:
            fail(f"no ports named in the group '{comments[0]}' of {path}")
        regex = re.compile("|".join(re.escape(p).replace(r"\*", ".*") for p in patterns) + "$")
        groups.append({"title": comments[0], "text": " ".join(comments[1:]), "regex": regex,
                       "ports": {}, "direction": set()})
    if not groups:
        fail(f"no port groups with delays in {path}")
    return groups


def written_delays(path):
    """Every port delay of the written SDC, with the clock figures and case analysis"""
    with open(path) as handle:
        text = handle.read()
    delays = []
    pattern = re.compile(r"^set_(input|output)_delay ([-0-9.]+) .*?-(min|max) .*?"
                         r"(?:-reference_pin \[get_pins \{([^}]*)\}\] )?\[get_ports \{([^}]*)\}\]$", re.M)
    for direction, value, side, reference, port in pattern.findall(text):
        delays.append((direction, float(value), side, reference, port))
    counted = len(re.findall(r"^set_(input|output)_delay ", text, re.M))
    if counted != len(delays) or not delays:
        fail(f"read {len(delays)} of {counted} port delays in {path}")
    period = re.search(r"^create_clock -name clk -period ([0-9.]+) ", text, re.M)
    uncertainty = re.search(r"^set_clock_uncertainty -setup ([0-9.]+) clk$", text, re.M)
    if not period or not uncertainty:
        fail(f"no clk period or setup uncertainty in {path}")
    held = {port: value for value, port in
            re.findall(r"^set_case_analysis (\S+) \[get_ports \{([^}]*)\}\]$", text, re.M)}
    return text, delays, float(period.group(1)), float(uncertainty.group(1)), held


def port_list(ports):
    """Ports with buses folded: fail_data[31:0]"""
    buses = {}
    singles = []
    for port in ports:
        match = re.match(r"(.*)\[(\d+)\]$", port)
        if match:
            buses.setdefault(match.group(1), []).append(int(match.group(2)))
        else:
            singles.append(port)
    names = sorted(singles)
    for bus, bits in sorted(buses.items()):
        bits.sort()
        if bits == list(range(bits[0], bits[-1] + 1)):
            names.append(f"{bus}[{bits[-1]}:{bits[0]}]")
        else:
            names += [f"{bus}[{bit}]" for bit in bits]
    return " ".join(names)


def wrap(text, indent, width=96):
    lines = []
    line = indent
    for word in text.split():
        if len(line) + len(word) + 1 > width and line.strip():
            lines.append(line.rstrip())
            line = indent
        line += word + " "
    if line.strip():
        lines.append(line.rstrip())
    return lines


def main():
    if len(sys.argv) != 4:
        fail("usage: partition_sdc.py MODE SOURCE_SDC WRITTEN_SDC")
    mode, source, written = sys.argv[1:]
    groups = source_groups(source)
    text, delays, period, uncertainty, held = written_delays(written)

    references = set()
    for direction, value, side, reference, port in delays:
        found = [group for group in groups if group["regex"].match(port)]
        if len(found) != 1:
            fail(f"port {port} matches {len(found)} port groups of {source}")
        group = found[0]
        group["ports"].setdefault(port, {})[side] = value
        group["direction"].add(direction)
        references.add(reference)
    if len(references) != 1 or "" in references:
        fail(f"expected one reference pin for every port delay, found {sorted(references)}")

    out = [f"# fce_cluster constraints in {mode} mode, with the port budgets shared with the top",
           "#"]
    out += wrap("Written from constraints/fce_cluster.sdc on the routed partition. Every port is "
                "registered on both sides, so each budget splits one clk cycle between the top and "
                "the partition. A maximum delay is the top's share of the cycle, counted from the mean "
                f"clock arrival at the partition's registers, for which the register clock pin "
                f"{references.pop()} stands. The partition's share is what remains of the "
                f"{period:.2f} ns period after the {uncertainty:.2f} ns setup uncertainty.", "# ")
    out.append("#")
    for group in groups:
        if not group["ports"]:
            continue
        ports = group["ports"]
        maxima = sorted({sides.get("max") for sides in ports.values()}, key=lambda v: (v is None, v))
        minima = sorted({sides.get("min") for sides in ports.values()}, key=lambda v: (v is None, v))
        if None in maxima or None in minima:
            fail(f"a port of '{group['title']}' lacks a minimum or maximum delay")
        plural = "s" if len(ports) > 1 else ""
        direction = " and ".join(f"{kind}{plural}" for kind in sorted(group["direction"]))
        out.append(f"# {group['title']}")
        out += wrap(f"{len(ports)} {direction}: {port_list(ports)}", "#   ")
        for maximum in maxima:
            inside = period - maximum - uncertainty
            out.append(f"#   top {maximum:.2f} ns, partition {inside:.2f} ns of {period:.2f} ns; "
                       f"minimum delay {', '.join(f'{m:.2f}' for m in minima)} ns")
        constant = sorted(port for port in ports if port in held)
        if constant:
            out.append(f"#   held constant in this mode: "
                       + ", ".join(f"{port} = {held[port]}" for port in constant))
        if group["text"]:
            out += wrap(group["text"], "#   ")
        out.append("#")
    out.append("")
    sys.stdout.write("\n".join(out) + "\n" + text)


main()
