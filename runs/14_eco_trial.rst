.. ============================================================================
.. 14_eco_trial.rst
.. Trial of the metal-only ECO stage
.. ============================================================================

Run 14: a metal-only change on the release 1.1 layout
======================================================

1 Change
========

The trial change ``eco/version_bit1.eco`` clears bit 1 of the ID register's
version field, 0x02 to 0x00, by a tie swap alone: the one reader pin of bit
1's TIEHI net (``_076273_/B2``) moves to the output of bit 0's TIELO. Bit 0
is 0 before and after, and its tie lies 2.3 um from the reader, against 17 um
to the nearest spare island's TIELO. The RTL that goes with it is
``eco/version_bit1.patch`` (``ID_VERSION`` 8'h02 to 8'h00). It was applied
to a copy of the sources and synthesized there, and it is not merged.

The base was the final database of the release 1.1 layout, built from a clean
clone of commit 4ac079c (final DEF sha256 10e26635e4f331a9, which the change
file names and the stage checks). It was given to the stage as a copy
(``ECO_BASE_DIR``), because the release tag did not exist yet, so the stage's
rebuild of a missing base from the tag's commit did not run here.

2 Stage
=======

``make eco-metal ECO=version_bit1`` with the base copy took 4 minutes 13
seconds (synthesis of the changed copy 1 minute, the edit, routing and
finishing 1 minute, the GDS 2.5 minutes). Its log and checks::

    eco_metal: tie_swap moved 1 reader pins (_076273_/B2) from _028888_ (TIEHI) to _028886_ (TIELO)
    eco_metal: 1 edits, 0 nets created, 2 nets routed again: _028888_ _028886_
    eco_metal: 0 violations after detailed routing
    eco_metal: cells added 0, removed 0, moved 0, resized 0

The DEF differs from the base's in those two nets alone. The flow's timing
of the changed block equals the base's in every scene (func SS setup
+26.6 ps, func FF hold +11.6 ps).

The stage was seen to refuse an unknown instance, pin and net, an input left
open, a net with two drivers, a tie swap between ties of one value, a moved
cell, an injected router violation and a base DEF of another checksum.

3 Sign-off
==========

``signoff run signoff/becrux_psc_eco.toml --only frozen,equiv,routing,drc,lvs,slack
--out build/eco/so_trial`` took 48 minutes and ended::

    PASS  equiv        6 of 6 items passed, 135 s
      registers: 21256 of 21256 registers' next states proved equal to the synthesised netlist
    PASS  frozen       9 of 9 items passed, 275 s
      base_layers: 0 changes; pins: 0 changes; outline: 0 changes; V7, M8, V8, M9, V9, Pad: 0 changes
    PASS  lvs          7 of 7 items passed, 522 s
      opens: 0 of 93958 nets open; shorts: 0 shorts
    PASS  slack        36 of 36 items passed, 1155 s
      setup/func/SS 0.035894 ns; hold/func/FF 0.010407 ns
    PASS  routing      6 of 6 items passed, 2221 s
    PASS  drc          3 of 3 items passed, 2892 s
    figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=2
    SIGNOFF PARTIAL becrux_psc_eco-version_bit1 (not signed off): 6 passed

A second run with ``--only structure,rtl`` passed both (the unloaded TIEHI of
bit 1 is not reported, and the final netlist matches the changed RTL). The
base's sign-off slack on the same layout was also +35.9 ps setup and
+10.4 ps hold (run 13).

The following table compares the block before and after the change.

==================================  ==============  ==============
Figure                              Base (1.1)      After the ECO
==================================  ==============  ==============
Cells added, removed, moved         0, 0, 0         0, 0, 0
Nets routed again                   none            2
Setup WNS, func, SS (sign-off)      +35.9 ps        +35.9 ps
Hold WNS, FF (sign-off)             +10.4 ps        +10.4 ps
Router violations                   0               0
==================================  ==============  ==============

4 Not checked
=============

- M1 could not be frozen: a pin that leaves its net loses its M1 via, so
  the configuration holds the layers from V7 up and the base layers.
- The DRC deck ran on 152 of 756 windows, as the command chooses; one of
  them covers the changed wires.
- The stage's rebuild of a base from the release tag ran only as far as
  extracting the sources (with the build replaced), not through a full
  layout.
- The GDS of two runs of the stage differs in its header date; the DEF and
  netlist were byte-equal.
