# Lane group settings by stage

# floorplan
set site asap7sc7p5t
set site_width 0.054
set row_height 0.27
set core_aspect 2.0
# The base revision's core in um, and its pins in pins.txt beside this file (written by the floorplan), which the CRC revision keeps.
set frozen_core {241.920 120.960}
set frozen_pins flow/lane_group/pins.txt
set core_margin 1.08
set macro_channel 12.0
set macro_halo 1.0
set pin_order {rf_ rr_ ro_ tw_ clk rst_n scan_ hw_ hr_ ht_ er_}
set pin_layers {M3 M5}
set pin_corner_gap 2.0
set signal_layers M2-M6

# taps and power grid
set tap_distance 25
set strap_pitch 5.4

# placement
set place_density 0.72

# paths of the placed timing report: name, start and end patterns
set key_paths {
  {lane loop, cycle 1}             g_lane*pointer*  *u_macro/addr_in*
  {lane loop, cycle 2}             *u_macro/rd_out* g_lane*pointer*
  {refill, port to port register}  rf_*             rf_*_q*
  {refill, into the bit buffer}    rf_*_q*          g_lane*slot_word*
  {round reports out}              g_lane*          rr_*
}

# scan
set scan_pin_edge north
# the plan's bound of about 1,000 flops a chain, with 10% allowed
set scan_chain_limit 1100
set scan_chains 16
set scan_first_chain 0
