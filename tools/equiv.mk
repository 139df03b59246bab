# ============================================================================
# equiv.mk
# Equivalence of the placed netlist with the RTL
# ============================================================================

# ---------------------------------------------------------------- netlist
EQUIV_NETLIST   := $(LAYOUT_DIR)/place_detail.v
EQUIV_CANDIDATE ?= $(EQUIV_NETLIST)

$(EQUIV_NETLIST): $(LAYOUT_DIR)/place_detail.odb flow/write_netlist.tcl
	$(call layout_stage,write_netlist)

# ---------------------------------------------------------------- settings
# eqcheck refuses a path through a symbolic link and an input in the folder it
# runs in, so it runs in the real build folder with its inputs one level down.
EQUIV_DIR      = $(or $(realpath build),$(error build is missing))/equiv
EQUIV_CORES   ?= 0-3
EQUIV_THREADS := 4
EQUIV_WALL_S  := 780

EQUIV_LIB_DIR  = $(or $(PLATFORM_DIR),$(FLOW_HOME)/platforms/asap7)/lib/NLDM
EQUIV_LIBS     = $(foreach group,AO INVBUF OA SIMPLE,$(foreach vt,LVT RVT SLVT, \
                     $(wildcard $(EQUIV_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib.gz))) \
                 $(foreach vt,LVT RVT SLVT,$(EQUIV_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
                 $(EQUIV_LIB_DIR)/fakeram_256x64.lib $(EQUIV_LIB_DIR)/fakeram7_64x256.lib
EQUIV_RTL      = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# ---------------------------------------------------------------- check
# The scan outputs exist only after stitching, so they are taken off the
# reference and off a copy of the netlist, where scan_out stays as a wire.
# With scan_en held low the chains are out of the comparison.
define EQUIV_RUN
	@rm -rf $(EQUIV_DIR)/in $(addprefix $(EQUIV_DIR)/,job.yaml ref.log eqcheck.out eqcheck.log report.json)
	@mkdir -p $(EQUIV_DIR)/in

	@echo "equivalence reference"
	@taskset -c $(EQUIV_CORES) gatesyn ref --top becrux_psc $(addprefix --lib ,$(EQUIV_LIBS)) \
	    --remove-port scan_out --threads $(EQUIV_THREADS) --findings $(EQUIV_DIR)/in/ref.findings \
	    -o $(EQUIV_DIR)/in/ref.v $(EQUIV_RTL) > $(EQUIV_DIR)/ref.log 2>&1 \
	    || { tail -20 $(EQUIV_DIR)/ref.log; exit 1; }

	@sed -e '/^module becrux_psc (/,/);/{/^ *scan_out,$$/d;s/,[[:space:]]*scan_out);/);/}' \
	    -e 's/^\( *\)output \[31:0\] scan_out;/\1wire [31:0] scan_out;/' \
	    $(EQUIV_CANDIDATE) > $(EQUIV_DIR)/in/net.v
	@if sed -n '/^module becrux_psc (/,/);/p' $(EQUIV_DIR)/in/net.v | grep -qw scan_out \
	    || grep -q '^ *output .*scan_out' $(EQUIV_DIR)/in/net.v; then \
	    echo "scan_out is still a port of $(EQUIV_DIR)/in/net.v"; exit 1; fi

	@cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages

	@{ echo "input_paths:"; \
	   echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	   echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	   echo "verilog_design1_top: 'becrux_psc'"; \
	   echo "verilog_design2_top: 'becrux_psc'"; \
	   printf "liberty_files: [%s]\n" "$$(printf "'%s', " $(EQUIV_LIBS) | sed 's/, $$//')"; \
	   echo "mode: replace"; \
	   echo "golden_x: free"; \
	   echo "coarse_cells: true"; \
	   echo "clock: ['clk', 'hclk']"; \
	   echo "control_rule: off"; \
	   echo "constants: {scan_en: 0}"; \
	   echo "hints: ['in/stages']"; \
	   echo "threads: $(EQUIV_THREADS)"; \
	   echo "budget_wall_s: $(EQUIV_WALL_S)"; \
	   echo "report_json: 'report.json'"; \
	   echo "log_file: 'eqcheck.log'"; } > $(EQUIV_DIR)/job.yaml

	@echo "equivalence of $(EQUIV_CANDIDATE)"
	@cd $(EQUIV_DIR) && start=$$(date +%s); \
	    taskset -c $(EQUIV_CORES) eqcheck --config job.yaml > eqcheck.out 2>&1; status=$$?; \
	    grep -o 'Verdict: [^:]*' eqcheck.out || tail -20 eqcheck.out; \
	    echo "exit $$status after $$(( $$(date +%s) - start )) s"; \
	    exit $$status
endef
