#!/usr/bin/env python3
import argparse
import re
from collections import defaultdict

from layout_measure import fail, read_report, read_table

# GROUPS
# Registers go by name and logic by the cones between them. A cell belongs to a multiplexer when
# a slot's data register reaches it and it reaches a request register, and to the select logic
# when another register of the ingress (slot selects and valid bits, age matrix, credits) does.
SLOT_DATA = r"u_ingress/(link|hub)_slot_(page|tag|class|peer)\["
SLOT_PAGE = r"u_ingress/(link|hub)_slot_page\["
REQUEST = r"u_ingress/[lh]req_"
REQUEST_PAGE = r"u_ingress/[lh]req_page\["
GROUPS = [
    ("slot", "slot registers", "#1f5fbf", 1.4),
    ("select", "select logic", "#f28e00", 1.1),
    ("page", "page multiplexers", "#d62728", 1.4),
    ("field", "tag, class, peer multiplexers", "#f4b6c2", 0.8),
    ("lreq", "lreq registers", "#2ca02c", 1.4),
    ("hreq", "hreq registers", "#8c3fbf", 1.4),
]
COLOURS = {key: colour for key, _, colour, _ in GROUPS}
FIELD_WIDTHS = {"page": 29, "tag": 16, "class": 2, "peer": 3, "valid": 1, "port": 1}


def cone(starts, edges, passable):
    seen = set()
    frontier = list(starts)
    while frontier:
        name = frontier.pop()
        for following in edges.get(name, ()):
            if following not in seen and passable(following):
                seen.add(following)
                frontier.append(following)
    return seen


def outline_lines(points, colour, width):
    """Segments one by one: the SVG renderer of ImageMagick leaves out a stroked shape without fill."""
    return [f'<line x1="{a[0]:.1f}" y1="{a[1]:.1f}" x2="{b[0]:.1f}" y2="{b[1]:.1f}" stroke="{colour}" '
            f'stroke-width="{width}"/>' for a, b in zip(points, points[1:])]


def box(x, y, width, height):
    return [(x, y), (x + width, y), (x + width, y + height), (x, y + height), (x, y)]


