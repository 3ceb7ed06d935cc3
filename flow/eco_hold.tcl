# Hold is repaired once more on the routed wires, in every mode that the
# layout times. The margin covers the few ps by which sign-off's own
# extraction has read hold worse than the router's estimate.
repair_timing -hold -hold_margin 10
