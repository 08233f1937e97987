# ======================================================================
# compact_checks.mk  Floorplan check of the compact derivative
# ======================================================================

COMPACT_SETTINGS  := flow/settings.tcl flow/settings_compact.tcl
COMPACT_PINS      := $(LAYOUT_DIR)/floorplan.def
COMPACT_BAD       := $(BUILD)/compact/check_floorplan
COMPACT_CHECK      = $(LAYOUT_PYTHON) flow/check_floorplan.py --settings $(COMPACT_SETTINGS) \
                     --floorplan $(COMPACT_LAYOUT_DIR)/floorplan.def --chained $(COMPACT_LAYOUT_DIR)/cts.def \
                     --reference-pins $(COMPACT_PINS)

.PHONY: compact-check-floorplan compact-check-floorplan-bad

# The DEFs are read, never made here, because the layout rules of this
# make level belong to the frozen design.  A missing DEF fails the check.
compact-check-floorplan:
	$(COMPACT_CHECK) --placed $(COMPACT_LAYOUT_DIR)/placed.def

# Bank 1 moved 2 um down, off bank 0, and two west pins swapped in place,
# written by tests/cases/move_stacked_macro.py and swap_edge_pins.py
compact-check-floorplan-bad:
	@mkdir -p $(COMPACT_BAD)
	$(LAYOUT_PYTHON) tests/cases/move_stacked_macro.py --settings $(COMPACT_SETTINGS) \
	    --def $(COMPACT_LAYOUT_DIR)/placed.def --base 'u_lane[0].u_lane.u_bank.u_macro' --shift 2.0 \
	    --out $(COMPACT_BAD)/bank_off_stack.def
	$(COMPACT_CHECK) --placed $(COMPACT_BAD)/bank_off_stack.def \
	    --expect-fail stacking flush > $(COMPACT_BAD)/bank_off_stack.log \
	    || { tail -20 $(COMPACT_BAD)/bank_off_stack.log; exit 1; }
	grep -E '^FAIL  stacking +u_lane\[1\]\.u_lane\.u_bank\.u_macro .* stands on no edge or stack' \
	    $(COMPACT_BAD)/bank_off_stack.log
	$(LAYOUT_PYTHON) tests/cases/swap_edge_pins.py --def $(COMPACT_LAYOUT_DIR)/placed.def --edge west \
	    --out $(COMPACT_BAD)/west_pins_swapped.def
	$(COMPACT_CHECK) --placed $(COMPACT_BAD)/west_pins_swapped.def \
	    --expect-fail pin-order > $(COMPACT_BAD)/west_pins_swapped.log \
	    || { tail -20 $(COMPACT_BAD)/west_pins_swapped.log; exit 1; }
	grep -E '^FAIL  pin-order +west edge: pin [0-9]+ from the south' $(COMPACT_BAD)/west_pins_swapped.log
