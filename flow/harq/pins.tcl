# ============================================================================
# pins.tcl : top pins, decoder side south, ring and scan west
# ============================================================================
source $::env(HARQ_ROOT)/flow/lib/pins.tcl

# ----------------------------------------------------------------------------
# South edge
# ----------------------------------------------------------------------------
# The demapper takes the west end. The read data follows the decoder's LLR
# order, LLR 0 westmost, one group of four LLRs (32 bits) under each lane.
place_south_row [port_bits {dm_valid dm_ready dm_llr dm_tag dm_first dm_last}] Metal2 30.0 250.0

set read_data [port_bits rd_resp_data]
place_south_row [lrange $read_data 0 31]   Metal2 270.0  820.0
place_south_row [lrange $read_data 32 63]  Metal2 900.0  1640.0
place_south_row [lrange $read_data 64 95]  Metal2 1800.0 2540.0
place_south_row [lrange $read_data 96 127] Metal2 2660.0 3400.0

# The clock sits at the middle of the edge, where the H-tree's trunk starts
# north on TopMetal1, with the request, response strobe and done pins beside it.
place_south_row [port_bits {rst_n rd_req_valid rd_req_ready rd_req_addr}] Metal2 1650.0 1710.0
place_pin -pin_name clk -layer TopMetal1 -location {1720.58 0.0} -pin_size {1.64 3.0} -force_to_die_boundary
place_south_row [port_bits {rd_resp_valid done_valid done_tag}] Metal2 1731.0 1790.0

# ----------------------------------------------------------------------------
# West edge
# ----------------------------------------------------------------------------
# The ring controller sits at the west end of the band, beside these pins.
set west {
  ring_clk ring_rst_n ring_in_valid ring_in_data ring_out_valid ring_out_data
  scan_en scan_mode scan_in scan_out
}
place_west_row [port_bits $west] Metal3 30.0 180.0
