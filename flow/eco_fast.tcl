# The speed grade's last repair reads the routed wires themselves. Hold
# is repaired once more with the margin of release 1.1, then setup a few
# cells at a time and without moving cells. At 625 ps the hold buffers
# that the repair on global routes puts on the north inputs take the last
# picoseconds of their setup (-4.1 ps at slice_res_entry[6] in run
# fast6), and a full setup repair there touched 10,148 nets and left hold
# at 4.1 ps.
load_extraction eco_input
repair_timing -hold -hold_margin 10
repair_timing -setup -setup_margin 3 -few_cells -skip_cell_moves
