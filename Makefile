# ============================================================================
# Makefile
# Synthesis, layout, checks and sign-off of Becrux-PSC
# ============================================================================

include tools/flow.mk

SYNTH_DIR  := build/synth
LAYOUT_DIR := build/layout
HASH_DIR   := $(LAYOUT_DIR)/hash
NETLIST    ?= $(SYNTH_DIR)/becrux_psc.v
SDC_FUNC   := constraints/func.sdc
SDC_SHIFT  := constraints/shift.sdc
SETTINGS   := flow/settings.tcl
PYTHON     ?= python3
SIGNOFF_OUT := build/signoff/becrux_psc
export LAYOUT_DIR NETLIST SDC_FUNC SDC_SHIFT

.PHONY: all synth floorplan ir ir-sources ir-routed ir-compare place place-checks check-floorplan cts route eco final gds layout signoff picture spare-picture integration-notes spare-note model bench ci FORCE
.DELETE_ON_ERROR:
.PRECIOUS: $(HASH_DIR)/%.inputs

all: place check-floorplan

# ---------------------------------------------------------------- content hashes
# A stage is redone when the content of its inputs changes, not their dates.
# Each .inputs file holds the sha256 of the stage's inputs and is rewritten
# only when a sum changes, so that its date moves with the content alone.
$(HASH_DIR)/%.inputs: FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "changed: $*"; fi

FORCE:

# Run one layout stage and keep its log beside the checkpoint.
define layout_stage
	@mkdir -p $(LAYOUT_DIR)
	@echo "stage $(1)"
	@$(PNR_RUN) flow/$(1).tcl > $(LAYOUT_DIR)/$(1).log 2>&1 || { tail -20 $(LAYOUT_DIR)/$(1).log; exit 1; }
endef

