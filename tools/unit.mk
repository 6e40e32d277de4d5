# UNIT HARNESSES
# Outside CI. The port harnesses run in the simulator with the kit's cell and SRAM models and
# every RTL file, each in a folder of its own.
UNIT_BUILD := build/unit
UNIT_PORTS := wrappers tdm_rx host_port spi_regs inbuf
UNIT_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
UNIT_MODELS := $(UNIT_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(UNIT_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(UNIT_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(foreach size,512x64 512x32 256x64,$(UNIT_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_$(size)_c2_bm_bist.v) \
	$(abspath tb/models/pad_cells.sv)
UNIT_SIM = poppy sim -f files.f --top $(1) --seed 1 -nospecify

.PHONY: unit-tests unit-datapath unit-pem $(addprefix unit-ports-,$(UNIT_PORTS))

unit-tests: unit-datapath unit-pem $(addprefix unit-ports-,$(UNIT_PORTS))

unit-datapath:
	python3 tests/unit/datapath_run.py --threads $(THREADS)

unit-pem:
	python3 tests/unit/pem_run.py

$(addprefix unit-ports-,$(UNIT_PORTS)): unit-ports-%:
	@mkdir -p $(UNIT_BUILD)/ports_$*
	printf '%s\n' $(UNIT_MODELS) $(abspath $(RTL)) $(abspath tests/unit/ports_$*.sv) > $(UNIT_BUILD)/ports_$*/files.f
	cd $(UNIT_BUILD)/ports_$* && $(call UNIT_SIM,ports_$*) > run.log 2>&1 || { tail -5 run.log; exit 1; }
	@tail -1 $(UNIT_BUILD)/ports_$*/run.log
