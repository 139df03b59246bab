.. ============================================================================
.. releases.rst
.. Becrux-PSC releases, their views and rebuilds
.. ============================================================================

===========================
Becrux-PSC releases
===========================

1 Releases
==========

Becrux-PSC is released as a layout of one flat ASAP7 block. A release is
named by its full commit in ``doc/releases.csv``, which ``make
release-rebuild`` reads, and the repository holds no tags. An all-layer
release is built from the RTL and scripts of its commit. A metal-only
release is a change in metal and vias on the routed block of its base. The
version field of the ID register (block specification, section 8.5)
numbers the layout revisions.

The releases are listed below as the table gives them.

======= ======================================== ============ ==== ======= ============
Release Commit                                   Kind         Base Version Sign-off run
======= ======================================== ============ ==== ======= ============
1.0     a8bc149bb0fba4586da00da4d29a1543dcf29d7a all-layer    \-   0x01    11
1.0.1   753d1d166e78ace1d2de94459038804992e7d4f4 same layout  1.0  0x01    12
1.1     fe857662a4786fae4217bc3970643001ea9c08ab all-layer    1.0  0x02    15
1.2     1770fb6e1bc29d219c003cb5389bb0c40f788780 metal-only   1.1  0x03    19
======= ======================================== ============ ==== ======= ============

The sha256 sums of each release's final DEF and GDS are listed below. A dash
marks a sum that the table does not hold.

======= ================================================================ ================================================================
Release Final DEF sha256                                                 Final GDS sha256
======= ================================================================ ================================================================
1.0     569d359763531480                                                 \-
1.0.1   569d359763531480                                                 \-
1.1     10e26635e4f331a9d1e1d1313929ada971ef718ff530df724206a6cd2bf017eb \-
1.2     23ef5ab3f21dce650f052aa487a080be13d4203b9c5027936c704d102093aecf a9a7d90f310aae8e1cd2ace430f4720ec930b28f0e0f81104f8012087510516c
======= ================================================================ ================================================================

The DEF sums of 1.0 and 1.0.1 were recorded to 16 digits only. Releases
1.0 to 1.1 have no GDS sum, because the GDS writer of their commits stamped
the date of writing into the file. The DEF sum of 1.2 is that of the
change's second build in run 19, made after its sign-off, and equals that
of runs 16 to 18. Its GDS sum is that of the GDS that the sign-off read.

The head carries the 2.0 design, which is not yet released and has no row
in the table. Its recorded sign-off is run 25
(``runs/25_mend_signoff.rst``) on commit a0af186.

2 History
=========

2.1 Release 1.0
---------------

Release 1.0 is commit a8bc149, signed off in run 11
(``runs/11_release_1_0.rst``) with ``make signoff SIGNOFF_FLAGS=--release``
on a clean checkout. Its inputs were those of run 10, so no stage was built
again and the layout is that of run 10 (commit a327746).

2.2 Release 1.0.1
-----------------

Release 1.0.1 is commit 753d1d1, the design of 1.0 with a sign-off
configuration that gives each tool run 160 minutes (patience 8). ``make
signoff SIGNOFF_FLAGS=--release`` on a clean clone (run 12,
``runs/12_release_1_0_1.rst``) ended ``SIGNOFF PASS becrux_psc: 29
passed`` on a layout bit for bit that of run 11.

2.3 Release 1.1
---------------

Release 1.1 is commit fe85766, an all-layer revision of 1.0 with the same
function in the same frozen outline. It adds 78 islands of spare cells
(1,326 cells, 1.44% of the placed cells), drives each bit of the version
field (0x02) from a tie cell of its own, and brings the metal-only ECO
stage and the integrator's views. ``make signoff SIGNOFF_FLAGS=--release
RUN_LABEL=15`` on a clean clone (run 15) ended ``SIGNOFF PASS becrux_psc:
30 passed``, with ``rebuilt`` and ``record`` among the checks, and every
own check passed. Run 13, ``make signoff SIGNOFF_FLAGS=--record`` on a
clean clone of d00ebaf (the same layout), wrote ``runs/signoff.csv`` and
ended ``SIGNOFF PASS becrux_psc: 29 passed``. Both runs and the cost of the
spares against run 11 are in ``runs/13_release_1_1.rst``, and the first
trial metal-only change is in ``runs/14_eco_trial.rst``.

2.4 Release 1.2
---------------

Release 1.2 is commit 1770fb6, a metal-only revision of 1.1. It adds the
flag CREDIT_WAIT (ERROR bit 6, interface specification, section 4.3) from
14 spare cells and reads 0x03 in the version field. At its commit, ``make
signoff`` built the 1.1 layout from the RTL and scripts of that commit,
applied the change file ``eco/credit_wait.eco`` and its patch to it, and
signed off both, the change against its own configuration
``signoff/becrux_psc_eco_credit_wait.toml``. Run 19
(``runs/19_release_1_2.rst``), ``make signoff SIGNOFF_FLAGS=--release
RUN_LABEL=19`` on a clean clone of 1770fb6 with an empty build folder,
rebuilt the 1.1 layout bit for bit (final DEF and GDS) and ended
``SIGNOFF PASS becrux_psc: 30 passed`` and ``SIGNOFF PASS
becrux_psc_eco-credit_wait: 31 passed``. Every own check of both passed.

The 1.2 figures of run 19 are listed below. Timing, power and IR drop rest
on the abstract SRAM models and are estimates.

