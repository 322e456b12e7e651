# ECO list of release 1.3 for the partition tceq_sc (the format: flow/eco/eco.tcl). The LMS update
# (_21195_, output Y of the AND5 _40530_) is held off in the save window: update' = update AND !saving
# AND !tap_cmd_save, from one NAND2 and one NOR2 spare. u_tapio.saving$_DFFE_PP_/QN is !saving;
# input1591/Y is the port tap_cmd_save after its input buffer.
mode metal
net eco1_update_n {update NAND !saving}
net eco1_update {update without the save window}
gate save_nand nand {A _40530_/Y B u_tapio.saving$_DFFE_PP_/QN Y eco1_update_n} {NAND2: low while update and no save beat}
gate save_nor nor {A eco1_update_n B input1591/Y Y eco1_update} {NOR2: update unless saving or tap_cmd_save}
loads _40530_/Y eco1_update {_40531_/B _40535_/A _43977_/B} {the update's loads take the new net}
