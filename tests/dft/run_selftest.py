#!/usr/bin/env python3

import argparse
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
CASE = os.path.join(ROOT, "tests", "cases", "dft")
LISTED = re.compile(r"^(\S+) \(\S+\) (sa[01]) (DETECTED pattern (\d+)|SHIFT|UNDETECTED)")

# A copy of the netlist with u_and/B tied low, and the one capture line that changes by hand
PLANTED = (" sg13g2_and2_1 u_and (.A(a),\n    .B(b),",
           " sg13g2_tielo u_planted (.L_LO(stuck));\n sg13g2_and2_1 u_and (.A(a),\n    .B(stuck),")
PLANTED_CHANGE = {1: "chain 0 01"}

# The wrong hand result that --wrong-hand-result puts in place of the right one
WRONG_FAULT = "u_gate/GATE sa1"
WRONG_RESULT = "-"


def fail(message):
    print("DFT SELFTEST FAIL: %s" % message)
    sys.exit(1)


def items(path):
    with open(path) as handle:
        return [line.rstrip("\n") for line in handle if line.strip() and not line.startswith("#")]


def run(command, log):
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        with open(log) as handle:
            print(handle.read())
        fail("%s exited with %d" % (" ".join(command[:2]), result.returncode))


def main():
    parser = argparse.ArgumentParser(description="Runs the netlist simulator on the hand-made scan netlist.")
    parser.add_argument("--netsim", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--wrong-hand-result", action="store_true")
    options = parser.parse_args()
    os.makedirs(options.out, exist_ok=True)
    common = ["--netlist", os.path.join(CASE, "selftest.v"), "--chains", os.path.join(CASE, "chains.txt")]
    problems = []

    # CAPTURE
    expected_file = os.path.join(options.out, "expected.txt")
    run([options.netsim, "capture"] + common + ["--patterns", os.path.join(CASE, "patterns.txt"),
                                                "--out", expected_file], os.path.join(options.out, "capture.log"))
    by_hand = items(os.path.join(CASE, "expected.txt"))
    simulated = items(expected_file)
    for number in range(max(len(by_hand), len(simulated))):
        want = by_hand[number] if number < len(by_hand) else "(nothing)"
        got = simulated[number] if number < len(simulated) else "(nothing)"
        if want != got:
            problems.append("capture line %d: by hand '%s', simulated '%s'" % (number + 1, want, got))
    print("capture: %d lines compared with the hand results" % len(by_hand))

    # PLANTED FAULT
    with open(os.path.join(CASE, "selftest.v")) as handle:
        text = handle.read()
    if text.count(PLANTED[0]) != 1:
        fail("the planted fault's cell is not in the netlist once")
    planted = os.path.join(options.out, "planted.v")
    with open(planted, "w") as handle:
        handle.write(text.replace(PLANTED[0], PLANTED[1]).replace(" wire q1;", " wire q1;\n wire stuck;"))
    planted_file = os.path.join(options.out, "planted_expected.txt")
    run([options.netsim, "capture", "--netlist", planted, "--chains", os.path.join(CASE, "chains.txt"),
         "--patterns", os.path.join(CASE, "patterns.txt"), "--out", planted_file],
        os.path.join(options.out, "planted.log"))
    changed = {}
    for number, (good, bad) in enumerate(zip(by_hand, items(planted_file))):
        if good != bad:
            changed[number] = bad
    if changed != PLANTED_CHANGE:
        problems.append("planted u_and/B stuck at 0: by hand %s, simulated %s" % (PLANTED_CHANGE, changed))
    print("planted fault: u_and/B stuck at 0 changes %d capture line" % len(changed))

    # FAULTS
    report = os.path.join(options.out, "faults.rpt")
    fault_list = os.path.join(options.out, "faults.txt")
    run([options.netsim, "faults"] + common + ["--pattern-file", os.path.join(CASE, "patterns.txt"),
                                               "--verify", "1000", "--out", report, "--report-faults", fault_list],
        os.path.join(options.out, "faults.log"))
    figures = {}
    for line in items(report):
        words = line.split()
        if len(words) == 2:
            figures[words[0]] = words[1]
    results = {}
    for line in items(fault_list):
        match = LISTED.match(line)
        if not match:
            fail("cannot read %s: %s" % (fault_list, line))
        results["%s %s" % (match.group(1), match.group(2))] = match.group(4) or "-"

    hand = {}
    for line in items(os.path.join(CASE, "faults.txt")):
        words = line.split()
        if len(words) == 2:
            hand[words[0]] = words[1]
        elif len(words) == 3:
            hand["%s %s" % (words[0], words[1])] = words[2]
        else:
            fail("cannot read the hand results: %s" % line)
    if options.wrong_hand_result:
        print("wrong hand result: %s given as '%s' instead of '%s'" % (WRONG_FAULT, WRONG_RESULT, hand[WRONG_FAULT]))
        hand[WRONG_FAULT] = WRONG_RESULT
    for name, want in hand.items():
        got = figures.get(name) if " " not in name else results.get(name)
        if got is None:
            problems.append("%s: not in the simulator's results" % name)
        elif got != want:
            problems.append("%s: by hand %s, simulated %s" % (name, want, got))
    print("faults: %d hand results compared, coverage %s of %s faults after collapsing" %
          (len(hand), figures.get("coverage"), figures.get("collapsed")))

    for problem in problems:
        print("mismatch: " + problem)
    if problems:
        fail("%d of the hand results differ" % len(problems))
    print("DFT SELFTEST PASS")


if __name__ == "__main__":
    main()
