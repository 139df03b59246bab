.. ============================================================================
.. 09_path_classes.rst
.. Path classes of the run 08 final database
.. ============================================================================

Run 09: what limits the signed-off layout
=========================================

1 Scope
=======

This record reads the routed and extracted database of run 08
(``build/layout/final.odb`` with ``build/layout/final.spef``, final DEF sha256
e9094472...) by class of path. Nothing was rebuilt. ``flow/path_classes.tcl``
loads the database in one router session a corner, with both modes, the
propagated tree and the SPEF. ``scripts/path_classes.py`` groups what the
session writes and prints the tables below. The router script was run with
the router command of ``tools/flow.mk`` (``PNR_RUN``), pinned to cores 10 and
11 with two threads, once with ``CORNER=FF`` and once with ``CORNER=SS``, and
then::

    python3 scripts/path_classes.py all

Each session takes about 20 s and 2.3 GB, and writes to ``build/classes``.
The SDCs are read once before the SPEF, then again with ``::clock_tree_built``
set, and the SPEF is read a second time, so that the port budgets take the
mean arrival of the extracted tree. Setup is read at SS and hold at FF, and
each session has exactly one corner. All timing rests on the abstract SRAM
views (typical-only Liberty with a 10% derate), so every figure here is an
estimate.

2 Against sign-off
==================

The session's worst slacks differ from sign-off's by about 11 ps in setup and
5 ps in hold, as the table shows. Sign-off extracts the layout again with its
own tools. The flow's final timing table reads exactly the session's figures
(+22.4 ps and +10.3 ps), so the difference lies between the two extractions
and timers, not in how the database is loaded. The order is the one that run 05
found, with sign-off reading hold below the flow.

================ ========== ============ ========= =========================================
Check            Session    Sign-off     Session   Worst endpoint in the session
                 (ps)       (ps)         minus
                                         sign-off
================ ========== ============ ========= =========================================
Setup, func, SS  +22.4      +33.1        -10.7     ``u_gather_scheduler.window_clash[2][7][2]``
Setup, shift, SS +275.8     +287.8       -11.9     ``u_host_unit.u_core_registers.bridge_rdata[3]``
Hold, func, FF   +10.3      +5.6         +4.8      ``g_bank[9].u_state_bank.u_macro/wd_in[33]``
Hold, shift, FF  +10.3      +5.6         +4.8      same pin
================ ========== ============ ========= =========================================

Sign-off's worst hold is ``scatter_data[510]`` to ``u_scatter_ingress.beat_data[510]``.
The session puts that class second (+11.4 ps), behind the state-bank write
data pins.

3 How classes are recognised
============================

Every name is the flat instance name of the netlist, for example
``u_gather_scheduler.window_index[2][0][3]$_DFF_P_``, which keeps the RTL
module instance and register name. A setup path is classed by its start and
end pins, the first rule of the list in ``SETUP_RULES`` that matches. The main
rules are listed below.

