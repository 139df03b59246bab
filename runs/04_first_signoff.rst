.. ============================================================================
.. 04_first_signoff.rst
.. First full sign-off of the routed block
.. ============================================================================

Run 04: first full sign-off
===========================

The block was taken through clock trees, hold repair at FF, routing,
filler and GDS (commit c1035d8, with the outline still derived from the
synthesized area: core 190.46 x 345.06 um), and ``signoff run
signoff/becrux_psc.toml`` ran every group in both modes. It took 66 minutes
and ended::

    SIGNOFF FAIL becrux_psc (not signed off): 27 passed; failed: electrical, record;
    not applicable: frozen, antenna, rebuilt, levels, faults

Timing, layout and decks passed. The main figures are listed below. Timing,
power and IR rest on the abstract SRAM views (typical-only Liberty, 5 mW a
macro) and are estimates.

========================== ===================
Figure                     Run 04
========================== ===================
Setup slack (worst scene)  +46.2 ps
Hold slack (worst scene)   +2.4 ps
Clock skew                 52.5 ps
Placed cells               95,734
Utilization                49.2%
Router violations          0
Power (workload)           222.7 mW
Static IR drop             2.83% (19.8 mV)
========================== ===================

Two checks failed. The electrical check read::

    FAIL  electrical   12 of 13 items passed
      fail port_buffers: 30 ports meet logic with no buffer or pad between:
      ahb_haddr[10], ahb_haddr[11], ahb_haddr[2], ahb_haddr[3], ahb_haddr[4] and 25 more

Synthesis had buffered most ports, and the layout flow added none. The flow
now runs ``buffer_ports`` before repair at global placement, which inserted
1,093 input and 1,114 output buffers. The record check failed because
``runs/signoff.csv`` did not exist yet; the next run is made with
``--record``. Mutants passed their bars with four survivors, which are listed
in the README. The DRC note says the deck ran on 140 of the die's 700 windows
and that 141,009 markers lie in 13 rules that stock blocks break too, which
are not judged.

Global routing ended with six gcell edges over the adjusted capacity, all
with free tracks. A trial at a placement density of 0.5 instead of 0.6 kept
six such edges (in another place) and lost 36 ps of setup at global route, so
the density stays at 0.6.
