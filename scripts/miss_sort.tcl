# Failing setup end points of one level in the functional mode at the slow corner, each sorted by cause

set level $::env(LEVEL)
set output $::env(OUTPUT)

proc fail {message} {
  puts "FAIL miss sort, $::level: $message"
  exit 1
}

if {$level ni {bank top flat}} {
  fail "level '$level' is none of bank, top, flat"
}
if {![info exists ::env(CORE_PERIOD)] || ![string is double -strict $::env(CORE_PERIOD)]} {
  fail "CORE_PERIOD is not set to a period in ps"
}

# A read that raises an error, or an input that is missing or empty, fails the run.
proc read_input {kind path command} {
  if {![file readable $path] || [file size $path] == 0} {
    fail "cannot read $kind $path"
  }
  if {[catch {uplevel 1 $command} message]} {
    fail "cannot read $kind $path: $message"
  }
  puts "read $kind $path"
}

# slow corner, every Vt, since the what-if below swaps cells between them
set platform $::env(PLATFORM_DIR)
suppress_msg 1212
foreach vt {RVT LVT SLVT} {
  foreach group [list AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz \
                   OA_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib SIMPLE_${vt}_SS_nldm_211120.lib.gz] {
    set library $platform/lib/NLDM/asap7sc7p5t_$group
    read_input library $library {read_liberty $library}
  }
}
set sram_library $platform/lib/NLDM/fakeregfile_64x64.lib
read_input library $sram_library {read_liberty $sram_library}
if {$level eq "top"} {
  read_input "bank view" $::env(BANK_VIEW) {read_liberty $::env(BANK_VIEW)}
}

# netlists
if {$level ne "top"} {
  read_input "bank netlist" $::env(BANK_NETLIST) {read_verilog $::env(BANK_NETLIST)}
}
if {$level ne "bank"} {
  read_input "top netlist" $::env(TOP_NETLIST) {read_verilog $::env(TOP_NETLIST)}
}
set design [dict get {bank hailstone_bank top hailstone_ct flat hailstone_ct} $level]
if {[catch {link_design $design} message]} {
  fail "cannot link $design: $message"
}

# Only fill, decap and tap cells may lack a timing model.
set unmodelled 0
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_hierarchical] || [$cell liberty_cell] ne "NULL"} {
    continue
  }
  if {![regexp {^(FILLER|DECAP|TAPCELL)} [get_property $cell ref_name]]} {
    incr unmodelled
  }
}
if {$unmodelled > 0} {
  fail "$unmodelled cells without a timing model"
}
set banks [get_cells -quiet -filter "ref_name == hailstone_bank" *]
if {$level ne "bank" && [llength $banks] != 4} {
  fail "[llength $banks] bank instances linked, not 4"
}

# extraction, the bank's read once for each instance in the assembly
if {$level eq "bank"} {
  read_input "bank extraction" $::env(BANK_SPEF) {read_spef $::env(BANK_SPEF)}
} else {
  read_input "top extraction" $::env(TOP_SPEF) {read_spef $::env(TOP_SPEF)}
}
if {$level eq "flat"} {
  foreach bank $banks {
    read_input "bank extraction" $::env(BANK_SPEF) {read_spef -path [get_full_name $bank] $::env(BANK_SPEF)}
  }
}

# Every driver with a load must carry parasitics. An input port that nothing reads, or an output left
# open, has no load.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
  fail "no parasitic annotation summary"
}
set missing 0
foreach line [lrange [split $annotation \n] 1 end] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {[llength $pin] == 1} {
    set net [get_nets -quiet -of_objects $pin]
    set own_pins 1
    set own_ports 0
  } elseif {[llength [get_ports -quiet $name]] == 1} {
    set net [get_nets -quiet $name]
    set own_pins 0
    set own_ports 1
  } else {
    fail "unannotated driver $name is no pin or port of the design"
  }
  if {$net eq "" || $net eq "NULL"} {
    continue
  }
  if {[llength [get_pins -of_objects $net]] > $own_pins || [llength [get_ports -quiet -of_objects $net]] > $own_ports} {
    incr missing
  }
}
if {$missing > 0} {
  fail "$missing loaded nets without parasitics"
}

# functional constraints, clocks as the trees built them
set ::clock_tree_built 1
foreach sdc $::env(SDC) {
  read_input constraints $sdc {read_sdc $sdc}
}
if {[llength [get_clocks -quiet core_clk]] != 1} {
  fail "the constraints define no core_clk"
}
set_propagated_clock [all_clocks]
set period [get_property [get_clocks core_clk] period]
if {abs($period - $::env(CORE_PERIOD)) > 0.001} {
  fail "core_clk has a period of $period ps, not CORE_PERIOD $::env(CORE_PERIOD) ps"
}

