include tools/tools.mk
include tools/xcheck.mk
include tools/scan.mk
include tools/unit.mk
include tools/views.mk
include tools/gate.mk
include tools/dft.mk
include dft/dft.mk
include tools/mutants.mk
include tools/random.mk

BUILD ?= build/flow
export FLOW_BUILD := $(BUILD)

RTL ?= rtl/comber_pkg.sv $(filter-out rtl/comber_pkg.sv,$(sort $(wildcard rtl/*.sv)))
FUNC_SDC := constraints/func.sdc
SHIFT_SDC := constraints/shift.sdc
FLOW_COMMON := flow/settings.tcl flow/common.tcl
NETLIST := $(BUILD)/synth/comber_afc.v

.DELETE_ON_ERROR:
.PHONY: all synth free-flops floorplan place ci-flow check-constraints check-floorplan check-scan-hops check-spares \
	check-spares-broken report-slew-reset place-report pictures clean-flow FORCE

all: place

synth: $(NETLIST)
floorplan: $(BUILD)/power/power.odb
place: $(BUILD)/spares/spares.odb check-floorplan check-spares

# CONTENT STAMPS
# A stamp is rewritten only when the hash of its inputs changes, so a stage reruns when the
# content of a script, a setting or an earlier database changes, and not when only its date does.
# $(call stamp,NAME,FILES,WORDS)
define stamp
$(BUILD)/stamps/$(1).sha: $(2) FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(2); echo '$(3)'; } > $$@.new
	@cmp -s $$@.new $$@ && rm $$@.new || mv $$@.new $$@
endef

# SYNTHESIS
$(eval $(call stamp,synth,$(RTL) $(FUNC_SDC) tools/synth.tcl tools/tools.mk,$(SYNTH_COMMAND)))

$(NETLIST): $(BUILD)/stamps/synth.sha
	@mkdir -p $(@D)
	$(call synthesize,$(@D),$(FUNC_SDC),$(RTL))
	@! grep -E '$(UNMATCHED_SYNTH)' $(@D)/synth.log
	@grep -E '^(cells|registers|area) ' $(@D)/results.rpt

# FREE FLIP-FLOPS
# Flip-flops of the synthesized netlist whose clock pin reaches a clock pad through buffers,
# inverters and clock muxes alone, with no clock gate on the way, by unit and by the pads reached.
free-flops: $(NETLIST)
	python3 scripts/count_free_flops.py $(NETLIST)

# LAYOUT STAGES
# Each stage reads the database of the one before and writes its own, with a DEF.
# $(call stage,NAME,INPUTS)
define stage
$(eval $(call stamp,$(1),flow/$(1).tcl $(FLOW_COMMON) tools/tools.mk $(2),$(LAYOUT_COMMAND)))
$(BUILD)/$(1)/$(1).odb: $(BUILD)/stamps/$(1).sha
	@mkdir -p $$(@D)
	$$(call lay_out,flow/$(1).tcl,$$(@D)/$(1).log)
	@! grep -E '$$(UNMATCHED_LAYOUT)' $$(@D)/$(1).log
endef

$(eval $(call stage,floorplan,$(NETLIST) $(FUNC_SDC)))
$(eval $(call stage,macros,$(BUILD)/floorplan/floorplan.odb $(FUNC_SDC)))
$(eval $(call stage,scan_swap,$(BUILD)/macros/macros.odb $(FUNC_SDC)))
$(eval $(call stage,power,$(BUILD)/scan_swap/scan_swap.odb $(FUNC_SDC)))
$(eval $(call stage,global_place,$(BUILD)/power/power.odb $(FUNC_SDC)))
$(eval $(call stage,scan_stitch,$(BUILD)/global_place/global_place.odb $(FUNC_SDC)))
$(eval $(call stage,detail_place,$(BUILD)/scan_stitch/scan_stitch.odb $(FUNC_SDC) flow/reset_tree.tcl))
$(eval $(call stage,spares,$(BUILD)/detail_place/detail_place.odb $(FUNC_SDC)))

# CHECKS
# Both modes' constraints on the stitched design, and the floorplan and scan targets on the
# legalized placement with its spare cells, since global placement leaves some cells in the SRAM
# halos.
check-constraints: $(BUILD)/scan_stitch/scan_stitch.odb
	CHECK_DB=$< $(call lay_out,flow/check_constraints.tcl,$(BUILD)/scan_stitch/constraints.log)
	@! grep -E '$(UNMATCHED_LAYOUT)' $(BUILD)/scan_stitch/constraints.log

check-floorplan: $(BUILD)/spares/spares.odb
	CHECK_DEF=$(BUILD)/spares/spares.def openroad -no_splash -exit scripts/check_floorplan.tcl \
		> $(BUILD)/spares/floorplan_check.log 2>&1 || { grep FAIL $(BUILD)/spares/floorplan_check.log; false; }
	@tail -1 $(BUILD)/spares/floorplan_check.log

# Scan hops on the legalized placement: none may cross an SRAM, the chains differ by at most two
# flops, and the longest hop is within SCAN_HOP_LIMIT. The longest on groute-15 joins the two
# clusters of SPI flops, 1,245 um apart.
SCAN_HOP_LIMIT ?= 1300

check-scan-hops: $(BUILD)/spares/spares.odb
	CHECK_DEF=$(BUILD)/spares/spares.def SCAN_HOP_LIMIT=$(SCAN_HOP_LIMIT) openroad -no_splash -exit \
		scripts/check_scan_hops.tcl > $(BUILD)/spares/scan_hops.log 2>&1 || { grep FAIL $(BUILD)/spares/scan_hops.log; false; }
	@grep -E '^chain [0-9]+:' $(BUILD)/spares/scan_hops.log
	@tail -1 $(BUILD)/spares/scan_hops.log

# Spare cells on the database of SPARE_STAGE, against the list that the spares stage wrote: all
# present, unmoved and fixed, inputs tied within their cluster, outputs open.
SPARE_STAGE ?= spares
SPARE_LIST := $(BUILD)/spares/spares.txt

check-spares: $(BUILD)/$(SPARE_STAGE)/$(SPARE_STAGE).odb
	CHECK_DB=$< SPARE_LIST=$(SPARE_LIST) $(call lay_out,scripts/check_spares.tcl,$(<D)/spares_check.log) \
		|| { grep FAIL $(<D)/spares_check.log; false; }
	@tail -1 $(<D)/spares_check.log

# The same check against a copy of the list in which the first spare stands one site east. This
# target fails when the check works.
check-spares-broken: $(BUILD)/$(SPARE_STAGE)/$(SPARE_STAGE).odb
	awk 'NR == 1 { $$3 = sprintf("%.2f", $$3 + 0.48) } { print }' $(SPARE_LIST) > $(<D)/spares_broken.txt
	CHECK_DB=$< SPARE_LIST=$(<D)/spares_broken.txt $(call lay_out,scripts/check_spares.tcl,$(<D)/spares_broken.log) \
		|| { grep FAIL $(<D)/spares_broken.log; false; }
	@tail -1 $(<D)/spares_broken.log

ci-flow: check-constraints check-floorplan check-scan-hops check-spares

# SLEW AND RESET REPORT
# Worst data and clock slews, weak drivers on long nets, and the buffers, insertion, recovery and
# removal of the reset nets at one stage (REPORT_STAGE: detail_place, cts or global_route).
REPORT_STAGE ?= cts

report-slew-reset: $(BUILD)/$(REPORT_STAGE)/$(REPORT_STAGE).odb
	REPORT_STAGE=$(REPORT_STAGE) REPORT_FILE=$(BUILD)/$(REPORT_STAGE)/slew_reset.rpt \
		$(call lay_out,scripts/report_slew_reset.tcl,$(BUILD)/$(REPORT_STAGE)/slew_reset.log)
	@cat $(BUILD)/$(REPORT_STAGE)/slew_reset.rpt

# Timing at the slow corner, power at the typical one with a default activity, and the centroids
# of the units with the nets that join them, all on the legalized placement.
place-report: $(BUILD)/detail_place/detail_place.odb
	for corner in slow typical; do \
		REPORT_DB=$< REPORT_CORNER=$$corner $(call lay_out,scripts/place_report.tcl,$(BUILD)/detail_place/report_$$corner.log) \
			|| { grep FAIL $(BUILD)/detail_place/report_$$corner.log; exit 1; }; \
		grep '^REPORT' $(BUILD)/detail_place/report_$$corner.log; \
	done
	python3 scripts/unit_pull.py $(BUILD)/detail_place/detail_place.def > $(BUILD)/detail_place/units.txt
	@head -1 $(BUILD)/detail_place/units.txt

# PICTURES
pictures: $(BUILD)/pictures/floorplan.png $(BUILD)/pictures/placed.png

$(BUILD)/pictures/floorplan.png: $(BUILD)/power/power.odb flow/picture.tcl
	@mkdir -p $(@D)
	PICTURE_DEF=$(BUILD)/power/power.def PICTURE_PNG=$@ PICTURE_RESOLUTION=2 QT_QPA_PLATFORM=offscreen \
		openroad -no_splash -exit flow/picture.tcl > $(@D)/floorplan.log 2>&1

$(BUILD)/pictures/placed.png: $(BUILD)/detail_place/detail_place.odb flow/picture.tcl
	@mkdir -p $(@D)
	PICTURE_DEF=$(BUILD)/detail_place/detail_place.def PICTURE_PNG=$@ PICTURE_RESOLUTION=2 QT_QPA_PLATFORM=offscreen \
		openroad -no_splash -exit flow/picture.tcl > $(@D)/placed.log 2>&1

# README PICTURE
# The small picture of the placed design that the README shows, committed with this rule.
doc/figures/placed.png: $(BUILD)/detail_place/detail_place.odb flow/picture.tcl
	@mkdir -p $(BUILD)/pictures
	PICTURE_DEF=$(BUILD)/detail_place/detail_place.def PICTURE_PNG=$@ PICTURE_RESOLUTION=4 QT_QPA_PLATFORM=offscreen \
		openroad -no_splash -exit flow/picture.tcl > $(BUILD)/pictures/readme.log 2>&1

# The overflow markers of global routing over the layout, committed with this rule. The picture of
# another build takes CONGESTION_BUILD=FOLDER, a folder that holds global_route/global_route.def.
CONGESTION_BUILD ?= $(BUILD)

doc/figures/congestion_%.png: $(CONGESTION_BUILD)/global_route/global_route.def flow/congestion_picture.tcl
	@mkdir -p $(BUILD)/pictures
	PICTURE_DEF=$(CONGESTION_BUILD)/global_route/global_route.def \
		CONGESTION_REPORT=$(CONGESTION_BUILD)/global_route/congestion.rpt PICTURE_PNG=$@ PICTURE_RESOLUTION=5 \
		QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/congestion_picture.tcl > $(BUILD)/pictures/congestion_$*.log 2>&1
	@grep 'overflow markers' $(BUILD)/pictures/congestion_$*.log

# LAYOUT PICTURES
# The placement by unit, the clk tree and the routed signal wires of the final DEF, and the small
# routed picture that the README shows, all committed with these rules. The pictures of another
# build take PICTURE_BUILD=FOLDER, a folder that holds final/comber_afc.def, and PICTURE_RUN
# names the run in each picture (release-15, say), never a folder of the machine that drew it.
# The final DEF is written with the GDS.
PICTURE_BUILD ?= $(BUILD)
PICTURE_RUN ?= build of $(shell git rev-parse --short HEAD)
PICTURE_DEF = $(PICTURE_BUILD)/final/comber_afc.def
LAYOUT_FIGURES := doc/figures/placement_units.png doc/figures/clock_tree.png doc/figures/routed_wires.png \
	doc/figures/routed.png

# $(call draw_layout,SCRIPT,LOG,EXTRA)
draw_layout = QT_QPA_PLATFORM=offscreen klayout -z -nc -rx -r $(1) -rd def=$(PICTURE_DEF) -rd output=$@ \
	-rd run='$(PICTURE_RUN)' $(3) > $(2) 2>&1 || { grep -E '^(FAIL|ERROR)' $(2) || tail -3 $(2); exit 1; }

.PHONY: layout-pictures

layout-pictures: $(LAYOUT_FIGURES)

$(BUILD)/final/comber_afc.def: $(BUILD)/final/comber_afc.gds ;

doc/figures/placement_units.png: $(PICTURE_DEF) scripts/picture_units.py scripts/layout_picture.py
	@mkdir -p $(BUILD)/pictures
	$(call draw_layout,scripts/picture_units.py,$(BUILD)/pictures/placement_units.log)
	@tail -1 $(BUILD)/pictures/placement_units.log

doc/figures/clock_tree.png: $(PICTURE_DEF) scripts/picture_clock.py scripts/layout_picture.py
	@mkdir -p $(BUILD)/pictures
	$(call draw_layout,scripts/picture_clock.py,$(BUILD)/pictures/clock_tree.log)
	@tail -1 $(BUILD)/pictures/clock_tree.log

# The clk network as the clock tree stage leaves it, before routing.
doc/figures/clock_trunk_cts.png: PICTURE_DEF = $(BUILD)/cts/cts.def
doc/figures/clock_trunk_cts.png: $(BUILD)/cts/cts.odb scripts/picture_clock.py scripts/layout_picture.py
	@mkdir -p $(BUILD)/pictures
	$(call draw_layout,scripts/picture_clock.py,$(BUILD)/pictures/clock_trunk_cts.log)
	@tail -1 $(BUILD)/pictures/clock_trunk_cts.log

doc/figures/routed_wires.png: $(PICTURE_DEF) scripts/picture_routing.py scripts/layout_picture.py
	@mkdir -p $(BUILD)/pictures
	$(call draw_layout,scripts/picture_routing.py,$(BUILD)/pictures/routed_wires.log)
	@tail -1 $(BUILD)/pictures/routed_wires.log

doc/figures/routed.png: $(PICTURE_DEF) scripts/picture_routing.py scripts/layout_picture.py
	@mkdir -p $(BUILD)/pictures
	$(call draw_layout,scripts/picture_routing.py,$(BUILD)/pictures/readme_routed.log,-rd scale=0.165)
	@tail -1 $(BUILD)/pictures/readme_routed.log

clean-flow:
	rm -rf $(BUILD)

# EQUIVALENCE
# The checker needs the build folder's real path.
EQUIV_DIR = $(realpath $(BUILD))/equiv

equiv: $(BUILD)/spares/spares.odb
	$(call prove_equal,$(EQUIV_DIR),$<,$(RTL),$(BUILD)/synth/stages)

# SIGN-OFF
# Each run gets its own folder, since a run empties the one it writes.
SIGNOFF_CONFIG := signoff/comber_afc.toml
SIGNOFF_CORES ?= 8

signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage -j $(SIGNOFF_CORES) --out build/signoff/function

# Every stage to the GDS and the views, our own checks of the layout, the scan chains, a scan
# capture, the stuck-at coverage, the SRAMs in a held reset and the reset, then every check of
# the sign-off command in one run.
# The SRAM table reads the parasitics that this run extracts, and the read-back of the views
# compares their port timing with its figures, so both come last.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv after a change that moves the main figures.
SIGNOFF_FLAGS ?=

signoff: place views check-layout check-scan-hops scan-shift scan-capture fault-coverage held-reset xcheck
	signoff run $(SIGNOFF_CONFIG) -D build=$(BUILD) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS); status=$$?; \
		$(MAKE) --no-print-directory signoff-closing; closing=$$?; \
		if [ $$status -eq 0 ]; then echo "pass  signoff run"; else echo "FAIL  signoff run (exit $$status)"; fi; \
		[ $$status -eq 0 ] && [ $$closing -eq 0 ]

# CLOSING STEPS
# The steps that read the output of the whole sign-off run. Each runs in a make of its own, so
# that one failure does not skip the rest, and the target fails if any of them failed.
CLOSING_STEPS := sram-table views-readback power-breakdown clock-tree-report clock-skew-trace held-reset-power \
	check-pad-spaces

signoff-closing:
	@results=; failed=0; \
	for step in $(CLOSING_STEPS); do \
		if $(MAKE) --no-print-directory $$step; then \
			results="$$results  pass  $$step\n"; \
		else \
			results="$$results  FAIL  $$step\n"; failed=1; \
		fi; \
	done; \
	printf 'closing steps:\n%b' "$$results"; \
	exit $$failed

# KIT'S EXTRA DRC RULES
# Sign-off's drc with the kit's extra rules on, which the whole run leaves out as a release of
# this size does. It runs alone, in a folder of its own, because the extra rules take hours here.
DRC_EXTRA_CONFIG := build/signoff/extra_rules.toml

drc-extra: $(BUILD)/final/comber_afc.gds
	@mkdir -p $(dir $(DRC_EXTRA_CONFIG))
	{ echo 'name = "comber_afc"'; sed 's/^extra_rules = false$$/extra_rules = true/' $(SIGNOFF_CONFIG); } > $(DRC_EXTRA_CONFIG)
	grep -qx 'extra_rules = true' $(DRC_EXTRA_CONFIG)
	signoff run $(DRC_EXTRA_CONFIG) -D build=$(BUILD) --only drc -j $(SIGNOFF_CORES) --out build/signoff/drc_extra

# PAD OPENINGS
# The spaces of each pad opening that the kit's rules table lists beside Pad.fR and the rule deck
# does not check (Pad.d, Pad.dR, Pad.d1R, Pad.bR), measured on the final GDS.
check-pad-spaces: $(BUILD)/final/comber_afc.gds
	python3 scripts/check_pad_spaces.py $<

# BOND PAD MARKERS
# The kit's extra rules count TopVia2 under a pad opening (Pad.kR), which the kit's own bond pad
# draws. After make drc-extra every such marker must lie inside a bond pad, and no Pad.fR marker
# may stand anywhere.
PAD_MARKER_DRC ?= build/signoff/drc_extra/drc

check-pad-markers:
	python3 scripts/check_pad_markers.py $(PAD_MARKER_DRC) $(BUILD)/final/comber_afc.def $(BUILD)/final/comber_afc.gds

signoff-early: $(BUILD)/spares/spares.odb
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/spares/spares.def -j $(SIGNOFF_CORES) --out build/signoff/early

# MUTANT PROOFS
# Survivors of sign-off's mutant check that no port sequence can show are proved equal to the
# design on the module that holds them, each with the top of both sides, the clocks, the reset,
# the inputs held at 0 and the kit models that it needs. scan_en is held as in the equivalence
# of the flow, which covers operation and capture. The controls are mutants that the bench
# catches, and every proof must find their difference.
MUTANT_PROOFS := pem_468 sram_512x64_30 tdm_rx_22 pem_995 tdm_rx_84 sync_bit_12
MUTANT_CONTROLS := pem_616 tdm_rx_30 sram_512x64_30_inverted
MUTANT_SRAM_MODEL := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v

MUTANT_TOP_pem_468 := pem
MUTANT_CLOCKS_pem_468 := clk
MUTANT_RESET_pem_468 := rst_n
MUTANT_HOLD_pem_468 := scan_en
MUTANT_EXPOSE_pem_468 := phase step_item
MUTANT_INVARIANT_pem_468 := !(phase == 9 && step_item != 0)

MUTANT_TOP_sram_512x64_30 := sram_512x64
MUTANT_TOP2_sram_512x64_30 := sram_512x64_mutant
MUTANT_CLOCKS_sram_512x64_30 := clk
MUTANT_HOLD_sram_512x64_30 := scan_en
MUTANT_MODEL_sram_512x64_30 := $(MUTANT_SRAM_MODEL)

MUTANT_TOP_tdm_rx_22 := host_port
MUTANT_CLOCKS_tdm_rx_22 := clk host_bclk
MUTANT_RESET_tdm_rx_22 := rst_host_n rst_xing_n

MUTANT_TOP_pem_995 := comber_core
MUTANT_CLOCKS_pem_995 := clk codec_bclk link_bclk host_bclk spi_sck
MUTANT_RESET_pem_995 := rst_n
MUTANT_HOLD_pem_995 := scan_en

MUTANT_TOP_tdm_rx_84 := tdm_rx
MUTANT_TOP2_tdm_rx_84 := tdm_rx_link
MUTANT_CLOCKS_tdm_rx_84 := clk bclk
MUTANT_RESET_tdm_rx_84 := rst_port_n rst_xing_n
MUTANT_WRAPPER_tdm_rx_84 := tests/mutants/slow_bit_clock.sv

MUTANT_TOP_sync_bit_12 := host_port
MUTANT_CLOCKS_sync_bit_12 := clk host_bclk
MUTANT_RESET_sync_bit_12 := rst_host_n rst_xing_n

MUTANT_TOP_pem_616 := pem
MUTANT_CLOCKS_pem_616 := clk
MUTANT_RESET_pem_616 := rst_n
MUTANT_HOLD_pem_616 := scan_en

MUTANT_TOP_tdm_rx_30 := host_port
MUTANT_CLOCKS_tdm_rx_30 := clk host_bclk
MUTANT_RESET_tdm_rx_30 := rst_host_n rst_xing_n

MUTANT_TOP_sram_512x64_30_inverted := sram_512x64
MUTANT_CLOCKS_sram_512x64_30_inverted := clk
MUTANT_HOLD_sram_512x64_30_inverted := scan_en
MUTANT_MODEL_sram_512x64_30_inverted := $(MUTANT_SRAM_MODEL)

mutant-proofs: $(addprefix mutant-proof-,$(MUTANT_PROOFS))

# The same miter in Yosys, proved by ABC's reachability from a start of zeros with every clock
# edge and reset free. It stands in where the equivalence checker finds no relation between
# the registers of the two sides. An invariant of the design, where one is given, is proved
# first and then assumed. The prediction-error unit's reset mutant needs the sequencer beside
# it and has no miter.
MUTANT_MITERS := pem_468 sram_512x64_30 tdm_rx_22 tdm_rx_84 sync_bit_12
MUTANT_MITER_DIR := build/mutants/miter
MUTANT_MITER_S ?= 600

mutant-miters: $(addprefix mutant-miter-,$(MUTANT_MITERS))

mutant-miter-%:
	python3 scripts/prove_mutant.py $* $(MUTANT_TOP_$*) $(addprefix --top2 ,$(MUTANT_TOP2_$*)) \
		$(addprefix --hold ,$(MUTANT_HOLD_$*)) $(addprefix --model ,$(MUTANT_MODEL_$*)) \
		$(addprefix --wrapper ,$(MUTANT_WRAPPER_$*)) $(addprefix --expose ,$(MUTANT_EXPOSE_$*)) \
		$(if $(MUTANT_INVARIANT_$*),--invariant "$(MUTANT_INVARIANT_$*)") \
		--seconds $(MUTANT_MITER_S) --out $(MUTANT_MITER_DIR)/$*

# Passes only when the miter of every control finds the difference (exit 1). The link receiver's
# mutant is among them without its wrapper: with the bit clock free to outrun the core clock, or
# the core end of the crossing reset alone, its difference shows.
mutant-miter-controls:
	@for mutant in $(MUTANT_CONTROLS); do \
		$(MAKE) --no-print-directory mutant-miter-$$mutant > /dev/null 2>&1; \
		grep -qx "$$mutant: exit 1" $(MUTANT_MITER_DIR)/$$mutant/status.txt \
			|| { echo "$$mutant: the miter did not find the difference"; exit 1; }; \
		echo "$$mutant: difference found, as expected"; \
	done
	@python3 scripts/prove_mutant.py tdm_rx_84 tdm_rx --top2 tdm_rx_link --seconds $(MUTANT_MITER_S) \
		--out $(MUTANT_MITER_DIR)/tdm_rx_84_free > /dev/null 2>&1; \
		grep -qx "tdm_rx_84: exit 1" $(MUTANT_MITER_DIR)/tdm_rx_84_free/status.txt \
			|| { echo "tdm_rx_84 with free clocks and resets: the miter did not find the difference"; exit 1; }; \
		echo "tdm_rx_84 with free clocks and resets: difference found, as expected"

.PHONY: mutant-proofs mutant-miters mutant-miter-controls

# TEST CASES
# The committed cases must be what the model writes.
check-cases:
	python3 model/gen_cases.py
	git diff --exit-code --stat -- tests/cases

# FOUR-STATE RESET CHECK
# No control output may be unknown once reset has acted, in the RTL and in the synthesized netlist.
xcheck: xcheck-rtl xcheck-netlist

xcheck-rtl:
	$(call check_unknowns,build/xcheck/rtl)

xcheck-netlist: $(NETLIST)
	$(call check_unknowns,build/xcheck/netlist,--netlist $(NETLIST))

# CONTINUOUS INTEGRATION
ci:
	scripts/ci.sh check-cases signoff-function ci-flow equiv fault-sample signoff-early xcheck

.PHONY: check-pad-markers check-pad-spaces drc-extra equiv signoff signoff-closing signoff-function signoff-early check-cases xcheck xcheck-rtl xcheck-netlist ci

# CLOCK TREE AND ROUTING STAGES
# From the clock tree on, each stage times the slow and fast corners together.
ROUTE_COMMON := flow/corners.tcl flow/scale_spef.py $(LAYOUT_OPTIONS)

.PHONY: cts global-route detail-route eco fill gds views check-clock-tree check-hold-buffers check-slew check-layout

cts: $(BUILD)/cts/cts.odb
global-route: $(BUILD)/global_route/global_route.odb
detail-route: $(BUILD)/detail_route/detail_route.odb
eco: $(BUILD)/eco/eco.odb
fill: $(BUILD)/fill/fill.odb
gds: $(BUILD)/final/comber_afc.gds

$(eval $(call stage,cts,$(BUILD)/spares/spares.odb $(FUNC_SDC) $(SHIFT_SDC) $(ROUTE_COMMON) flow/repair_slew.tcl \
	flow/clock_trunk.tcl flow/clock_balance.tcl))
$(eval $(call stage,global_route,$(BUILD)/cts/cts.odb $(FUNC_SDC) $(SHIFT_SDC) $(ROUTE_COMMON)))
$(eval $(call stage,detail_route,$(BUILD)/global_route/global_route.odb $(FUNC_SDC) $(SHIFT_SDC) $(ROUTE_COMMON)))
$(eval $(call stage,eco,$(BUILD)/detail_route/detail_route.odb $(FUNC_SDC) $(SHIFT_SDC) $(ROUTE_COMMON)))
$(eval $(call stage,fill,$(BUILD)/eco/eco.odb $(FUNC_SDC) $(SHIFT_SDC) $(ROUTE_COMMON)))

# GDS
# The layout of every cell is merged under the final DEF, the kit's scripts add the seal ring and
# the TopMetal fill, and our own tiled fill adds Activ, GatPoly and Metal1 to Metal5. The kit's
# Activ and poly fill had taken 21 GB on this die and not ended after 12 minutes. The seal ring
# script passes its width to the ring's extent along y and its height along x, so the die's
# height goes in as the width.
KIT_KLAYOUT := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
KIT_SCRIPTS := $(KIT_KLAYOUT)/tech/scripts
KIT_KLAYOUT_ENV := KLAYOUT_PATH=$(KIT_KLAYOUT) PDK=ihp-sg13g2

# The floorplan records the bond pads' places beside its database.
$(BUILD)/floorplan/bond_pads.tcl: $(BUILD)/floorplan/floorplan.odb ;

$(eval $(call stamp,gds,flow/gds.tcl flow/merge_gds.py flow/fill_gds.py $(FLOW_COMMON) tools/tools.mk $(BUILD)/fill/fill.odb \
	$(BUILD)/floorplan/bond_pads.tcl,$(LAYOUT_COMMAND)))

$(BUILD)/final/comber_afc.gds: $(BUILD)/stamps/gds.sha
	@mkdir -p $(@D)
	$(call lay_out,flow/gds.tcl,$(@D)/gds.log)
	klayout -zz -r flow/merge_gds.py -rd inputs=$(@D)/gds_inputs.json -rd output=$(@D)/merged.gds > $(@D)/merge.log 2>&1
	die="import json; d = json.load(open('$(@D)/gds_inputs.json'))"; \
	$(KIT_KLAYOUT_ENV) klayout -n sg13g2 -zz -r $(KIT_SCRIPTS)/sealring.py \
		-rd width=$$(python3 -c "$$die; print(d['height'])") -rd height=$$(python3 -c "$$die; print(d['width'])") \
		-rd input=$(@D)/merged.gds -rd output=$(@D)/sealed.gds > $(@D)/sealring.log 2>&1
	$(KIT_KLAYOUT_ENV) klayout -n sg13g2 -zz -r $(KIT_SCRIPTS)/filler.py -rd output_file=$(@D)/topmetal.gds -rd no_activ \
		-rd no_metal $(@D)/sealed.gds > $(@D)/filler.log 2>&1
	klayout -zz -r flow/fill_gds.py -rd input=$(@D)/topmetal.gds -rd output=$(@D)/filled.gds -rd threads=$(THREADS) \
		> $(@D)/fill.log 2>&1
	mv $(@D)/filled.gds $@
	rm -f $(@D)/merged.gds $(@D)/sealed.gds $(@D)/topmetal.gds

# HAND-OFF VIEWS
# The layout session extracts once and writes the SPEF of every corner, the LEF abstract and the
# netlist. Each timing model is written in a session of its own from that corner's SPEF and from
# constraints without the board's driving cell, which would otherwise count into every arc of
# the model. The mode constraints are handed over as sign-off reads them.
VIEW_FOLDER := $(BUILD)/views
VIEW_CORNERS := slow typical fast
VIEW_MODES := func shift
LAYOUT_VIEWS := $(VIEW_FOLDER)/comber_afc.lef $(VIEW_FOLDER)/comber_afc.v \
	$(foreach corner,$(VIEW_CORNERS),$(VIEW_FOLDER)/comber_afc_$(corner).spef)
TIMING_VIEWS := $(foreach corner,$(VIEW_CORNERS),$(VIEW_FOLDER)/comber_afc_$(corner).lib)
MODE_VIEWS := $(foreach mode,$(VIEW_MODES),$(VIEW_FOLDER)/comber_afc_$(mode).sdc)

views: $(BUILD)/final/comber_afc.gds $(LAYOUT_VIEWS) $(TIMING_VIEWS) $(MODE_VIEWS)

$(LAYOUT_VIEWS) &: $(FUNC_SDC) $(BUILD)/final/comber_afc.gds flow/views.tcl $(ROUTE_COMMON)
	@mkdir -p $(VIEW_FOLDER)
	VIEW_KIND=layout VIEW_CORNER=slow VIEW_SDC=$(FUNC_SDC) VIEW_FOLDER=$(VIEW_FOLDER) $(call lay_out,flow/views.tcl,$(VIEW_FOLDER)/layout.log)

$(VIEW_FOLDER)/model.sdc: $(FUNC_SDC)
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

$(VIEW_FOLDER)/comber_afc_%.lib: $(VIEW_FOLDER)/model.sdc $(VIEW_FOLDER)/comber_afc_%.spef flow/views.tcl $(ROUTE_COMMON)
	VIEW_KIND=model VIEW_CORNER=$* VIEW_SDC=$< VIEW_FOLDER=$(VIEW_FOLDER) $(call lay_out,flow/views.tcl,$(@D)/model_$*.log)

$(MODE_VIEWS): $(VIEW_FOLDER)/comber_afc_%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	cp $< $@

# VIEW READ-BACK
# Each view is read by another tool than the one that wrote it: the abstract and the timing
# models by OpenROAD with the functional constraints, the GDS by KLayout and the netlist by the
# equivalence check against the RTL. The port timing of the models is then compared with flat
# timing of the same layout on sign-off's parasitics and Liberty, so sign-off must have run on it.
READBACK := $(BUILD)/views_readback
SIGNOFF_OUT ?= build/signoff/comber_afc

.PHONY: views-readback readback-timing readback-flat readback-compare readback-gds readback-netlist

views-readback: readback-gds readback-timing readback-compare readback-netlist

readback-timing: $(LAYOUT_VIEWS) $(TIMING_VIEWS) $(MODE_VIEWS)
	@mkdir -p $(READBACK)
	for corner in $(VIEW_CORNERS); do \
		VIEW_FOLDER=$(VIEW_FOLDER) READBACK_CORNER=$$corner READBACK_OUT=$(READBACK)/func_$$corner \
			openroad -no_splash -threads 1 -exit scripts/readback_timing.tcl > $(READBACK)/func_$$corner.log 2>&1 \
			|| { grep -E '^(FAIL|Error)' $(READBACK)/func_$$corner.log || tail -5 $(READBACK)/func_$$corner.log; exit 1; }; \
		tail -1 $(READBACK)/func_$$corner.log; \
	done

# Sign-off's endpoint table keeps one path for each endpoint, which hides a port whose first
# register has a worse path from elsewhere, so each port's worst path is searched on its own.
readback-flat: $(BUILD)/final/comber_afc.gds
	@mkdir -p $(READBACK)/flat
	for pair in $(foreach corner,$(VIEW_CORNERS),$(corner):$(signoff_corner_$(corner))); do \
		corner=$${pair%%:*}; \
		FLAT_CORNER=$$corner FLAT_DEF=$(BUILD)/final/comber_afc.def FLAT_SPEF=$(SIGNOFF_OUT)/parasitics/$${pair#*:}.spef \
			FLAT_OUT=$(READBACK)/flat/func_$$corner.tsv \
			openroad -no_splash -threads 1 -exit scripts/flat_port_timing.tcl > $(READBACK)/flat/func_$$corner.log 2>&1 \
		|| { grep -E '^Error' $(READBACK)/flat/func_$$corner.log || tail -5 $(READBACK)/flat/func_$$corner.log; exit 1; }; \
		tail -1 $(READBACK)/flat/func_$$corner.log; \
	done

readback-compare: readback-timing readback-flat
	python3 scripts/compare_port_timing.py --readback $(READBACK) --signoff $(SIGNOFF_OUT) --flat $(READBACK)/flat \
		--def $(BUILD)/final/comber_afc.def --limits signoff/comber_afc.limits.toml > $(READBACK)/compare.log 2>&1 \
		|| { grep -E 'FAIL|DISAGREES' $(READBACK)/compare.log; exit 1; }
	@tail -1 $(READBACK)/compare.log

readback-gds: $(BUILD)/final/comber_afc.gds
	@mkdir -p $(READBACK)
	klayout -zz -r scripts/readback_gds.py -rd gds=$< -rd def=$(BUILD)/final/comber_afc.def -rd top=comber_afc \
		> $(READBACK)/gds.log 2>&1 || { grep FAIL $(READBACK)/gds.log || tail -5 $(READBACK)/gds.log; exit 1; }
	@tail -1 $(READBACK)/gds.log

# The checker needs the build folder's real path.
readback-netlist: $(VIEW_FOLDER)/comber_afc.v
	$(call prove_view_equal,$(realpath $(BUILD))/views_readback/equiv,$<,$(RTL),$(BUILD)/synth/stages)

# PICTURE OF THE FINAL LAYOUT
$(BUILD)/pictures/routed.png: $(BUILD)/final/comber_afc.gds flow/picture.tcl
	@mkdir -p $(@D)
	PICTURE_DEF=$(BUILD)/final/comber_afc.def PICTURE_PNG=$@ PICTURE_RESOLUTION=2 QT_QPA_PLATFORM=offscreen \
		openroad -no_splash -exit flow/picture.tcl > $(@D)/routed.log 2>&1

# LAYOUT CHECKS
# Insertion delay and skew of the tree at every corner, and the share of hold buffers, on the
# database of CHECK_STAGE.
CHECK_STAGE ?= fill

check-clock-tree: $(BUILD)/$(CHECK_STAGE)/$(CHECK_STAGE).odb
	for corner in slow typical fast; do \
		CHECK_CORNER=$$corner CHECK_DB=$< $(call lay_out,scripts/check_clock_tree.tcl,$(<D)/clock_tree_$$corner.log) \
			|| { grep -E '^(FAIL|Error)' $(<D)/clock_tree_$$corner.log; exit 1; }; \
		grep -E '^(pass|FAIL|depth)' $(<D)/clock_tree_$$corner.log; \
	done

# Max transition on every pin but the board side of the pads, at every corner on the flow's
# extraction, before the GDS stage takes the bond pads out of the database. Sign-off's electrical
# check judges the final layout.
check-slew: $(BUILD)/$(CHECK_STAGE)/$(CHECK_STAGE).odb
	for corner in slow typical fast; do \
		CHECK_CORNER=$$corner CHECK_DB=$< $(call lay_out,scripts/check_slew.tcl,$(<D)/slew_$$corner.log) \
			|| { grep -E '^(FAIL|Error)' $(<D)/slew_$$corner.log || tail -3 $(<D)/slew_$$corner.log; exit 1; }; \
		grep -E '^(pass|FAIL)' $(<D)/slew_$$corner.log; \
	done

check-hold-buffers: $(BUILD)/$(CHECK_STAGE)/$(CHECK_STAGE).odb
	CHECK_DB=$< $(call lay_out,scripts/check_hold_buffers.tcl,$(<D)/hold_buffers.log) \
		|| { tail -1 $(<D)/hold_buffers.log; exit 1; }
	@grep 'hold buffers' $(<D)/hold_buffers.log

check-layout: check-clock-tree check-hold-buffers check-slew

# INSERTION SPLIT
# The clk path to the latest flip-flop and to the latest SRAM pin at the slow corner, split into
# pad, trunk, gates, trees and balancing, on the database of CHECK_STAGE. Its total must match
# the figure in the clock tree check's log of that database, so that check runs first. The
# database is read as it stands and never rebuilt, so that BUILD can name the build folder of
# a release, and INSERTION_FOLDER then takes the table and the extraction elsewhere.
INSERTION_FOLDER ?= $(BUILD)/$(CHECK_STAGE)
INSERTION_DB = $(BUILD)/$(CHECK_STAGE)/$(CHECK_STAGE).odb

.PHONY: insertion-split

insertion-split:
	@test -f $(INSERTION_DB) || { echo "FAIL  no database $(INSERTION_DB)"; exit 1; }
	@mkdir -p $(INSERTION_FOLDER)
	CHECK_CORNER=slow CHECK_DB=$(INSERTION_DB) CLOCK_TREE_LOG=$(BUILD)/$(CHECK_STAGE)/clock_tree_slow.log \
		INSERTION_FOLDER=$(INSERTION_FOLDER) $(call lay_out,scripts/insertion_split.tcl,$(INSERTION_FOLDER)/insertion_split_slow.log) \
		|| { grep -E '^(FAIL|Error)' $(INSERTION_FOLDER)/insertion_split_slow.log || tail -3 $(INSERTION_FOLDER)/insertion_split_slow.log; exit 1; }
	@cat $(INSERTION_FOLDER)/insertion_split_slow.txt

# CLOCK NETWORK
# Cells, wire, levels and power of the clk network ahead of the clock gates and behind them, on
# the database of CHECK_STAGE.
.PHONY: clock-network

clock-network: $(BUILD)/$(CHECK_STAGE)/$(CHECK_STAGE).odb
	CHECK_DB=$< $(call lay_out,scripts/clock_network.tcl,$(<D)/clock_network.log) \
		|| { grep -E '^(FAIL|Error)' $(<D)/clock_network.log; exit 1; }
	@grep -v -E '^\[(INFO|WARNING)|^read |generated-by' $(<D)/clock_network.log

# SRAM TABLE
# Clock arrival and worst setup and hold slack at each SRAM, one session a corner. The hand-off
# table reads the parasitics of the last whole sign-off run, which extracts every corner with
# nominal values. SRAM_EXTRACTION=flow reads the flow's own extraction instead, which
# check-clock-tree leaves beside the database of CHECK_STAGE, with the flow's corner scaling.
SRAM_TABLE := $(BUILD)/sram_table
SRAM_EXTRACTION ?= signoff
SIGNOFF_PARASITICS := build/signoff/comber_afc/parasitics
signoff_corner_slow := slow_1p08V_125C
signoff_corner_typical := typ_1p20V_25C
signoff_corner_fast := fast_1p32V_m40C
ifeq ($(SRAM_EXTRACTION),signoff)
table_spef = $(SIGNOFF_PARASITICS)/$(signoff_corner_$(1)).spef
table_scale = 1.0
else
table_spef = $(BUILD)/$(CHECK_STAGE)/$(CHECK_STAGE)_clock_$(1).spef
table_scale = flow
endif

.PHONY: sram-table

sram-table: $(BUILD)/$(CHECK_STAGE)/$(CHECK_STAGE).odb
	@mkdir -p $(SRAM_TABLE)
	for corner in slow typical fast; do \
		case $$corner in \
			slow) spef=$(call table_spef,slow) scale=$(call table_scale,slow) ;; \
			typical) spef=$(call table_spef,typical) scale=$(call table_scale,typical) ;; \
			fast) spef=$(call table_spef,fast) scale=$(call table_scale,fast) ;; \
		esac; \
		CHECK_CORNER=$$corner CHECK_DB=$< TABLE_FOLDER=$(SRAM_TABLE) TABLE_SPEF=$$spef TABLE_SCALE=$$scale \
			$(call lay_out,scripts/sram_table.tcl,$(SRAM_TABLE)/sram_table_$$corner.log) \
			|| { grep -E '^(FAIL|Error|\[ERROR)' $(SRAM_TABLE)/sram_table_$$corner.log || tail -5 $(SRAM_TABLE)/sram_table_$$corner.log; exit 1; }; \
	done
	{ echo 'SRAM clock arrival and slack'; echo '============================'; echo; \
		cat $(foreach corner,slow typical fast,$(SRAM_TABLE)/sram_table_$(corner).rst); } > $(SRAM_TABLE)/sram_table.rst
	@cat $(SRAM_TABLE)/sram_table.rst

# The hand-over copy of the table, committed with this rule.
doc/sram_table.rst: sram-table
	{ echo 'SRAM clock arrival and slack'; echo '============================'; echo; \
		echo 'Generated by ``make doc/sram_table.rst`` (``scripts/sram_table.tcl``) from the parasitics'; \
		echo "that the whole sign-off run extracted from the filled database, built from commit $$(git rev-parse --short HEAD)."; \
		tail -n +3 $(SRAM_TABLE)/sram_table.rst; } > $@

# POWER AND CLOCK TREE BREAKDOWN
# Sign-off's per-instance power of the last whole run, by cell class and by unit, and the levels
# of the clk tree from its pad. POWER_TABLE and POWER_DEF name another run's table and DEF.
POWER_TABLE ?= build/signoff/comber_afc/power/instances.tsv
POWER_DEF ?= $(BUILD)/final/comber_afc.def

.PHONY: power-breakdown clock-tree-report clock-skew-trace

power-breakdown:
	@mkdir -p $(BUILD)/power_breakdown
	python3 scripts/power_breakdown.py $(POWER_TABLE) $(POWER_DEF) --csv $(BUILD)/power_breakdown/units.csv \
		> $(BUILD)/power_breakdown/breakdown.txt
	@cat $(BUILD)/power_breakdown/breakdown.txt

# Sign-off's clock_skew_ns is the largest spread of arrival over one clock's sinks in any mode and
# corner; the trace names the mode, corner and sinks that set it.
SIGNOFF_TIMING ?= build/signoff/comber_afc/timing

clock-skew-trace:
	@mkdir -p $(BUILD)/power_breakdown
	python3 scripts/trace_clock_skew.py $(SIGNOFF_TIMING) \
		--figure $$(python3 -c "import json; print(json.load(open('$(SIGNOFF_TIMING)/../report.json'))['figures']['clock_skew_ns'])") \
		> $(BUILD)/power_breakdown/clock_skew.txt
	@tail -1 $(BUILD)/power_breakdown/clock_skew.txt

clock-tree-report:
	@mkdir -p $(BUILD)/power_breakdown
	TREE_DEF=$(POWER_DEF) openroad -no_splash -exit scripts/clock_tree_report.tcl > $(BUILD)/power_breakdown/tree.log 2>&1 \
		|| { grep -E '^(FAIL|Error)' $(BUILD)/power_breakdown/tree.log; exit 1; }
	@grep -v -E '^\[(INFO|WARNING)' $(BUILD)/power_breakdown/tree.log

# HELD RESET POWER
# Power at the typical corner from the activity of the held-reset run, on the final database
# with sign-off's typical extraction, split by report group and by cell class. It fails above
# the release 1.3 target of 2.5 mW. ACTIVITY_POWER_FILE can also name sign-off's own activity
# file, to compare the script with sign-off's figure.
HELD_RESET_POWER_LIMIT ?= 2.5
ACTIVITY_POWER_DB ?= $(BUILD)/final/comber_afc.odb
ACTIVITY_POWER_SPEF ?= $(SIGNOFF_PARASITICS)/$(signoff_corner_typical).spef
ACTIVITY_POWER_FILE ?= $(HELD_RESET_OUT)/netlist/held_reset.saif
ACTIVITY_POWER_OUT ?= $(HELD_RESET_OUT)/power

.PHONY: held-reset-power

held-reset-power:
	@mkdir -p $(ACTIVITY_POWER_OUT)
	POWER_DB=$(ACTIVITY_POWER_DB) POWER_SPEF=$(ACTIVITY_POWER_SPEF) POWER_ACTIVITY=$(ACTIVITY_POWER_FILE) \
		POWER_FOLDER=$(ACTIVITY_POWER_OUT) $(call lay_out,scripts/activity_power.tcl,$(ACTIVITY_POWER_OUT)/power.log) \
		|| { grep -E '^(FAIL|Error|\[ERROR)' $(ACTIVITY_POWER_OUT)/power.log || tail -5 $(ACTIVITY_POWER_OUT)/power.log; exit 1; }
	@grep -E '^(ACTIVITY|CLOCK|ANNOTATED)' $(ACTIVITY_POWER_OUT)/power.log
	@cat $(ACTIVITY_POWER_OUT)/report_power.txt
	python3 scripts/power_breakdown.py $(ACTIVITY_POWER_OUT)/instances.tsv $(POWER_DEF) \
		--csv $(ACTIVITY_POWER_OUT)/units.csv > $(ACTIVITY_POWER_OUT)/breakdown.txt
	@cat $(ACTIVITY_POWER_OUT)/breakdown.txt
	@total=$$(awk '$$1 == "Total" && NF == 6 { printf "%.3f", $$5 * 1000 }' $(ACTIVITY_POWER_OUT)/report_power.txt); \
		[ -n "$$total" ] || { echo "FAIL  no total in $(ACTIVITY_POWER_OUT)/report_power.txt"; exit 1; }; \
		if awk -v total=$$total -v limit=$(HELD_RESET_POWER_LIMIT) 'BEGIN { exit !(total <= limit) }'; then \
			echo "pass  held-reset power $$total mW, limit $(HELD_RESET_POWER_LIMIT) mW"; \
		else \
			echo "FAIL  held-reset power $$total mW, above the limit of $(HELD_RESET_POWER_LIMIT) mW"; exit 1; \
		fi

# PAD LIST AND BOND DIAGRAM
# The pad list with the bond pad positions, and the bond diagram it shows, for chip integration.
# Both are committed with these rules. The final DEF is written with the GDS.
doc/pad_list.rst: $(BUILD)/final/comber_afc.gds scripts/pad_list.py doc/figures/bond_diagram.png
	python3 scripts/pad_list.py $(BUILD)/final/comber_afc.def $(BUILD)/final/comber_afc.gds $@

doc/figures/bond_diagram.png: $(BUILD)/final/comber_afc.gds scripts/bond_diagram.py scripts/pad_list.py
	QT_QPA_PLATFORM=offscreen klayout -z -nc -rx -r scripts/bond_diagram.py -rd def=$(BUILD)/final/comber_afc.def -rd gds=$(BUILD)/final/comber_afc.gds -rd output=$@
