.. ============================================================================
.. integration.rst
.. Becrux-PSC datasheet for the tile integrator
.. ============================================================================

==================================
Becrux-PSC integration notes
==================================

1 Design
========

Every tile of the chip places one instance of ``becrux_psc``, the paged
recurrent-state cache, as a hard block. The tile is built from the block's
abstract, its timing models at SS and FF and these notes. The block is one
flat ASAP7 level with 22 SRAM macros, clocked at 1.1 GHz on ``clk`` and 800 MHz
on ``hclk``. Its ports, registers and protocols are given in the interface
specification (``doc/interface.rst``), and its floorplan and reasons in the
block specification (``doc/spec.rst``).

The generated tables below come from the run named at their head, which
``make signoff`` writes into ``build/notes`` and ``make notes-commit``
brings here. A figure in the text names the run that made it.

.. generated tables begin: scripts/integration_figures.py source

The generated tables come from the final database of run 25 (commit a0af186),
read by ``flow/integration_report.tcl`` once at SS and once at FF with the
extracted wires of ``final.spef`` and propagated clocks. The final DEF beside
it (``build/layout/final.def``) has sha256 ``bf4d13ca2c19b824``.

.. generated tables end

2 Outline and orientation
=========================

The outline is a rectangle with its origin at the lower left corner. The core
is inset by 2.16 um on the west, south and north sides and by 5.4 um on the
east side, a strip that carries the pin access of the east ports. The
outline is given in the table.

.. generated tables begin: scripts/integration_figures.py outline

.. table:: Outline, run 25, commit a0af186

   ======= =============== ================ ================= ==========
   Outline Lower left (um) Upper right (um) Size (um)         Area (um2)
   ======= =============== ================ ================= ==========
   Die     0.000, 0.000    201.096, 353.160 201.096 x 353.160 71,019
   Core    2.160, 2.160    195.696, 351.000 193.536 x 348.840 67,513
   ======= =============== ================ ================= ==========

.. generated tables end

The tile must place the block in R0 (N). The abstract declares no symmetry,
and the pins, supply straps, feed points and clock figures hold for R0 alone.
A mirror about the y axis would swap the west and east interfaces, and a
mirror about the x axis would turn the snapshot and restore ports away from
the tile DMA.

3 Neighbours
============

The block abuts its two datapath neighbours and faces the tile DMA and the
fabric across tile routing. The neighbours are listed below.

====== ============================ ================ =====================================
Edge   Neighbour                    Distance         Allowed for by
====== ============================ ================ =====================================
West   Input-projection block       0, abutted       4 fF load, 360 ps budget
East   Scan datapath                0, abutted       4 fF load, 360 ps out, 410 ps in
North  Tile DMA                     Not given        10 fF load, 500 ps budget
South  Fabric (AHB-Lite, clocks,    Not given        10 fF load, 625 ps budget (AHB)
       resets, scan)
====== ============================ ================ =====================================

The specification gives no distance to the tile DMA or to the fabric. Their
wires are allowed for only through the larger load and budgets of the north
and south ports. A neighbour further away than those allow must register the
signals near the block.

4 Pins
======

Every signal pin is a small rectangle on the outline, on M6 at the west and
east edges and on M5 and M7 at the north and south edges. The pins sit on the
routing tracks of their layer, so a neighbour that abuts the block meets each
pin on its track. The following table gives the pins of each edge and layer.

.. generated tables begin: scripts/integration_figures.py edges

.. table:: Pins by edge and layer, run 25, commit a0af186

   ===== ===== ===== ========== ========= ================ ==================
   Edge  Layer Pins  First (um) Last (um) Least pitch (um) Shape, x by y (um)
   ===== ===== ===== ========== ========= ================ ==================
   West  M6    290   92.688     260.496   0.576            0.070 x 0.032
   East  M6    1,342 3.280      349.840   0.256            0.070 x 0.032
   North M5    260   21.036     176.844   0.576            0.024 x 0.084
   North M7    258   21.328     176.528   0.576            0.032 x 0.070
   South M5    91    96.444     139.692   0.432            0.024 x 0.084
   South M7    64    5.008      192.848   0.448            0.032 x 0.070
   ===== ===== ===== ========== ========= ================ ==================

