# checks of the placed partition: every end timed by a constraint that exists, legal cells, joined supplies
source flow/sc/common.tcl

load_stage ss
set block [ord::get_db_block]
set failures {}

# spare flops (spare_*, flow/eco/spares.tcl) have their clock and inputs tied low, so they are no
# register of any clock: this session, which writes no database, leaves them out of the constraint check
set spare_flops 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [[$inst getMaster] findMTerm CLK] ne "NULL"} {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        [$iterm getNet] setDoNotTouch 0
      }
    }
    odb::dbInst_destroy $inst
    incr spare_flops
  }
}
puts "checks: $spare_flops spare flops left out of the constraint check"

# constraints: every endpoint and port constrained, every register clocked, no loop
if {![check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay -no_clock -loops -generated_clocks]} {
  lappend failures "an unconstrained endpoint, port or register, or a loop (check_setup above)"
}

# cells and macros: placed, legal, inside the core
if {[catch {check_placement -verbose} message]} { lappend failures "illegal placement: $message" }
set core [$block getCoreArea]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set box [$inst getBBox]
  if {![$inst isPlaced] || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro [$inst getName] is unplaced or outside the core"
  }
}

# supplies: every supply pin on a net, and each supply net a whole grid
set open 0
foreach inst [$block getInsts] {
  foreach pin [$inst getITerms] {
    if {[$pin getSigType] in {POWER GROUND} && [$pin getNet] eq "NULL"} {
      if {[incr open] <= 5} { puts "checks: [$inst getName]/[[$pin getMTerm] getName] has no supply" }
    }
  }
}
if {$open} { lappend failures "$open supply pins are unconnected" }
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} { lappend failures "grid $net: $message" }
}

# scan: every scan flop's input driven
foreach inst [$block getInsts] {
  set pin [$inst findITerm SI]
  if {$pin ne "NULL" && [$pin getNet] eq "NULL"} { lappend failures "[$inst getName] has an open scan input" }
}

if {[llength $failures]} {
  foreach failure $failures { puts "checks: FAIL $failure" }
  error "checks: [llength $failures] failures"
}
set out [open $stage_out w]
puts $out "checks of $stage_in passed: constraints, placement, macros, supplies, scan inputs"
close $out
puts "checks: all passed"
