# ======================================================================
# compact_layout.mk  Compact derivative of revision 2 in a square
# ======================================================================

# The derivative builds revision 2's netlist at the released clock again
# on every layer, in its own outline, with the released scripts and the
# settings of its own level.
COMPACT_DIR        := $(BUILD)/compact
COMPACT_DESIGN     := $(METAL_TREE)/design.json
COMPACT_SDC        := flow/constraints/rochlitz_ncm_func.sdc
COMPACT_LAYOUT_DIR := $(COMPACT_DIR)/layout

COMPACT_MAKE = $(MAKE) --no-print-directory BUILD=$(COMPACT_DIR) DESIGN=$(COMPACT_DESIGN) \
               SYNTH_DIR=$(METAL_DIR)/synth EQUIV_DIR=$(COMPACT_DIR)/equiv SYNTH_SDC=$(COMPACT_SDC) \
               LAYOUT_DIR=$(COMPACT_LAYOUT_DIR) LAYOUT_SDC=$(COMPACT_SDC) LAYOUT_LEVEL=compact \
               CHECK_SDC=$(COMPACT_SDC) CHECK_LIMITS=signoff/rochlitz_ncm_compact.limits.toml CHECK_UTILIZATION=60.0

.PHONY: compact-synth compact-floorplan compact-place compact-cts compact-route compact-layout \
        compact-equiv-layout compact-own-checks compact-own-checks-bad compact-views compact-doc-images

# ----------------------------------------------------------------------
# Synthesis and layout
# ----------------------------------------------------------------------

# Revision 2's netlist at 941 ps is the one its equivalence check proves.
compact-synth: metal-tree
	$(COMPACT_MAKE) synth

compact-floorplan: metal-tree
	$(COMPACT_MAKE) floorplan

compact-place: metal-tree
	$(COMPACT_MAKE) place picture

compact-cts: metal-tree
	$(COMPACT_MAKE) cts

compact-route: metal-tree
	$(COMPACT_MAKE) route

compact-layout: metal-tree
	$(COMPACT_MAKE) layout

-include flow/compact_checks.mk

# ----------------------------------------------------------------------
# Equivalence of the routed netlist with revision 2's RTL
# ----------------------------------------------------------------------

compact-equiv-layout: compact-layout
	$(COMPACT_MAKE) LAYOUT_DIR=$(COMPACT_DIR)/equiv-layout/unused SYNTH_NETLIST=$(COMPACT_LAYOUT_DIR)/final.v \
	    EQUIV_DIR=$(COMPACT_DIR)/equiv-layout equiv

# ----------------------------------------------------------------------
# Own checks and hand-off views
# ----------------------------------------------------------------------

compact-own-checks: compact-layout
	$(COMPACT_MAKE) CHECK_DIR=$(BUILD)/owncheck_compact own-checks

compact-own-checks-bad: compact-layout
	$(COMPACT_MAKE) CHECK_DIR=$(BUILD)/owncheck_compact own-checks-bad

compact-views: compact-layout
	$(COMPACT_MAKE) VIEWS_DIR=$(COMPACT_DIR)/views VIEW_SDC_PREFIX=flow/constraints/rochlitz_ncm views

# ----------------------------------------------------------------------
# README pictures
# ----------------------------------------------------------------------

compact-doc-images: compact-layout
	convert $(COMPACT_LAYOUT_DIR)/placed.png -resize 800x -dither None -colors 64 png8:doc/images/compact_placed.png
	convert $(COMPACT_LAYOUT_DIR)/final.png -resize 800x -dither None -colors 64 png8:doc/images/compact_routed.png
	convert $(COMPACT_LAYOUT_DIR)/congestion.png -resize 960x -dither None -colors 64 png8:doc/images/compact_congestion.png
