# the layout tool's own GDS writer for the top: the kit's cells and the partition's layout; the
# kit's SRAMs ship no layout
write_gds -tech $::env(KLAYOUT_TECH) -cells [concat $::env(CELL_GDS) $::env(TOP_SC_GDS)] \
  -allow_empty {fake.*} $::gds_out
