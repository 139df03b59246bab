# ============================================================================
# bench.mk
# Testbench runs in Verilator and poppy
# ============================================================================

BENCH_DIR       := build/bench
BENCH_TOP       := becrux_psc_tb
# The runs are those of design.json, which the sign-off runs too
BENCH_RUNS      := $(shell python3 -c 'import json; print(" ".join(arg.split("=", 1)[1] for arg in json.load(open("design.json"))["bench"]["plusargs"]))')
BENCH_PERIOD    := 0.909
BENCH_THREADS   := 4
BENCH_SEED      := 1
ASAP7_SEQ_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

BENCH_RTL       := rtl/psc_pkg.sv $(filter-out rtl/psc_pkg.sv,$(sort $(wildcard rtl/*.sv)))
BENCH_MODELS    := tb/models/fakeram_256x64.sv tb/models/fakeram7_64x256.sv
BENCH_SOURCES   := tb/becrux_psc_tb_pkg.sv tb/becrux_psc_tb.sv
RANGE12_SOURCES := tb/becrux_psc_tb_pkg.sv tests/range12_tb.sv
VERILATOR_OPTS  := --binary --timing -j $(BENCH_THREADS) -Wno-fatal -Wno-lint -Wno-style

# A run passes when its last line, ahead of the simulator's own report
# lines, is BENCH PASS and no line reports a failure.
define bench_verdict
	if grep -q -E 'BENCH FAIL|%Error|Error:|Assertion failed' $(1) || \
	   [ "$$(grep -v -E '^- |^\s*$$' $(1) | tail -n 1)" != "BENCH PASS" ]; then echo FAIL; else echo PASS; fi
endef

.PHONY: bench bench-verilator bench-poppy bench-range12

bench: bench-verilator bench-range12

$(BENCH_DIR)/bench.f: $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_SOURCES)
	mkdir -p $(BENCH_DIR)
	printf '%s\n' -v $(ASAP7_SEQ_CELLS) $^ > $@

$(BENCH_DIR)/range12.f: $(BENCH_RTL) $(BENCH_MODELS) $(RANGE12_SOURCES)
	mkdir -p $(BENCH_DIR)
	printf '%s\n' -v $(ASAP7_SEQ_CELLS) $^ > $@

$(BENCH_DIR)/verilator/V$(BENCH_TOP): $(BENCH_DIR)/bench.f
	verilator $(VERILATOR_OPTS) --top-module $(BENCH_TOP) -f $< -Mdir $(BENCH_DIR)/verilator > $(BENCH_DIR)/verilator_build.log 2>&1

$(BENCH_DIR)/range12/Vrange12_tb: $(BENCH_DIR)/range12.f
	verilator $(VERILATOR_OPTS) --top-module range12_tb -f $< -Mdir $(BENCH_DIR)/range12 > $(BENCH_DIR)/range12_build.log 2>&1

bench-verilator: $(BENCH_DIR)/verilator/V$(BENCH_TOP)
	@for run in $(BENCH_RUNS); do \
	  log=$(BENCH_DIR)/verilator_$$run.log; \
	  start=$$(date +%s.%N); \
	  $< +test=$$run +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  verdict=$$($(call bench_verdict,$$log)); \
	  printf '%-14s %s %6.2f s  %s\n' $$run $$verdict $$seconds "$$(grep '^FIGURE' $$log | tr '\n' ' ')"; \
	done | tee $(BENCH_DIR)/verilator_summary.txt
	@! grep -q ' FAIL ' $(BENCH_DIR)/verilator_summary.txt

bench-range12: $(BENCH_DIR)/range12/Vrange12_tb
	@$< > $(BENCH_DIR)/range12.log 2>&1; \
	printf '%-14s %s\n' range12 "$$($(call bench_verdict,$(BENCH_DIR)/range12.log))" | tee $(BENCH_DIR)/range12_summary.txt
	@! grep -q ' FAIL' $(BENCH_DIR)/range12_summary.txt

bench-poppy: $(BENCH_DIR)/bench.f
	@for run in $(BENCH_RUNS); do \
	  log=$(BENCH_DIR)/poppy_$$run.log; \
	  start=$$(date +%s.%N); \
	  poppy sim -f $< --top $(BENCH_TOP) --seed $(BENCH_SEED) --threads 1 --build-threads $(BENCH_THREADS) \
	    --cache $(BENCH_DIR)/poppy_cache +test=$$run +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	  status=$$?; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  verdict=$$($(call bench_verdict,$$log)); \
	  [ $$status -eq 0 ] || verdict=FAIL; \
	  printf '%-14s %s %6.2f s  %s\n' $$run $$verdict $$seconds "$$(grep '^FIGURE' $$log | tr '\n' ' ')"; \
	done | tee $(BENCH_DIR)/poppy_summary.txt
	@! grep -q ' FAIL ' $(BENCH_DIR)/poppy_summary.txt
