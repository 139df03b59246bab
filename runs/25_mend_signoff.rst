.. ============================================================================
.. 25_mend_signoff.rst
.. Recorded sign-off of the mends with split clock leaves
.. ============================================================================

Run 25: recorded sign-off of the mends with split clock leaves
==============================================================

1 Run
=====

Commit a0af186 is the design of run 24 with its two failures fixed: the
ECO stage splits every register clock leaf whose extracted slew passes
58 ps at SS, and the seeded faults 06 and 10 of CREDIT_WAIT are rebased
onto the held write data. RTL, constraints, limits and the other stages are
those of run 24, so synthesis, placement, the tree and routing gave the same
databases (the routed DEFs of both runs have sha256 771afab963395f7d...),
and the layout differs from run 24's only from the ECO stage on.

The run was ``make signoff SIGNOFF_FLAGS=--record RUN_LABEL=25`` on a clean
clone of a0af186 beside the locked limits, with an empty build folder. The
command ended as follows::

    SIGNOFF PASS becrux_psc: 30 passed; not applicable: frozen, antenna, levels, record

The command took 78.0 minutes and the whole target 92.6 (check times in
``runs/25_check_times.rst``). Memory in use on the machine peaked at 26.6
GB. ``faults`` passed 10 of 10, and ``rebuilt`` found the six committed
views of ``views/2.0`` equal to the rebuilt ones. The final DEF (sha256
bf4d13ca2c19b824...) equals that of the development build of the same
sources. ``git status`` in the clone was clean after the target, and the
new ``runs/signoff.csv`` was kept in ``build/notes`` and brought in with
the generated notes.

2 Clock leaves
==============

The ECO stage split 15 register clock leaves, read at 58.1 to 84.0 ps at SS
on the extracted wires, into two halves of 15 to 32 clock pins each. It
placed or moved 51 cells, routed 94 nets again with no violation, and
the hold repair that follows worked on the new wires. Sign-off's clocks
check read::

    slew/func/TT: 43.868 ps (at most 60), u_tap_pipeline.issue_tap[53]$_DFF_P_/CLK; 0 of 21429 pins over

3 Figures
=========

The table compares run 25 with run 24 and with run 20, the sign-off of the
2.0 design before the mends. Timing, power and IR drop rest on the abstract
SRAM models and are estimates.

=================================== ====================== ====================== ======================
Item                                Run 20                 Run 24                 Run 25
=================================== ====================== ====================== ======================
Verdict                             PASS, 30               FAIL, 28               PASS, 30
Setup slack func / shift, SS        +40.0 / +216.0 ps      +23.5 / +286.4 ps      +21.5 / +286.4 ps
Hold slack, FF                      +7.7 ps                +4.3 ps                +4.3 ps
Register clock-pin slew, TT         60 ps or less          76.9 ps                43.9 ps
Cells after synthesis (sign-off)    69,296                 69,376                 69,376
Registers                           21,258                 21,273                 21,273
Placed cells                        91,965                 92,673                 92,858
Cell area                           14,832 um2             14,861 um2             14,874 um2
Global-route overflow               8 gcell edges          6 gcell edges          6 gcell edges
DRC                                 0 (146,406 stock)      0 (147,955 stock)      0 (147,947 stock)
Power                               219.1 mW               219.0 mW               219.1 mW
IR drop VDD / VSS                   1.66% / 2.58%          1.72% / 2.59%          1.72% / 2.59%
SLVT share                          7.4%                   5.1%                   5.1%
Port skew clk / hclk, func SS       25.3 / 2.3 ps          15.5 / 1.1 ps          15.3 / 1.1 ps
Sign-off command                    172.2 min              89.9 min               78.0 min
=================================== ====================== ====================== ======================

The worst setup path runs from ``snap_ready`` into the snapshot staging's
skid registers (``skid_data[0][118]``), and the worst hold path is bank 15's
write data into its SRAM. Both are the classes of run 24. Run 20's sign-off
command shared an earlier machine with run 21 and a CI run during its first
checks, so its time is not directly comparable.

4 Own checks
============

Every own check passed but ``ir-compare``, which failed on VSS as in runs
20 and 24::

    VDD      224    2.184       1.720  0.464   0.516  pass
    VSS      189    1.712       2.586  0.874   0.776  figures disagree
    IR COMPARE FAIL

The own check loads the SRAMs at the typical Liberty power and an activity
of 0.2, where sign-off takes the workload's 178.5 mW, and sign-off's worst
VSS point is an SRAM pin. The 3% limit holds, and the row stands in
``signoff/pending``. The Vt mix (5.1% SLVT), the floorplan and scan targets
(206 passed), scan shift through 32 chains, four-state reset (8 outputs
known), feed points, the bench (12 runs and the 12-bank test), the bank
note and the views passed.

5 Not checked
=============

The simulator has no metastability model, so the rule that a request rises
no earlier than the third edge after the hold edge, which covers a first
synchronizer stage that resolves late, rests on reasoning. The bench shows
only that a fall inside the first data-phase cycle never lets other data
through. Hold at FF (+4.3 ps) and the 833 ps reading of run 23 were not
measured again on this layout beyond sign-off's own figures.

6 After the run
===============

Commit 4047c44 folds the address phase of the bench's two fabric-reset write
tasks into one task, with no change of stimulus. On it, ``signoff run
--only lock,design,bench,coverage,mutants,gatesim,faults`` passed 7 of 7
(mutants 29 of 30 and 19 of 20, faults 10 of 10), and ``reset_fabric`` and
``restore_pause`` still fail on the RTL of f86b4eb. The layout's inputs did
not change.
