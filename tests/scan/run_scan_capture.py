#!/usr/bin/env python3

import argparse
import os
import random
import re
import shlex
import signal
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
sys.path.insert(0, HERE)
import run_scan_shift as shift_check  # noqa: E402

TOP = "scan_capture_tb"
BENCH = os.path.join(HERE, "scan_capture_tb.sv")

# Pins that the capture protocol holds itself, so no pattern drives them
HELD_INPUTS = {"clk", "codec_bclk", "link_bclk", "host_bclk", "spi_sck", "rst_n", "test_mode",
               "scan_en", "scan_in"}
BENCH_OUTPUTS = ["host_sdout", "host_mic_sdout", "spi_miso", "irq"] + ["scan_out[%d]" % bit
                                                                        for bit in range(4)]
SRAM_READ_REGISTER = re.compile(r"^u_core/u_\w+_ram\d*/rdata\[\d+\]")
REPORTED = 10


def fail(message):
    print("CAPTURE FAIL: %s" % message)
    sys.exit(1)


# PORTS
def read_ports(netlist):
    ports = {"input": [], "output": []}
    pattern = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;")
    with open(netlist) as handle:
        for line in handle:
            if re.match(r"^\s*(wire|sg13g2_|RM_)", line):
                break
            match = pattern.match(line)
            if not match:
                continue
            direction, high, low, name = match.groups()
            if direction == "inout":
                fail("the netlist has an inout port %s, which the capture protocol does not cover"
                     % name)
            if high is None:
                ports[direction].append((name, name))
            else:
                step = -1 if int(high) >= int(low) else 1
                for bit in range(int(high), int(low) + step, step):
                    ports[direction].append((name, "%s[%d]" % (name, bit)))
    if not ports["input"] or not ports["output"]:
        fail("no ports found at the top of %s" % netlist)
    return ports


# PATTERNS
def generate_patterns(chains, inputs, count, seed):
    generator = random.Random(seed)
    patterns = []
    for _ in range(count):
        fill = ["".join(generator.choice("01") for _ in flops) for flops in chains]
        patterns.append({"chains": fill, "pi": "".join(generator.choice("01") for _ in inputs)})
    return patterns


def write_patterns(path, inputs, patterns, seed):
    with open(path, "w") as handle:
        handle.write("# written by tests/scan/run_scan_capture.py, seed %d\n" % seed)
        handle.write("inputs %s\n" % " ".join(inputs))
        for index, pattern in enumerate(patterns):
            handle.write("pattern %d\n" % index)
            for chain, bits in enumerate(pattern["chains"]):
                handle.write("chain %d %s\n" % (chain, bits))
            handle.write("pi %s\nend\n" % pattern["pi"])


# RESULT FILES
# Expected, observed and probed states share one layout: a block from "pattern K" to "end" with a
# state line for each chain under the given words.
def read_states(path, words, lengths, with_outputs):
    if not os.path.isfile(path):
        fail("%s was not written" % path)
    blocks = []
    block = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            where = "%s:%d" % (path, number)
            if not fields or fields[0].startswith("#"):
                continue
            if fields[0] == "pattern" and len(fields) == 2 and block is None:
                if fields[1] != str(len(blocks)):
                    fail("%s: pattern %s out of order, expected %d" % (where, fields[1], len(blocks)))
                block = {word: {} for word in words}
                block["po"] = None
            elif block is not None and fields[0] in words and len(fields) == 3:
                chain = int(fields[1]) if fields[1].isdigit() else -1
                state = fields[2].upper()
                if not 0 <= chain < len(lengths) or chain in block[fields[0]]:
                    fail("%s: unexpected chain %s" % (where, fields[1]))
                if len(state) != lengths[chain] or set(state) - set("01XZ"):
                    fail("%s: chain %d has %d characters (expected %d of 0, 1 or X)"
                         % (where, chain, len(state), lengths[chain]))
                block[fields[0]][chain] = state.replace("Z", "X")
            elif block is not None and fields[0] == "po" and with_outputs and block["po"] is None:
                values = {}
                for item in fields[1:]:
                    name, _, value = item.partition("=")
                    if value.upper() not in ("0", "1", "X", "Z"):
                        fail("%s: cannot read output value %s" % (where, item))
                    values[name.lstrip("\\")] = value.upper().replace("Z", "X")
                block["po"] = values
            elif block is not None and fields == ["end"]:
                for word in words:
                    if sorted(block[word]) != list(range(len(lengths))):
                        fail("%s: pattern %d has %s lines for chains %s"
                             % (where, len(blocks), word, sorted(block[word])))
                if with_outputs and block["po"] is None:
                    fail("%s: pattern %d has no po line" % (where, len(blocks)))
                blocks.append(block)
                block = None
            else:
                fail("%s cannot be read: %s" % (where, line.strip()))
    if block is not None:
        fail("%s ends inside pattern %d" % (path, len(blocks)))
    return blocks


