# hold buffers of a stage by the endpoint that each chain serves (R4 of the design review): reads
# CENSUS_DB, writes a table to CENSUS_OUT. A hold buffer is an instance that repair named hold*; its
# chain is followed through other hold buffers to the pins that it feeds.
set block_db $::env(CENSUS_DB)
read_db $block_db
set block [ord::get_db_block]

proc is_hold {inst} {
  return [string match hold* [$inst getName]]
}

# the class of one load pin
proc pin_class {iterm} {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  set pin [[$iterm getMTerm] getName]
  set name [$inst getName]
  if {$master in {fakeregfile_64x64 fakeram7_64x256 fakeram7_256x256 fakeram7_256x32}} {
    return "SRAM input"
  }
  if {$master eq "tceq_sc"} {
    if {[string match scan_in* $pin]} {
      return "partition scan input"
    }
    return "partition input"
  }
  if {$pin eq "SI"} {
    return "scan input (SI)"
  }
  if {[regexp {u_sync|u_rst_sync|stage1} $name]} {
    return "synchronizer"
  }
  if {[string match SDF* $master] || [string match DFF* $master]} {
    return "register data"
  }
  return "other ($master/$pin)"
}

# the class of the driver of a chain's first hold buffer
proc driver_class {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    foreach bterm [$net getBTerms] {
      return "input port"
    }
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      set master [[[$driver getInst] getMaster] getName]
      if {$master in {fakeregfile_64x64 fakeram7_64x256 fakeram7_256x256 fakeram7_256x32}} {
        return "SRAM output"
      }
      if {$master eq "tceq_sc"} {
        return "partition output"
      }
      if {[string match SDF* $master] || [string match DFF* $master]} {
        return "top register"
      }
      return "top logic"
    }
  }
  return "undriven"
}

# the load pins that a hold buffer's chain reaches
proc chain_loads {inst} {
  set loads {}
  set todo [list $inst]
  while {[llength $todo]} {
    set current [lindex $todo 0]
    set todo [lrange $todo 1 end]
    foreach iterm [$current getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach load [[$iterm getNet] getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        if {[is_hold [$load getInst]]} {
          lappend todo [$load getInst]
        } else {
          lappend loads $load
        }
      }
      foreach bterm [[$iterm getNet] getBTerms] {
        lappend loads "port [$bterm getName]"
      }
    }
  }
  return $loads
}

set census [dict create]
set sources [dict create]
set total 0
set heads 0
foreach inst [$block getInsts] {
  if {![is_hold $inst]} {
    continue
  }
  incr total
  set classes {}
  foreach load [chain_loads $inst] {
    if {[string match "port *" $load]} {
      lappend classes "output port"
    } else {
      lappend classes [pin_class $load]
    }
  }
  set classes [lsort -unique $classes]
  set key [expr {[llength $classes] == 1 ? [lindex $classes 0] : ([llength $classes] == 0 ? "no load" : "mixed: [join $classes {, }]")}]
  dict incr census $key
  set head 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      foreach driver [[$iterm getNet] getITerms] {
        if {[$driver isOutputSignal] && [is_hold [$driver getInst]]} {
          set head 0
        }
      }
    }
  }
  if {$head} {
    incr heads
    dict incr sources "[driver_class $inst] -> $key"
  }
}
set out [open $::env(CENSUS_OUT) w]
puts $out "hold buffers of [file tail $block_db] by the pins that their chains feed; [format %d $total] in all"
foreach {key count} [lsort -stride 2 -index 1 -integer -decreasing $census] {
  puts $out [format "%6d  %s" $count $key]
}
puts $out ""
puts $out "chains ($heads) by the driver of their first hold buffer and the pins that they feed"
foreach {key count} [lsort -stride 2 -index 1 -integer -decreasing $sources] {
  puts $out [format "%6d  %s" $count $key]
}
close $out
puts "hold_census: $total hold buffers"
