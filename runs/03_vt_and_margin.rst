.. ============================================================================
.. 03_vt_and_margin.rst
.. Placement after the threshold and margin change
.. ============================================================================

Run 03: threshold choice and synthesis margin
=============================================

Run 02 left about 650 failing endpoints after detailed placement. Two
causes were found in its reports: synthesis had mapped 83% of the cells to
RVT, which is slow at the SS corner, and it had left every path at about
zero slack, so the scan flops, wires and derates of the layout took the
rest. Synthesis was changed to map logic to LVT and SLVT only (the RVT ICG of
the clock gate wrapper stays) and to hold back 150 ps of the core clock as
extra setup uncertainty. The compressor's exponent search was split over two
stages, and the scheduler's grant chain was shortened at the same time.

The same flow then gave the figures below, from ``make place`` on the
committed sources.

============================ =========== ===========
Figure                       Run 02      Run 03
============================ =========== ===========
Cells after synthesis        69,922      70,102
SLVT share of cells          7.0%        12.9%
Core (um)                    186.7 x 345 190.8 x 345
Utilization                  47.5%       47.2%
Global placement overflow    0.095       0.095
Func WNS, detailed (ps)      -253.6      +4.0
Func TNS, detailed (ps)      -138,042    0
Shift WNS, detailed (ps)     +143.1      +184.0
Hold WNS, no tree (ps)       -6.2        -7.3
============================ =========== ===========

Slacks are at SS with ideal clocks, 5% derates, 27 ps setup uncertainty and
placement parasitics estimated from the layout. A trial on a variant of the
scheduler placed twice with only unrelated files different moved by about
60 ps, so a single placement's WNS carries that much noise. Hold is not
repaired before the clock tree. The worst setup path now runs from the
scatter ingress's slot register to the held-bank flops
(``u_scatter_ingress.held_banks[4]``).

The early sign-off run on the placed DEF passed lock, placement taps,
exceptions, constrained and sdc. The placed netlist was proved equal to the
RTL by the equivalence checker in 29 s. The static IR check on the
floorplan's grid read 1.00% (VDD) and 1.66% (VSS) with the SRAMs alone. Routing,
clock trees, extraction and the full sign-off were not run.
