# ======================================================================
# metal_layout.mk  Revision 2 on spare cells of the changed layout
# ======================================================================

METAL_START_DIR  ?= $(ECO_LAYOUT_DIR)
METAL_LAYOUT_DIR ?= $(METAL_DIR)/layout
METAL_FILES      := $(STAGE_COMMON) flow/metal.tcl flow/db_queries.tcl flow/reroute.tcl tools/route_notes.tcl \
                    flow/wire_changes.py eco/revision2_patch.v eco/revision2_ports.tcl flow/metal_layout.mk
# Layers on which wires may change. V7 to M9 carry only the supply grid
# and stay as they are.
METAL_LAYERS     := M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7

.PHONY: metal-layout metal-equiv-layout metal-wires-bad metal-own-checks metal-views

# ----------------------------------------------------------------------
# Reconnection and route of the touched nets
# ----------------------------------------------------------------------

$(METAL_LAYOUT_DIR)/metal.sha256: $(METAL_START_DIR)/final.odb FORCE
	$(call stamp,$@,$(METAL_START_DIR)/final.odb $(METAL_START_DIR)/final.def $(SDC_FILES) $(METAL_FILES),\
	    $(TOOL_VERSIONS) $(LAYOUT_SDC) $(METAL_LAYERS))

# The stage compares its DEF with the start's before it writes the
# database, and stops if a net it did not touch, a cell or a layer
# outside METAL_LAYERS has changed (metal_wires.txt).
$(METAL_LAYOUT_DIR)/final.odb: $(METAL_LAYOUT_DIR)/metal.sha256
	rm -f $@
	LAYOUT_DIR=$(METAL_LAYOUT_DIR) START_DB=$(METAL_START_DIR)/final.odb START_DEF=$(METAL_START_DIR)/final.def \
	    SDC_FILE=$(LAYOUT_SDC) PATCH_NETLIST=eco/revision2_patch.v PATCH_PORTS=eco/revision2_ports.tcl \
	    LEF_FILES="$(GDS_LEFS)" METAL_LAYERS="$(METAL_LAYERS)" LAYOUT_PYTHON="$(LAYOUT_PYTHON)" \
	    $(PNR) flow/metal.tcl > $(METAL_LAYOUT_DIR)/metal.log 2>&1 \
	    || { tail -20 $(METAL_LAYOUT_DIR)/metal.log; exit 1; }
	sed -n '/^patch gates/,/^SLVT share/p' $(METAL_LAYOUT_DIR)/metal_report.txt

$(METAL_LAYOUT_DIR)/final.def $(METAL_LAYOUT_DIR)/final.v $(METAL_LAYOUT_DIR)/register_names.txt \
$(METAL_LAYOUT_DIR)/metal_wires.txt: $(METAL_LAYOUT_DIR)/final.odb

# The comparison must fail on the routed DEF with one segment of an
# untouched net beside the new wires moved by 48 nm, and on one with a
# touched net's wire lifted from M6 to M8.
METAL_BAD_DIR   := $(METAL_DIR)/wires_bad
METAL_BAD_NET   := _019543_
METAL_BAD_LIFT  := revision2_load
metal_wire_check = $(LAYOUT_PYTHON) flow/wire_changes.py --start $(METAL_START_DIR)/final.def --final $(1) \
                   --lef $(GDS_LEFS) --touched $(METAL_LAYOUT_DIR)/metal_nets.txt --layers $(METAL_LAYERS) --out $(2)

metal-wires-bad: $(METAL_LAYOUT_DIR)/final.odb
	@mkdir -p $(METAL_BAD_DIR)
	$(LAYOUT_PYTHON) tests/cases/move_wire.py --def $(METAL_LAYOUT_DIR)/final.def --net $(METAL_BAD_NET) \
	    --layer M5 --shift 48 --out $(METAL_BAD_DIR)/moved.def
	$(call metal_wire_check,$(METAL_BAD_DIR)/moved.def,$(METAL_BAD_DIR)/moved.txt) \
	    > $(METAL_BAD_DIR)/moved.log; status=$$?; cat $(METAL_BAD_DIR)/moved.log; \
	    test $$status -eq 1 && grep -q '^FAIL  1 untouched nets with other wires: $(METAL_BAD_NET)$$' $(METAL_BAD_DIR)/moved.log
	$(LAYOUT_PYTHON) tests/cases/move_wire.py --def $(METAL_LAYOUT_DIR)/final.def --net $(METAL_BAD_LIFT) \
	    --layer M6 --to-layer M8 --out $(METAL_BAD_DIR)/lifted.def
	$(call metal_wire_check,$(METAL_BAD_DIR)/lifted.def,$(METAL_BAD_DIR)/lifted.txt) \
	    > $(METAL_BAD_DIR)/lifted.log; status=$$?; cat $(METAL_BAD_DIR)/lifted.log; \
	    test $$status -eq 1 && grep -q '^FAIL  wires changed on M8,' $(METAL_BAD_DIR)/lifted.log
	rm -f $(METAL_BAD_DIR)/moved.def $(METAL_BAD_DIR)/lifted.def
	@echo "metal-wires-bad: a moved untouched wire and a wire on M8 fail"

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
