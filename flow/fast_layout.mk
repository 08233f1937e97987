# ======================================================================
# fast_layout.mk  Speed grade of revision 2 at 1.2 GHz
# ======================================================================

# The grade builds revision 2's tree again on every layer at the faster
# clock, with the released scripts and the settings of its own level.
FAST_DIR        := $(BUILD)/fast
FAST_DESIGN     := $(FAST_DIR)/design.json
FAST_SDC        := flow/constraints/rochlitz_ncm_fast_func.sdc
FAST_LAYOUT_DIR := $(FAST_DIR)/layout
FAST_PERIOD_NS  := 0.833

FAST_MAKE = $(MAKE) --no-print-directory BUILD=$(FAST_DIR) DESIGN=$(FAST_DESIGN) \
            SYNTH_DIR=$(FAST_DIR)/synth EQUIV_DIR=$(FAST_DIR)/equiv SYNTH_SDC=$(FAST_SDC) \
            LAYOUT_DIR=$(FAST_LAYOUT_DIR) LAYOUT_SDC=$(FAST_SDC) LAYOUT_LEVEL=fast \
            CHECK_SDC=$(FAST_SDC) CHECK_LIMITS=signoff/rochlitz_ncm_fast.limits.toml

.PHONY: fast-design fast-synth fast-layout fast-equiv-layout fast-own-checks fast-views fast-check-floorplan \
        fast-check-floorplan-bad fast-own-checks-bad

# ----------------------------------------------------------------------
# Description
# ----------------------------------------------------------------------

# Revision 2's description with clk at the grade's period, which the
# bench takes as its half periods, and the grade's constraints
define fast_design
import json, sys
design = json.load(sys.stdin)
for clock in design["clocks"]:
    if clock["port"] == "clk":
        clock["period_ns"] = clock["target_ns"] = float(sys.argv[1])
design["flow"]["sdc"] = [sys.argv[2]]
json.dump(design, sys.stdout, indent=2)
print()
endef
export fast_design

$(FAST_DIR)/design.sha256: $(METAL_TREE)/design.json FORCE
	$(call stamp,$@,$(METAL_TREE)/design.json flow/fast_layout.mk,$(FAST_PERIOD_NS) $(FAST_SDC))

$(FAST_DESIGN): $(FAST_DIR)/design.sha256
	python3 -c "$$fast_design" $(FAST_PERIOD_NS) $(FAST_SDC) < $(METAL_TREE)/design.json > $@

fast-design: $(FAST_DESIGN)

# ----------------------------------------------------------------------
# Synthesis and layout
# ----------------------------------------------------------------------

fast-synth: fast-design
	$(FAST_MAKE) synth

fast-layout: fast-design
	$(FAST_MAKE) layout

# The floorplan check holds the grade's outline and macros to the frozen
# design's floorplan.  The bad inputs are a ctrl_clk spare flop moved onto
# clk, and a reference with one macro mirrored.
FAST_REFERENCE := $(LAYOUT_DIR)/floorplan.def
FAST_BAD       := $(FAST_DIR)/check_floorplan

fast-check-floorplan: fast-design $(LAYOUT_DIR)/floorplan.odb
	$(FAST_MAKE) check-floorplan FLOORPLAN_REFERENCE=$(FAST_REFERENCE)

fast-check-floorplan-bad: fast-design $(LAYOUT_DIR)/floorplan.odb
	$(FAST_MAKE) cts
	@mkdir -p $(FAST_BAD)
	$(LAYOUT_PYTHON) tests/cases/move_ctrl_spare_clock.py --chained $(FAST_LAYOUT_DIR)/cts.def \
	    --out $(FAST_BAD)/ctrl_spare_on_clk.def
	$(LAYOUT_PYTHON) flow/check_floorplan.py --settings flow/settings.tcl flow/settings_fast.tcl \
	    --floorplan $(FAST_LAYOUT_DIR)/floorplan.def --placed $(FAST_LAYOUT_DIR)/placed.def \
	    --chained $(FAST_BAD)/ctrl_spare_on_clk.def --reference-floorplan $(FAST_REFERENCE) --expect-fail spare-clock
	sed '0,/ fakeram_256x128 + FIXED ( \([0-9]*\) \([0-9]*\) ) N ;/s// fakeram_256x128 + FIXED ( \1 \2 ) FN ;/' \
	    $(FAST_REFERENCE) > $(FAST_BAD)/mirrored_reference.def
	! cmp -s $(FAST_REFERENCE) $(FAST_BAD)/mirrored_reference.def
	$(LAYOUT_PYTHON) flow/check_floorplan.py --settings flow/settings.tcl flow/settings_fast.tcl \
	    --floorplan $(FAST_LAYOUT_DIR)/floorplan.def --placed $(FAST_LAYOUT_DIR)/placed.def \
	    --chained $(FAST_LAYOUT_DIR)/cts.def --reference-floorplan $(FAST_BAD)/mirrored_reference.def \
	    --expect-fail macro-reference

# ----------------------------------------------------------------------
# Equivalence of the routed netlist with revision 2's RTL
# ----------------------------------------------------------------------

# The inner make gets a layout folder of its own, so that its layout
# rules do not claim the routed netlist.
fast-equiv-layout: fast-layout
	$(FAST_MAKE) LAYOUT_DIR=$(FAST_DIR)/equiv-layout/unused SYNTH_NETLIST=$(FAST_LAYOUT_DIR)/final.v \
	    EQUIV_DIR=$(FAST_DIR)/equiv-layout equiv

# ----------------------------------------------------------------------
# Own checks and hand-off views
# ----------------------------------------------------------------------

fast-own-checks: fast-layout
	$(FAST_MAKE) CHECK_DIR=$(BUILD)/owncheck_fast CHECK_OUTLINE_REFERENCE=$(LAYOUT_DIR)/floorplan_outline.txt own-checks

fast-own-checks-bad: fast-layout
	$(FAST_MAKE) CHECK_DIR=$(BUILD)/owncheck_fast CHECK_OUTLINE_REFERENCE=$(LAYOUT_DIR)/floorplan_outline.txt own-checks-bad

fast-views: fast-layout
	$(FAST_MAKE) VIEWS_DIR=$(FAST_DIR)/views VIEW_SDC_PREFIX=flow/constraints/rochlitz_ncm_fast views

# ----------------------------------------------------------------------
# README pictures
# ----------------------------------------------------------------------

.PHONY: fast-doc-images
fast-doc-images: fast-layout
	convert $(FAST_LAYOUT_DIR)/final.png -resize 800x -dither None -colors 64 png8:doc/images/fast_routed.png
	convert $(FAST_LAYOUT_DIR)/congestion.png -resize 960x -dither None -colors 64 png8:doc/images/fast_congestion.png
