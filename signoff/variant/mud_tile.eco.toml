design = "designs/mud_tile.eco.json"

# The ECO starts from the base's routed tile, whose floorplan, pins and clock
# tree stay as they are.
[frozen]
start = "build/backend/mud_tile_fix/results/asap7/mud_tile/base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
except = ["u_step.context_active_q*"]
reason = "u_step.context_active_q[0] to [2] are ECO 2's layer-active flip-flops, one per step context, and each is a new sink of the clock tree, on the leaf net nearest to it among those that clock the context registers, with no buffer or gate added"

# at most 1% of the base's 21,357 placed cells added or moved
[[goal]]
figure = "eco_cells_changed"
value = "cells_added + cells_moved"
max = 213.0
