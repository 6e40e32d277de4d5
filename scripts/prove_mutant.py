#!/usr/bin/env python3
import argparse
import json
import pathlib
import re
import subprocess
import sys

parser = argparse.ArgumentParser(
    description="Prove a mutant of the RTL equal to the design with Yosys and ABC's property-directed "
    "reachability, from a start of zeros, with every clock edge and reset free. Exit 0 proved, 1 a "
    "difference found, 2 no answer.")
parser.add_argument("mutant")
parser.add_argument("top")
parser.add_argument("--top2", help="top module of the mutated copy, if it has its own name")
parser.add_argument("--hold", action="append", default=[], help="input held at 0")
parser.add_argument("--tie", action="append", default=[], metavar="INPUT=OTHER",
                    help="input driven by another input, such as a bit clock by the core clock")
parser.add_argument("--model", action="append", default=[], help="model read on both sides")
parser.add_argument("--wrapper", help="module around the unit under test, which it names as `UNDER_TEST")
parser.add_argument("--invariant", help="expression over exposed signals that holds on both sides, proved "
                    "first and then assumed while the registers of the two sides are matched")
parser.add_argument("--expose", action="append", default=[], help="inner signal that the invariant reads")
parser.add_argument("--seconds", type=int, default=600)
parser.add_argument("--out", required=True)
args = parser.parse_args()

root = pathlib.Path(__file__).resolve().parent.parent
out = pathlib.Path(args.out).resolve()
out.mkdir(parents=True, exist_ok=True)
(out / "status.txt").unlink(missing_ok=True)


def finish(code, message):
    print(f"{args.mutant}: {message}")
    (out / "status.txt").write_text(f"{args.mutant}: exit {code}\n")
    sys.exit(code)


# MUTATED COPY
copy = out / "copy"
if subprocess.run([sys.executable, str(root / "scripts/mutant_copy.py"), args.mutant, str(copy), "--root", str(root)]).returncode:
    finish(2, "the mutated copy could not be written")
design_files = [str(root / "rtl/comber_pkg.sv")] + sorted(str(path) for path in (root / "rtl").glob("*.sv")
                                                          if path.name != "comber_pkg.sv")
mutant_files = [str(copy / name) for name in (copy / "files.txt").read_text().split()]
cells = str(root / "tests/mutants/cells.v")
models = [str(pathlib.Path(model).resolve()) for model in args.model]


# The kit's models are read by Yosys's own reader, because the SystemVerilog reader left the
# SRAM macro as a box.
def read(files, top, name):
    if args.wrapper:
        files = files + [str(pathlib.Path(args.wrapper).resolve())]
        top, wrapped = pathlib.Path(args.wrapper).stem, top
        return read_top(files, top, name, f"-D UNDER_TEST={wrapped} ")
    return read_top(files, top, name, "")


def read_top(files, top, name, defines):
    return ([f"read_verilog -D FUNCTIONAL {' '.join(models)}"] if models else []) + [
            f"read_slang {defines}--top {top} {' '.join([cells] + files)}",
            f"hierarchy -top {top}",
            "proc",
            "chformal -remove",
            "flatten",
            "memory_map",
            "opt_clean"] + [f"expose w:{signal}" for signal in args.expose] + [
            f"rename {top} {name}",
            f"design -stash {name}"]


# MITER
# Held and tied inputs are driven inside the miter. clk2fflogic turns every clock edge, latch
# and asynchronous reset into logic on one sampling clock, so edges of all clocks and resets
# may come in any order.
script = []
script += read(design_files, args.top, "gold")
script += read(mutant_files, args.top2 or args.top, "gate")
script += ["design -copy-from gold -as gold gold",
           "design -copy-from gate -as gate gate",
           f"miter -equiv -flatten -ignore_gold_x {'-make_outputs ' if args.invariant else ''}gold gate miter",
           "hierarchy -top miter"]
for name in args.hold:
    script += [f"delete -port miter/in_{name}", f"connect -set in_{name} 1'b0"]
for pair in args.tie:
    name, other = pair.split("=")
    script += [f"delete -port miter/in_{name}", f"connect -set in_{name} in_{other}"]

