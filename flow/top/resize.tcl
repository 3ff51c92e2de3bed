# SCAN ENABLE
# Released from global placement, the scan enable gets its port buffer here and its buffer
# tree from the repair that follows.
unset_dont_touch [get_nets scan_en]
set port [[ord::get_db_block] findBTerm scan_en]
set box [[lindex [$port getBPins] 0] getBBox]
insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net scan_en -buffer_name input_scan_en \
  -location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
