#!/usr/bin/env python3
# Runs the prediction-error unit test: the model's own check, vectors from it, then the simulator.

import argparse
import os
import shlex
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
TESTS = {
    "pem_div_tb": ["rtl/pem_div.sv", "tests/unit/pem_div_tb.sv"],
    "pem_tb": [
        "rtl/comber_pkg.sv",
        "rtl/pem_fifo.sv",
        "rtl/pem_mac.sv",
        "rtl/pem_div.sv",
        "rtl/pem.sv",
        "rtl/clock_gate.sv",
        "tests/unit/pem_cells.sv",
        "tests/unit/pem_tb.sv",
    ],
}


def run(command, **options):
    print("+ " + " ".join(shlex.quote(word) for word in command), flush=True)
    return subprocess.run(command, **options).returncode


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "pem", "unit"))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--reset-block", type=int, default=96,
                        help="reset the unit during the fit of this block; by default late, so "
                             "that the error rings wrap twice and the tone takes the error "
                             "power to its floor before it")
    parser.add_argument("--wrong", type=int, default=-1,
                        help="spoil one expected value of this block, to see the check fail")
    parser.add_argument("--command", default="",
                        help="simulator command with {files} (a file list), {top} and {plusargs}; "
                             "Verilator is used without it")
    args = parser.parse_args()

    whitening = [sys.executable, os.path.join(ROOT, "model", "pem.py")]
    if run(whitening) != 0:
        return 1

    vectors = os.path.join(args.build, "vectors")
    generate = [sys.executable, os.path.join(ROOT, "tests", "unit", "pem_gen.py"),
                "--out", vectors, "--seed", str(args.seed),
                "--reset-block", str(args.reset_block)]
    print("+ " + " ".join(generate), flush=True)
    blocks = subprocess.run(generate, check=True, capture_output=True, text=True).stdout.strip()

    plusargs = ["+vectors=" + vectors, "+blocks=" + blocks, "+seed=" + str(args.seed),
                "+wrong=" + str(args.wrong), "+reset_block=" + str(args.reset_block)]
    failures = 0
    for top, files in TESTS.items():
        sources = [os.path.join(ROOT, path) for path in files]
        if args.command:
            file_list = os.path.join(args.build, top + "_files.f")
            with open(file_list, "w") as handle:
                handle.write("\n".join(sources) + "\n")
            command = []
            for word in shlex.split(args.command):
                if word == "{plusargs}":
                    command += plusargs
                else:
                    command.append(word.replace("{files}", file_list).replace("{top}", top))
            status = run(command)
        else:
            objects = os.path.join(args.build, top)
            status = run(["verilator", "--binary", "--timing", "-j", "4", "--top-module", top,
                          "-Wno-fatal", "-Wno-lint", "-Wno-style", "--assert", "-Mdir", objects]
                         + sources, stdout=subprocess.DEVNULL)
            if status == 0:
                status = run([os.path.join(objects, "V" + top)] + plusargs)
        failures += status != 0
    print("%d passed, %d failed" % (len(TESTS) - failures, failures))
    return 1 if failures else 0

if __name__ == "__main__":
    sys.exit(main())
