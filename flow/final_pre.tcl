# M8 and M9 have no resistance in the platform, which stops the drop analysis
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# supply pins of the cells that the tree, repair and fill added
global_connect
