# ============================================================================
# views.mk
# Hand-off views of the routed block
# ============================================================================

LAYOUT_DIR ?= build/layout
SDC_FUNC   ?= constraints/func.sdc
SDC_SHIFT  ?= constraints/shift.sdc
SETTINGS   ?= flow/settings.tcl
PYTHON     ?= python3
VIEWS_DIR  ?= build/views
VIEWS_RUN  := $(VIEWS_DIR)/run
VIEW_NAME  := becrux_psc
export VIEWS_DIR

VIEWS := $(addprefix $(VIEWS_DIR)/$(VIEW_NAME), .lef _SS.lib _FF.lib .v .spef .gds _func.sdc _shift.sdc)

.PHONY: views check-views

views: $(VIEWS)
	$(check_views)

check-views:
	$(check_views)

# Each timing model is read back in a fresh session, then checked against
# the netlist, the abstract and the die of the routed DEF.
define check_views
	@mkdir -p $(VIEWS_RUN)
	@for corner in SS FF; do \
	    echo "read_liberty $(VIEWS_DIR)/$(VIEW_NAME)_$$corner.lib" > $(VIEWS_RUN)/read_back_$$corner.tcl; \
	    $(PNR_RUN) $(VIEWS_RUN)/read_back_$$corner.tcl > $(VIEWS_RUN)/read_back_$$corner.log 2>&1 \
	        || { tail -5 $(VIEWS_RUN)/read_back_$$corner.log; echo "views: $(VIEW_NAME)_$$corner.lib does not read back"; exit 1; }; \
	    echo "read back: $(VIEW_NAME)_$$corner.lib"; \
	done
	$(PYTHON) scripts/check_views.py $(VIEWS_DIR) --def $(LAYOUT_DIR)/final.def
endef

# ---------------------------------------------------------------- router sessions
# The extracted wires come out of the same stage as the final checkpoint.
$(LAYOUT_DIR)/final.spef: $(LAYOUT_DIR)/final.odb ;

VIEW_INPUTS := flow/views.tcl $(SETTINGS) $(SDC_FUNC) $(LAYOUT_DIR)/final.odb $(LAYOUT_DIR)/final.spef

# One session a corner, so that no corner's delays leak into the other's model
define view_session
	@mkdir -p $(VIEWS_RUN)
	@echo "views $(1)"
	@CORNER=$(1) $(PNR_RUN) flow/views.tcl > $(VIEWS_RUN)/views_$(1).log 2>&1 || { tail -20 $(VIEWS_RUN)/views_$(1).log; exit 1; }
endef

$(VIEWS_DIR)/$(VIEW_NAME)_SS.lib $(VIEWS_DIR)/$(VIEW_NAME).lef &: $(VIEW_INPUTS)
	$(call view_session,SS)

$(VIEWS_DIR)/$(VIEW_NAME)_FF.lib: $(VIEW_INPUTS)
	$(call view_session,FF)

# ---------------------------------------------------------------- copies
$(VIEWS_DIR)/$(VIEW_NAME).v: $(LAYOUT_DIR)/final.v
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/$(VIEW_NAME).spef: $(LAYOUT_DIR)/final.spef
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/$(VIEW_NAME).gds: $(LAYOUT_DIR)/final.gds
	@mkdir -p $(@D)
	cp $< $@

# The constraints of each mode, written out with their port budgets resolved
SDC_VIEW_INPUTS := flow/views_sdc.tcl $(SETTINGS) $(LAYOUT_DIR)/final.odb $(LAYOUT_DIR)/final.spef

$(VIEWS_DIR)/$(VIEW_NAME)_func.sdc: $(SDC_FUNC) $(SDC_VIEW_INPUTS)
	@mkdir -p $(VIEWS_RUN)
	@MODE=func $(PNR_RUN) flow/views_sdc.tcl > $(VIEWS_RUN)/views_sdc_func.log 2>&1 || { tail -20 $(VIEWS_RUN)/views_sdc_func.log; exit 1; }

$(VIEWS_DIR)/$(VIEW_NAME)_shift.sdc: $(SDC_SHIFT) $(SDC_VIEW_INPUTS)
	@mkdir -p $(VIEWS_RUN)
	@MODE=shift $(PNR_RUN) flow/views_sdc.tcl > $(VIEWS_RUN)/views_sdc_shift.log 2>&1 || { tail -20 $(VIEWS_RUN)/views_sdc_shift.log; exit 1; }
