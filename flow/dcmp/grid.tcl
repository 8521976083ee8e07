# Top grid: the spine's cells on M1 rails, M2 followpins and M5 and M6 straps. M7 straps run over the whole die and
# take the groups' M6 pins, and the M8 and M9 mesh carries the supply from the bumps.

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.16 -pitch $group_strap_pitch -offset 2.0
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing 1.6 -pitch $mesh_pitch -offset 3.0
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing 1.6 -pitch $mesh_pitch -offset 3.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Default via arrays between M6 and M7 and between M8 and M9 stand too close for the deck, hence the cut pitches.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

define_pdn_grid -name groups -voltage_domains CORE -macro -default -orient {R0 MX} -halo [lrepeat 4 $macro_halo]
add_pdn_connect -grid groups -layers {M6 M7} -cut_pitch {0.078 0.078}
