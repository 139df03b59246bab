.. ============================================================================
.. 05_second_signoff.rst
.. Full sign-off after port buffering and freeze
.. ============================================================================

Run 05: second full sign-off
============================

A clean checkout of commit 119cf92 (first frozen outline, 195.696 x 345.06 um
of core, and ``buffer_ports`` at global placement) was built to GDS with
``make layout`` in 5.5 minutes and signed off with ``--record``, which wrote
``runs/signoff.csv``. The run took about 70 minutes and ended::

    SIGNOFF FAIL becrux_psc (not signed off): 27 passed; failed: electrical;
    not applicable: frozen, antenna, rebuilt, levels, faults, record

The port buffers removed 26 of run 04's 30 misses. The other four were scan
outputs::

    fail port_buffers: 4 ports meet logic with no buffer or pad between:
    scan_out[20], scan_out[22], scan_out[23], scan_out[31]

Stitching runs after the port buffers and moves each scan output onto the
last flop of its chain, whose output also feeds logic. The stitcher now
drives each scan output through a buffer of its own (commit 28ec98a), and
``signoff run --only electrical`` on that layout passed 13 of 13 items.

The figures below compare the two full runs. Timing, power and IR rest on
the abstract SRAM views and are estimates.

========================== ============ ============
Figure                     Run 04       Run 05
========================== ============ ============
Setup slack (worst scene)  +46.2 ps     +23.6 ps
Hold slack (worst scene)   +2.4 ps      +0.3 ps
Clock skew                 52.5 ps      40.3 ps
Placed cells               95,734       97,768
Utilization                49.2%        48.1%
Power (workload)           222.7 mW     224.4 mW
Static IR drop             2.83%        2.94%
Router violations          0            0
Mutants caught             93.3%/90.0%  93.3%/90.0%
========================== ============ ============

Hold at FF and the IR drop both pass with little margin. The outline was
then changed once more (commit 2f98f78), because the floorplan check found
the core 1.76 times as tall as wide: 1,292 rows by 3,584 sites keep the
area at 1.80. That layout reads func setup +19.4 ps at SS and hold +4.3 ps
at FF in the flow's own extracted timing, with 0 router violations. No full
sign-off has run on it yet.
