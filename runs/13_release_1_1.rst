.. ============================================================================
.. 13_release_1_1.rst
.. Spare cells, sign-off and release 1.1
.. ============================================================================

Runs 13 and 15: release 1.1 with spare cells
============================================

1 Changes since release 1.0
===========================

- Spare cells (specification, section 8.4): 78 islands of 17 cells on a
  21.6 x 24.3 um grid, placed and fixed before global placement by
  ``flow/spares.tcl``, clear of the macros and the bank register strips.
  Every spare is don't-touch; the spare flops are sinks of the ``clk`` tree
  and on no scan chain.
- The one RTL change: the ID register's version field is driven by one tie
  cell a bit (``rtl/version_tie.sv``), which synthesis keeps, and reads 0x02
  (specification, section 8.5).
- The integrator's views are committed in ``views/`` and built before the
  sign-off command reads them, which holds them equal in its ``rebuilt``
  check.
- ``make eco-metal`` applies a metal-only change to a release's routed
  block (run 14, ``14_eco_trial.rst``).
- One definition of the bank read stages serves the bank note and the
  path-class record, and the integration notes explain the gap between the
  port budgets' mean arrival and the late mean of the port registers.

2 Placement of the spares
=========================

The spares were judged on a trial layout of the flow before the runs, at
global route and after routing. The trial and the layout of run 13 are the
same (final DEF sha256 10e26635e4f331a9).

- Global route: 8 gcell edges over the adjusted capacity (44 in the layout
  of runs 10 to 12), 7 after the route stage's repair (39).
- Setup at global route, before repair, func SS: +0.1 ps (-1.7 ps).
- Bank read stages, extracted, setup at SS (bank note): the least slack of a
  column stage fell from 143.9 to 128.2 ps (bank 15), and the shared east
  port stage from 58.9 to 42.3 ps. Neither is the block's worst path.
- The version ties lie within 0.7 um of the gates that read them
  (``doc/spare_cells.rst``).

The wire length of the column stage was not measured.

3 Run 13 (commit d00ebaf)
=========================

``make signoff SIGNOFF_FLAGS=--record RUN_LABEL=13`` ran on a clean clone of
commit d00ebaf, whose layout was built from synthesis in that clone (the
flow's inputs equal those of 4ac079c, from which the committed views were
built). The command took 82.4 minutes and ``make signoff`` 85.6 minutes
after the layout was built, with CI runs beside it. The command ended::

    PASS  rebuilt      6 of 6 items passed, 5 s
      views/becrux_psc.lef equals build/views/becrux_psc.lef; views/becrux_psc_SS.lib 0 entries differ
    PASS  slack        36 of 36 items passed, 1714 s
      setup/func/SS 0.035894 ns, snap_ready to u_snapshot_unit.u_snapshot_staging.skid_data[0][253]
      hold/func/FF 0.010407 ns, u_window_unit.g_bank[0].write_word[46] to g_window[0].u_window_bank.u_macro/wd_in[46]
      setup/shift/SS 0.24348 ns; output_hold/func/FF 0.045629 ns
    PASS  clocks       16 of 16 items passed, 4180 s
      port_skew/func/SS/clk 0.024431 ns (at most 0.04545); slew/func/TT 45.156 ps (at most 60)
    PASS  ir           2 of 2 items passed, 4122 s
      drop/VDD 1.7871 %; drop/VSS 2.5854 %, 18.1 mV at g_bank[4] macro
    PASS  drc          3 of 3 items passed
      note: 144471 markers lie in 15 rules that stock blocks break too, and are not judged
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS becrux_psc: 29 passed; not applicable: frozen, antenna, levels, faults, record

No check reported the spares, so the configuration lists no allowance for
them. Every own check passed::

    PASS SLVT share 6.8% within 35%
    utilization 47.7%, target 46% +- 3%
    SCAN PASS 32 chains
    RESET PASS 8 outputs known
    SOURCES PASS
    IR COMPARE PASS
    bank_note: 16 banks, latency 7 cycles, setup 42.3 ps in the east port stage, ...
    views: pass
    model timing (model): pass
    78 islands, 1326 spare cells (1.44% of 92139 standard cells, taps and fill aside),
    161.5 um2 (1.09% of 14838 um2 of standard-cell area)

