# ======================================================================
# metal_layout.mk  Revision 2 on spare cells of the changed layout
# ======================================================================

METAL_START_DIR  ?= $(ECO_LAYOUT_DIR)
METAL_LAYOUT_DIR ?= $(METAL_DIR)/layout
METAL_FILES      := $(STAGE_COMMON) flow/metal.tcl flow/db_queries.tcl flow/reroute.tcl tools/route_notes.tcl \
                    eco/revision2_patch.v eco/revision2_ports.tcl flow/metal_layout.mk

.PHONY: metal-layout metal-equiv-layout metal-own-checks metal-views

# ----------------------------------------------------------------------
# Reconnection and route of the touched nets
# ----------------------------------------------------------------------

$(METAL_LAYOUT_DIR)/metal.sha256: $(METAL_START_DIR)/final.odb FORCE
	$(call stamp,$@,$(METAL_START_DIR)/final.odb $(SDC_FILES) $(METAL_FILES),$(TOOL_VERSIONS) $(LAYOUT_SDC))

$(METAL_LAYOUT_DIR)/final.odb: $(METAL_LAYOUT_DIR)/metal.sha256
	rm -f $@
	LAYOUT_DIR=$(METAL_LAYOUT_DIR) START_DB=$(METAL_START_DIR)/final.odb SDC_FILE=$(LAYOUT_SDC) \
	    PATCH_NETLIST=eco/revision2_patch.v PATCH_PORTS=eco/revision2_ports.tcl \
	    $(PNR) flow/metal.tcl > $(METAL_LAYOUT_DIR)/metal.log 2>&1 \
	    || { tail -20 $(METAL_LAYOUT_DIR)/metal.log; exit 1; }
	sed -n '/^patch gates/,/^SLVT share/p' $(METAL_LAYOUT_DIR)/metal_report.txt

$(METAL_LAYOUT_DIR)/final.def $(METAL_LAYOUT_DIR)/final.v $(METAL_LAYOUT_DIR)/register_names.txt: $(METAL_LAYOUT_DIR)/final.odb

# Nets and masks whose wires differ from the start's, read from the DEFs
$(METAL_LAYOUT_DIR)/metal_wires.txt: $(METAL_LAYOUT_DIR)/final.odb flow/wire_changes.py
	$(LAYOUT_PYTHON) flow/wire_changes.py --start $(METAL_START_DIR)/final.def \
	    --final $(METAL_LAYOUT_DIR)/final.def --lef $(GDS_LEFS) --out $@

# The change keeps the outline and the scan chains.
$(METAL_LAYOUT_DIR)/scan_chains.txt $(METAL_LAYOUT_DIR)/floorplan_outline.txt: $(METAL_LAYOUT_DIR)/final.odb
	cp $(METAL_START_DIR)/$(notdir $@) $@

# ----------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------

$(METAL_LAYOUT_DIR)/gds.sha256: $(METAL_LAYOUT_DIR)/final.odb FORCE
	$(call stamp,$@,$(METAL_LAYOUT_DIR)/final.def flow/gds.py,$(GDS_LEFS) $(GDS_CELLS))

$(METAL_LAYOUT_DIR)/final.gds: $(METAL_LAYOUT_DIR)/gds.sha256
	$(call gds_merge,$(METAL_LAYOUT_DIR))

metal-layout: $(METAL_LAYOUT_DIR)/final.gds $(METAL_LAYOUT_DIR)/metal_wires.txt

# ----------------------------------------------------------------------
# Equivalence of the routed netlist with the revision 2 RTL
# ----------------------------------------------------------------------

# The spare flop that holds the flag is compared under the flag
# register's name, which the metal stage writes beside the netlist.

METAL_EQUIV_LAYOUT_DIR ?= $(METAL_DIR)/equiv-layout

metal-equiv-layout: $(METAL_LAYOUT_DIR)/final.v
	$(MAKE) --no-print-directory LAYOUT_DIR=$(METAL_EQUIV_LAYOUT_DIR)/unused metal-equiv \
	    METAL_EQUIV_NETLIST=$(METAL_LAYOUT_DIR)/final.v METAL_EQUIV_DIR=$(METAL_EQUIV_LAYOUT_DIR) \
	    EQUIV_RENAME=$(METAL_LAYOUT_DIR)/register_names.txt

# ----------------------------------------------------------------------
# Own checks and hand-off views
# ----------------------------------------------------------------------

metal-own-checks: $(METAL_LAYOUT_DIR)/final.gds $(METAL_LAYOUT_DIR)/scan_chains.txt $(METAL_LAYOUT_DIR)/floorplan_outline.txt
	$(MAKE) --no-print-directory own-checks LAYOUT_DIR=$(METAL_LAYOUT_DIR) CHECK_DIR=$(BUILD)/owncheck_metal

metal-views: $(METAL_LAYOUT_DIR)/final.gds
	$(MAKE) --no-print-directory views VIEWS_SOURCE=$(METAL_LAYOUT_DIR) VIEWS_DIR=$(METAL_DIR)/views
