# ======================================================================
# checks.mk  Scan shift, reset and target checks of the layout
# ======================================================================

LAYOUT_DIR    ?= $(BUILD)/layout
CHECK_DIR     ?= $(BUILD)/owncheck
CHECK_PYTHON  ?= python3
CHECK_TIMEOUT ?= 1800

# The final layout once it exists, else the placed one
CHECK_LAYOUT   ?= $(if $(wildcard $(LAYOUT_DIR)/final.v),final,placed)
CHECK_NETLIST  ?= $(LAYOUT_DIR)/$(CHECK_LAYOUT).v
CHECK_DEF      ?= $(LAYOUT_DIR)/$(CHECK_LAYOUT).def
CHECK_CLOCK_DB ?= $(if $(filter final,$(CHECK_LAYOUT)),$(LAYOUT_DIR)/final.odb)
CHECK_SDC      ?= flow/constraints/rochlitz_ncm_func.sdc
CHECK_LIMITS   ?= signoff/rochlitz_ncm.limits.toml
CHECK_OUTLINE_REFERENCE ?=
CHECK_UTILIZATION ?= 54.0
CHECK_WORK     := $(CHECK_DIR)/$(CHECK_LAYOUT)
CHECK_BAD      := $(CHECK_DIR)/bad
CHAIN_RECORD   := $(LAYOUT_DIR)/scan_chains.txt
SCAN_CHAINS    := 9

