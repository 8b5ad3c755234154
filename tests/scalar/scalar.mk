# Scalar unit

SCALAR_BUILD := build/scalar

.PHONY: lint-scalar test-scalar synth-scalar

lint-scalar:
	verilator --lint-only -Wall rtl/scalar_unit.sv

SCALAR_SOURCES := rtl/scalar_unit.sv tests/scalar/scalar_reference.sv tests/scalar/scalar_unit_tb.sv
SCALAR_SIM := $(SCALAR_BUILD)/sim/Vscalar_unit_tb

$(SCALAR_SIM): $(SCALAR_SOURCES)
	mkdir -p $(SCALAR_BUILD)/sim
	verilator --binary --timing --timescale 1ns/1ps -j 2 --top-module scalar_unit_tb \
	  -Mdir $(SCALAR_BUILD)/sim -o Vscalar_unit_tb $(SCALAR_SOURCES)

SCALAR_SEED ?= 1

test-scalar: lint-scalar $(SCALAR_SIM)
	bash -o pipefail -c 'timeout 600 $(SCALAR_SIM) +seed=$(SCALAR_SEED) +verilator+quiet 2>&1 | tee $(SCALAR_BUILD)/test.log'
	grep -qx '[0-9]* passed, 0 failed' $(SCALAR_BUILD)/test.log

SCALAR_LIBERTY := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib

synth-scalar: lint-scalar
	mkdir -p $(SCALAR_BUILD)/synth
	test -f $(SCALAR_LIBERTY)
	SCALAR_LIBERTY=$(SCALAR_LIBERTY) SCALAR_OUT=$(SCALAR_BUILD)/synth \
	  yosys -q -c tests/scalar/synth.tcl -l $(SCALAR_BUILD)/synth/yosys.log
	cat $(SCALAR_BUILD)/synth/stat.txt
	bash -o pipefail -c 'SCALAR_LIBERTY=$(SCALAR_LIBERTY) SCALAR_OUT=$(SCALAR_BUILD)/synth \
	  sta -no_splash -exit tests/scalar/sta.tcl 2>&1 | tee $(SCALAR_BUILD)/synth/sta.log'
