# Runs one layout stage in laypnr under --no-guess, so that an SDC name that matches nothing stops it.
# STAGE_CHECKS names laypnr's own end-of-run checks for the stage: none before the chains are stitched, since the open SI pins are untimed until then.

check_run $::env(STAGE_CHECKS)

# laypnr's repairs also buffer nets into and over hardened blocks against crosstalk, which no limit here asks for.
# At the top's global route that took 44,939 buffers and its setup from -89 to -675 ps, so the top's stages turn it
# off. The database keeps the setting, and each stage sets it again as it reads its database.
if {$::env(DESIGN_NAME) eq "dcmp"} {
  rename read_db read_db_as_given
  proc read_db {args} {
    read_db_as_given {*}$args
    set_signoff_parts -noise_cures 0
    # The routed repair keeps 10 ps in hand. laypnr's setup repair weighs each step's area against the period that it
    # gains, and at the top it stopped short of the margin on price, with the core far from full; there it is told
    # that area counts for little.
    if {$::env(STAGE) eq "flow/eco.tcl"} { set_opt_config -area_per_period 20 }
  }
}

source $::env(STAGE)
