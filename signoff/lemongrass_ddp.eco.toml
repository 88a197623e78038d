# FROZEN
# The SRAM places and the power grid's shapes are compared with the base by scripts/eco_frozen.tcl.
[frozen]
start = "build/flow/8_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["TopMetal1"]
reason = "the ECOs' new flops hang on existing clock leaves, which gain those sinks"

# ECO BUDGET
[[goal]]
figure = "cells_added"
max = 300

[[goal]]
figure = "cells_moved_pct"
value = "100 * cells_moved / (placed_cells - cells_added + cells_removed)"
max = 1.0
