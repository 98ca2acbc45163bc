#!/usr/bin/env python3
import argparse
import json
import re
import sys
from collections import Counter, defaultdict


def fail(message):
    sys.exit(f"layout_measure: {message}")


# INPUTS
def read_lines(path):
    try:
        with open(path) as stream:
            return stream.read().split("\n")
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


def read_table(path, columns, numeric=()):
    lines = read_lines(path)
    if lines and lines[-1] == "":
        lines.pop()
    else:
        fail(f"{path}: the last line has no end, so the file is cut short")
    rows = [line.split("\t") for line in lines]
    if not rows or rows[0] != columns:
        fail(f"{path}: header {rows[0] if rows else 'missing'}, expected {columns}")
    table = []
    for number, row in enumerate(rows[1:], 2):
        if len(row) != len(columns):
            fail(f"{path} line {number}: {len(row)} fields, expected {len(columns)}")
        entry = dict(zip(columns, row))
        for name in numeric:
            try:
                entry[name] = float(entry[name])
            except ValueError:
                fail(f"{path} line {number}: {name} {entry[name]!r} is not a number")
        table.append(entry)
    if not table:
        fail(f"{path}: no rows")
    return table


def read_figures(path):
    figures = {}
    for number, line in enumerate(read_lines(path), 1):
        if not line:
            continue
        name, _, value = line.partition(" ")
        if not value:
            fail(f"{path} line {number}: unreadable {line!r}")
        figures[name] = value
    for name in ("stage", "mode", "corner", "clock", "slice_view", "period_ps", "setup_wns_ps",
                 "setup_tns_ps", "endpoints"):
        if name not in figures:
            fail(f"{path}: no {name}")
    return figures


def read_report(path):
    """The timer's JSON report. The timer may print its own messages ahead of it, one a line, and
    anything else there stops the script."""
    text = "\n".join(read_lines(path))
    start = text.find('{"checks"')
    if start < 0:
        fail(f"{path}: no JSON report")
    for line in text[:start].splitlines():
        if not re.match(r"\[(INFO|WARNING) [A-Z]+-\d+\]", line):
            fail(f"{path}: unexpected line before the report: {line!r}")
    try:
        checks = json.loads(text[start:])["checks"]
    except (ValueError, KeyError) as error:
        fail(f"{path}: {error}")
    if not checks:
        fail(f"{path}: no path")
    return checks


def read_synthesis(path):
    """Instance name and master of every cell of the synthesized netlist, held to the count that
    synthesis wrote beside it."""
    cells = {}
    pattern = re.compile(r"^\s+([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\($")
    for line in read_lines(path):
        match = pattern.match(line)
        if match and match.group(1) != "module":
            cells[match.group(2).lstrip("\\")] = match.group(1)
    counts = path.rsplit("/", 1)[0] + "/counts.txt"
    expected = [line.split()[1] for line in read_lines(counts) if line.startswith("synth_cells ")]
    if len(expected) != 1 or not expected[0].isdigit():
        fail(f"{counts}: no synth_cells count")
    if len(cells) != int(expected[0]):
        fail(f"{path}: read {len(cells)} instances, synthesis counted {expected[0]}")
    return cells


def insertion_tables(path, clock):
    """The view's clock insertion at its clock pin: {max|min: (transitions, delays)}."""
    lines = read_lines(path)
    templates = {}
    for index, line in enumerate(lines):
        match = re.match(r"\s*lu_table_template\((\w+)\)", line)
        if match:
            for following in lines[index + 1:index + 5]:
                found = re.match(r'\s*index_1\("([^"]*)"\)', following)
                if found:
                    templates[match.group(1)] = [float(v) for v in found.group(1).split(",")]
                    break
    tables = {}
    pin = kind = None
    for index, line in enumerate(lines):
        match = re.match(r'\s*pin\("?([^")]+)"?\)', line)
        if match:
            pin = match.group(1)
        match = re.match(r"\s*timing_type\s*:\s*(max|min)_clock_tree_path", line)
        if match and pin == clock:
            kind = match.group(1)
        match = re.match(r"\s*cell_rise\((\w+)\)", line)
        if match and kind:
            values = re.search(r'values\("([^"]*)"\)', lines[index + 1])
            if not values or match.group(1) not in templates:
                fail(f"{path} line {index + 2}: unreadable {kind} clock tree path")
            tables[kind] = (templates[match.group(1)], [float(v) for v in values.group(1).split(",")])
            kind = None
    for kind in ("max", "min"):
        if kind not in tables:
            fail(f"{path}: no {kind} clock tree path on pin {clock}")
    return tables


