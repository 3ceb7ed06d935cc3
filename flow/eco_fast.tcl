# The speed grade's last repair reads the routed wires themselves: hold
# with 5 ps of margin, then setup a few cells at a time without moving
# cells. On the global routes the hold buffers of the north inputs took
# the last picoseconds of their setup (-4.1 ps at slice_res_entry[6] in
# run fast6). A full setup repair touched 10,148 nets and left hold at 4.1
# ps, and 10 ps of hold margin added 1,092 buffers and 64.1% utilization.
# Sign-off's extraction read setup 3.6 ps lower than this one (run fast9),
# so the setup margin is 12 ps.
load_extraction eco_input
repair_timing -hold -hold_margin 5
repair_timing -setup -setup_margin 12 -few_cells -skip_cell_moves
