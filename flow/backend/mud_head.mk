include $(MUD_FLOW)/backend/partition.mk

# The head's gates stay whole, since none of its gated nets is wider than the
# head's half perimeter. Its first pass routed clean that way, and copies of
# its 26 gates at 16 um added 301 gates and their balancing buffers.
export MUD_CLOCK_GATE_SPAN = 200

# Hold at the fast corner read 7 ps worse on the extracted layout than at
# global route (+10.0 to +2.7 ps, at the reciprocal table's inputs from the
# ring ports), so the head repairs to 18 ps to keep the flat-timing margin.
export HOLD_SLACK_MARGIN = 18

# A 106-load net from a placement buffer read 333 ps of slew once routed,
# against the 320 ps limit that repair at global route had met. Repairs aim
# 20% below the limits.
export SLEW_MARGIN = 20

# The routed head missed SS setup by 0.7 ps on one SRAM read path
# (rd_out[1] to u_finalize.u_quadrature.partial[33]) that repair at global
# route had met, so setup repairs aim 5 ps above zero.
export SETUP_SLACK_MARGIN = 5

# Port registers more than 12 ps before the head's mean clock arrival get a
# pad at their clock pin, as in the tile, so that the top's inter-partition
# registers stay within 30 ps of their flat mean (port_clock_pad.tcl).
export MUD_PORT_CLOCK_WINDOW = 12
export MUD_PORT_CLOCK_BUFFER = BUFx4_ASAP7_75t_L
