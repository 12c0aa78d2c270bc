# Worst setup or hold paths of one level in the functional mode, and where they lie in the floorplan

set level $::env(LEVEL)
set check $::env(CHECK)
set corner [dict get {setup slow hold fast} $check]
set delay [dict get {setup max hold min} $check]
set output $::env(OUTPUT)
set wanted 5

proc fail {message} {
  puts "FAIL worst paths, $::level $::check at $::corner: $message"
  exit 1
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

# libraries of one corner
set platform $::env(PLATFORM_DIR)
set process [dict get {slow SS fast FF} $corner]
suppress_msg 1212
foreach vt {RVT LVT SLVT} {
  foreach group [list AO_${vt}_${process}_nldm_211120.lib.gz INVBUF_${vt}_${process}_nldm_220122.lib.gz \
                   OA_${vt}_${process}_nldm_211120.lib.gz SEQ_${vt}_${process}_nldm_220123.lib \
                   SIMPLE_${vt}_${process}_nldm_211120.lib.gz] {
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
set unmodelled {}
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_hierarchical] || [$cell liberty_cell] ne "NULL"} {
    continue
  }
  set master [get_property $cell ref_name]
  if {![string match FILLER* $master] && ![string match DECAP* $master] && ![string match TAPCELL* $master]} {
    lappend unmodelled "[get_full_name $cell] ($master)"
  }
}
if {[llength $unmodelled] > 0} {
  fail "[llength $unmodelled] cells without a timing model, first [lindex $unmodelled 0]"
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
  # An input port drives its net too, the net of its own name. One that nothing reads has no load and
  # needs no parasitics.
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
  # An output left open has no net and needs no parasitics.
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

# functional constraints, with the clocks as the trees built them
set ::clock_tree_built 1
foreach sdc $::env(SDC) {
  read_input constraints $sdc {read_sdc $sdc}
}
if {[llength [all_clocks]] > 0} {
  set_propagated_clock [all_clocks]
}

# placements from the final DEFs, in um
set lef_files [list $platform/lef/fakeregfile_64x64.lef]
foreach vt {R L SL} {
  lappend lef_files $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set sizes {}
foreach path $lef_files {
  set file [open $path]
  set master ""
  while {[gets $file line] >= 0} {
    if {[regexp {^MACRO (\S+)} $line -> master]} {
      continue
    }
    if {$master ne "" && [regexp {^\s*SIZE (\S+) BY (\S+) ;} $line -> width height]} {
      dict set sizes $master [list $width $height]
    } elseif {[regexp {^END (\S+)} $line -> name] && $name eq $master} {
      set master ""
    }
  }
  close $file
}

# Components as {master x y orientation halo}, with the placed box's lower left corner, and pins as {x y},
# all in um. A section whose count differs from its header fails.
proc read_def {path} {
  if {![file readable $path] || [file size $path] == 0} {
    fail "cannot read DEF $path"
  }
  set file [open $path]
  set scale ""
  set die ""
  set section ""
  set statement ""
  set layout [dict create components {} pins {}]
  set expected [dict create components none pins none]
  set found [dict create components 0 pins 0]
  while {[gets $file line] >= 0} {
    if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> units]} {
      set scale [expr {1.0 / $units}]
    } elseif {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1]} {
      set die [list $x0 $y0 $x1 $y1]
    } elseif {[regexp {^(COMPONENTS|PINS) (\d+) ;} $line -> name count]} {
      set section [string tolower $name]
      dict set expected $section $count
    } elseif {[regexp {^END (COMPONENTS|PINS)} $line]} {
      set section ""
      if {"none" ni [dict values $expected]} {
        break
      }
    } elseif {$section ne "" && $scale ne ""} {
      append statement " " [string trim $line]
      if {![string match "*;" $line]} {
        continue
      }
      if {[regexp {^ - (\S+) (\S+)} $statement -> name master]} {
        regsub -all {\\(.)} $name {\1} name
        dict incr found $section
        set x ""
        set y ""
        set orientation ""
        set halo 0.0
        regexp {\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)} $statement -> x y orientation
        regexp {\+ HALO (\d+)} $statement -> halo
        if {$x ne ""} {
          set x [expr {$x * $scale}]
          set y [expr {$y * $scale}]
        }
        if {$section eq "components"} {
          dict set layout components $name [list $master $x $y $orientation [expr {$halo * $scale}]]
        } elseif {$x ne "" && ![dict exists $layout pins $name]} {
          dict set layout pins $name [list $x $y]
        }
      }
      set statement ""
    }
  }
  close $file
  if {$scale eq "" || $die eq ""} {
    fail "DEF $path has no units or die area"
  }
  foreach section {components pins} {
    if {[dict get $found $section] != [dict get $expected $section]} {
      fail "DEF $path: [dict get $found $section] $section read, header gives [dict get $expected $section]"
    }
  }
  dict set layout die [lmap value $die {expr {$value * $scale}}]
  set components [dict size [dict get $layout components]]
  puts "read DEF $path: $components components, [dict size [dict get $layout pins]] pins"
  return $layout
}

