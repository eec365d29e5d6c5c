design = "designs/mud_head.eco.json"

# The ECO starts from the base's routed head, whose floorplan, pins and clock
# tree stay as they are.
[frozen]
start = "build/backend/mud_head/results/asap7/mud_head/base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]

# at most 1% of the base's 20,931 placed cells added or moved
[[goal]]
figure = "eco_cells_changed"
value = "cells_added + cells_moved"
max = 209.0
