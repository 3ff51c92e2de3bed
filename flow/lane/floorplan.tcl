set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set middle_y [ord::dbu_to_microns [expr {([$die yMin] + [$die yMax]) / 2}]]

# PHY PINS
# rxd comes in bit order around the clock, so that the capture flops can share one leaf.
set west [concat [mpa::bus_bits rxd 10 ascending] rx_clk [lrange [mpa::bus_bits rxd 20 ascending] 10 end] rx_rst_n]
mpa::place_pins west $west -centre rx_clk -at $middle_y -pitch 0.864

# CORE SIDE PINS
# The ring enters at the north end and leaves at the south end, as it runs from lane to lane.
set east [concat \
  ring_in_valid [mpa::bus_bits ring_in_data 8 ascending] ring_clk ring_rst_n \
  [mpa::bus_bits lane_id 2 ascending] scan_en [mpa::bus_bits scan_in 4 ascending] \
  pay_credit pay_valid [mpa::bus_bits pay_tag 2 ascending] [mpa::bus_bits pay_data 32 ascending] \
  core_clk core_rst_n \
  evt_credit evt_valid [mpa::bus_bits evt_index 8 ascending] lane_ready lane_locked \
  [mpa::bus_bits scan_out 4 ascending] ring_out_valid [mpa::bus_bits ring_out_data 8 ascending]]
mpa::place_pins east $east -centre core_clk -at $middle_y -pitch 0.768

# FEC SRAM
# Flush with the north edge of the core at mid-width, unrotated, so its pins face west
# toward the syndrome, buffer and correction logic.
set sram [mpa::find_macro fakeregfile_128x64]
if {[llength $sram] != 1} {
  error "floorplan: expected one fakeregfile_128x64, found [llength $sram]"
}
# Its pins sit on M4 tracks, so the corner is rounded down to the M4 pitch to stay in the core.
set master [$sram getMaster]
set pitch [[[ord::get_db_tech] findLayer M4] getPitch]
set sram_x [expr {([$core xMin] + [$core xMax] - [$master getWidth]) / 2 / $pitch * $pitch}]
set sram_y [expr {([$core yMax] - [$master getHeight]) / $pitch * $pitch}]
mpa::place_macro $sram [ord::dbu_to_microns $sram_x] [ord::dbu_to_microns $sram_y] R0
