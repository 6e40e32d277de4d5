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
# A via marker must lie inside a bond pad. No exit marker may stand anywhere, since each bond
# pad's metal runs on across its exit.
def bond_pads(die):
    half = BOND_SIZE / 2
    return [(pad["x"] - half, pad["y"] - half, pad["x"] + half, pad["y"] + half) for pad in die.pads]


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

    pads = bond_pads(Die(args.final_def, args.final_gds))
    markers = read_markers(args.drc_folder)
    faults = []
    inside = 0
    for rule, *box in markers:
        if rule == VIA_RULE and within(box, pads):
            inside += 1
        else:
            faults.append(f"{rule} at ({box[0]:.2f}, {box[1]:.2f}; {box[2]:.2f}, {box[3]:.2f})")
    print(f"{VIA_RULE}: {inside} markers inside a bond pad")
    if faults:
        fail(f"{len(faults)} Pad.fR markers or Pad.kR markers outside a bond pad, such as {', '.join(faults[:3])}")
    print(f"pass  no Pad.fR marker, and each of the {inside} Pad.kR markers inside a bond pad")


if __name__ == "__main__":
    main()
