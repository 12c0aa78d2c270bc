# Intake hold, the early group's paths and the clock arrivals, on the top's tree before repair

set corners {slow fast}
source flow/read_corners.tcl
source flow/top_settings.tcl
read_lef $::env(BANK_LEF)
foreach corner $corners {
  read_liberty -corner $corner $::env(BANK_VIEWS)/${bank_master}_$corner.lib
}
read_db $::env(DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
early_branch_to_core_clk
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
# global routes where the database has them
set parasitics [expr {[info exists ::env(PARASITICS)] ? $::env(PARASITICS) : "placement"}]
estimate_parasitics -$parasitics
set block [ord::get_db_block]
set margin [expr {[info exists ::env(HOLD_MARGIN)] ? $::env(HOLD_MARGIN) : $hold_margin}]
if {[info exists ::env(EARLY_GROUP)]} {
  set early_group $::env(EARLY_GROUP)
}

proc fail {message} {
  puts "FAIL intake diagnosis: $message"
  exit 1
}

# registers by part
proc is_register {inst} {
  regexp {^(SDFH|DFF)} [[$inst getMaster] getName]
}

set group {}
set head {}
set registers {}
foreach inst [$block getInsts] {
  if {![is_register $inst]} {
    continue
  }
  # the timer's names carry no escapes
  set name [string map {\\ {}} [$inst getName]]
  lappend registers $name
  foreach pattern $early_group {
    if {[string match $pattern $name]} {
      dict set group $name 1
      if {[string match u_intake.* $name]} {
        dict set head $name 1
      }
    }
  }
}
if {[dict size $head] == 0 || [dict size $group] == [dict size $head]} {
  fail "the group's patterns match [dict size $group] registers, [dict size $head] of them in T0"
}
puts [format "registers: %d at the top, %d in the group, %d of them in T0" [llength $registers] \
  [dict size $group] [dict size $head]]

# Class of an endpoint pin as seen from the group
proc endpoint_class {pin} {
  set name [get_full_name $pin]
  if {[get_property $pin is_port]} {
    return "port $name"
  }
  set inst [string map {\\ {}} [get_property [get_property $pin instance] full_name]]
  set term [get_property $pin lib_pin_name]
  if {[string match u_bank* $inst]} {
    return "bank pin"
  }
  if {$term eq "SI"} {
    return [expr {[dict exists $::group $inst] ? "scan input in the group" : "scan input outside the group"}]
  }
  if {[string match ICG* [get_property [get_property $pin instance] ref_name]]} {
    return "clock gate [string map {.u_data_gate {}} $inst]"
  }
  if {[dict exists $::group $inst]} {
    return [expr {[dict exists $::head $inst] ? "T0" : "T1 in the group"}]
  }
  if {[string match u_merge.* $inst]} {
    return "T1 other"
  }
  if {[string match u_admission.in_ready* $inst]} {
    return "in_ready register"
  }
  return "other register"
}

# Worst path to each endpoint from the given start pins: {class {slack endpoint}}
proc worst_by_endpoint {from delay corner} {
  set ends [find_timing_paths -from $from -path_delay $delay -corner $corner -group_path_count 200000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack]
  set found {}
  foreach end $ends {
    set pin [get_property $end endpoint]
    set slack [get_property $end slack]
    if {![string is double -strict $slack]} {
      continue
    }
    dict lappend found [endpoint_class $pin] [list [expr {$slack}] [get_full_name $pin]]
  }
  return $found
}

proc summary {title found} {
  puts $title
  puts [format "  %-34s %6s %9s %9s %9s" class ends worst median "under 10"]
  dict for {class rows} $found {
    set slacks [lsort -real [lmap row $rows {lindex $row 0}]]
    set under [llength [lsearch -all -inline -exact [lmap s $slacks {expr {$s < 10.0}}] 1]]
    puts [format "  %-34s %6d %9.1f %9.1f %9d" $class [llength $slacks] [lindex $slacks 0] \
      [lindex $slacks [expr {[llength $slacks] / 2}]] $under]
  }
}

# intake pins to T0 at the fast corner
set intake_ports [get_ports {in_valid in_lane_valid* in_addr* in_warp* in_beat* in_tag*}]
set needed {}
set lines {}
foreach port $intake_ports {
  set ends [find_timing_paths -from $port -path_delay min -corner fast -group_path_count 1 -endpoint_path_count 1]
  if {![llength $ends]} {
    continue
  }
  set end [lindex $ends 0]
  set slack [get_property $end slack]
  set pin [get_property $end endpoint]
  set bus [regsub {\[.*} [get_full_name $port] {}]
  set need [expr {max(0.0, $margin - $slack)}]
  dict lappend needed $bus $need
  lappend lines [format "%-16s %-36s %8.1f %8.1f" [get_full_name $port] [get_full_name $pin] $slack $need]
}
puts "intake pins to their registers at the fast corner, hold slack and the hold needed for a margin of $margin ps"
puts [format "  %-16s %6s %9s %9s %9s" bus bits "worst" "mean need" "most need"]
dict for {bus values} $needed {
  puts [format "  %-16s %6d %9.1f %9.1f %9.1f" $bus [llength $values] \
    [expr {$margin - [tcl::mathfunc::max {*}$values]}] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
    [tcl::mathfunc::max {*}$values]]
}
if {[info exists ::env(PATHS)]} {
  set file [open $::env(PATHS) w]
  puts $file [join $lines \n]
  close $file
}

# paths that leave T0 and the T1 copies, and paths that enter the group from outside
set head_clocks {}
set copy_clocks {}
foreach name [dict keys $group] {
  if {[dict exists $head $name]} {
    lappend head_clocks $name/CLK
  } else {
    lappend copy_clocks $name/CLK
  }
}
set head_clocks [get_pins $head_clocks]
set copy_clocks [get_pins $copy_clocks]
summary "paths from T0, hold at the fast corner" [worst_by_endpoint $head_clocks min fast]
summary "paths from T0, setup at the slow corner" [worst_by_endpoint $head_clocks max slow]
summary "paths from the group's T1 registers, hold at the fast corner" [worst_by_endpoint $copy_clocks min fast]
summary "paths from the group's T1 registers, setup at the slow corner" [worst_by_endpoint $copy_clocks max slow]

# Hold that an offset of the group would add on the paths that leave it, and take off the intake pins.
# Scan inputs are left out, since the re-order after the tree stitches the group as one run.
set group_clocks [get_pins [lmap name [dict keys $group] {string cat $name /CLK}]]
set leaving {}
dict for {class rows} [worst_by_endpoint $group_clocks min fast] {
  if {$class in {T0 "T1 in the group"} || [string match "scan input*" $class]} {
    continue
  }
  foreach row $rows {
    lappend leaving [lindex $row 0]
  }
}
set intake_needs [concat {*}[dict values $needed]]
# every endpoint's worst hold slack from each part, for a look at graded offsets
if {[info exists ::env(SLACKS)]} {
  set file [open $::env(SLACKS) w]
  foreach need $intake_needs {
    puts $file "intake pin intake [expr {$margin - $need}]"
  }
  set t1_data {}
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[is_register $inst] && [string match u_merge.t1_* $name] && ![dict exists $group $name] &&
        ![regexp {^u_merge\.t1_(valid|pass|last|left)} $name]} {
      lappend t1_data $name/CLK
    }
  }
  set parts [list T0 $head_clocks "T1 in the group" $copy_clocks]
  if {[llength $t1_data]} {
    lappend parts "T1 other" [get_pins $t1_data]
  }
  foreach {part pins} $parts {
    dict for {class rows} [worst_by_endpoint $pins min fast] {
      foreach row $rows {
        puts $file [list $part $class [lindex $row 1] [lindex $row 0]]
      }
    }
  }
  close $file
}
puts "offset of the group against the hold at the fast corner, margin $margin ps"
puts [format "  %6s %12s %14s %12s %14s" offset "intake ends" "intake ps" "leaving ends" "leaving ps"]
foreach offset {0 10 20 30 40 50 60 70 80} {
  set intake_ends 0
  set intake_ps 0.0
  foreach need $intake_needs {
    set left [expr {$need - $offset}]
    if {$left > 0} {
      incr intake_ends
      set intake_ps [expr {$intake_ps + $left}]
    }
  }
  set leaving_ends 0
  set leaving_ps 0.0
  foreach slack $leaving {
    set short [expr {$offset + $margin - $slack}]
    if {$short > 0} {
      incr leaving_ends
      set leaving_ps [expr {$leaving_ps + $short}]
    }
  }
  puts [format "  %6d %12d %14.0f %12d %14.0f" $offset $intake_ends $intake_ps $leaving_ends $leaving_ps]
}

set outside {}
foreach name $registers {
  if {![dict exists $group $name]} {
    lappend outside $name/CLK
  }
}
set entering {}
dict for {class rows} [worst_by_endpoint [get_pins $outside] max slow] {
  if {$class in {T0 "T1 in the group" "scan input in the group"} || [regexp {^clock gate u_(intake|merge)\.} $class]} {
    dict set entering $class $rows
  }
}
summary "paths into the group from other registers, setup at the slow corner" $entering

# clock arrivals at the slow corner
set group_arrivals {}
set other_arrivals {}
foreach name $registers {
  set pin [get_pins $name/CLK]
  set time [get_property $pin arrival_max_rise]
  if {![string is double -strict $time]} {
    continue
  }
  if {[dict exists $group $name]} {
    lappend group_arrivals $time
  } else {
    lappend other_arrivals $time
  }
}
foreach {label values} [list group $group_arrivals "other registers" $other_arrivals] {
  set values [lsort -real $values]
  puts [format "clock arrival, %s: %.1f to %.1f ps, mean %.1f ps, %d pins" $label [lindex $values 0] \
    [lindex $values end] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [llength $values]]
}
puts "PASS intake diagnosis"
