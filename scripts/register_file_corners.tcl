# Register file paths of the routed bank at one corner, with the macro scaled by the kit's own corner ratios

set platform $::env(PLATFORM_DIR)
set corner $::env(CORNER)
set libraries $platform/lib/NLDM
suppress_msg 1212 198

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

if {$corner ni {slow fast}} {
  fail "corner '$corner' is neither slow nor fast"
}
foreach variable {NETLIST SPEF SDC} {
  if {![info exists ::env($variable)]} {
    fail "$variable is not set"
  }
  if {![file readable $::env($variable)]} {
    fail "cannot read $variable $::env($variable)"
  }
}

# Liberty groups as text
proc liberty {path} {
  if {![file readable $path]} {
    fail "cannot read $path"
  }
  set channel [open $path rb]
  if {[string match *.gz $path]} {
    zlib push gunzip $channel
  }
  set text [read $channel]
  close $channel
  return $text
}

proc closing {text open} {
  set depth 0
  set position $open
  while {[regexp -indices -start $position {[{}]} $text brace]} {
    set position [lindex $brace 0]
    if {[string index $text $position] eq "\{"} {
      incr depth
    } elseif {[incr depth -1] == 0} {
      return $position
    }
    incr position
  }
  fail "unbalanced braces in a Liberty group"
}

# The body of the first group of a kind whose name matches the pattern, or the bodies of all of them. The
# opening brace is matched as \x7b, so that the braces of the proc itself stay balanced.
proc group {text kind pattern {all 0}} {
  set found {}
  set start 0
  while {[regexp -indices -start $start "(?:^|\[^A-Za-z_\])(?:$kind)\\s*\\(\\s*\"?(?:$pattern)\"?\\s*\\)\\s*\\x7b" \
            $text match]} {
    set open [lindex $match 1]
    set close [closing $text $open]
    lappend found [string range $text $open $close]
    if {!$all} {
      return [lindex $found 0]
    }
    set start $close
  }
  if {[llength $found] == 0 && !$all} {
    fail "no Liberty group $kind ($pattern)"
  }
  return $found
}

proc timing_group {pin related type} {
  foreach timing [group $pin timing {} 1] {
    if {[regexp "related_pin\\s*:\\s*\"?(?:$related)\"?\\s*;" $timing]
        && [regexp "timing_type\\s*:\\s*\"?$type\"?\\s*;" $timing]} {
      return $timing
    }
  }
  fail "no timing group from $related of type $type"
}

# A table's indices and rows of numbers
proc table {timing name} {
  set body [group $timing $name {[^)]*}]
  set indices {}
  foreach index {index_1 index_2} {
    if {[regexp "$index\\s*\\(\\s*\"(\[^\"\]*)\"" $body -> values]} {
      lappend indices [lmap value [split $values ,] {string trim $value}]
    }
  }
  if {![regexp {values\s*\(([^)]*)\)} $body -> values]} {
    fail "table $name has no values"
  }
  set rows {}
  foreach {-> row} [regexp -all -inline {"([^"]*)"} $values] {
    set numbers [lmap value [split $row ,] {string trim $value}]
    foreach number $numbers {
      if {![string is double -strict $number]} {
        fail "table $name holds '$number'"
      }
    }
    lappend rows $numbers
  }
  return [list $indices $rows]
}

proc picoseconds {text} {
  if {![regexp {time_unit\s*:\s*"1(ps|ns)"} $text -> unit]} {
    fail "no time unit of ps or ns in a Liberty file"
  }
  return [dict get {ps 1.0 ns 1000.0} $unit]
}