# register file pins
set macros [get_cells -quiet -hierarchical -filter "ref_name == fakeregfile_64x64"]
set macro_names {}
foreach macro $macros {
  dict set macro_names [get_full_name $macro] 1
}

proc cell_of {pin} {
  if {[get_property $pin is_port]} {
    return ""
  }
  return [get_cells -of_objects $pin]
}

proc on_register_file {pin} {
  set cell [cell_of $pin]
  return [expr {$cell ne "" && [dict exists $::macro_names [get_full_name $cell]]}]
}

# Clock gate that a clock pin hangs below, found by walking back through the tree's buffers and inverters
# to the first other driver, within the pin's own level. Nets already walked are remembered.
set gate_of_net {}
proc gate_behind {pin} {
  set walked {}
  set gate ""
  while 1 {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      break
    }
    set net_name [get_full_name $net]
    if {[dict exists $::gate_of_net $net_name]} {
      set gate [dict get $::gate_of_net $net_name]
      break
    }
    lappend walked $net_name
    set driver ""
    foreach candidate [get_pins -quiet -of_objects $net] {
      if {![get_property $candidate is_hierarchical] && [get_property $candidate direction] eq "output"} {
        set driver $candidate
        break
      }
    }
    if {$driver eq ""} {
      break
    }
    set cell [get_cells -of_objects $driver]
    set reference [get_property $cell ref_name]
    if {[string match ICG* $reference]} {
      set gate [get_full_name $cell]
      break
    }
    if {![regexp {^(BUF|INV|HB)} $reference]} {
      break
    }
    set pin [lindex [get_pins -of_objects $cell -filter "direction == input"] 0]
  }
  foreach net_name $walked {
    dict set ::gate_of_net $net_name $gate
  }
  return $gate
}

# Clock arrivals at every register of core_clk, late and early with the derates as paths see them, gated
# and ungated apart. The mean late arrival of the ungated registers is the balanced arrival that a launch
# is held against; the mean early one is that of a balanced capture.
proc mean {values} {
  return [expr {[llength $values] ? [tcl::mathfunc::double [tcl::mathop::+ {*}$values]] / [llength $values] : 0}]
}
set late_ungated {}
set early_ungated {}
set ungated_pins {}
set gated_arrivals {}
foreach pin [all_registers -clock core_clk -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell ref_name] in {fakeregfile_64x64 hailstone_bank}} {
    continue
  }
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![string is double -strict $late] || abs($late) > 1e20 || ![string is double -strict $early]} {
    fail "no clock arrival at [get_full_name $pin]"
  }
  set gate [gate_behind $pin]
  if {$gate eq ""} {
    lappend ungated_pins $pin
    lappend late_ungated $late
    lappend early_ungated $early
  } else {
    dict lappend gated_arrivals $gate $late
  }
}
if {[llength $late_ungated] == 0} {
  fail "no ungated register of core_clk has a clock arrival"
}
set balanced_late [mean $late_ungated]
set balanced_early [mean $early_ungated]
set gated_count 0
foreach {gate arrivals} $gated_arrivals {
  incr gated_count [llength $arrivals]
}
puts [format "core_clk registers: %d ungated, late arrival %.1f / %.1f / %.1f ps (least / mean / most), early mean %.1f ps" \
  [llength $late_ungated] [tcl::mathfunc::min {*}$late_ungated] $balanced_late [tcl::mathfunc::max {*}$late_ungated] \
  $balanced_early]
puts [format "core_clk registers: %d behind %d clock gates" $gated_count [dict size $gated_arrivals]]
set gate_table [open $output/${level}_gates.tsv w]
puts $gate_table [join {level gate registers late_mean_ps late_least_ps late_most_ps after_ungated_mean_ps} \t]
foreach {gate arrivals} $gated_arrivals {
  set gate_mean [mean $arrivals]
  puts $gate_table [join [list $level $gate [llength $arrivals] [format %.1f $gate_mean] \
    [format %.1f [tcl::mathfunc::min {*}$arrivals]] [format %.1f [tcl::mathfunc::max {*}$arrivals]] \
    [format %+.1f [expr {$gate_mean - $balanced_late}]]] \t]
}
close $gate_table

