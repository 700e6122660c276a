source $::env(PLATFORM_DIR)/setRC.tcl

# The platform takes clock wires at 51 ohm/um. The tree will run on M5 and
# above, so clock nets get M5's values instead.
set_wire_rc -clock -layer M5
