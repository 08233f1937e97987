# ======================================================================
# tools.mk  Synthesis, layout, simulation and equivalence tools
# ======================================================================

THREADS ?= 4

# Synthesis repeats exactly only at one thread count, which the layout's
# netlist depends on, so it is pinned whatever THREADS is.
SYNTH_THREADS := 4

# The speed grade is synthesized at high effort: its placed netlist met
# 833 ps with 4% fewer cells and 2% less cell area than at the default
# effort (run 95). SYNTH_OPTIONS joins the synthesis stamp.
SYNTH_OPTIONS = $(if $(filter fast,$(LAYOUT_LEVEL)),high)
export FLOW_HOME ?= /opt/orfs/flow

# ----------------------------------------------------------------------
# Tools
# ----------------------------------------------------------------------

SYNTH := gatesyn
PNR   := laypnr -threads $(THREADS) -no_splash -exit
SIM   := poppy sim
LINT  := gatesyn lint --rules chip --portable

SYNTH_VERSION = $(shell gatesyn --version)
SIM_VERSION   = $(shell poppy --version)
EQUIV_VERSION = $(shell eqcheck --version)
TOOL_VERSIONS = $(SYNTH_VERSION) $(shell laypnr --version) $(SIM_VERSION) $(EQUIV_VERSION)

# ----------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------

# LVT at SS for synthesis; the standard cells first, since the first
# library sets the units
LIB_DIR    := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SRAM_NAMES := fakeregfile_128x64 fakeregfile_64x64 fakeram_256x64 fakeram_256x128 fakeram_32x46
SRAM_LIBS  := $(foreach name,$(SRAM_NAMES),$(LIB_DIR)/$(name).lib)
cell_libs   = $(LIB_DIR)/asap7sc7p5t_INVBUF_$(1)_SS_nldm_220122.lib.gz \
              $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)_SS_nldm_211120.lib.gz \
              $(LIB_DIR)/asap7sc7p5t_AO_$(1)_SS_nldm_211120.lib.gz \
              $(LIB_DIR)/asap7sc7p5t_OA_$(1)_SS_nldm_211120.lib.gz \
              $(LIB_DIR)/asap7sc7p5t_SEQ_$(1)_SS_nldm_220123.lib
SYNTH_LIBS := $(call cell_libs,LVT) $(SRAM_LIBS)

# layout adds SLVT by repair and RVT hold buffers
EQUIV_LIBS := $(call cell_libs,LVT) $(call cell_libs,RVT) $(call cell_libs,SLVT) $(SRAM_LIBS)

# ----------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------

EQUIV_BUDGET ?= 1800
EQUIV := python3 tools/equiv.py --threads $(THREADS) --budget $(EQUIV_BUDGET) \
         $(foreach lib,$(EQUIV_LIBS),--lib $(lib))

# ----------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------

# The reference for the equivalence checker is the RTL without the scan
# outputs, which the layout rewires.
$(SYNTH_DIR)/rochlitz_ncm.v: $(SYNTH_DIR)/inputs.sha256
	rm -rf $(SYNTH_DIR)/stages $(SYNTH_DIR)/ref
	$(SYNTH) tools/synth.tcl $(SYNTH_DIR)/files.f $(SYNTH_SDC) $(SYNTH_DIR) $(SYNTH_THREADS) $(SYNTH_OPTIONS) \
	    > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	mkdir -p $(SYNTH_DIR)/ref
	$(SYNTH) ref --top rochlitz_ncm $(foreach lib,$(SYNTH_LIBS),--lib $(lib)) \
	    --remove-port scan_out --findings $(SYNTH_DIR)/ref/findings.txt \
	    -o $(SYNTH_DIR)/ref/rochlitz_ncm.ref.v $(foreach dir,$(RTL_INC),-I $(dir)) $(RTL_FILES) \
	    > $(SYNTH_DIR)/ref/ref.log 2>&1 || { tail -20 $(SYNTH_DIR)/ref/ref.log; exit 1; }
	grep -E '^Note: \[FLOW-04[0-4]\]' $(SYNTH_DIR)/synth.log
	touch $@

# ----------------------------------------------------------------------
# Equivalence of one netlist against the RTL
# ----------------------------------------------------------------------

# $(call equiv_netlist,NETLIST,JOB_DIR)
# EQUIV_RENAME names a file of layout instances that hold RTL registers
# under other names (spare flops); the job's copy of the netlist gives
# them the names that synthesis gave those registers.
define equiv_netlist
	rm -f $(2)/proved
	$(EQUIV) --netlist $(1) --reference $(SYNTH_DIR)/ref/rochlitz_ncm.ref.v \
	    --findings $(SYNTH_DIR)/ref/findings.txt --hints $(SYNTH_DIR)/stages \
	    $(if $(EQUIV_RENAME),--rename-file $(EQUIV_RENAME) --synth-netlist $(SYNTH_DIR)/rochlitz_ncm.v) \
	    --work $(2)/job > $(2)/equiv.log 2>&1 \
	    || { tail -5 $(2)/equiv.log; exit 1; }
	tail -1 $(2)/equiv.log
	touch $(2)/proved
endef

# ----------------------------------------------------------------------
# RTL simulation of one bench run
# ----------------------------------------------------------------------

# The kit has Verilog models of its RVT cells alone, so the LVT clock
# gate that the RTL places runs from a renamed copy made at run time.
SIM_CELLS := $(SIM_DIR)/cells_lvt.v
$(SIM_CELLS): $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
	mkdir -p $(@D)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $< > $@

# $(call sim_file_list,FILE): the kit's cells as a library, so that a
# model among the bench files goes first
define sim_file_list
	@printf '%s\n' $(foreach dir,$(RTL_INC),+incdir+$(dir)) $(MACRO_MODELS) "-v $(SIM_CELLS)" \
	    $(RTL_FILES) $(BENCH_FILES) > $(1)
