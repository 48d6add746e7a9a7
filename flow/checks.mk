# Gate-level checks of the scan-replaced and the stitched design

CHECKS = build/checks
FOUR_STATE_DESIGN ?= $(RESULTS)/1_synth.odb
FOUR_STATE_ARGS ?=
SCAN_DESIGN ?= $(RESULTS)/3_place.odb
SCAN_ARGS ?=

.PHONY: four-state scan-shift

# reset from an all-unknown state, then one read of ID
four-state:
	$(PYTHON) scripts/four_state_reset.py $(FOUR_STATE_DESIGN) --work $(CHECKS)/four_state $(FOUR_STATE_ARGS)

# chains traced in the netlist, then a pattern shifted through all nine
scan-shift:
	$(PYTHON) scripts/scan_shift.py $(SCAN_DESIGN) --work $(CHECKS)/scan_shift $(SCAN_ARGS)
