# ======================================================================
# layout.mk  Layout stages from floorplan to GDS, pictures and checks
# ======================================================================

LAYOUT_DIR     ?= $(BUILD)/layout
LAYOUT_NETLIST := $(SYNTH_DIR)/rochlitz_ncm.v
LAYOUT_SDC     ?= flow/constraints/rochlitz_ncm_func.sdc
LAYOUT_PYTHON  ?= python3
OPENROAD       ?= openroad

# A level's own settings file, read by settings.tcl, joins every stamp.
LAYOUT_LEVEL     ?=
LEVEL_SETTINGS   := $(if $(LAYOUT_LEVEL),flow/settings_$(LAYOUT_LEVEL).tcl)
export LAYOUT_LEVEL

LAYOUT_COMMON    := flow/settings.tcl $(LEVEL_SETTINGS) flow/libraries.tcl
FLOORPLAN_FILES  := $(LAYOUT_COMMON) flow/floorplan.tcl $(wildcard flow/macro*.tcl) flow/pins.tcl flow/pdn.tcl
PLACE_FILES      := $(LAYOUT_COMMON) flow/place.tcl flow/scan_swap.tcl flow/spares.tcl flow/db_queries.tcl
PICTURE_FILES    := flow/settings.tcl $(LEVEL_SETTINGS) flow/picture.tcl
STAGE_COMMON     := flow/settings.tcl $(LEVEL_SETTINGS) flow/corners.tcl flow/repair.tcl flow/report.tcl
CTS_FILES        := $(STAGE_COMMON) flow/cts.tcl flow/scan_stitch.tcl flow/db_queries.tcl
ROUTE_FILES      := $(STAGE_COMMON) flow/route.tcl tools/route_notes.tcl
FINISH_FILES     := $(STAGE_COMMON) flow/finish.tcl
FLOORPLAN_BAD    := $(BUILD)/check_floorplan/floorplan_bad.def

.PHONY: floorplan place picture cts route finish layout check-floorplan check-floorplan-bad

# ----------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------

$(LAYOUT_DIR)/floorplan.sha256: $(LAYOUT_NETLIST) FORCE
	$(call stamp,$@,$(LAYOUT_NETLIST) $(FLOORPLAN_FILES),$(TOOL_VERSIONS))

$(LAYOUT_DIR)/floorplan.odb: $(LAYOUT_DIR)/floorplan.sha256
	rm -f $@
	LAYOUT_DIR=$(LAYOUT_DIR) NETLIST=$(LAYOUT_NETLIST) \
	    $(PNR) flow/floorplan.tcl > $(LAYOUT_DIR)/floorplan.log 2>&1 \
	    || { tail -20 $(LAYOUT_DIR)/floorplan.log; exit 1; }
	cat $(LAYOUT_DIR)/floorplan_outline.txt

floorplan: $(LAYOUT_DIR)/floorplan.odb

# ----------------------------------------------------------------------
# Scan, global placement and timing
# ----------------------------------------------------------------------

$(LAYOUT_DIR)/place.sha256: $(LAYOUT_DIR)/floorplan.odb FORCE
	$(call stamp,$@,$(LAYOUT_DIR)/floorplan.odb $(SDC_FILES) $(PLACE_FILES),$(TOOL_VERSIONS) $(LAYOUT_SDC))

$(LAYOUT_DIR)/place.odb: $(LAYOUT_DIR)/place.sha256
	rm -f $@
	LAYOUT_DIR=$(LAYOUT_DIR) SDC_FILE=$(LAYOUT_SDC) \
	    $(PNR) flow/place.tcl > $(LAYOUT_DIR)/place.log 2>&1 \
	    || { tail -20 $(LAYOUT_DIR)/place.log; exit 1; }
	cat $(LAYOUT_DIR)/place_timing.txt $(LAYOUT_DIR)/region_density.txt

$(LAYOUT_DIR)/placed.def $(LAYOUT_DIR)/placed.v: $(LAYOUT_DIR)/place.odb

place: $(LAYOUT_DIR)/place.odb

# ----------------------------------------------------------------------
# Picture of the placed layout
# ----------------------------------------------------------------------

$(LAYOUT_DIR)/picture.sha256: $(LAYOUT_DIR)/place.odb FORCE
	$(call stamp,$@,$(LAYOUT_DIR)/placed.def $(PICTURE_FILES),$(OPENROAD))

