# Folder and stages of the flavour-swap ECO (flow/eco.tcl, flow/eco_apply.tcl)
# The base's names are the defaults: its detailed route into 5_2_eco.
set swap_dir [expr {[info exists ::env(ECO_SWAP_DIR)] ? $::env(ECO_SWAP_DIR) : $build_dir}]
set swap_from [expr {[info exists ::env(ECO_SWAP_FROM)] ? $::env(ECO_SWAP_FROM) : "5_route"}]
set swap_stage [expr {[info exists ::env(ECO_SWAP_STAGE)] ? $::env(ECO_SWAP_STAGE) : "5_2_eco"}]
