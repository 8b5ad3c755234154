# Hand-off views

HANDOFF_DIR ?= build/handoff
HANDOFF_WORK ?= build/handoff_work
HANDOFF_THREADS ?= 4
HANDOFF_FINAL ?= $(ECO_RESULTS)/6_final
HANDOFF_SIGNOFF ?= $(SIGNOFF_OUT)
STA ?= sta
HANDOFF_STA = $(STA) -no_init -no_splash -threads $(HANDOFF_THREADS) -exit
HANDOFF_OPENROAD = $(OPENROAD) -no_init -no_splash -threads $(HANDOFF_THREADS) -exit
TECH_LEF = $(KIT_DIR)/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef

# Views by corner
handoff_libs = $(PLATFORM_DIR)/lib/sg13g2_stdcell_$(1).lib \
	$(KIT_DIR)/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_$(2).lib \
	$(KIT_DIR)/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_$(2).lib
HANDOFF_LIBS_slow = $(call handoff_libs,slow_1p08V_125C,slow_1p08V_125C)
HANDOFF_LIBS_typical = $(call handoff_libs,typ_1p20V_25C,typ_1p20V_25C)
HANDOFF_LIBS_fast = $(call handoff_libs,fast_1p32V_m40C,fast_1p32V_m55C)

HANDOFF_CORNERS = slow typical fast
HANDOFF_SDC_VIEWS = $(foreach mode,func shift,$(foreach corner,$(HANDOFF_CORNERS),$(mode)_$(corner)))
HANDOFF_MODEL_VIEWS = func_slow func_typical func_fast shift_slow shift_fast

HANDOFF_SPEF = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/vshader_$(corner).spef)
HANDOFF_SDC = $(foreach view,$(HANDOFF_SDC_VIEWS),$(HANDOFF_DIR)/vshader_$(view).sdc)
HANDOFF_LIBERTY = $(foreach view,$(HANDOFF_MODEL_VIEWS),$(HANDOFF_DIR)/vshader_$(view).lib $(HANDOFF_DIR)/vshader_$(view)_early.lib)
HANDOFF_SCAN = $(HANDOFF_DIR)/vshader_scan.rst $(HANDOFF_DIR)/vshader_scan_order.txt
HANDOFF_VIEWS = $(HANDOFF_DIR)/vshader.gds $(HANDOFF_DIR)/vshader.lef $(HANDOFF_DIR)/vshader.v $(HANDOFF_SPEF) \
	$(HANDOFF_SDC) $(HANDOFF_LIBERTY) $(HANDOFF_SCAN) $(HANDOFF_DIR)/grade_change.tcl $(HANDOFF_DIR)/grade_change.rst \
	$(HANDOFF_DIR)/vshader_trunks.txt

.PHONY: handoff-views handoff-check-sdc handoff-check-model handoff-bad

handoff-views: $(HANDOFF_VIEWS)
	@echo "handoff: views in $(HANDOFF_DIR)"
	@cd $(HANDOFF_DIR) && ls -l $(notdir $(HANDOFF_VIEWS))

# Layout and netlist
$(HANDOFF_DIR)/vshader.gds: $(HANDOFF_FINAL).gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/vshader.v: $(HANDOFF_FINAL).odb scripts/handoff_netlist.tcl
	@mkdir -p $(@D)
	HANDOFF_DB=$< HANDOFF_NETLIST=$@.tmp $(HANDOFF_OPENROAD) scripts/handoff_netlist.tcl
	mv $@.tmp $@

# Parasitics of the routed wires at each corner
$(HANDOFF_SPEF) &: $(HANDOFF_FINAL).odb scripts/handoff_spef.tcl
	@mkdir -p $(HANDOFF_DIR)
	HANDOFF_DB=$< HANDOFF_SPEF=$(HANDOFF_DIR)/vshader_CORNER.spef TECH_LEF=$(TECH_LEF) \
		RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules $(HANDOFF_OPENROAD) scripts/handoff_spef.tcl

