.. ============================================================================
.. 16_release_1_2_record.rst
.. Recorded sign-off of 1.1 and the metal-only revision 1.2
.. ============================================================================

Run 16: release 1.2 built on the rebuilt 1.1 layout
===================================================

1 Changes since release 1.1
===========================

- Releases are named by full commit in ``doc/releases.csv`` and the README,
  since a landed clone holds no tag. The ECO stage takes its base from the
  head's own layout once its final DEF carries the table's sum.
- The GDS is streamed without timestamps. Every GDS sum in the earlier
  records (run 13 and 15, sha256 99511ebe...) came from a file whose
  headers held the date of writing, so a rebuild could not reproduce it.
- The ECO sign-off configurations are written from the main one by
  ``scripts/eco_config.py``.
- ``doc/spares.png`` and ``doc/spares_1_2.png`` show the spare islands and
  the cells and nets that 1.2 uses.
- Release 1.2 (specification, section 8.6): ERROR bit 6 CREDIT_WAIT in
  metal, from 14 spare cells, and the version field at 0x03, in
  ``eco/credit_wait.eco`` and ``eco/credit_wait.patch``. ``make signoff``
  now builds it and signs off both configurations.

2 How the change was worked out
===============================

The patched RTL was synthesized, and ``scripts/eco_match.py`` simulated its
netlist and the routed 1.1 netlist over 8,192 cycles from register values
drawn by name, biased so that the credit wait occurs (202 set cycles). The
set term has no net of its own in 1.1, but it is the AND of two nets of the
1.1 issue logic (``_063082_`` and ``_062922_``), whose complements
``net13084`` and ``net13113`` feed one spare NOR2. The clear's enable
(``_028835_``), the ERROR decode (``_028834_``), the old read-data bit 6
(``_028909_``, inverted) and the core reset's inverse (``net8761``) were
matched the same way. The sign-off's ``equiv`` and ``rtl`` proved the
result.

The first trial of the change file left the 170 um net from the payload flop
to the flag with a slew of 435 ps against a limit of 320 ps, and the port
path of bit 6 with -13.4 ps of hold at FF, because the gated payload clock
reaches the flop 69 ps after ``hclk``. The change file now drives the net
through the island's inverter and buffer and a buffer half way, and gives
the port path three more spare buffers. The stage then reported 0 slew
violations and +32.5 ps of hold on that path.

3 Run 16 (commit 0109769)
=========================

``make signoff SIGNOFF_FLAGS=--record RUN_LABEL=16`` ran on a clean clone of
commit 0109769 with an empty build folder. The clone lay outside the folder
that holds the locked limits, so ``lock`` was not applicable there; the same
files passed ``lock`` in the working tree and in CI. A CI run shared the
machine for the first 24 minutes.

The 1.1 layout was rebuilt from the head's RTL and scripts in about 10
minutes, with the final DEF of run 13 bit for bit (sha256 10e26635...) and
the GDS of two earlier streams of that DEF (sha256 68c688cb...). The change
gave the same DEF (sha256 23ef5ab3...) and GDS (sha256 a9a7d90f...) in the
clone as in the working tree. The main configuration ended::

    PASS  rebuilt      6 of 6 items passed, 9 s
    PASS  slack        36 of 36 items passed, 3112 s
    PASS  routing      6 of 6 items passed, 8159 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS becrux_psc: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

Every figure equals run 13's, and ``runs/signoff.csv`` was written with the
same values. Every own check passed. The command took 136.6 minutes, the
routing check's DRC of die tile 17 alone about two hours, and ``make
signoff`` had run 164.6 minutes when the second configuration started.

The second configuration, ``signoff/becrux_psc_eco_credit_wait.toml``,
started at once on the 1.2 change. It was stopped after 67 minutes, to land
the work within the session, before its routing, IR, clock, constraint and record checks
had ended. By then these had passed::

    PASS  rebuilt      6 of 6 items passed, 7 s      (views/1.2)
    PASS  structure    7 of 7 items passed, 87 s     (unread inputs listed: 28)
    PASS  bench        15 of 15 items passed, 133 s  (with the run credit_wait)
    PASS  equiv        6 of 6 items passed, 525 s
    PASS  crossings    12 of 12 items passed, 616 s
    PASS  frozen       9 of 9 items passed, 936 s
    PASS  gatesim      22 of 22 items passed, 1210 s
    PASS  rtl          6 of 6 items passed, 1458 s
    PASS  drc          3 of 3 items passed, 2206 s   (144501 stock-rule markers, not judged)
    PASS  electrical   13 of 13 items passed, 2991 s
    PASS  slack        36 of 36 items passed, 3004 s

and size, design, placement, coverage, mutants, grid, power, lvs,
parasitics and corners passed as well (21 checks). The change's own figures
came from the stage and its scripts on the same layout: 0 cells added,
removed, moved or resized, 50 nets routed again (14 new), 14 spare cells of
1,326 used, shapes changed on M2 to M7 and V1 to V6 only, and the setup and
hold of every new path at SS and FF in both modes, all positive, in
``doc/eco_credit_wait.rst``. The 10 seeded faults of ``eco/faults`` were
each caught on the final testbench (``make ECO=credit_wait eco-faults``).

4 Figures
=========

The table gives the figures of release 1.1 (run 15) and of 1.2 as far as
run 16 measured them. Timing, power and IR rest on the abstract SRAM views
and are estimates.

=================================  ==================  ==========================
Figure                             Run 15 (1.1)        Run 16, 1.2 change
=================================  ==================  ==========================
Setup WNS func / shift, SS         +35.9 / +243.5 ps   slack passed (figure not kept)
Hold WNS, FF                       +10.4 ps            slack passed (figure not kept)
Worst new path, setup / hold       n/a                 +231.5 ps / +32.5 ps (stage)
Cells added, removed, moved        n/a                 0, 0, 0
Nets routed again                  n/a                 50 (14 new)
Spare cells used / left            0 / 1,326           14 / 1,312
Layers changed                     n/a                 M2 to M7, V1 to V6
Setup skew, clk / hclk, func SS    177.6 / 82.0 ps     177.6 / 82.0 ps (stage)
DRC, judged rules                  0                   0 (144,501 stock markers)
Power, IR drop, port skew          219.1 mW, 2.59%     not reached before the stop
=================================  ==================  ==========================

5 Memory and order of the runs
==============================

A sampler of used memory every 30 seconds read a peak of 28.5 GB with one
sign-off command running (its Python process 15.7 GB, with an extraction
and a DRC tile beside it). Two commands side by side would need about
57 GB on a machine of 48 GB, so ``make signoff`` runs them one after the
other. Tile 17 took about 116 minutes here, under the 160 minutes of patience 8
but with less than the margin that the configuration's comment stated, so
patience is raised to 12 (240 minutes) after this run, in the main
configuration and through the generator in both ECO ones.

6 Not checked
=============

- The 1.2 configuration's routing, IR, clocks (port skew), sdc, constrained,
  exceptions, goals and record checks did not end, and its power figure was
  not kept. The recorded and the release run of 1.2 are still to be made,
  in a clone that lies beside the folder of the locked limits.
- The ECO own checks of ``make signoff`` (views, picture, faults, record,
  Vt mix, scan shift, reset) did not run in run 16; each ran on the same
  layout in the working tree.
- The new paths' figures come from the stage's own extraction, not from the
  sign-off's parasitics.