# SELF-CHECK EXPECTATION
# With scan_en high in the capture cycle every flop takes its neighbour toward scan_in, and
# position 0 takes the bit that the testbench puts on scan_in in that cycle.
def shifted_expectation(patterns):
    blocks = []
    for index, pattern in enumerate(patterns):
        states = {}
        for chain, bits in enumerate(pattern["chains"]):
            states[chain] = str((index + chain) % 2) + bits[:-1]
        blocks.append({"chain": states, "po": None})
    return blocks


def flip_expected(blocks, target):
    match = re.fullmatch(r"(\d+):(\d+):(\d+)", target)
    if not match:
        fail("--flip takes PATTERN:CHAIN:POSITION, not %s" % target)
    pattern, chain, position = [int(word) for word in match.groups()]
    if pattern >= len(blocks) or chain not in blocks[pattern]["chain"] \
            or position >= len(blocks[pattern]["chain"][chain]):
        fail("--flip %s is outside the patterns" % target)
    state = blocks[pattern]["chain"][chain]
    if state[position] == "X":
        fail("--flip %s names a bit that the reference leaves unknown, so it cannot be flipped"
             % target)
    flipped = "1" if state[position] == "0" else "0"
    blocks[pattern]["chain"][chain] = state[:position] + flipped + state[position + 1:]
    return pattern, chain, position, state[position], flipped


# REFERENCE
def run_reference(program, netlist, chains, patterns, expected, timeout):
    command = [program, "capture", "--netlist", netlist, "--chains", chains, "--patterns", patterns,
               "--out", expected]
    log = expected + ".log"
    print("+ " + " ".join(shlex.quote(word) for word in command), flush=True)
    status, seconds, memory = run_logged(command, log, timeout)
    if status != 0:
        with open(log) as handle:
            tail = handle.read().splitlines()[-5:]
        for line in tail:
            print("  " + line)
        fail("the reference exited with %d (log %s)" % (status, log))
    print("reference: %.0f s, %.0f MB (log %s)" % (seconds, memory, log))


def run_logged(command, log, timeout, cwd=None):
    began = time.monotonic()
    with open(log, "w") as handle:
        try:
            process = subprocess.Popen(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT,
                                       start_new_session=True)
        except OSError as error:
            fail("%s did not start: %s" % (command[0], error))
        deadline = began + timeout
        while True:
            pid, status, usage = os.wait4(process.pid, os.WNOHANG)
            if pid:
                break
            if time.monotonic() > deadline:
                os.killpg(process.pid, signal.SIGKILL)
                process.wait()
                fail("%s ran past %.0f s (log %s)" % (command[0], timeout, log))
            time.sleep(0.5)
    return os.waitstatus_to_exitcode(status), time.monotonic() - began, usage.ru_maxrss / 1024.0


# TESTBENCH FILES
def write_bench_files(out, chains, inputs, patterns, shift_capture):
    longest = max(len(flops) for flops in chains)
    shift_check.write_include(chains, os.path.join(out, "scan_chains.svh"))
    lines = [
        "localparam int PATTERNS = %d;" % len(patterns),
        "localparam int INPUTS = %d;" % len(inputs),
        "localparam bit SHIFT_CAPTURE = 1'b%d;" % shift_capture,
        "logic [INPUTS-1:0] pattern_inputs;",
    ]
    lines += ["assign %s = pattern_inputs[%d];" % (name, index) for index, name in enumerate(inputs)]
    with open(os.path.join(out, "capture_setup.svh"), "w") as handle:
        handle.write("\n".join(lines) + "\n")

    # Memory words are written with their highest bit first, so each string is reversed
    with open(os.path.join(out, "load.mem"), "w") as handle:
        for pattern in patterns:
            for bits in pattern["chains"]:
                handle.write(bits[::-1].rjust(longest, "0") + "\n")
    with open(os.path.join(out, "inputs.mem"), "w") as handle:
        for pattern in patterns:
            handle.write(pattern["pi"][::-1] + "\n")


# COMPARISON
class Tally:
    def __init__(self, title):
        self.title = title
        self.count = 0
        self.examples = []

    def add(self, text):
        self.count += 1
        if len(self.examples) < REPORTED:
            self.examples.append(text)

    def show(self):
        print("%s: %d" % (self.title, self.count))
        for text in self.examples:
            print("  " + text)


