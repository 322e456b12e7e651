# picture of a stage's DEF: TOP_PICTURE_DEF in, TOP_PICTURE out (a PNG)
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_64x64.lef
read_lef $platform/lef/fakeram7_64x256.lef
read_lef $platform/lef/fakeram7_256x256.lef
read_lef $platform/lef/fakeram7_256x32.lef
read_lef $::env(TOP_SC_LEF)
read_def $::env(TOP_PICTURE_DEF)

# cells and signal wires alone: the grid's wires are left out of the picture
if {[info exists ::env(TOP_PICTURE_NO_GRID)]} {
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      foreach swire [$net getSWires] {
        odb::dbSWire_destroy $swire
      }
    }
  }
}

gui::set_display_controls "*" visible true
gui::set_display_controls "Instances/Physical/*" visible true
gui::set_display_controls "Misc/Instances/names" visible true
if {[info exists ::env(TOP_PICTURE_LAYERS)]} {
  gui::set_display_controls "Layers/*" visible false
  foreach layer $::env(TOP_PICTURE_LAYERS) {
    gui::set_display_controls "Layers/$layer" visible true
  }
}
if {[info exists ::env(TOP_PICTURE_AREA)]} {
  save_image -area $::env(TOP_PICTURE_AREA) -resolution 0.12 $::env(TOP_PICTURE)
} else {
  save_image -resolution 0.25 $::env(TOP_PICTURE)
}
exit
