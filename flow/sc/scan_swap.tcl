# scan swap: every plain flop becomes its scan twin; scan_en drives the enables, inputs stay open until stitching
source flow/sc/common.tcl

load_stage ss
set db [ord::get_db]
set block [ord::get_db_block]

set enable_net [[$block findBTerm scan_en] getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $enable_net
}

# the twin has two more pins, so the flop is made anew under its name with its nets
proc replace_flop {block inst master enable_net} {
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} { dict set nets [[$iterm getMTerm] getName] [$iterm getNet] }
  }
  set attributes [list [$inst getOrient] [$inst getPlacementStatus]]
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block $master $name]
  dict for {pin net} $nets { [$twin findITerm $pin] connect $net }
  [$twin findITerm SE] connect $enable_net
}

set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![[$inst getMaster] isSequential]} continue
  set twin ""
  foreach {plain scan} $sc_scan_map {
    if {[string match ${plain}_* $name]} { set twin [string map [list $plain $scan] $name] }
  }
  if {$twin eq ""} { lappend kept "[$inst getName] ($name)"; continue }
  set master [$db findMaster $twin]
  if {$master eq "NULL"} { error "scan_swap: no cell $twin" }
  replace_flop $block $inst $master $enable_net
  incr swapped
}
puts "scan_swap: $swapped flops swapped, [llength $kept] sequential cells kept"
foreach item [lsort -unique [lmap item $kept { lindex $item end }]] { puts "scan_swap: kept [llength [lsearch -all $kept *$item]] of $item" }

report_area
save_stage