CHECK_CELL_LIBS := $(filter-out $(SRAM_LIBS),$(EQUIV_LIBS))
CHECK_LEFS      := $(foreach flavor,L SL R,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
                   $(foreach name,$(SRAM_NAMES),$(FLOW_HOME)/platforms/asap7/lef/$(name).lef)
CHECK_RUN       := timeout $(CHECK_TIMEOUT) $(CHECK_PYTHON)

.PHONY: own-checks own-checks-bad check-scan check-scan-bad check-x check-x-bad check-targets check-targets-bad

own-checks: check-scan check-x check-targets

own-checks-bad: check-scan-bad check-x-bad check-targets-bad

# ----------------------------------------------------------------------
# Cell models and chains of the netlist
# ----------------------------------------------------------------------

# The layout's files are read, never made here: a stamp of their content
# decides when the models and chains are made again.
$(CHECK_WORK)/netlist.sha256: FORCE
	$(call stamp,$@,$(CHECK_NETLIST) $(CHAIN_RECORD) flow/cell_models.py flow/scan_chains.py,$(CHECK_CELL_LIBS))

# Zero-delay models from Liberty, whose flip-flops update after every
# clock edge of the time step, so that a flop behind more clock buffers
# never takes its neighbour's new value.
$(CHECK_WORK)/cells.v: $(CHECK_WORK)/netlist.sha256
	$(CHECK_RUN) flow/cell_models.py --lib $(CHECK_CELL_LIBS) --netlist $(CHECK_NETLIST) \
	    --skip $(basename $(notdir $(CLOCK_GATE_MODEL))) --out $@

$(CHECK_WORK)/chains.args: $(CHECK_WORK)/netlist.sha256
	rm -f $@
	$(CHECK_RUN) flow/scan_chains.py --netlist $(CHECK_NETLIST) --lib $(CHECK_CELL_LIBS) \
	    --record $(CHAIN_RECORD) --chains $(SCAN_CHAINS) --report $(CHECK_WORK)/chains.txt --plusargs $@

# ----------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------

check-scan: $(CHECK_WORK)/cells.v $(CHECK_WORK)/chains.args
	$(call netlist_file_list,$(CHECK_WORK)/scan.f,$(CHECK_WORK)/cells.v,$(CHECK_NETLIST),flow/scan_shift_tb.sv)
	$(call sim_check,$(CHECK_WORK)/scan.f -f $(CHECK_WORK)/chains.args,scan_shift_tb,SCAN PASS,$(CHECK_WORK)/scan.log)
	grep -E '^chain [0-9]+:' $(CHECK_WORK)/scan.log
	@echo "check-scan: $(CHECK_LAYOUT) netlist, every chain shifts"

# Chain 0 with the SI pins of its flops 100 and 1000 swapped, against
# the chains of the good netlist
check-scan-bad: $(CHECK_WORK)/cells.v $(CHECK_WORK)/chains.args
	mkdir -p $(CHECK_BAD)
	$(CHECK_RUN) flow/bad_netlist.py --netlist $(CHECK_NETLIST) --lib $(CHECK_CELL_LIBS) \
	    --swap-chain 0 --positions 100 1000 --out $(CHECK_BAD)/swapped.v
	$(CHECK_RUN) flow/scan_chains.py --netlist $(CHECK_BAD)/swapped.v --lib $(CHECK_CELL_LIBS) \
	    --record $(CHAIN_RECORD) --chains $(SCAN_CHAINS) --report $(CHECK_BAD)/chains.txt \
	    --plusargs $(CHECK_BAD)/chains.args > $(CHECK_BAD)/chains.log 2>&1; test $$? -eq 1
	grep -E '^FAIL  (chain 0 is|[0-9]+ scan flops are on no chain)' $(CHECK_BAD)/chains.log
	$(call netlist_file_list,$(CHECK_BAD)/scan.f,$(CHECK_WORK)/cells.v,$(CHECK_BAD)/swapped.v,flow/scan_shift_tb.sv)
	$(call sim_check_fails,$(CHECK_BAD)/scan.f -f $(CHECK_WORK)/chains.args,scan_shift_tb,SCAN FAIL,$(CHECK_BAD)/scan.log)
	grep -E '^chain 0:' $(CHECK_BAD)/scan.log
	@echo "check-scan-bad: the swapped chain fails the trace and the shift test"

# ----------------------------------------------------------------------
# Unknown values after reset
# ----------------------------------------------------------------------

check-x: sim-four-state $(CHECK_WORK)/cells.v $(CHECK_WORK)/chains.args
	$(call netlist_file_list,$(CHECK_WORK)/reset_x.f,$(CHECK_WORK)/cells.v,$(CHECK_NETLIST),flow/reset_x_tb.sv)
	$(call sim_check,$(CHECK_WORK)/reset_x.f -f $(CHECK_WORK)/chains.args,reset_x_tb,X PASS,$(CHECK_WORK)/reset_x.log)
	grep -E '^(functional|chain [0-9]+):' $(CHECK_WORK)/reset_x.log
	@echo "check-x: $(CHECK_LAYOUT) netlist, no control output is X after reset"

# A clock gate that never opens in the RTL run, and the core reset pin
# left undriven in the netlist
check-x-bad: $(CHECK_WORK)/cells.v $(CHECK_WORK)/chains.args
	mkdir -p $(CHECK_BAD)
	sed 's/CLK & enable_latch/CLK \& ~CLK/' $(CLOCK_GATE_MODEL) > $(CHECK_BAD)/clock_gate_closed.v
	grep -q 'CLK & ~CLK' $(CHECK_BAD)/clock_gate_closed.v
	! $(MAKE) --no-print-directory $(CHECK_BAD)/rtl/workload.pass FOUR_STATE_DIR=$(CHECK_BAD)/rtl \
	    CLOCK_GATE_MODEL=$(CHECK_BAD)/clock_gate_closed.v > $(CHECK_BAD)/four_state.log 2>&1
	grep 'BENCH FAIL' $(CHECK_BAD)/rtl/workload.log
	$(CHECK_RUN) flow/bad_netlist.py --netlist $(CHECK_NETLIST) --open-port rst_n --out $(CHECK_BAD)/no_reset.v
	$(call netlist_file_list,$(CHECK_BAD)/reset_x.f,$(CHECK_WORK)/cells.v,$(CHECK_BAD)/no_reset.v,flow/reset_x_tb.sv)
	$(call sim_check_fails,$(CHECK_BAD)/reset_x.f -f $(CHECK_WORK)/chains.args,reset_x_tb,X FAIL,$(CHECK_BAD)/reset_x.log)
	grep -E '^functional:' $(CHECK_BAD)/reset_x.log
	@echo "check-x-bad: the closed clock gate and the netlist without a core reset fail"

# ----------------------------------------------------------------------
# Targets of the specification
# ----------------------------------------------------------------------

$(CHECK_WORK)/clocks.sha256: FORCE
	$(call stamp,$@,$(CHECK_CLOCK_DB) $(CHECK_SDC) flow/clock_report.tcl flow/settings.tcl,$(TOOL_VERSIONS))

$(CHECK_WORK)/clocks.txt: $(CHECK_WORK)/clocks.sha256
	rm -f $@
	CLOCK_DB=$(CHECK_CLOCK_DB) SDC_FILE=$(CHECK_SDC) CLOCK_REPORT=$@ \
	    timeout $(CHECK_TIMEOUT) $(PNR) flow/clock_report.tcl > $(CHECK_WORK)/clocks.log 2>&1 \
	    || { tail -20 $(CHECK_WORK)/clocks.log; rm -f $@; exit 1; }

CHECK_CLOCKS := $(if $(CHECK_CLOCK_DB),$(CHECK_WORK)/clocks.txt)
CHECK_TARGETS_ARGS = --layout $(CHECK_LAYOUT) --lef $(CHECK_LEFS) --lib $(CHECK_CELL_LIBS) \
    --bench-logs $(foreach run,$(SIM_RUNS),$(FOUR_STATE_DIR)/$(run).log) --limits $(CHECK_LIMITS) \
    --utilization $(CHECK_UTILIZATION) $(if $(CHECK_OUTLINE_REFERENCE),--outline-reference $(CHECK_OUTLINE_REFERENCE))

check-targets: sim-four-state $(CHECK_CLOCKS)
	mkdir -p $(CHECK_WORK)
	$(CHECK_RUN) flow/check_targets.py --def $(CHECK_DEF) --outline $(LAYOUT_DIR)/floorplan_outline.txt \
	    $(if $(CHECK_CLOCKS),--clock-report $(CHECK_CLOCKS)) $(CHECK_TARGETS_ARGS) | tee $(CHECK_WORK)/targets.txt

# Every LVT cell of the layout made SLVT, the outline without its
# utilization line, and a port register 45 ps from the mean arrival
PORT_MISS := 0,/offset +[0-9.]+/s//offset    45.00/

check-targets-bad: sim-four-state $(CHECK_CLOCKS)
	mkdir -p $(CHECK_BAD)
	sed 's/_ASAP7_75t_L /_ASAP7_75t_SL /' $(CHECK_DEF) > $(CHECK_BAD)/all_slvt.def
	grep -v '^utilization' $(LAYOUT_DIR)/floorplan_outline.txt > $(CHECK_BAD)/floorplan_outline.txt
	$(if $(CHECK_CLOCKS),sed -E '$(PORT_MISS)' $(CHECK_CLOCKS) > $(CHECK_BAD)/clocks.txt)
	$(CHECK_RUN) flow/check_targets.py --def $(CHECK_BAD)/all_slvt.def \
	    --outline $(CHECK_BAD)/floorplan_outline.txt \
	    $(if $(CHECK_CLOCKS),--clock-report $(CHECK_BAD)/clocks.txt) $(CHECK_TARGETS_ARGS) > $(CHECK_BAD)/targets.txt; \
	    test $$? -eq 1
	grep -E '^SLVT share .* FAIL$$' $(CHECK_BAD)/targets.txt
	grep -E '^utilization at the floorplan .* FAIL$$' $(CHECK_BAD)/targets.txt
	$(if $(CHECK_CLOCKS),grep -E '^clk port registers at ss .* FAIL$$' $(CHECK_BAD)/targets.txt)
	$(if $(CHECK_OUTLINE_REFERENCE),$(call outline_reference_bad))
	@echo "check-targets-bad: the planted misses fail"

# A reference outline with another core, for a level in the frozen outline
define outline_reference_bad
	sed 's/^core .*/core                269.190 x 132.570 um, 35686.52 um2/' $(CHECK_OUTLINE_REFERENCE) \
	    > $(CHECK_BAD)/outline_reference.txt
	! cmp -s $(CHECK_OUTLINE_REFERENCE) $(CHECK_BAD)/outline_reference.txt
	$(CHECK_RUN) flow/check_targets.py --def $(CHECK_DEF) --outline $(LAYOUT_DIR)/floorplan_outline.txt \
	    $(if $(CHECK_CLOCKS),--clock-report $(CHECK_CLOCKS)) $(CHECK_TARGETS_ARGS) \
	    --outline-reference $(CHECK_BAD)/outline_reference.txt > $(CHECK_BAD)/targets_reference.txt; \
	    test $$? -eq 1
	grep -E '^core and die of the frozen design .* FAIL$$' $(CHECK_BAD)/targets_reference.txt
endef

# ----------------------------------------------------------------------
# Supply pad currents
# ----------------------------------------------------------------------

# The current of each supply pad, from the drop solution of a whole
# sign-off run (SIGNOFF_OUT) at that run's power.  The pads of each net
# must add up to the net's current.  The bad input halves the power.
SIGNOFF_OUT  ?= $(BUILD)/signoff/rochlitz_ncm
SUPPLY_VOLTS ?= 0.7
RUN_POWER_MA  = $(shell python3 -c "import json; print(json.load(open('$(SIGNOFF_OUT)/report.json'))['figures']['power_mw'] / $(SUPPLY_VOLTS))")

.PHONY: pad-currents pad-currents-bad

pad-currents:
	for net in VDD VSS; do \
	    $(CHECK_RUN) flow/pad_currents.py --def $(LAYOUT_DIR)/final.def --net $$net \
	        --current $(SIGNOFF_OUT)/ir/$$net.current.csv --total-ma $(RUN_POWER_MA) \
	        > $(SIGNOFF_OUT)/ir/$$net.pads.txt; status=$$?; \
	    cat $(SIGNOFF_OUT)/ir/$$net.pads.txt; \
	    [ $$status -eq 0 ] || exit 1; \
	done

pad-currents-bad:
	$(CHECK_RUN) flow/pad_currents.py --def $(LAYOUT_DIR)/final.def --net VDD \
	    --current $(SIGNOFF_OUT)/ir/VDD.current.csv --total-ma $$(python3 -c "print($(RUN_POWER_MA) / 2)") \
	    > /dev/null; test $$? -eq 1
	@echo "pad-currents-bad: a net current that the pads do not add up to fails"

# ----------------------------------------------------------------------
# Hold buffer census
# ----------------------------------------------------------------------

# Hold buffers by what they serve, standard-cell area and the workload
# power split, from a routed netlist (CENSUS_NETLIST) and the power table
# of the whole sign-off run on it (SIGNOFF_OUT).  The bad inputs are a
# netlist with one pin list cut short and a power table with a word for
# a number, each of which must fail.
CENSUS_DIR     ?= $(BUILD)/census
CENSUS_NAME    ?= frozen
CENSUS_NETLIST ?= $(LAYOUT_DIR)/final.v
CENSUS_TITLE   ?= $(CENSUS_NAME) layout
CENSUS_LEFS    := $(CHECK_LEFS)

.PHONY: hold-census hold-census-bad

hold-census:
	mkdir -p $(CENSUS_DIR)
	$(CHECK_RUN) flow/hold_census.py --netlist $(CENSUS_NETLIST) --lef $(CENSUS_LEFS) \
	    --power $(SIGNOFF_OUT)/power/instances.tsv --signoff-report $(SIGNOFF_OUT)/report.json \
	    --title "$(CENSUS_TITLE)" --out $(CENSUS_DIR)/$(CENSUS_NAME).txt

hold-census-bad:
	mkdir -p $(CENSUS_DIR)/bad
	sed '0,/\.A(/s//.A((/' $(PLACED_NETLIST) > $(CENSUS_DIR)/bad/cut.v
	! cmp -s $(PLACED_NETLIST) $(CENSUS_DIR)/bad/cut.v
	$(CHECK_RUN) flow/hold_census.py --netlist $(CENSUS_DIR)/bad/cut.v --lef $(CENSUS_LEFS) \
	    --out $(CENSUS_DIR)/bad/cut.txt > $(CENSUS_DIR)/bad/cut.log; test $$? -eq 1
	grep -E '^FAIL  ValueError: .*cannot read the pins' $(CENSUS_DIR)/bad/cut.log
	printf 'instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w\nx\tBUFx2_ASAP7_75t_R\t0\t0\t0\tlow\n' \
	    > $(CENSUS_DIR)/bad/power.tsv
	$(CHECK_RUN) flow/hold_census.py --netlist $(PLACED_NETLIST) --lef $(CENSUS_LEFS) \
	    --power $(CENSUS_DIR)/bad/power.tsv --out $(CENSUS_DIR)/bad/power.txt > $(CENSUS_DIR)/bad/power.log; \
	    test $$? -eq 1
	grep -E '^FAIL  CensusError: .*no number' $(CENSUS_DIR)/bad/power.log
	@echo "hold-census-bad: the cut netlist and the power table without a number fail"
