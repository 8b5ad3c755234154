# Scan, four-state and TopMetal2 checks

CHECKS_DIR ?= build/checks
CHECK_JOBS ?= 4
PYTHON_EXE ?= python3
VERILATOR ?= verilator
IVERILOG ?= iverilog
VVP ?= vvp
YOSYS ?= yosys
STDCELL_DIR = $(KIT_DIR)/libs.ref/sg13g2_stdcell
SRAM_DIR = $(KIT_DIR)/libs.ref/sg13g2_sram/verilog
SRAM_MODELS = $(SRAM_DIR)/RM_IHPSG13_1P_256x64_c2_bm_bist.v $(SRAM_DIR)/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
	$(SRAM_DIR)/RM_IHPSG13_1P_core_behavioral_bm_bist.v

.PHONY: check-scan check-scan-bad check-xprop check-xprop-bad check-tm2 check-tm2-bad check-zones check-zones-bad \
	check-spef-opens-bad

# Scan shift simulation of the placed netlist
SCAN_DB ?= $(RESULTS)/3_place.odb
SCAN_NETLIST ?= $(CHECKS_DIR)/scan/vshader_placed.v
SCAN_SEED ?= 1
SCAN_SIM = $(CHECKS_DIR)/scan/$(basename $(notdir $(SCAN_NETLIST)))/scan_sim

$(CHECKS_DIR)/scan/vshader_placed.v $(CHECKS_DIR)/scan/vshader_final.v: $(SCAN_DB)
	@mkdir -p $(@D)
	SCAN_DB=$< SCAN_NETLIST=$@ $(OPENROAD) -no_init -no_splash -threads $(CHECK_JOBS) -exit tests/scan/write_netlist.tcl