================================== ================================================ ==========================================
Setup class                        Start                                            End
================================== ================================================ ==========================================
Crossing                           clock of the start differs from the end's        any
Scan-in pins                       any                                              ``*/SI``
Clock-gate enable                  any                                              ``*.u_icg/ENA``
Bank read: macro to port register  ``g_bank[k].u_state_bank.u_macro/*``             ``g_bank[k].u_bank_port.read_data*``
Bank read: column                  ``g_bank[k].u_bank_port.read_data*``             ``u_read_crossbar.g_lane[l].{west,east}_word*``
Bank read: centre                  ``u_read_crossbar.g_lane[l].*_word*``            ``u_assembly_buffer.g_beat*``
Assembly slots to gather register  ``u_assembly_buffer.*``                          ``u_assembly_buffer.gather_*``
Gather register to east port       ``u_assembly_buffer.*``                          port ``gather_*``
Arbiter enable fan-out             any                                              ``g_bank[k].u_bank_port.{sram_ce,sram_we,sram_addr,read_pending}``
Word scheduler                     any                                              ``u_gather_scheduler.*``
West-to-east tap pipeline          ``u_west_ingress.tap*``, ``u_tap_pipeline.*``    or end in ``u_tap_pipeline.*``
North, AHB, west, scatter, scan    port of that interface                           or port of that interface
================================== ================================================ ==========================================

Paths that none of these take are classed by the unit of their end
(snapshot and restore units, slot table and issue, window unit, host unit,
and so on). Four endpoints remain in "other", the two reset synchronizers.

A hold endpoint is classed as follows. An SI pin is a scan hop, and the flop
that drives it is found by following the SI net back through repeaters. The
hop lies within a leaf when both flops have the same net on their CLK pin,
that is the same clock-tree buffer driving them, and between leaves
otherwise. An SI pin driven from ``scan_in`` counts as the scan-port input.
A macro pin is an SRAM pin. Any other pin is classed by the startpoint of its
worst hold path: a port gives the input interface, a register gives register
to register. A port that belongs to no interface, an instance that is not a
register or macro of the netlist, or an endpoint without a hold path stops
the script with an error. A copy of the dumps with one startpoint changed to
``debug_port[3]`` stopped it as follows::

    path_classes: port debug_port[3] belongs to no interface   (exit 1)

and the router script stops on ``CORNER=TT`` and on any missing input.

4 Hold buffers
==============

The hold repair names its buffers ``hold<N>``. The final database holds 7,558
of them (5,450 HB1xp67, 1,131 HB2xp67, 629 HB3xp67, 346 HB4xp67 and two
resized to BUFx2), the same as the sum of the stage logs in
``build/layout``: 135 + 3,289 at the clock-tree stage, 3,610 at route and 524
in the ECO. The script checks that sum. Each buffer's output is followed
through further buffers to the register, macro or port pins it serves. A
buffer in front of a logic gate (88 of them) serves the endpoint of the worst
hold path through that gate. The table gives the count by the class of the
pins served, with the worst func hold slack at FF over those pins. It is
written to ``build/classes/hold_buffers_by_class.txt``.

=========================================== ======= ====== ============ =========
Class of the served pins                    Buffers Share  Pins served  Worst (ps)
=========================================== ======= ====== ============ =========
Register to register                        2,336   30.9%  1,873        +17.9
SRAM pin                                    1,667   22.1%  1,488        +20.0
Scan hop within a leaf                      1,338   17.7%  1,338        +23.4
Scan hop between leaves                     771     10.2%  646          +17.9
Input, scatter                              613     8.1%   379          +11.4
Input, north                                357     4.7%   256          +17.0
Input, west                                 338     4.5%   287          +11.5
Input, scan ports                           69      0.9%   33           +11.6
Output, gather                              41      0.5%   41           +46.3
Input, AHB                                  17      0.2%   11           +17.5
Output, scan ports                          4       0.1%   4            +72.4
Mixed (register to register and scan hops)  7       0.1%   12           +22.1
Total                                       7,558
=========================================== ======= ====== ============ =========

Three pipelines take most of the register-to-register buffers. The
compressor stages take 828 of the pins served (``stage1_data`` to
``stage2_data``, ``stage2_data`` to ``stage3_*``), the tap pipeline 506
(``u_west_ingress.tap`` to ``issue_tap``, and ``assembly_data`` to
``u_assembly_buffer.g_conv``), and the assembly slots to the gather register
152. The SRAM pins are nearly all write data (``wd_in``): 764 on the state
banks, 309 on the window banks and 503 on the two staging SRAMs. The scan hops
within a leaf are spread over the large register arrays (assembly slots 262,
restore headers 167, bank port registers 131).

The typical path of the largest class, over its 1,873 served pins, is given
below. The example is ``u_tap_pipeline.assembly_data[44]`` to
``u_assembly_buffer.g_conv[3].word[44]``, a path between two leaves.

=========================================== ======== ========
Figure (func, FF)                           Median   Example
=========================================== ======== ========
Launch clock arrival                        157.4 ps 154.9 ps
Capture clock arrival                       183.8 ps 183.0 ps
Capture minus launch                        26.4 ps  28.1 ps
CRPR credit                                 8.3 ps   8.3 ps
Data delay with the buffers                 62.0 ps  52.7 ps
Cell delay of the hold buffers              15.0 ps  13.1 ps
Data delay without the buffers              47.0 ps  39.6 ps
Hold buffers on the path                    1        1
Hold requirement of the D pin               7.1 ps   6.9 ps
Routed wire on the data path                7.2 um   4.1 um
Slack                                       +29.6 ps +17.9 ps
=========================================== ======== ========

These paths are short and close (a few um of wire), and the capture flop is
clocked about 18 ps later than the launch flop once the common path is taken
off. With 8 ps of uncertainty and 7 ps of hold time, that asks for about
34 ps of data delay. Without the buffers the paths have 40 to 47 ps, which
leaves 5 to 15 ps of slack, under the repair margins of 15 ps at route and
10 ps in the ECO, so one HB1xp67 was added on most of them. The limit is the
skew between the leaves of neighbouring pipeline stages, not wire or the
pin's own hold time.

5 Hold by class
===============

At FF, 398 of the 45,915 func endpoints have less than 15 ps of hold slack.
The table gives, for func, the class of each of the worst 300 endpoints
(+10.3 to +14.9 ps), the count under 15 ps and the worst slack of every
class. Shift gives the same worst 300 and the same 398, because the SI pins
are timed in func as well. Shift adds the scan enable to every SE pin, which
brings the scan-port class to 21,563 endpoints with the same worst slack.

======================== ============ ========= ========== =========== ====================================
Class                    In worst 300 Under 15  Worst (ps) Endpoints   Limited by
======================== ============ ========= ========== =========== ====================================
SRAM pin                 14           15        +10.3      2,008       50 ps hold time of the SRAM view
Input, scatter           79           81        +11.4      523         capture clock 29 ps after the mean
Input, west              96           98        +11.5      292         capture clock 23 ps after the mean
Input, scan ports        5            5         +11.6      32          capture clock 26 ps after the mean
Scan hop within a leaf   104          197       +14.0      20,311      SI hold time and uncertainty
Input, north             1            1         +14.5      348         capture clock 20 ps after the mean
Scan hop between leaves  1            1         +14.8      913         skew between the leaves
Input, AHB               0            0         +17.5      15          hclk capture 9 ps after its mean
Register to register     0            0         +17.6      18,791      skew between leaves of pipelines
Outputs (all)            0            0         +38.4      1,146       output hold budget of 0 ps
SRAM read to register    0            0         +159.5     1,536       macro clock-to-output
======================== ============ ========= ========== =========== ====================================

- SRAM pins: the worst, ``g_bank[9]`` ``wd_in[33]``, has 83.6 ps of data
  delay against the macro clock 28 ps after the launch flop, 50 ps of hold
  time and 8 ps of uncertainty, less 13 ps of CRPR. The hold time of the
  typical-only view is what binds.
- Inputs: the minimum input delay is 0 from the reference arrival of the
  port budgets at FF (159.1 ps for ``clk``), and the capture flops beside the east, west and north pins are
  clocked 20 to 29 ps later. The port buffer and wire must cover that, the
  8 ps of uncertainty and about 6.5 ps of hold time.
- Scan hops within a leaf: both flops share the tree down to the leaf buffer
  (29 ps of CRPR), so the hop sees almost no skew. It needs about 16 ps of
  QN-to-SI delay for the SI hold time (8.4 ps) and the uncertainty, and a
  direct hop of one or two um gives only just that, which is why 1,338
  single HB1xp67 stand on such hops.

6 Setup at SS, mode func
========================

The worst 200 setup endpoints lie between +22.4 and +47.1 ps and fall into
five classes. The table lists every class with its count among the worst 200,
its worst slack and its number of endpoints, each endpoint classed by its
worst path.

================================== ======== ========== ========= ==================================================
Class                              In worst Worst (ps) Endpoints Limited by
                                   200
================================== ======== ========== ========= ==================================================
Word scheduler                     120      +22.4      608       19 logic levels, launch clock 51 ps late
Arbiter enable fan-out             26       +23.3      176       ``held_banks`` fan-out, 67 um first net
Snapshot and restore units         36       +24.2      5,300     18 levels in the decompressor, 53 ps skew
Slot table, ingress and issue      14       +38.2      2,553     scheduler state into the issue stage
North port                         4        +44.8      1,296     capture 34 ps before the mean, 207 um of wire
Gather register to east port       0        +47.8      820       launch 25 ps after the mean, 314 um of wire
Window unit                        0        +50.8      564       descriptor to window address
Assembly buffer, other             0        +53.2      5,047     scheduler state into ``held``
Clock-gate enable                  0        +56.8      275       ICG clocked 106 ps before the launch flop
Assembly slots to gather register  0        +70.7      816       ``send_beat`` select, 373 um of wire
Read crossbar, other               0        +93.9      831       tag to lane mux select
Word scheduler to crossbar tags    0        +130.1     43        margin
Scatter port                       0        +135.1     522       margin
Bank read: column                  0        +135.3     382       wire from the bank column, 108 um longest
Scatter write to bank port         0        +146.2     1,024     margin
Host unit, flags, SRAM inputs      0        +157.0     2,203     margin
AHB, west and scan ports           0        +169.7     403       margin
Scan-in pins                       0        +191.8     21,256    margin
Crossings                          0        +275.8     212       909 ps bound without latency
West-to-east tap pipeline          0        +279.3     770       margin (hold binds instead)
Bank read: macro to port register  0        +576.9     1,024     240 ps SRAM access, derated
Other (reset synchronizers)        0        +452.6     4         margin
================================== ======== ========== ========= ==================================================

The bank read path, timed stage by stage over every bank from the stage's
registers to the next stage's D pins, is far from the limit. The column stage
is the tightest, from bank 15 at the north end of the east column to lane 3.

====================================== ========== ============= ============
Stage                                  Worst (ps) Routed wire   Longest net
====================================== ========== ============= ============
Macro to bank port register            +576.9     47 um         47 um
Bank port register to column           +135.3     256 um        108 um
Column to assembly slot (centre)       +430.3     135 um        45 um
Assembly slot to gather register       +487.3     103 um        55 um
Gather register to east port           +47.8      314 um        108 um
====================================== ========== ============= ============

The worst path of the two worst classes follows. The word scheduler path
runs from ``u_gather_scheduler.window_index[2][0][3]`` to
``window_clash[2][7][2]``. Its launch flop sees the clock at 281.6 ps and the
capture flop at 230.7 ps, so 51 ps of the period go to skew before the 19
logic levels (796 ps of cells, 14 ps of wire delay).

========================= ============= ======= ====== =======
Cell                      Master        Cell    Net    Wire
                                        (ps)    (ps)   (um)
========================= ============= ======= ====== =======
window_index[2][0][3]     SDFHx2 L      79.0    0.1    2.3
_079813_                  INVx1 SL      29.1    0.4    4.0
rebuffer9315              INVx2 L       45.7    1.0    35.5
_092390_                  AO32x1 R      65.4    0.1    0.9
_093039_                  AO32x1 L      38.4    0.2    1.7
_093041_                  AO332x1 L     48.4    0.1    1.5
_100930_                  AOI211x1 SL   23.3    0.4    8.7
_108069_                  AND4x1 SL     28.7    0.0    0.6
_110050_                  OA211x2 SL    27.7    0.2    1.3
_110051_                  AND4x2 SL     40.5    0.6    5.5
_111562_                  OAI22x1 SL    16.1    0.2    0.9
remap18161                AOI221x1 SL   25.9    0.1    1.4
_112228_                  AO21x2 SL     36.9    0.5    5.8
_112229_                  INVx4 SL      16.0    0.6    7.1
_113155_                  AND2x4 L      48.6    5.1    60.0
rebuffer8168              BUFx3 SL      49.6    3.9    46.7
_113178_                  AO32x1 R      65.2    0.1    1.6
_117871_                  AO32x1 L      40.3    0.0    1.6
_118805_                  AO21x1 R      35.0    0.0    0.6
_118809_                  AO221x1 L     36.0    0.0    0.5
========================= ============= ======= ====== =======

The arbiter path runs from ``u_scatter_ingress.held_banks[5]`` to
``g_bank[8].u_bank_port.sram_addr[0]``, with 31.7 ps of skew against it.
Its first net carries the held-bank bit 67 um across the centre (6.4 ps), and
17 levels of cells (810 ps) follow, among them a 28.5 um net into the east
column. The wire delay of both paths is small. Logic depth and the late launch
clocks in the centre limit them, while the window of slack in the column
stage shows that wire between the bank columns does not.

========================= ============= ======= ====== =======
Cell                      Master        Cell    Net    Wire
                                        (ps)    (ps)   (um)
========================= ============= ======= ====== =======
held_banks[5]             SDFHx1 SL     67.1    0.1    1.9
_078460_                  INVx4 SL      33.7    6.4    67.1
_093305_                  AO33x2 L      64.9    0.2    1.2
_093336_                  OAI21x1 SL    18.9    0.1    2.2
_100576_                  AND3x2 SL     39.4    0.9    5.1
_108010_                  AND2x2 SL     41.9    0.4    10.0
rebuffer7821              INVx1 SL      29.9    0.1    10.3
_108319_                  OA331x1 L     55.1    0.1    2.7
_110351_                  AND5x1 L      34.7    0.4    4.7
_110865_                  AND2x2 R      40.1    0.5    6.7
_110866_                  INVx1 L       22.8    0.3    4.7
_111645_                  OA222x2 L     41.4    0.1    0.6
_111663_                  OA331x1 L     37.9    0.0    0.5
_111665_                  NAND2x1 L     31.9    1.9    16.5
_112166_                  OA211x2 R     71.8    0.0    0.4
_112168_                  AO331x1 R     58.3    0.0    0.5
_112877_                  AO331x1 L     50.5    0.0    3.2
_114161_                  AO331x1 L     70.0    2.0    28.5
========================= ============= ======= ====== =======

For the port classes, the budgets count from the mean clock arrival at the
registers, 257.6 ps for ``clk`` and 95.4 ps for ``hclk`` at SS. The gather
output registers are clocked at up to 282.8 ps, 25 ps after that mean, and
their 360 ps budget then carries 314 um of wire to the east pins. The
``skid_data`` registers behind ``snap_ready`` are clocked at 223.4 ps, 34 ps
before the mean, which takes that much from their 409 ps.

7 Global-route edges over capacity
==================================

The route stage's congestion report lists 36 gcell edges over the adjusted
capacity, each by one track (or at it), 16 horizontal and 20 vertical. The
report gives the direction of each edge but no layer ("on Layer -" in every
entry). The route log's layer table of the first global route (39 edges,
before hold repair) read M2 5, M3 14, M4 7, M5 6, M6 3 and M7 4, so vertical
edges stood mostly on M3 then. The edges form eight groups in the centre and
one beside the window column, as the table shows.

=========== =========== ===== ===== ====================================================
x (um)      y (um)      H     V     What lies there
=========== =========== ===== ===== ====================================================
85.9        190.9       2     14    slot table entries, descriptor registers (centre)
100.0       88.9        5     0     word scheduler ``window_index`` and ``window_unread``
99.5        165.7       4     0     slot table entries and status
154.0       184.7       0     4     assembly slots and gather registers
39.2        131.2       3     0     window channel, tap and window write registers
126.8       161.9       2     0     slot table and decompressor
158.2       209.5       0     1     bank port registers, inner edge of east column
158.7       172.4       0     1     bank port registers
=========== =========== ===== ===== ====================================================

No edge lies in the east pin strip, in the staging channel or over a state
bank, and one lies over the edge of window bank 0. The picture
``runs/09_congestion.png`` draws them on the floorplan: state banks blue,
window banks green, staging SRAMs brown, the east pin strip hatched yellow,
horizontal edges red and vertical edges magenta (each grown by 1.5 um so that
it shows). The slot table, which the descriptors and the scheduler both
read, holds 20 of the 36. The rest are spread over the centre in small
groups, so congestion is local to the slot table and not a feature of the
floorplan. Detailed routing cleared all of them.

8 Unchecked and caveats
=======================

- The router's 36 edges are read from the route stage's report. The logs in
  ``build/layout`` (``cts.log``, ``route.log``, ``eco.log``) are those of the
  rebuild from placement at commit 056a9e8, whose final DEF is
  byte-identical to run 08's, and their hold-buffer counts add up to the
  database's.
- The layer of each congested edge is not in the report and is not given
  here.
- A hold buffer's class is that of the endpoint of its worst path. Where a D
  pin has paths from a port and from a register, only the worst counts.
- The setup classes take each endpoint's worst path only. A stage whose
  endpoints are also reached by a worse path of another class (the assembly
  slots, for example) is timed on its own in the bank-read table.
- Only func setup at SS and hold at FF were classed. Shift setup (+275.8 ps)
  is given for the comparison only.
