source $::env(PLATFORM_DIR)/setRC.tcl

# The platform's clock wire (51 ohm/um) averages every layer, but the tree routes on M4 and
# above, so its wires are estimated as M5 (19 ohm/um).
set_wire_rc -clock -layer M5
