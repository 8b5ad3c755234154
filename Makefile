# Vertex shader build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

FLOW_DIR ?= build/flow
NUM_CORES ?= 8
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
KIT_DIR ?= $(PDK_ROOT)/ihp-sg13g2
PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
TCLSH ?= tclsh
OPENROAD ?= openroad

# ORFS run
# ORFS runs from the project root, because the SDC sources its neighbours by relative path, as
# sign-off reads it.
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(abspath $(FLOW_DIR)) \
	NUM_CORES=$(NUM_CORES) \
	VERILOG_FILES="$(abspath $(RTL_FILES))"
RESULTS = $(FLOW_DIR)/results/ihp-sg13g2/vshader/base
REPORTS = $(FLOW_DIR)/reports/ihp-sg13g2/vshader/base
STAMPS = $(FLOW_DIR)/stamps

# Stage inputs
COMMON_INPUTS = flow/config.mk flow/reset_arcs.tcl
SYNTH_INPUTS = $(COMMON_INPUTS) flow/synth.mk $(RTL_FILES)
SDC_INPUTS = constraints/vshader_func.sdc constraints/grade_change.tcl
FLOORPLAN_INPUTS = $(COMMON_INPUTS) flow/floorplan.mk flow/core_size.mk flow/make_tracks.tcl \
	flow/fastroute.tcl flow/scan_replace.tcl flow/lookup.tcl flow/macro_place.tcl flow/rows.tcl \
	flow/pdn.tcl flow/pdn_finish.tcl flow/sram_layout.tcl
PLACE_INPUTS = $(COMMON_INPUTS) flow/place.mk flow/lookup.tcl flow/scan_stitch.tcl flow/pin_place.tcl \
	flow/supply_connect.tcl flow/sram_cells.tcl flow/sram_release.tcl flow/sram_layout.tcl \
	flow/place_regions.tcl flow/gap_blockages.tcl flow/zones.tcl flow/signal_zones.tcl \
	flow/place_repair.tcl flow/detail_place_finish.tcl flow/zone_buffers.tcl flow/rebuffer_chains.tcl

# Run a stage only when the content of its inputs, its upstream stage included, has changed
# $(1) stage, $(2) input files, $(3) product, $(4) commands
define stage
	@mkdir -p $(STAMPS)
	@hash=$$(cat $(2) | sha1sum | cut -d' ' -f1) || exit 1; \
	if [ -f $(3) ] && [ "$$hash" = "$$(cat $(STAMPS)/$(1) 2>/dev/null)" ]; then \
		echo "$(1): inputs unchanged, keeping $(3)"; \
	else \
		echo "$(1): running"; \
		rm -f $(STAMPS)/$(1); \
		$(4) && echo $$hash > $(STAMPS)/$(1); \
	fi
endef

.PHONY: grade synth floorplan place dplace core-size check-floorplan check-floorplan-bad

# Grade change
grade:
	$(TCLSH) scripts/derive_grade.tcl $(KIT_DIR) constraints/grade_change.tcl doc/grade_change.rst

# Synthesis
# The SDC goes in place of synthesis' own copy, so that a change to it reruns only the netlist read.
synth:
	$(call stage,yosys,$(SYNTH_INPUTS),$(RESULTS)/1_2_yosys.v,$(ORFS) do-yosys-canonicalize do-yosys)
	$(call stage,synth,$(SDC_INPUTS) $(RESULTS)/1_2_yosys.v,$(RESULTS)/1_synth.odb,cp constraints/vshader_func.sdc $(RESULTS)/1_2_yosys.sdc && $(ORFS) do-1_synth)

# Core outline from the synthesized area
core-size: synth
	$(TCLSH) scripts/derive_core_size.tcl $(REPORTS)/synth_stat.txt $(PLATFORM_DIR) flow/core_size.mk

# Floorplan, macros, rows and grid
floorplan: synth
	$(call stage,floorplan,$(FLOORPLAN_INPUTS) $(STAMPS)/synth,$(RESULTS)/2_floorplan.odb,$(ORFS) do-floorplan)

