# ======================================================================
# eco_layout.mk  Late change on the frozen routed layout
# ======================================================================

ECO_DIR        ?= $(BUILD)/eco
ECO_START_DIR  ?= $(LAYOUT_DIR)
ECO_LAYOUT_DIR ?= $(ECO_DIR)/layout
ECO_NETLIST    := $(ECO_DIR)/synth/rochlitz_ncm.v
ECO_FILES      := $(STAGE_COMMON) flow/eco.tcl flow/reroute.tcl tools/route_notes.tcl flow/eco_cones.py flow/cell_models.py flow/eco_layout.mk

# Registers whose next state the RTL change gives a new function: the
# sums and sticky bits of the three energy words and the period end's
# sums and SAT flag.  The cone script stops if its comparison finds any
# other set.
ECO_REGISTERS := 'u_energy\.(sss|dmrs)_word\[([0-9]|[12][0-9]|3[01]|63)\].*' \
                 'u_energy\.inoise_word\[.*' \
                 'u_energy\.fin_[sdnr]\[.*' \
                 'u_energy\.fin_sat.*'

.PHONY: eco-layout eco-equiv-layout eco-own-checks eco-views

# ----------------------------------------------------------------------
# Cones and layout edit
# ----------------------------------------------------------------------

$(ECO_LAYOUT_DIR)/eco.sha256: $(ECO_START_DIR)/final.odb eco-synth FORCE
	$(call stamp,$@,$(ECO_START_DIR)/final.odb $(ECO_START_DIR)/final.v $(ECO_NETLIST) $(SDC_FILES) \
	    $(ECO_FILES),$(TOOL_VERSIONS) $(LAYOUT_SDC))

$(ECO_LAYOUT_DIR)/eco_edit.tcl: $(ECO_LAYOUT_DIR)/eco.sha256
	rm -f $@
	$(LAYOUT_PYTHON) flow/eco_cones.py --frozen $(ECO_START_DIR)/final.v --patched $(ECO_NETLIST) \
	    --lib $(EQUIV_LIBS) --lef $(GDS_LEFS) --expect $(ECO_REGISTERS) \
	    --out $@ --report $(ECO_LAYOUT_DIR)/eco_cones.rpt --include $(ECO_LAYOUT_DIR)/eco_signoff.toml \
	    > $(ECO_LAYOUT_DIR)/eco_cones.log 2>&1 \
	    || { tail -20 $(ECO_LAYOUT_DIR)/eco_cones.log; exit 1; }
	head -9 $(ECO_LAYOUT_DIR)/eco_cones.rpt

$(ECO_LAYOUT_DIR)/final.odb: $(ECO_LAYOUT_DIR)/eco_edit.tcl
	rm -f $@
	LAYOUT_DIR=$(ECO_LAYOUT_DIR) START_DB=$(ECO_START_DIR)/final.odb ECO_EDIT=$< SDC_FILE=$(LAYOUT_SDC) \
	    $(PNR) flow/eco.tcl > $(ECO_LAYOUT_DIR)/eco.log 2>&1 \
	    || { tail -20 $(ECO_LAYOUT_DIR)/eco.log; exit 1; }
	sed -n '/^cells added/,/^SLVT share/p' $(ECO_LAYOUT_DIR)/eco_report.txt

$(ECO_LAYOUT_DIR)/final.def $(ECO_LAYOUT_DIR)/final.v: $(ECO_LAYOUT_DIR)/final.odb

# The change keeps the outline and the scan chains, so the own checks of
# the changed layout read the frozen layout's records of both.
$(ECO_LAYOUT_DIR)/scan_chains.txt $(ECO_LAYOUT_DIR)/floorplan_outline.txt: $(ECO_LAYOUT_DIR)/final.odb
	cp $(ECO_START_DIR)/$(notdir $@) $@

# ----------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------

$(ECO_LAYOUT_DIR)/gds.sha256: $(ECO_LAYOUT_DIR)/final.odb FORCE
	$(call stamp,$@,$(ECO_LAYOUT_DIR)/final.def flow/gds.py,$(GDS_LEFS) $(GDS_CELLS))

$(ECO_LAYOUT_DIR)/final.gds: $(ECO_LAYOUT_DIR)/gds.sha256
	$(call gds_merge,$(ECO_LAYOUT_DIR))

eco-layout: $(ECO_LAYOUT_DIR)/final.gds

# ----------------------------------------------------------------------
# Equivalence of the routed netlist
# ----------------------------------------------------------------------

# The patched RTL's equivalence job, run on the final netlist with scan_en
# held at 0 and scan_out left out, as for the clock tree stage's netlist.  The inner
# make is given a layout folder of its own, because under the change's
# build folder its layout rules would claim the final netlist and run
# the whole layout flow for it.
ECO_EQUIV_LAYOUT_DIR ?= $(ECO_DIR)/equiv-layout

eco-equiv-layout: $(ECO_LAYOUT_DIR)/final.v
	$(MAKE) --no-print-directory LAYOUT_DIR=$(ECO_EQUIV_LAYOUT_DIR)/unused eco-equiv \
	    ECO_EQUIV_NETLIST=$(ECO_LAYOUT_DIR)/final.v ECO_EQUIV_DIR=$(ECO_EQUIV_LAYOUT_DIR)

# ----------------------------------------------------------------------
# Own checks of the changed layout
# ----------------------------------------------------------------------

eco-own-checks: $(ECO_LAYOUT_DIR)/final.gds $(ECO_LAYOUT_DIR)/scan_chains.txt $(ECO_LAYOUT_DIR)/floorplan_outline.txt
	$(MAKE) --no-print-directory own-checks LAYOUT_DIR=$(ECO_LAYOUT_DIR) CHECK_DIR=$(BUILD)/owncheck_eco

# ----------------------------------------------------------------------
# Hand-off views of the changed layout
# ----------------------------------------------------------------------

eco-views: $(ECO_LAYOUT_DIR)/final.gds
	$(MAKE) --no-print-directory views VIEWS_SOURCE=$(ECO_LAYOUT_DIR) VIEWS_DIR=$(ECO_DIR)/views
