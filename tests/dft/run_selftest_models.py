#!/usr/bin/env python3

import argparse
import os
import shlex
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
CASE = os.path.join(ROOT, "tests", "cases", "dft")
BENCH = os.path.join(ROOT, "tests", "dft", "selftest_tb.sv")
TOP = "selftest_tb"


def fail(message):
    print("DFT MODELS FAIL: %s" % message)
    sys.exit(1)


def items(path):
    with open(path) as handle:
        return [line.split() for line in handle if line.strip() and not line.startswith("#")]


# The patterns and chain of the hand-made case as an include for the testbench
def write_include(path):
    flops = [words[2] for words in items(os.path.join(CASE, "chains.txt")) if words[0] == "0"]
    names = []
    loads = []
    inputs = []
    for words in items(os.path.join(CASE, "patterns.txt")):
        if words[0] == "inputs":
            names = words[1:]
        elif words[0] == "chain":
            loads.append(words[2])
        elif words[0] == "pi":
            inputs.append(words[1])
    if not names or not loads or len(loads) != len(inputs):
        fail("cannot read the hand-made patterns")
    lines = [
        "localparam int PATTERNS = %d;" % len(loads),
        "localparam int LENGTH = %d;" % len(flops),
        "bit [0:LENGTH-1] chain_bits [PATTERNS] = '{%s};" % ", ".join("%d'b%s" % (len(bits), bits) for bits in loads),
        "bit [0:%d] input_bits [PATTERNS] = '{%s};" % (len(names) - 1,
                                                      ", ".join("%d'b%s" % (len(bits), bits) for bits in inputs)),
        "`define CHAIN_STATE {%s}" % ", ".join("dut.%s.Q" % flop for flop in flops),
        "task automatic apply_inputs(int k);",
    ]
    lines += ["  %s = input_bits[k][%d];" % (name, index) for index, name in enumerate(names)]
    lines.append("endtask")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Runs the hand-made scan case with the kit's cell models.")
    parser.add_argument("--command", required=True, help="simulator command with {files} and {top}")
    parser.add_argument("--out", required=True)
    parser.add_argument("--expected", default=os.path.join(CASE, "expected.txt"), help="hand results")
    options = parser.parse_args()
    kit = os.environ.get("PDK_ROOT")
    if not kit:
        fail("PDK_ROOT is not set, so the cell models cannot be found")
    os.makedirs(options.out, exist_ok=True)
    models = os.path.join(kit, "ihp-sg13g2", "libs.ref", "sg13g2_stdcell", "verilog")
    write_include(os.path.join(options.out, "patterns.svh"))
    files = os.path.join(options.out, "files.f")
    with open(files, "w") as handle:
        handle.write("+incdir+%s\n" % os.path.abspath(options.out))
        for path in [os.path.join(models, "sg13g2_udp.v"), os.path.join(models, "sg13g2_stdcell.v"),
                     os.path.join(CASE, "selftest.v"), BENCH]:
            handle.write(path + "\n")
    command = shlex.split(options.command.format(files=files, top=TOP))
    log = os.path.join(options.out, "models.log")
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=600)
    with open(log) as handle:
        printed = [line.strip() for line in handle
                   if line.split()[:1] and line.split()[0] in ("pattern", "chain", "po", "end")]
    if result.returncode != 0:
        fail("the simulator exited with %d (log %s)" % (result.returncode, log))
    by_hand = [" ".join(words) for words in items(options.expected)]
    if printed != by_hand:
        for number in range(max(len(printed), len(by_hand))):
            want = by_hand[number] if number < len(by_hand) else "(nothing)"
            got = printed[number] if number < len(printed) else "(nothing)"
            if want != got:
                print("mismatch: line %d by hand '%s', kit models '%s'" % (number + 1, want, got))
        fail("the kit's cell models differ from the hand results")
    print("kit models: %d lines agree with the hand results" % len(by_hand))
    print("DFT MODELS PASS")


if __name__ == "__main__":
    main()