# every failing end point, worst first. The timer frees a query's paths at the next query, so nothing is
# asked of it between here and the description of each path.
set timed [find_timing_paths -path_delay max -group_path_count 1]
if {[llength $timed] == 0} {
  fail "no setup path is timed"
}
# An end point that fails in more than one path group is listed once, at its worst.
set worst_of {}
foreach end [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0.0] {
  set slack [get_property $end slack]
  set name [get_full_name [get_property $end endpoint]]
  if {$slack < 0 && (![dict exists $worst_of $name] || $slack < [lindex [dict get $worst_of $name] 0])} {
    dict set worst_of $name [list $slack $end]
  }
}
set failing [lsort -real -index 0 [dict values $worst_of]]
set total 0.0
foreach entry $failing {
  set total [expr {$total + [lindex $entry 0]}]
}
set limit $::env(LIMIT)
set listed [lrange $failing 0 [expr {$limit - 1}]]
puts [format "failing setup end points: %d, total %.1f ps; the worst %d are sorted" [llength $failing] $total \
  [llength $listed]]

proc vt_of {reference} {
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $reference -> flavour]} {
    return [dict get {R RVT L LVT SL SLVT} $flavour]
  }
  return other
}

# Clock half of a report in the expanded format: arrival at a register's clock pin, the first pin of that
# register that the half lists, less the clock's edge, and every clock gate passed on the way
proc clock_side {lines register} {
  set edge ""
  set gates {}
  foreach line $lines {
    if {[regexp {^\s*-?[0-9.]+\s+(-?[0-9.]+)\s+clock \S+ \((?:rise|fall) edge\)} $line -> edge]} {
      continue
    }
    if {$edge ne "" && [regexp {^\s*-?[0-9.]+\s+(-?[0-9.]+)\s+[\^v]\s+(\S+) \((\S+)\)} $line -> time name reference]} {
      if {[string match ICG* $reference]} {
        lappend gates [regsub {/GCLK$} $name ""]
      }
      if {[string range $name 0 [string length $register]] eq "$register/"} {
        return [list [expr {$time - $edge}] $gates]
      }
    }
  }
  return ""
}

# Everything needed of a path, read before the next query frees it. Depth counts the cells between the
# launching and capturing registers (or ports, or register files). Wire is the delay from each driver to
# its load, and buffers the delay of the buffers among the cells. Cell delay is kept by Vt, with the cells
# that a swap would change.
sta::set_report_path_format full_clock_expanded
sta::set_report_path_digits 1
proc describe {slack end} {
  set points [get_property $end points]
  set start_pin [get_property $end startpoint]
  set end_pin [get_property $end endpoint]
  set launch_cell [cell_of $start_pin]
  set launch_name [expr {$launch_cell eq "" ? "" : [get_full_name $launch_cell]}]
  set record [dict create slack $slack start [get_full_name $start_pin] end [get_full_name $end_pin] \
                depth 0 wire 0.0 buffers 0.0 RVT 0.0 LVT 0.0 SLVT 0.0 other 0.0 swappable {} \
                register_file [expr {[on_register_file $start_pin] || [on_register_file $end_pin]}]]
  set previous ""
  set first ""
  foreach point $points {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    set port [get_property $pin is_port]
    set direction [get_property $pin direction]
    if {$first eq ""} {
      set first $arrival
    }
    if {$previous ne ""} {
      set delay [expr {$arrival - $previous}]
      if {($direction eq "input") != $port} {
        dict set record wire [expr {[dict get $record wire] + $delay}]
      } elseif {!$port && $direction eq "output"} {
        set cell [cell_of $pin]
        if {[on_register_file $pin]} {
          dict set record register_file 1
        }
        set name [get_full_name $cell]
        if {$name ne $launch_name} {
          dict incr record depth
          set reference [get_property $cell ref_name]
          if {[string match BUF* $reference]} {
            dict set record buffers [expr {[dict get $record buffers] + $delay}]
          }
          set vt [vt_of $reference]
          dict set record $vt [expr {[dict get $record $vt] + $delay}]
          if {$vt ne "other"} {
            dict lappend record swappable $name
          }
        }
      }
    }
    set previous $arrival
  }
  dict set record data [expr {$previous - $first}]

  sta::redirect_string_begin
  sta::report_path_end $end
  set text [sta::redirect_string_end]
  dict set record text $text
  set group ""
  regexp -line {^Path Group: (.*)$} $text -> group
  dict set record group $group

  # launch and capture halves, split at the data arrival line
  set lines [split $text \n]
  set split [lsearch -regexp $lines {data arrival time}]
  set capture_cell [cell_of $end_pin]
  set launch ""
  set capture ""
  if {$launch_cell ne "" && $capture_cell ne "" && [get_property $launch_cell ref_name] ne "hailstone_bank"
      && [get_property $capture_cell ref_name] ne "hailstone_bank"} {
    set launch [clock_side [lrange $lines 0 $split] $launch_name]
    set capture [clock_side [lrange $lines $split end] [get_full_name $capture_cell]]
  }
  if {![regexp -line {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock reconvergence pessimism} $text -> pessimism]} {
    set pessimism 0.0
  }
  dict set record pessimism $pessimism
  set clocked [expr {$launch_cell ne "" && $capture_cell ne "" && $group ne "path delay"
                     && [get_property $launch_cell ref_name] ne "hailstone_bank"
                     && [get_property $capture_cell ref_name] ne "hailstone_bank"}]
  if {$clocked && ($launch eq "" || $capture eq "")} {
    fail "no launch or capture clock arrival read from the report of [dict get $record end]"
  }
  if {!$clocked} {
    # a port, a bank view's pin or a path under set_max_delay has no register clock to read
    foreach key {launch capture late launch_late capture_early counted_late} {
      dict set record $key -
    }
    dict set record launch_gates {}
    dict set record capture_gates {}
    dict set record capture_kind -
  } else {
    lassign $launch launch_arrival launch_gates
    lassign $capture capture_arrival capture_gates
    dict set record launch $launch_arrival
    dict set record capture $capture_arrival
    dict set record late [expr {$launch_arrival - $capture_arrival - $pessimism}]
    dict set record launch_late [expr {$launch_arrival - $::balanced_late}]
    dict set record capture_early [expr {$::balanced_early - $capture_arrival}]
    # the launch's lateness less what a capture that is late too takes back
    dict set record counted_late [expr {$launch_arrival - $::balanced_late - max(0.0, $capture_arrival - $::balanced_early)}]
    dict set record launch_gates $launch_gates
    dict set record capture_gates $capture_gates
    dict set record capture_kind [expr {[string match ICG* [get_property $capture_cell ref_name]] ? "clock gate" : "register"}]
  }
  return $record
}

