# ======================================================================
# Makefile  Build, check and sign-off targets of Rochlitz-NCM
# ======================================================================

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := all

BUILD     ?= build
DESIGN    ?= design.json
SYNTH_DIR ?= $(BUILD)/synth
EQUIV_DIR ?= $(BUILD)/equiv
SIM_DIR   ?= $(BUILD)/sim
LINT_DIR  ?= $(BUILD)/lint
SYNTH_SDC ?= flow/constraints/rochlitz_ncm_func.sdc
SIGNOFF   ?= signoff/rochlitz_ncm.toml

SDC_FILES    := $(wildcard flow/constraints/*.sdc)
MACRO_MODELS := $(wildcard macros/*.v)

.PHONY: all synth equiv equiv-cts sim lint ci signoff clean FORCE

# ----------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------

# $(call stamp,STAMP,FILES,TEXT) rewrites STAMP only when the sha256 of
# the files' contents and the text changes, so a stage that depends on
# it is redone on a change of content, never on a date alone.
define stamp
	@mkdir -p $(dir $(1))
	@{ sha256sum $(sort $(2)) < /dev/null | cut -c1-64 && printf '%s\n' '$(strip $(3))'; } > $(1).new
	@if cmp -s $(1).new $(1); then rm -f $(1).new; else mv -f $(1).new $(1); fi
endef

# ----------------------------------------------------------------------
# Design description
# ----------------------------------------------------------------------

# File lists, bench and clocks come from the design description. The
# fragment is rewritten only when its text changes.
define design_fragment
import json, re, sys
design = json.load(open(sys.argv[1]))
bench = design.get("bench") or {}
print("RTL_FILES :=", " ".join(design["files"]))
print("RTL_INC :=", " ".join(design.get("inc") or []))
print("BENCH_TOP :=", bench.get("top", ""))
print("BENCH_FILES :=", " ".join(bench.get("files") or []))
print("BENCH_DATA :=", " ".join(bench.get("data") or []))
print("FIRST_PERIOD_NS :=", design["clocks"][0]["period_ns"])
names = []
for plusargs in bench.get("plusargs") or []:
    name = re.sub(r"[^A-Za-z0-9]+", "_", plusargs.replace("+test=", "")).strip("_")
    names.append(name)
    print(f"SIM_ARGS_{name} := {plusargs}")
print("SIM_RUNS :=", " ".join(names))
endef
export design_fragment

$(BUILD)/make/design.mk: $(DESIGN) FORCE
	@mkdir -p $(@D)
	@python3 -c "$$design_fragment" $(DESIGN) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

SYNTH_NETLIST := $(SYNTH_DIR)/rochlitz_ncm.v

include $(BUILD)/make/design.mk
include tools/tools.mk
-include flow/layout.mk
-include flow/check_place.mk

LAYOUT_DIR     ?= $(BUILD)/layout
PLACED_NETLIST ?= $(LAYOUT_DIR)/placed.v
CTS_NETLIST    ?= $(LAYOUT_DIR)/cts.v
PLACED_DEF     ?= $(LAYOUT_DIR)/placed.def

include flow/checks.mk
include flow/views.mk

all: lint synth equiv sim place equiv-cts layout views eco-layout eco-equiv-layout eco-views \
     metal-layout metal-equiv-layout metal-views fast-layout fast-equiv-layout fast-views \
     compact-layout compact-equiv-layout compact-views

# ----------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------

$(SYNTH_DIR)/inputs.sha256: FORCE
	$(call stamp,$@,$(DESIGN) $(RTL_FILES) $(SDC_FILES) tools/synth.tcl,\
	    $(SYNTH_VERSION) $(SYNTH_LIBS) $(SYNTH_SDC) $(RTL_INC) threads $(SYNTH_THREADS) $(SYNTH_OPTIONS))
	@printf '%s\n' $(foreach dir,$(RTL_INC),+incdir+$(dir)) $(RTL_FILES) > $(SYNTH_DIR)/files.f

synth: $(SYNTH_NETLIST)

# ----------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------

$(EQUIV_DIR)/synth/inputs.sha256: $(SYNTH_NETLIST) FORCE
	$(call stamp,$@,$(SYNTH_NETLIST) $(SYNTH_DIR)/ref/rochlitz_ncm.ref.v tools/equiv.py $(EQUIV_RENAME),\
	    $(EQUIV_VERSION) $(EQUIV_LIBS))

$(EQUIV_DIR)/synth/proved: $(EQUIV_DIR)/synth/inputs.sha256
	$(call equiv_netlist,$(SYNTH_NETLIST),$(EQUIV_DIR)/synth)

$(EQUIV_DIR)/cts/inputs.sha256: $(SYNTH_NETLIST) $(CTS_NETLIST) FORCE
	$(call stamp,$@,$(CTS_NETLIST) $(SYNTH_DIR)/ref/rochlitz_ncm.ref.v tools/equiv.py,\
	    $(EQUIV_VERSION) $(EQUIV_LIBS))

$(EQUIV_DIR)/cts/proved: $(EQUIV_DIR)/cts/inputs.sha256
	$(call equiv_netlist,$(CTS_NETLIST),$(EQUIV_DIR)/cts)

equiv: $(EQUIV_DIR)/synth/proved

# the netlist of the clock tree stage, the first with the scan chains
equiv-cts: $(EQUIV_DIR)/cts/proved

# ----------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------

# make sim runs every bench run; make sim RUN=workload runs one
RUN ?= $(SIM_RUNS)
SIM_DATA = $(shell find $(BENCH_DATA) -type f 2>/dev/null)

$(SIM_DIR)/inputs.sha256: FORCE
	$(call stamp,$@,$(DESIGN) $(RTL_FILES) $(BENCH_FILES) $(MACRO_MODELS) $(SIM_DATA),\
	    $(SIM_VERSION) $(RTL_INC))
	$(call sim_file_list,$(SIM_DIR)/files.f)

$(SIM_DIR)/%.pass: $(SIM_DIR)/inputs.sha256 $(SIM_CELLS)
	rm -f $@
	$(call sim_run,$*,$(SIM_ARGS_$*),$(SIM_DIR)/$*.log)
	touch $@

sim: $(foreach run,$(RUN),$(SIM_DIR)/$(run).pass)

# ----------------------------------------------------------------------
# Lint
# ----------------------------------------------------------------------

$(LINT_DIR)/inputs.sha256: FORCE
	$(call stamp,$@,$(RTL_FILES) $(MACRO_MODELS),$(SYNTH_VERSION))

$(LINT_DIR)/clean: $(LINT_DIR)/inputs.sha256 $(LINT_CELLS)
	$(call lint_rtl,$(LINT_DIR)/lint.log)
	touch $@

lint: $(LINT_DIR)/clean

# ----------------------------------------------------------------------
# CI and sign-off
# ----------------------------------------------------------------------

ci:
	bash .ci/run

# The whole sign-off took 49 minutes and up to 35 GB at six cores on this
# block (run 41), so its core count stays at six whatever THREADS is.
SIGNOFF_CORES ?= 6

# The frozen design, the late change, revision 2, the speed grade and the
# compact derivative, each signed off in a run of its own, one after the
# other, since one whole run takes most of the memory.
SIGNOFF_ECO     ?= signoff/rochlitz_ncm_eco.toml
SIGNOFF_METAL   ?= signoff/rochlitz_ncm_metal.toml
SIGNOFF_FAST    ?= signoff/rochlitz_ncm_fast.toml
SIGNOFF_COMPACT ?= signoff/rochlitz_ncm_compact.toml

# SIGNOFF_ARGS=--release applies the release bars, --record writes the
# figures to runs/signoff.csv.
SIGNOFF_ARGS ?=

signoff: layout eco-layout eco-equiv-layout metal-layout metal-equiv-layout fast-layout fast-equiv-layout \
         compact-layout compact-equiv-layout
	status=0; \
	signoff run $(SIGNOFF) -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory own-checks check-chains-routed || status=1; \
	signoff run $(SIGNOFF_ECO) -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory eco-own-checks || status=1; \
	$(MAKE) --no-print-directory check-chains-routed LAYOUT_DIR=$(ECO_LAYOUT_DIR) || status=1; \
	signoff run $(SIGNOFF_METAL) -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory metal-own-checks || status=1; \
	$(MAKE) --no-print-directory check-chains-routed LAYOUT_DIR=$(METAL_LAYOUT_DIR) || status=1; \
	signoff run $(SIGNOFF_FAST) -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory fast-own-checks fast-check-floorplan || status=1; \
	$(MAKE) --no-print-directory check-chains-routed LAYOUT_DIR=$(FAST_LAYOUT_DIR) LAYOUT_LEVEL=fast || status=1; \
	signoff run $(SIGNOFF_COMPACT) -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory compact-own-checks compact-check-floorplan || status=1; \
	$(MAKE) --no-print-directory check-chains-routed LAYOUT_DIR=$(COMPACT_LAYOUT_DIR) LAYOUT_LEVEL=compact || status=1; \
	exit $$status

clean:
	rm -rf $(SYNTH_DIR) $(EQUIV_DIR) $(SIM_DIR) $(LINT_DIR) $(BUILD)/make

# make -s print-NAME prints a variable, for scripts
print-%:
	@echo '$($*)'

# ----------------------------------------------------------------------
# Late change
# ----------------------------------------------------------------------

include eco/eco.mk
include flow/eco_layout.mk
include flow/metal_layout.mk
include flow/fast_layout.mk
include flow/compact_layout.mk
