# SUPPLY CONNECTIONS

# Buffers from the repair after global routing have their supply pins on no
# net until they are connected here.
global_connect
