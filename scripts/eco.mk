# ============================================================================
# eco.mk
# Metal-only ECO on the routed block of a release
# ============================================================================

ECO_ROOT        := build/eco
ECO_SYNTH_CORES ?= 0-3

.PHONY: eco-metal

ifeq ($(ECO),)
eco-metal:
	@echo "eco-metal: name the change, as in make eco-metal ECO=version_bit1 (eco/version_bit1.eco)"; exit 1
else

# ---------------------------------------------------------------- change file
ECO_FILE   := eco/$(ECO).eco
ECO_FIELDS := $(shell $(PYTHON) scripts/eco_change.py fields $(ECO_FILE))
ifneq ($(.SHELLSTATUS),0)
$(error eco-metal: $(ECO_FILE) cannot be used)
endif
ECO_TAG      := $(word 1,$(ECO_FIELDS))
ECO_PATCH    := $(word 2,$(ECO_FIELDS))
ECO_BASE_SHA := $(word 3,$(ECO_FIELDS))

ECO_DIR    := $(ECO_ROOT)/$(ECO)
ECO_SRC    := $(ECO_DIR)/src
ECO_LAYOUT := $(ECO_DIR)/layout
ECO_HASH   := $(ECO_LAYOUT)/hash

.PRECIOUS: $(ECO_HASH)/%.inputs

# The base layout and the sources that the patch goes on. Both come from
# the release's commit unless ECO_BASE_DIR (a layout folder holding
# final.odb, final.def and final_timing.rpt) and ECO_SRC_DIR (a copy of the
# project) name others.
ECO_BASE_DIR ?= $(ECO_ROOT)/base/$(ECO_TAG)/build/layout
ECO_SRC_DIR  ?=

# ---------------------------------------------------------------- base layout
# Built from the release's own commit in a copy whose build folder lies
# beside it, by that commit's Makefile. The copy's make gets none of this
# call's variables, so that the router's cores and threads are those of its
# tools/flow.mk and the layout repeats the release's.
$(ECO_ROOT)/base/%/build/layout/final.odb:
	@git rev-parse -q --verify '$*^{commit}' > /dev/null || { echo "eco-metal: no commit for the base release $*"; exit 1; }
	@rm -rf $(ECO_ROOT)/base/$*/src
	@mkdir -p $(ECO_ROOT)/base/$*/src $(ECO_ROOT)/base/$*/build
	git archive --format=tar -o $(ECO_ROOT)/base/$*/src.tar '$*'
	@tar -xf $(ECO_ROOT)/base/$*/src.tar -C $(ECO_ROOT)/base/$*/src && rm $(ECO_ROOT)/base/$*/src.tar
	@ln -s ../build $(ECO_ROOT)/base/$*/src/build
	@echo "eco-metal: layout of $* (log in $(ECO_ROOT)/base/$*/gds.log)"
	@cd $(ECO_ROOT)/base/$*/src && env -u MAKEFLAGS -u MFLAGS -u MAKEOVERRIDES -u MAKELEVEL \
	    -u PNR_CORES -u PNR_THREADS -u LAYOUT_DIR -u NETLIST -u SDC_FUNC -u SDC_SHIFT \
	    $(MAKE) gds > ../gds.log 2>&1 || { tail -20 ../gds.log; exit 1; }

# ---------------------------------------------------------------- changed sources
# The base commit's sources with the change's RTL patch, synthesized in the
# copy by its own script into the copy's build folder.
$(ECO_DIR)/sources.txt: $(ECO_FILE) $(ECO_PATCH)
	@rm -rf $(ECO_SRC) $(ECO_DIR)/src.tar
	@mkdir -p $(ECO_SRC)
	@if [ -n "$(ECO_SRC_DIR)" ]; then \
	    tar -C $(ECO_SRC_DIR) --exclude=./build --exclude=./.git -cf $(ECO_DIR)/src.tar . || exit 1; \
	else \
	    git rev-parse -q --verify '$(ECO_TAG)^{commit}' > /dev/null || { echo "eco-metal: no commit for the base release $(ECO_TAG)"; exit 1; }; \
	    git archive --format=tar -o $(ECO_DIR)/src.tar '$(ECO_TAG)' || exit 1; \
	fi
	@tar -xf $(ECO_DIR)/src.tar -C $(ECO_SRC) && rm $(ECO_DIR)/src.tar
	@mkdir -p $(ECO_SRC)/build
	@patch -d $(ECO_SRC) -p1 --batch --forward < $(ECO_PATCH) > $(ECO_DIR)/patch.log 2>&1 \
	    || { cat $(ECO_DIR)/patch.log; echo "eco-metal: $(ECO_PATCH) does not apply to the base"; exit 1; }
	@{ echo "# written by scripts/eco.mk"; \
	   echo "base    $(ECO_TAG)"; \
	   echo "sources $(or $(ECO_SRC_DIR),git archive $(ECO_TAG))"; \
	   echo "patch   $(ECO_PATCH) $$(sha256sum < $(ECO_PATCH) | cut -c1-64)"; } > $@

