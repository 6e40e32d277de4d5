#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
BUILD = os.path.join(ROOT, "build", "datapath", "unit")
SRAM = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref", "sg13g2_sram", "verilog")
CASES = ("basic", "multitap", "zero", "freeze", "busy_mu_front", "busy_mu_rear", "busy_delta")
SKIP = re.compile(r"^(comber_afc|pad_.*)\.sv$")

# Behaviour of the four library cells that the wrappers instantiate.
CELLS = """
module sg13g2_slgcp_1 (output GCLK, input GATE, input CLK, input SCE);
  reg enable_latch;
  always @(CLK or GATE or SCE) if (!CLK) enable_latch = GATE | SCE;
  assign GCLK = CLK & enable_latch;
endmodule
module sg13g2_mux2_2 (output X, input A0, input A1, input S);
  assign X = S ? A1 : A0;
endmodule
module sg13g2_mux2_1 (output X, input A0, input A1, input S);
  assign X = S ? A1 : A0;
endmodule
module sg13g2_sdfbbp_1 (output reg Q, output Q_N, input CLK, input D, input RESET_B, input SCD, input SCE,
                        input SET_B);
  always @(posedge CLK or negedge RESET_B or negedge SET_B)
    if (!RESET_B) Q <= 1'b0; else if (!SET_B) Q <= 1'b1; else Q <= SCE ? SCD : D;
  assign Q_N = ~Q;
endmodule
"""


def build(threads):
    os.makedirs(BUILD, exist_ok=True)
    cells = os.path.join(BUILD, "cells.v")
    with open(cells, "w") as out:
        out.write(CELLS)
    rtl = os.path.join(ROOT, "rtl")
    sources = [os.path.join(rtl, "comber_pkg.sv")]
    sources += sorted(os.path.join(rtl, name) for name in os.listdir(rtl)
                      if name.endswith(".sv") and name != "comber_pkg.sv" and not SKIP.match(name))
    sources += [os.path.join(SRAM, name) for name in (
        "RM_IHPSG13_1P_core_behavioral_bm_bist.v", "RM_IHPSG13_1P_512x64_c2_bm_bist.v",
        "RM_IHPSG13_1P_512x32_c2_bm_bist.v", "RM_IHPSG13_1P_256x64_c2_bm_bist.v")]
    sources += [cells, os.path.join(ROOT, "tests", "unit", "datapath_tb.sv")]
    command = ["verilator", "--binary", "--timing", "-j", str(threads), "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-DFUNCTIONAL", "--top-module", "datapath_tb", "-Mdir", os.path.join(BUILD, "obj"),
               "-o", "datapath_tb"] + sources
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    if result.returncode != 0:
        sys.stdout.write(result.stdout + result.stderr)
        raise SystemExit("testbench build failed")
    return os.path.join(BUILD, "obj", "datapath_tb")


def run(binary, case, extra=()):
    result = subprocess.run([binary, "+case=" + os.path.join("tests", "cases", case)] + list(extra),
                            cwd=ROOT, capture_output=True, text=True, timeout=1200)
    output = result.stdout + result.stderr
    passed = result.returncode == 0 and "match the model" in output
    return passed, output


def main():
    parser = argparse.ArgumentParser(description="Builds the processing-core testbench with Verilator, runs every "
                                                 "case, one of them at the nominal bit rate, and checks that a "
                                                 "corrupted expectation and a too early host frame fail.")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--case", action="append", choices=CASES,
                        help="run only this case, at four times the bit rate, without the nominal run and the "
                             "checks of the harness itself")
    options = parser.parse_args()
    binary = build(options.threads)

    passed = failed = 0
    runs = [(case, "four times") for case in options.case or CASES]
    if not options.case:
        runs.append(("basic", "nominal"))
    for case, rate in runs:
        ok, output = run(binary, case, ["+nominal"] if rate == "nominal" else [])
        for line in output.splitlines():
            if any(word in line for word in ("latency", "match", "got", "update ends", "published", "carries",
                                             "written", "differ")):
                print("  " + line)
        print(("PASS " if ok else "FAIL ") + case + " at the " + rate + " bit rate")
        passed += ok
        failed += not ok

    if options.case:
        print("%d passed, %d failed" % (passed, failed))
        return 1 if failed else 0

    # The check itself must see a wrong expectation.
    ok, output = run(binary, "basic", ["+corrupt=20"])
    if ok:
        print("FAIL corrupted expectation was not detected")
        failed += 1
    else:
        print("PASS corrupted expectation detected: " + next(
            (line for line in output.splitlines() if "got" in line), "mismatch reported").strip())
        passed += 1

    # The latency check must see a host frame that comes too early for the block.
    ok, output = run(binary, "basic", ["+latency=700"])
    if ok:
        print("FAIL host frames 700 cycles after the capture were accepted")
        failed += 1
    else:
        print("PASS host frames 700 cycles after the capture rejected: " + next(
            (line for line in output.splitlines() if "carries" in line), "mismatch reported").strip())
        passed += 1

    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
