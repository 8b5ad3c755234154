# HOLD reopen check

HOLD_DIR ?= build/hold_test
HOLD_JOBS ?= 4
HOLD_PATCH ?= tests/cases/hold_reopen.patch
HOLD_TEMPS ?= 4 8
HOLD_SECONDS ?= 120

.PHONY: check-hold-reopen

# Build the bench on one copy of the RTL and run hold_reopen
# The bench may set no parameter of the block, so each copy gets TEMPS as the default of vshader.
# $(1) run folder, $(2) patch or empty, $(3) TEMPS
define hold_run
	@echo "check-hold-reopen: copying rtl/ to $(HOLD_DIR)/$(1) with TEMPS $(3)$(if $(2), and applying $(2))"
	rm -rf $(HOLD_DIR)/$(1)
	mkdir -p $(HOLD_DIR)/$(1)
	cp -r rtl $(HOLD_DIR)/$(1)/rtl
	$(if $(2),patch -p1 -F0 -d $(HOLD_DIR)/$(1) < $(2))
	$(if $(2),grep -q 'hold_q && !hold' $(HOLD_DIR)/$(1)/rtl/input_buffer.sv)
	sed -i 's/^  parameter int TEMPS = [0-9]*$$/  parameter int TEMPS = $(3)/' $(HOLD_DIR)/$(1)/rtl/vshader.sv
	test "$$(grep -c '^  parameter int TEMPS = $(3)$$' $(HOLD_DIR)/$(1)/rtl/vshader.sv)" = 1
	@echo "check-hold-reopen: building the bench on $(HOLD_DIR)/$(1)/rtl"
	$(VERILATOR) --binary --timing -j $(HOLD_JOBS) --timescale 1ns/1ps -DFUNCTIONAL -Wno-fatal -Wno-lint -Wno-style \
		--top-module vshader_tb -Mdir $(HOLD_DIR)/$(1)/obj -o vshader_tb $(KIT_MODELS) \
		$(addprefix $(HOLD_DIR)/$(1)/,$(call DESIGN_FILES,rtl)) $(call DESIGN_FILES,bench) \
		> $(HOLD_DIR)/$(1)/build.log 2>&1 || { tail -20 $(HOLD_DIR)/$(1)/build.log; exit 1; }
	@echo "check-hold-reopen: running +test=hold_reopen on $(HOLD_DIR)/$(1)/rtl"
	timeout $(HOLD_SECONDS) $(HOLD_DIR)/$(1)/obj/vshader_tb +test=hold_reopen +period_ns=7.5 > $(HOLD_DIR)/$(1)/run.log 2>&1; \
		status=$$?; test $$status -ne 124 && test $$status -lt 128 || { tail -20 $(HOLD_DIR)/$(1)/run.log; exit 1; }
	@grep -E '^ERROR|hold_reopen|^BENCH' $(HOLD_DIR)/$(1)/run.log | sed 's/^/    /'
	@grep -q 'hold_reopen: HOLD cleared and set again with' $(HOLD_DIR)/$(1)/run.log \
		|| { echo "check-hold-reopen: FAIL: the run in $(HOLD_DIR)/$(1) never reached the CTRL writes"; exit 1; }
endef

# Expect the patched copy to stop inside the draw and never drain
# $(1) run folder, $(2) TEMPS
define hold_expect_fail
	@log=$(HOLD_DIR)/$(1)/run.log; \
	if grep -q '^ERROR.*hold_reopen: [0-9]* of [0-9]* attribute beats taken in the' $$log \
		&& grep -q '^ERROR.*hold_reopen: DRAINED not set after' $$log && grep -q '^BENCH FAIL' $$log \
		&& ! grep -q '^BENCH PASS' $$log; then \
		echo "check-hold-reopen: the patched copy stopped inside the draw and never drained at TEMPS $(2), as expected"; \
	else \
		echo "check-hold-reopen: FAIL: the patched copy at TEMPS $(2) did not fail on the reopened draw"; exit 1; \
	fi
endef

# Expect the RTL to pass
# $(1) run folder, $(2) TEMPS
define hold_expect_pass
	@log=$(HOLD_DIR)/$(1)/run.log; \
	if grep -q '^BENCH PASS' $$log && ! grep -q '^BENCH FAIL' $$log && ! grep -q '^ERROR' $$log \
		&& grep -q 'hold_reopen: drained with all' $$log; then \
		echo "check-hold-reopen: the RTL took the draw up to attr_last and drained at TEMPS $(2)"; \
	else \
		echo "check-hold-reopen: FAIL: the RTL at TEMPS $(2) did not pass hold_reopen"; exit 1; \
	fi
endef

# Both copies at one TEMPS
# $(1) TEMPS
define hold_temps
$(call hold_run,patched_$(1),$(HOLD_PATCH),$(1))
$(call hold_expect_fail,patched_$(1),$(1))
$(call hold_run,rtl_$(1),,$(1))
$(call hold_expect_pass,rtl_$(1),$(1))

endef

check-hold-reopen:
	test -n "$(HOLD_TEMPS)"
	test -n "$(HOLD_PATCH)"
	test -f "$(HOLD_PATCH)"
	test -n "$(call DESIGN_FILES,bench)"
	test -n "$(call DESIGN_FILES,rtl)"
	$(foreach temps,$(HOLD_TEMPS),$(call hold_temps,$(temps)))
	@echo "check-hold-reopen: passed, the patched copy failed and the RTL passed at TEMPS $(HOLD_TEMPS)"