def interpolate(table, x):
    points, values = table
    if x <= points[0]:
        return values[0]
    for index in range(1, len(points)):
        if x <= points[index]:
            share = (x - points[index - 1]) / (points[index] - points[index - 1])
            return values[index - 1] + share * (values[index] - values[index - 1])
    return values[-1]


# REGISTER CLASSES
# The first pattern that matches an instance name gives its class.
CLASSES = [
    (r"u_ingress/(link|hub)_slot_|u_ingress/slot_valid", "ingress slot registers"),
    (r"u_ingress/[lh]req_", "ingress request registers"),
    (r"u_ingress/(link|hub)_credit", "ingress credit registers"),
    (r"u_ingress/u_age/", "ingress age matrix"),
    (r"u_ingress/", "ingress, other"),
    (r"u_rsp[01]_merge/", "response merge queues"),
    (r"u_release_merge/", "release merge queues"),
    (r"u_collapse_merge/", "collapse merge"),
    (r"u_ordering/", "ordering unit"),
    (r"u_ring_node/", "ring node"),
    (r"u_sensor_if/", "sensor interface"),
    (r"(slice_age_interval|slice_threshold|slice_rst_n|init_done_q)\[", "slice settings"),
    (r"u_(core|port)_reset/", "reset synchronizers"),
]


