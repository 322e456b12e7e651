# picture of a stage's layout from its DEF: openroad reads the DEF, the layout tool draws none
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) { read_lef $lef }
read_def $::env(PICTURE_DEF)
# cells by kind, no supply straps, so that the placement shows
save_image -width 700 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(PICTURE_PNG)
