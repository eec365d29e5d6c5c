include $(MUD_FLOW)/backend/partition.mk

# The routed tile had two port registers beside its clock port 52.0 and
# 46.4 ps early at SS against the 45.45 ps that sign-off allows. After the
# tree, every port register more than MUD_PORT_CLOCK_WINDOW ps early with
# placement wires gets a pad buffer at its clock pin (port_clock_pad.tcl).
# Across the hierarchy the top's inter-partition registers must lie within
# 30 ps of their flat mean, and u_tile3's link receivers read -30.8 ps there
# with a window of 20 ps, so the window is now 12 ps.
export MUD_PORT_CLOCK_WINDOW = 12
export MUD_PORT_CLOCK_BUFFER = BUFx4_ASAP7_75t_L

# The rebuilt tile of b8cda74 missed slew by 2.9 ps at five enable pins of
# estimate entry 0's gate copies (322.9 ps at SS), which repair at global
# route had met, so repairs aim 20% below the limits, as in the head.
export SLEW_MARGIN = 20

# A BUFx16f on the north SRAM's clock pin, at the die's edge, raised the
# tile's VSS drop to 0.543% against 0.5% (a BUFx8 there gave 0.44%), so
# the tile's SRAM clock buffers stop at BUFx12.
export MUD_SRAM_CLOCK_BUFFERS = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L

# Hold repair keeps the shared 10 ps. At 20 ps the tree stage added 4,028
# hold buffers (1,603 at 10 ps), 2,662 of them right at a scan input, and
# the detailed route kept more violations in every iteration (2,124 after
# the third, against 1,807).
