#!/usr/bin/env python3
import argparse
import csv
import hashlib
import json
import sys
import tomllib
from pathlib import Path

MAX_CHECKS = ("setup", "latch setup", "output setup", "recovery")
MIN_CHECKS = ("hold", "output hold", "removal")
REFERENCE_TOLERANCE = 0.005


def fail(message):
    sys.exit(f"FAIL  {message}")


def signoff_ports(facts):
    """Sign-off's worst setup and hold slack of each pin in its endpoint table, with the far end.

    The table keeps the worst path to every endpoint, so an input is seen only where it starts the
    worst path to some register, and an output always.
    """
    worst = {}
    with open(facts) as file:
        for line in file:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack":
                continue
            if len(fields) != 7:
                fail(f"{facts}: unread slack line {line.strip()}")
            _, delay, check, _, slack, endpoint, startpoint = fields
            if check not in MAX_CHECKS + MIN_CHECKS:
                fail(f"{facts}: unknown check {check}")
            side = "setup" if delay == "max" else "hold"
            for port, far in ((endpoint, startpoint), (startpoint, endpoint)):
                key = (port, side)
                if key not in worst or float(slack) < worst[key][0]:
                    worst[key] = (float(slack), far)
    return worst


def flat_ports(table):
    """Worst setup and hold slack of each port, and the far end of that path, from the flat run."""
    worst = {}
    ports = set()
    with open(table) as file:
        for row in csv.DictReader(file, delimiter="\t"):
            ports.add(row["port"])
            for check in ("setup", "hold"):
                if row[f"{check}_ns"] != "none":
                    worst[(row["port"], check)] = (float(row[f"{check}_ns"]), row[f"{check}_end"])
    if not worst:
        fail(f"{table}: no port figures")
    return worst, ports


def check_reference(flat, ports, theirs, label):
    """The flat run must find every port path that sign-off lists, at the same slack where both
    name the same far end, and at no more slack elsewhere."""
    for key in theirs:
        if key[0] in ports and key not in flat:
            fail(f"{label}: the flat run has no {key[1]} path of {key[0]}, which sign-off lists")
    equal = below = 0
    for key, (slack, end) in flat.items():
        if key not in theirs:
            continue
        listed, listed_end = theirs[key]
        if end == listed_end:
            if abs(slack - listed) > REFERENCE_TOLERANCE:
                fail(f"{label}: flat {key[1]} of {key[0]} to {end} is {slack:.3f} ns, sign-off lists {listed:.3f}")
            equal += 1
        elif slack > listed + REFERENCE_TOLERANCE:
            fail(f"{label}: flat {key[1]} of {key[0]} is {slack:.3f} ns, above sign-off's {listed:.3f} to {listed_end}")
        else:
            below += 1
    if not equal:
        fail(f"{label}: the flat run meets no path of sign-off's table")
    print(f"{label}: flat run equals sign-off at {equal} port figures and finds a worse path at {below}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--readback", required=True, help="folder of the read-back tables")
    parser.add_argument("--signoff", required=True, help="sign-off's output folder for the design")
    parser.add_argument("--flat", required=True, help="folder of the flat port timing on sign-off's parasitics")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF the views were written from")
    parser.add_argument("--limits", required=True)
    parser.add_argument("--tolerance", type=float, default=0.3)
    parser.add_argument("--latency", type=float, default=3.5, help="clock insertion allowed by the specification")
    args = parser.parse_args()

    report = Path(args.signoff) / "report.json"
    if not report.exists():
        fail(f"no sign-off report {report}")
    inputs = json.loads(report.read_text())["inputs"]
    judged = [digest for name, digest in inputs.items() if name.endswith(".def")]
    digest = hashlib.sha256(Path(args.def_file).read_bytes()).hexdigest()
    if judged != [digest]:
        fail(f"sign-off's report judged another layout than {args.def_file}")

    corners = {corner["role"]: corner["name"] for corner in tomllib.loads(Path(args.limits).read_text())["corner"]}
    failures = 0
    rows = []
    for table in sorted(Path(args.readback).glob("*_*.tsv")):
        mode, role = table.stem.split("_", 1)
        facts = Path(args.signoff) / "timing" / mode / corners[role] / "sta.tsv"
        if not facts.exists():
            fail(f"no sign-off timing for {mode} at {corners[role]} ({facts})")
        theirs = signoff_ports(facts)
        reference = Path(args.flat) / table.name
        if not reference.exists():
            fail(f"no flat port timing for {mode} at {corners[role]} ({reference})")
        flat, ports = flat_ports(reference)
        check_reference(flat, ports, theirs, f"{mode} {role}")
        with open(table) as file:
            for row in csv.DictReader(file, delimiter="\t"):
                for check in ("setup", "hold"):
                    ours = row[f"{check}_ns"]
                    if ours == "none":
                        continue
                    key = (row["port"], check)
                    if key not in flat:
                        rows.append((mode, role, row["port"], check, ours, "none", "", "DISAGREES"))
                        failures += 1
                        continue
                    difference = float(ours) - flat[key][0]
                    # A bound with -ignore_clock_latency cannot leave out the die's own clock tree,
                    # which the model folds into its arcs.
                    bounded = row["bound_ns"] != "none"
                    if bounded and abs(difference) <= args.latency:
                        verdict = "clock tree inside the model"
                    elif abs(difference) <= args.tolerance:
                        verdict = "agrees"
                    else:
                        verdict = "DISAGREES"
                        failures += 1
                    rows.append((mode, role, row["port"], check, ours, f"{flat[key][0]:.3f}", f"{difference:+.3f}", verdict))
    if not rows:
        fail(f"no read-back tables in {args.readback}")

    print(f"{'mode':5} {'corner':7} {'port':15} {'check':5} {'model':>8} {'flat':>9} {'diff':>7}  verdict")
    for row in rows:
        print(f"{row[0]:5} {row[1]:7} {row[2]:15} {row[3]:5} {row[4]:>8} {row[5]:>9} {row[6]:>7}  {row[7]}")
    if failures:
        fail(f"{failures} port figures differ from the flat timing by more than {args.tolerance} ns")
    print(f"pass  {len(rows)} port figures compared with flat timing on sign-off's parasitics")


if __name__ == "__main__":
    main()
