.. ============================================================================
.. 10_closure_trials.rst
.. Hold, clock-tree and congestion trials on the frozen outline
.. ============================================================================

Closure trials: hold cost, clock tree and congestion
====================================================

1 Method
========

Each trial starts from the detailed placement of run 08 (commit 1d39817,
the same netlist and outline), or from its power grid where placement
changes, and runs the stages that it changes with copies of the flow
scripts in ``build/exp/TRIAL``. Every stage ran with eight threads on eight
pinned cores, as ``make`` runs it. The flow's own figures are extracted,
func mode, setup at SS and hold at FF. Sign-off figures come from
``signoff run signoff/becrux_psc.toml --only slack -D
layout_dir=build/exp/TRIAL/layout``, which times the trial's final DEF with
sign-off's own extraction. Run 09 (``09_path_classes.rst``) gave the classes
that the trials aim at. All timing rests on the abstract SRAM views and is an
estimate.

2 Hold buffers
==============

Run 08's final database held 7,558 hold buffers: 3,424 from the clock-tree
stage (margin 5 ps on placement estimates), 3,610 from the route stage
(margin 15 ps on global routes) and 524 from the ECO (margin 10 ps on
extracted wires). Run 09 put 31% of them on register-to-register paths and
18% on scan hops within a leaf, and found that most of these paths met hold
by 5 to 15 ps without their buffer. The route stage's 15 ps margin, set to
cover the extraction that came after it, was padding them. The ECO on
extracted wires, added later, makes that cover unnecessary.

The table gives each trial. Buffers are counted from the repair messages of
each stage (clock tree, route, ECO).

===== ============================================ ======= ===== ===== ====== ======== ======== ========
Trial Change                                       Tree    Route ECO   Total  Setup    Hold     Sign-off
                                                                              flow     flow     hold
===== ============================================ ======= ===== ===== ====== ======== ======== ========
08    run 08 as signed off                         3,424   3,610 524   7,558  +22.4    +10.3    +5.6
h1    route margin 15 to 5 ps                      3,424   1,882 594   5,900  +20.3    +11.2    +4.0
h2    h1, tree evened by skew after it is built    3,689   n/a   n/a   n/a    +30.2    +5.0     n/a
h3    h1, tree with no skew on purpose             3,722   n/a   n/a   n/a    +35.5    -14.0    n/a
h4    h1, tree built without timing                4,633   n/a   n/a   n/a    +44.8    +5.5     n/a
h5    h1, SRAM clocks one buffer level earlier     2,927   3,189 310   6,426  +8.6     +12.5    n/a
f3    h1, input paths repaired again to 14 ps      3,424   1,882 1,260 6,566  +20.3    +11.2    +10.1
===== ============================================ ======= ===== ===== ====== ======== ======== ========

Trials h2 to h4 were judged at the clock-tree stage (setup and hold there,
after repair). Setup and hold are in ps.

- **h1** removed 1,316 of the 1,338 buffers on scan hops within a leaf and
  233 on register-to-register paths (classes read again with
  ``scripts/path_classes.py`` on the trial's database), 1,658 in all. Sign-off,
  however, read hold at +4.0 ps on ``scatter_data[505]``, below run 08's
  +5.6 ps. The router's timer read that path at +11.4 ps. The wires of the
  two extractions agree (the capture clock's net has 4.04 fF and 748 ohm in
  sign-off's SPEF, 3.97 fF and 737 ohm in the flow's), but sign-off's timer
  gives the clock buffers of the capture register's gated branch about 5 ps
  more delay. An input path shares no clock path with the reference
  register of its budget, so that difference is not taken off as
  reconvergence pessimism, as it is on register-to-register paths.
- **h2** evened out the built tree by skew (``repair_clock_tree``). The
  estimated skew fell from 58.4 to 55.1 ps only, and the tree stage added 265
  more hold buffers. Not kept.
- **h3** and **h4** built the tree with no skew on purpose (``-max_skew 0``)
  or without timing (``-no_timing``). The second cut the tree's skew from
  37.4 to 29.9 ps but raised its latency by 30 ps, and both took more hold
  buffers at the tree stage (3,722 and 4,633). Not kept. The skew between
  pipeline stages comes from each stage having a clock gate and a sub-tree of
  its own, two or three buffer levels deep.
- **h5** fed each SRAM's clock buffer one level higher, since the SRAM view
  asks 50 ps of hold and the macro clock came 28 ps after its write-data
  registers. The tree stage took 497 fewer buffers, the route stage 1,307
  more, and setup fell to +8.6 ps. Not kept.
- **f3** keeps h1 and, in the ECO, repairs the input paths alone to 14 ps
  with every path from a register set aside for that pass, which took 666
  buffers. Sign-off read hold +10.1 ps (on a state bank's write data) and
  setup +31.5 ps. This is the change carried into the flow (commit a327746).

3 Congestion
============

Run 09 placed 20 of the 36 global-route edges over the adjusted capacity
around the slot table, whose entries the descriptors and the scheduler both
read, and the rest in seven small groups in the centre and beside the window
column. Trial c1 kept one free site on each side of the 1,952 slot-table
registers in global placement (``set_placement_padding``), on top of h1.

===== ================================ ============ ============ ====== ======== ========
Trial Change                           Edges first  Edges after  Hold   Sign-off Sign-off
                                       route        hold repair  bufs   setup    hold
===== ================================ ============ ============ ====== ======== ========
h1    no padding                       44           39           5,900  +31.5    +4.0
c1    slot-table registers padded      8            7            6,369  n/a      n/a
f4    c1 with the input pass of f3     8            7            7,133  +15.4    +7.5
===== ================================ ============ ============ ====== ======== ========

The padding cleared the slot table's edges at global route, but it cost 469
hold buffers over h1, and sign-off setup fell by 16 ps to +15.4 ps on the
``snap_ready`` input, so it was not kept. Without it every edge over the
adjusted capacity has free tracks (39 edges over by 40 tracks), detailed routing
ends with no violation, and the bank read path's worst stage (the column)
keeps +135.3 ps of setup in run 09 with its longest net at 108 um. Whether
detailed routing detoured any bank read net was not measured beyond these
stage lengths.

4 Setup
=======

The worst setup class is the word scheduler (run 09): 19 logic levels with
a launch clock 51 ps late, from the scheduler's own gated branch. No
placement bound or register already in the RTL shortens that path, and the
tree trials h2 to h4 showed no arrival that relieves it without costing hold.
Setup is met with the uncertainty and derates in (+31.5 ps in sign-off of
f3), so no change was made for it. Every bank keeps its eight-cycle read path.

5 Not checked
=============

- Power was not measured for the trials. Run 10 gives it for the layout that
  was kept.
- Trials h2 to h4 were not routed. Trials h1, h5, c1 and f4 were routed and
  extracted by the flow. Only h1, f3 and f4 were timed by sign-off.
- The flow's hold and the sign-off hold differ by class. Only the input paths
  were measured against each other.