set records {}
foreach entry $listed {
  lappend records [describe {*}$entry]
}

# Worst slack of a path through a register file's read data to each listed end point, as this session
# times the register file
set read_data [get_pins -quiet -of_objects $macros -filter "direction == output"]
set through {}
if {[llength $read_data] > 0 && [llength $records] > 0} {
  foreach end [find_timing_paths -path_delay max -through $read_data -group_path_count 1000000 \
                 -endpoint_path_count 1] {
    dict set through [get_full_name [get_property $end endpoint]] [get_property $end slack]
  }
}

# What-if of Vt: the path's cells between the registers swapped to a faster Vt, then the same launch to the
# same end timed again (the path alone) and the end point timed again (its worst path may then be another
# that the swap left slow), and the cells swapped back
proc worst_slack {arguments} {
  set slacks [lmap end [find_timing_paths -path_delay max {*}$arguments] {get_property $end slack}]
  if {[llength $slacks] == 0} {
    fail "no setup path in the what-if for $arguments"
  }
  return [tcl::mathfunc::min {*}$slacks]
}

proc objects_of {name} {
  foreach query {get_pins get_ports} {
    set found [$query -quiet $name]
    if {[llength $found] == 1} {
      return $found
    }
  }
  fail "no pin or port $name"
}

proc swapped_slack {record target} {
  set order {RVT LVT SLVT}
  set suffix [dict get {LVT L SLVT SL} $target]
  set undo {}
  foreach name [dict get $record swappable] {
    set cell [get_cells $name]
    set reference [get_property $cell ref_name]
    if {[lsearch $order [vt_of $reference]] >= [lsearch $order $target]} {
      continue
    }
    set faster [regsub {_(R|L|SL)$} $reference _$suffix]
    set library_cell [get_lib_cells -quiet */$faster]
    if {[llength $library_cell] != 1} {
      fail "no cell $faster for $name"
    }
    lappend undo $cell [lindex [get_lib_cells */$reference] 0]
    replace_cell $cell $library_cell
  }
  set start [objects_of [dict get $record start]]
  if {![get_property $start is_port]} {
    set start [get_cells -of_objects $start]
  }
  set end [objects_of [dict get $record end]]
  set path [worst_slack [list -from $start -to $end]]
  set endpoint [worst_slack [list -to $end]]
  foreach {cell library_cell} $undo {
    replace_cell $cell $library_cell
  }
  return [list $path $endpoint]
}