def compare(patterns, expected, observed, probed, chains, check_outputs, out):
    loaded = Tally("bits loaded wrong (flop state before capture against the pattern)")
    unloaded = Tally("bits unloaded wrong (scan_out against the flop state after capture)")
    wrong = Tally("bits captured wrong (against the expected state)")
    outputs = Tally("outputs wrong before capture (against the expected value)")
    unknown_outputs = Tally("outputs unknown before capture")
    compared = 0
    changed = 0
    masked = {}
    masked_unknown = 0
    compared_outputs = 0
    masked_outputs = 0

    for index, pattern in enumerate(patterns):
        for chain, flops in enumerate(chains):
            before = probed[index]["loaded"][chain]
            after = probed[index]["captured"][chain]
            seen = observed[index]["chain"][chain]
            wanted = expected[index]["chain"][chain]
            for position, name in enumerate(flops):
                where = "pattern %d chain %d position %d %s" % (index, chain, position, name)
                if before[position] != pattern["chains"][chain][position]:
                    loaded.add("%s: %s, loaded %s" % (where, before[position],
                                                       pattern["chains"][chain][position]))
                if seen[position] != after[position]:
                    unloaded.add("%s: unloaded %s, held %s" % (where, seen[position], after[position]))
                if wanted[position] == "X":
                    masked[name] = masked.get(name, 0) + 1
                    masked_unknown += seen[position] == "X"
                    continue
                compared += 1
                changed += wanted[position] != pattern["chains"][chain][position]
                if seen[position] != wanted[position]:
                    wrong.add("%s: %s, expected %s" % (where, seen[position], wanted[position]))

        values = observed[index]["po"]
        for name in BENCH_OUTPUTS:
            if values.get(name) not in ("0", "1"):
                unknown_outputs.add("pattern %d %s=%s" % (index, name, values.get(name)))
        if check_outputs:
            reference = expected[index]["po"]
            for name, value in sorted(reference.items()):
                if name not in values:
                    fail("the reference gives output %s, which the testbench does not sample" % name)
                if value == "X":
                    masked_outputs += 1
                    continue
                compared_outputs += 1
                if values[name] != value:
                    outputs.add("pattern %d %s=%s, expected %s" % (index, name, values[name], value))
            missing = set(BENCH_OUTPUTS) - set(reference)
            if missing:
                fail("the reference gives no value for %s in pattern %d"
                     % (", ".join(sorted(missing)), index))

    # MASKED FLOPS
    groups = {}
    for name, count in masked.items():
        group = re.sub(r"\[\d+\]\$.*$", "", name)
        flops, bits = groups.get(group, (0, 0))
        groups[group] = (flops + 1, bits + count)
    with open(os.path.join(out, "masked.txt"), "w") as handle:
        handle.write("# flop, patterns in which the expected state is unknown\n")
        for name in sorted(masked):
            handle.write("%s %d\n" % (name, masked[name]))
    others = sorted(name for name in masked if not SRAM_READ_REGISTER.match(name))

    total = sum(len(flops) for flops in chains) * len(patterns)
    print("bits compared: %d of %d (%d of them changed by the capture), masked as unknown: %d (%d flops)"
          % (compared, total, changed, sum(masked.values()), len(masked)))
    if masked:
        print("  of the masked bits, %d were unknown in the simulator too" % masked_unknown)
    for group in sorted(groups):
        print("  masked %-40s %4d flops, %6d bits" % (group, groups[group][0], groups[group][1]))
    if others:
        print("  masked flops that are not SRAM read registers: %d, such as %s"
              % (len(others), ", ".join(others[:5])))
    if check_outputs:
        print("outputs compared: %d, masked as unknown: %d" % (compared_outputs, masked_outputs))
    problems = []
    for tally in (loaded, unloaded, wrong, outputs, unknown_outputs):
        tally.show()
        if tally.count:
            problems.append(tally.title.split(" (")[0])
    if compared == 0:
        problems.append("no bit was compared")
    return problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--command", required=True,
                        help="simulator command, with {files} for the file list and {top}")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="chain order written by scan stitching")
    parser.add_argument("--out", required=True)
    parser.add_argument("--reference", help="netlist simulator that writes the expected states")
    parser.add_argument("--shift-capture", action="store_true",
                        help="hold scan_en high in the capture cycle and expect the load shifted by one")
    parser.add_argument("--patterns", type=int, default=64)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--flip", metavar="PATTERN:CHAIN:POSITION",
                        help="flip one expected bit, which the comparison must then report")
    parser.add_argument("--timeout", type=float, default=1800.0, help="seconds for each program")
    args = parser.parse_args()

    if bool(args.reference) == args.shift_capture:
        fail("give either --reference or --shift-capture")
    if args.patterns < 1:
        fail("--patterns must be at least 1")
    inputs = [args.netlist, args.chains, BENCH] + shift_check.kit_models()
    if args.reference:
        inputs.append(args.reference)
    missing = [path for path in inputs if not os.path.isfile(path)]
    if missing:
        fail("missing %s" % ", ".join(missing))
    if args.reference and not os.access(args.reference, os.X_OK):
        fail("the reference %s cannot be run" % args.reference)

    chains, lockups = shift_check.read_chains(args.chains)
    lengths = [len(flops) for flops in chains]
    print("%s: %d chains of %s flops, %d lockup latches"
          % (args.chains, len(chains), ", ".join(str(length) for length in lengths), len(lockups)))
    problems = shift_check.compare_cells(args.netlist, chains, lockups)
    if problems:
        fail("; ".join(problems))
    ports = read_ports(args.netlist)
    pattern_inputs = [full for name, full in ports["input"] if name not in HELD_INPUTS]
    netlist_outputs = sorted(full for _, full in ports["output"])
    if netlist_outputs != sorted(BENCH_OUTPUTS):
        fail("the netlist's outputs %s differ from the testbench's" % " ".join(netlist_outputs))
    out = os.path.abspath(args.out)
    os.makedirs(out, exist_ok=True)

    patterns = generate_patterns(chains, pattern_inputs, args.patterns, args.seed)
    pattern_file = os.path.join(out, "patterns.txt")
    write_patterns(pattern_file, pattern_inputs, patterns, args.seed)
    print("%s: %d patterns, seed %d, inputs %s"
          % (pattern_file, len(patterns), args.seed, " ".join(pattern_inputs)))

    # EXPECTED STATES
    if args.reference:
        expected_file = os.path.join(out, "expected.txt")
        run_reference(os.path.abspath(args.reference), os.path.abspath(args.netlist),
                      os.path.abspath(args.chains), pattern_file, expected_file, args.timeout)
        expected = read_states(expected_file, ["chain"], lengths, True)
        if len(expected) != len(patterns):
            fail("%s holds %d patterns, expected %d" % (expected_file, len(expected), len(patterns)))
    else:
        expected = shifted_expectation(patterns)
    if args.flip:
        pattern, chain, position, old, new = flip_expected(expected, args.flip)
        print("flipped expected bit: pattern %d chain %d position %d %s, %s to %s"
              % (pattern, chain, position, chains[chain][position], old, new))

    # SIMULATION
    write_bench_files(out, chains, pattern_inputs, patterns, int(args.shift_capture))
    file_list = os.path.join(out, "files.f")
    with open(file_list, "w") as handle:
        handle.write("+incdir+%s\n" % out)
        handle.write("\n".join(shift_check.kit_models() + [os.path.abspath(args.netlist), BENCH]) + "\n")
    command = [word.replace("{files}", file_list).replace("{top}", TOP)
               for word in shlex.split(args.command)]
    log = os.path.join(out, "scan_capture.log")
    print("+ " + " ".join(shlex.quote(word) for word in command), flush=True)
    status, seconds, memory = run_logged(command, log, args.timeout, cwd=out)
    with open(log) as handle:
        lines = handle.read().splitlines()
    for line in lines:
        if line.startswith("CAPTURE RUN") or re.search(r"\b(error|fatal)\b", line, re.IGNORECASE):
            print(line)
    if status != 0:
        fail("the simulator exited with %d (log %s)" % (status, log))
    if not any(line.startswith("CAPTURE RUN DONE") for line in lines):
        fail("the testbench did not finish (log %s)" % log)

    # RESULTS
    observed = read_states(os.path.join(out, "observed.txt"), ["chain"], lengths, True)
    probed = read_states(os.path.join(out, "probed.txt"), ["loaded", "captured"], lengths, False)
    if len(observed) != len(patterns) or len(probed) != len(patterns):
        fail("the testbench wrote %d unloads and %d probes for %d patterns"
             % (len(observed), len(probed), len(patterns)))
    problems = compare(patterns, expected, observed, probed, chains, bool(args.reference), out)
    for problem in problems:
        print("  " + problem)
    print("CAPTURE %s (%s, %d patterns, %s, simulator %.0f s, %.0f MB, log %s)"
          % ("FAIL" if problems else "PASS", args.netlist, len(patterns),
             "reference" if args.reference else "scan_en held high", seconds, memory, log))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