$(LAYOUT_DIR)/placed.png: $(LAYOUT_DIR)/picture.sha256
	rm -f $@
	PICTURE_DEF=$(LAYOUT_DIR)/placed.def PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) -no_init -no_splash -exit -gui flow/picture.tcl > $(LAYOUT_DIR)/picture.log 2>&1 \
	    || { tail -20 $(LAYOUT_DIR)/picture.log; exit 1; }
	test -s $@

picture: $(LAYOUT_DIR)/placed.png

# ----------------------------------------------------------------------
# Clock trees and timing repair
# ----------------------------------------------------------------------

$(LAYOUT_DIR)/cts.sha256: $(LAYOUT_DIR)/place.odb FORCE
	$(call stamp,$@,$(LAYOUT_DIR)/place.odb $(SDC_FILES) $(CTS_FILES),$(TOOL_VERSIONS) $(LAYOUT_SDC))

$(LAYOUT_DIR)/cts.odb: $(LAYOUT_DIR)/cts.sha256
	rm -f $@
	LAYOUT_DIR=$(LAYOUT_DIR) SDC_FILE=$(LAYOUT_SDC) \
	    $(PNR) flow/cts.tcl > $(LAYOUT_DIR)/cts.log 2>&1 \
	    || { tail -20 $(LAYOUT_DIR)/cts.log; exit 1; }
	head -16 $(LAYOUT_DIR)/cts_report.txt

$(LAYOUT_DIR)/cts.def $(LAYOUT_DIR)/cts.v: $(LAYOUT_DIR)/cts.odb

cts: $(LAYOUT_DIR)/cts.odb

# ----------------------------------------------------------------------
# Global route, repair and detailed route
# ----------------------------------------------------------------------

# The stage stops at any global route overflow.
$(LAYOUT_DIR)/route.sha256: $(LAYOUT_DIR)/cts.odb FORCE
	$(call stamp,$@,$(LAYOUT_DIR)/cts.odb $(SDC_FILES) $(ROUTE_FILES),$(TOOL_VERSIONS) $(LAYOUT_SDC))

$(LAYOUT_DIR)/route.odb: $(LAYOUT_DIR)/route.sha256
	rm -f $@
	LAYOUT_DIR=$(LAYOUT_DIR) SDC_FILE=$(LAYOUT_SDC) \
	    $(PNR) flow/route.tcl > $(LAYOUT_DIR)/route.log 2>&1 \
	    || { tail -20 $(LAYOUT_DIR)/route.log; exit 1; }
	head -18 $(LAYOUT_DIR)/route_report.txt

$(LAYOUT_DIR)/routed.def $(LAYOUT_DIR)/route_congestion_map.txt: $(LAYOUT_DIR)/route.odb

# gcell usage of the last global route, ahead of detailed routing
$(LAYOUT_DIR)/congestion.sha256: $(LAYOUT_DIR)/route.odb FORCE
	$(call stamp,$@,$(LAYOUT_DIR)/route_congestion_map.txt flow/congestion_map.py)

$(LAYOUT_DIR)/congestion.png: $(LAYOUT_DIR)/congestion.sha256
	$(LAYOUT_PYTHON) flow/congestion_map.py --map $(LAYOUT_DIR)/route_congestion_map.txt --png $@ --summary $(LAYOUT_DIR)/congestion_summary.txt
	cat $(LAYOUT_DIR)/congestion_summary.txt

route: $(LAYOUT_DIR)/route.odb $(LAYOUT_DIR)/congestion.png

# ----------------------------------------------------------------------
# Filler cells and final views
# ----------------------------------------------------------------------

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
GDS_LEFS     := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                $(foreach flavor,L SL R,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
                $(foreach name,$(SRAM_NAMES),$(PLATFORM_DIR)/lef/$(name).lef)
GDS_CELLS    := $(foreach flavor,L SL R,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavor)_220121a.gds)

$(LAYOUT_DIR)/finish.sha256: $(LAYOUT_DIR)/route.odb FORCE
	$(call stamp,$@,$(LAYOUT_DIR)/route.odb $(SDC_FILES) $(FINISH_FILES),$(TOOL_VERSIONS) $(LAYOUT_SDC))

