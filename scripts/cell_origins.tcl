# Placed cells of a level by origin, from its final database and its synthesized netlist

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_64x64.lef
if {[info exists ::env(BANK_LEF)]} {
  read_lef $::env(BANK_LEF)
}
if {[catch {read_db $::env(DB)} message]} {
  puts "FAIL cell origins: $message"
  exit 1
}
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Instance names of the synthesized netlist. Names lose their escapes on both sides.
set synthesized {}
if {[catch {open $::env(SYNTH)} file]} {
  puts "FAIL cell origins: $file"
  exit 1
}
while {[gets $file line] >= 0} {
  if {[regexp {^\s*([A-Za-z]\w*)\s+(\\\S+|[A-Za-z_]\S*)\s*\($} $line -> cell name]} {
    if {$cell ni {module input output wire inout assign}} {
      dict set synthesized [string map {\\ ""} $name] $cell
    }
  }
}
close $file
if {[dict size $synthesized] == 0} {
  puts "FAIL cell origins: no instances read from $::env(SYNTH)"
  exit 1
}

# origin by name, for the cells that the layout stages add
set patterns {
  {^(clkbuf_|clkload|clock_trunk_|clock_early_).*|.*_clock_buffer$} {clock tree}
  {^hold[0-9]+$} {hold repair}
  {^(load_slew|max_cap|max_length|wire|fanout)[0-9]+$} {electrical repair}
  {^(rebuffer|split|clone|remap|gate)[0-9]+$} {timing repair}
  {^(input|output)[0-9]+$} {port buffers}
  {^(TAP_|PHY_EDGE_ROW_).*} {taps and end caps}
  {^(FILLER|DECAP).*} {fill and decap}
}

# What a hold buffer feeds, through further hold buffers
proc hold_load {inst} {
  set kinds {}
  set queue [list $inst]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue current]
    dict set seen [$current getName] 1
    set net [[$current findITerm Y] getNet]
    if {[llength [$net getBTerms]]} {
      dict set kinds "output port" 1
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set master [[$load getMaster] getName]
      if {[regexp {^hold[0-9]+$} [$load getName]] && ![dict exists $seen [$load getName]]} {
        lappend queue $load
      } elseif {[string match SDFH* $master] && $pin eq "SI"} {
        dict set kinds "scan input" 1
      } elseif {[[$load getMaster] isBlock]} {
        dict set kinds [expr {[string match fakeregfile* $master] ? "register file input" : "bank input"}] 1
      } elseif {[string match SDFH* $master] || [string match DFF* $master] || [string match ICG* $master]} {
        dict set kinds "register data input" 1
      } else {
        dict set kinds "logic" 1
      }
    }
  }
  if {[dict exists $kinds "scan input"]} {
    return "scan input"
  }
  return [lindex [lsort [dict keys $kinds]] 0]
}

set db [ord::get_db]
set scan_swapped 0
set scan_extra 0.0
set counts {}
set areas {}
set hold_loads {}
set unknown {}
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
  set origin ""
  if {[$master isBlock]} {
    set origin "macros and banks"
  } elseif {[string match spare_* $name]} {
    set origin "spares"
  } elseif {[dict exists $synthesized $name]} {
    set origin "synthesized logic"
    # A flop swapped for its scan twin: the extra area is scan's.
    set before [$::db findMaster [dict get $synthesized $name]]
    if {[string match SDFH* [$master getName]] && $before ne "NULL" && $before ne "" && $before ne $master} {
      set extra [expr {$area - double([$before getWidth]) * [$before getHeight] / $units / $units}]
      set area [expr {$area - $extra}]
      set scan_extra [expr {$scan_extra + $extra}]
      incr scan_swapped
    }
  } elseif {[string match TIE* [$master getName]]} {
    set origin "tie cells"
  } elseif {[string match *_q $name] && [dict exists $synthesized [string range $name 0 end-2]]} {
    set origin "scan"
  } else {
    foreach {pattern kind} $patterns {
      if {[regexp $pattern $name]} {
        set origin $kind
        break
      }
    }
  }
  if {$origin eq ""} {
    lappend unknown "$name ([$master getName])"
    continue
  }
  dict incr counts $origin
  dict set areas $origin [expr {[dict exists $areas $origin] ? [dict get $areas $origin] + $area : $area}]
  if {$origin eq "hold repair"} {
    dict incr hold_loads [hold_load $inst]
  }
}
if {[llength $unknown]} {
  puts "FAIL cell origins: [llength $unknown] cells of no known origin, such as [lrange $unknown 0 4]"
  exit 1
}

# The synthesized cells missing from the layout: flops that scan swapped keep their names, so these
# are cells that timing repair removed or replaced.
set placed {}
foreach inst [$block getInsts] {
  dict set placed [string map {\\ ""} [$inst getName]] 1
}
set removed 0
foreach name [dict keys $synthesized] {
  if {![dict exists $placed $name]} {
    incr removed
  }
}

dict set areas scan [expr {([dict exists $areas scan] ? [dict get $areas scan] : 0.0) + $scan_extra}]

puts [format "%-22s %8s %12s" origin cells "area um2"]
set total 0
set total_area 0.0
set cells_total 0
set cells_area 0.0
foreach origin {{synthesized logic} scan {clock tree} {hold repair} {electrical repair} {timing repair}
                {port buffers} {tie cells} {taps and end caps} {spares} {fill and decap} {macros and banks}} {
  set count [expr {[dict exists $counts $origin] ? [dict get $counts $origin] : 0}]
  set area [expr {[dict exists $areas $origin] ? [dict get $areas $origin] : 0.0}]
  puts [format "%-22s %8d %12.1f" $origin $count $area]
  if {$origin ni {spares {fill and decap} {macros and banks}}} {
    incr cells_total $count
    set cells_area [expr {$cells_area + $area}]
  }
}
puts [format "%-22s %8d %12.1f" "placed cells" $cells_total $cells_area]
puts "placed cells count every cell but spares, fill, decap, register files and banks"
puts [format "scan: %d flops swapped for their scan twins, %.1f um2 of their area counted as scan's" $scan_swapped $scan_extra]
puts "synthesized netlist: [dict size $synthesized] instances, $removed of them not in the layout"
dict for {kind count} $hold_loads {
  puts "hold buffers feeding $kind: $count"
}