# Stand-alone constraints by mode and corner
# $(1) mode, $(2) corner
define handoff_sdc_rule
$(HANDOFF_DIR)/vshader_$(1)_$(2).sdc: constraints/vshader_$(1).sdc $(SDC_INPUTS) $(HANDOFF_DIR)/vshader_$(2).spef \
		$(HANDOFF_FINAL).odb scripts/handoff_sdc.tcl
	HANDOFF_DB=$(HANDOFF_FINAL).odb HANDOFF_LIBS="$(HANDOFF_LIBS_$(2))" HANDOFF_SPEF=$(HANDOFF_DIR)/vshader_$(2).spef \
		PROJECT_SDC=constraints/vshader_$(1).sdc HANDOFF_MODE=$(1) HANDOFF_ROLE=$(2) HANDOFF_SDC=$$@.tmp \
		$(HANDOFF_OPENROAD) scripts/handoff_sdc.tcl
	mv $$@.tmp $$@
endef
$(foreach mode,func shift,$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_sdc_rule,$(mode),$(corner)))))

# Timing models, each in a session of its own
# write_timing_model writes the model without derates and driving cells. Its port paths and the
# netlist's are timed in the hand-off context, and each arc is moved by their difference, into a
# model for late analysis and an early model for early analysis.
# $(1) mode, $(2) corner
HANDOFF_FIT = $(HANDOFF_WORK)/model_fit
define handoff_liberty_rule
$(HANDOFF_DIR)/vshader_$(1)_$(2).lib $(HANDOFF_DIR)/vshader_$(1)_$(2)_early.lib &: $(HANDOFF_DIR)/vshader_$(1)_$(2).sdc \
		$(HANDOFF_DIR)/vshader_$(2).spef $(HANDOFF_DIR)/vshader.v scripts/handoff_liberty.tcl scripts/handoff_context.tcl \
		scripts/handoff_ports.tcl scripts/handoff_model_fit.py
	@mkdir -p $(HANDOFF_FIT)
	CONTEXT_SIDE=netlist HANDOFF_LIBS="$(HANDOFF_LIBS_$(2))" HANDOFF_NETLIST=$(HANDOFF_DIR)/vshader.v \
		HANDOFF_SPEF=$(HANDOFF_DIR)/vshader_$(2).spef HANDOFF_SDC=$(HANDOFF_DIR)/vshader_$(1)_$(2).sdc \
		HANDOFF_CONTEXT=$(HANDOFF_FIT)/$(1)_$(2)_netlist.tsv $(HANDOFF_STA) scripts/handoff_context.tcl
	HANDOFF_LIBS="$(HANDOFF_LIBS_$(2))" HANDOFF_NETLIST=$(HANDOFF_DIR)/vshader.v HANDOFF_SPEF=$(HANDOFF_DIR)/vshader_$(2).spef \
		HANDOFF_SDC=$(HANDOFF_DIR)/vshader_$(1)_$(2).sdc HANDOFF_LIBRARY=vshader_$(1)_$(2) \
		HANDOFF_RAW_LIBERTY=$(HANDOFF_FIT)/vshader_$(1)_$(2)_raw.lib $(HANDOFF_STA) scripts/handoff_liberty.tcl
	CONTEXT_SIDE=model HANDOFF_LIBS="$(word 1,$(HANDOFF_LIBS_$(2))) $(HANDOFF_FIT)/vshader_$(1)_$(2)_raw.lib" \
		HANDOFF_EARLY_LIB=$(HANDOFF_FIT)/vshader_$(1)_$(2)_raw.lib HANDOFF_NETLIST=$(HANDOFF_DIR)/vshader.v \
		HANDOFF_SDC=$(HANDOFF_DIR)/vshader_$(1)_$(2).sdc HANDOFF_CONTEXT=$(HANDOFF_FIT)/$(1)_$(2)_model.tsv \
		$(HANDOFF_STA) scripts/handoff_context.tcl
	$(PYTHON_EXE) scripts/handoff_model_fit.py $(HANDOFF_FIT)/vshader_$(1)_$(2)_raw.lib $(HANDOFF_FIT)/$(1)_$(2)_netlist.tsv \
		$(HANDOFF_FIT)/$(1)_$(2)_model.tsv $(HANDOFF_DIR)/vshader_$(1)_$(2).lib.tmp $(HANDOFF_DIR)/vshader_$(1)_$(2)_early.lib.tmp
	mv $(HANDOFF_DIR)/vshader_$(1)_$(2).lib.tmp $(HANDOFF_DIR)/vshader_$(1)_$(2).lib
	mv $(HANDOFF_DIR)/vshader_$(1)_$(2)_early.lib.tmp $(HANDOFF_DIR)/vshader_$(1)_$(2)_early.lib
