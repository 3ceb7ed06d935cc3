# The speed grade's last repair reads the routed wires themselves: hold,
# then setup a few cells at a time without moving cells. On the global
# routes the hold buffers of the north inputs took the last picoseconds of
# their setup (-4.1 ps at slice_res_entry[6] in run fast6). A full setup
# repair touched 10,148 nets. The margins cover what remains between this
# timing and sign-off's: setup up to 0.74 ps and hold up to 0.24 ps
# better here, at input ports (run record Timing correlation with
# sign-off).
load_extraction eco_input
repair_timing -hold -hold_margin 0.5
repair_timing -setup -setup_margin 1 -few_cells -skip_cell_moves
