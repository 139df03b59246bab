Check times of run 18 (verdict: PASS), from its report.json.
Checks run side by side and share tool runs; a group's time is its longest check's.

========  ====================  ======  =======
Group     Check                 Status  Minutes
========  ====================  ======  =======
project   lock                  pass    0.0
          rebuilt               pass    0.2
          levels                n/a     0.0
          goals                 pass    0.0
          faults                n/a     0.0
          record                n/a     0.0
          group time (rebuilt)          0.2
function  design                pass    3.6
          bench                 pass    3.5
          coverage              pass    9.6
          mutants               pass    10.9
          gatesim               pass    22.8
          group time (gatesim)          22.8
logic     size                  pass    2.0
          equiv                 pass    10.9
          rtl                   pass    27.1
          structure             pass    2.3
          crossings             pass    13.3
          frozen                pass    19.1
          group time (rtl)              27.1
layout    placement             pass    7.2
          macros                pass    130.6
          grid                  pass    56.9
          routing               pass    166.1
          antenna               n/a     4.1
          power                 pass    53.0
          ir                    pass    143.7
          group time (routing)          166.1
decks     drc                   pass    40.5
          lvs                   pass    54.3
          group time (lvs)              54.3
timing    corners               pass    51.7
          parasitics            pass    51.3
          slack                 pass    51.7
          clocks                pass    130.5
          electrical            pass    51.2
          sdc                   pass    130.6
          constrained           pass    130.5
          exceptions            pass    130.5
          group time (sdc)              130.6
========  ====================  ======  =======

Sign-off command, elapsed: 167.0 minutes.
make signoff, elapsed: 361.4 minutes.