endef
$(foreach view,$(HANDOFF_MODEL_VIEWS),$(eval $(call handoff_liberty_rule,$(word 1,$(subst _, ,$(view))),$(word 2,$(subst _, ,$(view))))))

# Abstract, and its pins against the floorplan's edges
$(HANDOFF_DIR)/vshader.lef: $(HANDOFF_FINAL).odb $(HANDOFF_DIR)/vshader.v scripts/handoff_lef.tcl scripts/handoff_lef.py
	@mkdir -p $(HANDOFF_WORK)
	HANDOFF_DB=$< RAW_LEF=$(HANDOFF_WORK)/vshader_raw.lef $(HANDOFF_OPENROAD) scripts/handoff_lef.tcl
	$(PYTHON_EXE) scripts/handoff_lef.py obstruct $(HANDOFF_WORK)/vshader_raw.lef $(TECH_LEF) $@.tmp
	$(PYTHON_EXE) scripts/handoff_lef.py check $@.tmp $(HANDOFF_DIR)/vshader.v
	mv $@.tmp $@

# Scan chains traced on the netlist
$(HANDOFF_SCAN) &: $(HANDOFF_DIR)/vshader.v $(HANDOFF_DIR)/vshader_func_typical.sdc \
		$(HANDOFF_DIR)/vshader_shift_typical.sdc scripts/handoff_scan.tcl
	HANDOFF_LIBS="$(HANDOFF_LIBS_typical)" HANDOFF_NETLIST=$(HANDOFF_DIR)/vshader.v \
		HANDOFF_SDCS="func $(HANDOFF_DIR)/vshader_func_typical.sdc shift $(HANDOFF_DIR)/vshader_shift_typical.sdc" \
		SCAN_DESCRIPTION=$(HANDOFF_DIR)/vshader_scan.rst SCAN_ORDER=$(HANDOFF_DIR)/vshader_scan_order.txt \
		$(HANDOFF_STA) scripts/handoff_scan.tcl

# Grade change
# The kit is derived again and must give the committed files.
$(HANDOFF_DIR)/grade_change.tcl $(HANDOFF_DIR)/grade_change.rst &: constraints/grade_change.tcl doc/grade_change.rst scripts/derive_grade.tcl
	@mkdir -p $(HANDOFF_WORK)/grade
	$(TCLSH) scripts/derive_grade.tcl $(KIT_DIR) $(HANDOFF_WORK)/grade/grade_change.tcl $(HANDOFF_WORK)/grade/grade_change.rst
	diff constraints/grade_change.tcl $(HANDOFF_WORK)/grade/grade_change.tcl
	diff doc/grade_change.rst $(HANDOFF_WORK)/grade/grade_change.rst
	cp constraints/grade_change.tcl doc/grade_change.rst $(HANDOFF_DIR)/

