# picture of an ECO: the level's final DEF with its signal wiring hidden, the nets that the ECO
# joins highlighted and the used spares selected, PICTURE_MARGIN_UM around the spares; openroad reads
# the DEF in its GUI, offscreen (select needs it), and the layout tool draws none
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) { read_lef $lef }
read_def $::env(PICTURE_DEF)

set nets [split $::env(PICTURE_NETS) " "]
set insts [split $::env(PICTURE_INSTS) " "]
set block [ord::get_db_block]
set margin [expr {$::env(PICTURE_MARGIN_UM) * [$block getDbUnitsPerMicron]}]
lassign {1e18 1e18 -1e18 -1e18} x0 y0 x1 y1
foreach name $nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "picture: no net $name" }
  select -type Net -name $name -highlight 0
}
foreach name $insts {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "picture: no instance $name" }
  select -type Inst -name $name -highlight 1
  set box [$inst getBBox]
  set x0 [expr {min($x0, [$box xMin])}]; set y0 [expr {min($y0, [$box yMin])}]
  set x1 [expr {max($x1, [$box xMax])}]; set y1 [expr {max($y1, [$box yMax])}]
}
set um [$block getDbUnitsPerMicron]
set area [list [expr {($x0 - $margin) / $um}] [expr {($y0 - $margin) / $um}] [expr {($x1 + $margin) / $um}] [expr {($y1 + $margin) / $um}]]
save_image -width 700 -area $area \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
  $::env(PICTURE_PNG)
exit