$(LAYOUT_DIR)/final.odb: $(LAYOUT_DIR)/finish.sha256
	rm -f $@
	LAYOUT_DIR=$(LAYOUT_DIR) SDC_FILE=$(LAYOUT_SDC) \
	    $(PNR) flow/finish.tcl > $(LAYOUT_DIR)/finish.log 2>&1 \
	    || { tail -20 $(LAYOUT_DIR)/finish.log; exit 1; }
	head -16 $(LAYOUT_DIR)/final_report.txt

$(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/final.v: $(LAYOUT_DIR)/final.odb

# The SRAM macros have no layout in the kit and stay empty cells, which
# sign-off takes as black boxes with their LEF pins.
$(LAYOUT_DIR)/gds.sha256: $(LAYOUT_DIR)/final.odb FORCE
	$(call stamp,$@,$(LAYOUT_DIR)/final.def flow/gds.py,$(GDS_LEFS) $(GDS_CELLS))

# $(call gds_merge,DIR) merges DIR/final.def with the cells into DIR/final.gds
define gds_merge
	rm -f $(1)/final.gds
	$(LAYOUT_PYTHON) flow/gds.py --def $(1)/final.def --top rochlitz_ncm \
	    --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(GDS_LEFS) --gds $(GDS_CELLS) \
	    --allow-empty 'fake.*' --out $(1)/final.gds > $(1)/gds.log 2>&1 \
	    || { tail -20 $(1)/gds.log; exit 1; }
	tail -1 $(1)/gds.log
endef

$(LAYOUT_DIR)/final.gds: $(LAYOUT_DIR)/gds.sha256
	$(call gds_merge,$(LAYOUT_DIR))

$(LAYOUT_DIR)/final_picture.sha256: $(LAYOUT_DIR)/final.odb FORCE
	$(call stamp,$@,$(LAYOUT_DIR)/final.def $(PICTURE_FILES),$(OPENROAD))

$(LAYOUT_DIR)/final.png: $(LAYOUT_DIR)/final_picture.sha256
	rm -f $@
	PICTURE_DEF=$(LAYOUT_DIR)/final.def PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) -no_init -no_splash -exit -gui flow/picture.tcl > $(LAYOUT_DIR)/final_picture.log 2>&1 \
	    || { tail -20 $(LAYOUT_DIR)/final_picture.log; exit 1; }
	test -s $@

finish: $(LAYOUT_DIR)/final.gds $(LAYOUT_DIR)/final.png $(LAYOUT_DIR)/congestion.png

layout: finish

# ----------------------------------------------------------------------
# README pictures
# ----------------------------------------------------------------------

# Scaled and cut to 64 colors without dithering, which would blur the
# cell outlines, so that the committed pictures stay small.
.PHONY: doc-images
doc-images: $(LAYOUT_DIR)/placed.png $(LAYOUT_DIR)/final.png $(LAYOUT_DIR)/congestion.png
	convert $(LAYOUT_DIR)/placed.png -resize 800x -dither None -colors 64 png8:doc/images/placed.png
	convert $(LAYOUT_DIR)/final.png -resize 800x -dither None -colors 64 png8:doc/images/routed.png
	convert $(LAYOUT_DIR)/congestion.png -resize 960x -dither None -colors 64 png8:doc/images/congestion.png

# ----------------------------------------------------------------------
# Floorplan and scan check
# ----------------------------------------------------------------------

# The chains are read from the clock tree stage, which stitches them.
# A level in another design's outline names that design's floorplan as
# FLOORPLAN_REFERENCE, whose outline and macros it keeps.
FLOORPLAN_REFERENCE ?=
FLOORPLAN_SETTINGS  := flow/settings.tcl $(LEVEL_SETTINGS)

check-floorplan: $(LAYOUT_DIR)/place.odb $(LAYOUT_DIR)/cts.odb
	$(LAYOUT_PYTHON) flow/check_floorplan.py --settings $(FLOORPLAN_SETTINGS) \
	    --floorplan $(LAYOUT_DIR)/floorplan.def --placed $(LAYOUT_DIR)/placed.def \
	    --chained $(LAYOUT_DIR)/cts.def $(if $(FLOORPLAN_REFERENCE),--reference-floorplan $(FLOORPLAN_REFERENCE))

