# NETLIST SIMULATOR
BUILD ?= build/flow
NETSIM := build/netsim/netsim
NETSIM_SOURCES := $(wildcard dft/*.cpp)

$(NETSIM): $(NETSIM_SOURCES) $(wildcard dft/*.hpp)
	@mkdir -p $(@D)
	g++ -O2 -std=c++17 -Wall -Wextra -pthread -o $@ $(NETSIM_SOURCES)

netsim: $(NETSIM)

# SELF-TEST
# The simulator on the hand-made scan netlist in tests/cases/dft, against results worked out by hand.
fault-selftest: $(NETSIM)
	python3 tests/dft/run_selftest.py --netsim $(NETSIM) --out build/dft/selftest

# The same with one hand result made wrong. This target fails when the check works.
fault-selftest-broken: $(NETSIM)
	python3 tests/dft/run_selftest.py --netsim $(NETSIM) --out build/dft/selftest_broken --wrong-hand-result

# STUCK-AT COVERAGE
# Random chain and input fill under the capture protocol, every fault class after collapsing.
# The netlist and chains are not prerequisites, so that a missing view fails here instead of
# starting the flow.
FAULT_THREADS ?= 3
FAULT_PATTERNS ?= 4096
FAULT_SEED ?= 1
FAULT_NETLIST = $(BUILD)/views/comber_afc.v
FAULT_CHAINS = $(BUILD)/scan_stitch/chains.txt

# $(call simulate_faults,NETLIST,OUT_DIR,OPTIONS)
define simulate_faults
	@test -f $(1) || { echo "FAULT FAIL: $(1) is missing"; false; }
	@test -f $(FAULT_CHAINS) || { echo "FAULT FAIL: $(FAULT_CHAINS) is missing"; false; }
	@mkdir -p $(2)
	$(NETSIM) faults --netlist $(1) --chains $(FAULT_CHAINS) --seed $(FAULT_SEED) --threads $(FAULT_THREADS) \
		--out $(2)/coverage.rpt --report-faults $(2)/faults.txt $(3) > $(2)/coverage.log 2>&1 \
		|| { tail -5 $(2)/coverage.log; false; }
	@grep -E '^(verify|coverage)' $(2)/coverage.log
endef

fault-coverage: $(NETSIM)
	$(call simulate_faults,$(FAULT_NETLIST),$(BUILD)/fault_coverage,--patterns $(FAULT_PATTERNS) --verify 1000)

# The short run for CI: the self-test, then 500 sampled fault classes over 256 patterns on the
# placed netlist that the equivalence check writes, with 200 of them checked by whole simulation.
fault-sample: fault-selftest
	$(call simulate_faults,$(BUILD)/equiv/placed.v,$(BUILD)/fault_sample,--patterns 256 --sample 500 --verify 200)

# Spare cells (spare_*) must touch no net of the function. This run takes a copy of the placed
# netlist in which the first spare flop takes clk, and fails when the check works.
fault-spares-broken: $(NETSIM)
	@mkdir -p $(BUILD)/fault_spares_broken
	awk '!done && sub(/\.CLK\(spare_[0-9]+_[0-9]+_tielo[0-9]+\)/, ".CLK(clk)") { done = 1 } { print }' \
		$(BUILD)/equiv/placed.v > $(BUILD)/fault_spares_broken/placed.v
	$(call simulate_faults,$(BUILD)/fault_spares_broken/placed.v,$(BUILD)/fault_spares_broken,--patterns 64 --sample 100)

.PHONY: netsim fault-selftest fault-selftest-broken fault-coverage fault-sample fault-spares-broken
