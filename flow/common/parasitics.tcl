# Wire parasitics for placement and repair estimates

source $::env(PLATFORM_DIR)/setRC.tcl

# Clock trees are built on M5, which has less than half the resistance of the
# platform's clock wire figure.
set_wire_rc -clock -layer M5

# The platform gives M8 and M9 no resistance, which stops the grid analysis.
# These are the extraction rules' figures.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
