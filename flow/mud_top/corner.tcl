# one corner a session, the partitions by their own corner's view
set corner $::env(MUD_CORNER)
source $::env(PLATFORM_TCL)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/$::env(MUD_STAGE).odb
if {[file exists $::env(RESULTS_DIR)/$::env(MUD_STAGE).spef]} {
  read_spef $::env(RESULTS_DIR)/$::env(MUD_STAGE).spef
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
set ::clock_tree_built 1
