# Pin table for the integration notes

FLOW_DIR ?= build/flow
OPENROAD ?= openroad
PIN_DB ?= $(FLOW_DIR)/results/ihp-sg13g2/vshader/eco/6_final.odb
PIN_TABLE ?= doc/pins.rst

.PHONY: pin-table

# Write the table from the final database
# The target does not depend on make final, whose stage checks can start a long flow run. Run make
# final first after a layout change.
pin-table:
	PIN_DB=$(PIN_DB) PIN_TABLE=$(PIN_TABLE) $(OPENROAD) -no_init -no_splash -threads 1 -exit scripts/pin_table.tcl
