# Top settings by stage

# floorplan
set site asap7sc7p5t
set site_width 0.054
set row_height 0.27
set core_margin 1.08
set spine_height 135.0
set group_channel 10.0
set edge_regions {u_parser west 60.0 u_packer.u_l2 east 40.0}
set west_pins {in_ st_ clk rst_n scan_}
set east_pins {l2_}
set pin_layers {M4 M6}
set signal_layers M2-M7

# taps and power grid
set tap_distance 25
set macro_halo 1.0
set strap_pitch 5.4
set group_strap_pitch 10.8
set mesh_width 1.6
set mesh_pitch 12.5

# placement
set place_density 0.72

# clock tree
# The clock enters at the west edge and must reach the far groups' pins a group's insertion delay (about 300 ps at
# SS) ahead of the spine's registers. The tree is balanced at SS alone, and in the spine's branches its own buffers
# stand for a group's insertion, which the group's RVT tree gives. The nearer their flavour is to RVT, the more alike
# both shrink from SS to FF, which the port-clock check judges at both corners; but the slower the trunk to the far
# groups, the longer the tree and the 5% derates on the paths between its branches. SLVT buffers leave the spine's
# registers up to 58 ps late on a group's port registers at FF, RVT ones cost the spine's paths about 30 ps of setup,
# and LVT ones sit between.
set clock_buffers {BUFx24_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4f_ASAP7_75t_L}

# paths of the placed timing report: name, start and end patterns
set key_paths {
  {refill, router to the groups}   u_router*        u_group*/rf_*
  {reports, groups to the router}  u_group*/rr_*    u_router*
  {l2_ready into the skid stage}   l2_ready         u_packer.u_l2*
  {skid stage to the L2 outputs}   u_packer.u_l2*   l2_*
}

# routed repair
# Registers fed by a lane group's outputs take 30 ps more setup margin. Sign-off's extraction read the routes from
# group 0's ht_out to the packer 34 ps slower than the flow's did (run C4: +24.8 ps here, -9.1 ps at sign-off).
set eco_block_output_margin 30
# Registers fed by the input ports take 10 ps more. Sign-off read rst_n's route from the west edge into the L2 stage
# at least 14 ps slower than the flow's did (run C5: under +9.2 ps in the flow, -4.6 ps at sign-off).
set eco_input_port_margin 10

# scan
set scan_pin_edge west
# the plan's bound of about 1,000 flops a chain, with 10% allowed
set scan_chain_limit 1100
set scan_chains 32
set scan_first_chain 128
