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

# Clock arrival tables from the final database and sign-off's parasitics
# The parasitics are the links that make signoff leaves in the clock checks' folder.
ARRIVAL_SPEF_DIR ?= $(FLOW_DIR)/clock/spef
CLOCK_TABLE ?= doc/clock_arrival.rst
CLOCK_TABLE_RUN ?= the final layout in $(FLOW_DIR)

.PHONY: clock-table
clock-table:
	@mkdir -p $(FLOW_DIR)/clock
	for corner in slow typical fast; do \
		ARRIVAL_DB=$(PIN_DB) ARRIVAL_SPEF=$(ARRIVAL_SPEF_DIR)/CORNER.spef ARRIVAL_CORNER=$$corner \
		ARRIVAL_RESULT=$(FLOW_DIR)/clock/arrival_$$corner.tsv \
		$(OPENROAD) -no_init -no_splash -threads 1 -exit scripts/clock_arrival.tcl || exit 1; \
	done
	$(TCLSH) scripts/clock_table.tcl $(CLOCK_TABLE) "$(CLOCK_TABLE_RUN)" $(foreach corner,slow typical fast,$(FLOW_DIR)/clock/arrival_$(corner).tsv)