# The bad layout, written into the build folder by
# tests/cases/make_floorplan_bad.py, breaks
# every rule, and each rule must report it.
check-floorplan-bad:
	@mkdir -p $(dir $(FLOORPLAN_BAD))
	$(LAYOUT_PYTHON) tests/cases/make_floorplan_bad.py $(FLOORPLAN_BAD)
	$(LAYOUT_PYTHON) flow/check_floorplan.py --settings flow/settings.tcl \
	    --floorplan $(FLOORPLAN_BAD) --placed $(FLOORPLAN_BAD) --expect-fail \
	    utilization outline orientation flush channel row-gap pin-side pin-band layer \
	    chain-count chain-balance chain-end density \
	    spare-mix spare-fixed spare-keepout spare-reach spare-ties spare-scan

# The clock tree stage's layout without the spare cluster whose loss
# leaves the most cells beyond reach, written by
# tests/cases/drop_spare_cluster.py.  The chain through the missing flop
# breaks too.
SPARE_BAD := $(BUILD)/check_floorplan/cts_spare_bad.def

.PHONY: check-floorplan-spare-bad
check-floorplan-spare-bad: $(LAYOUT_DIR)/place.odb $(LAYOUT_DIR)/cts.odb
	@mkdir -p $(dir $(SPARE_BAD))
	$(LAYOUT_PYTHON) tests/cases/drop_spare_cluster.py --settings flow/settings.tcl \
	    --placed $(LAYOUT_DIR)/cts.def --out $(SPARE_BAD)
	$(LAYOUT_PYTHON) flow/check_floorplan.py --settings flow/settings.tcl \
	    --floorplan $(LAYOUT_DIR)/floorplan.def --placed $(LAYOUT_DIR)/placed.def \
	    --chained $(SPARE_BAD) --expect-fail spare-reach chain-count chain-balance spare-scan

# ----------------------------------------------------------------------
# Scan chains of a routed layout
# ----------------------------------------------------------------------

# The routed DEF is read, never made here, so that the target can be run
# on the layout folder of any level.  Fill and decap cells take up the
# rows after routing, so utilization and density are judged at placement
# only.  Revision 2 wires spare gates into the logic, so spare-ties is
# left out too.  All other rules of the check run on the routed DEF.
ROUTED_DEF  ?= $(LAYOUT_DIR)/final.def
ROUTED_SKIP := utilization density spare-ties
ROUTED_BAD  := $(BUILD)/check_floorplan/routed_swapped.def

.PHONY: check-chains-routed check-chains-routed-bad
check-chains-routed:
	$(LAYOUT_PYTHON) flow/check_floorplan.py --settings $(FLOORPLAN_SETTINGS) \
	    --floorplan $(ROUTED_DEF) --placed $(ROUTED_DEF) --skip $(ROUTED_SKIP)

# The routed DEF with the SI nets of flop 100 of chain 1 and flop 1500 of
# chain 5 swapped, written by tests/cases/swap_scan_inputs.py.  Each of
# the two chains runs into the other's tail and out at its scan_out.
check-chains-routed-bad:
	@mkdir -p $(dir $(ROUTED_BAD))
	$(LAYOUT_PYTHON) tests/cases/swap_scan_inputs.py --settings flow/settings.tcl --def $(ROUTED_DEF) \
	    --chains 1 5 --positions 100 1500 --out $(ROUTED_BAD)
	$(LAYOUT_PYTHON) flow/check_floorplan.py --settings flow/settings.tcl \
	    --floorplan $(ROUTED_BAD) --placed $(ROUTED_BAD) --skip $(ROUTED_SKIP) \
	    --expect-fail chain-count chain-balance > $(ROUTED_BAD:.def=.log) \
	    || { tail -20 $(ROUTED_BAD:.def=.log); exit 1; }
	grep -E '^FAIL  chain-count +chain 1: 836 flops from scan_in to no scan_out' $(ROUTED_BAD:.def=.log)
	grep -E '^FAIL  chain-count +chain 5: 3636 flops from scan_in to no scan_out' $(ROUTED_BAD:.def=.log)
	grep -E '^FAIL  chain-balance +chains on clk hold 2236 836 2236 2236 2236 3636 2236 2237 flops' $(ROUTED_BAD:.def=.log)
