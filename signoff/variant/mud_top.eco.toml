design = "designs/mud_top.eco.json"

# The top keeps the base's routed database, and only the partitions' layouts
# and views under it are the ECO revision's.
[frozen]
start = "build/backend/mud_top/results/asap7/mud_top/base/6_final.odb"
keep = ["ports", "netlist", "clock_tree", "placement", "pins", "pin_order", "outline"]

# at most 1% of the top's own 25,000 cells added or moved, as in the partitions
[[goal]]
figure = "eco_cells_changed"
value = "cells_added + cells_moved"
max = 250.0
