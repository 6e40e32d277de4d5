# SCAN SHIFT CHECK
# The simulator runs the routed netlist from an unknown state with the kit's cell models and
# without specify paths, so the check covers connection and order, and static timing covers the
# shift mode's timing.
BUILD ?= build/flow
SCAN_THREADS ?= 4
SCAN_COMMAND = poppy sim -f {files} --top {top} --seed 1 -nospecify --threads $(SCAN_THREADS)
SCAN_NETLIST = $(BUILD)/views/comber_afc.v
SCAN_CHAINS = $(BUILD)/scan_stitch/chains.txt

# Chain and position, counted from scan_in, of the flop that the broken copy skips
SCAN_BROKEN_FLOP ?= 2:800

# $(call shift_chains,OUT_DIR,OPTIONS)
shift_chains = python3 tests/scan/run_scan_shift.py --command "$(SCAN_COMMAND)" \
	--netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) --out $(1) $(2)

.PHONY: scan-shift scan-shift-broken

scan-shift:
	$(call shift_chains,$(BUILD)/scan_shift/routed)

# The same check on a copy of the netlist in which one chain skips the flop of SCAN_BROKEN_FLOP.
# This target fails when the check works. It is not turned into a pass, so that a crash or a
# missing file can never be taken for the expected failure.
scan-shift-broken:
	$(call shift_chains,$(BUILD)/scan_shift/broken,--break-chain $(SCAN_BROKEN_FLOP))
