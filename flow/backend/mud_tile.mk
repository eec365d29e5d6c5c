include $(MUD_FLOW)/backend/partition.mk

# detailed route
# The tile's first full route came down to 9 violations by its fifth
# iteration and held them through every later one, at three to ten minutes
# each. The route stops after twelve, and what is left is mended by the
# routing ECO stage (route_eco.tcl) on the routed database.
export DETAILED_ROUTE_END_ITERATION = 12
