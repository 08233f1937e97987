# ======================================================================
# views.mk  Hand-off views: GDS, LEF, Liberty, netlist, SPEF, SDC, pins
# ======================================================================

VIEWS_DIR    ?= $(BUILD)/views
VIEWS_SOURCE ?= $(LAYOUT_DIR)
VIEW_FILES   := flow/views.tcl flow/settings.tcl flow/pin_order.py $(SDC_FILES)

# The mode files of the level, without the mode and its ending
VIEW_SDC_PREFIX ?= flow/constraints/rochlitz_ncm

.PHONY: views

$(VIEWS_DIR)/inputs.sha256: $(VIEWS_SOURCE)/final.gds FORCE
	$(call stamp,$@,$(VIEWS_SOURCE)/final.odb $(VIEWS_SOURCE)/final.gds $(VIEW_FILES),$(TOOL_VERSIONS) $(VIEW_SDC_PREFIX))

# $(call view_session,TASK,NAME,MORE) runs one session of views.tcl
define view_session
	VIEWS_DIR=$(VIEWS_DIR) FINAL_ODB=$(VIEWS_SOURCE)/final.odb VIEW_TASK=$(1) VIEW_SDC_PREFIX=$(VIEW_SDC_PREFIX) $(3) \
	    $(PNR) flow/views.tcl > $(VIEWS_DIR)/$(2).log 2>&1 || { tail -20 $(VIEWS_DIR)/$(2).log; exit 1; }
endef

$(VIEWS_DIR)/done: $(VIEWS_DIR)/inputs.sha256
	rm -f $@
	$(call view_session,layout,layout,)
	$(call view_session,model,model_SS,VIEW_CORNER=SS)
	$(call view_session,model,model_TT,VIEW_CORNER=TT)
	$(call view_session,model,model_FF,VIEW_CORNER=FF)
	$(call view_session,sdc,sdc_func,VIEW_MODE=func)
	$(call view_session,sdc,sdc_shift,VIEW_MODE=shift)
	python3 flow/pin_order.py $(VIEWS_SOURCE)/final.def $(VIEWS_DIR)/rochlitz_ncm.pins
	cp $(VIEWS_SOURCE)/final.gds $(VIEWS_DIR)/rochlitz_ncm.gds
	touch $@

views: $(VIEWS_DIR)/done
