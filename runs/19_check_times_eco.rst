Check times of run 19 (verdict: PASS), from its report.json.
Checks run side by side and share tool runs; a group's time is its longest check's.

========  ====================  ======  =======
Group     Check                 Status  Minutes
========  ====================  ======  =======
project   lock                  pass    0.0
          rebuilt               pass    0.1
          levels                n/a     0.0
          goals                 pass    0.0
          faults                n/a     0.0
          record                pass    0.0
          group time (rebuilt)          0.1
function  design                pass    3.1
          bench                 pass    2.6
          coverage              pass    8.8
          mutants               pass    9.4
          gatesim               pass    22.1
          group time (gatesim)          22.1
logic     size                  pass    1.4
          equiv                 pass    9.2
          rtl                   pass    26.2
          structure             pass    1.5
          crossings             pass    11.0
          frozen                pass    19.1
          group time (rtl)              26.2
layout    placement             pass    5.7
          macros                pass    56.9
          grid                  pass    13.4
          routing               pass    150.2
          antenna               n/a     3.2
          power                 pass    40.3
          ir                    pass    64.7
          group time (routing)          150.2
decks     drc                   pass    40.5
          lvs                   pass    28.9
          group time (drc)              40.5
timing    corners               pass    64.8
          parasitics            pass    64.4
          slack                 pass    64.8
          clocks                pass    130.9
          electrical            pass    64.4
          sdc                   pass    131.0
          constrained           pass    130.9
          exceptions            pass    130.9
          group time (sdc)              131.0
========  ====================  ======  =======

Sign-off command, elapsed: 151.2 minutes.
make signoff, elapsed: 332.5 minutes.
