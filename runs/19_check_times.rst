Check times of run 19 (verdict: PASS), from its report.json.
Checks run side by side and share tool runs; a group's time is its longest check's.

========  ====================  ======  =======
Group     Check                 Status  Minutes
========  ====================  ======  =======
project   lock                  pass    0.0
          rebuilt               pass    0.2
          levels                n/a     0.0
          goals                 pass    0.0
          faults                n/a     0.0
          record                pass    0.0
          group time (rebuilt)          0.2
function  design                pass    1.9
          bench                 pass    3.1
          coverage              pass    4.3
          mutants               pass    10.2
          gatesim               pass    19.7
          group time (gatesim)          19.7
logic     size                  pass    1.9
          equiv                 pass    9.0
          rtl                   pass    24.9
          structure             pass    2.2
          crossings             pass    10.1
          frozen                n/a     0.0
          group time (rtl)              24.9
layout    placement             pass    7.9
          macros                pass    55.9
          grid                  pass    47.7
          routing               pass    153.1
          antenna               n/a     3.9
          power                 pass    55.8
          ir                    pass    126.5
          group time (routing)          153.1
decks     drc                   pass    41.1
          lvs                   pass    40.6
          group time (drc)              41.1
timing    corners               pass    56.5
          parasitics            pass    56.4
          slack                 pass    56.5
          clocks                pass    133.0
          electrical            pass    56.4
          sdc                   pass    133.1
          constrained           pass    133.0
          exceptions            pass    133.0
          group time (sdc)              133.1
========  ====================  ======  =======

Sign-off command, elapsed: 153.9 minutes.
make signoff, elapsed: 177.5 minutes.
