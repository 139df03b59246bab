.. ============================================================================
.. 12_release_1_0_1.rst
.. Release 1.0.1, a sign-off run that finishes
.. ============================================================================

Run 12: release 1.0.1
=====================

1 Cause
=======

A clean ``make signoff`` of release 1.0's design on a slower machine of the
same kind ended ``SIGNOFF FAIL``. Every item that finished passed with run
11's figures, but the sign-off command's single-threaded constraint audits
at SS took 57 minutes (func) and more than 60 (shift). The command's default
patience of 3 gives a tool run 60 minutes, so the shift audit was stopped,
and ``sdc``, ``constrained``, ``exceptions`` and ``clocks`` ended in error.

2 Fix
=====

Configuration and documents only; the design is unchanged.

- ``signoff/becrux_psc.toml`` sets ``patience = 8``, which gives each tool
  run 160 minutes, with the measured times behind it in a comment.
- ``make signoff`` writes the time of every check, by group, and the elapsed
  time of the command and of the whole target to
  ``build/signoff/check_times.rst`` (``scripts/check_times.py``, which
  refuses a report without times or with a check of no known group).

3 Run 12 (commit 753d1d1)
=========================

``make signoff SIGNOFF_FLAGS=--release RUN_LABEL=12`` ran on a clean clone of
commit 753d1d1 whose build folder started empty. Every stage was built from
synthesis, and the final DEF is bit for bit that of run 11 (sha256
569d359763531480). A first start of the run on the same clone was stopped
after 32 minutes of the command, when the machine ran out of memory with
other layout and sign-off runs beside it and the kernel ended the command;
the run was started again on the built layout, and that second run is run
12. It shared the machine with a sign-off run of another configuration for
its first 40 minutes. The command ended::

    PASS  slack        36 of 36 items passed, 1863 s
      setup/func/SS 0.031458 ns; hold/func/FF 0.010065 ns; setup/shift/SS 0.28094 ns
    PASS  clocks       16 of 16 items passed, 4879 s
      port_skew/func/SS/clk 0.017972 ns (at most 0.04545)
    PASS  sdc          23 of 23 items passed, 4882 s
    PASS  ir           2 of 2 items passed
      drop/VDD 1.7846 %; drop/VSS 2.5867 %
    PASS  record       (setup_slack_ns 0.031458, hold_slack_ns 0.010065, power_mw 219.21, as recorded)
    SIGNOFF PASS becrux_psc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every own check passed (SLVT 6.6%, utilization 47.5%, 32 scan chains, reset,
feed points, IR comparison, bank note, views and their checks). The command
took 94.8 minutes and ``make signoff`` 95.8 minutes after the layout was
built. The check times follow.

    ========  ====================  ======  =======
    Group     Check                 Status  Minutes
    ========  ====================  ======  =======
    project   lock                  pass    0.0
              rebuilt               n/a     0.0
              levels                n/a     0.0
              goals                 pass    0.0
              faults                n/a     0.0
              record                pass    0.0
              group time (lock)             0.0
    function  design                pass    0.8
              bench                 pass    1.3
              coverage              pass    3.8
              mutants               pass    7.3
              gatesim               pass    11.0
              group time (gatesim)          11.0
    logic     size                  pass    0.7
              equiv                 pass    4.6
              rtl                   pass    13.1
              structure             pass    0.8
              crossings             pass    5.3
              frozen                n/a     0.0
              group time (rtl)              13.1
    layout    placement             pass    4.3
              macros                pass    35.0
              grid                  pass    29.0
              routing               pass    94.3
              antenna               n/a     1.6
              power                 pass    35.1
              ir                    pass    81.0
              group time (routing)          94.3
    decks     drc                   pass    21.8
              lvs                   pass    25.3
              group time (lvs)              25.3
    timing    corners               pass    31.1
              parasitics            pass    31.0
              slack                 pass    31.1
              clocks                pass    81.3
              electrical            pass    31.0
              sdc                   pass    81.4
              constrained           pass    81.3
              exceptions            pass    81.3
              group time (sdc)              81.4
    ========  ====================  ======  =======

The longest tool runs were the routing check's DRC of tile 17, 76 minutes
(47 in run 11), and the constraint audits at SS, 42 minutes (func) and 46
(shift), against 27 and 30 in run 11. Both lie within the 160 minutes now
allowed, with the margin the configuration's comment gives. Run times vary
between machines of this kind and with what else runs on them.

Release 1.0.1 is commit 753d1d1 (tag v1.0.1). Its generated documents (bank
note, integration tables) were written in the clone from the 1.0 layout and
are not committed, since the documents of the repository follow the head.

4 Not checked
=============

- The slower machine's own times for the routing tiles were not given, so
  the margin for them rests on this machine's times.
