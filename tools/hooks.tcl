# hooks: commands of the layout tool's own, which the stage scripts ask for by name
proc tool_hook {name} {
  set file [file join tools hooks $name.tcl]
  if {[file exists $file]} { uplevel #0 [list source $file] }
}
