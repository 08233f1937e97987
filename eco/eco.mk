# ======================================================================
# eco.mk  Patched tree, synthesis, equivalence and bench of the change
# ======================================================================

ECO_DIR  := $(BUILD)/eco
ECO_TREE := $(ECO_DIR)/tree

ECO_PATCH_NAMES := rtl model bench
ECO_PATCHES     := $(wildcard $(foreach name,$(ECO_PATCH_NAMES),eco/$(name).patch))
ECO_SOURCES      = design.json $(shell find rtl tb model macros tests -type f \
                       ! -path '*/__pycache__/*' ! -name '*.pyc' | sort)

ECO_EQUIV_NETLIST ?= $(ECO_DIR)/synth/rochlitz_ncm.v
ECO_EQUIV_DIR     ?= $(ECO_DIR)/equiv

.PHONY: eco-tree eco-synth eco-equiv eco-sim

# ----------------------------------------------------------------------
# Patched tree
# ----------------------------------------------------------------------

# File paths of the description that lie in the copied folders are moved
# under the tree, relative to the project root.
define eco_design
import json, sys
tree = sys.argv[1]
folders = ("rtl", "tb", "model", "macros", "tests")
def place(value):
    if isinstance(value, dict):
        return {key: place(item) for key, item in value.items()}
    if isinstance(value, list):
        return [place(item) for item in value]
    if isinstance(value, str) and value.split("/")[0] in folders:
        return f"{tree}/{value}"
    return value
design = place(json.load(sys.stdin))
# the bench opens its cases relative to where it runs, which for the
# sign-off command is the project root
bench = design.get("bench") or {}
bench["plusargs"] = [f"{args} +cases={tree}/tests/cases" for args in bench.get("plusargs", [])]
json.dump(design, sys.stdout, indent=2)
print()
endef
export eco_design

$(ECO_DIR)/tree.sha256: FORCE
	$(call stamp,$@,$(ECO_SOURCES) $(ECO_PATCHES) eco/eco.mk,$(ECO_PATCHES))

# $(call patched_tree,LEVEL_DIR,PATCHES) copies the sources into
# LEVEL_DIR/tree and applies the patches in order.  The cases are written
# again when a patch changes the model or the generator, since the bench
# reads its expected values from them.
define patched_tree
	rm -rf $(1)/tree $(1)/sim/design.json
	mkdir -p $(1)/tree $(1)/sim
	@cp --parents $(ECO_SOURCES) $(1)/tree
	@for patch in $(2); do \
	    if [ ! -f $$patch ]; then echo "eco: no $$patch, its files unchanged"; continue; fi; \
	    patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -r - -d $(1)/tree < $$patch \
	        > $(1)/$$(basename $$patch).log 2>&1 \
	        || { cat $(1)/$$(basename $$patch).log; echo "eco: $$patch does not apply"; exit 1; }; \
	    echo "eco: $$patch applied"; \
	done
	@if cmp -s model/ncm_model.py $(1)/tree/model/ncm_model.py \
	    && cmp -s model/gen_cases.py $(1)/tree/model/gen_cases.py; then \
	    echo "eco: model unchanged, cases kept"; \
	else \
	    python3 $(1)/tree/model/gen_cases.py > $(1)/cases.log 2>&1 \
	        || { tail -20 $(1)/cases.log; echo "eco: case generation failed"; exit 1; }; \
	    echo "eco: cases written by the patched generator"; \
	fi
	mv $(1)/tree/design.json $(1)/sim/design.json
	python3 -c "$$eco_design" $(1)/tree < $(1)/sim/design.json > $(1)/tree/design.json
endef

$(ECO_TREE)/design.json: $(ECO_DIR)/tree.sha256
	$(call patched_tree,$(ECO_DIR),$(foreach name,$(ECO_PATCH_NAMES),eco/$(name).patch))

eco-tree: $(ECO_TREE)/design.json

# ----------------------------------------------------------------------
# Synthesis and equivalence
# ----------------------------------------------------------------------

# The project's own synthesis and equivalence targets, run on the tree's
# description with every result folder under the change's build folder.
ECO_MAKE = $(MAKE) --no-print-directory BUILD=$(ECO_DIR) DESIGN=$(ECO_TREE)/design.json \
           SYNTH_DIR=$(ECO_DIR)/synth EQUIV_DIR=$(ECO_EQUIV_DIR)

eco-synth: eco-tree
	$(ECO_MAKE) synth

# ECO_EQUIV_NETLIST names another netlist to check against the patched
# RTL, with ECO_EQUIV_DIR to keep its job apart.
eco-equiv: eco-synth
	$(ECO_MAKE) SYNTH_NETLIST=$(ECO_EQUIV_NETLIST) equiv

# ----------------------------------------------------------------------
# Bench
# ----------------------------------------------------------------------

# The testbench opens its case file by a path relative to the working
# folder, so the bench runs from inside the tree, on a description with
# paths relative to the tree.
eco-sim: eco-tree
	$(MAKE) --no-print-directory -C $(ECO_TREE) -f $(CURDIR)/Makefile -I $(CURDIR) \
	    BUILD=$(abspath $(ECO_DIR)/sim) DESIGN=$(abspath $(ECO_DIR)/sim/design.json) \
	    SIM_DIR=$(abspath $(ECO_DIR)/sim/runs) sim

# ----------------------------------------------------------------------
# Revision 2, a metal-only change on top of the late change
# ----------------------------------------------------------------------

# Its patches apply after the late change's, to a tree of its own.
METAL_DIR  := $(BUILD)/metal
METAL_TREE := $(METAL_DIR)/tree

METAL_PATCH_FILES := $(foreach name,$(ECO_PATCH_NAMES),eco/$(name).patch) \
                     $(foreach name,$(ECO_PATCH_NAMES) checks,eco/revision2_$(name).patch)
METAL_PATCHES     := $(wildcard $(METAL_PATCH_FILES))

METAL_EQUIV_NETLIST ?= $(METAL_DIR)/synth/rochlitz_ncm.v
METAL_EQUIV_DIR     ?= $(METAL_DIR)/equiv

.PHONY: metal-tree metal-synth metal-equiv metal-sim

$(METAL_DIR)/tree.sha256: FORCE
	$(call stamp,$@,$(ECO_SOURCES) $(METAL_PATCHES) eco/eco.mk,$(METAL_PATCHES))

$(METAL_TREE)/design.json: $(METAL_DIR)/tree.sha256
	$(call patched_tree,$(METAL_DIR),$(METAL_PATCH_FILES))

metal-tree: $(METAL_TREE)/design.json

METAL_MAKE = $(MAKE) --no-print-directory BUILD=$(METAL_DIR) DESIGN=$(METAL_TREE)/design.json \
             SYNTH_DIR=$(METAL_DIR)/synth EQUIV_DIR=$(METAL_EQUIV_DIR)

metal-synth: metal-tree
	$(METAL_MAKE) synth

metal-equiv: metal-synth
	$(METAL_MAKE) SYNTH_NETLIST=$(METAL_EQUIV_NETLIST) equiv

metal-sim: metal-tree
	$(MAKE) --no-print-directory -C $(METAL_TREE) -f $(CURDIR)/Makefile -I $(CURDIR) \
	    BUILD=$(abspath $(METAL_DIR)/sim) DESIGN=$(abspath $(METAL_DIR)/sim/design.json) \
	    SIM_DIR=$(abspath $(METAL_DIR)/sim/runs) sim
