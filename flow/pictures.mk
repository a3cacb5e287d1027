# Placement picture by unit and the pin table of the integration notes, from the routed DEF

BUILD ?= build
PNR_DIR ?= build/pnr
PYTHON ?= python3
PYTHON_EXE ?= python3
PICTURE_DIR := $(BUILD)/pictures
UNIT_PICTURE_DEF ?= $(PNR_DIR)/final.def
PIN_TABLE_DEF ?= $(PNR_DIR)/final.def
PIN_TABLE_CASES ?= $(BUILD)/cases

# Both read the layout as it stands and never start the flow: make pnr-final builds it.
.PHONY: unit-picture pin-table pin-table-rejects

# The script draws at 1,200 pixels in a few flat colours, so the palette can be cut without loss.
unit-picture:
	@test -f $(UNIT_PICTURE_DEF) || { echo "no $(UNIT_PICTURE_DEF): make pnr-final builds it"; exit 1; }
	@mkdir -p $(PICTURE_DIR)
	$(PYTHON_EXE) scripts/unit_picture.py --def $(UNIT_PICTURE_DEF) --lef $(PNR_TECH_LEF) $(PNR_LEFS) \
	    --picture $(PICTURE_DIR)/floorplan_units_full.png --table $(PICTURE_DIR)/floorplan_units.txt
	convert $(PICTURE_DIR)/floorplan_units_full.png +dither -colors 64 $(PICTURE_DIR)/floorplan_units.png
	rm $(PICTURE_DIR)/floorplan_units_full.png
	cp $(PICTURE_DIR)/floorplan_units.png doc/floorplan_units.png
	@cat $(PICTURE_DIR)/floorplan_units.txt

pin-table:
	@test -f $(PIN_TABLE_DEF) || { echo "no $(PIN_TABLE_DEF): make pnr-final builds it"; exit 1; }
	$(PYTHON) scripts/pin_table.py $(PIN_TABLE_DEF) doc/integration_pins.rst

# The table must refuse a pin off the die edge and a DEF cut short before its pins
pin-table-rejects:
	@mkdir -p $(PIN_TABLE_CASES)
	if $(PYTHON) scripts/pin_table.py tests/cases/pin_off_edge/pins.def $(PIN_TABLE_CASES)/pin_off_edge.rst \
	    2> $(PIN_TABLE_CASES)/pin_off_edge.log; then echo "pin table passed a pin off the die edge"; exit 1; fi
	grep -q "res_last is not on exactly one die edge" $(PIN_TABLE_CASES)/pin_off_edge.log
	head -n 12 tests/cases/pin_off_edge/pins.def > $(PIN_TABLE_CASES)/pin_truncated.def
	if $(PYTHON) scripts/pin_table.py $(PIN_TABLE_CASES)/pin_truncated.def $(PIN_TABLE_CASES)/pin_truncated.rst \
	    2> $(PIN_TABLE_CASES)/pin_truncated.log; then echo "pin table passed a DEF without its pins"; exit 1; fi
	grep -q "no UNITS, rectangular DIEAREA or PINS section" $(PIN_TABLE_CASES)/pin_truncated.log
	cat $(PIN_TABLE_CASES)/pin_off_edge.log $(PIN_TABLE_CASES)/pin_truncated.log

# The committed table must equal one made afresh from the layout
.PHONY: pin-table-check
pin-table-check:
	@test -f $(PIN_TABLE_DEF) || { echo "no $(PIN_TABLE_DEF): make pnr-final builds it"; exit 1; }
	@mkdir -p $(PIN_TABLE_CASES)
	$(PYTHON) scripts/pin_table.py $(PIN_TABLE_DEF) $(PIN_TABLE_CASES)/integration_pins.rst
	diff doc/integration_pins.rst $(PIN_TABLE_CASES)/integration_pins.rst