# Global placement, which is where CI stops
place: floorplan
	$(call stage,place,$(PLACE_INPUTS) $(STAMPS)/floorplan,$(RESULTS)/3_3_place_gp.odb,$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp)

# Repair and detailed placement
dplace: place
	$(call stage,dplace,$(STAMPS)/place,$(RESULTS)/3_place.odb,$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc)

# Floorplan and scan check
# The check compares the committed core with the area of the current synthesis.
CHECK_DB ?= $(RESULTS)/3_3_place_gp.odb
CHECK_ENV = CHECK_SETTINGS="flow/config.mk flow/core_size.mk" \
	LOGIC_AREA=$$(sed -n 's/^CORE_LOGIC_AREA = //p' $(FLOW_DIR)/core_size.current.mk)

$(FLOW_DIR)/core_size.current.mk: $(STAMPS)/synth
	$(TCLSH) scripts/derive_core_size.tcl $(REPORTS)/synth_stat.txt $(PLATFORM_DIR) $@

check-floorplan: place $(FLOW_DIR)/core_size.current.mk
	$(CHECK_ENV) CHECK_DB=$(CHECK_DB) $(OPENROAD) -no_init -no_splash -exit scripts/check_floorplan.tcl

# Show that the check fails on a turned SRAM and a pin on the wrong edge
check-floorplan-bad: place $(FLOW_DIR)/core_size.current.mk
	@mkdir -p $(FLOW_DIR)/cases
	GOOD_DB=$(CHECK_DB) BAD_DB=$(FLOW_DIR)/cases/misplaced_sram.odb \
		$(OPENROAD) -no_init -no_splash -exit tests/cases/misplaced_sram.tcl
	$(CHECK_ENV) CHECK_DB=$(FLOW_DIR)/cases/misplaced_sram.odb \
		$(OPENROAD) -no_init -no_splash -exit scripts/check_floorplan.tcl \
		| tee $(FLOW_DIR)/cases/misplaced_sram.log; test $${PIPESTATUS[0]} -ne 0
	grep -q 'FAIL  SRAM u_in_ram_b_lo orientation' $(FLOW_DIR)/cases/misplaced_sram.log
	grep -q 'FAIL  pin sides' $(FLOW_DIR)/cases/misplaced_sram.log
	grep -q 'FAIL  SRAM u_out_ram_a_lo.u_sram legal' $(FLOW_DIR)/cases/misplaced_sram.log
	grep -q 'FAIL  supply pins' $(FLOW_DIR)/cases/misplaced_sram.log
	grep -Eq 'checks, [1-9][0-9]* failed' $(FLOW_DIR)/cases/misplaced_sram.log
	@echo "check-floorplan-bad: the check failed as expected"

# Reference model, scalar unit test and integration checks
include model/model.mk
include tests/scalar/scalar.mk
include tests/checks.mk
include tests/clock/clock.mk
include tests/release/release.mk
include tests/hold/hold.mk
include tests/reset/reset.mk
include tests/drt_readback/drt_readback.mk
include doc/integration.mk

.PHONY: ci
ci:
	scripts/run_ci.sh

# Routing, antenna repair and fill cells
ROUTE_INPUTS = $(COMMON_INPUTS) flow/route.mk flow/grt_layers.tcl flow/layer_rc.tcl flow/drt_layers.tcl flow/grt_finish.tcl flow/grt_trunks.tcl flow/cts_trunks.tcl constraints/grade_change.tcl

.PHONY: route final handoff power-sources signoff

route: cts
	$(call stage,route,$(ROUTE_INPUTS) $(STAMPS)/cts,$(RESULTS)/5_route.odb,$(ORFS) do-5_1_grt do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)

# Timing ECO on the routed database
# The ECO repairs on the extracted routed wires, routes the edited nets again and the rest from
# their kept wires, in a flow variant of its own.
include flow/eco.mk
ECO_RESULTS = $(FLOW_DIR)/results/ihp-sg13g2/vshader/eco
ECO_INPUTS = flow/eco.tcl flow/eco_common.tcl flow/eco.mk flow/rebuffer_chains.tcl flow/cts_trunks.tcl flow/grt_layers.tcl flow/layer_rc.tcl flow/drt_layers.tcl flow/grt_trunks.tcl flow/fastroute.tcl \
	flow/drt_readback.tcl flow/zones.tcl flow/signal_zones.tcl flow/reset_arcs.tcl $(SDC_INPUTS)