.. generated tables end

Positions run along the edge, in y on the west and east edges and in x on
the north and south edges. The ports are grouped by interface as the
specification places them. On the east edge each lane keeps its gather and
scatter bits side by side, lanes 0 to 3 south of the control ports and the
convolution field and lanes 4 to 7 north of them. On the north edge the M5
and M7 pins alternate. The position of every port is given below.

.. generated tables begin: scripts/integration_figures.py ports

.. table:: Port positions along each edge, run 25, commit a0af186

   ================= ===== ===== ==== ========= =======
   Port              Edge  Layer Pins From (um) To (um)
   ================= ===== ===== ==== ========= =======
   ``in_tap``        West  M6    256  92.688    260.496
   ``in_valid``      West  M6    1    166.992   166.992
   ``in_ready``      West  M6    1    167.568   167.568
   ``in_desc``       West  M6    32   168.144   186.192
   ``gather_data``   East  M6    768  3.280     349.584
   ``scatter_data``  East  M6    512  3.536     349.840
   ``gather_valid``  East  M6    1    168.720   168.720
   ``gather_beat``   East  M6    3    168.976   169.488
   ``gather_desc``   East  M6    32   169.744   177.744
   ``gather_step``   East  M6    16   178.000   181.904
   ``scatter_valid`` East  M6    1    182.160   182.160
   ``scatter_slot``  East  M6    6    182.416   183.696
   ``scatter_beat``  East  M6    3    183.952   184.464
   ``snap_valid``    North M5    1    21.036    21.036
   ``snap_ready``    North M7    1    21.328    21.328
   ``snap_first``    North M5    1    21.612    21.612
   ``snap_data``     North M5/M7 256  21.904    97.788
   ``restore_valid`` North M5    1    100.092   100.092
   ``restore_ready`` North M7    1    100.368   100.368
   ``restore_first`` North M5    1    100.668   100.668
   ``restore_data``  North M5/M7 256  100.944   176.844
   ``scan_in``       South M7    32   5.008     192.336
   ``scan_out``      South M7    32   5.520     192.848
   ``rst_n``         South M5    1    96.444    96.444
   ``clk``           South M5    1    97.452    97.452
   ``scan_en``       South M5    1    98.412    98.412
   ``hclk``          South M5    1    100.140   100.140
   ``hresetn``       South M5    1    100.620   100.620
   ``ahb_hsel``      South M5    1    101.052   101.052
   ``ahb_htrans``    South M5    2    101.532   101.964
   ``ahb_hwrite``    South M5    1    102.444   102.444
   ``ahb_hsize``     South M5    3    102.876   103.788
   ``ahb_hready``    South M5    1    104.268   104.268
   ``ahb_haddr``     South M5    12   104.700   109.692
   ``ahb_hwdata``    South M5    32   110.172   124.236
   ``ahb_hreadyout`` South M5    1    124.716   124.716
   ``ahb_hresp``     South M5    1    125.148   125.148
   ``ahb_hrdata``    South M5    32   125.628   139.692
   ================= ===== ===== ==== ========= =======

.. generated tables end

5 Keep-outs and routing over the block
======================================

5.1 Obstructions
----------------

The abstract obstructs the whole outline on M1 to M9 and on the six
threshold-voltage implant layers. The tile can therefore neither place cells
inside the outline nor route over the block on any layer, M8 and M9
included. Every signal pin is reached from outside the outline, at its edge.
The supply pins on M9, under the bump pads, are the only shapes that the
tile connects to inside the outline (section 6).

The block needs no halo beyond its outline. Its margins lie inside the
outline, and its macros keep their 2.16 um halos inside the core. The M8
supply straps run out to the west and east edges, so an abutted neighbour
must keep its own M8 clear of the block's edge.

