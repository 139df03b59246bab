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
function  design                pass    1.6
          bench                 pass    2.7
          coverage              pass    4.2
          mutants               pass    9.4
          gatesim               pass    20.0
          group time (gatesim)          20.0
logic     size                  pass    1.6
          equiv                 pass    7.3
          rtl                   pass    24.9
          structure             pass    1.7
          crossings             pass    9.8
          frozen                n/a     0.0
          group time (rtl)              24.9
layout    placement             pass    6.4
          macros                pass    132.5
          grid                  pass    55.5
          routing               pass    164.9
          antenna               n/a     3.4
          power                 pass    59.0
          ir                    pass    142.9
          group time (routing)          164.9
decks     drc                   pass    40.5
          lvs                   pass    42.5
          group time (lvs)              42.5
timing    corners               pass    52.5
          parasitics            pass    52.2
          slack                 pass    52.5
          clocks                pass    132.2
          electrical            pass    52.2
          sdc                   pass    132.3
          constrained           pass    132.2
          exceptions            pass    132.2
          group time (sdc)              132.3
========  ====================  ======  =======

Sign-off command, elapsed: 165.8 minutes.
make signoff, elapsed: 190.1 minutes.
