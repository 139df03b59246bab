.. ============================================================================
.. 11_release_1_0.rst
.. Sign-off of the closed design and release 1.0
.. ============================================================================

Runs 10 and 11: sign-off at the frozen outline and release 1.0
==============================================================

1 Changes since run 08
======================

- Hold repair (``flow/route.tcl``, ``flow/eco.tcl``): the route stage
  repairs hold to 5 ps instead of 15, and the ECO, after its repair of every
  path to 10 ps on the extracted wires, repairs the input paths alone to
  14 ps. The trials behind this are in ``10_closure_trials.rst``. The
  clock-tree stage removes buffers that hold repair left without a load
  (four in run 08).
- The locked limits hold the frozen die area as a goal (at most 71,100 um2).
  CI judges it with the bench goals on the detailed placement.
- The testbench checks restore beats against its scheduler reference,
  measures the latency of every bank, and its SRAM models return an unknown
  word after a write cycle.
- ``make signoff`` also writes the bank note from the extracted final
  database, the hand-off views with their checks against the block, the
  picture of the routed block and the tables of the integration notes.

2 Run 10 (commit a327746)
=========================

``make signoff SIGNOFF_FLAGS=--record RUN_LABEL=10`` ran on a clean checkout.
Every stage from synthesis to GDS was built from an empty build folder (a
first start that combined ``--record`` with ``--release`` was refused by the
command after the layout was built, and the run went on from those stages).
The run took 66 minutes, and the command ended::

    PASS  mutants      2 of 2 items passed, 356 s
      note: survivor 15 (all): rtl/read_crossbar.sv:132: bit 0 of a constant inverted in
      'centre_valid <= '0;'
      note: survivor 109 (control): rtl/snapshot_staging.sv:268: 'output_free &&
      !skid_valid[0]' stuck at 0
    PASS  drc          3 of 3 items passed, 828 s
      note: 143612 markers lie in 14 rules that stock blocks break too, and are not judged
    PASS  slack        36 of 36 items passed, 1370 s
    PASS  ir           2 of 2 items passed, 3202 s
    PASS  clocks       16 of 16 items passed, 3259 s
    PASS  routing      6 of 6 items passed, 3799 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    figures: ... die_area_um2=71019 ... cell_area_um2=14727 wire_length_um=1.2851e+06
    power_mw=219.21 period_ns=0.909 setup_slack_ns=0.031458 hold_slack_ns=0.010065 ...
    SIGNOFF PASS becrux_psc: 28 passed; not applicable: frozen, antenna, rebuilt,
    levels, faults, record

Every own check passed::

    PASS SLVT share 6.6% within 35%
    utilization 47.5%, target 46% +- 3%
    SCAN PASS 32 chains
    RESET PASS 8 outputs known
    SOURCES PASS
    VDD      224    2.173       1.785  0.388   0.535  pass
    VSS      189    1.896       2.587  0.691   0.776  pass
    IR COMPARE PASS
    bank_note: 16 banks, latency 7 cycles, setup 58.9 ps in the east port stage, ...
    hold 16.5 ps in the assembly slot stage, ... interval 8.471, power 219.2 mW
    views: pass
    model timing (model): pass
    refused, as it must be: abstract with a pin moved
    refused, as it must be: model with an arc removed
    refused, as it must be: SS model given as FF
    integration_figures: 8 table blocks of doc/integration.rst from run 10, commit a327746

``runs/signoff.csv`` was written from this run. Its report folder was
emptied by run 11, which judged the same layout, so the item figures of the
table in section 4 are read from run 11.

3 Run 11 (commit a8bc149): release 1.0
======================================

``make signoff SIGNOFF_FLAGS=--release RUN_LABEL=11`` ran on a clean checkout
of commit a8bc149, which adds run 10's ``runs/signoff.csv`` and generated
documents to a327746. The flow's inputs are unchanged, so no stage was built
again and the layout is that of run 10. The run took 60 minutes, and the command
ended::

    PASS  mutants      2 of 2 items passed
      all 96.667 %, 29 of 30 caught; control 95 %, 19 of 20 caught
    PASS  slack        36 of 36 items passed
      setup/func/SS 0.031458 ns, u_gather_scheduler.window_index[2][0][3] to window_clash[1][1][2]
      hold/func/FF 0.010065 ns, g_bank[7].u_bank_port.sram_wd[45] to u_macro/wd_in[45]
      setup/shift/SS 0.28094 ns; output_hold/func/FF 0.045162 ns
    PASS  clocks       16 of 16 items passed
      port_skew/func/SS/clk 0.017972 ns (at most 0.04545); slew/func/TT 44.275 ps (at most 60)
    PASS  ir           2 of 2 items passed
      drop/VDD 1.7846 %, 12.5 mV at input13892; drop/VSS 2.5867 %, 18.1 mV at g_bank[4] macro
    PASS  record       21 of 21 items passed
      hold_slack_ns 0.010065, recorded as 0.010065; power_mw 219.21, recorded as 219.21
    PASS  goals        3 of 3 items passed
      die_area_um2 71019 (at most 71100)
    SIGNOFF PASS becrux_psc: 29 passed; not applicable: frozen, antenna, rebuilt,
    levels, faults

Every own check passed again with the same figures as in run 10, the hand-off
views were written and held to the block (model slack within 0.9 ps of the
block's at every port group, and each broken copy refused), and the bank
note, the integration tables and the picture were written from run 11.
Release 1.0 is this commit.

4 Before and after
==================

The table compares run 08 with runs 10 and 11. Timing, power and IR rest on
the abstract SRAM views and are estimates.

============================== ================= =================
Figure                         Run 08            Runs 10 and 11
============================== ================= =================
Setup WNS, func, SS            +33.1 ps          +31.5 ps
Setup WNS, shift, SS           +287.8 ps         +280.9 ps
TNS, every mode and corner     0                 0
Hold, func and shift, FF       +5.6 ps           +10.1 ps
Hold buffers                   7,558             6,566
Standard cells placed          92,063            91,067
Power, workload at TT          224.7 mW          219.2 mW
Global route over capacity     36 edges          39 edges
Router and DRC violations      0                 0
DRC markers in unjudged rules  143,763           143,612
IR drop, VSS and VDD           2.59%, 1.87%      2.59%, 1.78%
Vt mix, SLVT, LVT, RVT         6.5, 30.4, 63.0%  6.6, 30.8, 62.7%
Wire length                    1.286 m           1.285 m
============================== ================= =================

5 Not checked
=============

- The hand-off models and SDC are compared with the block for setup at SS
  and hold at FF only.
- Detours of bank read nets in detailed routing were not measured beyond the
  stage wire lengths of run 09.
- The DRC deck ran on 152 of the die's 756 windows, as the command chooses,
  and 14 rule classes that stock blocks break are not judged. ASAP7 has no
  device LVS deck, so LVS traced metal to the cells' pins.
