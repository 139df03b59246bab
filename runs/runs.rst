.. ============================================================================
.. runs.rst
.. Table of layout runs
.. ============================================================================

Runs
====

Each run that decided something is listed below, with a record of its own in
this folder. Slacks are in ps at the SS corner. DRC is the router's count and
is empty until the design is routed.

=== ========= ============= ======== ========= ====== ======== ==== ============= ===================
Run Commit    Stage reached WNS func TNS func  Hold   Overflow DRC  Area          Record
=== ========= ============= ======== ========= ====== ======== ==== ============= ===================
01  df50ad1   cycle model   n/a      n/a       n/a    n/a      n/a  n/a           01_cycle_model.rst
02  de94d87   detailed pl.  -253.6   -138,042  -6.2   0.095         10,830 um2    02_first_placement.rst
03  10c2d96   detailed pl.  +4.0     0         -7.3   0.095         11,427 um2    03_vt_and_margin.rst
04  c1035d8   full sign-off +46.2    0         +2.4   6 edges  0    14,971 um2    04_first_signoff.rst
05  119cf92   full sign-off +23.6    0         +0.3   13 edges 0    15,139 um2    05_second_signoff.rst
06  2f98f78   GDS, flow     +19.4    0         +4.3   31 edges 0                  05_second_signoff.rst
07  e8bae97   sign-off stop +22.4    0         +10.3  36 edges 0    14,787 um2    07_leaf_order_signoff.rst
08  1d39817   SIGNOFF PASS  +33.1    0         +5.6   36 edges 0    14,787 um2    07_leaf_order_signoff.rst
09  1d39817   class reading +22.4    0         +10.3  36 edges 0    14,787 um2    09_path_classes.rst
10  a327746   SIGNOFF PASS  +31.5    0         +10.1  39 edges 0    14,727 um2    11_release_1_0.rst
11  a8bc149   release PASS  +31.5    0         +10.1  39 edges 0    14,727 um2    11_release_1_0.rst
12  753d1d1   release PASS  +31.5    0         +10.1  39 edges 0    14,727 um2    12_release_1_0_1.rst
13  d00ebaf   SIGNOFF PASS  +35.9    0         +10.4  7 edges  0    14,838 um2    13_release_1_1.rst
14  d00ebaf   ECO, partial  +35.9    0         +10.4  n/a      0    14,838 um2    14_eco_trial.rst
15  fe85766   release PASS  +35.9    0         +10.4  7 edges  0    14,838 um2    13_release_1_1.rst
16  0109769   PASS, partial +35.9    0         +10.4  7 edges  0    14,838 um2    16_release_1_2_record.rst
17  7cac443   PASS, partial +35.9    0         +10.4  7 edges  0    14,838 um2    17_release_1_2_checks.rst
18  b80225f   SIGNOFF PASS  +35.6    0         +10.4  7 edges  0    14,838 um2    18_release_1_2_record.rst
19  1770fb6   release PASS  +35.6    0         +10.4  7 edges  0    14,838 um2    19_release_1_2.rst
20  6ab0fcb   SIGNOFF PASS  +40.0    0         +7.7   8 edges  0    14,832 um2    20_rollin_record.rst
21  1770fb6   rebuilt, sums n/a      n/a       n/a    n/a      n/a  n/a           21_release_1_2_rebuild.rst
22  ca09bdc   ECO, partial  +40.0    0         +7.7   n/a      0    14,832 um2    22_eco_version_bit2.rst
23  6ab0fcb   833 ps read   -48.7    -9,075    n/a    n/a      n/a  14,832 um2    23_speed_833.rst
24  9659bc4   sign-off FAIL +23.5    0         +4.3   6 edges  0    14,861 um2    24_mend_record.rst
25  a0af186   SIGNOFF PASS  +21.5    0         +4.3   6 edges  0    14,874 um2    25_mend_signoff.rst
=== ========= ============= ======== ========= ====== ======== ==== ============= ===================

Area is the synthesized standard-cell area in runs 02 and 03 and the placed
cell area from run 04 on; the macros add 17,157 um2. From run 04 on, WNS and hold
are the worst over both modes at SS and FF, extracted, and overflow is at
global route. Run 07 gives the flow's own extracted figures, since its
sign-off run was stopped at the first failed check. Run 09 builds nothing: it
reads run 08's final database by class of path, with the flow's own timer.
The trials between runs 09 and 10 are in 10_closure_trials.rst. Run 11 is
the release run, on the layout of run 10. Run 12, release 1.0.1, rebuilt
that layout bit for bit and signed it off with longer tool time-outs.
Run 13 is the recorded sign-off of the layout with spare cells, and run 14
a trial metal-only change on it, judged by six checks.
Run 16 rebuilt the 1.1 layout bit for bit and signed it off, and ran the
1.2 change on it; its 1.2 sign-off was stopped after 67 minutes, once
the 21 checks that its record lists had passed.
Run 17 signed off the rebuilt 1.1 layout again in a clone beside the locked
limits (lock passed) and was ended when its 1.2 configuration started; the
1.2 checks that run 16 left open were run on their own on the same layout.
Run 18 is the recorded run of both configurations; its figures are those of
the 1.2 configuration (1.1: +35.9 ps setup, the rest equal).
Run 19 is the release run of both configurations on the release commit of
1.2; its figures, those of the 1.2 configuration, equal run 18's.
Run 20 is the recorded sign-off of the 2.0 design, which takes the 1.2
change into the RTL; ``make signoff`` now signs off that design alone.
Run 21 rebuilt release 1.2 from its commit by that commit's own Makefile,
with its final DEF, GDS and views equal to the recorded ones, and signed
nothing off again.
Run 22 is a trial metal-only change on the rolled-in layout, held to five
masks and judged by six checks.
Run 23 builds nothing: it reads run 20's final database with the core clock
at 833 ps on the router's timer, which read +27.3 ps at 909 ps where
sign-off read +40.0 ps.
Run 24 is the recorded sign-off of the two interface mends, built anew from
synthesis. It failed the register clock-pin slew at TT on one leaf and two
seeded faults whose patches no longer applied. Run 25 is the recorded
sign-off of the same design with those leaves split by the ECO stage and the
two patches rebased.
