#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys
import xml.etree.ElementTree as tree

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from pad_list import BOND_SIZE, Die  # noqa: E402

VIA_RULE = "Pad.kR"                          # TopVia2 under the pad opening, drawn inside the bond pad
RULE = re.compile(r"^'?(Pad\.fR_\w+|Pad\.kR)'?$")
POLYGON = re.compile(r"^polygon: \((.*)\)$")
BAND = 10.0  # depth of the pad cell's metal exit beside its bond pad, um


def fail(message):
    print(f"FAIL  {message}")
    sys.exit(1)


# MARKERS
def read_markers(folder):
    files = sorted(glob.glob(os.path.join(folder, "*.lyrdb")))
    if not files:
        fail(f"no marker database in {folder}")
    markers = []
    for path in files:
        try:
            root = tree.parse(path).getroot()
        except tree.ParseError as error:
            fail(f"{path} cannot be read: {error}")
        items = root.find("items")
        if items is None:
            fail(f"{path} has no item list")
        for item in items.findall("item"):
            rule = RULE.match(item.findtext("category", "").strip())
            if not rule:
                continue
            for value in item.iter("value"):
                shape = POLYGON.match(value.text.strip())
                if not shape:
                    fail(f"{path}: marker of {rule.group(1)} not understood: {value.text.strip()[:60]}")
                points = [[float(number) for number in pair.split(",")] for pair in shape.group(1).split(";")]
                xs = [point[0] for point in points]
                ys = [point[1] for point in points]
                markers.append((rule.group(1), min(xs), min(ys), max(xs), max(ys)))
    return markers


# PLACES
# An exit marker must lie in the band inside the pad cell along the edge that it shares with its
# bond pad, and a via marker inside the bond pad.
def places(die):
    half = BOND_SIZE / 2
    bands = []
    pads = []
    for pad in die.pads:
        x0, y0, x1, y1 = pad["x"] - half, pad["y"] - half, pad["x"] + half, pad["y"] + half
        band = {"south": (x0, y1, x1, y1 + BAND), "north": (x0, y0 - BAND, x1, y0),
                "west": (x1, y0, x1 + BAND, y1), "east": (x0 - BAND, y0, x0, y1)}[pad["side"]]
        bands.append(band)
        pads.append((x0, y0, x1, y1))
    return bands, pads


def within(marker, boxes, tolerance=0.001):
    x0, y0, x1, y1 = marker
    return any(x0 >= bx0 - tolerance and y0 >= by0 - tolerance and x1 <= bx1 + tolerance and y1 <= by1 + tolerance
               for bx0, by0, bx1, by1 in boxes)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("drc_folder", help="sign-off's drc folder with its marker databases")
    parser.add_argument("final_def")
    parser.add_argument("final_gds")
    args = parser.parse_args()

    bands, pads = places(Die(args.final_def, args.final_gds))
    markers = read_markers(args.drc_folder)
    stray = []
    counts = {}
    for rule, *box in markers:
        if within(box, pads if rule == VIA_RULE else bands):
            counts[rule] = counts.get(rule, 0) + 1
        else:
            stray.append(f"{rule} at ({box[0]:.2f}, {box[1]:.2f}; {box[2]:.2f}, {box[3]:.2f})")
    for rule in sorted(counts):
        where = "inside a bond pad" if rule == VIA_RULE else "where a bond pad meets its pad cell"
        print(f"{rule}: {counts[rule]} markers {where}")
    if stray:
        fail(f"{len(stray)} Pad markers away from the bond pads, such as {', '.join(stray[:3])}")
    print(f"pass  {len(markers)} Pad.fR and Pad.kR markers, each beside its bond pad in a pad cell (within "
          f"{BAND:.0f} um) or inside a bond pad")


if __name__ == "__main__":
    main()
