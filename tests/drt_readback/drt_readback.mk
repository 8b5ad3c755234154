# Detailed router read-back case

DRT_READBACK_DIR ?= build/drt_readback
DRT_READBACK_THREADS ?= 4
DRT_READBACK_CASE = tests/drt_readback
DRT_READBACK_NET ?= data_out[6]
DRT_READBACK_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath $(DRT_READBACK_CASE)/config.mk) \
	WORK_HOME=$(abspath $(DRT_READBACK_DIR)) \
	NUM_CORES=$(DRT_READBACK_THREADS)

.PHONY: drt-readback

# Route the case, then read it back three ways
# The run that extracts without keeping the wires must stop on DRT-1010. If it does not, the
# router no longer has the fault, and the target fails so that the workaround is looked at again.
drt-readback:
	rm -rf $(DRT_READBACK_DIR)
	@mkdir -p $(DRT_READBACK_DIR)
	@echo "drt-readback: routing the case into $(DRT_READBACK_DIR)"
	$(DRT_READBACK_ORFS) route > $(DRT_READBACK_DIR)/route.log 2>&1 \
		|| { echo "drt-readback: FAIL, the case did not route, see $(DRT_READBACK_DIR)/route.log"; exit 1; }
	@grep -h 'Number of violations' $(DRT_READBACK_DIR)/logs/ihp-sg13g2/drt_readback/base/5_2_route.log \
		| tail -1 | sed 's/^.*Number/drt-readback: routed, number/'
	@for mode in plain extracted kept; do \
		echo "drt-readback: $$mode: reading the routed case back"; \
		$(DRT_READBACK_ORFS) run RUN_SCRIPT=$(abspath $(DRT_READBACK_CASE)/readback.tcl) \
			RUN_LOG_NAME_STEM=readback_$$mode READBACK_MODE=$$mode READBACK_NET='$(DRT_READBACK_NET)' \
			> $(DRT_READBACK_DIR)/readback_$$mode.log 2>&1; \
		echo $$? > $(DRT_READBACK_DIR)/readback_$$mode.status; \
		grep -h '^drt-readback:' $(DRT_READBACK_DIR)/readback_$$mode.log; \
		grep -o '\[ERROR DRT-1010\][^[]*on net [^ ]*' $(DRT_READBACK_DIR)/readback_$$mode.log \
			| sed 's/^/drt-readback: '$$mode': /' || true; \
	done
	@plain=$$(cat $(DRT_READBACK_DIR)/readback_plain.status); \
	extracted=$$(cat $(DRT_READBACK_DIR)/readback_extracted.status); \
	kept=$$(cat $(DRT_READBACK_DIR)/readback_kept.status); \
	nets=$$(grep -o '\[ERROR DRT-1010\]' $(DRT_READBACK_DIR)/readback_extracted.log | wc -l); \
	if [ "$$extracted" -ne 0 ] && [ "$$nets" -gt 0 ]; then \
		echo "drt-readback: DRT-1010 appeared after extract_parasitics, on $$nets nets"; \
	else \
		echo "drt-readback: DRT-1010 did not appear after extract_parasitics"; \
	fi; \
	if [ "$$plain" -eq 0 ] && [ "$$kept" -eq 0 ] && [ "$$extracted" -ne 0 ] && [ "$$nets" -gt 0 ]; then \
		echo "drt-readback: PASS, the router reads back the routed case, and the kept wires avoid DRT-1010"; \
	else \
		echo "drt-readback: FAIL, exit status $$plain plain, $$extracted extracted, $$kept kept"; \
		exit 1; \
	fi
