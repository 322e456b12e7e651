# trial of finding K2 (runs record g900-01): the grade's top settings with hold repaired in the
# repair stages' sessions, SS and FF loaded together, as releases 1.2 and 1.3 did
source grade/g900.top.tcl
set plan(hold_split) 0
