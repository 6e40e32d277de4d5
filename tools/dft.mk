# SELF-TEST ON THE KIT'S CELL MODELS
# The hand-made scan case in the simulator with the kit's models, against the hand results that
# the netlist simulator is also held to.
DFT_MODEL_COMMAND = poppy sim -f {files} --top {top} --seed 1 -nospecify --threads 1

fault-selftest-models:
	python3 tests/dft/run_selftest_models.py --command "$(DFT_MODEL_COMMAND)" --out build/dft/models

.PHONY: fault-selftest-models
