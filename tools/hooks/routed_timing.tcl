# Timing repair on the detailed routes: the layout tool repairs on extracted wires, routes the
# changes and extracts again, and takes back a round that lost.
repair_routed_timing -setup_margin $::settings(setup_margin) -hold_margin $::settings(hold_margin)
