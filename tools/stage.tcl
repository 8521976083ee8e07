# Runs one layout stage in laypnr under --no-guess, so that an SDC name that matches nothing stops it.
# STAGE_CHECKS names laypnr's own end-of-run checks for the stage: none before the chains are stitched, since the open SI pins are untimed until then.

check_run $::env(STAGE_CHECKS)
source $::env(STAGE)