$(ECO_SRC)/build/synth/becrux_psc.v: $(ECO_DIR)/sources.txt
	@echo "eco-metal: synthesis of the changed sources"
	@cd $(ECO_SRC) && taskset -c $(ECO_SYNTH_CORES) $(SYNTH_RUN) > ../synth.log 2>&1 || { tail -20 ../synth.log; exit 1; }

$(ECO_DIR)/design.json: $(ECO_DIR)/sources.txt scripts/eco_change.py
	$(PYTHON) scripts/eco_change.py design --sources $(ECO_SRC) -o $@

# ---------------------------------------------------------------- layout
$(ECO_HASH)/%.inputs: FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "changed: $*"; fi

$(ECO_HASH)/eco_metal.inputs: flow/eco_metal.tcl flow/detailed_route.tcl $(SETTINGS) $(SCENES) $(ECO_FILE) \
    $(ECO_DIR)/sources.txt $(ECO_BASE_DIR)/final.odb

# The base DEF must be the one that the change file names, where it names one.
$(ECO_LAYOUT)/final.odb: $(ECO_HASH)/eco_metal.inputs
	@if [ "$(ECO_BASE_SHA)" != "-" ] && [ "$$(sha256sum < $(ECO_BASE_DIR)/final.def | cut -c1-64)" != "$(ECO_BASE_SHA)" ]; then \
	    echo "eco-metal: $(ECO_BASE_DIR)/final.def is not the base that $(ECO_FILE) names"; exit 1; fi
	@ln -sfn $(realpath $(ECO_BASE_DIR)) $(ECO_DIR)/base
	@cp $(ECO_BASE_DIR)/final_timing.rpt $(ECO_LAYOUT)/base_timing.rpt
	@echo "stage eco_metal ($(ECO) on $(ECO_BASE_DIR))"
	@LAYOUT_DIR=$(ECO_LAYOUT) ECO_BASE=$(ECO_BASE_DIR) ECO_FILE=$(ECO_FILE) \
	    SDC_FUNC=$(ECO_SRC)/constraints/func.sdc SDC_SHIFT=$(ECO_SRC)/constraints/shift.sdc \
	    $(PNR_RUN) flow/eco_metal.tcl > $(ECO_LAYOUT)/eco_metal.log 2>&1 || { tail -20 $(ECO_LAYOUT)/eco_metal.log; exit 1; }

$(ECO_LAYOUT)/final.def: $(ECO_LAYOUT)/final.odb ;

$(ECO_LAYOUT)/final.v: $(ECO_LAYOUT)/final.odb flow/write_netlist.tcl
	@STAGE=final LAYOUT_DIR=$(ECO_LAYOUT) $(PNR_RUN) flow/write_netlist.tcl > $(ECO_LAYOUT)/write_netlist.log 2>&1 \
	    || { tail -20 $(ECO_LAYOUT)/write_netlist.log; exit 1; }

$(ECO_LAYOUT)/final.gds: $(ECO_LAYOUT)/final.def flow/stream_gds.py
	$(PYTHON) flow/stream_gds.py \
	    --def $(ECO_LAYOUT)/final.def --out $@ \
	    --tech-lef $(GDS_DIR)/lef/asap7_tech_1x_201209.lef \
	    --lef $(GDS_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	    --lef $(GDS_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
	    --lef $(GDS_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
	    --lef $(GDS_DIR)/lef/fakeram_256x64.lef \
	    --lef $(GDS_DIR)/lef/fakeram7_64x256.lef \
	    --layer-map $(GDS_DIR)/KLayout/asap7.lyt \
	    $(addprefix --gds ,$(GDS_FILES)) \
	    > $(ECO_LAYOUT)/gds.log 2>&1 || { tail -20 $(ECO_LAYOUT)/gds.log; exit 1; }
	@tail -n 1 $(ECO_LAYOUT)/gds.log

# ---------------------------------------------------------------- stage
eco-metal: $(ECO_DIR)/design.json $(ECO_SRC)/build/synth/becrux_psc.v $(ECO_LAYOUT)/final.v $(ECO_LAYOUT)/final.gds
	@grep -E '^eco_metal:' $(ECO_LAYOUT)/eco_metal.log
	@cat $(ECO_LAYOUT)/final_checks.rpt
	@echo "timing of the base"; cat $(ECO_LAYOUT)/base_timing.rpt
	@echo "timing after the change"; cat $(ECO_LAYOUT)/final_timing.rpt

endif
