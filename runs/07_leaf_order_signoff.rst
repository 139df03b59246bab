.. ============================================================================
.. 07_leaf_order_signoff.rst
.. Leaf-ordered scan, hold ECO and the passing sign-off
.. ============================================================================

Runs 07 and 08: leaf-ordered scan chains and the first passing sign-off
=======================================================================

1 Changes
=========

Run 05 read hold at FF at +0.3 ps, and the layout after it (commit 2f98f78)
held 13,276 hold buffers. About 7,400 of the pins that these buffers drove were SI pins of
scan hops between two clock leaves, which see the skew between the leaves.
Three changes followed.

- The clock-tree stage cuts the ``clk`` chains anew once the tree is built
  (``flow/scan_order.tcl``). Flops are grouped by the net on their clock pin,
  the leaves are ordered along a serpentine through the core, and the 31
  chains keep 683 or 684 flops each. Hops between leaves fell from 11,806 to
  884 of 21,166.
- The route stage repairs hold with a 15 ps margin instead of 5, and a new
  ECO stage (``flow/eco.tcl``) extracts the routed block, repairs every path
  under 10 ps and routes again only the nets that it touched. Extraction had
  taken up to 13 ps from the routing estimate on input paths with a long wire
  behind the port buffer, and the sign-off timer read hold about 4 ps below
  the flow in run 05.
