# SUPPLY CONNECTIONS

# Clones, scan links, port buffers and repair buffers arrive after the grid,
# with their supply pins on no net until they are connected here.
global_connect