# Trunk report of the final layout
# The report is handed off with its verdict. A trunk that fails it stops the hand-off unless the
# trunks stand open in signoff/pending.
$(HANDOFF_DIR)/vshader_trunks.txt: $(HANDOFF_FINAL).odb scripts/report_trunks.tcl
	@mkdir -p $(HANDOFF_WORK)
	CHECK_DB=$< TRUNK_REPORT=$@.tmp $(OPENROAD) -no_init -no_splash -threads 1 -exit scripts/report_trunks.tcl \
		| tee $(HANDOFF_WORK)/trunks.log; status=$${PIPESTATUS[0]}; \
	grep -Eq '^[0-9]+ passed, [0-9]+ failed$$' $(HANDOFF_WORK)/trunks.log || exit 1; \
	if [ $$status -ne 0 ]; then \
		grep -q '^trunks ' signoff/pending || exit 1; \
		echo "handoff: trunk report fails, open in signoff/pending: $$(tail -1 $(HANDOFF_WORK)/trunks.log)"; \
	fi
	mv $@.tmp $@

# Hand-off constraints against sign-off
# Each mode and corner is timed on the hand-off netlist and parasitics alone, and its worst setup
# and hold slack must equal sign-off's within 1 ps. HANDOFF_SIGNOFF names sign-off's run of the same
# layout.
HANDOFF_SDC_RESULTS = $(foreach view,$(HANDOFF_SDC_VIEWS),$(HANDOFF_WORK)/sdc_check/$(view).tsv)

$(HANDOFF_WORK)/sdc_check/%.tsv: $(HANDOFF_DIR)/vshader_%.sdc $(HANDOFF_DIR)/vshader.v $(HANDOFF_SPEF)
	@mkdir -p $(@D)
	HANDOFF_LIBS="$(HANDOFF_LIBS_$(word 2,$(subst _, ,$*)))" HANDOFF_NETLIST=$(HANDOFF_DIR)/vshader.v \
		HANDOFF_SPEF=$(HANDOFF_DIR)/vshader_$(word 2,$(subst _, ,$*)).spef HANDOFF_SDC=$< \
		HANDOFF_MODE=$(word 1,$(subst _, ,$*)) HANDOFF_ROLE=$(word 2,$(subst _, ,$*)) CHECK_RESULT=$@.tmp \
		$(HANDOFF_STA) scripts/handoff_sdc_check.tcl > $(@D)/$*.log 2>&1 || { tail -5 $(@D)/$*.log; exit 1; }
	tail -1 $(@D)/$*.log
	mv $@.tmp $@

handoff-check-sdc: $(HANDOFF_SDC_RESULTS)
	$(PYTHON_EXE) scripts/handoff_compare.py sdc --report $(HANDOFF_SIGNOFF)/report.json \
		--summary $(HANDOFF_WORK)/sdc_check/summary.txt $(HANDOFF_SDC_RESULTS)

# Timing models against the netlist on the port paths
# At two operating points: the hand-off constraints' loads and drivers, where the arcs were fitted,
# and every output at HANDOFF_MODEL_LOAD with every data input driven by HANDOFF_MODEL_DRIVER, where
# the model's tables and scalar constraints must carry the netlist's timing themselves. Both are
# compared, and the check fails if either is outside the tolerance.
HANDOFF_MODEL_TOLERANCE ?= 0.025
HANDOFF_MODEL_LOAD ?= 0.08
HANDOFF_MODEL_DRIVER ?= sg13g2_buf_1
HANDOFF_MODEL_POINTS = handoff moved
HANDOFF_MODEL_RESULTS = $(foreach point,$(HANDOFF_MODEL_POINTS),$(foreach view,$(HANDOFF_MODEL_VIEWS),\
	$(HANDOFF_WORK)/model_check/$(point)/$(view)_netlist.tsv $(HANDOFF_WORK)/model_check/$(point)/$(view)_model.tsv))
model_point = $(if $(filter moved,$(1)),CHECK_LOAD=$(HANDOFF_MODEL_LOAD) CHECK_DRIVER=$(HANDOFF_MODEL_DRIVER))

