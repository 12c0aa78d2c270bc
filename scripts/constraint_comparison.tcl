# Worst slack of every endpoint on the early group's paths, from a flow database in the layout tool's
# timer: hold at the fast corner and setup at the slow one, in a session of both corners as the flow's
# stages load them, or of one corner as sign-off loads it. A table against sign-off's endpoints follows
# from scripts/constraint_table.tcl.

set flow flow
set corners $::env(CORNERS)
source $flow/read_corners.tcl
source $flow/top_settings.tcl
read_lef $::env(BANK_LEF)
foreach corner $corners {
  read_liberty -corner $corner $::env(BANK_VIEWS)/${bank_master}_$corner.lib
}
read_db $::env(DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
if {[llength $corners] > 1} {
  early_branch_to_core_clk
}
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
foreach corner $corners {
  read_spef -corner $corner $::env(SPEF)
}
puts "clocks: [lmap clock [all_clocks] { get_name $clock }]"

# the group's registers and the intake pins that feed T0
proc in_group {name} {
  foreach pattern $::early_group {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}
set intake_pins {in_valid in_lane_valid* in_addr* in_warp* in_beat* in_tag*}
proc on_group_path {start end} {
  regsub {/[^/]*$} $start {} start_cell
  regsub {/[^/]*$} $end {} end_cell
  if {[in_group $start_cell] || [in_group $end_cell]} {
    return 1
  }
  foreach pattern $::intake_pins {
    if {[string match $pattern $start]} {
      return 1
    }
  }
  return 0
}

set out [open $::env(OUT) w]
set counted 0
foreach {kind delay corner} {hold min fast setup max slow} {
  if {$corner ni $corners} {
    continue
  }
  set paths [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1000000 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    error "no $kind paths at $corner"
  }
  set kept 0
  foreach path $paths {
    set end [get_full_name [get_property $path endpoint]]
    set start [get_full_name [get_property $path startpoint]]
    if {![on_group_path $start $end]} {
      continue
    }
    puts $out [join [list $kind $corner $end $start [format %.4f [get_property $path slack]]] \t]
    incr kept
  }
  puts "$kind at $corner: [llength $paths] endpoints, $kept on the early group's paths"
  incr counted $kept
}
close $out
if {$counted == 0} {
  error "no endpoint on the early group's paths"
}
puts "wrote $::env(OUT)"
