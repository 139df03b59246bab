# ============================================================================
# eco.mk
# Metal-only ECO on a routed block, the head's or a release's
# ============================================================================

ECO_ROOT        := build/eco
ECO_SYNTH_CORES ?= 0-3

# The router's own command that holds a net's detailed route to a layer
# range, where tools/ has one
ECO_NET_LAYERS  ?= $(wildcard tools/net_layers.tcl)

.PHONY: eco-metal eco-refusals

# ---------------------------------------------------------------- refusals
# The stage must refuse, on the head's own layout, a clock-pin edit on a
# cell that is not a spare flop and onto a net that is not a clock net, and
# a route that changes a layer that the change file does not allow.
ECO_REFUSALS := clock_pin_not_spare:is.not.a.spare.cell clock_pin_not_clock:is.not.a.clock.net \
    layers_too_narrow:is.not.in.the.layers

eco-refusals: $(LAYOUT_DIR)/final.odb
	@for case in $(ECO_REFUSALS); do \
	    name=$${case%%:*}; expected=$$(echo $${case#*:} | tr . ' '); \
	    dir=$(ECO_ROOT)/refusals/$$name; rm -rf $$dir; mkdir -p $$dir; \
	    LAYOUT_DIR=$$dir ECO_BASE=$(LAYOUT_DIR) ECO_FILE=tests/cases/eco/$$name.eco PYTHON=$(PYTHON) ECO_NET_LAYERS=$(ECO_NET_LAYERS) \
	        $(PNR_RUN) flow/eco_metal.tcl > $$dir/eco_metal.log 2>&1 && { echo "eco-refusals: $$name was not refused"; exit 1; }; \
	    grep -q "$$expected" $$dir/eco_metal.log || { tail -5 $$dir/eco_metal.log; echo "eco-refusals: $$name failed, but not with '$$expected'"; exit 1; }; \
	    echo "eco-refusals: $$name refused: $$(grep -m1 -o "eco_metal: .*$$expected" $$dir/eco_metal.log)"; \
	done

ifeq ($(ECO),)
eco-metal:
	@echo "eco-metal: name the change, as in make eco-metal ECO=NAME (eco/NAME.eco)"; exit 1
else

# ---------------------------------------------------------------- change file
ECO_FILE   := eco/$(ECO).eco
ECO_FIELDS := $(shell $(PYTHON) scripts/eco_change.py fields $(ECO_FILE))
ifneq ($(.SHELLSTATUS),0)
$(error eco-metal: $(ECO_FILE) cannot be used)
endif
ECO_BASE_RELEASE := $(word 1,$(ECO_FIELDS))
ECO_BASE_COMMIT  := $(word 2,$(ECO_FIELDS))
ECO_PATCH        := $(word 3,$(ECO_FIELDS))
ECO_BASE_SHA     := $(word 4,$(ECO_FIELDS))
ECO_RELEASE      := $(word 5,$(ECO_FIELDS))

ECO_DIR    := $(ECO_ROOT)/$(ECO)
ECO_SRC    := $(ECO_DIR)/src
ECO_LAYOUT := $(ECO_DIR)/layout
ECO_HASH   := $(ECO_LAYOUT)/hash

.PRECIOUS: $(ECO_HASH)/%.inputs

# ---------------------------------------------------------------- base layout
# base head is the head's own layout, built by this Makefile from the
# head's RTL and scripts. A release base is that layout too, as long as the
# head's design is the release's: its final DEF must carry the sum that
# doc/releases.csv gives the release. ECO_BASE_FROM=commit builds a release
# base instead from the release's commit, in a copy whose build folder lies
# beside it, by that commit's Makefile with its own router settings.
# ECO_BASE_DIR (a layout folder holding final.odb, final.def and
# final_timing.rpt) names another base.
ECO_BASE_FROM ?= head
ifeq ($(ECO_BASE_FROM),commit)
ifeq ($(ECO_BASE_COMMIT),-)
$(error eco-metal: $(ECO_FILE) is on base $(ECO_BASE_RELEASE), which has no release commit to build from)
endif
ECO_BASE_DIR  ?= $(ECO_ROOT)/base/$(ECO_BASE_RELEASE)/build/layout
else
ECO_BASE_DIR  ?= $(LAYOUT_DIR)
endif

# The copy's make gets none of this call's variables, so that the router's
# cores and threads are those of the commit's tools/flow.mk.
$(ECO_ROOT)/base/$(ECO_BASE_RELEASE)/build/layout/final.odb:
	@git cat-file -e '$(ECO_BASE_COMMIT)^{commit}' 2> /dev/null || { echo "eco-metal: this clone has no commit $(ECO_BASE_COMMIT) (release $(ECO_BASE_RELEASE))"; exit 1; }
	@rm -rf $(ECO_ROOT)/base/$(ECO_BASE_RELEASE)/src
	@mkdir -p $(ECO_ROOT)/base/$(ECO_BASE_RELEASE)/src $(ECO_ROOT)/base/$(ECO_BASE_RELEASE)/build
	git archive --format=tar -o $(ECO_ROOT)/base/$(ECO_BASE_RELEASE)/src.tar $(ECO_BASE_COMMIT)
	@tar -xf $(ECO_ROOT)/base/$(ECO_BASE_RELEASE)/src.tar -C $(ECO_ROOT)/base/$(ECO_BASE_RELEASE)/src && rm $(ECO_ROOT)/base/$(ECO_BASE_RELEASE)/src.tar
	@ln -s ../build $(ECO_ROOT)/base/$(ECO_BASE_RELEASE)/src/build
	@echo "eco-metal: layout of release $(ECO_BASE_RELEASE) (log in $(ECO_ROOT)/base/$(ECO_BASE_RELEASE)/gds.log)"
	@cd $(ECO_ROOT)/base/$(ECO_BASE_RELEASE)/src && env -u MAKEFLAGS -u MFLAGS -u MAKEOVERRIDES -u MAKELEVEL \
	    -u PNR_CORES -u PNR_THREADS -u LAYOUT_DIR -u NETLIST -u SDC_FUNC -u SDC_SHIFT \
	    $(MAKE) gds > ../gds.log 2>&1 || { tail -20 ../gds.log; exit 1; }

# ---------------------------------------------------------------- changed sources
# The committed tree of the head (or of ECO_SOURCE_REV, a commit or tree)
# with the change's patch, synthesized in the copy by its own script into
# its own build folder. Files that a build writes into the working tree
# never enter it. The copy is made again when that tree, the change file or
# its patch changes.
ECO_SOURCE_REV ?= HEAD

$(ECO_HASH)/sources.inputs: FORCE
	@mkdir -p $(@D)
	@tree=$$(git rev-parse --verify --quiet '$(ECO_SOURCE_REV)^{tree}') \
	    || { echo "eco-metal: $(ECO_SOURCE_REV) names no commit or tree of this clone"; exit 1; }; \
	{ echo "$$tree  $(ECO_SOURCE_REV)^{tree}"; sha256sum $(ECO_FILE) $(ECO_PATCH); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "changed: eco sources"; fi

$(ECO_DIR)/sources.txt: $(ECO_HASH)/sources.inputs
	@rm -rf $(ECO_SRC) $@
	@mkdir -p $(ECO_SRC)/build
	@git archive --format=tar -o $(ECO_DIR)/src.tar '$(ECO_SOURCE_REV)'
	@tar -xf $(ECO_DIR)/src.tar -C $(ECO_SRC) && rm $(ECO_DIR)/src.tar
	@patch -d $(ECO_SRC) -p1 --batch --forward < $(ECO_PATCH) > $(ECO_DIR)/patch.log 2>&1 \
	    || { cat $(ECO_DIR)/patch.log; echo "eco-metal: $(ECO_PATCH) does not apply to $(ECO_SOURCE_REV)"; exit 1; }
	@git diff --quiet '$(ECO_SOURCE_REV)' -- rtl constraints design.json tools/synth.tcl \
	    || echo "eco-metal: the copy is taken from $(ECO_SOURCE_REV), whose RTL, constraints or synthesis script differ from the working tree's"
	@commit=$$(git rev-parse --verify --quiet '$(ECO_SOURCE_REV)^{commit}' || echo "none, tree $$(git rev-parse '$(ECO_SOURCE_REV)^{tree}')"); \
	{ echo "# written by scripts/eco.mk"; \
	  echo "base    $(ECO_BASE_RELEASE) $(ECO_BASE_COMMIT) $(ECO_BASE_DIR)"; \
	  echo "sources $(ECO_SOURCE_REV) $$commit"; \
	  echo "patch   $(ECO_PATCH) $$(sha256sum < $(ECO_PATCH) | cut -c1-64)"; } > $@

$(ECO_SRC)/build/synth/becrux_psc.v: $(ECO_DIR)/sources.txt
	@echo "eco-metal: synthesis of the changed sources"
	@cd $(ECO_SRC) && taskset -c $(ECO_SYNTH_CORES) $(SYNTH_RUN) > ../synth.log 2>&1 || { tail -20 ../synth.log; exit 1; }

$(ECO_DIR)/design.json: $(ECO_DIR)/sources.txt scripts/eco_change.py
	$(PYTHON) scripts/eco_change.py design --sources $(ECO_SRC) -o $@

# The patched sources alone, for the function checks of the change
.PHONY: eco-sources
eco-sources: $(ECO_DIR)/design.json

# ---------------------------------------------------------------- layout
$(ECO_HASH)/%.inputs: FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "changed: $*"; fi

$(ECO_HASH)/eco_metal.inputs: flow/eco_metal.tcl flow/detailed_route.tcl scripts/eco_report.py scripts/eco_change.py \
    $(ECO_NET_LAYERS) $(SETTINGS) $(SCENES) $(ECO_FILE) $(ECO_DIR)/sources.txt $(ECO_BASE_DIR)/final.odb

# A release base's DEF must carry the release's sum. The head's has none.
$(ECO_LAYOUT)/final.odb: $(ECO_HASH)/eco_metal.inputs
	@if [ "$(ECO_BASE_SHA)" != "-" ] && [ "$$(sha256sum < $(ECO_BASE_DIR)/final.def | cut -c1-64)" != "$(ECO_BASE_SHA)" ]; then \
	    echo "eco-metal: $(ECO_BASE_DIR)/final.def is not release $(ECO_BASE_RELEASE)'s final DEF ($(ECO_BASE_SHA))"; \
	    echo "eco-metal: the head no longer builds it; ECO_BASE_FROM=commit builds it from commit $(ECO_BASE_COMMIT)"; exit 1; fi
	@ln -sfn $(realpath $(ECO_BASE_DIR)) $(ECO_DIR)/base
	@cp $(ECO_BASE_DIR)/final_timing.rpt $(ECO_LAYOUT)/base_timing.rpt
	@echo "stage eco_metal ($(ECO) on $(ECO_BASE_DIR))"
	@LAYOUT_DIR=$(ECO_LAYOUT) ECO_BASE=$(ECO_BASE_DIR) ECO_FILE=$(ECO_FILE) PYTHON=$(PYTHON) ECO_NET_LAYERS=$(ECO_NET_LAYERS) \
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

# ---------------------------------------------------------------- views
# A change that makes a release gets the release's hand-off views, built by
# the rules of views.mk from the changed block and committed in views/RELEASE.
ECO_CONFIG := signoff/becrux_psc_eco_$(ECO).toml
ECO_VIEWS  = $(MAKE) --no-print-directory -f scripts/eco_views.mk LAYOUT_DIR=$(ECO_LAYOUT) VIEWS_DIR=$(ECO_DIR)/views \
    SDC_FUNC=$(ECO_SRC)/constraints/func.sdc SDC_SHIFT=$(ECO_SRC)/constraints/shift.sdc RELEASE=$(ECO_RELEASE) \
    SIGNOFF_CONFIG=$(ECO_CONFIG) COMMITTED_DIR=views/$(ECO_RELEASE)

.PHONY: eco-views eco-views-files eco-views-commit eco-picture
eco-views eco-views-files eco-views-commit: eco-view-inputs
	@[ "$(ECO_RELEASE)" != "-" ] || { echo "eco-metal: $(ECO_FILE) names no release, so it has no views"; exit 1; }
	+$(ECO_VIEWS) $(patsubst eco-%,%,$@)

.PHONY: eco-view-inputs
eco-view-inputs: $(ECO_LAYOUT)/final.v $(ECO_LAYOUT)/final.gds

# The islands, the spare cells that the change uses and its new nets
ifeq ($(ECO_RELEASE),-)
eco-picture:
	@echo "eco-metal: $(ECO_FILE) names no release, so it has no picture"; exit 1
else
eco-picture: doc/spares_$(subst .,_,$(ECO_RELEASE)).png

doc/spares_$(subst .,_,$(ECO_RELEASE)).png: $(ECO_LAYOUT)/final.def $(ECO_FILE) scripts/spare_picture.py
	$(PYTHON_KLAYOUT) scripts/spare_picture.py $< $(SPARE_LEFS) --eco $(ECO_FILE) -o $@
endif

# ---------------------------------------------------------------- seeded faults
# Each new check of the change's testbench must fail on a fault of the
# flag's logic planted in a copy of the patched sources (eco/faults/NAME).
ECO_FAULT_CORES ?= 8-11

.PHONY: eco-faults
eco-faults: $(ECO_DIR)/sources.txt scripts/eco_faults.py
	@[ -d eco/faults/$(ECO) ] || { echo "eco-faults: no eco/faults/$(ECO)"; exit 1; }
	taskset -c $(ECO_FAULT_CORES) $(PYTHON) scripts/eco_faults.py --sources $(ECO_SRC) --faults eco/faults/$(ECO) \
	    --scratch $(ECO_DIR)/faults --jobs 4

# ---------------------------------------------------------------- record
# Setup and hold through each new net in both modes at both corners, and the
# spare cells, nets and layers of the change, into doc/eco_NAME.rst, which
# the specification includes. RUN_LABEL names the run. The paths are timed
# on the parasitics that the sign-off of the change extracted (ECO_PARASITICS),
# one mode and corner a session, so the sign-off must have run first; make
# signoff runs this after it.
ECO_PARASITICS ?= build/signoff/becrux_psc_eco-$(ECO)/parasitics
ECO_PATH_SCENES := func_SS func_FF shift_SS shift_FF

.PHONY: eco-record
$(ECO_LAYOUT)/new_paths_%.rpt: $(ECO_LAYOUT)/final.odb flow/eco_paths.tcl $(SETTINGS) $(ECO_FILE)
	@[ -f $(ECO_PARASITICS)/$(lastword $(subst _, ,$*)).spef ] || \
	    { echo "eco-record: no $(ECO_PARASITICS)/$(lastword $(subst _, ,$*)).spef; run the sign-off of $(ECO_CONFIG) first"; exit 1; }
	@LAYOUT_DIR=$(ECO_LAYOUT) ECO_FILE=$(ECO_FILE) REPORT=$@ MODE=$(firstword $(subst _, ,$*)) \
	    CORNER=$(lastword $(subst _, ,$*)) PARASITICS=$(ECO_PARASITICS)/$(lastword $(subst _, ,$*)).spef \
	    SDC_FUNC=$(ECO_SRC)/constraints/func.sdc SDC_SHIFT=$(ECO_SRC)/constraints/shift.sdc \
	    $(PNR_RUN) flow/eco_paths.tcl > $(ECO_LAYOUT)/eco_paths_$*.log 2>&1 \
	    || { tail -20 $(ECO_LAYOUT)/eco_paths_$*.log; rm -f $@; exit 1; }

# Each sign-off run extracts anew, so the paths are timed again every time.
.PHONY: $(ECO_LAYOUT)/new_paths.rpt
$(ECO_LAYOUT)/new_paths.rpt:
	@rm -f $(foreach scene,$(ECO_PATH_SCENES),$(ECO_LAYOUT)/new_paths_$(scene).rpt)
	@$(MAKE) --no-print-directory ECO=$(ECO) $(foreach scene,$(ECO_PATH_SCENES),$(ECO_LAYOUT)/new_paths_$(scene).rpt)
	@cat $(foreach scene,$(ECO_PATH_SCENES),$(ECO_LAYOUT)/new_paths_$(scene).rpt) > $@

eco-record: $(ECO_LAYOUT)/new_paths.rpt $(ECO_LAYOUT)/final.def scripts/eco_report.py
	$(PYTHON) scripts/eco_report.py record --base $(ECO_BASE_DIR)/final.def --def $(ECO_LAYOUT)/final.def --change $(ECO_FILE) \
	    --paths $(ECO_LAYOUT)/new_paths.rpt --clock-pins $(ECO_LAYOUT)/clock_pins.rpt \
	    $(SPARE_LEFS) --run "$(RUN_LABEL)" -o doc/eco_$(ECO).rst

# ---------------------------------------------------------------- stage
eco-metal: $(ECO_DIR)/design.json $(ECO_SRC)/build/synth/becrux_psc.v $(ECO_LAYOUT)/final.v $(ECO_LAYOUT)/final.gds
	@grep -E '^eco_metal:' $(ECO_LAYOUT)/eco_metal.log
	@cat $(ECO_DIR)/sources.txt $(ECO_LAYOUT)/final_checks.rpt
	@echo "timing of the base"; cat $(ECO_LAYOUT)/base_timing.rpt
	@echo "timing after the change"; cat $(ECO_LAYOUT)/final_timing.rpt

endif