define handoff_model_check_rule
$(HANDOFF_WORK)/model_check/$(1)/%_netlist.tsv: $(HANDOFF_DIR)/vshader_%.sdc $(HANDOFF_DIR)/vshader.v $(HANDOFF_SPEF) \
		scripts/handoff_model_check.tcl scripts/handoff_ports.tcl
	@mkdir -p $$(@D)
	CHECK_SIDE=netlist HANDOFF_LIBS="$$(HANDOFF_LIBS_$$(word 2,$$(subst _, ,$$*)))" HANDOFF_NETLIST=$(HANDOFF_DIR)/vshader.v \
		HANDOFF_SPEF=$(HANDOFF_DIR)/vshader_$$(word 2,$$(subst _, ,$$*)).spef HANDOFF_SDC=$$< CHECK_RESULT=$$@ $(call model_point,$(1)) \
		$(HANDOFF_STA) scripts/handoff_model_check.tcl > $$(@D)/$$*_netlist.log 2>&1 || { tail -5 $$(@D)/$$*_netlist.log; exit 1; }
	tail -1 $$(@D)/$$*_netlist.log

$(HANDOFF_WORK)/model_check/$(1)/%_model.tsv: $(HANDOFF_DIR)/vshader_%.lib $(HANDOFF_DIR)/vshader_%_early.lib \
		$(HANDOFF_DIR)/vshader_%.sdc scripts/handoff_model_check.tcl scripts/handoff_ports.tcl
	@mkdir -p $$(@D)
	CHECK_SIDE=model HANDOFF_LIBS="$$(word 1,$$(HANDOFF_LIBS_$$(word 2,$$(subst _, ,$$*)))) $$<" \
		HANDOFF_EARLY_LIB=$(HANDOFF_DIR)/vshader_$$*_early.lib HANDOFF_NETLIST=$(HANDOFF_DIR)/vshader.v \
		HANDOFF_SDC=$(HANDOFF_DIR)/vshader_$$*.sdc CHECK_RESULT=$$@ $(call model_point,$(1)) \
		$(HANDOFF_STA) scripts/handoff_model_check.tcl > $$(@D)/$$*_model.log 2>&1 || { tail -5 $$(@D)/$$*_model.log; exit 1; }
	tail -1 $$(@D)/$$*_model.log
endef
$(foreach point,$(HANDOFF_MODEL_POINTS),$(eval $(call handoff_model_check_rule,$(point))))

handoff-check-model: $(HANDOFF_MODEL_RESULTS)
	status=0; \
	for point in $(HANDOFF_MODEL_POINTS); do \
		echo "handoff-check-model: operating point $$point"; \
		$(PYTHON_EXE) scripts/handoff_compare.py model --tolerance $(HANDOFF_MODEL_TOLERANCE) \
			--summary $(HANDOFF_WORK)/model_check/$$point/summary.txt \
			$(foreach view,$(HANDOFF_MODEL_VIEWS),$(view) $(HANDOFF_WORK)/model_check/$$point/$(view)_netlist.tsv \
			$(HANDOFF_WORK)/model_check/$$point/$(view)_model.tsv) || status=1; \
	done; \
	exit $$status

