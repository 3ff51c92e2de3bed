# RXD CAPTURE FLOPS
# The flops that sample rxd are put in one block beside the rxd pins, in the pins' order from
# the north, so that the tree can give them a single leaf.
set rx_clk_pin [[ord::get_db_block] findBTerm rx_clk]
lassign [$rx_clk_pin getFirstPinLocation] found rx_clk_x rx_clk_y
mpa::place_west_block [mpa::port_flops [mpa::bus_bits rxd 20 ascending]] 2 0.54 [ord::dbu_to_microns $rx_clk_y]
detailed_placement
optimize_mirroring
check_placement -verbose

# SUPPLY OF ADDED CELLS
# Buffers from the resizer come in without supply connections.
global_connect