set bank_layout [read_def $::env(BANK_DEF)]
lassign [dict get $bank_layout die] - - bank_width bank_height
dict set sizes hailstone_bank [list $bank_width $bank_height]
if {$level ne "bank"} {
  set top_layout [read_def $::env(TOP_DEF)]
}

# Centre of a component in its level's coordinates
proc centre {layout name} {
  if {![dict exists $layout components $name]} {
    return ""
  }
  lassign [dict get $layout components $name] master x y orientation
  if {$x eq "" || ![dict exists $::sizes $master]} {
    return ""
  }
  lassign [dict get $::sizes $master] width height
  if {$orientation in {E W FE FW}} {
    lassign [list $height $width] width height
  }
  return [list [expr {$x + $width / 2}] [expr {$y + $height / 2}]]
}

# bank regions
# West of the register files' halo is their column. The eastmost tenth of the bank holds the port
# registers beside the pins. Between, a register is named by its part, and a cell of no part by the
# half it lies in, as the pipeline fills the west half and the queues the east.
set sram_edge 0.0
dict for {name entry} [dict get $bank_layout components] {
  lassign $entry master x - - halo
  if {$master eq "fakeregfile_64x64" && $x ne ""} {
    set sram_edge [expr {max($sram_edge, $x + [lindex [dict get $sizes $master] 0] + $halo)}]
  }
}
if {$sram_edge == 0.0} {
  fail "no register file placed in the bank DEF"
}
set pin_band [expr {$bank_width / 10}]

proc bank_region {x name is_port} {
  if {$x < $::sram_edge} {
    return "register-file column"
  }
  if {$is_port || $x > $::bank_width - $::pin_band} {
    return "pin edge"
  }
  if {[string match u_pipeline* $name]} {
    return "pipeline logic"
  }
  if {[string match u_input_queue* $name] || [string match u_drain_queue* $name]} {
    return "queues"
  }
  return [expr {$x < $::bank_width / 2 ? "pipeline logic" : "queues"}]
}

# top regions
# The spine lies between the banks. Its lower third is named after the intake and its upper third after
# the L1 stage, as the floorplan puts them at its foot and head.
if {$level ne "bank"} {
  lassign [dict get $top_layout die] - - die_width die_height
  set bank_boxes {}
  set spine_left 0.0
  set spine_right $die_width
  set lower_top $die_height
  set upper_bottom 0.0
  set bank_left $die_width
  set bank_bottom $die_height
  dict for {name entry} [dict get $top_layout components] {
    lassign $entry master x y orientation
    if {$master ne "hailstone_bank"} {
      continue
    }
    dict set bank_boxes $name [list $x $y $orientation]
    if {$x + $bank_width / 2 < $die_width / 2} {
      set spine_left [expr {max($spine_left, $x + $bank_width)}]
    } else {
      set spine_right [expr {min($spine_right, $x)}]
    }
    if {$y + $bank_height / 2 < $die_height / 2} {
      set lower_top [expr {min($lower_top, $y + $bank_height)}]
    } else {
      set upper_bottom [expr {max($upper_bottom, $y)}]
    }
    set bank_left [expr {min($bank_left, $x)}]
    set bank_bottom [expr {min($bank_bottom, $y)}]
  }
  if {[dict size $bank_boxes] != 4} {
    fail "[dict size $bank_boxes] banks placed in the top DEF, not 4"
  }
}

