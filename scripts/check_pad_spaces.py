#!/usr/bin/env python3
import argparse
import sys

import klayout.db as db

# LAYERS
ACTIV = (1, 0)
PASSIV = (9, 0)
EDGE_SEAL = (39, 0)
DFPAD = (41, 0)
TOP_METAL2 = (134, 0)

# The kit's rules table (layout rules, section 6.9) lists these spaces of a pad opening beside
# Pad.fR. The rule deck that sign-off runs checks none of them.
RULES = (
    ("Pad.d", "opening to seal ring Activ", 7.5),
    ("Pad.dR", "opening to seal ring Activ, recommended for wire bonding", 25.0),
    ("Pad.d1R", "opening to Activ inside the chip, recommended", 11.2),
    ("Pad.bR", "opening to opening, recommended", 8.4),
)
PAD_COUNT = 48
REACH = 40.0  # um around each opening in which the nearest shapes are measured


def fail(message):
    print(f"FAIL  {message}")
    sys.exit(1)


def region(layout, top, layer, box=None):
    index = layout.find_layer(*layer)
    if index is None:
        return db.Region()
    if box is None:
        return db.Region(top.begin_shapes_rec(index))
    return db.Region(top.begin_shapes_rec_overlapping(index, box))


def nearest(openings, others, reach):
    """Smallest distance from an opening to a shape of others, in dbu, or None beyond reach."""
    pairs = openings.separation_check(others, reach, False, db.Metrics.Euclidian)
    return min((pair.distance() for pair in pairs.each()), default=None)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("final_gds")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.final_gds)
    top = layout.top_cell()
    units = 1 / layout.dbu
    reach = round(REACH * units)

    # OPENINGS
    # A pad opening is Passiv over dfpad and TopMetal2, as the kit's deck derives it.
    openings = region(layout, top, PASSIV) & region(layout, top, DFPAD) & region(layout, top, TOP_METAL2)
    openings.merge()
    if openings.count() != PAD_COUNT:
        fail(f"{openings.count()} pad openings in {args.final_gds}, {PAD_COUNT} expected")
    seal = region(layout, top, EDGE_SEAL)
    if seal.is_empty():
        fail(f"{args.final_gds} has no seal ring")

    # NEAREST SHAPES
    window = openings.sized(reach)
    activ = db.Region()
    for box in window.each():
        activ += region(layout, top, ACTIV, box.bbox())
    activ.merge()
    seal_activ = activ & seal
    chip_activ = activ - seal
    measured = {
        "Pad.d": nearest(openings, seal_activ, reach),
        "Pad.dR": nearest(openings, seal_activ, reach),
        "Pad.d1R": nearest(openings, chip_activ, reach),
        "Pad.bR": min((pair.distance() for pair in openings.space_check(reach, False, db.Metrics.Euclidian).each()),
                      default=None),
    }

    failed = []
    for rule, words, limit in RULES:
        distance = measured[rule]
        if distance is None:
            print(f"{rule:8} {words}: none within {REACH:.0f} um (at least {limit} um)")
            continue
        status = "pass" if distance / units >= limit - 1e-6 else "FAIL"
        print(f"{rule:8} {words}: {distance / units:.3f} um (at least {limit} um)  {status}")
        if status == "FAIL":
            failed.append(rule)
    if failed:
        fail(f"pad opening spaces under the kit's rules: {', '.join(failed)}")
    print(f"pass  {openings.count()} pad openings keep the spaces of {', '.join(rule for rule, *_ in RULES)}")


if __name__ == "__main__":
    main()
