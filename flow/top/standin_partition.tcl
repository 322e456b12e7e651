# stand-in abstract of tceq_sc until the partition's own LEF exists.
# usage: tclsh standin_partition.tcl OUT.lef
# outline from the plan: 28,000 instances at 58% in a 1:2 outline, about 56 x 112 um

set site_width 0.054
set row_height 0.27
set sites 1038
set rows 414
set m5_pitch 0.048
set m5_offset 0.012
set pin_width 0.024
set pin_depth 0.192

# ports of tceq_sc, in edge order from west to east (interface document, partition ports)
set ports {
  {smp_data 48 INPUT} {smp_valid 1 INPUT} {smp_frame 1 INPUT} {smp_odd 1 INPUT}
  {rst_sync_n 1 INPUT} {div_clr 1 INPUT}
  {hist_data 96 INPUT} {hist_valid 1 INPUT} {hist_pop 1 OUTPUT}
  {clk_dsp 1 INPUT}
  {tap_in_data 56 INPUT} {tap_in_valid 1 INPUT} {tap_cmd_save 1 INPUT} {tap_cmd_restore 1 INPUT}
  {tap_out_data 56 OUTPUT} {tap_out_valid 1 OUTPUT} {sts_busy 1 OUTPUT}
  {cfg_enable 1 INPUT} {cfg_freeze 1 INPUT} {cfg_step 3 INPUT}
  {dec_data 7 OUTPUT} {dec_valid 1 OUTPUT}
  {scan_en 1 INPUT} {scan_mode 1 INPUT} {scan_in 4 INPUT} {scan_out 4 OUTPUT}
}

proc pin_names {ports} {
  set names {}
  foreach port $ports {
    lassign $port name width direction
    if {$width == 1} {
      lappend names [list $name $direction]
    } else {
      for {set bit 0} {$bit < $width} {incr bit} {
        lappend names [list "$name\[$bit\]" $direction]
      }
    }
  }
  return $names
}

set width [format %.3f [expr {$sites * $site_width}]]
set height [format %.3f [expr {$rows * $row_height}]]
set pins [pin_names $ports]
set tracks [expr {int(($width - 2 * $m5_offset) / $m5_pitch)}]
# two tracks a pin, centred on the edge
set first [expr {($tracks - 2 * [llength $pins]) / 2}]

set out [open [lindex $argv 0] w]
puts $out "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n"
puts $out "MACRO tceq_sc\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  FOREIGN tceq_sc 0 0 ;"
puts $out "  SIZE $width BY $height ;\n  SYMMETRY X Y ;"
set index 0
foreach pin $pins {
  lassign $pin name direction
  set x [expr {$m5_offset + ($first + 2 * $index) * $m5_pitch}]
  set use [expr {$name eq "clk_dsp" ? "CLOCK" : "SIGNAL"}]
  puts $out "  PIN $name\n    DIRECTION $direction ;\n    USE $use ;\n    PORT\n      LAYER M5 ;"
  puts $out [format "        RECT %.3f 0.000 %.3f %.3f ;" [expr {$x - $pin_width / 2}] [expr {$x + $pin_width / 2}] $pin_depth]
  puts $out "    END\n  END $name"
  incr index
}
# supply straps on M5, as the partition's grid ends there
foreach {net use offset} {VDD POWER 1.404 VSS GROUND 4.104} {
  puts $out "  PIN $net\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT\n      LAYER M5 ;"
  for {set x $offset} {$x < $width - 0.5} {set x [expr {$x + 5.4}]} {
    puts $out [format "        RECT %.3f 0.500 %.3f %.3f ;" [expr {$x - 0.06}] [expr {$x + 0.06}] [expr {$height - 0.5}]]
  }
  puts $out "    END\n  END $net"
}
puts $out "  OBS"
foreach layer {M1 M2 M3 M4} {
  puts $out "    LAYER $layer ;\n      RECT 0.000 0.000 $width $height ;"
}
puts $out [format "    LAYER M5 ;\n      RECT 0.000 0.400 %s %s ;" $width $height]
puts $out "  END\nEND tceq_sc\n\nEND LIBRARY"
close $out