proc bank_number {name} {
  if {[regexp {(\d+)$} $name -> number]} {
    return "bank $number"
  }
  return $name
}

proc top_region {x y} {
  dict for {name box} $::bank_boxes {
    lassign $box left bottom
    if {$x >= $left && $x <= $left + $::bank_width && $y >= $bottom && $y <= $bottom + $::bank_height} {
      return [bank_number $name]
    }
  }
  if {$x >= $::spine_left && $x <= $::spine_right} {
    if {$y < $::die_height / 3} {
      return "intake at the bottom"
    }
    if {$y > 2 * $::die_height / 3} {
      return "L1 at the top"
    }
    return "spine"
  }
  if {$x < $::bank_left} {
    return "left margin"
  }
  if {$y < $::bank_bottom} {
    return "bottom margin"
  }
  if {$y > $::lower_top && $y < $::upper_bottom} {
    return [expr {$x < $::spine_left ? "left channel" : "right channel"}]
  }
  return "die edge"
}

# A point of the bank in top coordinates, for the bank's placement and orientation
proc bank_to_top {bank x y} {
  lassign [dict get $::bank_boxes $bank] left bottom orientation
  switch $orientation {
    N {return [list [expr {$left + $x}] [expr {$bottom + $y}]]}
    FN {return [list [expr {$left + $::bank_width - $x}] [expr {$bottom + $y}]]}
    FS {return [list [expr {$left + $x}] [expr {$bottom + $::bank_height - $y}]]}
    S {return [list [expr {$left + $::bank_width - $x}] [expr {$bottom + $::bank_height - $y}]]}
  }
  fail "bank $bank has orientation $orientation, which is not handled"
}

# {x y region} of a path's start or end pin, from its instance or port
proc place_of {pin} {
  set name [get_full_name $pin]
  if {[$pin is_top_level_port]} {
    set layout [expr {$::level eq "bank" ? $::bank_layout : $::top_layout}]
    if {![dict exists $layout pins $name]} {
      fail "port $name has no placed pin in the DEF"
    }
    lassign [dict get $layout pins $name] x y
    if {$::level eq "bank"} {
      return [list $x $y [bank_region $x $name 1]]
    }
    return [list $x $y [top_region $x $y]]
  }
  set instance [get_full_name [$pin instance]]
  if {$::level eq "bank"} {
    set point [centre $::bank_layout $instance]
    if {$point eq ""} {
      fail "instance $instance has no placement in the bank DEF"
    }
    lassign $point x y
    return [list $x $y [bank_region $x $instance 0]]
  }
  # a pin of a bank's timing view: the bank's own pin, placed with the bank
  if {[dict exists $::bank_boxes $instance]} {
    set port [string range $name [string length $instance/] end]
    if {![dict exists $::bank_layout pins $port]} {
      fail "bank pin $port has no placed pin in the bank DEF"
    }
    lassign [bank_to_top $instance {*}[dict get $::bank_layout pins $port]] x y
    return [list $x $y "[bank_number $instance], pin edge"]
  }
  # a cell inside a bank of the assembly
  set bank [lindex [split $instance /] 0]
  if {[dict exists $::bank_boxes $bank]} {
    set inner [string range $instance [string length $bank/] end]
    set point [centre $::bank_layout $inner]
    if {$point eq ""} {
      fail "instance $inner of $bank has no placement in the bank DEF"
    }
    lassign $point bank_x bank_y
    lassign [bank_to_top $bank $bank_x $bank_y] x y
    return [list $x $y "[bank_number $bank], [bank_region $bank_x $inner 0]"]
  }
  set point [centre $::top_layout $instance]
  if {$point eq ""} {
    fail "instance $instance has no placement in the top DEF"
  }
  lassign $point x y
  return [list $x $y [top_region $x $y]]
}

# End points named by their bus: every bit and entry index becomes [*], and synthesis suffixes go. The same
# register or pin of every bank is one bus too, reported at its worst bank.
set bank_names [lmap bank $banks {get_full_name $bank}]