5.2 Abstract rules
------------------

``make views`` holds the abstract to the final layout, and fails if one of
these rules is broken.

- ``MACRO becrux_psc`` is ``CLASS BLOCK`` with ``SIZE 201.096 BY 353.16``,
  equal to the die, and its origin at 0 0. It declares no ``SYMMETRY``, so the
  tile places it in R0 only.
- Each of the 2,305 signal pins is one rectangle equal to the pin shape of
  the final DEF, on the edge and layer that the floorplan gives its group:
  ``in_*`` on M6 at the west edge, ``gather_*`` and ``scatter_*`` on M6 at
  the east edge, ``snap_*`` and ``restore_*`` on M5 or M7 at the north edge,
  the clocks, resets, ``scan_en`` and ``ahb_*`` on M5 and ``scan_in`` and
  ``scan_out`` on M7 at the south edge.
- M1 to M9 are obstructed over the whole outline. The tile may not route over
  the block on any of these layers, and may route above M9 only, where the
  block has no shapes.
- ``VDD`` and ``VSS`` are pins on M9 only: the pieces of the 1.6 um M9 straps
  that lie under the planned bump pads, up to 16 um long. ``VDD`` has 56
  shapes under 28 bumps and ``VSS`` 49 shapes under 28 bumps, and each of the
  224 ``VDD`` and 189 ``VSS`` feed points of section 6.1 lies on one of them.
  The block is fed there and nowhere else.
- The Liberty models give the block an area of 31,581 um2, which is the area
  of its cells and macros, not of the outline (71,019 um2).

6 Supply
========

6.1 Straps and feed points
--------------------------

The block has one supply, ``VDD`` at 0.7 V nominal (0.63 V at SS), and one
ground, ``VSS``. Its grid runs from the M1 and M2 cell rails through M5 to M7
straps to a top mesh of M8 and M9 straps, which is listed below.

===== =========== ====== ======= ================================ ================================
Layer Direction   Width  Pitch   ``VDD``                          ``VSS``
===== =========== ====== ======= ================================ ================================
M8    Horizontal  1.6 um 8.0 um  43 straps, y = 6.36 + 8k um      44 straps, y = 2.36 + 8k um
M9    Vertical    1.6 um 8.0 um  24 straps, x = 6.36 + 8k um      25 straps, x = 2.36 + 8k um
===== =========== ====== ======= ================================ ================================

The coordinates are the lower or left edges of the straps. ``VDD`` and ``VSS``
straps alternate 4 um apart on both layers, and the M8 straps reach the west
and east edges.

The block is fed at its M9 straps under the tile's bumps, which stand on a
50 um pitch. The ``VDD`` bumps are at x = 25 + 50i um and y = 25 + 50j um, and
the ``VSS`` bumps are offset by half a pitch in both directions, at x = 50 + 50i
um and y = 50 + 50j um. Under each 16 um bump pad the straps of the pad's net
are fed at points every 4 um along their length. That gives 224 ``VDD`` and
189 ``VSS`` feed points, which sign-off takes as ideal sources
(``signoff/becrux_psc.toml``). The tile must place its bumps at these
positions relative to the block's origin, or the IR figures below no longer
hold.

6.2 IR drop
-----------

The specification allows a static IR drop of 3% of the supply on each rail,
21 mV at the typical corner. The block is flat and takes the whole 3%, so the
drop between a bump and the feed points under it must come out of what the
block leaves. Sign-off of run 11 read the drops in the table on the bench's
workload at TT (219.2 mW). These figures are
estimates, because the SRAMs' power comes only from their abstract models.

===== ======= ======= ============ ================================================
Rail  Drop    Drop    Left for the Worst node
      (mV)    (%)     tile (mV)
