# a bad floorplan for the check to refuse: a channel of 14 um and a history macro turned on its side
# TOP_STORE_MASTER: the tap store's master (default release 1.4's)
set store_master [expr {[info exists ::env(TOP_STORE_MASTER)] && $::env(TOP_STORE_MASTER) ne "" ? $::env(TOP_STORE_MASTER) : "fakeram7_64x256"}]
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) { read_lef $lef }
read_lef $::env(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
read_lef $::env(PLATFORM_DIR)/lef/$store_master.lef
read_lef $::env(TOP_SC_LEF)
read_db $::env(STAGE_IN)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {u_sc[23]$} $name]} {
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + 11 * $dbu}] $y
  }
  if {[string match *hist_x0* $name] && [[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R90
  }
}
write_db $::env(STAGE_OUT)
