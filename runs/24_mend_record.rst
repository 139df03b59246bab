.. ============================================================================
.. 24_mend_record.rst
.. Recorded sign-off of the two interface mends
.. ============================================================================

Run 24: recorded sign-off of the two interface mends
====================================================

1 Run
=====

Commit 9659bc4 carries two RTL mends of the 2.0 design. The AHB slave holds
a core-register write's data on the first data-phase edge and raises the
bridge request no earlier than the third edge after it, so that a fabric
reset cutting the write never lets the core take data driven after
``hresetn`` fell. ``restore_ready``'s next value follows the word taken on
the same edge, so that it stays high while a record is open. The bench runs
``reset_fabric`` (with the new cut-write checks) and ``restore_pause``
fail on the RTL of f86b4eb and pass on this one. The layout was built anew
from synthesis with the scripts and limits of run 20.

The run was ``make signoff SIGNOFF_FLAGS=--record RUN_LABEL=24`` on a clean
clone of 9659bc4 beside the locked limits, with an empty build folder. A CI
run of the same commit (13 passed, 0 failed, 11.1 minutes) shared the
machine for the first 11 minutes of the command. The command ended as
follows::

    SIGNOFF FAIL becrux_psc (not signed off): 28 passed; failed: clocks, faults; not applicable: frozen, antenna, levels, record

The command took 89.9 minutes and the whole target 103.5. Memory in use on
the machine peaked at 28.5 GB. The final DEF (sha256 0a7a964db9ddd65c...)
equals that of the development build of the same sources.

2 Failures
==========

2.1 Clock slew
--------------

The clocks check read these lines::

    fail slew/func/TT: 76.93 ps (at most 60), u_assembly_buffer.g_beat[0].g_lane[0].word[46]$_DFF_P_/CLK; 31 of 21429 pins over
    fail slew/shift/TT: 76.93 ps (at most 60), u_assembly_buffer.g_beat[0].g_lane[0].word[46]$_DFF_P_/CLK; 31 of 21429 pins over

All 31 pins are on one leaf, ``clknet_0__023067_``, whose BUFx16f drives
the 64 flops of assembly buffer beat 0, lane 0 from one corner of their
31 x 23 um box through 153 um of wire. The tree builder judged the leaf on
M5 estimates. On the extracted wires the router's timer read 84.0 ps at SS
and 78.4 ps at TT, so the slew is set by the wire and SS reads it about 7%
above TT. Fourteen other leaves read between 58 and 63 ps at SS.

The fix is a step of the ECO stage (commit 59b387f). Before the hold
repair it extracts the routed wires, clones the buffer of every register
leaf over 58 ps at SS, gives each copy the half of the clock pins on its
side of the box, legalizes and routes the changed nets, and extracts again.
On the development build it split 15 leaves and moved 51 cells, with 0
routing violations, and no register clock pin read over 50 ps at TT on the
router's timer afterwards.

2.2 Seeded faults
-----------------

``faults`` ended with an error on two of its ten patches::

    error 10_payload_bit6_fabric_reset: patch exited with 1: 1 out of 1 hunk FAILED
    error 06_payload_bit6_from_bit5: patch exited with 1: 1 out of 1 hunk FAILED

Both edited the payload line ``bridge_wdata <= ahb_hwdata[6:0]``, which
the mend changed to the held write data. They were rebased onto the new
line (commit fe4180e), and ``signoff run --only faults`` then passed 10 of
10, each fault failing the ``credit_wait`` run.

3 Figures
=========

The table compares run 24 with run 20. Timing, power and IR drop rest on
the abstract SRAM models and are estimates.

=================================== ============================ ============================
Item                                Run 20                       Run 24
=================================== ============================ ============================
Setup slack func / shift, SS        +40.0 / +216.0 ps            +23.5 / +286.4 ps
Hold slack, FF                      +7.7 ps                      +4.3 ps
Register clock-pin slew, TT         passed (at most 60 ps)       76.9 ps, 31 pins over
Cells after synthesis (sign-off)    69,296                       69,376
Registers                           21,258                       21,273
Placed cells                        91,965                       92,673
Global-route overflow               8 gcell edges                6 gcell edges
Power                               219.1 mW                     219.0 mW
IR drop VDD / VSS                   1.66% / 2.58%                1.72% / 2.59%
DRC                                 0 judged (146,406 stock)     0 judged (147,955 stock)
Port skew clk / hclk, func SS       25.3 / 2.3 ps                15.5 / 1.1 ps
Mutants                             29 of 30, 19 of 20           29 of 30, 19 of 20
Coverage, lines / branches          99.79% / 99.37%             99.79% / 99.37%
=================================== ============================ ============================

The worst setup path runs from ``snap_ready`` into the snapshot staging's
skid registers, and the worst hold path is a state bank's write data into
its SRAM (``g_bank[15]``). The 15 new registers are the seven held
write-data bits and the two settle-count bits of the AHB slave, and six
``window_clash[*][7][7]`` bits of the gather scheduler that synthesis no
longer merges; a synthesis of f86b4eb on the same machine gave 21,258.

4 Own checks
============

Every own check passed but ``ir-compare``, which failed on VSS as in run
20 (own 1.713%, sign-off 2.586%, 0.873 points apart where 0.776 are
allowed). Its row stands in ``signoff/pending``. Vt mix 5.1% SLVT, scan
shift through 32 chains, four-state reset, feed points, floorplan and scan
targets, the bench (12 runs and the 12-bank test) and the views passed.

5 Checks on the development build
=================================

Before the run, ``signoff run --only`` on a development build of the same
layout passed crossings, equiv, structure and size, and slack (+23.5 /
+4.3 ps). A run of lock, design and bench failed design with ``bench/runs:
13 runs (at most 12)``, so the cut-write checks were moved into the
``reset_fabric`` run and the check passed.