# sorting rules, tried in this order
set late_limit $::env(LATE_LIMIT)
set wire_limit $::env(WIRE_LIMIT)
set classes {{register file} {gated launch late} wire {cell Vt} {logic depth}}

proc sort_path {record} {
  if {[dict get $record register_file]} {
    return "register file"
  }
  set late [dict get $record counted_late]
  if {[llength [dict get $record launch_gates]] > 0 && [dict get $record capture_kind] eq "register"
      && $late > $::late_limit} {
    return "gated launch late"
  }
  if {[dict get $record data] > 0 && [dict get $record wire] / [dict get $record data] > $::wire_limit} {
    return wire
  }
  if {[dict get $record lvt_slack] >= 0} {
    return "cell Vt"
  }
  return "logic depth"
}

set table [open $output/$level.tsv w]
puts $table [join {level rank class slack_ps group start end depth data_ps wire_ps wire_share buffers_ps rvt_ps
                     lvt_ps slvt_ps path_rvt_to_lvt_ps end_rvt_to_lvt_ps path_all_slvt_ps end_all_slvt_ps
                     launch_ps capture_ps crpr_ps launch_minus_capture_ps launch_after_mean_ps
                     capture_before_mean_ps counted_late_ps launch_gate capture_kind capture_gate
                     through_register_file_ps} \t]
set rank 0
set by_class {}
foreach record $records {
  incr rank
  lassign [swapped_slack $record LVT] path endpoint
  dict set record lvt_slack $path
  dict set record lvt_end_slack $endpoint
  lassign [swapped_slack $record SLVT] path endpoint
  dict set record slvt_slack $path
  dict set record slvt_end_slack $endpoint
  set class [sort_path $record]
  dict set record class $class
  dict lappend by_class $class $record
  set end [dict get $record end]
  set through_slack [expr {[dict exists $through $end] ? [format %+.1f [dict get $through $end]] : "-"}]
  set figures {}
  foreach key {slack data wire buffers RVT LVT SLVT lvt_slack lvt_end_slack slvt_slack slvt_end_slack} {
    lappend figures [format %.1f [dict get $record $key]]
  }
  foreach key {launch capture pessimism late launch_late capture_early counted_late} {
    set value [dict get $record $key]
    lappend figures [expr {$value eq "-" ? "-" : [format %.1f $value]}]
  }
  set share [format %.2f [expr {[dict get $record data] > 0 ? [dict get $record wire] / [dict get $record data] : 0}]]
  set gates [lmap key {launch_gates capture_gates} {
    expr {[llength [dict get $record $key]] ? [lindex [dict get $record $key] end] : "-"}
  }]
  puts $table [join [list $level $rank $class [lindex $figures 0] [dict get $record group] [dict get $record start] \
                      $end [dict get $record depth] [lindex $figures 1] [lindex $figures 2] $share \
                      {*}[lrange $figures 3 end] [lindex $gates 0] [dict get $record capture_kind] [lindex $gates 1] \
                      $through_slack] \t]
}
close $table

# class table, with the worst path of each class in full
set details [open $output/${level}_paths.txt w]
puts ""
puts [format "%-18s %6s %9s %9s  %s" class count "worst ps" "total ps" "worst path (depth, wire share, launch - capture - CRPR)"]
foreach class $classes {
  if {![dict exists $by_class $class]} {
    puts [format "%-18s %6d %9s %9s" $class 0 - -]
    continue
  }
  set members [dict get $by_class $class]
  set worst [lindex $members 0]
  set sum 0.0
  foreach record $members {
    set sum [expr {$sum + [dict get $record slack]}]
  }
  set late [dict get $worst late]
  puts [format "%-18s %6d %+9.1f %9.1f  %s -> %s (%d, %.2f, %s)" $class [llength $members] \
    [dict get $worst slack] $sum [dict get $worst start] [dict get $worst end] [dict get $worst depth] \
    [expr {[dict get $worst data] > 0 ? [dict get $worst wire] / [dict get $worst data] : 0}] \
    [expr {$late eq "-" ? "-" : [format "%.1f ps" $late]}]]
  puts $details "---- $class: worst of [llength $members]"
  puts $details [dict get $worst text]
}
close $details

