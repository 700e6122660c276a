source $::env(PLATFORM_DIR)/setRC.tcl

# The platform gives M8 and M9 no resistance, which stops the drop analysis on the bump straps. These are
# the kit's extraction values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Clock nets below the trunk run on M5 and above, so they are estimated with M5's values rather than the
# platform's 51 ohm/um.
set_wire_rc -clock -layer M5