# Corner ratios of the kit's own cells, at the middle point of each 7x7 table. A delay is the mean of rise
# and fall, a constraint the larger of the two.
set middle 3
set arcs {
  {DFFHQNx1 clock to output} SEQ_RVT_%s_nldm_220123.lib DFFHQNx1_ASAP7_75t_R QN CLK rising_edge
  {cell_rise cell_fall} delay
  {BUFx2 delay} INVBUF_RVT_%s_nldm_220122.lib.gz BUFx2_ASAP7_75t_R Y A combinational
  {cell_rise cell_fall} delay
  {DFFHQNx1 setup} SEQ_RVT_%s_nldm_220123.lib DFFHQNx1_ASAP7_75t_R D CLK setup_rising
  {rise_constraint fall_constraint} setup
  {DFFHQNx1 hold} SEQ_RVT_%s_nldm_220123.lib DFFHQNx1_ASAP7_75t_R D CLK hold_rising
  {rise_constraint fall_constraint} hold
}
set texts {}
set ratios {}
puts [format "%-26s %-16s %9s %9s %9s %7s %7s" arc "table point" TT SS FF SS/TT FF/TT]
foreach {arc file cell pin related type tables kind} $arcs {
  set point {}
  foreach process {TT SS FF} {
    set path $libraries/asap7sc7p5t_[format $file $process]
    if {![dict exists $texts $path]} {
      dict set texts $path [liberty $path]
    }
    set text [dict get $texts $path]
    set scale [picoseconds $text]
    set timing [timing_group [group [group $text cell $cell] pin $pin] $related $type]
    set values {}
    foreach name $tables {
      lassign [table $timing $name] indices rows
      set at [lmap index $indices {lindex $index $middle}]
      if {[dict exists $point at] && [dict get $point at] ne $at} {
        fail "$arc: the middle point moves from [dict get $point at] to $at in $path"
      }
      dict set point at $at
      lappend values [expr {[lindex $rows $middle $middle] * $scale}]
    }
    if {$kind eq "delay"} {
      dict set point $process [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
    } else {
      dict set point $process [tcl::mathfunc::max {*}$values]
    }
  }
  if {[dict get $point TT] <= 0} {
    fail "$arc is [dict get $point TT] ps at TT, no base for a ratio"
  }
  foreach process {SS FF} {
    dict lappend ratios $kind,$process [expr {[dict get $point $process] / [dict get $point TT]}]
  }
  puts [format "%-26s %-16s %9.2f %9.2f %9.2f %7.3f %7.3f" $arc [join [dict get $point at] /] \
    [dict get $point TT] [dict get $point SS] [dict get $point FF] \
    [expr {[dict get $point SS] / [dict get $point TT]}] [expr {[dict get $point FF] / [dict get $point TT]}]]
}

# Derates of the macro at this corner. Its delays take the wider of the two delay ratios, with the kit's
# 5% on-chip variation on top, as the kit's cells have it. Its checks take the flop's setup and hold ratios.
set ocv 0.05
set process [dict get {slow SS fast FF} $corner]
set late_delay [expr {[tcl::mathfunc::max {*}[dict get $ratios delay,$process]] * (1 + $ocv)}]
set early_delay [expr {[tcl::mathfunc::min {*}[dict get $ratios delay,$process]] * (1 - $ocv)}]
set late_check [lindex [dict get $ratios setup,$process] 0]
set early_check [lindex [dict get $ratios hold,$process] 0]
puts [format "measured derates at %s: delay early %.3f late %.3f, check early (hold) %.3f late (setup) %.3f" \
  $corner $early_delay $late_delay $early_check $late_check]

# The macro's own typical figures
set macro_text [liberty $libraries/fakeregfile_64x64.lib]
set macro_scale [picoseconds $macro_text]
set macro [group $macro_text cell fakeregfile_64x64]
proc largest {timing tables scale} {
  set values {}
  foreach name $tables {
    lassign [table $timing $name] indices rows
    lappend values {*}[concat {*}$rows]
  }
  return [expr {[tcl::mathfunc::max {*}$values] * $scale}]
}
set clock_to_output [largest [timing_group [group $macro bus rdata_out] rclk rising_edge] \
  {cell_rise cell_fall} $macro_scale]
set macro_setup 0.0
set macro_hold 0.0
foreach name {raddr_in ren_in waddr_in wdata_in wmask_in wen_in} {
  set pin [group $macro pin|bus $name]
  set macro_setup [expr {max($macro_setup, [largest [timing_group $pin {[rw]clk} setup_rising] \
    {rise_constraint fall_constraint} $macro_scale])}]
  set macro_hold [expr {max($macro_hold, [largest [timing_group $pin {[rw]clk} hold_rising] \
    {rise_constraint fall_constraint} $macro_scale])}]
}
if {![regexp {min_period\s*:\s*([0-9.]+)\s*;} [group $macro pin rclk] -> minimum_period]} {
  fail "no min_period on rclk"
}
set minimum_period [expr {$minimum_period * $macro_scale}]
puts [format "fakeregfile_64x64 at TT: clock to output %.1f ps, setup %.1f ps, hold %.1f ps, minimum period %.1f ps" \
  $clock_to_output $macro_setup $macro_hold $minimum_period]

# libraries of the corner
set files {}
foreach vt {RVT LVT SLVT} {
  foreach group [list AO_${vt}_${process}_nldm_211120.lib.gz INVBUF_${vt}_${process}_nldm_220122.lib.gz \
                   OA_${vt}_${process}_nldm_211120.lib.gz SEQ_${vt}_${process}_nldm_220123.lib \
                   SIMPLE_${vt}_${process}_nldm_211120.lib.gz] {
    lappend files $libraries/asap7sc7p5t_$group
  }
}
lappend files $libraries/fakeregfile_64x64.lib
foreach file $files {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
  read_liberty $file
}

# netlist, extraction, functional constraints
read_verilog $::env(NETLIST)
link_design hailstone_bank
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Every driver with a load must carry parasitics.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  fail "no parasitic annotation summary"
}
set missing 0
foreach line [lrange [split $annotation \n] 1 end] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set net [get_nets -of_objects [get_pins $name]]
  if {[llength [get_pins -of_objects $net]] > 1 || [llength [get_ports -quiet -of_objects $net]] > 0} {
    incr missing
  }
}
if {$missing > 0} {
  fail "$missing loaded nets without parasitics in $::env(SPEF)"
}