proc bus_of {name} {
  foreach bank $::bank_names {
    if {[string match $bank/* $name]} {
      set name [regsub {[0-9]+$} $bank *][string range $name [string length $bank] end]
      break
    }
  }
  regsub -all {\$_[A-Z0-9_]+} $name "" name
  regsub -all {\[[0-9]+\]} $name {[*]} name
  return $name
}

# Worst path to each end point, the worst end point of each bus, more end points until five buses are found
set count 250
while 1 {
  set ends [find_timing_paths -path_delay $delay -group_path_count $count -endpoint_path_count 1 \
              -sort_by_slack]
  set chosen {}
  foreach end $ends {
    set bus [bus_of [get_full_name [get_property $end endpoint]]]
    if {![dict exists $chosen $bus]} {
      dict set chosen $bus $end
    }
    if {[dict size $chosen] == $wanted} {
      break
    }
  }
  if {[dict size $chosen] == $wanted || [llength $ends] < $count || $count >= 16000} {
    break
  }
  set count [expr {$count * 4}]
}
if {[dict size $chosen] == 0} {
  fail "no $check path found"
}
puts "end points searched: [llength $ends], grouped into buses"

# Report of each path. Depth counts the cells that the data passes through, so neither the launching
# register (or port, or macro) nor the capturing one. Wire is the delay from each driver to its load.
sta::set_report_path_format full
sta::set_report_path_digits 1
set details [open $output/${level}_${check}_paths.txt w]
set table [open $output/${level}_${check}.tsv w]
puts $table [join {level check rank bus slack_ps depth wire_ps launch_ps capture_ps crpr_ps
                     start start_x start_y start_region end end_x end_y end_region} \t]
puts ""
set columns "%-4s %9s %6s %8s %10s %11s %8s  %s"
puts [format $columns rank "slack ps" depth "wire ps" "launch ps" "capture ps" "CRPR ps" "end point bus"]
set rank 0
dict for {bus end} $chosen {
  incr rank
  set slack [get_property $end slack]
  set points [get_property $end points]
  set depth 0
  set wire 0.0
  set previous ""
  foreach point $points {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    set port [$pin is_top_level_port]
    set direction [get_property $pin direction]
    if {$previous ne "" && ($direction eq "input") != $port} {
      set wire [expr {$wire + $arrival - $previous}]
    }
    if {$previous ne "" && !$port && $direction eq "output"} {
      incr depth
    }
    set previous $arrival
  }

  sta::redirect_string_begin
  sta::report_path_end $end
  set text [sta::redirect_string_end]
  puts $details "---- $rank: $bus"
  puts $details $text
  # Arrivals carry the derates, and the pessimism removed on the common part of the tree is given apart.
  set latencies [regexp -all -inline -line {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock network delay} $text]
  set common [regexp -all -inline -line {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock reconvergence pessimism} $text]
  if {[llength $latencies] == 4 && [llength $common] == 2} {
    set launch [lindex $latencies 1]
    set capture [lindex $latencies 3]
    set pessimism [lindex $common 1]
  } elseif {[$end is_path_delay]} {
    # A path under set_max_delay -ignore_clock_latency leaves the clocks out of its report.
    set launch -
    set capture -
    set pessimism -
  } else {
    fail "no launch and capture clock arrivals in the report of $bus"
  }

  set start_pin [get_property $end startpoint]
  set end_pin [get_property $end endpoint]
  lassign [place_of $start_pin] start_x start_y start_region
  lassign [place_of $end_pin] end_x end_y end_region
  set start [get_full_name $start_pin]
  set finish [get_full_name $end_pin]
  set slack [format %+.1f $slack]
  set wire [format %.1f $wire]
  puts [format $columns $rank $slack $depth $wire $launch $capture $pessimism $bus]
  puts [format "     start %-58s (%6.1f, %6.1f) um  %s" $start $start_x $start_y $start_region]
  puts [format "     end   %-58s (%6.1f, %6.1f) um  %s" $finish $end_x $end_y $end_region]
  set start_place [list [format %.1f $start_x] [format %.1f $start_y] $start_region]
  set end_place [list [format %.1f $end_x] [format %.1f $end_y] $end_region]
  puts $table [join [list $level $check $rank $bus $slack $depth $wire $launch $capture $pessimism \
                      $start {*}$start_place $finish {*}$end_place] \t]
}
close $details
close $table
puts ""
if {$rank < $wanted} {
  puts "only $rank buses have $check paths"
}
puts "PASS worst paths, $level $check at $corner: $rank end point buses"
