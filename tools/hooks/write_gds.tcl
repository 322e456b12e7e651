# the layout tool's own GDS writer: the design with the kit's cell layouts
write_gds -tech $::env(KLAYOUT_TECH) -cells $::env(CELL_GDS) [file join $::final_dir final.gds]
