.. ============================================================================
.. eco.rst
.. Metal-only changes to the routed block
.. ============================================================================

===================================
Becrux-PSC metal-only ECO
===================================

1 Design
========

A late functional fix can go into the routed block in metal and vias alone.
It draws on the tie cells of the version field (one TIEHIx1 or TIELOx1 a
bit) and on the spare-cell islands of ``flow/spares.tcl``, whose inputs are
tied low and whose outputs are open (``doc/spares.png``). The islands, their
cells and their reach are described in the block specification, section
8.4, and the version field in section 8.5.

``make eco-metal ECO=NAME`` reads the change file ``eco/NAME.eco`` and
applies its edits to the head's own routed block, ``build/layout``, with
``flow/eco_metal.tcl``. The changed block is written to
``build/eco/NAME/layout/``: database, DEF, netlist, SPEF, GDS, the final
checks, the timing of both modes at SS and FF with the base's timing beside
it (``base_timing.rpt``) and, for a moved clock pin, ``clock_pins.rpt``.

2 Stage
=======

No cell is added, removed, moved or resized. The changed nets alone lose
their wires and are routed again incrementally, and the router is confined
to the mask layers that the change file's ``layers`` statement lists, in
global route by the layer range and in detailed route by a per-net rule of
the router (``tools/net_layers.tcl``). It may move a few neighbouring wires
on those layers. Both modes' constraints
are read again after the edits.

The stage fails on any of the following:

- an unknown instance, pin or net
- an input left open, or a net with several drivers or none
- a clock-pin edit of a cell that is not a spare flop, or onto a net that is
  not a clock net (``make eco-refusals`` shows both)
- a router violation, or a slew or capacitance violation
- any cell that changed
- any shape that changed on a layer outside the ``layers`` statement

The change's patch (RTL, testbench and model) is applied to a copy of the
committed tree under ``build/eco/NAME/``, which is synthesized there by its
own script. Files that are not committed do not reach the copy.
``scripts/eco_match.py`` finds the nets of the routed base that a change can
reuse. It simulates the base's netlist and the synthesized netlist of the
patched RTL from the same register values and pairs their nets by value.

Each change has its own sign-off configuration,
``signoff/becrux_psc_eco_NAME.toml``, which ``scripts/eco_config.py`` writes
from ``signoff/becrux_psc.toml`` and the change's overlay ``eco/NAME.toml``
(``make eco-configs``). ``make eco-config-check`` fails on a committed file
that differs. Its ``[frozen]`` table holds the cells, fill, pins and outline
of the base, and every metal and via layer that the ``layers`` statement
leaves out.

A change that makes a release also builds that release's views (``make
ECO=NAME eco-views``, committed in ``views/RELEASE`` by
``eco-views-commit``), its record (``eco-record``) and its picture
(``eco-picture``). The record lists the spare cells, nets, new paths, moved
clock pins and the shapes added and removed on each layer. The new paths are
timed one mode and corner a session on the parasitics that the change's
sign-off extracted, so the record is made after that sign-off.

3 Change file
=============

A change file holds one statement a line, and ``#`` starts a comment. The
statements are listed below.

====================================== ==============================================================
Statement                              Meaning
====================================== ==============================================================
``base head``                          The base layout, the head's own routed block
``release RELEASE``                    The release that the change makes, where it makes one
``patch FILE``                         The RTL, testbench and model patch of the change, applied
                                       with ``patch -p1``
``layers LAYER ...``                   The mask layers, metal and via as the DEF names them, that
                                       the change may alter
``net NAME``                           A new signal net
``disconnect INSTANCE PIN``            The pin leaves its net
``connect INSTANCE PIN NET``           A free pin joins the net
``tie_swap FROM TO``                   Every reader on the net of tie cell FROM moves to the output
                                       of tie cell TO, of the other value, which gets a new net if
                                       it has none
``clock_pin INSTANCE PIN NET``         A spare flop's clock pin moves onto the clock net NET
====================================== ==============================================================

The edits are made in the order given. Names are those of the database, and
a bracket may be written without its backslash. The trial change
``eco/archive/version_bit2.eco`` clears bit 2 of the version field (0x04 to
0x00) by a tie swap.

4 Masks
=======

Every layer on which the change adds or removes a shape is a mask of the
revision, and the change record and ``masks.rpt`` count them. A via counts
on its cut layer and on the two metals that its pads lie on. The ``layers``
statement bounds that count before the change is routed. Release 1.2 changed
13 masks, M1 to M7 and V1 to V6 ("Metal-only change credit_wait",
``doc/eco_credit_wait.rst``, whose table of run 19 lists 12, since the
record of that release did not count the M1 pads of the new V1 vias). The
trial ``eco/archive/version_bit2.eco`` is held to five, M1, V1, M2, V2 and
M3, because the reader and the new tie lie in different rows and M2 runs
only horizontally.

5 Changes kept as records
=========================

The head's layout uses no metal-only change, so ``eco/`` holds no change
file and ``make eco-config-check`` has nothing to check. The changes that
earlier layouts used are kept in ``eco/archive/``, outside the build and
CI. Each runs at the commit given below, where its files stand in ``eco/``
and its configuration in ``signoff/``.

============================ =========== ==========================================
Change                       Commit      Use
============================ =========== ==========================================
``credit_wait`` and its      1770fb6     Release 1.2 on the layout of 1.1, with the
faults                                   ten seeded faults of its patch
``version_bit1``             1770fb6     Trial on the layout of 1.1 (run 14)
``version_bit2``             f86b4eb     Trial on the layout of run 20 (run 22)
============================ =========== ==========================================

The refusal cases of ``make eco-refusals`` take the patch of
``version_bit2`` from ``tests/cases/eco/``.