.PHONY: eco
eco: route
	$(call stage,eco,$(ECO_INPUTS) $(STAMPS)/route,$(ECO_RESULTS)/7_eco.odb,\
		$(ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=7_eco $(ECO_SETTINGS) \
		ECO_INPUT_DB=$(abspath $(RESULTS)/5_route.odb) ECO_OUTPUT_DB=$(abspath $(ECO_RESULTS)/7_eco.odb))

# Timing fix on the ECO's routed database
# Slew, setup and hold repair on the extraction of the ECO's final routes, with only the changed
# cells' nets routed again and the result searched for open nets.
include flow/eco_fix.mk
ECO_FIX_INPUTS = flow/eco_fix.tcl flow/eco_fix.mk scripts/spef_opens.py $(ECO_INPUTS)

.PHONY: eco-fix
eco-fix: eco
	$(call stage,eco_fix,$(ECO_FIX_INPUTS) $(STAMPS)/eco,$(ECO_RESULTS)/7_eco_fix.odb,\
		$(ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/eco_fix.tcl RUN_LOG_NAME_STEM=7_eco_fix \
		$(ECO_SETTINGS) $(ECO_FIX_SETTINGS) \
		ECO_INPUT_DB=$(abspath $(ECO_RESULTS)/7_eco.odb) ECO_OUTPUT_DB=$(abspath $(ECO_RESULTS)/7_eco_fix.odb))

# Final database, netlist, parasitics and GDS
# The flow's finishing steps run in the ECO variant on the ECO's database, or with
# FINAL_FROM=eco_fix on the timing fix's. The timing fix is not in the chain by default: of its
# forms, three ended worse than their input on the layouts of runs r13 and clean14, and the one that
# ended better there (probe h4, electrical repair alone) ended worse in setup at sign-off on run
# clean17's layout, with hold repair (probe h5; record *Timing fix on the ECO's routed layout*).
FINAL_FROM ?= eco

final: $(subst _,-,$(FINAL_FROM))
	$(call stage,final,flow/eco_names.tcl $(STAMPS)/$(FINAL_FROM),$(ECO_RESULTS)/6_final.gds,\
		cp $(RESULTS)/5_route.sdc $(ECO_RESULTS)/5_route.sdc && \
		cp $(RESULTS)/5_route.sdc $(ECO_RESULTS)/6_1_fill.sdc && \
		ECO_DB=$(ECO_RESULTS)/7_$(FINAL_FROM).odb NAMED_DB=$(ECO_RESULTS)/6_1_fill.odb \
			$(OPENROAD) -no_init -no_splash -exit flow/eco_names.tcl && \
		$(ORFS) FLOW_VARIANT=eco do-6_final.sdc do-6_report do-gds)

# Hand-off views
include flow/handoff.mk

handoff: final
	$(MAKE) --no-print-directory handoff-views

# Supply feed points for the IR-drop analysis, from the floorplan's grid
power-sources: floorplan
	GRID_DB=$(RESULTS)/2_floorplan.odb SOURCES_TOML=signoff/power_sources.toml \
		$(OPENROAD) -no_init -no_splash -exit scripts/power_sources.tcl

# Full sign-off from a clean checkout
# The flow runs to GDS, the command judges the result, and the project's own checks run on the
# final layout. Every own check runs even after one fails, and the target fails at the end unless
# the command's verdict is SIGNOFF PASS and every own check passed. The command exits non-zero on
# SIGNOFF FAIL, so its exit status is ignored here and its verdict line is read instead.
SIGNOFF_OUT ?= build/signoff/vshader
# SIGNOFF_ARGS = --record renews runs/signoff.csv with the run's figures.
SIGNOFF_ARGS ?=
# The clock checks read the parasitics that sign-off extracted for each corner.
CLOCK_SPEF_DIR = $(FLOW_DIR)/clock/spef
FINAL_DB = $(ECO_RESULTS)/6_final.odb

signoff: final
	GRID_DB=$(RESULTS)/2_floorplan.odb SOURCES_TOML=$(FLOW_DIR)/power_sources.toml \
		$(OPENROAD) -no_init -no_splash -exit scripts/power_sources.tcl
	diff -q $(FLOW_DIR)/power_sources.toml signoff/power_sources.toml
	mkdir -p $(dir $(SIGNOFF_OUT))
	-signoff run signoff/vshader.toml -j $(NUM_CORES) --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS) 2>&1 | tee $(SIGNOFF_OUT).log
	mkdir -p $(CLOCK_SPEF_DIR)
	ln -sf $(abspath $(SIGNOFF_OUT))/parasitics/slow_1p08V_125C.spef $(CLOCK_SPEF_DIR)/slow.spef
	ln -sf $(abspath $(SIGNOFF_OUT))/parasitics/fast_1p32V_m40C.spef $(CLOCK_SPEF_DIR)/fast.spef
	ln -sf $(abspath $(SIGNOFF_OUT))/parasitics/typ_1p20V_25C.spef $(CLOCK_SPEF_DIR)/typical.spef
	@failed=""; \
	for check in \
		"check-scan SCAN_DB=$(FINAL_DB) SCAN_NETLIST=$(CHECKS_DIR)/scan/vshader_final.v" \
		"check-xprop" \
		"check-clock-slew CLOCK_DB=$(FINAL_DB) CHECK_SPEF=$(CLOCK_SPEF_DIR)/CORNER.spef" \
		"check-clock-latency CLOCK_DB=$(FINAL_DB) CHECK_SPEF=$(CLOCK_SPEF_DIR)/CORNER.spef" \
		"check-reset-timing RESET_DB=$(FINAL_DB)" \
		"report-setup-no-clear RESET_DB=$(FINAL_DB)" \
		"report-trunks TRUNK_DB=$(FINAL_DB)" \
		"check-tm2 GDS=$(ECO_RESULTS)/6_final.gds" \
		"check-floorplan CHECK_DB=$(FINAL_DB)" \
		"check-zones ZONES_DB=$(FINAL_DB)"; do \
		echo "signoff: make $$check"; \
		$(MAKE) --no-print-directory $$check || failed="$$failed $${check%% *}"; \
	done; \
	verdict=$$(grep -Eo '^SIGNOFF [A-Z]+' $(SIGNOFF_OUT).log | tail -1); \
	echo "signoff: the command ended $${verdict:-without a verdict}"; \
	if [ -n "$$failed" ]; then echo "signoff: own checks failed:$$failed"; fi; \
	test "$$verdict" = "SIGNOFF PASS" && test -z "$$failed"

# Layout picture for the README
IMAGE_DB ?= $(RESULTS)/3_place.odb
IMAGE_FILE ?= runs/layout.png

.PHONY: image
image:
	@mkdir -p $(FLOW_DIR)/image
	IMAGE_DB=$(IMAGE_DB) IMAGE_DEF=$(FLOW_DIR)/image/layout.def $(OPENROAD) -no_init -no_splash -exit scripts/write_def.tcl
	klayout -zz -r scripts/layout_image.py -rd def_file=$(FLOW_DIR)/image/layout.def -rd out_file=$(IMAGE_FILE) -rd width=720

# SRAM read and write paths at placement
.PHONY: sram-paths
sram-paths: dplace
	PLACED_DB=$(RESULTS)/3_place.odb PLACED_SDC=$(RESULTS)/3_place.sdc SRAM_VIEWS=$(KIT_DIR)/libs.ref/sg13g2_sram/lib \
		$(OPENROAD) -no_init -no_splash -exit scripts/sram_paths.tcl

# RTL lint
.PHONY: lint
lint:
	verilator --lint-only -Wall --top-module vshader tests/lint/waivers.vlt tests/lint/kit_cells.sv $(RTL_FILES)
	@echo "lint: rtl clean under -Wall"
