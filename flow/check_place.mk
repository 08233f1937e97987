# ======================================================================
# check_place.mk  CI rules on the design before routing
# ======================================================================

CHECK_PLACE_DIR ?= $(BUILD)/check_place
CHECK_PLACE_SDC ?= flow/constraints/rochlitz_ncm_func.sdc

# $(call check_place,STAGE,ODB,SDC,LOG) runs the check and then fails on
# any SDC line that matched nothing, which the timer only warns about.
define check_place
	@mkdir -p $(CHECK_PLACE_DIR)
	CHECK_ODB=$(2) CHECK_STAGE=$(1) CHECK_DIR=$(CHECK_PLACE_DIR) SDC_FILES="$(3)" \
	    $(PNR) flow/check_place.tcl > $(4) 2>&1 || { grep -E '^(FAIL|      )' $(4); exit 1; }
	@if grep -E '\[WARNING STA-0(36[3-7]|473)\]' $(4); then \
	    echo "FAIL  constraints that match nothing, see $(4)"; exit 1; fi
	@grep -E '^(pass|FAIL)' $(4)
endef

.PHONY: check-place check-place-bad

# The constraints are judged after the clock tree stage, which stitches
# the scan chains: until then every SI pin is open and unconstrained.
check-place: $(LAYOUT_DIR)/cts.odb
	$(call check_place,floorplan,$(LAYOUT_DIR)/floorplan.odb,$(CHECK_PLACE_SDC),$(CHECK_PLACE_DIR)/floorplan.log)
	$(call check_place,placed,$(LAYOUT_DIR)/cts.odb,$(CHECK_PLACE_SDC),$(CHECK_PLACE_DIR)/placed.log)

# Each bad set must fail: one names objects that do not exist, the other
# gives clocks without port budgets.
BAD_SDC_SETS := $(CHECK_PLACE_SDC):tests/cases/bad_constraint.sdc tests/cases/bad_unconstrained.sdc

check-place-bad: $(LAYOUT_DIR)/cts.odb
	@for set in $(BAD_SDC_SETS); do \
	    if $(MAKE) -s check-place CHECK_PLACE_SDC="$$(echo $$set | tr : ' ')" \
	        CHECK_PLACE_DIR=$(CHECK_PLACE_DIR)/bad > /dev/null 2>&1; then \
	        echo "passed, but must fail: $$set"; exit 1; \
	    else echo "caught: $$set"; fi; \
	done
