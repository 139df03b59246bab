.. ============================================================================
.. flow.rst
.. Make targets, build folder and repository layout
.. ============================================================================

==============================
Becrux-PSC flow
==============================

1 Flow
======

The block is built by ``make`` from the RTL to the final GDS, hand-off views
and sign-off. Each layout stage is one script in ``flow/``, and a stage is
built again when the content of its inputs changes. The tools that run each
step are given in ``tools/README.rst``. The test command, ``make ci``, is
described in the README.

2 Make targets
==============

The targets are listed below.

============================================ =====================================================================
Target                                       What it does
============================================ =====================================================================
``make signoff``                             Every stage from synthesis to GDS of the head's design, its hand-off
                                             views, the sign-off command on ``signoff/becrux_psc.toml`` and then
                                             the project's own checks. The ``rebuilt`` check holds the views
                                             equal to ``views/2.0``. Everything is written under ``build/``,
                                             the generated notes under ``build/notes/`` and ``build/signoff/``.
                                             ``SIGNOFF_FLAGS=--record`` writes the run's figures for
                                             ``runs/signoff.csv``, ``SIGNOFF_FLAGS=--release`` applies the
                                             release bars (the two cannot be combined), and ``RUN_LABEL`` names
                                             the run in the generated notes
``make notes-commit``                        Brings the notes of the last ``make signoff`` into the tree:
                                             ``doc/bank_note.rst``, ``doc/integration.rst``,
                                             ``doc/spare_cells.rst``, ``doc/layout.png``, ``doc/spares.png``
                                             and, after a ``--record`` run, ``runs/signoff.csv``. A release
                                             runs it and commits the result
``make release-rebuild REBUILD=NAME``        Rebuilds a release of ``doc/releases.csv`` from its own commit in
                                             ``build/releases/NAME`` and compares its final DEF and GDS sums
                                             with the table, and its views with ``views/NAME`` where the tree
                                             keeps them, without a new sign-off (``doc/releases.rst``,
                                             section 4)
``make gds``                                 Synthesis to the final GDS in ``build/layout``
``make layout``                              ``make gds``, the layout picture and the hand-off views
``make place``                               Synthesis to detailed placement
``make eco``                                 Split of register clock leaves over 58 ps at SS, then hold repair,
                                             on the extracted routed block
``make views``                               Abstract LEF, Liberty models at SS and FF, SDC of each mode, port
                                             stub, netlist, SPEF and GDS in ``build/views``, with their checks.
                                             Each view but the netlist, SPEF and GDS opens with a comment that
                                             names the release, set by ``RELEASE`` in ``scripts/views.mk``
``make views-commit``                        ``make views``, then a copy of the LEF, both Liberty models, both
                                             SDC files and the port stub into ``views/2.0``
``make eco-metal ECO=NAME``                  The metal-only change ``eco/NAME.eco`` on the head's routed block,
                                             into ``build/eco/NAME/`` (``doc/eco.rst``)
``make ECO=NAME eco-views``,                 The views of the release that the change makes (committed in
``eco-views-commit``, ``eco-record``,        ``views/RELEASE``), its record, its picture and its patched
``eco-picture``, ``eco-sources``             sources alone
``make eco-configs``, ``eco-config-check``,  The sign-off configurations of the changes, their check, and the
``eco-refusals``                             stage's refusal of two bad clock-pin edits and of a route outside
                                             the change file's layers
``make ir``, ``make ir-routed``              Static IR drop of the floorplan grid and of the routed grid
``make ir-sources``, ``make ir-compare``     Feed points against the planned bumps, routed-grid drop against
                                             sign-off's
``make vt-mix``, ``make utilization``,       Vt mix, utilization, scan shift through every chain, four-state
``make scan-shift``, ``make reset-x``        reset
``make bank-note``, ``make spare-note``      Latency and slack of each bank, count and reach of the spare cells
``make check-floorplan``                     Floorplan and scan targets, with the CREDIT_WAIT flag and the
                                             bridge payload's bit 6 named on the chains
``make picture``, ``make equiv``             Layout and spare pictures (``build/notes``), equivalence of the
                                             placed netlist with the RTL
``make speed-reading``                       Setup of the final database at SS with the core clock at
                                             ``PERIOD_PS`` (833) and every other constraint unchanged, by path
                                             class, with an SLVT what-if (``build/speed``)
``make integration-notes``                   The tables of the integration notes that come from the final
                                             database (``RUN_LABEL`` names the run)
``make bench``                               Every testbench run
``make snapshot-pace``                       The aligned run at scatter latencies 9 to 48, with its snapshot pace
``make model``                               Model tests and the Murphi models, outside CI (needs the Debian
                                             package rumur)
``make ci``                                  The test command
============================================ =====================================================================

The seeded faults of the CREDIT_WAIT logic are entries of the ``faults``
check of ``signoff/becrux_psc.toml``, so they run in the sign-off command
and have no target of their own.

3 Build folder
==============

Build products go to ``build/``, which is best made a link to a folder
under ``/var/cache``. ``make signoff`` and ``make release-rebuild`` leave the
files under version control as they were. A ``--record`` run's new
``runs/signoff.csv``, which the sign-off command writes in the tree, is
moved to ``build/notes`` and the committed copy put back.

4 Repository layout
===================

The folders of the repository are listed below.

=============================== ============================================================
Folder                          Contents
=============================== ============================================================
``rtl/``                        SystemVerilog RTL, one module per file
``tb/``                         Self-checking testbench and its SRAM models
``tests/``                      Generated vectors (``tests/cases/``) and the 12-bank unit test
``model/``                      Python reference and cycle models, Murphi models
``constraints/``                Functional and shift-mode SDC
``flow/``                       One script a layout stage
``scripts/``                    Floorplan check, layout picture, notes, ECO and CI steps
``signoff/``                    Sign-off configuration and the locked limits
``eco/``                        Metal-only change files, none at the head
``eco/archive/``                Changes of earlier layouts, kept as records (``doc/eco.rst``)
``runs/``                       Run table and records
``doc/``                        Specification, interface, review, integration notes, releases,
                                ECO guide and this flow
``views/1.1``, ``views/1.2``    Hand-off views of releases 1.1 and 1.2, kept as records
``views/2.0``                   Hand-off views of the head's design, held by ``rebuilt``
``tools/``                      Everything that names a tool
=============================== ============================================================
