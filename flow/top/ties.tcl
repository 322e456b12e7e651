# shared tie cells at the SRAMs: after repair_tie_fanout has given each tied pin a tie cell of its own,
# the tied pins of one macro on one tie kind are taken in groups of neighbours along the macro's pin
# edge, and each group is served by the group's middle tie cell; the others go. Found by query: a
# tie cell whose only load is an SRAM pin. The kept cells and their nets are dont_touch.

# tie cells of the database whose single load is a pin of a macro other than a partition
proc macro_ties {} {
  set ties {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match TIE* $master]} {
      continue
    }
    set output ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set output $iterm
      }
    }
    if {$output eq "" || [$output getNet] eq "NULL"} {
      continue
    }
    set loads [lsearch -all -inline -not -exact [[$output getNet] getITerms] $output]
    if {[llength $loads] != 1 || [[$output getNet] getBTerms] ne ""} {
      continue
    }
    set load [lindex $loads 0]
    set load_master [[$load getInst] getMaster]
    if {![$load_master isBlock] || [$load_master getName] eq "tceq_sc"} {
      continue
    }
    lappend ties [list $inst $master $load]
  }
  return $ties
}

# centre of a pin along y, um
proc pin_y {iterm} {
  set box [$iterm getBBox]
  return [to_um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# groups of at most max_loads pins, each within max_span um along the pin edge, in y order
proc tie_groups {entries max_loads max_span} {
  set sorted [lsort -real -index 3 [lmap entry $entries { concat $entry [pin_y [lindex $entry 2]] }]]
  set groups {}
  set group {}
  foreach entry $sorted {
    set y [lindex $entry 3]
    if {[llength $group] && ([llength $group] >= $max_loads || $y - [lindex $group 0 3] > $max_span)} {
      lappend groups $group
      set group {}
    }
    lappend group $entry
  }
  if {[llength $group]} {
    lappend groups $group
  }
  return $groups
}

# one tie cell a group: the middle entry's cell keeps its net, the group's other pins join it
proc share_ties {max_loads max_span} {
  set by_key [dict create]
  foreach entry [macro_ties] {
    lassign $entry inst master load
    dict lappend by_key "[[$load getInst] getName] $master" $entry
  }
  set before 0
  set after 0
  dict for {key entries} $by_key {
    foreach group [tie_groups $entries $max_loads $max_span] {
      set keeper [lindex $group [expr {[llength $group] / 2}]]
      set net [[lindex $keeper 2] getNet]
      foreach entry $group {
        incr before
        if {$entry eq $keeper} {
          continue
        }
        lassign $entry inst master load
        set old_net [$load getNet]
        $load disconnect
        $load connect $net
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $old_net
      }
      # the router's design repair gives every tied pin its own cell again unless the net is kept
      [lindex $keeper 0] setDoNotTouch 1
      $net setDoNotTouch 1
      incr after
    }
  }
  puts "ties: $before tied SRAM pins served by $after tie cells (groups of at most $max_loads pins within $max_span um)"
}