# Only physical cells may lack a Liberty view.
set unknown {}
foreach cell [get_cells *] {
  if {[get_property $cell liberty_cell] eq "NULL"} {
    set reference [get_property $cell ref_name]
    if {![regexp {^(DECAP|FILLER|TAPCELL)} $reference]} {
      dict incr unknown $reference
    }
  }
}
if {[dict size $unknown] > 0} {
  fail "cells without a Liberty view: $unknown"
}

# register files and the objects around them
set macros [get_cells -hierarchical -filter "ref_name == fakeregfile_64x64"]
if {[llength $macros] != 3} {
  fail "[llength $macros] register files linked, not 3"
}
set read_data [get_pins -of_objects $macros -filter "direction == output"]
set macro_inputs [get_pins -of_objects $macros -filter "direction == input && name != rclk && name != wclk"]
set flops {}
set flop_names {}
foreach cell [all_registers -cells] {
  if {[get_property $cell ref_name] ne "fakeregfile_64x64"} {
    lappend flops $cell
    dict set flop_names [get_full_name $cell] 1
  }
}
set pin_labels {raddr_in {read address} ren_in {read enable} waddr_in {write address} wdata_in {write data}
                wmask_in {write mask} wen_in {write enable}}
puts "register files: [join [lmap cell $macros {get_full_name $cell}] {, }]"
puts "register file pins: [llength $read_data] read data, [llength $macro_inputs] inputs; flops: [llength $flops]"

