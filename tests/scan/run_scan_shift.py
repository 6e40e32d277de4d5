#!/usr/bin/env python3

import argparse
import os
import re
import shlex
import signal
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
TOP = "scan_shift_tb"
BENCH = os.path.join(ROOT, "tests", "scan", "scan_shift_tb.sv")
MACROS = ["512x64", "512x32", "256x64"]
CHAIN_RESULT = re.compile(r"^SCAN CHAIN (\d+) (PASS|FAIL) length (\d+) one (\d+) zero (\d+) shifts (\d+) "
                          r"wrong (\d+) early (\d+) misplaced (\d+)$")
POSITION = re.compile(r"^chain (\d+): flop at position (\d+) ")


def fail(message):
    print("SCAN FAIL: %s" % message)
    sys.exit(1)


def kit_models():
    kit = os.environ.get("PDK_ROOT")
    if not kit:
        fail("PDK_ROOT is not set, so the cell models cannot be found")
    refs = os.path.join(kit, "ihp-sg13g2", "libs.ref")
    models = [
        os.path.join(refs, "sg13g2_stdcell", "verilog", "sg13g2_udp.v"),
        os.path.join(refs, "sg13g2_stdcell", "verilog", "sg13g2_stdcell.v"),
        os.path.join(refs, "sg13g2_io", "verilog", "sg13g2_io.v"),
        os.path.join(refs, "sg13g2_sram", "verilog", "RM_IHPSG13_1P_core_behavioral_bm_bist.v"),
    ]
    models += [os.path.join(refs, "sg13g2_sram", "verilog", "RM_IHPSG13_1P_%s_c2_bm_bist.v" % size)
               for size in MACROS]
    return models


# CHAIN ORDER
# Lines are "CHAIN CLOCK FLOP" for each flop from scan_in on, and "lockup LATCH FROM -> TO" where a
# chain changes clock.
def read_chains(path):
    chains = {}
    lockups = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "lockup" and len(words) == 5 and words[3] == "->":
                lockups.append(words[1])
            elif len(words) == 3 and words[0].isdigit():
                chains.setdefault(int(words[0]), []).append(words[2])
            else:
                fail("%s:%d cannot be read: %s" % (path, number, line.strip()))
    if not chains or sorted(chains) != list(range(len(chains))):
        fail("%s does not number its chains from 0 without gaps: %s" % (path, sorted(chains)))
    names = [name for flops in chains.values() for name in flops]
    if len(set(names)) != len(names):
        fail("%s lists a flop twice" % path)
    return [chains[index] for index in range(len(chains))], lockups


def write_include(chains, path):
    lengths = [len(flops) for flops in chains]
    lines = [
        "localparam int CHAINS = %d;" % len(chains),
        "localparam int LONGEST = %d;" % max(lengths),
        "localparam int CHAIN_LENGTH [CHAINS] = '{%s};" % ", ".join(str(length) for length in lengths),
        "wire [LONGEST:1] flop_q [CHAINS];",
    ]
    for index, flops in enumerate(chains):
        for position, name in enumerate(flops, 1):
            lines.append("assign flop_q[%d][%d] = dut.\\%s .Q;" % (index, position, name))
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# SCAN CELLS
# A scan flop of the netlist that no chain lists would never be shifted, and the run would not
# notice it. A missing lockup latch does not show in a run without delays either. Spare flops
# (spare_*) stand outside the chains, and each must take its clock, data, scan data and scan
# enable from a tie cell, or it would be a function flop left out under a spare's name.
SPARE_TIED_PINS = ("CLK", "D", "SCD", "SCE")


def spare_problems(text, spares):
    ties = set(re.findall(r"^\s*sg13g2_tie(?:lo|hi)\s+\S+\s*\(\.L_(?:LO|HI)\(\s*(\\\S+\s|[^\s()]+)\s*\)\s*\);",
                          text, re.M))
    ties = {net.strip() for net in ties}
    problems = []
    for name in sorted(spares):
        match = re.search(r"(?:\\%s\s|\b%s\b)\s*\(" % (re.escape(name), re.escape(name)), text)
        end = text.index(";", match.end())
        pins = dict((pin, net.strip()) for pin, net in
                    re.findall(r"\.(\w+)\(\s*(\\\S+\s|[^\s()]+)\s*\)", text[match.end():end]))
        loose = [pin for pin in SPARE_TIED_PINS if pins.get(pin) not in ties]
        if loose:
            problems.append("spare flop %s takes %s from no tie cell" % (name, ", ".join(loose)))
    return problems


def compare_cells(netlist, chains, lockups):
    flops = set()
    latches = set()
    with open(netlist) as handle:
        text = handle.read()
    for line in text.splitlines():
        match = re.match(r"\s*sg13g2_(sdf|dllrq)\w*\s+(\\\S+|\S+)\s*\(", line)
        if match:
            (flops if match.group(1) == "sdf" else latches).add(match.group(2).lstrip("\\"))
    listed = {name for chain in chains for name in chain}
    spares = {name for name in flops - listed if name.startswith("spare_")}
    flops -= spares
    problems = spare_problems(text, spares)
    problems += ["spare flop %s is in a chain" % name for name in sorted(listed) if name.startswith("spare_")]
    for count, text, examples in [
            (len(flops - listed), "scan flops of the netlist are in no chain", flops - listed),
            (len(listed - flops), "listed flops are not scan flops of the netlist", listed - flops),
            (len(set(lockups) - latches), "lockup latches are not in the netlist", set(lockups) - latches)]:
        if count:
            problems.append("%d %s, such as %s" % (count, text, ", ".join(sorted(examples)[:3])))
    return problems


