# Ahead of global routing: the clock wire setting again, since each step reloads the platform's,
# and both modes for the repairs that follow

set_wire_rc -clock -layer M5
source $::env(FLOW_DIR)/modes.tcl