def instance_of(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else pin


def register_class(pin, kind):
    if kind == "port":
        return "ports " + re.sub(r"(_data|_valid|_ready|_peer_mask)?(\[\d+\])?$", "", pin)
    if kind == "slice":
        return "slice pins " + pin.split("/", 1)[1].split("_", 1)[0] + "_*"
    if kind == "macro":
        return "sensor"
    name = instance_of(pin)
    for pattern, label in CLASSES:
        if re.match(pattern, name):
            return label
    return "other " + name.split("/", 1)[0]


def register_name(pin, kind):
    """The register or pin without its bit indices and synthesis' suffix."""
    name = pin if kind in ("port", "slice", "macro") else instance_of(pin).split("$", 1)[0]
    return re.sub(r"\[\d+\]", "", name)


def is_scan_port(name):
    return re.fullmatch(r"scan_(in|out)\[\d+\]", name) is not None


def path_kind(row):
    if (row["start_kind"] == "port" and is_scan_port(row["start"])) or \
            (row["end_kind"] == "port" and is_scan_port(row["end"])):
        return "scan ports"
    if row["start_kind"] == "slice":
        return "out of the slices"
    if row["end_kind"] == "slice":
        return "into the slices"
    if "port" in (row["start_kind"], row["end_kind"]):
        return "ports"
    if "macro" in (row["start_kind"], row["end_kind"]):
        return "sensor"
    return "top's own"


def function_of(master):
    """ASAP7 master name without its drive and threshold: AOI21x1_ASAP7_75t_SL gives AOI21."""
    match = re.match(r"([A-Za-z0-9]+?)(x\d+|xp\d+)[a-z]*_ASAP7_75t_(R|L|SL)$", master)
    return match.group(1) if match else master


# CELLS ADDED BY THE LAYOUT
# Names that the layout gives new cells. Clock buffers must also drive a clock net.
ADDED_KINDS = [
    ("clock tree buffers", r"clkbuf_", "clkbuf_*"),
    ("hold buffers", r"hold\d+$", "holdN"),
    ("setup repair buffers", r"(rebuffer|split)\d+$", "rebufferN, splitN"),
    ("wire length and slew buffers", r"(max_length|load_slew)\d+$", "max_lengthN, load_slewN"),
    ("port buffers", r"(input|output|port_buffer)\d+$", "inputN, outputN, port_bufferN"),
    ("gates remapped by repair", r"remap\d+$", "remapN"),
]


def added_kind(name, cell):
    if cell["master"].startswith(("TIEHI", "TIELO")):
        return "ties"
    leaf = name.rsplit("/", 1)[-1]
    for kind, pattern, _ in ADDED_KINDS:
        if re.match(pattern, leaf):
            if kind == "clock tree buffers" and cell["output_net_type"] != "CLOCK":
                break
            return kind
    return "other"


# GEOMETRY
def geometry(check):
    points = [(point["x"] * 1e6, point["y"] * 1e6) for point in check["source_path"]]
    if len(points) < 2:
        fail(f"path to {check['endpoint']} has {len(points)} points")
    length = sum(abs(b[0] - a[0]) + abs(b[1] - a[1]) for a, b in zip(points, points[1:]))
    distance = abs(points[-1][0] - points[0][0]) + abs(points[-1][1] - points[0][1])
    (x0, y0), (x1, y1) = points[0], points[-1]
    outside = max(max(0.0, min(x0, x1) - x, x - max(x0, x1)) + max(0.0, min(y0, y1) - y, y - max(y0, y1))
                  for x, y in points)
    return length, distance, outside, points


def table_text(header, rows):
    rows = [[str(value) for value in row] for row in [header] + rows]
    widths = [max(len(row[index]) for row in rows) for index in range(len(header))]
    lines = []
    for row in rows:
        cells = [value.rjust(width) if re.fullmatch(r"[-+]?[\d.]+", value) else value.ljust(width)
                 for value, width in zip(row, widths)]
        lines.append("  ".join(cells).rstrip())
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", help="the timing session's output folder")
    parser.add_argument("--netlist", required=True, help="synthesized netlist of the top")
    parser.add_argument("--slice-lib", required=True, help="the slice view that the session read")
    parser.add_argument("--period", type=float, required=True, help="ps")
    parser.add_argument("--top-share", type=float, required=True)
    parser.add_argument("--early", type=float, required=True)
    parser.add_argument("--late", type=float, required=True)
    parser.add_argument("--paths", type=int, default=200)
    parser.add_argument("--detour-factor", type=float, default=1.5)
    parser.add_argument("--detour-offset", type=float, default=20.0, help="um")
    parser.add_argument("--listed", type=int, default=20, help="worst paths listed one by one")
    args = parser.parse_args()
    folder = args.folder

    figures = read_figures(f"{folder}/timing.txt")
    period = float(figures["period_ps"])
    if abs(period - args.period) > 0.001:
        fail(f"the session's clk period is {period} ps, the budget's {args.period} ps")
    if figures["slice_view"] != args.slice_lib:
        fail(f"the session read the slice view {figures['slice_view']}, not {args.slice_lib}")
    endpoints = read_table(f"{folder}/endpoints.tsv", ["slack_ps", "start", "start_kind", "end", "end_kind"],
                           ["slack_ps"])
    if len(endpoints) != int(figures["endpoints"]):
        fail(f"endpoints.tsv holds {len(endpoints)} endpoints, the session counted {figures['endpoints']}")
    boundary = read_table(f"{folder}/boundary.tsv", ["direction", "slack_ps", "slice_pin", "pin_arrival_ps",
                                                     "start", "start_kind", "end", "end_kind"],
                          ["slack_ps", "pin_arrival_ps"])
    clocks = {row["pin"].split("/")[0]: row for row in
              read_table(f"{folder}/slice_clocks.tsv", ["pin", "late_ps", "slew_ps"], ["late_ps", "slew_ps"])}
    cells = read_table(f"{folder}/cells.tsv", ["name", "master", "type", "x_um", "y_um", "register",
                                               "output_net_type"], ["x_um", "y_um"])
    physical = read_table(f"{folder}/physical.tsv", ["type", "master", "count"], ["count"])
    report = read_report(f"{folder}/worst_paths.json")
    synthesis = read_synthesis(args.netlist)
    insertion = insertion_tables(args.slice_lib, "clk")
    out = []
    numbers = {}

    out.append(f"stage {figures['stage']}, mode {figures['mode']}, corner {figures['corner']}, "
               f"clock {figures['clock']}, slice view {figures['slice_view']}")
    out.append(f"setup WNS {float(figures['setup_wns_ps']):.2f} ps, TNS {float(figures['setup_tns_ps']):.2f} ps, "
               f"{len(endpoints)} endpoints")

    # SETUP BY KIND OF PATH
    for row in endpoints:
        row["kind"] = path_kind(row)
    judged = [row for row in endpoints if row["kind"] != "scan ports"]
    total_negative = sum(min(row["slack_ps"], 0.0) for row in endpoints)
    if abs(total_negative - float(figures["setup_tns_ps"])) > 0.01 + 0.001 * len(endpoints):
        fail(f"endpoint slacks add up to TNS {total_negative:.3f} ps, the timer gives {figures['setup_tns_ps']}")
    split = {}
    for kind in ("top's own", "ports", "sensor"):
        split[kind] = [row for row in judged if row["kind"] == kind]
    for direction, kind in (("out_of_slices", "out of the slices"), ("into_slices", "into the slices")):
        split[kind] = [row for row in boundary if row["direction"] == direction and path_kind(row) != "scan ports"]
    split["scan ports"] = [row for row in endpoints if row["kind"] == "scan ports"]
    rows = []
    for kind in ("top's own", "out of the slices", "into the slices", "ports", "sensor", "scan ports"):
        members = split[kind]
        if not members:
            if kind in ("top's own", "out of the slices", "into the slices"):
                fail(f"no setup path {kind}")
            rows.append([kind, 0, "-", "-", ""])
            continue
        worst = min(members, key=lambda row: row["slack_ps"])
        note = " (left out: timed in shift mode only)" if kind == "scan ports" else ""
        rows.append([kind, len(members), f"{worst['slack_ps']:.3f}",
                     sum(1 for row in members if row["slack_ps"] < 0), f"{worst['start']} -> {worst['end']}{note}"])
        numbers["wns_" + re.sub(r"\W+", "_", kind) + "_ps"] = f"{worst['slack_ps']:.3f}"
    out.append("")
    out.append("SETUP BY KIND OF PATH (worst path of each endpoint)")
    out += table_text(["kind", "endpoints", "WNS ps", "failing", "worst path"], rows)

    # WORST ENDPOINTS
    ranked = sorted(judged, key=lambda row: row["slack_ps"])[:args.paths]
    if len(ranked) < args.paths:
        fail(f"only {len(ranked)} endpoints to rank, {args.paths} asked")
    by_end = {}
    for check in report:
        if check.get("path_type") != "max" or "slack" not in check or "source_path" not in check:
            fail(f"report entry to {check.get('endpoint')} is not a setup path with its points")
        end = check["endpoint"]
        if end not in by_end or check["slack"] < by_end[end]["slack"]:
            by_end[end] = check
    worst = []
    for row in ranked:
        check = by_end.get(row["end"])
        if check is None:
            fail(f"the report holds no path to {row['end']} ({row['slack_ps']:.3f} ps); raise its path count")
        if abs(check["slack"] * 1e12 - row["slack_ps"]) > max(0.01, abs(row["slack_ps"]) * 1e-3):
            fail(f"the report gives {check['slack'] * 1e12:.3f} ps to {row['end']}, the endpoint list "
                 f"{row['slack_ps']:.3f} ps")
        length, distance, outside, points = geometry(check)
        instances = [point["instance"] for point in check["source_path"] if point["instance"]]
        path_cells = list(dict.fromkeys(instances[1:]))
        worst.append(dict(row, start_class=register_class(row["start"], row["start_kind"]),
                          end_class=register_class(row["end"], row["end_kind"]),
                          length=length, distance=distance, outside=outside, points=points,
                          detour=length > args.detour_factor * distance + args.detour_offset,
                          cells=len(path_cells), added=sum(1 for name in path_cells if name not in synthesis)))

    groups = defaultdict(list)
    for row in worst:
        groups[(row["start_class"], row["end_class"])].append(row)
    rows = []
    for (start, end), members in sorted(groups.items(), key=lambda item: item[1][0]["slack_ps"]):
        rows.append([start, end, len(members), f"{members[0]['slack_ps']:.2f}",
                     sum(row["detour"] for row in members)])
    out.append("")
    out.append(f"WORST {len(worst)} ENDPOINTS BY START AND END CLASS (scan ports left out)")
    out += table_text(["start class", "end class", "paths", "WNS ps", "long"], rows)
    numbers["worst_groups"] = len(groups)

    pairs = defaultdict(list)
    for row in worst:
        pairs[(register_name(row["start"], row["start_kind"]), register_name(row["end"], row["end_kind"]))].append(row)
    rows = []
    for (start, end), members in sorted(pairs.items(), key=lambda item: item[1][0]["slack_ps"])[:args.listed]:
        rows.append([start, end, len(members), f"{members[0]['slack_ps']:.2f}", sum(row["detour"] for row in members)])
    out.append("")
    out.append(f"WORST {len(worst)} ENDPOINTS BY START AND END REGISTER ({len(pairs)} pairs, "
               f"the first {len(rows)} listed)")
    out += table_text(["start", "end", "paths", "WNS ps", "long"], rows)

    flagged = [row for row in worst if row["detour"]]
    out.append("")
    out.append(f"LENGTH AGAINST DISTANCE (long: length > {args.detour_factor:g} x distance + "
               f"{args.detour_offset:g} um)")
    out.append(f"{len(flagged)} of {len(worst)} paths are long; length {sum(r['length'] for r in worst):.0f} um "
               f"against distance {sum(r['distance'] for r in worst):.0f} um in all")
    away = sorted(row["outside"] for row in worst if row["outside"] > args.detour_offset)
    out.append(f"{len(away)} of {len(worst)} paths leave the box of their ends by more than {args.detour_offset:g} um"
               + (f", by {away[len(away) // 2]:.0f} um in the median" if away else ""))
    rows = []
    for row in worst[:args.listed]:
        rows.append([f"{row['slack_ps']:.2f}", f"{row['length']:.1f}", f"{row['distance']:.1f}",
                     f"{row['length'] / row['distance']:.2f}" if row["distance"] else "-", f"{row['outside']:.1f}",
                     "yes" if row["detour"] else "no", row["cells"], row["added"],
                     f"{row['start']} -> {row['end']}"])
    out += table_text(["slack ps", "length um", "distance um", "ratio", "outside um", "long", "cells", "added",
                       "path"], rows)
    numbers["long_paths"] = len(flagged)
    numbers["paths_outside_their_ends"] = len(away)

    with open(f"{folder}/paths.tsv", "w") as stream:
        stream.write("slack_ps\tstart_class\tend_class\tlength_um\tdistance_um\toutside_um\tlong\tcells\t"
                     "added_cells\tstart\tend\tstart_x_um\tstart_y_um\tend_x_um\tend_y_um\n")
        for row in worst:
            first, last = row["points"][0], row["points"][-1]
            fields = [f"{row['slack_ps']:.3f}", row["start_class"], row["end_class"], f"{row['length']:.1f}",
                      f"{row['distance']:.1f}", f"{row['outside']:.1f}", "yes" if row["detour"] else "no",
                      row["cells"], row["added"], row["start"], row["end"], f"{first[0]:.3f}", f"{first[1]:.3f}",
                      f"{last[0]:.3f}", f"{last[1]:.3f}"]
            stream.write("\t".join(str(field) for field in fields) + "\n")

    # RELEASE PATHS
    # The top's side as the flat check counts it: the period less the slack and less the time from
    # the slice's register clock to the slice pin. With a view in place of the slice, that clock
    # is the clock pin's late arrival plus the view's late insertion at the pin's slew.
    slice_share = (1.0 - args.top_share) * period
    top_share = args.top_share * period
    boundary_spares = []
    release = []
    for row in boundary:
        if row["direction"] != "out_of_slices" or row["end_kind"] != "cell":
            continue
        clock = clocks.get(row["slice_pin"].split("/")[0])
        if clock is None:
            fail(f"no clock arrival for {row['slice_pin']}")
        register_clock = clock["late_ps"] + args.late * interpolate(insertion["max"], clock["slew_ps"])
        edge = row["pin_arrival_ps"] - register_clock
        top_side = period - row["slack_ps"] - edge
        boundary_spares.append((top_share - top_side, top_side, edge, row))
        if re.fullmatch(r"u_slice_\d/hrel_\w+(\[\d+\])?", row["slice_pin"]) and \
                row["end"].startswith("u_release_merge/"):
            release.append(boundary_spares[-1])
    if not release:
        fail("no release path from a slice's hrel pin into u_release_merge")
    release.sort(key=lambda entry: entry[0])
    least = min(boundary_spares, key=lambda entry: entry[0])
    out.append("")
    out.append(f"RELEASE PATHS, TOP'S SIDE ({len(release)} endpoints in u_release_merge, budget {top_share:.0f} ps)")
    rows = []
    for spare, top_side, edge, row in release[:8]:
        rows.append([f"{row['slack_ps']:.2f}", f"{edge:.1f}", f"{top_side:.1f}", f"{spare:.1f}",
                     f"{row['slice_pin']} -> {row['end']}"])
    out += table_text(["slack ps", "slice ps", "top ps", "spare ps", "path"], rows)
    out.append(f"least spare on the top's side {release[0][0]:.1f} ps (slice's side {slice_share:.0f} ps, "
               f"register clock from the view's late insertion)")
    out.append(f"over all {len(boundary_spares)} register endpoints of slice outputs: least spare {least[0]:.1f} ps, "
               f"{least[3]['slice_pin']} -> {least[3]['end']}")
    numbers["release_top_side_ps"] = f"{release[0][1]:.1f}"
    numbers["release_spare_ps"] = f"{release[0][0]:.1f}"

    # CELLS AGAINST SYNTHESIS
    placed = {cell["name"]: cell for cell in cells if cell["type"] != "BLOCK"}
    blocks = [cell for cell in cells if cell["type"] == "BLOCK"]
    added = Counter()
    other_names = []
    changed = Counter()
    for name, cell in placed.items():
        if name in synthesis:
            before, after = function_of(synthesis[name]), function_of(cell["master"])
            if synthesis[name] == cell["master"]:
                continue
            if before == after:
                changed["resized (drive or threshold)"] += 1
            elif before.startswith("DFF") and after.startswith("SDF"):
                changed["swapped for scan flops"] += 1
            else:
                changed["given another function"] += 1
            continue
        kind = added_kind(name, cell)
        added[kind] += 1
        if kind == "other":
            other_names.append(name)
    block_names = {block["name"] for block in blocks}
    synthesized_cells = [name for name in synthesis if name not in block_names]
    removed = sum(1 for name in synthesized_cells if name not in placed)
    out.append("")
    out.append(f"PLACED CELLS AGAINST SYNTHESIS ({len(synthesis)} synthesized instances, {len(blocks)} of them "
               f"macros; {len(placed)} placed cells without fill and taps)")
    rows = [["kept from synthesis", len(synthesized_cells) - removed, "synthesis' names"]]
    for kind, recognised in [(kind, names) for kind, _, names in ADDED_KINDS] + \
            [("ties", "TIEHI, TIELO masters"), ("other", "none of the above")]:
        rows.append([kind, added[kind], recognised])
    rows.append(["synthesized cells no longer placed", removed, ""])
    out += table_text(["cells", "count", "recognised by"], rows)
    if len(synthesized_cells) - removed + sum(added.values()) != len(placed):
        fail("the cell kinds do not add up to the placed cells")
    out.append(f"added by the layout {sum(added.values())}, of which other {added['other']}"
               + (f" (first {other_names[0]})" if other_names else ""))
    for kind in ("resized (drive or threshold)", "swapped for scan flops", "given another function"):
        out.append(f"kept name, {kind}: {changed[kind]}")
    out.append("fill, taps and other physical cells: " +
               ", ".join(f"{row['master']} {row['count']:.0f}" for row in physical))
    numbers["placed_cells"] = len(placed)
    for kind, count in added.items():
        numbers["added_" + kind.replace(" ", "_")] = count

    with open(f"{folder}/figures.txt", "w") as stream:
        stream.write("".join(f"{name} {value}\n" for name, value in numbers.items()))
    with open(f"{folder}/measure.txt", "w") as stream:
        stream.write("\n".join(out) + "\n")
    print("\n".join(out))


if __name__ == "__main__":
    main()
