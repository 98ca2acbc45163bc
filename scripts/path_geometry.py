#!/usr/bin/env python3
"""Where the worst setup path of one path group lies, and which of its cells the layout added.

Reads a timing report in the timer's full format (the sign-off command's setup report), takes
the first path of the given group, which the report lists worst first, and looks up each cell
of its data path in the routed DEF and in the synthesized netlist. It prints the start and end
registers, their placed distance, the path's length hop by hop, and how many of the path's cells
synthesis did not write (repair buffers and repair's remapped gates). Every lookup that fails
stops the script with an error, so a missing path or cell never reads as a short path.
"""
import argparse
import re
import sys

PIN_LINE = re.compile(r"^\s+(\d+)?\s+[\d.]+\s+[\d.]+\s+([\d.]+)\s+([\d.]+)\s+[\^v]\s+(\S+)/(\S+)\s+\((\S+)\)$")
END_LINE = re.compile(r"^\s+[\d.]+\s+([\d.]+)\s+([\d.]+)\s+[\^v]\s+(\S+)/(\S+)\s+\((\S+)\)$")


def fail(message):
    sys.exit(f"path_geometry: {message}")


def worst_path(report, group):
    """The first path of the group: start, end, and the data path's cells in order."""
    lines = open(report).read().splitlines()
    for index, line in enumerate(lines):
        if line.startswith("Path Group: ") and line.split(": ", 1)[1] == group:
            break
    else:
        fail(f"no path of group {group} in {report}")
    start = index
    while start > 0 and not lines[start].startswith("Startpoint: "):
        start -= 1
    startpoint = lines[start].split()[1]
    endpoint = next(l.split()[1] for l in lines[start:index] if l.startswith("Endpoint: "))
    slack = None
    cells = []
    in_data = False
    for line in lines[index:]:
        if "slack (" in line:
            slack = float(line.split()[0])
            break
        match = PIN_LINE.match(line)
        if match:
            fanout, _delay, _time, inst, pin, master = match.groups()
            if inst == startpoint and pin not in ("CLK",):
                in_data = True
                continue
            if in_data:
                cells.append((inst, master, int(fanout) if fanout else 1))
            continue
        match = END_LINE.match(line)
        if match and in_data and match.group(3) == endpoint:
            in_data = False
    if not cells or slack is None:
        fail(f"could not read the data path of {startpoint} to {endpoint}")
    return startpoint, endpoint, slack, cells


def def_name(name):
    return name.replace("/", "\\/").replace("[", "\\[").replace("]", "\\]")


def placements(def_file, names):
    wanted = {def_name(n): n for n in names}
    found = {}
    units = None
    with open(def_file) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            parts = line.split()
            if len(parts) > 1 and parts[0] == "-" and parts[1] in wanted:
                match = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
                if match:
                    found[wanted[parts[1]]] = (int(match.group(1)), int(match.group(2)))
            if line.startswith("END COMPONENTS"):
                break
    if units is None:
        fail(f"no UNITS in {def_file}")
    missing = [n for n in names if n not in found]
    if missing:
        fail(f"{len(missing)} cells of the path not placed in {def_file}: {missing[:3]}")
    return {n: (x / units, y / units) for n, (x, y) in found.items()}


def synthesized(netlist, names):
    """The path's cells that synthesis wrote, each with the load count of its output net there."""
    text = open(netlist).read()
    present = {}
    for name in names:
        escaped = "\\" + name + " " if any(c in name for c in "/[]$") else name + " "
        match = re.search(r"\s" + re.escape(escaped) + r"\s*\((.*?)\);", text, re.S)
        if not match:
            continue
        output = re.search(r"\.(?:Y|QN|Q)\(([^)]*)\)", match.group(1))
        if not output:
            fail(f"no output pin of {name} in {netlist}")
        net = output.group(1).strip()
        present[name] = len(re.findall(r"\(\s*" + re.escape(net) + r"\s*\)", text)) - 1
    return present


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--report", required=True)
    parser.add_argument("--group", default="clk")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True)
    args = parser.parse_args()

    startpoint, endpoint, slack, cells = worst_path(args.report, args.group)
    names = [startpoint] + [c[0] for c in cells] + [endpoint]
    places = placements(args.def_file, names)
    from_synthesis = synthesized(args.netlist, names)
    for register in (startpoint, endpoint):
        if register not in from_synthesis:
            fail(f"register {register} not found in {args.netlist}")

    (x0, y0), (x1, y1) = places[startpoint], places[endpoint]
    hops = sum(abs(places[a][0] - places[b][0]) + abs(places[a][1] - places[b][1])
               for a, b in zip(names, names[1:]))
    added = [c for c in cells if c[0] not in from_synthesis]
    buffers = [c for c in added if c[1].startswith("BUF")]
    print(f"group {args.group}, slack {slack * 1000:.1f} ps")
    print(f"start {startpoint} at ({x0:.3f}, {y0:.3f}) um")
    print(f"end   {endpoint} at ({x1:.3f}, {y1:.3f}) um")
    print(f"placed distance {abs(x1 - x0) + abs(y1 - y0):.1f} um (x {abs(x1 - x0):.1f}, y {abs(y1 - y0):.1f})")
    print(f"path through cell origins {hops:.1f} um")
    print(f"cells on the data path {len(cells)}: {len(cells) - len(added)} from synthesis, "
          f"{len(buffers)} repair buffers, {len(added) - len(buffers)} other cells added by the layout")
    print(f"logic levels (cells other than buffers) {sum(1 for c in cells if not c[1].startswith('BUF'))}")
    print(f"largest fan-out on the path {max(c[2] for c in cells)} as routed, "
          f"{max(from_synthesis[c[0]] for c in cells if c[0] in from_synthesis)} in synthesis")
    print("cell, master, fan-out as routed, origin (load count in synthesis), placed origin in um")
    for inst, master, fanout in cells:
        origin = f"synthesis ({from_synthesis[inst]})" if inst in from_synthesis else "layout"
        x, y = places[inst]
        print(f"  {inst:16s} {master:22s} {fanout:3d}  {origin:16s} ({x:7.3f}, {y:7.3f})")


if __name__ == "__main__":
    main()
