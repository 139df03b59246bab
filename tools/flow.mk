# ============================================================================
# flow.mk
# Tool commands behind the Makefile targets
# ============================================================================

# ---------------------------------------------------------------- synthesis
SYNTH_RUN = gatesyn tools/synth.tcl

# ---------------------------------------------------------------- layout
# The router takes OpenROAD scripts. One run at a time, on 8 pinned cores
# and as many threads, so that a run repeats exactly.
PNR_CORES   ?= 0-7
PNR_THREADS ?= 8
PNR_RUN      = taskset -c $(PNR_CORES) laypnr -threads $(PNR_THREADS) -exit

# Timer warnings for a constraint whose object list matched nothing
PNR_UNMATCHED = grep -E 'WARNING STA-[0-9]+\].*(not found|names nothing)'

# Placement density overflow, as the placer prints it at the end
PNR_OVERFLOW = sed -n 's/.*GPL-1019\] Final overflow: *//p'

# Global-route overflow and detailed-route violations, as the router prints them
PNR_ROUTE_OVERFLOW   = awk '/GRT-9010\]/ { edges = $$3 } END { print edges + 0 }'
PNR_ROUTE_VIOLATIONS = awk '/DRT-0199\]/ { count = $$NF } END { print count + 0 }'

# ---------------------------------------------------------------- testbench
BENCH_RUN = $(MAKE) --no-print-directory -f tools/bench.mk
