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

# SCAN CAPTURE CHECK
# Random patterns are loaded through the chains, captured once with scan_en low and unloaded.
# Every unloaded bit is compared with the state that our own netlist simulator computes from
# the kit's Liberty functions. Bits that it leaves unknown are counted and not compared. The
# reference's path must match the rule that builds it from dft/.
CAPTURE_REFERENCE ?= build/netsim/netsim
CAPTURE_PATTERNS ?= 64
CAPTURE_SEED ?= 1

# Pattern, chain and position of the expected bit that the broken run flips
CAPTURE_BROKEN_BIT ?= 5:2:800

# $(call capture_chains,OUT_DIR,OPTIONS)
capture_chains = python3 tests/scan/run_scan_capture.py --command "$(SCAN_COMMAND)" \
	--netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) --patterns $(CAPTURE_PATTERNS) \
	--seed $(CAPTURE_SEED) --out $(1) $(2)

.PHONY: scan-capture scan-capture-broken scan-capture-shift

scan-capture: $(CAPTURE_REFERENCE)
	$(call capture_chains,$(BUILD)/scan_capture/routed,--reference $(CAPTURE_REFERENCE))

# The same run with one expected bit flipped. This target fails when the check works, and is
# not turned into a pass for the same reason as scan-shift-broken.
scan-capture-broken: $(CAPTURE_REFERENCE)
	$(call capture_chains,$(BUILD)/scan_capture/broken,--reference $(CAPTURE_REFERENCE) \
		--flip $(CAPTURE_BROKEN_BIT))

# The harness alone: scan_en stays high in the capture cycle, and the unload must show the load
# moved by one position.
scan-capture-shift:
	$(call capture_chains,$(BUILD)/scan_capture/shift,--shift-capture)

# BENCH RUN ON A NETLIST
# One run of the top-level testbench on a netlist, with the kit's cell and SRAM models, from an
# unknown state and without specify paths. The scan shift case of test=test_mode shifts the
# chains only in a netlist. BENCH_NETLIST names another build's netlist.
BENCH_NETLIST ?= $(BUILD)/views/comber_afc.v
BENCH_TEST ?= test_mode
BENCH_OUT ?= $(BUILD)/bench_netlist
KIT_MODELS = $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/,sg13g2_stdcell/verilog/sg13g2_udp.v \
	sg13g2_stdcell/verilog/sg13g2_stdcell.v sg13g2_io/verilog/sg13g2_io.v \
	sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(foreach size,512x64 512x32 256x64,sg13g2_sram/verilog/RM_IHPSG13_1P_$(size)_c2_bm_bist.v))
BENCH_FILES = $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))")

.PHONY: bench-netlist

bench-netlist:
	@mkdir -p $(BENCH_OUT)
	poppy sim $(KIT_MODELS) $(BENCH_NETLIST) $(BENCH_FILES) --top comber_afc_tb --seed 1 -nospecify --threads 3 \
		+test=$(BENCH_TEST) +period_ns=8.68 > $(BENCH_OUT)/$(BENCH_TEST).log 2>&1; status=$$?; \
		grep -E '^(ERROR|BENCH)|scan shift|compared' $(BENCH_OUT)/$(BENCH_TEST).log | head -30; \
		test $$status -eq 0 && test "$$(tail -n 1 $(BENCH_OUT)/$(BENCH_TEST).log)" = 'BENCH PASS'