===== ======= ======= ============ ================================================
VSS   18.1    2.59    2.9          State bank 4, west column (10.52, 197.33 um)
VDD   12.5    1.78    8.5          Port buffer ``input13892`` (195.32, 5.67 um)
===== ======= ======= ============ ================================================

The block therefore takes 86% of the limit on ``VSS`` and 60% on ``VDD``.

7 Clocks
========

7.1 Clock pins and insertion delay
----------------------------------

Both clocks enter near the middle of the south edge on M5. Their trees are
built and balanced inside the block, so the tile sees only the insertion
delay. The SRAMs hang on the register tree through buffers of their own.
The insertion delay, from the clock pin to the clock pins of the registers,
is given at SS and FF with extracted wires. Late arrivals carry the 5% late
derate of the constraints, and early arrivals the 5% early derate.

.. generated tables begin: scripts/integration_figures.py clocks

.. table:: Clock insertion delay in ps, run 25, commit a0af186

   ========================= ====== ====================== ====== ======== ========= ======== ==========
   Clock                     Corner Entry pin              Sinks  Late min Late mean Late max Early mean
   ========================= ====== ====================== ====== ======== ========= ======== ==========
   ``clk``                   SS     south, M5, x = 97.452  21,360 242.3    267.7     312.2    227.5
   ``clk``                   FF     south, M5, x = 97.452  21,360 162.4    178.3     214.4    153.3
   ``hclk``                  SS     south, M5, x = 100.140 69     117.6    118.4     119.7    102.4
   ``hclk``                  FF     south, M5, x = 100.140 69     73.2     74.9      75.9     65.5
   ``clk``, SRAMs (estimate) SS                            22     260.4    281.9     313.9    244.8
   ``clk``, SRAMs (estimate) FF                            22     173.6    187.3     215.7    163.5
   ========================= ====== ====================== ====== ======== ========= ======== ==========

.. generated tables end

7.2 Port registers
------------------

Port registers are the registers that a port with a budget reaches through
logic alone. The port budgets of a clock count from one reference clock pin,
which the constraints choose with the sign-off SDC procedures. These take the
middle of the early and the late arrival at every register and SRAM clock
pin of the clock, average the middles (column "Budget mean"), and name the
register clock pin whose middle lies nearest the average as the reference.
The timer then counts the maximum delays from the late arrival at that pin
and the minimum delays from its early arrival. Skew is the largest distance
of a port register's late arrival from their late mean.

.. generated tables begin: scripts/integration_figures.py port-registers

.. table:: Clock arrival at the port registers in ps, run 25, commit a0af186

   ======== ====== ========= ======== ========= ======== ==== =========== =============== ================
   Clock    Corner Registers Late min Late mean Late max Skew Budget mean Reference, late Reference, early
   ======== ====== ========= ======== ========= ======== ==== =========== =============== ================
   ``clk``  SS     2,728     250.5    268.6     285.0    18.1 247.6       267.7           227.5
   ``clk``  FF     2,728     167.3    180.2     191.0    12.9 165.8       178.4           153.2
   ``hclk`` SS     52        117.7    118.6     119.7    1.1  110.4       119.6           101.3
   ``hclk`` FF     52        74.1     75.2      75.9     1.1  70.2        74.9            66.0
   ======== ====== ========= ======== ========= ======== ==== =========== =============== ================

.. generated tables end

The budget mean lies below the late mean of the port registers because it is
the middle of early and late arrivals, not a late arrival. The following
table goes from the one to the other in four steps, each the difference of
two means measured in the same session. "SRAM pins" takes out the 22 SRAM
clock pins, which the procedures average in the router's session but not in
sign-off. "Port registers" moves from the middle of all registers to that of
the port registers. The last two steps make up half the spread between the
early and the late arrivals of the port registers. "Capacitance ranges" is
the part that remains with the derates set to 1, because the Liberty views
give each clock pin a range of input capacitance and the timer loads early
arrivals with its low end and late arrivals with its high end. "Derates" is
the part that the 5% early and late derates of the constraints add.

