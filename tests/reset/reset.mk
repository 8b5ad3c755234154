# Reset timing check

RESET_DB ?= $(ECO_RESULTS)/6_final.odb
# CORNER stands for the sign-off corner's name, such as slow_1p08V_125C.
RESET_SPEF ?= $(SIGNOFF_OUT)/parasitics/CORNER.spef
RESET_CHECKS = $(FLOW_DIR)/reset

.PHONY: check-reset-timing check-reset-timing-bad report-setup-no-clear report-setup-no-clear-bad

# Recovery and removal at every clear and preset pin, and the paths on through them, in both modes
# at every corner
check-reset-timing:
	CHECK_DB=$(RESET_DB) CHECK_SPEF=$(RESET_SPEF) \
		$(OPENROAD) -no_init -no_splash -threads 1 -exit scripts/check_reset_timing.tcl

# Show that the check fails on a bad input
# Each bad input is a constraint read after the mode's own SDC. In func at the slow corner, a false
# path leaves the sequencer's clear pins untimed, and extra clock uncertainty takes the recovery
# margin of the core reset and the removal margin of the register port reset. In shift, test_mode is
# released, so the synchronizers' scan data reaches the clear pins. With the clear-to-output arcs
# off, func at slow has no path on through the clear pins. A missing parasitics file must fail as
# well.
check-reset-timing-bad:
	@mkdir -p $(RESET_CHECKS)/cases
	printf '%s\n' 'set_false_path -to [get_pins u_sequencer.code_word*/RESET_B]' \
		> $(RESET_CHECKS)/cases/untimed.sdc
	CHECK_DB=$(RESET_DB) CHECK_SPEF=$(RESET_SPEF) CHECK_MODES=func CHECK_CORNERS=slow \
		CHECK_EXTRA_SDC=$(abspath $(RESET_CHECKS)/cases/untimed.sdc) \
		$(OPENROAD) -no_init -no_splash -threads 1 -exit scripts/check_reset_timing.tcl \
		| tee $(RESET_CHECKS)/cases/untimed.log; test $${PIPESTATUS[0]} -ne 0
	grep -q '^FAIL  func slow: [1-9][0-9]* untimed' $(RESET_CHECKS)/cases/untimed.log
	grep -qx '0 passed, 1 failed' $(RESET_CHECKS)/cases/untimed.log
	printf '%s\n' 'set_clock_uncertainty -setup 4.0 [get_clocks clk]' \
		'set_clock_uncertainty -hold 2.0 [get_clocks reg_clk]' > $(RESET_CHECKS)/cases/late.sdc
	CHECK_DB=$(RESET_DB) CHECK_SPEF=$(RESET_SPEF) CHECK_MODES=func CHECK_CORNERS=slow \
		CHECK_EXTRA_SDC=$(abspath $(RESET_CHECKS)/cases/late.sdc) \
		$(OPENROAD) -no_init -no_splash -threads 1 -exit scripts/check_reset_timing.tcl \
		| tee $(RESET_CHECKS)/cases/late.log; test $${PIPESTATUS[0]} -ne 0
	grep -q '^FAIL  func slow: negative recovery slack, negative removal slack' $(RESET_CHECKS)/cases/late.log
	grep -qx '0 passed, 1 failed' $(RESET_CHECKS)/cases/late.log
	printf '%s\n' 'set_case_analysis 0 [get_ports test_mode]' > $(RESET_CHECKS)/cases/test_mode_low.sdc
	CHECK_DB=$(RESET_DB) CHECK_SPEF=$(RESET_SPEF) CHECK_MODES=shift CHECK_CORNERS=slow \
		CHECK_EXTRA_SDC=$(abspath $(RESET_CHECKS)/cases/test_mode_low.sdc) \
		$(OPENROAD) -no_init -no_splash -threads 1 -exit scripts/check_reset_timing.tcl \
		| tee $(RESET_CHECKS)/cases/test_mode_low.log; test $${PIPESTATUS[0]} -ne 0
	grep -q '^FAIL  shift slow: [1-9][0-9]* not held inactive during shift' $(RESET_CHECKS)/cases/test_mode_low.log
	grep -qx '0 passed, 1 failed' $(RESET_CHECKS)/cases/test_mode_low.log
	printf '%s\n' 'set ::sta_preset_clear_arcs_enabled 0' > $(RESET_CHECKS)/cases/no_clear_arcs.sdc
	CHECK_DB=$(RESET_DB) CHECK_SPEF=$(RESET_SPEF) CHECK_MODES=func CHECK_CORNERS=slow \
		CHECK_EXTRA_SDC=$(abspath $(RESET_CHECKS)/cases/no_clear_arcs.sdc) \
		$(OPENROAD) -no_init -no_splash -threads 1 -exit scripts/check_reset_timing.tcl \
		| tee $(RESET_CHECKS)/cases/no_clear_arcs.log; test $${PIPESTATUS[0]} -ne 0
	grep -q '^FAIL  func slow: no path through the clear pins' $(RESET_CHECKS)/cases/no_clear_arcs.log
	grep -qx '0 passed, 1 failed' $(RESET_CHECKS)/cases/no_clear_arcs.log
	CHECK_DB=$(RESET_DB) CHECK_SPEF=$(RESET_CHECKS)/cases/missing_CORNER.spef CHECK_MODES=shift \
		CHECK_CORNERS=fast $(OPENROAD) -no_init -no_splash -threads 1 -exit scripts/check_reset_timing.tcl \
		| tee $(RESET_CHECKS)/cases/missing.log; test $${PIPESTATUS[0]} -ne 0
	grep -q '^ERROR no parasitics file' $(RESET_CHECKS)/cases/missing.log
	grep -qx '0 passed, 1 failed' $(RESET_CHECKS)/cases/missing.log
	@echo "check-reset-timing-bad: the check failed on every bad input as expected"

