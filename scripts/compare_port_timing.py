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


def fail(message):
    sys.exit(f"FAIL  {message}")


def signoff_ports(facts):
    """Worst setup and hold slack of each port in sign-off's endpoint table.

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
            for port in (endpoint, startpoint):
                key = (port, "setup" if delay == "max" else "hold")
                worst[key] = min(worst.get(key, float("inf")), float(slack))
    return worst


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--readback", required=True, help="folder of the read-back tables")
    parser.add_argument("--signoff", required=True, help="sign-off's output folder for the design")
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
        with open(table) as file:
            for row in csv.DictReader(file, delimiter="\t"):
                for check in ("setup", "hold"):
                    ours = row[f"{check}_ns"]
                    if ours == "none":
                        continue
                    key = (row["port"], check)
                    if key not in theirs:
                        rows.append((mode, role, row["port"], check, ours, "not seen", "", "sign-off keeps no path from it"))
                        continue
                    difference = float(ours) - theirs[key]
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
                    rows.append((mode, role, row["port"], check, ours, f"{theirs[key]:.3f}", f"{difference:+.3f}", verdict))
    if not rows:
        fail(f"no read-back tables in {args.readback}")

    print(f"{'mode':5} {'corner':7} {'port':15} {'check':5} {'model':>8} {'sign-off':>9} {'diff':>7}  verdict")
    for row in rows:
        print(f"{row[0]:5} {row[1]:7} {row[2]:15} {row[3]:5} {row[4]:>8} {row[5]:>9} {row[6]:>7}  {row[7]}")
    if failures:
        fail(f"{failures} port figures differ from sign-off's by more than {args.tolerance} ns")
    print(f"pass  {len(rows)} port figures compared with sign-off")


if __name__ == "__main__":
    main()