# BROKEN COPY
# The flop after the chosen one takes its scan data from the net that feeds the chosen one, so
# the chain skips a flop and comes out one shift short.
def instance_span(text, name):
    match = re.search(r"\\%s\s+\(" % re.escape(name), text)
    if not match:
        fail("flop %s is not in the netlist" % name)
    end = text.index(";", match.end())
    return match.start(), end


def scan_data_net(text, start, end, name):
    match = re.search(r"\.SCD\(\s*(\\\S+\s|[^\s()]+)\s*\)", text[start:end])
    if not match:
        fail("flop %s has no scan data connection" % name)
    return match


def break_chain(netlist, chains, chain, position, path):
    flops = chains[chain]
    if not 1 <= position < len(flops):
        fail("chain %d has no flop after position %d" % (chain, position))
    skipped, rewired = flops[position - 1], flops[position]
    with open(netlist) as handle:
        text = handle.read()
    start, end = instance_span(text, skipped)
    source = scan_data_net(text, start, end, skipped).group(1)
    start, end = instance_span(text, rewired)
    old = scan_data_net(text, start, end, rewired)
    text = text[:start + old.start(1)] + source + text[start + old.end(1):]
    with open(path, "w") as handle:
        handle.write(text)
    print("broken copy: %s now takes scan data from %s, so chain %d skips %s at position %d"
          % (rewired, source.strip(), chain, skipped, position))


# RESULTS
def judge(log, status, chains):
    with open(log) as handle:
        lines = handle.read().splitlines()
    results = {}
    for line in lines:
        match = CHAIN_RESULT.match(line)
        if match:
            results[int(match.group(1))] = match
            print(line)
        elif line.startswith("chain "):
            print(line)
            position = POSITION.match(line)
            if position:
                chain, index = int(position.group(1)), int(position.group(2))
                if chain < len(chains) and 1 <= index <= len(chains[chain]):
                    print("  that position holds %s" % chains[chain][index - 1])
        elif re.search(r"\b(error|fatal)\b", line, re.IGNORECASE):
            print(line)
    problems = []
    if status != 0:
        problems.append("the simulator exited with %d" % status)
    for index, flops in enumerate(chains):
        match = results.get(index)
        if not match:
            problems.append("no result for chain %d" % index)
            continue
        length, one, zero, shifts, wrong, early, misplaced = [int(word) for word in match.groups()[2:]]
        if match.group(2) != "PASS":
            problems.append("chain %d failed" % index)
        elif (length, one, zero) != (len(flops),) * 3 or wrong or early or misplaced:
            problems.append("chain %d passed with %s" % (index, match.group(0)))
    if sorted(results) != list(range(len(chains))):
        problems.append("results for chains %s, expected 0 to %d" % (sorted(results), len(chains) - 1))
    verdicts = [line for line in lines if line in ("SCAN PASS", "SCAN FAIL")]
    if verdicts != ["SCAN PASS"]:
        problems.append("the testbench ended with %s" % (verdicts or "no verdict"))
    return problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--command", required=True,
                        help="simulator command, with {files} for the file list and {top}")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="chain order written by scan stitching")
    parser.add_argument("--out", required=True)
    parser.add_argument("--break-chain", metavar="CHAIN:POSITION",
                        help="run on a copy in which the flop at POSITION (from 1) is skipped")
    parser.add_argument("--timeout", type=float, default=300.0, help="seconds")
    args = parser.parse_args()

    inputs = [args.netlist, args.chains, BENCH] + kit_models()
    missing = [path for path in inputs if not os.path.isfile(path)]
    if missing:
        fail("missing %s" % ", ".join(missing))

    chains, lockups = read_chains(args.chains)
    print("%s: %d chains of %s flops, %d lockup latches"
          % (args.chains, len(chains), ", ".join(str(len(flops)) for flops in chains), len(lockups)))
    problems = compare_cells(args.netlist, chains, lockups)
    if problems:
        fail("; ".join(problems))
    os.makedirs(args.out, exist_ok=True)

    netlist = os.path.abspath(args.netlist)
    if args.break_chain:
        match = re.fullmatch(r"(\d+):(\d+)", args.break_chain)
        if not match or int(match.group(1)) >= len(chains):
            fail("--break-chain takes CHAIN:POSITION, not %s" % args.break_chain)
        netlist = os.path.join(os.path.abspath(args.out), "broken.v")
        break_chain(args.netlist, chains, int(match.group(1)), int(match.group(2)), netlist)

    write_include(chains, os.path.join(args.out, "scan_chains.svh"))
    file_list = os.path.join(args.out, "files.f")
    with open(file_list, "w") as handle:
        handle.write("+incdir+%s\n" % os.path.abspath(args.out))
        handle.write("\n".join(kit_models() + [netlist, BENCH]) + "\n")

    command = [word.replace("{files}", file_list).replace("{top}", TOP)
               for word in shlex.split(args.command)]
    log = os.path.join(args.out, "scan_shift.log")
    print("+ " + " ".join(shlex.quote(word) for word in command), flush=True)
    began = time.monotonic()
    with open(log, "w") as handle:
        try:
            process = subprocess.Popen(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT,
                                       start_new_session=True)
        except OSError as error:
            fail("the simulator did not start: %s" % error)
        try:
            status = process.wait(timeout=args.timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            fail("the simulator ran past %.0f s (log %s)" % (args.timeout, log))
    seconds = time.monotonic() - began

    problems = judge(log, status, chains)
    for problem in problems:
        print("  " + problem)
    print("SCAN %s (%s, %.0f s, exit %d, log %s)"
          % ("FAIL" if problems else "PASS", netlist, seconds, status, log))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