The check times of run 13 follow.

    ========  ====================  ======  =======
    Group     Check                 Status  Minutes
    ========  ====================  ======  =======
    project   lock                  pass    0.0
              rebuilt               pass    0.1
              levels                n/a     0.0
              goals                 pass    0.0
              faults                n/a     0.0
              record                n/a     0.0
              group time (rebuilt)          0.1
    function  design                pass    0.9
              bench                 pass    1.5
              coverage              pass    4.1
              mutants               pass    8.9
              gatesim               pass    11.7
              group time (gatesim)          11.7
    logic     size                  pass    0.9
              equiv                 pass    5.1
              rtl                   pass    14.3
              structure             pass    1.0
              crossings             pass    6.0
              frozen                n/a     0.0
              group time (rtl)              14.3
    layout    placement             pass    28.5
              macros                pass    32.0
              grid                  pass    22.7
              routing               pass    82.0
              antenna               n/a     1.9
              power                 pass    32.0
              ir                    pass    68.7
              group time (routing)          82.0
    decks     drc                   pass    20.8
              lvs                   pass    14.4
              group time (drc)              20.8
    timing    corners               pass    28.6
              parasitics            pass    28.4
              slack                 pass    28.6
              clocks                pass    69.7
              electrical            pass    28.4
              sdc                   pass    69.7
              constrained           pass    69.7
              exceptions            pass    69.6
              group time (sdc)              69.7
    ========  ====================  ======  =======

4 Run 15 (commit fe85766): release 1.1
======================================

``make signoff SIGNOFF_FLAGS=--release RUN_LABEL=15`` ran on a clean clone of
commit fe85766, which adds run 13's ``runs/signoff.csv`` and generated
documents to d00ebaf. No stage was built again, so the layout is that of
run 13. The command ended::

    PASS  rebuilt      6 of 6 items passed
    PASS  routing      6 of 6 items passed, 4753 s
    PASS  record       21 of 21 items passed
    PASS  goals        3 of 3 items passed
    SIGNOFF PASS becrux_psc: 30 passed; not applicable: frozen, antenna, levels, faults

The build products of the release, which stay out of the repository, are
the netlist (12,414,524 bytes, sha256 4c622814...0c35d97), the SPEF
(175,883,173 bytes, sha256 8a9ab2ae...6e97f58) and the GDS (224,862,808
bytes, sha256 99511ebe...4e62eb5d; its header holds the date of writing, so no rebuild gives that sum; from commit 0a459d4 on the GDS carries no date, and the same DEF streams to sha256 68c688cb...
Release 1.1 is this commit.

5 What the spares cost
======================

The table compares release 1.0 (run 11) with release 1.1 (run 13; run 15
judged the same layout). Timing, power and IR rest on the abstract SRAM
views and are estimates.

==============================  =================  =================
Figure                          Run 11             Run 13
==============================  =================  =================
Setup WNS, func, SS             +31.5 ps           +35.9 ps
Setup WNS, shift, SS            +280.9 ps          +243.5 ps
TNS, every mode and corner      0                  0
Hold WNS, func and shift, FF    +10.1 ps           +10.4 ps
Hold buffers                    6,566              6,380
Spare cells                     none               1,326 (161.5 um2)
Standard cells placed           91,067             92,139
Standard-cell area              14,727 um2         14,838 um2
Utilization                     47.5%              47.7%
Power, workload at TT           219.2 mW           219.1 mW
Global route over capacity      39 edges           7 edges
Router and DRC violations       0                  0
IR drop, VSS and VDD            2.59%, 1.78%       2.59%, 1.79%
Port skew, clk at SS            18.0 ps            24.4 ps
Clock slew at TT                44.3 ps            45.2 ps
Vt mix, SLVT, LVT, RVT          6.6, 30.8, 62.7%   6.8, 31.1, 62.1%
Synthesized cells               69,895             69,633
Sign-off command, elapsed       60 minutes         82.4 minutes
==============================  =================  =================

The placed cells rose by 1,072: the 1,326 spares, 262 fewer cells from
synthesis, 186 fewer hold buffers and 194 more other cells of the tree and
repair. Each layout is one
placement of many, so the changes of slack, hold buffers and congestion are
not all the spares' doing; none of them was traced to a spare cell. The
spare flops add 156 sinks to the ``clk`` tree (21,412 clock pins at TT
against 21,256) and 0.2 mW of clock power.

6 Not checked
=============

- The wire length of the bank column stage was not measured.
- The reach of the spares is largest in the window channel (about 70 um
  over all rows, 58 um outside the bank register strips), where the rows hold
  bank registers and no island fits.
- A fix that uses a spare flop leaves it out of scan test.
- The DRC deck ran on 152 of the die's 756 windows, as the command chooses.
