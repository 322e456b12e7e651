# trial of design review K2 (runs record g900-03): the grade's partition settings with hold repaired at
# FF alone, in stages of its own (flow/sc/hold.tcl)
source grade/g900.sc.tcl
set sc_hold_split 1