=============================== ===============================================
Item                            Run 19, release 1.2
=============================== ===============================================
Setup slack at SS               +35.6 ps (func), +236.9 ps (shift), TNS 0
Hold slack at FF                +10.4 ps
New paths, worst                +244.9 ps setup, +32.4 ps hold
Spare cells                     14 used, 1,312 left
Cells added, removed, moved     0 (none resized)
Power                           219.1 mW
Static IR drop                  2.59% (VSS), 1.79% (VDD)
Masks                           12 (M2 to M7, V1 to V6)
=============================== ===============================================

Run 18 (``runs/18_release_1_2_record.rst``), ``make signoff
SIGNOFF_FLAGS=--record`` on b80225f, wrote the 1.2 rows of
``runs/signoff.csv`` with the same figures. Runs 16
(``runs/16_release_1_2_record.rst``) and 17
(``runs/17_release_1_2_checks.rst``) ran the 1.2 checks in parts. The
change file, patch and sign-off configuration of 1.2 are those of commit
1770fb6, kept in ``eco/archive/``. The head keeps the change record, "Metal-only change credit_wait"
(``doc/eco_credit_wait.rst``).

3 Views
=======

The integrator's views of a release are committed in ``views/RELEASE``. The
views of a released layout are records of that release, and no sign-off
check of the head holds them. ``make release-rebuild`` holds them to a
rebuild from the release's commit. The head's own views are held equal to a
rebuild by the ``rebuilt`` check of ``signoff/becrux_psc.toml``. The folders
are listed below.

============= ============ ============================================ ========================
Folder        Layout       Made by                                      Held by
============= ============ ============================================ ========================
``views/1.1`` Release 1.1  ``make views-commit`` at fe85766             ``make release-rebuild
                                                                        REBUILD=1.1`` (not run)
``views/1.2`` Release 1.2  ``make ECO=credit_wait eco-views-commit`` at ``make release-rebuild
                           1770fb6                                      REBUILD=1.2`` (run 21)
``views/2.0`` 2.0 design   ``make views-commit`` at the head            ``rebuilt``, main
                                                                        configuration
============= ============ ============================================ ========================

The repository holds no views of releases 1.0 and 1.0.1.

4 Rebuilding a release
======================

A release is rebuilt from its own commit by the following command, here
for release 1.2::

    make release-rebuild REBUILD=1.2

The target clones the release's commit from this repository into
``build/releases/1.2`` and runs that commit's own Makefile there, ``make
gds`` for an all-layer release and ``make eco-metal ECO=NAME`` for a
metal-only one. It then compares the sha256 sums of the final DEF and GDS
with ``doc/releases.csv``. A sum recorded to 16 digits must start the
rebuilt one. Where the tree keeps ``views/RELEASE``, the commit's own make
also builds the views (``views-files``, or ``eco-views-files`` for a
metal-only release), and each must equal the kept file byte for byte. The
target does not sign off again, so the verdicts of runs 12, 15 and 19 stand.

Run 21 (``runs/21_release_1_2_rebuild.rst``) rebuilt release 1.2 in 20.0
minutes with its DEF and GDS sums and all six views of ``views/1.2``
equal. A release without a GDS sum (1.0 to 1.1) can be confirmed by its
DEF alone, and the target reports its GDS as not comparable and fails.

5 Run times
===========

The time of each sign-off command, once the layout was built, and of the
whole ``make signoff`` in runs 11 to 25 is listed below in minutes. The main
command signed off the all-layer layout. In runs 16 to 19, ``make signoff``
also signed off the 1.2 change, in a second command after the first. From
run 20 on it signs off the head's own design alone.

=== ======= ============= ============= ============= ===========
Run Commit  Main command  1.2 command   make signoff  Memory peak
=== ======= ============= ============= ============= ===========
11  a8bc149 60            \-            \-            \-
12  753d1d1 94.8          \-            95.8 [1]_     \-
13  d00ebaf 82.4          \-            85.6 [1]_     \-
16  0109769 136.6         stopped       \-            28.5 GB
17  7cac443 158.3         partial       \-            33.2 GB [2]_
18  b80225f 165.8         167.0         361.4         28.6 GB
19  1770fb6 153.9         151.2         332.5         27.6 GB
20  6ab0fcb 172.2         \-            196.3         30.6 GB
24  9659bc4 89.9          \-            103.5         28.5 GB
25  a0af186 78.0          \-            92.6          26.6 GB
=== ======= ============= ============= ============= ===========

.. [1] After the layout was built.
.. [2] With the partial 1.2 runs beside the main command.

Runs 12, 13, 16 and 17 shared the machine with other runs for part of the
time. The routing check is the longest check, 136 to 166 minutes inside a
whole run (runs 16 to 18) against 41 minutes alone (run 17). The log times
of run 17 show that its tool runs on the routed database waited for one
another under the command's own memory estimate, which grows with the 1.13
million tap, fill and decap cells of the database
(``runs/17_release_1_2_checks.rst``). From an empty build folder, synthesis,
layout and views add 15 to 25 minutes before the first command. Each
command's own process held 11 to 15 GB, so two side by side would have come
near the machine's 47 GB, and the two ran in turn. Times vary between
machines of this kind. The times of each check are in
``runs/18_check_times.rst``, ``runs/19_check_times.rst`` and their ``_eco``
companions, ``runs/20_check_times.rst`` and ``runs/25_check_times.rst``.
Run 20 shared the machine with run 21 and a CI run during its layout stages
and first checks, and run 24 with a CI run for its first 11 minutes. Runs 24
and 25 ran on a new machine of the same kind, whose memory peak is that of
the whole machine.