proc end_label {pin} {
  if {[get_property $pin is_port]} {
    return "output ports"
  }
  set cell [get_cells -of_objects $pin]
  set reference [get_property $cell ref_name]
  if {$reference eq "fakeregfile_64x64"} {
    regsub {\[[0-9]+\]$} [get_property $pin name] "" base
    return [dict get $::pin_labels $base]
  }
  if {[string match ICG* $reference]} {
    return "clock gates"
  }
  if {[dict exists $::flop_names [get_full_name $cell]]} {
    return flops
  }
  return "other ($reference)"
}

# Cells between start and end, buffers and inverters included
proc depth {path} {
  set points [get_property $path points]
  set first [get_property [lindex $points 0] pin]
  set launch [expr {[get_property $first is_port] ? "" : [get_full_name [get_cells -of_objects $first]]}]
  set cells {}
  foreach point $points {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} {
      continue
    }
    set cell [get_full_name [get_cells -of_objects $pin]]
    if {$cell ne $launch && $cell ni $cells} {
      lappend cells $cell
    }
  }
  return [llength $cells]
}

# Worst path to each endpoint from the read data, and from flops and input ports to the register file
# inputs, gathered by class. The timer frees a query's paths at the next query, so the worst path of each
# class is described before it.
proc classes {delay} {
  set found {}
  set options [list -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  set queries [list "read data" [list -through $::read_data] \
                    flops [list -from $::flops -to $::macro_inputs] \
                    "input ports" [list -from [all_inputs -no_clocks] -to $::macro_inputs]]
  foreach {start query} $queries {
    set worst_paths {}
    foreach path [find_timing_paths {*}$query {*}$options] {
      set slack [get_property $path slack]
      if {![string is double -strict $slack] || abs($slack) > 1e20} {
        continue
      }
      set endpoint [get_property $path endpoint]
      dict set ::reached $delay [get_full_name $endpoint] 1
      set class "$start to [end_label $endpoint]"
      if {![dict exists $found $class]} {
        dict set found $class [dict create endpoints 0 failing 0]
      }
      dict set found $class endpoints [expr {[dict get $found $class endpoints] + 1}]
      if {$slack < 0} {
        dict set found $class failing [expr {[dict get $found $class failing] + 1}]
      }
      if {![dict exists $worst_paths $class] || $slack < [lindex [dict get $worst_paths $class] 0]} {
        dict set worst_paths $class [list $slack $path]
      }
    }
    dict for {class worst} $worst_paths {
      lassign $worst slack path
      dict set found $class slack $slack
      dict set found $class start [get_full_name [get_property $path startpoint]]
      dict set found $class end [get_full_name [get_property $path endpoint]]
      dict set found $class depth [depth $path]
    }
  }
  return $found
}

proc report {pass analysis found} {
  puts "\n$pass, $analysis at $::corner"
  puts [format "  %-34s %9s %7s %9s  %s" class endpoints failing "worst ps" "worst path (cells between)"]
  foreach class [lsort [dict keys $found]] {
    dict with found $class {
      puts [format "  %-34s %9d %7d %+9.1f  %s -> %s (%d)" $class $endpoints $failing $slack $start $end $depth]
    }
  }
}

set results {}
set reached {}
set failures {}
set passes [list "sign-off 10%" {} "measured ratio" \
  [list $early_delay $late_delay $early_check $late_check]]
foreach {pass derates} $passes {
  if {[llength $derates] > 0} {
    lassign $derates early late early_checks late_checks
    set cell [get_lib_cells */fakeregfile_64x64]
    set_timing_derate -early -cell_delay $early $cell
    set_timing_derate -late -cell_delay $late $cell
    set_timing_derate -early -cell_check $early_checks $cell
    set_timing_derate -late -cell_check $late_checks $cell
  }
  foreach {analysis delay} {setup max hold min} {
    set found [classes $delay]
    report $pass $analysis $found
    dict set results $pass $analysis $found
    dict for {class record} $found {
      if {[dict get $record slack] < 0} {
        lappend failures [format "%s, %s at %s: %s %+.1f ps at %d endpoints" $pass $analysis $corner $class \
          [dict get $record slack] [dict get $record failing]]
      }
    }
  }
}

# A register file input without a timed path must be tied off.
set measured [dict get $results "measured ratio"]
set tied 0
foreach pin $macro_inputs {
  if {[dict exists $reached max [get_full_name $pin]]} {
    continue
  }
  set drivers [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  if {[llength $drivers] == 1 && [string match TIE* [get_property [get_cells -of_objects $drivers] ref_name]]} {
    incr tied
  } else {
    lappend failures "no timed path to [get_full_name $pin]"
  }
}
puts "\nregister file inputs tied off, so untimed: $tied of [llength $macro_inputs]"
if {![dict exists $measured setup "read data to flops"]} {
  lappend failures "no timed path from the read data to a flop"
}

# Largest macro arcs with which every path still meets, from the measured pass. A path from the read data
# to a register file input counts both arcs, so it bounds their sum too.
proc worst {found from_read_data to_macro} {
  set labels [dict values $::pin_labels]
  set value ""
  dict for {class record} $found {
    regexp {^(.*) to (.*)$} $class -> start end
    if {($start eq "read data") == $from_read_data && ($end in $labels) == $to_macro} {
      set slack [dict get $record slack]
      if {$value eq "" || $slack < $value} {
        set value $slack
      }
    }
  }
  return $value
}
foreach {analysis arc_derate check_derate check_name macro_check library_factor} [list \
    setup $late_delay $late_check setup $macro_setup [expr {1 + $ocv}] \
    hold $early_delay $early_check hold $macro_hold [expr {1 - $ocv}]] {
  set found [dict get $measured $analysis]
  set outward [worst $found 1 0]
  set inward [worst $found 0 1]
  set loop [worst $found 1 1]
  if {$outward eq "" || $inward eq ""} {
    lappend failures "no $analysis path into or out of the register files for a bound"
    continue
  }
  set arc [expr {$clock_to_output * $arc_derate}]
  set check [expr {$macro_check * $check_derate}]
  if {$analysis eq "setup"} {
    set arc_bound [expr {$arc + [tcl::mathfunc::min $outward {*}$loop]}]
    set relation "at most"
  } else {
    set arc_bound [expr {$arc - [tcl::mathfunc::min $outward {*}$loop]}]
    set relation "at least"
  }
  set check_bound [expr {$check + [tcl::mathfunc::min $inward {*}$loop]}]
  puts ""
  puts [format "%s at %s, as timed: clock to output %.1f ps, %s %.1f ps" $analysis $corner $arc $check_name $check]
  puts [format "  clock to output %s %.1f ps as timed, %.1f ps in a %s view before the %.0f%% derate" \
    $relation $arc_bound [expr {$arc_bound / $library_factor}] $process [expr {$ocv * 100}]]
  puts [format "  %s at most %.1f ps" $check_name $check_bound]
  if {$loop ne "" && $analysis eq "setup"} {
    puts [format "  read data to register file inputs: clock to output plus setup at most %.1f ps as timed" \
      [expr {$arc + $check + $loop}]]
  } elseif {$loop ne ""} {
    puts [format "  read data to register file inputs: clock to output less hold at least %.1f ps as timed" \
      [expr {$arc - $check - $loop}]]
  }
}
puts [format "\nminimum period at rclk and wclk: %.1f ps scaled by %.3f, %.1f ps, against a period of %.1f ps" \
  $minimum_period $late_delay [expr {$minimum_period * $late_delay}] [get_property [get_clocks core_clk] period]]
if {$minimum_period * $late_delay > [get_property [get_clocks core_clk] period]} {
  lappend failures "register file minimum period"
}
puts "Every figure here rests on the register file's typical-only view, scaled, so it is an estimate."

foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures] > 0} {
  exit 1
}
puts "PASS register file paths at $corner with the measured ratios"