endef

# $(call sim_run,NAME,PLUSARGS,LOG)
define sim_run
	$(SIM) -f $(SIM_DIR)/files.f --top $(BENCH_TOP) --seed 1 -nospecify \
	    $(2) +period_ns=$(FIRST_PERIOD_NS) > $(3) 2>&1 \
	    || { status=$$?; tail -20 $(3); echo "$(1): simulator exit $$status"; exit 1; }
	tail -1 $(3) | grep -qx 'BENCH PASS' && ! grep -q 'BENCH FAIL' $(3) \
	    || { tail -20 $(3); echo "$(1): no BENCH PASS"; exit 1; }
	echo "$(1): BENCH PASS"
endef

# ----------------------------------------------------------------------
# Lint
# ----------------------------------------------------------------------

# The lint reads the kit's sequential cells as port declarations only,
# since it builds no latch primitive.
LINT_CELLS := $(LINT_DIR)/cells_lvt_ports.v
$(LINT_CELLS): $(SIM_CELLS)
	mkdir -p $(@D)
	awk '/^module /{print "(* blackbox *)"; print; keep=1; next} keep && /^[ \t]*(input|output)[ \t]/{print; next} \
	    /^endmodule/{if (keep) print; keep=0}' $< > $@

# $(call lint_rtl,LOG)
define lint_rtl
	$(LINT) --top rochlitz_ncm \
	    $(foreach file,$(MACRO_MODELS) $(LINT_CELLS),--ours $(file)) \
	    $(RTL_FILES) > $(1) 2>&1 || { cat $(1); exit 1; }
endef

# ----------------------------------------------------------------------
# Simulation checks of the RTL and the layout
# ----------------------------------------------------------------------

CHECK_DIR     ?= $(BUILD)/owncheck
CHECK_TIMEOUT ?= 1800
CLOCK_GATE_MODEL := tb/cells/ICGx2_ASAP7_75t_L.v
FOUR_STATE_DIR   := $(CHECK_DIR)/rtl

.PHONY: sim-four-state

# Every bench run on the RTL in four states, with the clock gate's
# behavioural model in place of the kit's cell.
$(FOUR_STATE_DIR)/inputs.sha256: FORCE
	$(call stamp,$@,$(DESIGN) $(RTL_FILES) $(BENCH_FILES) $(MACRO_MODELS) $(CLOCK_GATE_MODEL) $(SIM_DATA),\
	    $(SIM_VERSION) $(RTL_INC))
	@printf '%s\n' $(foreach dir,$(RTL_INC),+incdir+$(dir)) $(MACRO_MODELS) "-v $(CLOCK_GATE_MODEL)" \
	    $(RTL_FILES) $(BENCH_FILES) > $(FOUR_STATE_DIR)/files.f

$(FOUR_STATE_DIR)/%.pass: $(FOUR_STATE_DIR)/inputs.sha256
	rm -f $@
	$(call sim_check,$(FOUR_STATE_DIR)/files.f $(SIM_ARGS_$*) +period_ns=$(FIRST_PERIOD_NS),\
	    $(BENCH_TOP),BENCH PASS,$(FOUR_STATE_DIR)/$*.log)
	! grep -q 'BENCH FAIL' $(FOUR_STATE_DIR)/$*.log
	@echo "$*: BENCH PASS in four states"
	touch $@

sim-four-state: $(foreach run,$(SIM_RUNS),$(FOUR_STATE_DIR)/$(run).pass)

# $(call sim_check,ARGUMENTS,TOP,LAST_LINE,LOG): one run that must exit 0
# and end on LAST_LINE; a run past CHECK_TIMEOUT seconds fails
define sim_check
	status=0; timeout $(CHECK_TIMEOUT) $(SIM) -f $(1) --top $(2) --seed 1 -nospecify --timescale 1ns/1ps \
	    --threads $(THREADS) > $(4) 2>&1 || status=$$?; \
	if [ $$status -eq 124 ]; then echo "$(2): no end after $(CHECK_TIMEOUT) s"; exit 1; fi; \
	if [ $$status -ne 0 ]; then tail -20 $(4); echo "$(2): simulator exit $$status"; exit 1; fi; \
	tail -1 $(4) | grep -qx '$(3)' || { tail -20 $(4); echo "$(2): last line is not $(3)"; exit 1; }
endef

# $(call sim_check_fails,ARGUMENTS,TOP,FAIL_LINE,LOG): one run on a bad
# input that must end in an error with FAIL_LINE printed
define sim_check_fails
	status=0; timeout $(CHECK_TIMEOUT) $(SIM) -f $(1) --top $(2) --seed 1 -nospecify --timescale 1ns/1ps \
	    --threads $(THREADS) > $(4) 2>&1 || status=$$?; \
	if [ $$status -eq 124 ]; then echo "$(2): no end after $(CHECK_TIMEOUT) s"; exit 1; fi; \
	if [ $$status -eq 0 ]; then tail -20 $(4); echo "$(2): passed a bad input"; exit 1; fi; \
	grep -qx '$(3)' $(4) || { tail -20 $(4); echo "$(2): exit $$status without $(3)"; exit 1; }
endef

# $(call netlist_file_list,FILE,CELL_MODELS,NETLIST,TESTBENCH): cell
# and macro models as libraries, then the netlist and its testbench
define netlist_file_list
	@printf '%s\n' "-v $(2)" "-v $(CLOCK_GATE_MODEL)" $(foreach model,$(MACRO_MODELS),"-v $(model)") \
	    $(3) $(4) > $(1)
endef
