#!/usr/bin/env python3
import argparse
import pathlib
import shutil
import sys

# MUTANTS
# Each is written as sign-off's mutant check applies it to the design: the change of one operand
# or register, confined to the logic that sign-off names. Where sign-off mutates one instance of
# a shared module, that instance gets a copy of the module under its own name.
PEM_CASE_END = "      default: ;\n    endcase\n  end\n\n  // WRITE REGISTER\n"

MUTANTS = {
    # u_pem.phase[3] stuck at 0 in the PREWHITEN match, for use_factor only
    "pem_468": {
        "edits": [("rtl/pem.sv", PEM_CASE_END,
                   "      default: ;\n    endcase\n"
                   "    if ({1'b0, phase[2:0]} == PREWHITEN) begin\n"
                   "      use_factor = step_item != 6'd0;\n"
                   "    end\n  end\n\n  // WRITE REGISTER\n")],
    },
    # ~we stuck at 1 at the read enable of u_coef_ram2
    "sram_512x64_30": {
        "clone": ("rtl/sram_512x64.sv", "rtl/sram_512x64_mutant.sv", "sram_512x64", "sram_512x64_mutant"),
        "edits": [("rtl/sram_512x64_mutant.sv", "    .A_REN       (ce & ~we),\n", "    .A_REN       (ce),\n"),
                  ("rtl/comber_core.sv", "  sram_512x64 u_coef_ram2 (\n", "  sram_512x64_mutant u_coef_ram2 (\n")],
    },
    # bit 3 of u_host_port.u_ref_rx.bit_next inverted (the only receiver with DATA_SLOT 0)
    "tdm_rx_22": {
        "edits": [("rtl/tdm_rx.sv",
                   "  assign bit_next   = fsync ? 7'd0 : bit_count + 7'd1;\n",
                   "  assign bit_next   = (fsync ? 7'd0 : bit_count + 7'd1) ^ ((DATA_SLOT == 0) ? 7'd8 : 7'd0);\n")],
    },
    # u_pem.pw_done_q without its reset: it takes its next value on every edge, also in reset
    "pem_995": {
        "edits": [("rtl/pem.sv", "      busy_q       <= 1'b0;\n      pw_done_q    <= 1'b0;\n    end else begin\n"
                                 "      phase     <= next_phase;\n      pw_done_q <= 1'b0;\n",
                   "      busy_q       <= 1'b0;\n    end else begin\n      phase     <= next_phase;\n"),
                  ("rtl/pem.sv", "        CARRY: begin\n          if (quiet) begin\n            pw_done_q <= 1'b1;\n"
                                 "          end\n        end\n",
                   ""),
                  ("rtl/pem.sv", "  // CHECKS\n",
                   "  always_ff @(posedge gated_clk) begin\n"
                   "    pw_done_q <= phase == CARRY && quiet;\n"
                   "  end\n\n  // CHECKS\n")],
    },
    # u_link_rx.g_pair.slot1_last stuck at 1 as the load condition of hold_slot0
    "tdm_rx_84": {
        "clone": ("rtl/tdm_rx.sv", "rtl/tdm_rx_link.sv", "tdm_rx", "tdm_rx_link"),
        "edits": [("rtl/tdm_rx_link.sv",
                   "        if (slot1_last) begin\n          hold_slot0 <= word0;\n",
                   "        hold_slot0 <= word0;\n        if (slot1_last) begin\n"),
                  ("rtl/comber_core.sv", "  tdm_rx #(.DATA_SLOT(1)) u_link_rx (\n",
                   "  tdm_rx_link #(.DATA_SLOT(1)) u_link_rx (\n")],
    },
    # u_host_port.u_tx.u_count_sync2.stage1 without its reset
    "sync_bit_12": {
        "clone": ("rtl/sync_bit.sv", "rtl/sync_bit_mutant.sv", "sync_bit", "sync_bit_mutant"),
        "edits": [("rtl/sync_bit_mutant.sv",
                   "      stage1 <= 1'b0;\n      stage2 <= 1'b0;\n    end else begin\n      stage1 <= d;\n      stage2 <= stage1;\n    end\n  end\n",
                   "      stage2 <= 1'b0;\n    end else begin\n      stage2 <= stage1;\n    end\n  end\n\n"
                   "  always_ff @(posedge clk) begin\n    stage1 <= d;\n  end\n"),
                  ("rtl/host_tx.sv", "  sync_bit u_count_sync2 (\n", "  sync_bit_mutant u_count_sync2 (\n")],
    },
    # Mutants that the bench catches, for the proofs to fail on
    # u_host_port.u_ref_rx.locked stuck at 1 in 'locked | fsync' (sign-off mutant 91)
    "tdm_rx_30": {
        "edits": [("rtl/tdm_rx.sv", "      locked    <= locked | fsync;\n",
                   "      locked    <= (DATA_SLOT == 0) ? 1'b1 : locked | fsync;\n")],
    },
    # u_pem.sample_tag_2 stuck at 0 (sign-off mutant 103)
    "pem_616": {
        "edits": [("rtl/pem.sv", "      sample_tag_2 <= sample_tag_1;\n", "      sample_tag_2 <= 1'b0;\n")],
    },
    # ~we inverted at the read enable of every 512x64 memory
    "sram_512x64_30_inverted": {
        "edits": [("rtl/sram_512x64.sv", "    .A_REN       (ce & ~we),\n", "    .A_REN       (ce & we),\n")],
    },
}

parser = argparse.ArgumentParser(description="Write a copy of the RTL with one mutant of sign-off's mutant check.")
parser.add_argument("mutant", choices=sorted(MUTANTS))
parser.add_argument("output", help="folder that gets rtl/ and files.txt")
parser.add_argument("--root", default=".", help="checkout to copy from")
args = parser.parse_args()

root = pathlib.Path(args.root)
output = pathlib.Path(args.output)
mutant = MUTANTS[args.mutant]

# COPY
if output.exists():
    shutil.rmtree(output)
shutil.copytree(root / "rtl", output / "rtl")

if "clone" in mutant:
    source, target, module, renamed = mutant["clone"]
    text = (output / source).read_text()
    header = f"module {module} "
    if text.count(header) != 1:
        sys.exit(f"{source}: expected one 'module {module}'")
    (output / target).write_text(text.replace(header, f"module {renamed} "))

# EDITS
# Every edit must match its text exactly once, so a change of the RTL stops the copy.
for path, old, new in mutant["edits"]:
    file = output / path
    text = file.read_text()
    if text.count(old) != 1:
        sys.exit(f"{path}: the text of mutant {args.mutant} matches {text.count(old)} times, not once")
    file.write_text(text.replace(old, new))

# SOURCE LIST
# The package first, then the rest in name order, as the Makefile reads the RTL.
files = sorted(str(path.relative_to(output)) for path in (output / "rtl").glob("*.sv"))
files.remove("rtl/comber_pkg.sv")
(output / "files.txt").write_text("\n".join(["rtl/comber_pkg.sv"] + files) + "\n")
print(f"{args.mutant}: {len(mutant['edits'])} edits in {output / 'rtl'}")
