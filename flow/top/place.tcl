# SUPPLY OF ADDED CELLS
# Buffers from the resizer come in without supply connections.
global_connect
