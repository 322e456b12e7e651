# hold buffers of a final database, at either level, by the endpoint that each chain serves.
# Generalized from the top's census (flow/top/hold_census.tcl, which stays as it is): the same
# chain walk, five classes (register data, SRAM inputs, scan inputs, ports, other) beside the
# detailed ones, and the list of buffered endpoints for the timing of each class.
# Reads CENSUS_DB; writes CENSUS_OUT (the table) and CENSUS_ENDS (one buffered endpoint a line:
# class, instance, pin, buffers in the chains that reach it).
# A hold buffer is an instance that the router's repair named hold*.

# masters of the kit's SRAM macros and of the hardened partition (top's settings, macro_lefs); the
# tap store's by TOP_STORE_MASTER (default release 1.4's)
set sram_masters [list fakeregfile_64x64 [expr {[info exists ::env(TOP_STORE_MASTER)] && $::env(TOP_STORE_MASTER) ne "" ? $::env(TOP_STORE_MASTER) : "fakeram7_64x256"}]]
set partition_master tceq_sc
# the five classes of the census, in the order of the record
set classes_of_record {{register data} {SRAM inputs} {scan inputs} {ports} {other}}

foreach key {CENSUS_DB CENSUS_OUT CENSUS_ENDS} {
  if {![info exists ::env($key)] || $::env($key) eq ""} {
    puts "hold_census: $key is not set"
    exit 1
  }
}
set block_db $::env(CENSUS_DB)
if {![file exists $block_db]} {
  puts "hold_census: no database $block_db"
  exit 1
}
read_db $block_db
set block [ord::get_db_block]

proc is_hold {inst} {
  return [string match hold* [$inst getName]]
}

proc is_register {master} {
  return [expr {[string match SDF* $master] || [string match DFF* $master]}]
}

# detailed class of one load pin
proc pin_class {iterm} {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  set pin [[$iterm getMTerm] getName]
  set name [$inst getName]
  if {$master in $::sram_masters} {
    return "SRAM input"
  }
  if {$master eq $::partition_master} {
    if {[string match scan_in* $pin]} {
      return "partition scan input"
    }
    return "partition input"
  }
  if {[is_register $master] && $pin eq "SI"} {
    return "scan input (SI)"
  }
  if {[is_register $master] && $pin eq "SE"} {
    return "scan enable (SE)"
  }
  if {[regexp {u_sync|u_rst_sync|stage1} $name]} {
    return "synchronizer"
  }
  if {[is_register $master] && $pin eq "D"} {
    return "register data"
  }
  return "other ($master/$pin)"
}

# class of record of a detailed class
proc record_class {detail} {
  switch -glob -- $detail {
    "register data" { return "register data" }
    "SRAM input" { return "SRAM inputs" }
    "scan input (SI)" - "partition scan input" { return "scan inputs" }
    "output port" - "partition input" { return "ports" }
    default { return "other" }
  }
}

# class of the driver of a chain's first hold buffer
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
      if {$master in $::sram_masters} {
        return "SRAM output"
      }
      if {$master eq $::partition_master} {
        return "partition output"
      }
      if {[is_register $master]} {
        return "register"
      }
      return "logic"
    }
  }
  return "undriven"
}

# load pins that a hold buffer's chain reaches: iterms, or "port NAME"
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

proc load_detail {load} {
  if {[string match "port *" $load]} {
    return "output port"
  }
  return [pin_class $load]
}

proc load_key {load} {
  if {[string match "port *" $load]} {
    return [list port [lindex $load 1]]
  }
  return [list [[$load getInst] getName] [[$load getMTerm] getName]]
}

set census [dict create]
set record [dict create]
set sources [dict create]
set ends [dict create]
set total 0
set heads 0
set behind 0
foreach inst [$block getInsts] {
  if {![is_hold $inst]} {
    continue
  }
  incr total
  set details {}
  foreach load [chain_loads $inst] {
    set detail [load_detail $load]
    lappend details $detail
    set key [load_key $load]
    if {![dict exists $ends $key]} {
      dict set ends $key [list [record_class $detail] 0]
    }
    dict set ends $key [list [record_class $detail] [expr {[lindex [dict get $ends $key] 1] + 1}]]
  }
  set details [lsort -unique $details]
  if {[llength $details] == 1} {
    set detail [lindex $details 0]
    set class [record_class $detail]
  } elseif {[llength $details] == 0} {
    set detail "no load"
    set class other
  } else {
    set detail "mixed: [join $details {, }]"
    set records [lsort -unique [lmap one $details {record_class $one}]]
    set class [expr {[llength $records] == 1 ? [lindex $records 0] : "other"}]
  }
  dict incr census $detail
  dict incr record $class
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
    dict incr sources "[driver_class $inst] -> $class"
  } else {
    incr behind
  }
}

set out [open $::env(CENSUS_OUT) w]
puts $out "hold buffers of [file tail $block_db] ([$block getName]): $total in all, $heads chains, $behind behind another hold buffer"
puts $out ""
puts $out "by class of record (a mixed chain counts in its class where all its loads share one, else other)"
set sum 0
foreach class $::classes_of_record {
  set count [expr {[dict exists $record $class] ? [dict get $record $class] : 0}]
  incr sum $count
  set nends 0
  dict for {key value} $ends {
    if {[lindex $value 0] eq $class} {
      incr nends
    }
  }
  puts $out [format "%6d  %-14s  %5d endpoints" $count $class $nends]
}
puts $out ""
puts $out "by the pins that the chains feed"
foreach {key count} [lsort -stride 2 -index 1 -integer -decreasing $census] {
  puts $out [format "%6d  %s" $count $key]
}
puts $out ""
puts $out "chains ($heads) by the driver of their first hold buffer and the class that they feed"
foreach {key count} [lsort -stride 2 -index 1 -integer -decreasing $sources] {
  puts $out [format "%6d  %s" $count $key]
}
close $out

set list [open $::env(CENSUS_ENDS) w]
dict for {key value} $ends {
  puts $list [join [list [lindex $value 0] [lindex $key 0] [lindex $key 1] [lindex $value 1]] \t]
}
close $list
if {$sum != $total} {
  puts "hold_census: classes hold $sum of $total buffers"
  exit 1
}
puts "hold_census: $total hold buffers, [dict size $ends] endpoints"