def request_slice(name):
    """The slice that a request register serves, from its field's bit index."""
    match = re.match(r"u_ingress/[lh]req_(\w+)\[(\d+)\]", name)
    if not match or match.group(1) not in FIELD_WIDTHS:
        fail(f"unknown request register {name}")
    return int(match.group(2)) // FIELD_WIDTHS[match.group(1)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", help="the layout measurement's output folder")
    parser.add_argument("--title", required=True)
    parser.add_argument("--width", type=int, default=600, help="pixels")
    args = parser.parse_args()

    cells = {row["name"]: row for row in read_table(
        f"{args.folder}/cells.tsv", ["name", "master", "type", "x_um", "y_um", "register", "output_net_type"],
        ["x_um", "y_um"])}
    nets = read_table(f"{args.folder}/nets.tsv", ["net", "driver", "loads"])
    outline = read_table(f"{args.folder}/outline.tsv", ["kind", "name", "master", "x0_um", "y0_um", "x1_um", "y1_um"],
                         ["x0_um", "y0_um", "x1_um", "y1_um"])
    paths = read_table(f"{args.folder}/paths.tsv", [
        "slack_ps", "start_class", "end_class", "length_um", "distance_um", "outside_um", "long", "cells",
        "added_cells", "start", "end", "start_x_um", "start_y_um", "end_x_um", "end_y_um"])
    report = read_report(f"{args.folder}/worst_paths.json")

    # CONES
    fanout = defaultdict(set)
    fanin = defaultdict(set)
    for net in nets:
        driver = net["driver"].rsplit("/", 1)[0]
        if driver not in cells:
            continue
        for load in net["loads"].split():
            load = load.rsplit("/", 1)[0]
            if load in cells:
                fanout[driver].add(load)
                fanin[load].add(driver)

    def logic(name):
        cell = cells[name]
        return cell["register"] == "0" and cell["type"] != "BLOCK" and cell["output_net_type"] != "CLOCK"

    registers = [name for name, cell in cells.items() if cell["register"] == "1"]
    slot = [name for name in registers if re.match(r"u_ingress/((link|hub)_slot_|slot_valid\[)", name)]
    requests = [name for name in registers if re.match(REQUEST, name)]
    if not slot or not requests:
        fail(f"{len(slot)} slot and {len(requests)} request registers found")
    control = [name for name in registers if name.startswith("u_ingress/")
               and not re.match(SLOT_DATA, name) and not re.match(REQUEST, name)]
    feeding_requests = cone(requests, fanin, logic)
    feeding_pages = cone([name for name in requests if re.match(REQUEST_PAGE, name)], fanin, logic)
    page = cone([name for name in slot if re.match(SLOT_PAGE, name)], fanout, logic) & feeding_pages
    field = cone([name for name in slot if re.match(SLOT_DATA, name)], fanout, logic) & feeding_requests - page
    select = cone(control, fanout, logic) & feeding_requests - page - field
    members = {
        "slot": slot, "select": select, "page": page, "field": field,
        "lreq": [name for name in requests if name.startswith("u_ingress/lreq_")],
        "hreq": [name for name in requests if name.startswith("u_ingress/hreq_")],
    }
    for key, names in members.items():
        if not names:
            fail(f"no cell in group {key}")

    # PLACES OF THE GROUPS
    die = next((row for row in outline if row["kind"] == "die"), None)
    if die is None:
        fail("no die in outline.tsv")
    centre = (die["x0_um"] + die["x1_um"]) / 2
    page_registers = [name for name in slot if re.match(r"u_ingress/link_slot_page\[", name)]
    first_gates = {load for name in page_registers for load in fanout[name] if logic(load)}
    choosing = [name for name in registers
                if re.match(r"u_ingress/((link|hub)_slot_slice|slot_valid)\[|u_ingress/u_age/", name)]
    places = [(label, members[key]) for key, label, _, _ in GROUPS] + [
        ("link slot page registers", page_registers),
        ("gates that link slot page registers drive", first_gates),
        ("slot select and valid registers, age matrix", choosing)]
    with open(f"{args.folder}/ingress_groups.txt", "w") as stream:
        stream.write("group\tcells\twest_half\tx_min_um\tx_max_um\ty_min_um\ty_max_um\n")
        for label, names in places:
            xs = [cells[name]["x_um"] for name in names]
            ys = [cells[name]["y_um"] for name in names]
            stream.write(f"{label}\t{len(xs)}\t{sum(1 for x in xs if x < centre)}\t{min(xs):.1f}\t{max(xs):.1f}\t"
                         f"{min(ys):.1f}\t{max(ys):.1f}\n")

    # WORST PATH
    worst = paths[0]
    check = next((entry for entry in report if entry.get("endpoint") == worst["end"]), None)
    if check is None:
        fail(f"no path to {worst['end']} in the report")
    path_points = [(point["x"] * 1e6, point["y"] * 1e6) for point in check["source_path"]]

    # SCALE
    # The main panel is the band of the die that holds the groups and the path, the key map beside
    # it the whole die.
    heights = [cells[name]["y_um"] for names in members.values() for name in names] + [y for _, y in path_points]
    low = max(die["y0_um"], min(heights) - 12)
    high = min(die["y1_um"], max(heights) + 12)
    left, top = 10, 42
    panel_width = 440
    scale = panel_width / (die["x1_um"] - die["x0_um"])
    panel_height = (high - low) * scale
    key_left, key_width = 468, 122
    key_scale = key_width / (die["x1_um"] - die["x0_um"])
    key_height = (die["y1_um"] - die["y0_um"]) * key_scale
    legend_top = top + panel_height + 22
    height = int(max(legend_top + 4 * 16 + 30, top + key_height + 24))

    def x_of(value):
        return left + (value - die["x0_um"]) * scale

    def y_of(value):
        return top + (high - value) * scale

    def key_x(value):
        return key_left + (value - die["x0_um"]) * key_scale

    def key_y(value):
        return top + (die["y1_um"] - value) * key_scale

    svg = [f'<svg xmlns="http://www.w3.org/2000/svg" width="{args.width}" height="{height}" '
           f'font-family="DejaVu Sans" font-size="11">',
           f'<rect width="{args.width}" height="{height}" fill="white"/>',
           f'<text x="{left}" y="15" font-size="13">{args.title}</text>',
           f'<text x="{left}" y="31" fill="#555">generated by scripts/ingress_picture.py from the layout '
           f'measurement; y {low:.0f} to {high:.0f} um of the die</text>',
           f'<rect x="{left}" y="{top}" width="{panel_width}" height="{panel_height:.1f}" fill="#fafafa" '
           f'stroke="black"/>',
           f'<rect x="{key_left}" y="{top}" width="{key_width}" height="{key_height:.1f}" fill="#fafafa" '
           f'stroke="black"/>']

    # MACROS
    for row in outline:
        if row["kind"] != "macro":
            continue
        label = row["name"].replace("u_slice_", "slice ").replace("u_sensor", "sensor")
        svg.append(f'<rect x="{key_x(row["x0_um"]):.1f}" y="{key_y(row["y1_um"]):.1f}" '
                   f'width="{(row["x1_um"] - row["x0_um"]) * key_scale:.1f}" '
                   f'height="{(row["y1_um"] - row["y0_um"]) * key_scale:.1f}" fill="#e4e4e4" stroke="#888"/>')
        bottom, ceiling = max(low, row["y0_um"]), min(high, row["y1_um"])
        if bottom >= ceiling:
            continue
        x, y = x_of(row["x0_um"]), y_of(ceiling)
        width, box_height = (row["x1_um"] - row["x0_um"]) * scale, (ceiling - bottom) * scale
        svg.append(f'<rect x="{x:.1f}" y="{y:.1f}" width="{width:.1f}" height="{box_height:.1f}" '
                   f'fill="#e4e4e4" stroke="#888"/>')
        svg.append(f'<text x="{x + width / 2:.1f}" y="{y + box_height / 2 + 4:.1f}" text-anchor="middle" '
                   f'fill="#666">{label}</text>')
    svg += outline_lines(box(key_left, key_y(high), key_width, (high - low) * key_scale), "#d62728", 1.5)
    svg.append(f'<text x="{key_left}" y="{top + key_height + 14:.1f}" fill="#555">whole die and the band</text>')

    # CELLS
    for key, label, colour, radius in GROUPS:
        for name in sorted(members[key]):
            cell = cells[name]
            svg.append(f'<circle cx="{x_of(cell["x_um"]):.1f}" cy="{y_of(cell["y_um"]):.1f}" r="{radius}" '
                       f'fill="{colour}"/>')

    # REQUEST REGISTERS BY SLICE
    for key, letter in (("lreq", "L"), ("hreq", "H")):
        places = defaultdict(list)
        for name in members[key]:
            places[request_slice(name)].append(cells[name])
        for index, group in sorted(places.items()):
            x = sum(cell["x_um"] for cell in group) / len(group)
            y = sum(cell["y_um"] for cell in group) / len(group)
            svg.append(f'<text x="{x_of(x) + 4:.1f}" y="{y_of(y) + 4:.1f}" font-weight="bold" '
                       f'stroke="white" stroke-width="2.5" paint-order="stroke" fill="{COLOURS[key]}">'
                       f'{letter}{index}</text>')

    route = [(x_of(x), y_of(y)) for x, y in path_points]
    svg += outline_lines(route, "white", 4) + outline_lines(route, "black", 1.5)
    for x, y in (path_points[0], path_points[-1]):
        svg += outline_lines(box(x_of(x) - 4, y_of(y) - 4, 8, 8), "black", 1.5)

    # LEGEND
    for index, (key, label, colour, _) in enumerate(GROUPS):
        x = left + (index % 2) * 220
        y = legend_top + (index // 2) * 16
        svg.append(f'<circle cx="{x + 5}" cy="{y - 4}" r="4" fill="{colour}"/>')
        svg.append(f'<text x="{x + 14}" y="{y}">{label} ({len(members[key])})</text>')
    y = legend_top + 3 * 16
    svg.append(f'<line x1="{left}" y1="{y - 4}" x2="{left + 10}" y2="{y - 4}" stroke="black" stroke-width="1.5"/>')
    svg.append(f'<text x="{left + 14}" y="{y}">worst path, {float(worst["slack_ps"]):.2f} ps: '
               f'{worst["start"].rsplit("$", 1)[0]} to {worst["end"].rsplit("$", 1)[0]},</text>')
    svg.append(f'<text x="{left + 14}" y="{y + 14}">{float(worst["length_um"]):.0f} um through its pins, '
               f'{float(worst["distance_um"]):.0f} um between its ends. Ln, Hn: lreq and hreq registers '
               f'of slice n.</text>')
    svg.append("</svg>")
    print("\n".join(svg))


if __name__ == "__main__":
    main()
