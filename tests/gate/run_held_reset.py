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
TOP = "held_reset_tb"
SCOPE = "held_reset_tb.dut"
BENCH = [os.path.join(ROOT, "tests", "gate", name)
         for name in ("held_reset_tb.sv", "sram_pin_watch.sv", "bank_gate_watch.sv")]
MACROS = ["512x64", "512x32", "256x64"]
MACRO_INSTANCE = re.compile(r"^\s*RM_IHPSG13_1P_\w+\s+(\\\S+|\S+)\s*\(", re.MULTILINE)
WATCH_RESULT = re.compile(r"^SRAM PINS (\S+(?: \S+)*?) (PASS|FAIL) clock_edges (\d+) enable_faults (\d+)$")
GATE_INSTANCE = re.compile(r"^\s*sg13g2_slgcp_1\s+(\\\S+|\S+)\s*\(", re.MULTILINE)
BANK_PREFIXES = ("u_core/u_regs/", "u_core/u_inbuf/")
GATE_RESULT = re.compile(r"^BANK GATE (.+?) (PASS|FAIL) clock_edges (\d+)$")
GATE_WATCHER = ".u_gate_watch"
WINDOW = re.compile(r"^HELD RESET checked ([0-9.]+) to ([0-9.]+) ns, (\d+) clk cycles, "
                    r"frames codec (\d+) link (\d+) host (\d+)$")
ACTIVITY_WINDOW = re.compile(r"^HELD RESET activity ([0-9.]+) to ([0-9.]+) ns$")
WATCHERS = re.compile(r"^HELD RESET watchers (\d+)$")
GATE_WATCHERS = re.compile(r"^HELD RESET gate watchers (\d+)$")
ACTIVITY_FROM_PS = 1000000


def fail(message):
    print("HELD RESET FAIL: %s" % message)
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


# BROKEN COPY
# One input pin of one instance is tied high, for example the enable of the clock gate in front
# of a macro, which then takes the clock in every cycle, or a macro's chip enable.
def tie_pin(netlist, instance, pin, path):
    with open(netlist) as handle:
        text = handle.read()
    match = re.search(r"\\%s\s+\(" % re.escape(instance), text)
    if not match:
        fail("instance %s is not in the netlist" % instance)
    end = text.index(";", match.end())
    connection = re.search(r"\.%s\(\s*(\\\S+\s|[^\s()]+)\s*\)" % re.escape(pin), text[match.start():end])
    if not connection:
        fail("instance %s has no %s connection" % (instance, pin))
    start = match.start() + connection.start(1)
    stop = match.start() + connection.end(1)
    text = text[:start] + "1'b1" + text[stop:]
    with open(path, "w") as handle:
        handle.write(text)
    print("broken copy: %s/%s tied high instead of %s" % (instance, pin, connection.group(1).strip()))


# ACTIVITY FILE
def saif_window_ns(path):
    header = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\((TIMESCALE|DURATION)\s+([0-9.]+)\s*(\w*)\)", line)
            if match:
                header[match.group(1)] = (float(match.group(2)), match.group(3))
            if line.startswith("(INSTANCE"):
                break
    if "TIMESCALE" not in header or "DURATION" not in header:
        fail("%s has no TIMESCALE or DURATION" % path)
    scale, unit = header["TIMESCALE"]
    units = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}
    if unit not in units:
        fail("%s has a TIMESCALE unit of %r" % (path, unit))
    return header["DURATION"][0] * scale * units[unit]


# BANK GATES
# A result names its watcher by the simulator's %m, which may keep the escaped name's backslash
# and trailing space. Gate names are compared whole, since clockgate$_1 is a prefix of
# clockgate$_10.
def gate_name(path):
    prefix = SCOPE + "."
    if not path.startswith(prefix) or not path.endswith(GATE_WATCHER):
        return None
    name = path[len(prefix):-len(GATE_WATCHER)].strip()
    return name[1:] if name.startswith("\\") else name


def judge_gates(gate_lines, gate_watchers, gates):
    problems = []
    results = {}
    for line in gate_lines:
        match = GATE_RESULT.match(line)
        name = gate_name(match.group(1)) if match else None
        if name is None:
            problems.append("unparsed bank gate line: %s" % line)
            continue
        results.setdefault(name, []).append(match)
    if gate_watchers is None:
        problems.append("the testbench reported no gate watcher count")
    elif gate_watchers != len(gates):
        problems.append("%s gate watchers were bound, against %d bank gates in the netlist"
                        % (gate_watchers, len(gates)))
    passed = []
    failed = []
    unreported = []
    for gate in gates:
        found = results.get(gate, [])
        if len(found) != 1:
            unreported.append(gate)
            problems.append("%d results for bank gate %s" % (len(found), gate))
        elif found[0].group(2) != "PASS" or found[0].group(3) != "0":
            failed.append(gate)
            problems.append("bank gate %s passed %s clk edges" % (gate, found[0].group(3)))
        else:
            passed.append(gate)
    extra = sorted(set(results) - set(gates))
    for name in extra:
        problems.append("result for %s, which is not a bank gate of the netlist" % name)
    print("HELD RESET bank gates %d in the netlist, %d pass, %d fail, %d missing or repeated, %d extra"
          % (len(gates), len(passed), len(failed), len(unreported), len(extra)))
    return problems


