# Top abstract, or the timing view of one corner

set flow [file dirname [info script]]
source $flow/top_settings.tcl
set view $::env(VIEW)

if {$view eq "abstract"} {
  source $flow/read_kit.tcl
  read_lef $::env(BANK_LEF)
  read_db $::env(RESULTS)/6_final.odb
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS)/$design.lef
  exit
}

# One corner a session, or the view takes the slow corner's clock-to-output.
set corners [list $view]
source $flow/read_corners.tcl
read_lef $::env(BANK_LEF)
read_liberty -corner $view $::env(BANK_VIEWS)/${bank_master}_$view.lib
read_db $::env(RESULTS)/6_final.odb
read_spef $::env(RESULTS)/final.spef
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
write_timing_model -library_name ${design}_$view -cell_name $design $::env(VIEWS)/${design}_$view.lib
