Check times of run 25 (verdict: PASS), from its report.json.
Checks run side by side and share tool runs; a group's time is its longest check's.

========  ====================  ======  =======
Group     Check                 Status  Minutes
========  ====================  ======  =======
project   lock                  pass    0.0
          rebuilt               pass    0.1
          levels                n/a     0.0
          goals                 pass    0.0
          faults                pass    3.9
          record                n/a     0.0
          group time (faults)           3.9
function  design                pass    0.9
          bench                 pass    1.6
          coverage              pass    2.6
          mutants               pass    6.0
          gatesim               pass    8.2
          group time (gatesim)          8.2
logic     size                  pass    0.9
          equiv                 pass    3.9
          rtl                   pass    9.6
          structure             pass    1.0
          crossings             pass    4.7
          frozen                n/a     0.0
          group time (rtl)              9.6
layout    placement             pass    2.7
          macros                pass    17.0
          grid                  pass    12.9
          routing               pass    73.6
          antenna               n/a     1.8
          power                 pass    21.2
          ir                    pass    59.8
          group time (routing)          73.6
decks     drc                   pass    14.1
          lvs                   pass    17.8
          group time (lvs)              17.8
timing    corners               pass    21.9
          parasitics            pass    21.8
          slack                 pass    21.9
          clocks                pass    62.5
          electrical            pass    21.8
          sdc                   pass    62.5
          constrained           pass    62.5
          exceptions            pass    62.5
          group time (sdc)              62.5
========  ====================  ======  =======

Sign-off command, elapsed: 78.0 minutes.
make signoff, elapsed: 92.6 minutes.
