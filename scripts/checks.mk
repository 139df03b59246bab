# ============================================================================
# checks.mk
# Vt mix and utilization checks of the placed design
# ============================================================================

LAYOUT_DIR ?= build/layout
PYTHON     ?= python3
VT_DESIGN  ?= $(LAYOUT_DIR)/place_detail.def
UTIL_DEF   ?= $(LAYOUT_DIR)/place_detail.def

.PHONY: vt-mix utilization

vt-mix: $(VT_DESIGN)
	$(PYTHON) scripts/vt_mix.py $(VT_DESIGN)

utilization: $(UTIL_DEF)
	$(PYTHON) scripts/utilization.py $(UTIL_DEF) --settings flow/settings.tcl
