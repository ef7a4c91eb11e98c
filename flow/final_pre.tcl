# Before the final report

# Give M8 and M9 the extraction rules' resistance
# The platform leaves them without one, and the drop analysis stops (PSM-0021) on the M8 and M9 mesh.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