# Show that the hand-off checks fail on bad inputs
# The model fit gets the netlist's port paths cut short, the abstract an attribute pin on the north
# edge, the functional slow constraints the typical derates, and the scan trace a netlist with one
# scan input tied low.
handoff-bad: $(HANDOFF_DIR)/vshader.lef $(HANDOFF_DIR)/vshader_func_slow.sdc $(HANDOFF_DIR)/vshader_func_typical.sdc \
		$(HANDOFF_DIR)/vshader_func_slow.lib
	@mkdir -p $(HANDOFF_WORK)/bad
	head -n 100 $(HANDOFF_FIT)/func_slow_netlist.tsv > $(HANDOFF_WORK)/bad/func_slow_netlist_cut.tsv
	$(PYTHON_EXE) scripts/handoff_model_fit.py $(HANDOFF_FIT)/vshader_func_slow_raw.lib $(HANDOFF_WORK)/bad/func_slow_netlist_cut.tsv \
		$(HANDOFF_FIT)/func_slow_model.tsv $(HANDOFF_WORK)/bad/late.lib $(HANDOFF_WORK)/bad/early.lib 2>&1 \
		| tee $(HANDOFF_WORK)/bad/model_fit.log; test $${PIPESTATUS[0]} -ne 0
	grep -q '^handoff_model_fit: FAIL: [0-9]* tables without a path on both sides' $(HANDOFF_WORK)/bad/model_fit.log
	sed '/PIN attr_data\[0\]$$/,/END attr_data\[0\]$$/ s/RECT .*/RECT 1000.000 1352.520 1000.200 1353.240 ;/' \
		$(HANDOFF_DIR)/vshader.lef > $(HANDOFF_WORK)/bad/pin_north.lef
	$(PYTHON_EXE) scripts/handoff_lef.py check $(HANDOFF_WORK)/bad/pin_north.lef $(HANDOFF_DIR)/vshader.v \
		| tee $(HANDOFF_WORK)/bad/pin_north.log; test $${PIPESTATUS[0]} -ne 0
	grep -q '^FAIL  pin edges: .*attr_data\[0\] at 1000.00 1352.52 not on the west edge' $(HANDOFF_WORK)/bad/pin_north.log
	sed -e 's/^set_timing_derate -late -cell_delay -data 1.1025$$/set_timing_derate -late -cell_delay -data 1.05/' \
		$(HANDOFF_DIR)/vshader_func_slow.sdc > $(HANDOFF_WORK)/bad/vshader_func_slow.sdc
	! cmp -s $(HANDOFF_DIR)/vshader_func_slow.sdc $(HANDOFF_WORK)/bad/vshader_func_slow.sdc
	HANDOFF_LIBS="$(HANDOFF_LIBS_slow)" HANDOFF_NETLIST=$(HANDOFF_DIR)/vshader.v HANDOFF_SPEF=$(HANDOFF_DIR)/vshader_slow.spef \
		HANDOFF_SDC=$(HANDOFF_WORK)/bad/vshader_func_slow.sdc HANDOFF_MODE=func HANDOFF_ROLE=slow \
		CHECK_RESULT=$(HANDOFF_WORK)/bad/func_slow.tsv $(HANDOFF_STA) scripts/handoff_sdc_check.tcl > $(HANDOFF_WORK)/bad/func_slow.log 2>&1
	$(PYTHON_EXE) scripts/handoff_compare.py sdc --report $(HANDOFF_SIGNOFF)/report.json \
		--summary $(HANDOFF_WORK)/bad/sdc_summary.txt $(HANDOFF_WORK)/bad/func_slow.tsv \
		| tee $(HANDOFF_WORK)/bad/sdc.log; test $${PIPESTATUS[0]} -ne 0
	grep -q '^FAIL  func slow setup' $(HANDOFF_WORK)/bad/sdc.log
	$(PYTHON_EXE) tests/scan/break_chain.py $(HANDOFF_DIR)/vshader.v $(HANDOFF_WORK)/bad/vshader_cut.v
	HANDOFF_LIBS="$(HANDOFF_LIBS_typical)" HANDOFF_NETLIST=$(HANDOFF_WORK)/bad/vshader_cut.v \
		HANDOFF_SDCS="func $(HANDOFF_DIR)/vshader_func_typical.sdc" SCAN_DESCRIPTION=$(HANDOFF_WORK)/bad/scan.rst \
		SCAN_ORDER=$(HANDOFF_WORK)/bad/scan_order.txt $(HANDOFF_STA) scripts/handoff_scan.tcl \
		| tee $(HANDOFF_WORK)/bad/scan.log; test $${PIPESTATUS[0]} -ne 0
	grep -q '^handoff_scan: FAIL: chain [0-7]: 0 scan loads after' $(HANDOFF_WORK)/bad/scan.log
	@echo "handoff-bad: every hand-off check failed as expected"