# RESULTS
def judge(log, status, macros, gates, activity):
    with open(log) as handle:
        lines = handle.read().splitlines()
    problems = []
    window = None
    activity_window = None
    watchers = None
    gate_watchers = None
    results = {}
    gate_lines = []
    for line in lines:
        match = WATCH_RESULT.match(line)
        if match:
            results.setdefault(match.group(1), []).append(match)
            print(line)
            continue
        if line.startswith("BANK GATE "):
            gate_lines.append(line)
            print(line)
            continue
        if WINDOW.match(line):
            window = WINDOW.match(line)
            print(line)
        elif ACTIVITY_WINDOW.match(line):
            activity_window = ACTIVITY_WINDOW.match(line)
            print(line)
        elif WATCHERS.match(line):
            watchers = int(WATCHERS.match(line).group(1))
            print(line)
        elif GATE_WATCHERS.match(line):
            gate_watchers = int(GATE_WATCHERS.match(line).group(1))
            print(line)
        elif re.search(r"\b(error|fatal)\b", line, re.IGNORECASE):
            print(line)
    if status != 0:
        problems.append("the simulator exited with %d" % status)
    if window is None:
        problems.append("the testbench reported no window, so it did not reach its end")
    if watchers != len(macros):
        problems.append("%s pin watchers were bound, against %d macros in the netlist" % (watchers, len(macros)))
    for macro in macros:
        found = [match for path, matches in results.items() if macro in path for match in matches]
        if len(found) != 1:
            problems.append("%d results for macro %s" % (len(found), macro))
        elif found[0].group(2) != "PASS" or found[0].group(3) != "0" or found[0].group(4) != "0":
            problems.append("macro %s: %s" % (macro, found[0].group(0)))
    problems += judge_gates(gate_lines, gate_watchers, gates)
    if window:
        start, stop, cycles = float(window.group(1)), float(window.group(2)), int(window.group(3))
        frames = [int(window.group(index)) for index in (4, 5, 6)]
        if min(frames) < 2:
            problems.append("a port sent fewer than two frames: %s" % frames)
        if abs((stop - start) / cycles - 8.680) > 0.01:
            problems.append("%d clk cycles do not fill %.1f ns at 115.2 MHz" % (cycles, stop - start))
    if activity_window is None:
        problems.append("the testbench reported no activity window")
    elif float(activity_window.group(1)) * 1000 != ACTIVITY_FROM_PS:
        problems.append("the testbench counts activity from %s ns, the simulator from %d ps"
                        % (activity_window.group(1), ACTIVITY_FROM_PS))
    elif not os.path.isfile(activity):
        problems.append("the activity file %s was not written" % activity)
    else:
        expected = float(activity_window.group(2)) - float(activity_window.group(1))
        length = saif_window_ns(activity)
        print("activity %s covers %.1f ns" % (activity, length))
        if abs(length - expected) > 1.0:
            problems.append("the activity covers %.1f ns, not the window of %.1f ns" % (length, expected))
    return problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--command", required=True,
                        help="simulator command, with {files}, {top}, {activity}, {scope} and {start}")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--tie-high", metavar="INSTANCE:PIN",
                        help="run on a copy in which this input pin is tied high")
    parser.add_argument("--timeout", type=float, default=1800.0, help="seconds")
    args = parser.parse_args()

    inputs = [args.netlist] + BENCH + kit_models()
    missing = [path for path in inputs if not os.path.isfile(path)]
    if missing:
        fail("missing %s" % ", ".join(missing))
    with open(args.netlist) as handle:
        text = handle.read()
    macros = [name.lstrip("\\") for name in MACRO_INSTANCE.findall(text)]
    gates = [name.lstrip("\\") for name in GATE_INSTANCE.findall(text)]
    gates = sorted(name for name in gates if name.startswith(BANK_PREFIXES))
    print("%s: %d SRAM macros, %d bank gates of u_regs and u_inbuf"
          % (args.netlist, len(macros), len(gates)))
    if len(macros) != 8:
        fail("expected 8 SRAM macros in the netlist, found %d" % len(macros))
    if not gates:
        fail("no clock gate of u_regs or u_inbuf in the netlist")
    os.makedirs(args.out, exist_ok=True)

    netlist = os.path.abspath(args.netlist)
    if args.tie_high:
        instance, _, pin = args.tie_high.rpartition(":")
        if not instance or not pin:
            fail("--tie-high takes INSTANCE:PIN, not %s" % args.tie_high)
        netlist = os.path.join(os.path.abspath(args.out), "broken.v")
        tie_pin(args.netlist, instance, pin, netlist)

    file_list = os.path.join(args.out, "files.f")
    with open(file_list, "w") as handle:
        handle.write("\n".join(kit_models() + [netlist] + BENCH) + "\n")

    activity = os.path.join(os.path.abspath(args.out), "held_reset.saif")
    if os.path.exists(activity):
        os.remove(activity)
    fields = {"{files}": file_list, "{top}": TOP, "{activity}": activity, "{scope}": SCOPE,
              "{start}": str(ACTIVITY_FROM_PS)}
    command = []
    for word in shlex.split(args.command):
        for key, value in fields.items():
            word = word.replace(key, value)
        command.append(word)
    if not any(activity in word for word in command):
        fail("the simulator command does not write the activity file ({activity})")
    log = os.path.join(args.out, "held_reset.log")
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

    problems = judge(log, status, macros, gates, activity)
    for problem in problems:
        print("  " + problem)
    print("HELD RESET %s (%s, %.0f s, exit %d, log %s)"
          % ("FAIL" if problems else "PASS", netlist, seconds, status, log))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
