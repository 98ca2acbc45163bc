#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

SUPPLIES = {"VDD": 0.7, "VSS": 0.0, "VDD_SENSOR": 0.7}  # typical corner, as sign-off takes IR
STEP = 4.0  # um between source points along a strap under a pad


def pins(text):
    """(net, layer, x0, y0, x1, y1) in DEF units for every port of the supply pins."""
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    if not section:
        sys.exit("no PINS section in the DEF")
    found = []
    for entry in section.group(1).split("\n    - ")[1:]:
        net = re.search(r"\+ NET (\S+)", entry)
        if not net or net.group(1) not in SUPPLIES:
            continue
        for port in entry.split("+ PORT")[1:]:
            layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
            place = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
            if not layer or not place:
                continue
            if place.group(3) != "N":
                sys.exit(f"pin of {net.group(1)} has orientation {place.group(3)}; only N is handled")
            x, y = int(place.group(1)), int(place.group(2))
            x0, y0, x1, y1 = (int(value) for value in layer.groups()[1:])
            found.append((net.group(1), layer.group(1), x + x0, y + y0, x + x1, y + y1))
    return found


def points(box, units):
    """Centres of squares as wide as the strap, every STEP um along its length."""
    x0, y0, x1, y1 = (value / units for value in box)
    width = min(x1 - x0, y1 - y0)
    along_x = (x1 - x0) > (y1 - y0)
    length = (x1 - x0) if along_x else (y1 - y0)
    count = max(1, int(length // STEP))
    start = (length - (count - 1) * STEP) / 2
    for index in range(count):
        offset = start + index * STEP
        if along_x:
            yield x0 + offset, (y0 + y1) / 2, width
        else:
            yield (x0 + x1) / 2, y0 + offset, width


def main():
    parser = argparse.ArgumentParser(description="IR-drop sources from the bump pins of a power grid DEF")
    parser.add_argument("def_file", type=pathlib.Path)
    parser.add_argument("out_dir", type=pathlib.Path)
    args = parser.parse_args()

    text = args.def_file.read_text()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    sources = {net: [] for net in SUPPLIES}
    for net, layer, *box in pins(text):
        for x, y, width in points(box, units):
            sources[net].append((layer, round(x, 3), round(y, 3), round(width, 3)))
    empty = [net for net, found in sources.items() if not found]
    if empty:
        sys.exit(f"no bump pins for {', '.join(empty)} in {args.def_file}")

    args.out_dir.mkdir(parents=True, exist_ok=True)
    lines = ["[power]"]
    for net, found in sources.items():
        lines.append(f"sources.{net} = [")
        lines += [f'  ["{layer}", {x}, {y}],' for layer, x, y, _ in found]
        lines.append("]")
        with open(args.out_dir / f"{net}.vsrc", "w") as stream:
            for _, x, y, width in found:
                stream.write(f"{x}, {y}, {width}, {SUPPLIES[net]}\n")
    (args.out_dir / "sources.toml").write_text("\n".join(lines) + "\n")
    print(", ".join(f"{net} {len(found)} points" for net, found in sources.items()))


if __name__ == "__main__":
    main()
