# Lane group grid: M1 rails and M2 followpins, M5 straps over the whole core, M6 straps as the block's supply pins

define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The macros stand upright, so their M4 supply stripes run east-west under the M5 straps.
define_pdn_grid -name macros -voltage_domains CORE -macro -default -orient {R0 MY} -halo [lrepeat 4 $macro_halo]
add_pdn_connect -grid macros -layers {M4 M5}