# Cell models from the typical Liberty, which leaves out the clock gate
$(CHECKS_DIR)/scan/cells.v: $(STDCELL_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
	@mkdir -p $(@D)
	$(YOSYS) -q -p "read_liberty -ignore_miss_func $<; write_verilog -noattr $@"

$(SCAN_SIM): $(SCAN_NETLIST) $(CHECKS_DIR)/scan/cells.v tests/scan/scan_tb.sv tests/scan/sg13g2_slgcp_1.v
	@mkdir -p $(@D)
	$(VERILATOR) --binary --timing -j $(CHECK_JOBS) --top-module scan_tb -DFUNCTIONAL \
		-Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN --x-initial unique --x-assign unique \
		-Mdir $(@D) -o scan_sim tests/scan/scan_tb.sv tests/scan/sg13g2_slgcp_1.v \
		$(CHECKS_DIR)/scan/cells.v $(SRAM_MODELS) $(SCAN_NETLIST) > $(@D)/build.log 2>&1 \
		|| { tail -20 $(@D)/build.log; exit 1; }

# The flops start from random values, so the first flush must clear them.
check-scan: $(SCAN_SIM)
	@echo "check-scan: $(SCAN_NETLIST)"
	$(SCAN_SIM) +verilator+quiet +verilator+seed+$(SCAN_SEED) +verilator+rand+reset+2 | tee $(<D)/scan.log
	@grep -Eq '^scan: [1-9][0-9]* passed, 0 failed$$' $(<D)/scan.log

# Show that the check fails on a chain with one scan input cut
check-scan-bad: $(SCAN_NETLIST)
	@mkdir -p $(CHECKS_DIR)/scan
	$(PYTHON_EXE) tests/scan/break_chain.py $(SCAN_NETLIST) $(CHECKS_DIR)/scan/vshader_cut.v
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-scan SCAN_NETLIST=$(CHECKS_DIR)/scan/vshader_cut.v \
		| tee $(CHECKS_DIR)/scan/cut.log; test $${PIPESTATUS[0]} -ne 0
	grep -q 'scan: FAIL: chain [0-7]: walking one did not reach' $(CHECKS_DIR)/scan/cut.log
	@echo "check-scan-bad: the check failed as expected"

# Four-state simulation of the RTL
# Icarus runs with -gsupported-assertions, so it keeps the assertions that it can evaluate and leaves out
# the concurrent ones.
XPROP_RTL ?= $(RTL_FILES)
XPROP_NAME ?= rtl
XPROP_DIR = $(CHECKS_DIR)/xprop/$(XPROP_NAME)

# Clock gate model and its latch primitive from the kit's cell library
$(CHECKS_DIR)/xprop/sg13g2_slgcp_1.v: $(STDCELL_DIR)/verilog/sg13g2_stdcell.v $(STDCELL_DIR)/verilog/sg13g2_udp.v
	@mkdir -p $(@D)
	{ echo '`timescale 1ns/10ps'; \
	  sed -n '/^module sg13g2_slgcp_1 /,/^endmodule/p' $(STDCELL_DIR)/verilog/sg13g2_stdcell.v; \
	  sed -n '/^primitive ihp_latch /,/^endprimitive/p' $(STDCELL_DIR)/verilog/sg13g2_udp.v; } > $@.tmp
	grep -q '^endprimitive' $@.tmp
	mv $@.tmp $@

check-xprop: $(CHECKS_DIR)/xprop/sg13g2_slgcp_1.v
	@mkdir -p $(XPROP_DIR)
	@echo "check-xprop: $(words $(XPROP_RTL)) RTL files"
	$(IVERILOG) -g2012 -gsupported-assertions -DFUNCTIONAL -s xprop_tb -o $(XPROP_DIR)/xprop.vvp \
		tests/xprop/xprop_tb.sv $(XPROP_RTL) $< $(SRAM_MODELS) 2>&1 | grep -v 'constant selects in always_'; \
		test $${PIPESTATUS[0]} -eq 0
	$(VVP) -n $(XPROP_DIR)/xprop.vvp | tee $(XPROP_DIR)/xprop.log
	@grep -Eq '^xprop: [1-9][0-9]* passed, 0 failed$$' $(XPROP_DIR)/xprop.log

# Show that the check fails on RTL whose vtx_valid flop has no reset
check-xprop-bad:
	$(PYTHON_EXE) tests/xprop/drop_reset.py rtl $(CHECKS_DIR)/xprop/no_reset_rtl
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-xprop XPROP_NAME=no_reset \
		XPROP_RTL="$$(ls $(CHECKS_DIR)/xprop/no_reset_rtl/*.sv | tr '\n' ' ')" \
		| tee $(CHECKS_DIR)/xprop/no_reset.log; test $${PIPESTATUS[0]} -ne 0
	grep -q 'xprop: FAIL: vtx_valid known in every cycle' $(CHECKS_DIR)/xprop/no_reset.log
	@echo "check-xprop-bad: the check failed as expected"

# TopMetal2 wide-line spacing
GDS ?= $(RESULTS)/6_final.gds

check-tm2:
	$(PYTHON_EXE) scripts/check_tm2_spacing.py $(GDS)

# Show that the check fails on straps 3 um apart and passes at 6 um
check-tm2-bad:
	@mkdir -p $(CHECKS_DIR)/tm2
	$(PYTHON_EXE) tests/tm2/draw_straps.py $(CHECKS_DIR)/tm2/straps_3um.gds --space 3
	$(PYTHON_EXE) tests/tm2/draw_straps.py $(CHECKS_DIR)/tm2/straps_6um.gds --space 6
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-tm2 GDS=$(CHECKS_DIR)/tm2/straps_6um.gds
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-tm2 GDS=$(CHECKS_DIR)/tm2/straps_3um.gds \
		| tee $(CHECKS_DIR)/tm2/straps_3um.log; test $${PIPESTATUS[0]} -ne 0
	grep -q 'tm2: FAIL: 1 TopMetal2 wide-line spacing violations' $(CHECKS_DIR)/tm2/straps_3um.log
	@echo "check-tm2-bad: the check failed as expected"

# Zone check of a placed or routed database
ZONES_DB ?= $(RESULTS)/3_place.odb

check-zones:
	CHECK_DB=$(ZONES_DB) $(OPENROAD) -no_init -no_splash -threads 1 -exit scripts/check_zones.tcl

# Show that the zone check fails on a flop moved out of its channel
check-zones-bad:
	@mkdir -p $(CHECKS_DIR)/zones
	CHECK_DB=$(ZONES_DB) CHECK_CASE=tests/cases/zone_break.tcl \
		$(OPENROAD) -no_init -no_splash -threads 1 -exit scripts/check_zones.tcl \
		| tee $(CHECKS_DIR)/zones/zone_break.log; test $${PIPESTATUS[0]} -ne 0
	grep -q 'check_zones: FAIL signal net' $(CHECKS_DIR)/zones/zone_break.log
	@echo "check-zones-bad: the check failed as expected"

# Show that the open net search of the timing fix passes a joined net and finds an open one
# The two hand-written files differ in one resistor, which in the open one leaves a sink apart.
check-spef-opens-bad:
	@mkdir -p $(CHECKS_DIR)/spef
	$(PYTHON_EXE) scripts/spef_opens.py tests/cases/spef_joined.spef $(CHECKS_DIR)/spef/joined.txt
	$(PYTHON_EXE) scripts/spef_opens.py tests/cases/spef_open.spef $(CHECKS_DIR)/spef/open.txt; test $$? -eq 1
	grep -qx trunk_a $(CHECKS_DIR)/spef/open.txt
	@echo "check-spef-opens-bad: the search found the open net as expected"