# INVARIANT
# A wrapper gives the miter two more outputs, each 1 where one side breaks the invariant. They
# come after the trigger, so ABC takes them as the last two outputs.
top = "miter"
if args.invariant:
    script += [f"write_json {out}/miter_ports.json", f"write_rtlil {out}/miter.il"]
    (out / "miter_ports.ys").write_text("\n".join(script) + "\n")
    if subprocess.run(["yosys", "-q", "-l", str(out / "miter_ports.log"), "-s", str(out / "miter_ports.ys")]).returncode:
        finish(2, f"the miter could not be built, see {out / 'miter_ports.log'}")
    ports = json.loads((out / "miter_ports.json").read_text())["modules"]["miter"]["ports"]
    inputs = [name for name, port in ports.items() if port["direction"] == "input"]
    lines = ["module invariant_check ("]
    lines += [f"  input wire [{len(ports[name]['bits']) - 1}:0] {name}," for name in inputs]
    lines += ["  output wire trigger,", "  output wire z_gold_breaks,", "  output wire z_gate_breaks", ");"]
    lines += [f"  wire [{len(port['bits']) - 1}:0] {name};" for name, port in ports.items()
              if port["direction"] == "output" and name != "trigger"]
    connections = [f".{name}({name})" for name in ports]
    lines += [f"  miter u_miter ({', '.join(connections)});"]
    for side in ("gold", "gate"):
        expression = args.invariant
        for signal in args.expose:
            expression = re.sub(rf"\b{signal}\b", f"{side}_{signal}", expression)
        lines += [f"  assign z_{side}_breaks = !({expression});"]
    lines += ["endmodule"]
    (out / "invariant_check.v").write_text("\n".join(lines) + "\n")
    script = [f"read_rtlil {out}/miter.il", f"read_verilog {out}/invariant_check.v",
              "hierarchy -top invariant_check", "flatten"]
    top = "invariant_check"

script += ["clk2fflogic",
           "opt -fast",
           "setundef -zero -init",
           "flatten",
           "opt_clean",
           "async2sync",
           "techmap",
           "opt -fast",
           "dffunmap",
           "aigmap",
           f"write_aiger -zinit -map {out}/miter.map {out}/miter.aig",
           "stat"]
(out / "miter.ys").write_text("\n".join(script) + "\n")
build = subprocess.run(["yosys", "-q", "-l", str(out / "miter.log"), "-s", str(out / "miter.ys")])
if build.returncode != 0:
    finish(2, f"the miter could not be built, see {out / 'miter.log'}")

# PROOF
# Signal correspondence merges the registers that both sides share, such as a memory that both
# write alike, before reachability looks for the invariant of what is left. With an invariant,
# reachability first proves that neither side breaks it, and signal correspondence then takes
# it as a constraint.
def abc(command, log):
    run = subprocess.run(["yosys-abc", "-c", command], capture_output=True, text=True)
    (out / log).write_text(run.stdout + run.stderr)
    return run.stdout


if args.invariant:
    outputs = [line.split()[-1] for line in (out / "miter.map").read_text().splitlines() if line.startswith("output ")]
    if outputs != ["trigger", "z_gate_breaks", "z_gold_breaks"] and outputs != ["trigger", "z_gold_breaks", "z_gate_breaks"]:
        finish(2, f"unexpected outputs of the miter: {outputs}")
    text = abc(f"read_aiger {out}/miter.aig; strash; cone -O 1 -R 2; pdr -T {args.seconds}", "invariant.log")
    if "Property proved" not in text:
        finish(2, f"the invariant was not proved, see {out / 'invariant.log'}")
    command = (f"read_aiger {out}/miter.aig; strash; scorr -c -m -N 2; constr -p; "
               f"cone -O 0 -R 1; pdr -T {args.seconds}; write_cex {out}/trace.txt")
else:
    command = f"read_aiger {out}/miter.aig; strash; &get; &scorr; &put; pdr -T {args.seconds}; write_cex {out}/trace.txt"
text = abc(command, "proof.log")
if "Property proved" in text:
    finish(0, "proved equal to the design")
if "was asserted in frame" in text:
    finish(1, f"a difference was found, see {out / 'trace.txt'}")
finish(2, f"no answer within {args.seconds} s")
