#!/usr/bin/env python3
"""Draws a routed DEF's die, its blocks and the cells that an ECO added as an SVG."""
import argparse
import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", re.M)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--lef", nargs="*", default=[], help="abstracts of the blocks to draw")
    parser.add_argument("--width", type=float, default=1200.0, help="picture width in pixels")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = open(args.def_path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not units or not die:
        sys.exit(f"{args.def_path}: no units or die area")
    dbu = float(units.group(1))
    die_width = (int(die.group(3)) - int(die.group(1))) / dbu
    die_height = (int(die.group(4)) - int(die.group(2))) / dbu
    blocks = {}
    for lef in args.lef:
        for name, width, height in re.findall(r"MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", open(lef).read(), re.S):
            blocks[name] = (float(width), float(height))
    if args.lef and not blocks:
        sys.exit("no block size in " + " ".join(args.lef))

    scale = args.width / die_width
    height_px = die_height * scale
    shapes = []
    added = 0
    for name, master, x, y, orient in COMPONENT.findall(text):
        x_um = int(x) / dbu
        y_um = int(y) / dbu
        if master in blocks:
            width, height = blocks[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            shapes.append(f'<rect x="{x_um * scale:.1f}" y="{height_px - (y_um + height) * scale:.1f}" '
                          f'width="{width * scale:.1f}" height="{height * scale:.1f}" '
                          f'fill="#cfe3ef" stroke="#5a7d91" stroke-width="1"/>')
        elif name.startswith(args.prefix):
            added += 1
            shapes.append(f'<circle cx="{x_um * scale:.1f}" cy="{height_px - y_um * scale:.1f}" r="1.6" fill="#c0282d"/>')
    if added == 0:
        sys.exit(f"{args.def_path}: no cell named {args.prefix}*")
    blocks_first = sorted(shapes, key=lambda shape: not shape.startswith("<rect"))
    with open(args.out, "w") as handle:
        handle.write(f'<svg xmlns="http://www.w3.org/2000/svg" width="{args.width:.0f}" height="{height_px:.0f}" '
                     f'viewBox="0 0 {args.width:.0f} {height_px:.0f}">\n')
        handle.write(f'<rect x="0" y="0" width="{args.width:.0f}" height="{height_px:.0f}" fill="#ffffff" '
                     'stroke="#333333" stroke-width="2"/>\n')
        for shape in blocks_first:
            handle.write(shape + "\n")
        handle.write("</svg>\n")
    print(f"picture: {added} cells named {args.prefix}* on a die of {die_width:.3f} x {die_height:.3f} um, "
          f"written to {args.out}")


if __name__ == "__main__":
    main()