# secondary causes by class
puts ""
puts [format "%-18s %6s %7s %7s %8s %8s %8s %8s" class depth "wire %" "RVT %" "gated" "LVT met" "end met" "SLVT met"]
foreach class $classes {
  if {![dict exists $by_class $class]} {
    continue
  }
  set depths {}
  set shares {}
  set rvt_shares {}
  set counts [dict create gated 0 lvt 0 end 0 slvt 0]
  foreach record [dict get $by_class $class] {
    lappend depths [dict get $record depth]
    set cells [expr {[dict get $record RVT] + [dict get $record LVT] + [dict get $record SLVT] + [dict get $record other]}]
    lappend shares [expr {[dict get $record data] > 0 ? 100.0 * [dict get $record wire] / [dict get $record data] : 0}]
    lappend rvt_shares [expr {$cells > 0 ? 100.0 * [dict get $record RVT] / $cells : 0}]
    foreach {key test} {gated {[llength [dict get $record launch_gates]] > 0} lvt {[dict get $record lvt_slack] >= 0}
                        end {[dict get $record lvt_end_slack] >= 0} slvt {[dict get $record slvt_slack] >= 0}} {
      if $test {
        dict incr counts $key
      }
    }
  }
  puts [format "%-18s %2d-%-3d %6.1f %7.0f %8d %8d %8d %8d" $class [tcl::mathfunc::min {*}$depths] \
    [tcl::mathfunc::max {*}$depths] [tcl::mathfunc::max {*}$shares] [mean $rvt_shares] \
    {*}[dict values $counts]]
}
puts "(depth least-most, wire share most, RVT share of cell delay mean; counts of launches behind a clock gate,\
  of paths that meet with their RVT cells in LVT, of end points that then meet too, of paths that meet in SLVT)"

# Launch minus capture, after CRPR, over the sorted set, for gated and ungated launches apart, and its
# parts: the launch's lateness against the balanced late mean, the capture's earliness against the
# balanced early mean, the gap between those two means, less the CRPR
proc spread {values} {
  if {[llength $values] == 0} {
    return "none"
  }
  set values [lsort -real $values]
  set middle [lindex $values [expr {[llength $values] / 2}]]
  return [format "%d paths, %.1f / %.1f / %.1f ps (least / median / most)" [llength $values] \
    [lindex $values 0] $middle [lindex $values end]]
}
set figures [dict create gated {} ungated {} launch_late {} capture_early {} pessimism {}]
set unread 0
foreach record $records {
  set late [dict get $record late]
  if {$late eq "-"} {
    incr unread
    continue
  }
  dict lappend figures [expr {[llength [dict get $record launch_gates]] ? "gated" : "ungated"}] $late
  if {[dict get $record capture_kind] ne "register"} {
    continue
  }
  foreach key {launch_late capture_early pessimism} {
    dict lappend figures $key [dict get $record $key]
  }
}
puts ""
puts "launch minus capture clock arrival, after CRPR:"
puts "  gated launch:   [spread [dict get $figures gated]]"
puts "  ungated launch: [spread [dict get $figures ungated]]"
puts "  no register clock read (port, bank view pin or delay constraint): $unread paths"
if {[llength [dict get $figures launch_late]] > 0} {
  puts [format "  mean parts, register captures: launch %+.1f after the balanced late mean, capture %+.1f before the balanced early\
    mean, %.1f between the two means, CRPR %.1f ps" [mean [dict get $figures launch_late]] \
    [mean [dict get $figures capture_early]] [expr {$balanced_late - $balanced_early}] \
    [mean [dict get $figures pessimism]]]
}
puts "rules: register file if the path starts or ends on a register file pin or passes through one; gated\
  launch late if the launching register is behind a clock gate, the capture is a register, and the launch\
  clock comes more than $late_limit ps after the mean late arrival of the ungated registers, less any lateness\
  of the capture against their mean early arrival; wire if net delay exceeds [expr {round($wire_limit * 100)}]% of the data path; cell Vt if\
  the path's RVT cells in LVT would meet; logic depth otherwise"
# The balanced means again without the derates, which leaves the timer's own difference between late and
# early arrivals. This times the design again, so it comes last.
unset_timing_derate
set late_nominal {}
set early_nominal {}
foreach pin $ungated_pins {
  lappend late_nominal [get_property $pin arrival_max_rise]
  lappend early_nominal [get_property $pin arrival_min_rise]
}
puts [format "ungated core_clk registers without derates: late mean %.1f ps, early mean %.1f ps" \
  [mean $late_nominal] [mean $early_nominal]]
puts "PASS miss sort, $level at slow: [llength $records] of [llength $failing] failing end points sorted"
