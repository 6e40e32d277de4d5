# HELD RESET RUN
# The simulator runs the final netlist from an unknown state with rst_n held low, the kit's cell
# models and no specify paths. It writes the activity as SAIF from 1 us on (in ticks of 1 ps),
# which the testbench must agree with, to the end of the run.
HELD_RESET_THREADS ?= 3
HELD_RESET_COMMAND = poppy sim -f {files} --top {top} --seed 1 -nospecify --threads $(HELD_RESET_THREADS) \
	--activity {activity} --activity-scope {scope} --activity-from {start}
HELD_RESET_NETLIST ?= $(BUILD)/views/comber_afc.v
HELD_RESET_OUT ?= $(BUILD)/held_reset

# Pin that the broken copy ties high: the enable of one macro's clock gate
HELD_RESET_BROKEN_PIN ?= u_core/u_spec_ram1/u_macro_gate/u_cell:GATE

# $(call hold_reset,OUT_DIR,OPTIONS)
hold_reset = python3 tests/gate/run_held_reset.py --command "$(HELD_RESET_COMMAND)" \
	--netlist $(HELD_RESET_NETLIST) --out $(1) $(2)

.PHONY: held-reset held-reset-broken

held-reset:
	$(call hold_reset,$(HELD_RESET_OUT)/netlist)

# The same run on a copy with HELD_RESET_BROKEN_PIN tied high. This target fails when the check
# works, and is not turned into a pass. The pin is quoted for the shell because inferred gates
# have a $ in their names, which is written $$ on make's command line.
held-reset-broken:
	$(call hold_reset,$(HELD_RESET_OUT)/broken,--tie-high '$(HELD_RESET_BROKEN_PIN)')
