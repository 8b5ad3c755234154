# Clock tree stage and checks

CTS_INPUTS = $(COMMON_INPUTS) $(SDC_INPUTS) flow/cts.mk flow/post_cts.tcl flow/cts_trunks.tcl flow/zones.tcl flow/signal_zones.tcl flow/zone_buffers.tcl flow/rebuffer_chains.tcl
CLOCK_DB ?= $(RESULTS)/4_cts.odb
TRUNK_DB ?= $(RESULTS)/5_1_grt.odb
CLOCK_CHECKS = $(FLOW_DIR)/clock

.PHONY: cts check-clock-slew check-clock-latency report-trunks check-clock-bad

# Clock tree and post-tree repair
cts: dplace
	$(call stage,cts,$(CTS_INPUTS) $(STAMPS)/dplace,$(RESULTS)/4_cts.odb,$(ORFS) do-4_1_cts do-4_cts)

# Clock slew at every mode and corner
check-clock-slew:
	CHECK_DB=$(CLOCK_DB) $(OPENROAD) -no_init -no_splash -threads 1 -exit scripts/check_clock_slew.tcl

# Insertion delay and skew at the slow corner
check-clock-latency:
	CHECK_DB=$(CLOCK_DB) $(OPENROAD) -no_init -no_splash -threads 1 -exit scripts/check_clock_latency.tcl

# Trunk layers and widths
report-trunks:
	@mkdir -p $(CLOCK_CHECKS)
	CHECK_DB=$(TRUNK_DB) TRUNK_REPORT=$(CLOCK_CHECKS)/trunks.txt \
		$(OPENROAD) -no_init -no_splash -threads 1 -exit scripts/report_trunks.tcl

# Show that each check fails on a bad input
# The slew and latency checks get tightened limits, and the trunk report gets the routed database
# with the trunks' wire rule removed.
check-clock-bad:
	@mkdir -p $(CLOCK_CHECKS)/cases
	CHECK_DB=$(CLOCK_DB) CHECK_MODES=func CHECK_CORNERS=slow CLOCK_SLEW_LIMIT=0.2 \
		$(OPENROAD) -no_init -no_splash -threads 1 -exit scripts/check_clock_slew.tcl \
		| tee $(CLOCK_CHECKS)/cases/slew_limit.log; test $${PIPESTATUS[0]} -ne 0
	grep -q '^FAIL  func slow: [0-9]* of [0-9]* clock pins over 0.2 ns' $(CLOCK_CHECKS)/cases/slew_limit.log
	grep -qx '0 passed, 1 failed' $(CLOCK_CHECKS)/cases/slew_limit.log
	CHECK_DB=$(CLOCK_DB) CLOCK_LATENCY_LIMIT=2.0 CLOCK_SKEW_LIMIT=0.1 \
		$(OPENROAD) -no_init -no_splash -threads 1 -exit scripts/check_clock_latency.tcl \
		| tee $(CLOCK_CHECKS)/cases/latency_limit.log; test $${PIPESTATUS[0]} -ne 0
	grep -q '^FAIL  insertion delay' $(CLOCK_CHECKS)/cases/latency_limit.log
	grep -q '^FAIL  skew' $(CLOCK_CHECKS)/cases/latency_limit.log
	grep -qx '0 passed, 2 failed' $(CLOCK_CHECKS)/cases/latency_limit.log
	GOOD_DB=$(TRUNK_DB) BAD_DB=$(CLOCK_CHECKS)/cases/trunks_without_rule.odb \
		$(OPENROAD) -no_init -no_splash -threads 1 -exit tests/clock/strip_ndr.tcl
	CHECK_DB=$(CLOCK_CHECKS)/cases/trunks_without_rule.odb TRUNK_REPORT=$(CLOCK_CHECKS)/cases/trunks.txt \
		$(OPENROAD) -no_init -no_splash -threads 1 -exit scripts/report_trunks.tcl \
		| tee $(CLOCK_CHECKS)/cases/trunks_without_rule.log; test $${PIPESTATUS[0]} -ne 0
	grep -q '^FAIL  .*Metal[45] 0.20 um wide' $(CLOCK_CHECKS)/cases/trunks_without_rule.log
	grep -Eq '^[0-9]+ passed, [1-9][0-9]* failed$$' $(CLOCK_CHECKS)/cases/trunks_without_rule.log
	@echo "check-clock-bad: every clock check failed as expected"