.. generated tables begin: scripts/integration_figures.py arrival-gap

.. table:: From the budget mean to the late mean of the port registers in ps, run 25, commit a0af186

   ======== ====== =========== ========= ============== ================== ======= =========
   Clock    Corner Budget mean SRAM pins Port registers Capacitance ranges Derates Late mean
   ======== ====== =========== ========= ============== ================== ======= =========
   ``clk``  SS     247.6       0.0       +1.5           +7.1               +12.4   268.6
   ``clk``  FF     165.8       0.0       +2.2           +3.8               +8.4    180.2
   ``hclk`` SS     110.4       0.0       +0.5           +2.2               +5.5    118.6
   ``hclk`` FF     70.2        0.0       +0.5           +1.0               +3.5    75.2
   ======== ====== =========== ========= ============== ================== ======= =========

.. generated tables end

The tile integrator must therefore count setup budgets from the late arrival
at the reference pin (column "Reference, late", close to the late mean of
the port registers) and hold budgets from its early arrival at FF (column
"Reference, early"), and must not take the budget mean for either. A
neighbour whose late clock arrival is placed at the budget mean launches
earlier than the block assumes by the sum of the last two steps. That gains as much setup, but the neighbour's early arrival then lies
about as far before the reference's early arrival, so the neighbour must
keep that much hold margin on its outputs.

The reference pins are listed below. The hand-off SDC files are written at
SS and name the SS pins, so a tile that reads them at FF counts from the SS
pin.

.. generated tables begin: scripts/integration_figures.py references

.. table:: Reference pins of the port budgets, run 25, commit a0af186

   ======== ====== =====================================================
   Clock    Corner Reference pin
   ======== ====== =====================================================
   ``clk``  SS     ``u_assembly_buffer.g_conv[0].word[243]$_DFF_P_/CLK``
   ``clk``  FF     ``g_bank[12].u_bank_port.sram_wd[53]$_DFF_P_/CLK``
   ``hclk`` SS     ``u_host_unit.u_ahb_slave.held_wdata[4]$_DFF_P_/CLK``
   ``hclk`` FF     ``u_host_unit.u_acknowledge_sync.meta$_DFF_P_/CLK``
   ======== ====== =====================================================

.. generated tables end

To meet the budgets as given, the tile must clock the neighbours' port
registers at the block's reference arrival, which means feeding the block's
``clk`` pin earlier than those registers by that arrival. Sign-off averages
the same middles, over the registers alone and on its own extraction, and
holds the middle of every port register within 5% of the period of that mean
(45.5 ps on ``clk``, 62.5 ps on ``hclk``). Run 11 read 18.0 ps on ``clk`` and
1.3 ps on ``hclk`` at SS there.

8 Port budgets
==============

8.1 Functional mode
-------------------

A budget is the time that the outside of the block may take within the
cycle, as the maximum input or output delay from the reference arrival of
section 7.2. The minimum delay is 0 on every port, so that a neighbour must
hold its outputs until the early arrival at the reference pin. Clock
uncertainty is 27 ps for setup and 8 ps for hold. The budgets and the
drivers and loads that they assume are listed below.

====== ==== ====================================== ====== =========== =====================
Edge   Dir  Ports                                  Clock  Budget (ps) Driver or load
====== ==== ====================================== ====== =========== =====================
West   in   ``in_valid``, ``in_desc``, ``in_tap``  clk    360         BUFx4_ASAP7_75t_L
West   out  ``in_ready``                           clk    360         4 fF
East   in   ``scatter_*``                          clk    410         BUFx4_ASAP7_75t_L
East   out  ``gather_*``                           clk    360         4 fF
North  in   ``snap_ready``, ``restore_valid``,     clk    500         BUFx4_ASAP7_75t_L
            ``restore_first``, ``restore_data``
North  out  ``snap_valid``, ``snap_first``,        clk    500         10 fF
            ``snap_data``, ``restore_ready``
