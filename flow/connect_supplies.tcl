# Supplies of new cells

# Connect the port, repair and scan buffers that placement added
# The stock flow connects them only in its final report.
global_connect