# Setup of the paths that pass no clear pin, in func at every corner, with sign-off's parasitics and
# both cell Liberty sets
report-setup-no-clear:
	REPORT_DB=$(RESET_DB) REPORT_SPEF=$(RESET_SPEF) \
		$(OPENROAD) -no_init -no_splash -threads 1 -exit scripts/report_setup_no_clear.tcl

# Show that the report fails when the clear-to-output arcs are on again and on a missing parasitics file
report-setup-no-clear-bad:
	@mkdir -p $(RESET_CHECKS)/cases
	printf '%s\n' 'set ::sta_preset_clear_arcs_enabled 1' > $(RESET_CHECKS)/cases/clear_arcs_on.sdc
	REPORT_DB=$(RESET_DB) REPORT_SPEF=$(RESET_SPEF) REPORT_CORNERS=slow \
		REPORT_EXTRA_SDC=$(abspath $(RESET_CHECKS)/cases/clear_arcs_on.sdc) \
		$(OPENROAD) -no_init -no_splash -threads 1 -exit scripts/report_setup_no_clear.tcl \
		| tee $(RESET_CHECKS)/cases/clear_arcs_on.log; test $${PIPESTATUS[0]} -ne 0
	grep -q '^ERROR a path through a clear pin is timed' $(RESET_CHECKS)/cases/clear_arcs_on.log
	grep -qx 'report-setup-no-clear: 2 sessions failed' $(RESET_CHECKS)/cases/clear_arcs_on.log
	REPORT_DB=$(RESET_DB) REPORT_SPEF=$(RESET_CHECKS)/cases/missing_CORNER.spef REPORT_CORNERS=fast \
		$(OPENROAD) -no_init -no_splash -threads 1 -exit scripts/report_setup_no_clear.tcl \
		| tee $(RESET_CHECKS)/cases/missing_report.log; test $${PIPESTATUS[0]} -ne 0
	grep -q '^ERROR no parasitics file' $(RESET_CHECKS)/cases/missing_report.log
	@echo "report-setup-no-clear-bad: the report failed on both bad inputs as expected"