South  in   ``ahb_*`` inputs                       hclk   625         BUFx4_ASAP7_75t_L
South  out  ``ahb_hreadyout``, ``ahb_hresp``,      hclk   625         10 fF
            ``ahb_hrdata``
South  in   ``scan_in[30:0]``                      clk    363.6       BUFx4_ASAP7_75t_L
South  out  ``scan_out[30:0]``                     clk    363.6       10 fF
South  in   ``scan_in[31]``                        hclk   500         BUFx4_ASAP7_75t_L
South  out  ``scan_out[31]``                       hclk   500         10 fF
====== ==== ====================================== ====== =========== =====================

The scan ports take 40% of their clock's period in the functional mode, and
``scan_en`` is held at 0 there by case analysis. ``rst_n`` and ``hresetn``
are asynchronous. Each has a maximum delay of 909 ps from its pin to its
synchronizer and no hold check. Hold at FF is the tightest figure of the
block: sign-off of run 11 read +10.1 ps, on a state bank's write data
(an estimate), and the input paths are repaired to 14 ps in the router's
timing. The east neighbour must not change a scatter input before the early
arrival at the reference pin.

8.2 Shift mode
--------------

In the shift mode both clocks run at 200 MHz (5 ns). Every input and output
has a budget of 2,000 ps, 40% of the period, counted in the same way.
``scan_en`` is timed as an input on ``clk``, and it reaches the ``hclk``
registers as a ``clk`` path of the same period. Every output carries the
tester's 10 fF, the abutted edges included, and every input is driven by a
BUFx4_ASAP7_75t_L.

9 Resets
========

Both resets are active low and asynchronous at the pin. Each is synchronized
by two flip-flops into its own clock domain and used as a synchronous reset,
so both clocks must run while either reset is asserted. Their rules are
given in the table.

============ ===================== ========================================== ===========================
Reset        Minimum length        Clears                                     Ends
============ ===================== ========================================== ===========================
``rst_n``    80 ``clk`` cycles     Slot table, pipelines, staging pointers    Second ``clk`` edge after
                                   and header FIFOs, record framing of both   the rising pin
                                   north channels, core registers. SRAM
                                   contents are kept
``hresetn``  16 ``hclk`` cycles    AHB slave and the request flop of the      Second ``hclk`` edge after
                                   bridge                                     the rising pin
============ ===================== ========================================== ===========================

No order is required. The resets can be asserted and released together or
apart, and when both are asserted together each must meet its own minimum
length. The block reaches the same state from any start state. A fabric
reset alone leaves the core running, and a core reset alone leaves the AHB
slave answering.

The core reset's length covers every scatter beat in flight, which arrives
at most 48 cycles after its gather beat and is ignored while the core is in
reset. While the core is in reset, ``in_ready``, ``gather_valid``,
``snap_valid`` and ``restore_ready`` are low. The AHB master must start no
transfer before the third ``hclk`` cycle after ``hresetn`` rises. The first
core-register access served after a core reset is given in the interface
specification, section 3.5.

10 Scan
=======

Scan is full, with 32 chains of scan flip-flops. Chains 0 to 30 are on
``clk``, and chain 31 holds the ``hclk`` registers. The ``clk`` chains are cut
by clock leaf after the clock tree is built. Every scan flop has an inverted
output only, so a chain inverts its data when its flops and the inverters
between them add up to an odd number. Each ``clk`` chain starts and ends at
the foot of its own stripe of the core on M7, and the ``hclk`` chain beside
the AHB ports. The chains are given below.

.. generated tables begin: scripts/integration_figures.py scan

