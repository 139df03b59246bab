.. ============================================================================
.. 02_first_placement.rst
.. First placement of the full netlist
.. ============================================================================

Run 02: first placement
=======================

The first full netlist (69,922 cells, 21,256 registers, synthesis with LVT,
SLVT and RVT libraries at 909 ps) was taken through floorplan, grid, scan
swap, global placement, stitching of 32 chains and detailed placement. The
core came out at 186.7 x 345.1 um for 47.5% utilization, wider than the
planned 170 um because the synthesized cell area (10,830 um2) and the scan
flops exceed the plan's estimate. The static IR check on the floorplan grid
passed (VDD 1.00%, VSS 1.66%, with 22 SRAMs at 5 mW).

Functional timing failed. The report after detailed placement read::

    worst_slack_ps         -253.6
    tns_ps                 -138041.8
    u_snapshot_unit.u_compressor.stage2_exponent[1][6]  -253.65 (VIOLATED)
    u_read_crossbar.tag_bank[0][5][3]                   -241.46 (VIOLATED)

About 650 endpoints failed, most of them behind the scheduler's window
registers (about 35 gates a path) and in the compressor's exponent search.
Synthesis had mapped 83% of the cells to RVT, and it had left every path at
about zero slack, because it spends spare time on area. Scan flops
(SDFHx1, 120 to 160 ps clock to output) and wires then took the rest.

Three fixes followed: the compressor's exponent search was split over two
stages, synthesis was restricted to LVT and SLVT logic, and synthesis now
holds back 150 ps of the core clock (run 03).
