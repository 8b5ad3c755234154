# Early release check and scalar tag proof

RELEASE_DIR ?= build/release
RELEASE_JOBS ?= 4
RELEASE_PATCH ?= tests/cases/early_release.patch
EARLY_DIR = $(RELEASE_DIR)/early_release
EARLY_SIM = $(EARLY_DIR)/obj/vshader_tb
EARLY_LOG = $(EARLY_DIR)/partial.log
KIT_MODELS = $(SRAM_DIR)/RM_IHPSG13_1P_256x64_c2_bm_bist.v $(SRAM_DIR)/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
	$(SRAM_DIR)/RM_IHPSG13_1P_core_behavioral_bm_bist.v $(STDCELL_DIR)/verilog/sg13g2_udp.v \
	$(STDCELL_DIR)/verilog/sg13g2_stdcell.v

# Bench and RTL files in the order that design.json gives
DESIGN_FILES = $(shell $(PYTHON_EXE) -c 'import json, sys; d = json.load(open("design.json")); print(" ".join(d["bench"]["files"] if sys.argv[1] == "bench" else d["files"]))' $(1))

.PHONY: check-early-release prove-scalar-tag prove-scalar-tag-bad

# Bench run partial on a copy of the RTL that releases buffers early
# The single-port assertions must fire during the constant accesses swept over the end of a batch. The
# run goes on past each failed assertion, so that the log shows all of them.
check-early-release:
	rm -rf $(EARLY_DIR)
	mkdir -p $(EARLY_DIR)
	cp -r rtl $(EARLY_DIR)/rtl
	@echo "check-early-release: applying $(or $(RELEASE_PATCH),no patch) to a copy of rtl/"
	$(if $(RELEASE_PATCH),patch -p1 -F0 -d $(EARLY_DIR) < $(RELEASE_PATCH))
	@echo "check-early-release: building the bench"
	test -n "$(call DESIGN_FILES,bench)"
	$(VERILATOR) --binary --timing -j $(RELEASE_JOBS) --timescale 1ns/1ps -DFUNCTIONAL -Wno-fatal -Wno-lint -Wno-style \
		--top-module vshader_tb -Mdir $(EARLY_DIR)/obj -o vshader_tb $(KIT_MODELS) \
		$(addprefix $(EARLY_DIR)/,$(call DESIGN_FILES,rtl)) $(call DESIGN_FILES,bench) \
		> $(EARLY_DIR)/build.log 2>&1 || { tail -20 $(EARLY_DIR)/build.log; exit 1; }
	@echo "check-early-release: running +test=partial"
	timeout 300 $(EARLY_SIM) +test=partial +period_ns=7.5 +verilator+error+limit+1000 > $(EARLY_LOG) 2>&1; \
		status=$$?; test $$status -ne 124 && test $$status -lt 128 || { tail -20 $(EARLY_LOG); exit 1; }
	sed -n '/constant access swept over the end of a batch/,$$p' $(EARLY_LOG) > $(EARLY_DIR)/trials.log
	@test -s $(EARLY_DIR)/trials.log || { echo "check-early-release: FAIL: the run never reached the batch end trials"; exit 1; }
	@before=$$(sed -n '/constant access swept over the end of a batch/q;p' $(EARLY_LOG) | grep -c 'Assertion failed'); \
	input=$$(grep -c 'Assertion failed in .*u_input_buffer\.no_write_during_read' $(EARLY_DIR)/trials.log); \
	output=$$(grep -c 'Assertion failed in .*u_output_buffer\.one_access_[ab]' $(EARLY_DIR)/trials.log); \
	echo "check-early-release: $$before failed assertions before the batch end trials"; \
	echo "check-early-release: in the trials no_write_during_read failed $$input times, one_access_a and one_access_b $$output times"; \
	grep -o 'Assertion failed in [^:]*' $(EARLY_DIR)/trials.log | sort | uniq -c; \
	if [ $$input -gt 0 ] && [ $$output -gt 0 ] && grep -q '^BENCH FAIL' $(EARLY_LOG); then \
		echo "check-early-release: the single-port assertions fired on the early release, as expected"; \
	else \
		echo "check-early-release: FAIL: the batch end trials did not fire both single-port assertions"; exit 1; \
	fi

# Proof that a scalar result always finds its tag at the head
# The sequencer, operand stage and scalar unit take any instruction stream, register traffic and core
# reset. A cover of a tagged result after a reset shows that the inputs reach the property.
SCALAR_TAG_DIR = $(RELEASE_DIR)/scalar_tag

prove-scalar-tag:
	@mkdir -p $(RELEASE_DIR)
	@echo "prove-scalar-tag: abc pdr proof and smtbmc z3 cover"
	sby -f -j 2 --prefix $(SCALAR_TAG_DIR) tests/release/scalar_tag.sby > $(SCALAR_TAG_DIR).log 2>&1; \
		grep -E 'summary|DONE' $(SCALAR_TAG_DIR).log
	@grep -q 'scalar_tag_prove\] DONE (PASS' $(SCALAR_TAG_DIR).log && grep -q 'scalar_tag_reach\] DONE (PASS' $(SCALAR_TAG_DIR).log \
		&& grep -q 'reached cover statement scalar_tag_check.result_after_reset' $(SCALAR_TAG_DIR).log \
		|| { echo "prove-scalar-tag: FAIL: the proof or the cover did not pass"; exit 1; }
	@echo "prove-scalar-tag: proved, scalar_write equals scalar_done in every cycle"

# Show that the proof fails on a sequencer that leaves RSQ results without a tag
SCALAR_BAD_DIR = $(RELEASE_DIR)/scalar_tag_bad

prove-scalar-tag-bad:
	rm -rf $(SCALAR_BAD_DIR)
	mkdir -p $(SCALAR_BAD_DIR)
	sed 's/assign push_tag = issue && scalar_op;/assign push_tag = issue \&\& scalar_op \&\& !op_rsq;/' rtl/sequencer.sv > $(SCALAR_BAD_DIR)/sequencer.sv
	grep -q 'scalar_op && !op_rsq;' $(SCALAR_BAD_DIR)/sequencer.sv
	sed 's#^rtl/sequencer.sv#$(abspath $(SCALAR_BAD_DIR))/sequencer.sv#' tests/release/scalar_tag.sby > $(SCALAR_BAD_DIR)/scalar_tag.sby
	sby -f -j 1 -d $(SCALAR_BAD_DIR)/prove $(SCALAR_BAD_DIR)/scalar_tag.sby prove > $(SCALAR_BAD_DIR)/prove.log 2>&1; \
		grep -E 'summary|DONE' $(SCALAR_BAD_DIR)/prove.log
	grep -q 'DONE (FAIL' $(SCALAR_BAD_DIR)/prove.log
	grep -q 'failed assertion scalar_tag_check.result_tagged' $(SCALAR_BAD_DIR)/prove.log
	@echo "prove-scalar-tag-bad: the proof failed as expected"
