# trial of design review K2 (runs record g900-03): the grade's top settings with hold repaired at FF
# alone, in stages of its own (flow/top/hold.tcl)
source grade/g900.top.tcl
set plan(hold_split) 1
