# one fault in a copy of the placed partition, for the checks that must refuse it
source flow/sc/common.tcl
read_kit ss
read_db $stage_in
set block [ord::get_db_block]
set damage $::env(DAMAGE)
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SI] ne "NULL"} { set flop $inst; break }
}
switch $damage {
  macro {
    # a cell off its row and site, as an illegal macro would stand
    lassign [$flop getLocation] x y
    $flop setLocation [expr {$x + 1}] [expr {$y + 1}]
  }
  supply {
    [$flop findITerm VDD] disconnect
  }
  default { error "damage: no fault $damage" }
}
puts "damage: $damage on [$flop getName]"
write_db $stage_out
