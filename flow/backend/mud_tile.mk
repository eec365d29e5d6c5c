include $(MUD_FLOW)/backend/partition.mk

# The routed tile had two port registers beside its clock port 52.0 and
# 46.4 ps early at SS against the 45.45 ps that sign-off allows. After the
# tree, every port register more than 20 ps early with placement wires gets
# a pad buffer at its clock pin (port_clock_pad.tcl).
export MUD_PORT_CLOCK_WINDOW = 20
export MUD_PORT_CLOCK_BUFFER = BUFx4_ASAP7_75t_L
