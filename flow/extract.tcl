# Extracted parasitics of a routed stage, one SPEF a corner. This runs in a
# session of its own, because extraction leaves the router's patches in a
# form that the router cannot read back.
source flow/common.tcl
open_stage $::env(STAGE) 1
extract_corners $build/$::env(STAGE)
