.. ============================================================================
.. 17_release_1_2_checks.rst
.. Recorded sign-off of 1.1 beside the locked limits, and the open checks of 1.2
.. ============================================================================

Run 17: the 1.1 layout signed off with the limits compared, and the rest of 1.2's checks
========================================================================================

1 Changes since run 16
======================

- Commit 48bb784: the new paths of a metal-only change are timed on the
  parasitics that the change's own sign-off extracted, one mode and one
  corner a session (``flow/eco_paths.tcl``), and ``eco-record`` runs after
  that sign-off. Before, they came from the stage's own extraction.
- Commit 0a1df76: ``make signoff`` builds the 1.2 change and runs its own
  checks that need no sign-off report (Vt mix, scan shift, reset,
  configuration, views, picture, seeded faults) in the background while the
  main configuration's command runs. The two commands still run one after
  the other.

2 Run 17 (commit 7cac443)
=========================

``make signoff SIGNOFF_FLAGS=--record RUN_LABEL=17`` ran on a clean clone of
commit 7cac443 with an empty build folder, in a folder beside the locked
limits, so that ``lock`` compared them for the first time in a clean clone.
It rebuilt the 1.1 final DEF (sha256 10e26635...) and GDS (sha256
68c688cb...) bit for bit, and the 1.2 change gave the DEF and GDS of run 16
(sha256 23ef5ab3... and a9a7d90f...). The main configuration ended::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      6 of 6 items passed, 6 s
    PASS  slack        36 of 36 items passed, 2832 s
    PASS  ir           2 of 2 items passed, 8121 s
    PASS  routing      6 of 6 items passed, 9458 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS becrux_psc: 29 passed; not applicable: frozen, antenna, levels, faults, record

Every figure equals runs 13 and 16, and ``runs/signoff.csv`` was written
again with the same values. Every own check passed (Vt mix, utilization,
scan shift, reset, feed points, IR comparison, bench, bank note, views,
picture, integration notes, spare note); the generated notes now name run
17. The command took 158.3 minutes and ``make signoff`` had run 184.5
minutes when the second configuration started. A partial run of the 1.2
configuration shared the machine for the whole command (below), which
slowed it against run 16's 136.6 minutes.

The second configuration had passed ``lock`` and ``rebuilt`` when the run
was ended, since the whole target (about five and a half hours) could not
end within the working session. Run 17 is therefore not the recorded run of
1.2.

3 Checks of 1.2 that run 16 did not end
=======================================

The checks of the 1.2 configuration that run 16 left open were run with
``signoff run ... --only`` on the same 1.2 layout (final DEF sha256
23ef5ab3...) in the working tree, each into its own folder, three or four
cores each. Runs with ``--only`` are no sign-off; they show what the
recorded and release runs will judge::

    PASS  ir           2 of 2 items passed     VDD 1.79%, VSS 2.59%
    PASS  clocks       16 of 16 items passed   port skew clk 24.4 ps, hclk 2.3 ps (func SS)
    PASS  sdc          23 of 23 items passed
    PASS  constrained  19 of 19 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  routing      6 of 6 items passed     0 opens, 0 shorts, 0 violations, 2449 s
    PASS  goals        3 of 3 items passed     (with lock, bench and placement)
    PASS  slack        36 of 36 items passed   setup func SS +35.6 ps, shift SS +236.9 ps, hold FF +10.4 ps
    PASS  power        4 of 4 items passed     219.1 mW (estimate)

With the 21 checks that run 16 passed, every check of the 1.2
configuration has now passed on this layout except ``record``, which only a
recorded whole run writes. The worst ``hclk`` port register at
func SS is now the moved payload flop ``spare_x05y00_dff_0`` (50 port
registers against 49), 2.3 ps from the mean, against 2.6 ps on 1.1.
``slack`` and ``power`` were run once more to keep their figures, which
run 16 had passed without keeping: setup at SS is 0.3 ps lower in func
(+35.6 against +35.9 ps) and 6.6 ps lower in shift (+236.9 against +243.5
ps) than on 1.1, hold at FF is +10.4 ps as on 1.1, no endpoint is negative
in any mode or corner (TNS 0), and the workload power is 219.1 mW as on
1.1. Timing, power and IR rest on the abstract SRAM views and are
estimates.

The routing check took 41 minutes alone against 158 minutes inside the
whole command. The tool-run log times of run 17 show why: the command lets
runs on the routed database go side by side only while its estimate of
their memory fits 80% of the machine's, and that estimate grows with the
database, 366 MB here, most of it the 1.13 million tap, fill and decap
cells. After the first 53 minutes only the two constraint audits at SS (71 and
79 minutes) ran, and the IR runs started only when the first audit ended, at 121 minutes, and the routing check's ten tile runs (about
two minutes each) one after the other from 135 minutes on. The cores were mostly idle then, so on this machine the command's own
scheduling, not the cores, appears to set its time; a
database with fewer, wider fill cells would shorten it, which only an
all-layer revision can change.

4 New paths on the sign-off's parasitics
========================================

``flow/eco_paths.tcl`` was run on the SPEF that the partial 1.2 run above
extracted. The worst new path reads +244.9 ps of setup (func SS, the read
term into the ERROR read data) and +32.4 ps of hold (func FF, the bit-6
port path), against +231.5 and +32.5 ps on the stage's own extraction. The
table per net is in ``doc/eco_credit_wait.rst`` once ``make signoff`` writes
it; the committed copy still holds run 16's stage figures.

5 Memory
========

The main command and the partial 1.2 runs side by side peaked at 33.2 GB
of used memory (sampled every 30 seconds). Later, with the test of the new
orchestration and run 17's own checks beside them, used memory reached 43.3
GB for a minute, from two timing sessions of 12.0 and 8.7 GB (the new-path
timing reads the 222 MB SPEF of the whole block); in ``make signoff`` that
timing runs alone, after the second command. A whole 1.2 command peaked at 28.5
GB in run 16, mostly in its first 40 minutes, while the main command stays
near 18 GB in its last hour, so two whole commands side by side would still
need about 46 GB of the machine's 47: they stay in turn.

6 Not checked
=============

- The recorded and the release run of 1.2 (``make signoff`` with
  ``--record`` and then ``--release`` on the release commit) are still to
  be made. 1.2 is not signed off.
- The new orchestration of ``make signoff`` (commit 0a1df76) ran end to end
  only with the two commands stood in by a 20-second placeholder and with
  a revision that does not exist; it has not yet run with the real
  commands.
