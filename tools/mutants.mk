# MUTANT PROOFS
# A survivor of sign-off's mutant check that no port sequence can show is proved equal to the
# design here, on the module that holds it. scripts/mutant_copy.py writes the mutated copy of
# the RTL, gatesyn ref writes the design as the reference and gatesyn synthesizes the mutated
# copy, and eqcheck compares the two with free registers. Only exit 0 passes. A pass says that
# every run of the mutant from any power-up is one of the design's, so no port sequence shows it.
MUTANT_PROOF_DIR = $(realpath build)/mutants/proofs
MUTANT_THREADS ?= 6
MUTANT_WALL_S ?= 900
MUTANT_RESET_CYCLES ?= 4
MUTANT_SRAM_LIBS = $(foreach size,512x64 512x32 256x64,$(EQUIV_LIBRARY_DIR)/sg13g2_sram/lib/RM_IHPSG13_1P_$(size)_c2_bm_bist_slow_1p08V_125C.lib)
MUTANT_CELL_LIB = $(EQUIV_LIBRARY_DIR)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib

# The mutants, their tops, clocks, reset, held inputs and models are listed in the Makefile.
# Both sides start from the reset, held for a few ticks of every clock, and the reset input is
# free afterwards.
mutant_list = [$(subst $(space),$(comma) ,$(strip $(1)))]
mutant_map = {$(subst :,: ,$(subst $(space),$(comma) ,$(strip $(foreach name,$(1),$(name):0))))}

# The reset mutant leaves one register without a reset. The checker then takes any value of it
# after the reset, which covers the value that the lost reset leaves.
MUTANT_UNSET_pem_995 := chosen_after_reset

# $(call prove_mutant,MUTANT)
# A model file replaces the library view of its macro and is read with its functional part. Its
# memory of 32,768 bits is then built from registers on the mutant side.
mutant_libs = $(MUTANT_CELL_LIB) $(if $(MUTANT_MODEL_$(1)),$(filter-out %512x64_c2_bm_bist_slow_1p08V_125C.lib,$(MUTANT_SRAM_LIBS)),$(MUTANT_SRAM_LIBS))
mutant_models = $(if $(MUTANT_MODEL_$(1)),$(2)functional.v $(MUTANT_MODEL_$(1)))

define prove_mutant
	rm -rf $(MUTANT_PROOF_DIR)/$(1) && mkdir -p $(MUTANT_PROOF_DIR)/$(1)/in
	python3 scripts/mutant_copy.py $(1) $(MUTANT_PROOF_DIR)/$(1)/copy
	printf '`define FUNCTIONAL\n' > $(MUTANT_PROOF_DIR)/$(1)/functional.v
	gatesyn ref --top $(MUTANT_TOP_$(1)) --all-boxes $(addprefix --lib ,$(call mutant_libs,$(1))) \
		--findings $(MUTANT_PROOF_DIR)/$(1)/design_findings.txt -o $(MUTANT_PROOF_DIR)/$(1)/in/design.v \
		$(call mutant_models,$(1),$(MUTANT_PROOF_DIR)/$(1)/) $(RTL) > $(MUTANT_PROOF_DIR)/$(1)/design_ref.log 2>&1
	cd $(MUTANT_PROOF_DIR)/$(1)/copy && gatesyn --top $(or $(MUTANT_TOP2_$(1)),$(MUTANT_TOP_$(1))) \
		$(addprefix --lib ,$(call mutant_libs,$(1))) --threads $(MUTANT_THREADS) --same-polarity $(if $(MUTANT_MODEL_$(1)),--mem-max-bits 32768) -o ../in/mutant.v \
		$(call mutant_models,$(1),../) $$(cat files.txt) > ../mutant_synth.log 2>&1
	@! grep -E '$(EQUIV_OPEN_FINDINGS)' $(MUTANT_PROOF_DIR)/$(1)/design_findings.txt
	{ echo "input_paths:"; \
	  echo "  - ['in/design.v', 'in/design.v.boxes']"; \
	  echo "  - ['in/mutant.v', 'in/design.v.boxes']"; \
	  echo "verilog_design1_top: $(MUTANT_TOP_$(1))"; \
	  echo "verilog_design2_top: $(or $(MUTANT_TOP2_$(1)),$(MUTANT_TOP_$(1)))"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(strip $(call mutant_libs,$(1))))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: $(call mutant_list,$(MUTANT_CLOCKS_$(1)))"; \
	  echo "control_rule: off"; \
	  $(if $(MUTANT_HOLD_$(1)),echo "constants: $(call mutant_map,$(MUTANT_HOLD_$(1)))";) \
	  $(if $(MUTANT_RESET_$(1)),echo "reset: $(call mutant_map,$(MUTANT_RESET_$(1)))"; echo "reset_cycles: $(MUTANT_RESET_CYCLES)";) \
	  $(if $(MUTANT_UNSET_$(1)),echo "unset_registers: $(MUTANT_UNSET_$(1))";) \
	  echo "threads: $(MUTANT_THREADS)"; \
	  echo "budget_wall_s: $(MUTANT_WALL_S)"; \
	  echo "report_json: report.json"; \
	  echo "trace_vcd: difference.vcd"; \
	  echo "log_file: equiv.log"; } > $(MUTANT_PROOF_DIR)/$(1)/job.yaml
	cd $(MUTANT_PROOF_DIR)/$(1) && eqcheck --config job.yaml > run.log 2>&1; status=$$?; \
		echo "$(1): exit $$status" > status.txt; tail -3 run.log; exit $$status
endef

.PHONY: mutant-proof-controls

mutant-proof-%:
	$(call prove_mutant,$*)

# Passes only when every control ends in exit 1, a difference found. Exit 2 (no answer) or a
# failure to build a job counts against it.
mutant-proof-controls:
	@for mutant in $(MUTANT_CONTROLS); do \
		$(MAKE) --no-print-directory mutant-proof-$$mutant > /dev/null 2>&1; \
		grep -qx "$$mutant: exit 1" $(MUTANT_PROOF_DIR)/$$mutant/status.txt \
			|| { echo "$$mutant: the proof did not find the difference"; exit 1; }; \
		echo "$$mutant: difference found, as expected"; \
	done
