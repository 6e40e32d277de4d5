# NETLIST READ-BACK
# The hand-off netlist against the RTL, in the same job as prove_equal in tools.mk, but on the
# Verilog file as it was handed over instead of one written from a database. Pads, fill and
# physical cells are already out of it. Only exit 0 passes.
# $(call prove_view_equal,FOLDER,NETLIST,SOURCES,SYNTHESIS_STAGES)
define prove_view_equal
	rm -rf $(1) && mkdir -p $(1)/in/lib
	cp -r $(4) $(1)/in/stages
	grep -v -E '^\s*(pad_cell|is_pad)\s*:' $(EQUIV_PAD_LIB) > $(1)/in/lib/pads_as_logic.lib
	python3 scripts/drop_output.py $(2) comber_afc scan_out c2p $(1)/in/net.v
	gatesyn ref --top comber_afc --all-boxes --remove-port scan_out \
		$(addprefix --lib ,$(EQUIV_CELL_LIBS) $(EQUIV_PAD_LIB)) --findings $(1)/findings.txt \
		-o $(1)/in/ref.v $(3) > $(1)/ref.log 2>&1
	@! grep -E '$(EQUIV_OPEN_FINDINGS)' $(1)/findings.txt
	@! grep -E 'can pass the end' $(1)/findings.txt
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: comber_afc"; \
	  echo "verilog_design2_top: comber_afc"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(strip $(EQUIV_CELL_LIBS) in/lib/pads_as_logic.lib))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "hints: ['in/stages']"; \
	  echo "clock: [clk, codec_bclk, link_bclk, host_bclk, spi_sck]"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: $(EQUIV_WALL_S)"; \
	  echo "report_json: report.json"; \
	  echo "log_file: equiv.log"; } > $(1)/job.yaml
	cd $(1) && eqcheck --config job.yaml > run.log 2>&1; status=$$?; tail -3 run.log; exit $$status
endef
