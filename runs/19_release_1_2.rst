.. ============================================================================
.. 19_release_1_2.rst
.. Release run of 1.1 and of the metal-only revision 1.2, whole target
.. ============================================================================

Run 19: the release run of release 1.2
======================================

1 Run 19 (commit 1770fb6)
=========================

``make signoff SIGNOFF_FLAGS=--release RUN_LABEL=19`` ran on a clean clone
of commit 1770fb6e1bc29d219c003cb5389bb0c40f788780 with an empty build
folder, in a folder beside the locked limits. Nothing else ran on the
machine beside it. Both sign-off commands ended SIGNOFF PASS under the
release bars, and every own check of both passed, so 1.2 is released on
this commit.

The 1.1 layout was rebuilt bit for bit: final DEF sha256
10e26635e4f331a9d1e1d1313929ada971ef718ff530df724206a6cd2bf017eb, GDS
sha256 68c688cbd6f8515544101a0cb5bba0a6e17f83041f0d9090f15f342d529d4b7e,
those of runs 16 to 18. The 1.2 change gave the GDS of runs 16 to 18
(sha256 a9a7d90f310aae8e1cd2ace430f4720ec930b28f0e0f81104f8012087510516c)
and, in the build after the sign-off (section 5), the final DEF
23ef5ab3f21dce650f052aa487a080be13d4203b9c5027936c704d102093aecf.

2 Main configuration (release 1.1 layout)
=========================================

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      6 of 6 items passed, 10 s
    PASS  slack        36 of 36 items passed, 3391 s
    PASS  ir           2 of 2 items passed, 7590 s
    PASS  routing      6 of 6 items passed, 9187 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS becrux_psc: 30 passed; not applicable: frozen, antenna, levels, faults

``record`` compared the figures with the rows of ``runs/signoff.csv`` and
passed. Setup at SS +35.9 ps func and +243.5 ps shift, hold at FF +10.4 ps,
TNS 0, port skew at func SS ``clk`` 24.4 ps and ``hclk`` 2.6 ps, power
219.1 mW, IR drop VDD 1.79% and VSS 2.59%, DRC 0 judged markers (144,471
stock markers): the figures of runs 13 and 15 to 18. Every own check passed
(bank note, the three seeded view faults refused and the views within
0.7 ps, pictures, integration tables, spare note). The generated notes
(doc/bank_note.rst, doc/integration.rst, doc/spare_cells.rst) changed only
in the run and commit that they name.

3 The 1.2 configuration
=======================

::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  rebuilt      6 of 6 items passed, 7 s
    PASS  size         2 of 2 items passed, 82 s
    PASS  structure    7 of 7 items passed, 92 s
    PASS  bench        15 of 15 items passed, 153 s
    PASS  design       14 of 14 items passed, 185 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 344 s
    PASS  coverage     3 of 3 items passed, 529 s
    PASS  equiv        6 of 6 items passed, 550 s
    PASS  mutants      2 of 2 items passed, 563 s
    PASS  crossings    12 of 12 items passed, 663 s
    PASS  grid         7 of 7 items passed, 803 s
    PASS  frozen       9 of 9 items passed, 1148 s
    PASS  gatesim      22 of 22 items passed, 1325 s
    PASS  rtl          6 of 6 items passed, 1573 s
    PASS  lvs          7 of 7 items passed, 1733 s
    PASS  power        4 of 4 items passed, 2415 s
    PASS  drc          3 of 3 items passed, 2428 s
    PASS  macros       11 of 11 items passed, 3413 s
    PASS  parasitics   3 of 3 items passed, 3863 s
    PASS  electrical   13 of 13 items passed, 3863 s
    PASS  ir           2 of 2 items passed, 3880 s
    PASS  slack        36 of 36 items passed, 3887 s
    PASS  corners      11 of 11 items passed, 3889 s
    PASS  exceptions   3 of 3 items passed, 7854 s
    PASS  clocks       16 of 16 items passed, 7856 s
    PASS  constrained  19 of 19 items passed, 7856 s
    PASS  sdc          23 of 23 items passed, 7860 s
    PASS  routing      6 of 6 items passed, 9011 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS becrux_psc_eco-credit_wait: 31 passed; not applicable: antenna, levels, faults

``record`` compared the figures with the ``becrux_psc_eco-credit_wait``
rows that run 18 wrote, and passed. The figures (timing, power and IR are
estimates, as they rest on the abstract SRAM views), equal to run 18's:

- ``frozen``: 0 changes in each of its 9 items (base layers, so no cell
  added, removed, moved or resized; pins; outline; V7, M8, V8, M9, V9, Pad).
- Setup at SS: +35.6 ps func, +236.9 ps shift; hold at FF +10.4 ps in both
  modes; TNS 0 in both modes.
- Port skew at func SS: ``clk`` 24.4 ps, ``hclk`` 2.3 ps (the worst the
  moved payload flop ``spare_x05y00_dff_0``).
- Power 219.1 mW; IR drop VDD 1.79%, VSS 2.59%.
- DRC: 0 judged markers (144,501 stock markers); LVS and routing pass with
  0 opens, shorts and violations.

The own checks of 1.2 passed (``build/signoff/eco_early.log``):
configuration check, views (within 0.7 ps; the three seeded view faults
refused), picture (14 used spares, 14 routed new nets), the ten seeded
faults of the flag's logic (10 of 10 caught, clean run passes), Vt mix, scan
shift, four-state reset, and the record after the command: 14 spare cells,
14 new and 36 rerouted nets, layers M2 to M7 and V1 to V6, new paths at
worst +244.9 ps setup (func SS, ``credit_wait_read``) and +32.4 ps hold
(func FF, the bit-6 port path ``credit_wait_hwdata``), timed one mode and
corner a session on the sign-off's parasitics (``doc/eco_credit_wait.rst``).

4 Time and memory
=================

The times of each check are in ``runs/19_check_times.rst`` and
``runs/19_check_times_eco.rst``, written by ``scripts/check_times.py``.
The main command took 153.9 minutes and had ended 177.5 minutes after the
start, with its own checks; the 1.2 command took 151.2 minutes; the whole
target took 332.5 minutes (5.5 hours) from an empty build folder, against
361.4 in run 18. The routing check ended last in both commands (153 and
150 minutes). Used memory, sampled every 30 seconds, peaked at 27.6 GB,
in the 1.2 command's last tool runs on the routed database, and at 25.3 GB
in the first command's first 50 minutes, with the 1.2 build and its early
checks beside it.

5 Found in this run
===================

After the 1.2 command, ``eco-record`` again rebuilt the 1.2 change's
source copy and layout stage (``changed: eco sources``, two minutes), though
a ``--release`` run writes no record. The copy takes in the working tree's
files under version control, and the notes that ``make signoff`` writes
after the first command (doc/bank_note.rst, doc/integration.rst,
doc/spare_cells.rst, which name the run) had changed since the first build.
Run 18's record put its rebuild down to ``runs/signoff.csv`` alone; these
notes changed in that run as well. The first build, which the sign-off
read, was made before the notes were written; the rebuilt final DEF has
the sum above, that of runs 16 to 18, and the GDS that the sign-off read
equals theirs, so both builds gave the same layout. The copy's taking in
of written files stays listed in the README.

6 Not checked
=============

- The first build's final DEF was not summed before the second build
  replaced it; its GDS was.
- The continuous-integration run of the release commit is that of the
  landing, not part of this run.