.. table:: Scan chains, run 25, commit a0af186

   ===== ======== ===== ======= ================== ================ =======
   Chain Clock    Flops Inverts ``scan_in`` x (um) Ends at          x (um)
   ===== ======== ===== ======= ================== ================ =======
   0     ``clk``  684   no      5.008              ``scan_out[0]``  5.520
   1     ``clk``  684   no      11.280             ``scan_out[1]``  11.792
   2     ``clk``  684   no      17.488             ``scan_out[2]``  18.000
   3     ``clk``  684   no      23.760             ``scan_out[3]``  24.272
   4     ``clk``  684   no      30.032             ``scan_out[4]``  30.480
   5     ``clk``  684   no      36.240             ``scan_out[5]``  36.752
   6     ``clk``  684   no      42.512             ``scan_out[6]``  42.960
   7     ``clk``  684   no      48.720             ``scan_out[7]``  49.232
   8     ``clk``  684   no      54.992             ``scan_out[8]``  55.504
   9     ``clk``  684   no      61.200             ``scan_out[9]``  61.712
   10    ``clk``  684   no      67.472             ``scan_out[10]`` 67.984
   11    ``clk``  684   no      73.680             ``scan_out[11]`` 74.192
   12    ``clk``  684   no      79.952             ``scan_out[12]`` 80.464
   13    ``clk``  684   no      86.160             ``scan_out[13]`` 86.672
   14    ``clk``  684   no      92.432             ``scan_out[14]`` 92.944
   15    ``clk``  684   no      98.704             ``scan_out[15]`` 99.152
   16    ``clk``  684   no      104.912            ``scan_out[16]`` 105.424
   17    ``clk``  684   no      111.184            ``scan_out[17]`` 111.696
   18    ``clk``  684   no      117.392            ``scan_out[18]`` 117.904
   19    ``clk``  684   no      123.664            ``scan_out[19]`` 124.176
   20    ``clk``  684   no      129.872            ``scan_out[20]`` 130.384
   21    ``clk``  684   no      136.144            ``scan_out[21]`` 136.656
   22    ``clk``  684   no      142.352            ``scan_out[22]`` 142.864
   23    ``clk``  684   no      148.624            ``scan_out[23]`` 149.136
   24    ``clk``  684   no      154.896            ``scan_out[24]`` 155.344
   25    ``clk``  684   no      161.104            ``scan_out[25]`` 161.616
   26    ``clk``  684   no      167.376            ``scan_out[26]`` 167.824
   27    ``clk``  684   no      173.584            ``scan_out[27]`` 174.096
   28    ``clk``  684   no      179.856            ``scan_out[28]`` 180.368
   29    ``clk``  684   no      186.064            ``scan_out[29]`` 186.576
   30    ``clk``  684   no      192.336            ``scan_out[30]`` 192.848
   31    ``hclk`` 69    yes     118.672            ``scan_out[31]`` 119.184
   ===== ======== ===== ======= ================== ================ =======

.. generated tables end

``scan_en`` selects the scan path of every flop and is the test enable of
every clock gate. It must be held at 0 in functional operation. In shift
both clocks run at 200 MHz, so that the ``hclk`` chain shifts with the
others. No chain ends on the first stage of a synchronizer.

11 Hand-off views
=================

``make views`` (``scripts/views.mk``) writes the hand-off views into
``build/views`` from the final database and reads each timing model back,
and ``make check-views`` repeats that check alone. ``make layout`` writes
the views after the GDS. The views that the integrator
takes are committed in ``views/RELEASE`` (``views/2.0`` for the head's
design). ``make views-commit`` builds and checks the views and copies them
there, and sign-off's ``rebuilt`` check fails unless each committed view of
the head equals the one just built from the final layout. The views of
releases 1.1 and 1.2 stay as records in ``views/1.1`` and ``views/1.2``. The netlist, SPEF and
GDS stay build products. The views are listed below.

============================== ========= ========================================================
File                           In views/ Contents
============================== ========= ========================================================
``becrux_psc.lef``             yes       Abstract: outline, pins, obstructions, supply straps
``becrux_psc_SS.lib``          yes       Timing model at SS, 0.63 V, 100 C, functional mode
``becrux_psc_FF.lib``          yes       Timing model at FF, 0.77 V, 0 C, functional mode
``becrux_psc_func.sdc``        yes       Functional constraints with the budgets resolved
``becrux_psc_shift.sdc``       yes       Shift constraints with the budgets resolved
``becrux_psc_stub.v``          yes       Port stub: the block's ports, directions and widths
``becrux_psc.v``               no        Final netlist
``becrux_psc.spef``            no        Extracted wires of the final database
``becrux_psc.gds``             no        Final GDS. The SRAM cells are empty
============================== ========= ========================================================