- The sign-off configuration's feed points are regenerated from the frozen
  floorplan. The list in run 05 dated from the earlier outline and fed VSS at
  144 points, where the planned bumps give 189. The new routed-grid IR check
  found the difference (own VSS drop 1.89% against sign-off's 2.94%), and
  ``make ir-sources`` now holds the two lists equal in CI.

The table compares the flow's own figures before and after the chain order
and the ECO. Timing is extracted, worst over both modes.

============================== ================ ==================
Figure                         Commit 2f98f78   Commit 1d39817
============================== ================ ==================
Hold buffers in the final DB   13,276           7,558
Standard cells placed          97,704           92,063
Func setup, SS                 +19.4 ps         +22.4 ps
Hold, FF                       +4.3 ps          +10.3 ps
Shift setup, SS                +277.5 ps        +275.8 ps
Global route over capacity     29 edges         36 edges
Router violations              0                0
============================== ================ ==================

A trial of the chain order alone, at the old hold margins and four threads
(not kept), left 5,448 hold buffers, so the larger margins account for
about 2,100 of those in the table. The chains now run longer between flops
of one leaf that lie apart. Sign-off's routed wire length grew from 1.243 m
in run 05 to 1.286 m in run 08, and global routing ends with 36 gcell edges
over the adjusted capacity, each with free tracks. Detailed routing leaves
no violation.

2 Run 07 (commit e8bae97)
=========================

A clean checkout was built and signed off with ``make signoff``. The run was
stopped after the electrical check failed, since every later check would
have been judged again on a new layout::

    FAIL  electrical   12 of 13 items passed, 1122 s
      fail slew/shift/SS: 40 pins over; worst hold21990/Y 0.3542 ns (at most 0.32),
      hold22000/Y 0.3463 ns (at most 0.32)

The ECO had put its weakest delay cell (HB1xp67) in front of output ports
such as ``gather_data[136]``, where it drives the 10 fF load of the shift
mode. The ECO now runs ``repair_design`` after the hold buffers (41 cells
resized, timing unchanged), and the final stage counts slew and load
violations on the extracted wires over both modes and corners, and stops on
any. On the run 07 layout that count read 41. The 19 other checks that had
been judged before the stop passed.

3 Run 08 (commit 1d39817)
=========================

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean checkout, from
synthesis to GDS, through the sign-off command and the project's own checks,
in 85 minutes. The command ended::

    SIGNOFF PASS becrux_psc: 28 passed; not applicable: frozen, antenna, rebuilt,
    levels, faults, record

and every own check passed::

    PASS SLVT share 6.5% within 35%
    utilization 47.6%, target 46% +- 3%
    SCAN PASS 32 chains
    RESET PASS 8 outputs known
    SOURCES PASS
    VDD      224    2.175       1.872  0.303   0.562  pass
    VSS      189    1.895       2.593  0.698   0.778  pass
    IR COMPARE PASS
    bank_note: 16 banks, latency 7 cycles, interval 8.471, worst slack 96.8 ps

Commit 056a9e8 later moved shared procedures of the scan and routing
stages into files of their own. Rebuilt from placement, its final DEF is
byte-identical to the one signed off here (sha256 e9094472...), so the
figures stand for it.

The main figures follow. Timing, power and IR rest on the abstract SRAM views
(typical-only Liberty, 5 mW a macro) and are estimates.

============================ ============ =====================================
Figure                       Run 08       Item
============================ ============ =====================================
Setup slack, func            +33.1 ps     ``slack setup/func/SS``
Setup slack, shift           +287.8 ps    ``slack setup/shift/SS``
Hold slack, both modes       +5.6 ps      ``slack hold/func/FF``, scatter input
Output hold                  +44.8 ps     ``slack output_hold/func/FF``
TNS, every scene             0            flow's final timing table
Clock slew at TT             43.5 ps      ``clocks slew/func/TT`` (limit 60)
Port skew, clk at SS         18.8 ps      ``clocks port_skew/func/SS/clk``
Power, workload at TT        224.7 mW     ``power total``
Static IR drop               2.59% (VSS)  ``ir drop/VSS``; VDD 1.87%
Own routed-grid IR drop      2.18% (VDD)  ``make ir-compare``; VSS 1.90%
Router and rule violations   0            ``routing rules``, ``drc deck``
Wire length                  1.286 m      ``routing``
Mutants caught               93.3%, 90.0% ``mutants``
Coverage                     99.79%, 99.37% ``coverage``, lines and branches
============================ ============ =====================================

The DRC note says that the deck ran on 152 of the die's 756 windows and that
143,763 markers lie in 14 rules that stock blocks break too, which are not
judged. LVS on ASAP7 traces metal and vias to the cells' pins and extracts
no device. The own IR figure takes every cell's typical-corner power at an
input activity of 0.2 (175 mW in all), against the 224.7 mW of the bench's
workload in sign-off, so the two agree on the grid but not on every
current.

4 Surviving mutants
===================

The same four mutants survived in run 08, and the bars passed without them.
One of them is caught since then.

- ``gather_scheduler.sv:261`` inverts one bit of the clash matrix when a
  pair of beats moves down the window. In practice it only adds a false
  clash, between the younger beat's lane 3 and the older beat's lane 2,
  which delays that read by a cycle, so a beat leaves the east port one
  cycle late with the right data. The testbench now models the word
  scheduler from its ports and checks the send cycle of every beat, and a
  directed replay of five STEPs with set scatter latencies reaches the case.
  Random bursts reach it about once in 1,000 to 1,500. The sign-off mutant
  group on commit bfdb6db then read::

      PASS  mutants  2 of 2 items passed, 500 s
        96.667 % (at least 85), 29 of 30 caught
        90 % (at least 70), 18 of 20 caught

- ``read_crossbar.sv:132`` changes only the first edge after a core reset,
  where it marks lane 0 of assembly slot 0 present with a stale word. Beat 0
  of the first gather after the reset overwrites all eight words on one edge
  before it can be sent, so no port value or cycle differs.
- ``snapshot_staging.sv:124`` writes junk to each staging address in the
  cycle that reads it. The macro returns the old word on a write, and the
  next read of that address follows a full rewrite of the record, so
  ``snap_data`` is unchanged. The argument rests on the macro's
  read-old-on-write behaviour.
- ``snapshot_staging.sv:268`` sends every drained word through a skid entry,
  one cycle later. No word is lost or reordered, and the specification fixes
  no drain latency. The aligned-round interval moved from 8.610 to 8.638.
