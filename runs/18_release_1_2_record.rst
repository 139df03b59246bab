.. ============================================================================
.. 18_release_1_2_record.rst
.. Recorded sign-off of 1.1 and of the metal-only revision 1.2, whole target
.. ============================================================================

Run 18: the recorded run of release 1.2
=======================================

1 Run 18 (commit b80225f)
=========================

``make signoff SIGNOFF_FLAGS=--record RUN_LABEL=18`` ran on a clean clone of
commit b80225f with an empty build folder, in a folder beside the locked
limits. Nothing else ran on the machine beside it. It is the first run of
the whole target with both sign-off commands and the order of
``make signoff`` from commit 0a1df76: the 1.2 change, its views and its
report-free own checks built beside the first command, and the new-path
timing after the second.

The 1.1 layout was rebuilt bit for bit (final DEF sha256 10e26635...,
GDS sha256 68c688cb...). The 1.2 change gave the GDS of runs 16 and 17
(sha256 a9a7d90f..., written before the sign-off and not written again).
Its final DEF was not summed before the stage ran a second time after the
sign-off (section 5); the DEF of that second run is 23ef5ab3..., that of
runs 16 and 17.

2 Main configuration (release 1.1 layout)
=========================================

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      6 of 6 items passed, 10 s
    PASS  slack        36 of 36 items passed, 3147 s
    PASS  ir           2 of 2 items passed, 8577 s
    PASS  routing      6 of 6 items passed, 9893 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS becrux_psc: 29 passed; not applicable: frozen, antenna, levels, faults, record

The 19 recorded figures of ``becrux_psc`` in ``runs/signoff.csv`` came out
unchanged (those of runs 13, 16 and 17), and slack, IR drop, port skew and
power read as in run 17. Every own check passed.

3 The 1.2 configuration
=======================

::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  rebuilt      6 of 6 items passed, 10 s
    PASS  size         2 of 2 items passed, 120 s
    PASS  structure    7 of 7 items passed, 139 s
    PASS  bench        15 of 15 items passed, 209 s
    PASS  design       14 of 14 items passed, 213 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 431 s
    PASS  coverage     3 of 3 items passed, 579 s
    PASS  mutants      2 of 2 items passed, 653 s
    PASS  equiv        6 of 6 items passed, 654 s
    PASS  crossings    12 of 12 items passed, 797 s
    PASS  frozen       9 of 9 items passed, 1148 s
    PASS  gatesim      22 of 22 items passed, 1366 s
    PASS  rtl          6 of 6 items passed, 1626 s
    PASS  drc          3 of 3 items passed, 2430 s
    PASS  electrical   13 of 13 items passed, 3075 s
    PASS  parasitics   3 of 3 items passed, 3078 s
    PASS  slack        36 of 36 items passed, 3100 s
    PASS  corners      11 of 11 items passed, 3105 s
    PASS  power        4 of 4 items passed, 3180 s
    PASS  lvs          7 of 7 items passed, 3259 s
    PASS  grid         7 of 7 items passed, 3413 s
    PASS  exceptions   3 of 3 items passed, 7828 s
    PASS  clocks       16 of 16 items passed, 7831 s
    PASS  constrained  19 of 19 items passed, 7832 s
    PASS  sdc          23 of 23 items passed, 7835 s
    PASS  macros       11 of 11 items passed, 7836 s
    PASS  ir           2 of 2 items passed, 8622 s
    PASS  routing      6 of 6 items passed, 9964 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS becrux_psc_eco-credit_wait: 30 passed; not applicable: antenna, levels, faults, record

This is the first whole sign-off of 1.2; ``record`` wrote its 19 figures as
the rows ``becrux_psc_eco-credit_wait`` of ``runs/signoff.csv``. The
figures (timing, power and IR are estimates, as they rest on the abstract
SRAM views):

- ``frozen``: 0 changes in each of its 9 items: base layers (the same
  cells in the same places, fill included, so none added, removed, moved
  or resized), pins, outline, and the layers V7, M8, V8, M9, V9 and Pad.
- Setup at SS: +35.6 ps in func, +236.9 ps in shift; hold at FF +10.4 ps in
  both modes; no negative endpoint in any mode or corner (TNS 0).
- Port skew at func SS: ``clk`` 24.4 ps, ``hclk`` 2.3 ps (50 port
  registers, the worst the moved payload flop ``spare_x05y00_dff_0``).
- Power 219.1 mW; IR drop VDD 1.79%, VSS 2.59%.
- DRC: 0 judged markers (144,501 stock markers in the 15 rules that stock
  blocks break too, against 144,471 on 1.1); LVS, routing: pass, 0 opens,
  shorts and violations.
- Timed endpoints 113,375 (113,371 on 1.1), excepted endpoints 860 (856).

The own checks of 1.2 passed: Vt mix, scan shift, four-state reset,
configuration check, views (timing model within 0.7 ps of the block at
every port group; the three seeded view faults refused), picture, the ten
seeded faults of the flag's logic (10 of 10 caught, clean run passes) and
the record. The new paths, timed one mode and corner a session on the
sign-off's parasitics, read +244.9 ps of worst setup (func SS, the read
term) and +32.4 ps of worst hold (func FF, the bit-6 port path); the table
per net is in ``doc/eco_credit_wait.rst``.

4 Time and memory
=================

The times of each check are in ``runs/18_check_times.rst`` and
``runs/18_check_times_eco.rst``, written by ``scripts/check_times.py``
from the two reports. The main command took 165.8 minutes and had ended
190.1 minutes after the start, with its own checks. The 1.2 command took
167.0 minutes. The whole target took 361.4 minutes (6.0 hours) from an
empty build folder. In both commands the routing check ends last (165 and
166 minutes); the runs on the routed database wait for one another under
the command's own memory estimate (runs/17, section 3).

Used memory, sampled every 30 seconds, peaked at 28.6 GB in the 1.2
command's first 35 minutes, and at 26.7 GB in the first command's first 40
minutes with the 1.2 build and its early checks beside it. Each command's
IR and routing runs on the routed database reached 24.5 to 26.5 GB
(one tool session of 8 to 12 GB); the constraint audits in between ran at
16 to 22 GB. The two commands still run one after the other: each one's own process
held 11 to 15 GB, and with their early tool runs two side by side would
come near the machine's 47 GB.

5 Found in this run
===================

After the 1.2 command, ``eco-record`` rebuilt the 1.2 change's source copy
and its layout stage once more (``changed: eco sources``, two minutes),
because the command's ``--record`` had written ``runs/signoff.csv``, which
lies in the copied sources. The rebuilt final DEF has the sum of runs 16
and 17 (sha256 23ef5ab3...), and the GDS that the sign-off read, streamed
from the first build's DEF, equals those runs' GDS, so both builds gave the
same layout and the new-path figures, timed on the rebuilt database with
the sign-off's parasitics, hold for the signed-off one. A
``--release`` run writes no record, so the release run will not repeat
this; the copy still takes in files that the sign-off writes.

6 Not checked
=============

- The release run of 1.2 (``make signoff SIGNOFF_FLAGS=--release`` on the
  release commit) is still to be made; 1.2 is not yet released.
- The whole target takes six hours, so that run needs a session of its own.
