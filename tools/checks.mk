# ============================================================================
# checks.mk
# Scan shift, reset and bank slack checks
# ============================================================================

LAYOUT_DIR  ?= build/layout
PYTHON      ?= python3
CHECK_DIR   ?= build/own
CHECK_CORES ?= 8-11
CHECK_SIM    = taskset -c $(CHECK_CORES) poppy sim --seed 1 --threads 1 --build-threads 4

.PHONY: scan-shift reset-x bank-slack bank-note

# ---------------------------------------------------------------- cell models
# The kit models RVT cells only. The LVT and SLVT cells have the same
# function, so renamed copies of the RVT modules stand in for them. The
# copies leave out the primitives, which the RVT files already define.
CELL_MODEL_DIR := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_MODELS    := $(wildcard $(CELL_MODEL_DIR)/asap7sc7p5t_*_RVT_*.v)
SCAN_DIR       := $(CHECK_DIR)/scan

$(SCAN_DIR)/cells.f: $(CELL_MODELS)
	@mkdir -p $(SCAN_DIR)/cells
	@for model in $^; do \
	  for vt in L SL; do \
	    sed -e '/^primitive/,/^endprimitive/d' -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$model \
	      > $(SCAN_DIR)/cells/$$(basename $$model | sed "s/_RVT_/_$${vt}VT_/"); \
	  done; \
	done
	@printf -- '-v %s\n' $^ $(SCAN_DIR)/cells/*.v > $@

# ---------------------------------------------------------------- scan shift
# The chains are read from a chain report and shifted through a netlist,
# with the path delays and timing checks off. The clock tree stage orders
# the chains anew, so the final netlist goes with build/layout/scan_chains_cts.rpt
# and the placed one with build/layout/scan_chains.rpt. Each report gets a
# table folder of its own, so that a table from another report is never reused.
SCAN_NETLIST ?= $(LAYOUT_DIR)/place_detail.v
SCAN_REPORT  ?= $(LAYOUT_DIR)/scan_chains.rpt
SCAN_TABLE   := $(SCAN_DIR)/$(basename $(notdir $(SCAN_REPORT)))
SRAM_MODELS  := tb/models/fakeram_256x64.sv tb/models/fakeram7_64x256.sv

$(SCAN_TABLE)/scan_chains.svh: $(SCAN_REPORT) scripts/scan_chains.py flow/settings.tcl
	@mkdir -p $(@D)
	$(PYTHON) scripts/scan_chains.py $< --settings flow/settings.tcl -o $@

# Netlist of the final layout
$(LAYOUT_DIR)/final.v: $(LAYOUT_DIR)/final.odb flow/write_netlist.tcl
	@STAGE=final $(PNR_RUN) flow/write_netlist.tcl > $(LAYOUT_DIR)/write_netlist_final.log 2>&1 \
	    || { tail -20 $(LAYOUT_DIR)/write_netlist_final.log; exit 1; }

scan-shift: $(SCAN_DIR)/cells.f $(SCAN_TABLE)/scan_chains.svh $(SCAN_NETLIST)
	@$(CHECK_SIM) -f $(SCAN_DIR)/cells.f $(SRAM_MODELS) $(SCAN_NETLIST) tests/scan_shift_tb.sv \
	    +incdir+$(SCAN_TABLE) -nospecify --top scan_shift_tb --cache $(SCAN_DIR)/cache \
	    > $(SCAN_DIR)/scan_shift.log 2>&1; status=$$?; \
	grep -E '^chain|SCAN' $(SCAN_DIR)/scan_shift.log | grep -v ' pass$$'; \
	[ $$status -eq 0 ] && grep -q '^SCAN PASS' $(SCAN_DIR)/scan_shift.log

# ---------------------------------------------------------------- reset
# RESET_RTL_DIR can point at a copy of the RTL.
RESET_DIR     := $(CHECK_DIR)/reset
RESET_RTL_DIR ?= rtl
RESET_RTL      = $(RESET_RTL_DIR)/psc_pkg.sv $(filter-out %/psc_pkg.sv,$(sort $(wildcard $(RESET_RTL_DIR)/*.sv)))

reset-x:
	@mkdir -p $(RESET_DIR)
	@$(CHECK_SIM) -v $(CELL_MODEL_DIR)/asap7sc7p5t_SEQ_RVT_TT_220101.v $(RESET_RTL) $(SRAM_MODELS) \
	    tests/reset_x_tb.sv --top reset_x_tb --cache $(RESET_DIR)/cache > $(RESET_DIR)/reset_x.log 2>&1; status=$$?; \
	grep -E 'after reset|unknown in|RESET' $(RESET_DIR)/reset_x.log; \
	[ $$status -eq 0 ] && grep -q '^RESET PASS' $(RESET_DIR)/reset_x.log

# ---------------------------------------------------------------- bank note
# The slack comes from the routed and extracted database, one router session
# a corner: setup at SS, hold at FF. The bench logs come from the bench make
# file (build/bench) or from a sign-off bench run given as BANK_BENCH, and
# the workload power from the sign-off report. BANK_RUN labels the run.
BANK_DIR     ?= build/banknote
BANK_STAGE   ?= final
BANK_BENCH   ?= build/bench
BANK_SIGNOFF ?= $(SIGNOFF_OUT)/report.json
BANK_NOTE    ?= doc/bank_note.rst
BANK_RUN     ?=
BANK_THREADS  = $(shell taskset -c $(CHECK_CORES) nproc)
BANK_SLACK   := $(BANK_DIR)/$(BANK_STAGE)_bank_slack_ss.rpt $(BANK_DIR)/$(BANK_STAGE)_bank_slack_ff.rpt

$(BANK_DIR)/$(BANK_STAGE)_bank_slack_%.rpt: $(LAYOUT_DIR)/$(BANK_STAGE).odb $(LAYOUT_DIR)/$(BANK_STAGE).spef \
    flow/bank_slack.tcl flow/bank_stages.tcl flow/settings.tcl $(SDC_FUNC)
	@mkdir -p $(@D)
	@STAGE=$(BANK_STAGE) CORNER=$* REPORT=$@ taskset -c $(CHECK_CORES) laypnr -threads $(BANK_THREADS) -exit \
	    flow/bank_slack.tcl > $(BANK_DIR)/bank_slack_$*.log 2>&1 \
	    || { tail -20 $(BANK_DIR)/bank_slack_$*.log; rm -f $@; exit 1; }
	@if $(PNR_UNMATCHED) $(BANK_DIR)/bank_slack_$*.log; then echo "bank_slack: constraints that match nothing"; \
	    rm -f $@; exit 1; fi

bank-slack: $(BANK_SLACK)
	@cat $^

bank-note: $(BANK_SLACK)
	$(PYTHON) scripts/bank_note.py --bench $(BANK_BENCH) --setup $(word 1,$^) --hold $(word 2,$^) \
	    --layout $(LAYOUT_DIR)/$(BANK_STAGE).odb --signoff $(BANK_SIGNOFF) --run "$(BANK_RUN)" -o $(BANK_NOTE)
