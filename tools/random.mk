# BENCH FROM RANDOM STARTS
# The testbench on the RTL with every flip-flop of comber_afc at a random start state, the kit's
# cell and SRAM models and the bench's pad models. A run passes only with exit 0 and BENCH PASS
# as its last line, so an assertion that fires after the bench has passed still fails it.
# RANDOM_RTL runs another copy of the sources.
RANDOM_SEEDS ?= 1 2 3 4 5 6 7 8 9 10 11 12
RANDOM_TESTS ?= workload core_reset
RANDOM_OUT ?= build/random_starts
RANDOM_RTL ?= $(RTL)

.PHONY: random-starts

random-starts:
	@mkdir -p $(RANDOM_OUT)
	@printf '%s\n' $(UNIT_MODELS) $(RANDOM_RTL) $(BENCH_FILES) > $(RANDOM_OUT)/files.f
	@failed=0; \
	for seed in $(RANDOM_SEEDS); do \
		for test in $(RANDOM_TESTS); do \
			log=$(RANDOM_OUT)/$${test}_$$seed.log; \
			poppy sim -f $(RANDOM_OUT)/files.f --top comber_afc_tb --seed $$seed --threads 1 \
				--two-state=random:$$seed --two-state-module comber_afc +test=$$test +period_ns=8.68 \
				> $$log 2>&1; \
			status=$$?; \
			if [ $$status -eq 0 ] && [ "$$(tail -n 1 $$log)" = 'BENCH PASS' ]; then \
				echo "pass  $$test from random start $$seed"; \
			else \
				echo "FAIL  $$test from random start $$seed (exit $$status, $$log)"; failed=1; \
			fi; \
		done; \
	done; \
	exit $$failed