Each committed view opens with a comment that names the release (for
example ``Becrux-PSC release 2.0``) and the make target and script that
wrote it. The release is set once, by ``RELEASE`` in ``scripts/views.mk``.
The views hold no date, host name or build path, so a rebuild from the same
layout gives equal files. The first line that the router writes into the
abstract and the timing models names the writer and its version, and is
replaced by the release comment. The port stub is written from the final
netlist by ``scripts/port_stub.py``, which stops unless every port bit has
a pin of the same direction in the final DEF and every signal pin a port.

Each timing model is written in a session of its own corner, from the
functional constraints without their driving cells, because the tile adds
its own, and without the case analysis on ``scan_en``, so that one model
serves both modes. The models hold the port arcs only. The hand-off SDC files
give each port delay against the block's own clock pins: the maximum delays
come from a session at SS and the minimum delays from one at FF, each
resolved from the reference registers that the port budgets count from.

``make views`` times each port group (west, gather, scatter, north, AHB and
scan) from a model and a hand-off SDC alone and fails unless the worst setup
slack at SS and the worst hold slack at FF agree with the block's own
extracted timing within 1 ps or 1% of the period. It also runs that check on
a model with one arc removed and on the SS model given as FF, and fails if
either is accepted. FF setup and SS hold are not compared. Without a driving
cell the inputs see an ideal transition, so hold at the input ports reads
less in these sessions than in sign-off (down to +3.9 ps on the west inputs
at FF in run 11, against +10.1 ps for the whole block in sign-off). The
budgets' drivers, which the tile must provide or better, are part of that
sign-off figure.

12 Release 2.0 at the boundary
==============================

The head's design, 2.0, keeps the outline, pins, abstract, supply grid and
port list of 1.1 and 1.2, and takes the flag CREDIT_WAIT of release 1.2 into
the RTL (specification, sections 8.5 and 8.6). Its views are in
``views/2.0``. The tile sees the following changes from 1.1.

=========================== ===========================================================
Item                        Change from 1.1
=========================== ===========================================================
``ahb_hwdata[6]``           Read. It has a port buffer, and the Liberty models have its
                            setup and hold arcs against ``hclk``. The hand-off SDC
                            budgets it as the other AHB inputs
ERROR register bit 6        CREDIT_WAIT, set and cleared as the interface specification,
                            section 4.3, states; 0 in 1.1
ID register                 0x50534304 (0x50534303 in 1.2)
Scan chains                 The flag is on a ``clk`` chain and the bridge's payload bit
                            6 on the ``hclk`` chain (chain 31), whose lengths the table
                            of section 10 gives. In 1.2 both were spare flops off the
                            chains
=========================== ===========================================================

Release 1.2, the metal-only revision of 1.1, showed the tile the same
changes but the scan chains, with the ID register at 0x50534303, in the
views of ``views/1.2``. A tile that never writes 1 to ERROR bit 6 sees no
other change in either.

13 Estimates
============

The SRAMs are the kit's abstract models: a Liberty view at the typical corner
only, which the constraints derate by 10% to stand in for SS and FF, and a
power of 5 mW a macro. Every figure that rests on them is an estimate. These
are the block's internal slack, its power and its IR drop (section 6.2). No
port path reaches an SRAM, and ``scripts/integration_figures.py`` stops if
one does, so the port arcs of the timing models and the budgets do not rest
on the SRAM views. The clock arrivals at the registers do not either. The
arrivals at the SRAM clock pins rest on the pin capacitance of the typical
view and are estimates.