# ---------------------------------------------------------------- synthesis
$(HASH_DIR)/synth.inputs: tools/synth.tcl design.json $(SDC_FUNC) $(wildcard rtl/*.sv)

$(SYNTH_DIR)/becrux_psc.v: $(HASH_DIR)/synth.inputs
	$(SYNTH_RUN)

synth: $(NETLIST)

# ---------------------------------------------------------------- floorplan
$(HASH_DIR)/floorplan.inputs: flow/floorplan.tcl $(SETTINGS) $(NETLIST)
$(HASH_DIR)/macros.inputs:    flow/macros.tcl    $(SETTINGS) $(LAYOUT_DIR)/floorplan.odb
$(HASH_DIR)/pins.inputs:      flow/pins.tcl      $(SETTINGS) $(LAYOUT_DIR)/macros.odb
$(HASH_DIR)/scan_swap.inputs: flow/scan_swap.tcl $(SETTINGS) $(LAYOUT_DIR)/pins.odb
$(HASH_DIR)/pdn.inputs:       flow/pdn.tcl       $(SETTINGS) $(LAYOUT_DIR)/scan_swap.odb

$(LAYOUT_DIR)/%.odb: $(HASH_DIR)/%.inputs
	$(call layout_stage,$*)

floorplan: $(LAYOUT_DIR)/pdn.odb

# ---------------------------------------------------------------- IR drop
# The floorplan grid with the SRAMs alone, and the routed grid with every
# cell. The sign-off configuration must feed the grid at the planned points,
# and its drop must agree with the routed-grid figure.
$(HASH_DIR)/ir_check.inputs:  flow/ir_check.tcl flow/feed_points.tcl $(SETTINGS) $(LAYOUT_DIR)/pdn.odb
$(HASH_DIR)/ir_routed.inputs: flow/ir_routed.tcl flow/feed_points.tcl $(SETTINGS) $(SDC_FUNC) $(LAYOUT_DIR)/final.odb

$(LAYOUT_DIR)/ir_check.rpt: $(HASH_DIR)/ir_check.inputs
	$(call layout_stage,ir_check)

$(LAYOUT_DIR)/ir_routed.rpt: $(HASH_DIR)/ir_routed.inputs
	$(call layout_stage,ir_routed)

ir: $(LAYOUT_DIR)/ir_check.rpt
	@cat $<

ir-sources: $(LAYOUT_DIR)/ir_check.rpt
	$(PYTHON) scripts/ir_compare.py sources --config signoff/becrux_psc.toml --planned $(LAYOUT_DIR)/power_sources.toml

ir-routed: $(LAYOUT_DIR)/ir_routed.rpt
	@cat $<

ir-compare: $(LAYOUT_DIR)/ir_routed.rpt
	$(PYTHON) scripts/ir_compare.py drop --own $< --signoff $(SIGNOFF_OUT)/report.json

# ---------------------------------------------------------------- placement
$(HASH_DIR)/spares.inputs:       flow/spares.tcl       $(SETTINGS) $(LAYOUT_DIR)/pdn.odb
$(HASH_DIR)/place_global.inputs: flow/place_global.tcl $(SETTINGS) $(SDC_FUNC) $(LAYOUT_DIR)/spares.odb
$(HASH_DIR)/scan_stitch.inputs:  flow/scan_stitch.tcl  flow/scan_procs.tcl $(SETTINGS) $(LAYOUT_DIR)/place_global.odb
$(HASH_DIR)/place_detail.inputs: flow/place_detail.tcl $(SETTINGS) $(SDC_FUNC) $(LAYOUT_DIR)/scan_stitch.odb

# Slow-corner timing of a checkpoint, one session a mode
$(HASH_DIR)/place_global_func.inputs:  flow/report_timing.tcl $(SETTINGS) $(SDC_FUNC)  $(LAYOUT_DIR)/place_global.odb
$(HASH_DIR)/place_global_shift.inputs: flow/report_timing.tcl $(SETTINGS) $(SDC_SHIFT) $(LAYOUT_DIR)/place_global.odb
$(HASH_DIR)/place_detail_func.inputs:  flow/report_timing.tcl $(SETTINGS) $(SDC_FUNC)  $(LAYOUT_DIR)/place_detail.odb
$(HASH_DIR)/place_detail_shift.inputs: flow/report_timing.tcl $(SETTINGS) $(SDC_SHIFT) $(LAYOUT_DIR)/place_detail.odb

$(LAYOUT_DIR)/%_func.rpt: $(HASH_DIR)/%_func.inputs
	@STAGE=$* MODE=func $(PNR_RUN) flow/report_timing.tcl > $(LAYOUT_DIR)/$*_func.log 2>&1 || { tail -20 $(LAYOUT_DIR)/$*_func.log; exit 1; }

$(LAYOUT_DIR)/%_shift.rpt: $(HASH_DIR)/%_shift.inputs
	@STAGE=$* MODE=shift $(PNR_RUN) flow/report_timing.tcl > $(LAYOUT_DIR)/$*_shift.log 2>&1 || { tail -20 $(LAYOUT_DIR)/$*_shift.log; exit 1; }

TIMING_REPORTS := $(foreach stage,place_global place_detail,$(foreach mode,func shift,$(LAYOUT_DIR)/$(stage)_$(mode).rpt))

place: $(LAYOUT_DIR)/place_detail.odb $(TIMING_REPORTS)
	@echo "overflow at global placement: $$($(PNR_OVERFLOW) $(LAYOUT_DIR)/place_global.log)"
	@for report in $(TIMING_REPORTS); do \
	    awk '/^(stage|mode|utilization_pct|worst_slack_ps|tns_ps) / { printf "%s %s  ", $$1, $$2 } END { print "" }' $$report; \
	done

# ---------------------------------------------------------------- placement checks
# Unconstrained endpoints, illegal macros and unconnected supplies, one
# session a mode, and any constraint that matches nothing.
$(HASH_DIR)/place_checks_%.inputs: flow/place_checks.tcl $(SETTINGS) $(SDC_FUNC) $(SDC_SHIFT) $(LAYOUT_DIR)/place_detail.odb

$(LAYOUT_DIR)/place_detail_%_checks.rpt: $(HASH_DIR)/place_checks_%.inputs
	@STAGE=place_detail MODE=$* $(PNR_RUN) flow/place_checks.tcl > $(LAYOUT_DIR)/place_checks_$*.log 2>&1 || { tail -20 $(LAYOUT_DIR)/place_checks_$*.log; exit 1; }
	@if $(PNR_UNMATCHED) $(LAYOUT_DIR)/place_checks_$*.log; then echo "place_checks: constraints that match nothing in $*"; exit 1; fi

place-checks: $(LAYOUT_DIR)/place_detail_func_checks.rpt $(LAYOUT_DIR)/place_detail_shift_checks.rpt
	@tail -n 1 -q $^

# ---------------------------------------------------------------- clock trees and routing
# Each stage reads the checkpoint before it, and all three time both modes
# at the slow and fast corners through flow/scenes.tcl.
SCENES := flow/scenes.tcl

$(HASH_DIR)/cts.inputs:    flow/cts.tcl flow/scan_order.tcl flow/scan_procs.tcl $(SETTINGS) $(SCENES) $(SDC_FUNC) $(SDC_SHIFT) $(LAYOUT_DIR)/place_detail.odb
$(HASH_DIR)/route.inputs:  flow/route.tcl  flow/detailed_route.tcl $(SETTINGS) $(SCENES) $(SDC_FUNC) $(SDC_SHIFT) $(LAYOUT_DIR)/cts.odb
$(HASH_DIR)/eco.inputs:    flow/eco.tcl    flow/detailed_route.tcl $(SETTINGS) $(SCENES) $(SDC_FUNC) $(SDC_SHIFT) $(LAYOUT_DIR)/route.odb
$(HASH_DIR)/finish.inputs: flow/finish.tcl $(SETTINGS) $(SCENES) $(SDC_FUNC) $(SDC_SHIFT) $(LAYOUT_DIR)/eco.odb

$(LAYOUT_DIR)/final.odb: $(HASH_DIR)/finish.inputs
	$(call layout_stage,finish)

cts: $(LAYOUT_DIR)/cts.odb
	@cat $(LAYOUT_DIR)/cts_timing.rpt

route: $(LAYOUT_DIR)/route.odb
	@echo "overflow at global route: $$($(PNR_ROUTE_OVERFLOW) $(LAYOUT_DIR)/route.log)"
	@echo "violations after detailed route: $$($(PNR_ROUTE_VIOLATIONS) $(LAYOUT_DIR)/route.log)"
	@cat $(LAYOUT_DIR)/route_global_timing.rpt

eco: $(LAYOUT_DIR)/eco.odb
	@grep -E '^eco:' $(LAYOUT_DIR)/eco.log
	@cat $(LAYOUT_DIR)/eco_before_timing.rpt

final: $(LAYOUT_DIR)/final.odb
	@cat $(LAYOUT_DIR)/final_checks.rpt $(LAYOUT_DIR)/final_timing.rpt

# ---------------------------------------------------------------- GDS
# KLayout merges the cell GDS into the final DEF. The SRAMs have no layout in
# the kit, so their cells stay empty.
GDS_DIR   := $(FLOW_HOME)/platforms/asap7
GDS_FILES := $(wildcard $(GDS_DIR)/gds/asap7sc7p5t_28_*_220121a.gds)

$(LAYOUT_DIR)/final.gds: $(LAYOUT_DIR)/final.odb flow/stream_gds.py
	$(PYTHON) flow/stream_gds.py \
	    --def $(LAYOUT_DIR)/final.def --out $@ \
	    --tech-lef $(GDS_DIR)/lef/asap7_tech_1x_201209.lef \
	    --lef $(GDS_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	    --lef $(GDS_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
	    --lef $(GDS_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
	    --lef $(GDS_DIR)/lef/fakeram_256x64.lef \
	    --lef $(GDS_DIR)/lef/fakeram7_64x256.lef \
	    --layer-map $(GDS_DIR)/KLayout/asap7.lyt \
	    $(addprefix --gds ,$(GDS_FILES)) \
	    > $(LAYOUT_DIR)/gds.log 2>&1 || { tail -20 $(LAYOUT_DIR)/gds.log; exit 1; }
	@tail -n 3 $(LAYOUT_DIR)/gds.log

gds: $(LAYOUT_DIR)/final.gds

layout: gds picture views

# ---------------------------------------------------------------- sign-off
# From a clean tree: every stage from synthesis to GDS, the hand-off views,
# the sign-off command on signoff/becrux_psc.toml and then the project's own
# checks, which run even when the command fails; any failure fails the
# target. The bench runs ahead of the bank note, which reads its logs.
#
# A build writes only under build/. The notes that the checks generate go to
# build/notes, and a --record run's new runs/signoff.csv is moved there with
# the committed copy put back, so that the tree stays clean. make
# notes-commit copies them into doc/ and runs/ for a release commit.
OWN_CHECKS    ?= vt-mix utilization check-floorplan scan-shift reset-x ir-sources ir-compare bench bank-note views \
                 picture integration-notes spare-note
NOTES_DIR     := build/notes
BANK_NOTE     := $(NOTES_DIR)/bank_note.rst
RECORD_FILE   := runs/signoff.csv
SIGNOFF_FLAGS ?=
RUN_LABEL     ?= local

# The times of the run's checks go to build/signoff/check_times.rst, with
# the elapsed time of the command and of the whole target (from its start,
# the layout stages included when they were built in this call).
SIGNOFF_START := $(shell date +%s)

signoff: gds views-files
	@status=0; mkdir -p build/signoff $(NOTES_DIR); rm -f $(NOTES_DIR)/signoff.csv; \
	cp $(RECORD_FILE) build/signoff/signoff.csv.committed; \
	start=$$(date +%s); \
	signoff run signoff/becrux_psc.toml --out $(SIGNOFF_OUT) $(SIGNOFF_FLAGS) || status=1; \
	command_s=$$(( $$(date +%s) - start )); \
	if ! cmp -s $(RECORD_FILE) build/signoff/signoff.csv.committed; then \
	    mv $(RECORD_FILE) $(NOTES_DIR)/signoff.csv && cp build/signoff/signoff.csv.committed $(RECORD_FILE) || status=1; \
	    echo "make signoff: the run's $(RECORD_FILE) is kept in $(NOTES_DIR)/signoff.csv"; \
	fi; \
	$(MAKE) --no-print-directory -k VT_DESIGN=$(LAYOUT_DIR)/final.def UTIL_DEF=$(LAYOUT_DIR)/final.def \
	    SCAN_NETLIST=$(LAYOUT_DIR)/final.v SCAN_REPORT=$(LAYOUT_DIR)/scan_chains_cts.rpt \
	    BANK_STAGE=final BANK_RUN="$(RUN_LABEL)" $(OWN_CHECKS) || status=1; \
	$(PYTHON) scripts/check_times.py $(SIGNOFF_OUT)/report.json --run "$(RUN_LABEL)" \
	    --command-seconds $$command_s --make-seconds $$(( $$(date +%s) - $(SIGNOFF_START) )) \
	    -o build/signoff/check_times.rst || status=1; \
	if [ $$status -ne 0 ]; then echo "make signoff: a build, the sign-off command or an own check failed"; fi; \
	[ $$status -eq 0 ]

# The generated notes of the last make signoff, into the tracked tree
NOTES := bank_note.rst integration.rst spare_cells.rst layout.png spares.png

.PHONY: notes-commit
notes-commit:
	@for note in $(NOTES); do \
	    [ -f $(NOTES_DIR)/$$note ] || { echo "notes-commit: no $(NOTES_DIR)/$$note; run make signoff first"; exit 1; }; \
	    cp $(NOTES_DIR)/$$note doc/$$note; \
	done
	@if [ -f $(NOTES_DIR)/signoff.csv ]; then cp $(NOTES_DIR)/signoff.csv $(RECORD_FILE); fi
	@git status --short doc runs

# The sign-off configurations of the metal-only changes are written from the
# main one and each change's overlay, eco/NAME.toml.
ECO_OVERLAYS := $(sort $(wildcard eco/*.toml))

.PHONY: eco-configs eco-config-check
eco-configs:
	$(PYTHON) scripts/eco_config.py $(ECO_OVERLAYS)

eco-config-check:
	$(PYTHON) scripts/eco_config.py --check $(ECO_OVERLAYS)

# ---------------------------------------------------------------- checks
# The ERROR register's CREDIT_WAIT flag and the bridge payload's bit 6 were
# spare flops off the chains in release 1.2, so they are named here.
ON_CHAIN := u_host_unit.u_core_registers.error_flags[6] u_host_unit.u_ahb_slave.bridge_wdata[6]

check-floorplan: $(LAYOUT_DIR)/place_detail.odb
	$(PYTHON) scripts/check_floorplan.py --def $(LAYOUT_DIR)/place_detail.def --settings $(SETTINGS) \
	    $(addprefix --on-chain ,$(ON_CHAIN))

# ---------------------------------------------------------------- picture
# Drawn from the final GDS by KLayout's Python module, with the kit's layer
# map and the SRAM outlines from their LEF, since the SRAM cells are empty.
PLATFORM_DIR   ?= $(FLOW_HOME)/platforms/asap7
PYTHON_KLAYOUT ?= $(or $(PYTHON_EXE),python3)

picture: $(NOTES_DIR)/layout.png $(NOTES_DIR)/spares.png

# The spare-cell islands of the layout, from its final DEF
spare-picture: $(NOTES_DIR)/spares.png

$(NOTES_DIR)/spares.png: $(LAYOUT_DIR)/final.def scripts/spare_picture.py
	@mkdir -p $(@D)
	$(PYTHON_KLAYOUT) scripts/spare_picture.py $< $(SPARE_LEFS) -o $@

$(NOTES_DIR)/layout.png: $(LAYOUT_DIR)/final.gds scripts/layout_picture.py
	@mkdir -p $(@D)
	$(PYTHON_KLAYOUT) scripts/layout_picture.py $< --layer-map $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    --macro-lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef --macro-lef $(PLATFORM_DIR)/lef/fakeram7_64x256.lef \
	    -o $@ > $(LAYOUT_DIR)/picture.log 2>&1 || { cat $(LAYOUT_DIR)/picture.log; exit 1; }

# ---------------------------------------------------------------- spare cells
# Count, share and reach of the spare cells and the version ties, into the
# table that the specification includes.
SPARE_LEFS = $(addprefix --lef $(PLATFORM_DIR)/lef/,asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef \
                 asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x64.lef fakeram7_64x256.lef)

spare-note: $(LAYOUT_DIR)/final.def scripts/spare_reach.py
	@mkdir -p $(NOTES_DIR)
	$(PYTHON) scripts/spare_reach.py $< $(SPARE_LEFS) --run "$(RUN_LABEL)" --commit $$(git rev-parse --short HEAD) \
	    -o $(NOTES_DIR)/spare_cells.rst

# ---------------------------------------------------------------- integration notes
# The tables of doc/integration.rst that come from the final database, one
# router session a corner. RUN_LABEL names the run in the notes.
INTEGRATION_DIR := build/integration
export INTEGRATION_DIR

$(INTEGRATION_DIR)/integration_%.rpt: $(LAYOUT_DIR)/final.odb $(LAYOUT_DIR)/final.spef flow/integration_report.tcl $(SETTINGS) $(SDC_FUNC)
	@mkdir -p $(@D)
	@CORNER=$* $(PNR_RUN) flow/integration_report.tcl > $(INTEGRATION_DIR)/integration_$*.log 2>&1 \
	    || { tail -20 $(INTEGRATION_DIR)/integration_$*.log; exit 1; }

integration-notes: $(INTEGRATION_DIR)/integration_SS.rpt $(INTEGRATION_DIR)/integration_FF.rpt
	$(PYTHON) scripts/integration_figures.py doc/integration.rst --ss $(word 1,$^) --ff $(word 2,$^) \
	    --def $(LAYOUT_DIR)/final.def --run "$(RUN_LABEL)" --commit $$(git rev-parse --short HEAD) \
	    -o $(NOTES_DIR)/integration.rst

# ---------------------------------------------------------------- releases
# A release of doc/releases.csv rebuilt from its own commit, by that
# commit's Makefile, in build/releases/NAME, with its final DEF and GDS sums
# held to the table. It signs nothing off again.
.PHONY: release-rebuild
release-rebuild:
	@[ -n "$(REBUILD)" ] || { echo "release-rebuild: name the release, as in make release-rebuild REBUILD=1.2"; exit 1; }
	$(PYTHON) scripts/release_rebuild.py $(REBUILD)

# ---------------------------------------------------------------- equivalence
include tools/equiv.mk

.PHONY: equiv
equiv: $(EQUIV_NETLIST)
	$(EQUIV_RUN)

# ---------------------------------------------------------------- model and bench
model:
	$(PYTHON) -m pytest -q model/tests
	bash model/murphi/run.sh

bench:
	$(BENCH_RUN)

# Aligned snapshot pace over scatter latencies of 9 to 48 cycles
.PHONY: snapshot-pace
snapshot-pace:
	$(BENCH_RUN) build/bench/verilator/Vbecrux_psc_tb
	bash scripts/snapshot_pace.sh build/bench/verilator/Vbecrux_psc_tb build/bench/pace

# ---------------------------------------------------------------- continuous integration
ci:
	bash scripts/ci.sh

# ---------------------------------------------------------------- own sign-off scripts
# Vt mix, utilization, scan shift through every chain, four-state reset and
# the per-bank latency and slack note
include scripts/checks.mk
include tools/checks.mk

# ---------------------------------------------------------------- hand-off views
include scripts/views.mk
include scripts/eco.mk

# ---------------------------------------------------------------- speed reading
include scripts/speed.mk
