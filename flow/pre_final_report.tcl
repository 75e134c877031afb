# M8 AND M9 RESISTANCE
# The platform gives the two top layers no resistance, and the drop analysis stops on them.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
