#!/usr/bin/env tclsh
# Pin plan of the top and the bank, written as reStructuredText from their final layouts

if {[llength $argv] != 5} {
  puts stderr "usage: tclsh scripts/pin_plan.tcl TOP_DEF BANK_DEF BANK_LEF OUTPUT TARGET"
  exit 2
}
lassign $argv top_def bank_def bank_lef output target

# Interfaces, first match wins
set top_groups {
  {"clocks and resets" {core_clk core_rst_n reg_clk reg_rst_n}}
  {"intake" {in_*}}
  {"L1 requests" {l1_*}}
  {"register port" {reg_*}}
  {"scan" {scan_*}}
}
set bank_groups {
  {"clock and reset" {core_clk core_reset}}
  {"credits" {ins_credit drn_credit}}
  {"inserts" {ins_*}}
  {"stamp and configuration" {stamp_now cfg_*}}
  {"drains" {drn_*}}
  {"status" {sts_*}}
  {"scan" {scan_*}}
  {"spare pins" {spare_*}}
}

# A bus is one row while every bit lies this close to the line from its first bit to its last. Evenly
# spread pins are rounded to the tracks of their own layer, and on edges where M5 (0.048 um tracks) and
# M7 (0.064 um) alternate, two neighbours can each be half a track off in opposite directions.
set tolerance 0.064

set failures {}
proc fail {message} {
  lappend ::failures $message
}

# Section of a DEF between its keyword and END, split into statements
proc statements {path text keyword} {
  set start [string first "\n$keyword " $text]
  set end [string first "\nEND $keyword" $text]
  if {$start < 0 || $end < 0} {
    fail "$path has no $keyword section"
    return {}
  }
  return [lrange [split [string range $text $start $end] ";"] 1 end-1]
}

# Die, pins, components and connections of a DEF, in um
proc read_def {path} {
  set file [open $path]
  set text [read $file]
  close $file
  set design(name) ""
  regexp {\nDESIGN\s+(\S+)\s*;} $text -> design(name)
  if {![regexp {\nUNITS DISTANCE MICRONS (\d+)} $text -> units]
      || ![regexp {\nDIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)} $text -> x0 y0 x1 y1]} {
    fail "$path has no units or die area"
    set units 1000
    lassign {0 0 0 0} x0 y0 x1 y1
  }
  set design(die) [lmap value [list $x0 $y0 $x1 $y1] {expr {double($value) / $units}}]

  # pins
  set design(pins) {}
  set design(supplies) {}
  regexp {\nPINS\s+(\d+)\s*;} $text -> declared
  set entries [statements $path $text PINS]
  if {![info exists declared] || [llength $entries] != $declared} {
    fail "$path: [llength $entries] pins read, the PINS section declares [expr {[info exists declared] ? $declared : {none}}]"
  }
  set directions {INPUT in OUTPUT out INOUT inout}
  foreach entry $entries {
    if {![regexp {^\s*-\s+(\S+)} $entry -> name]} {
      fail "$path: unparsed pin entry [string range [string trim $entry] 0 60]"
      continue
    }
    set use SIGNAL
    regexp {\+\s*USE\s+(\S+)} $entry -> use
    if {$use in {POWER GROUND}} {
      set shapes [regexp -all {\+\s*LAYER\s} $entry]
      regexp {\+\s*LAYER\s+(\S+)} $entry -> layer
      dict set design(supplies) $name [list $layer $shapes]
      continue
    }
    set direction ""
    regexp {\+\s*DIRECTION\s+(\S+)} $entry -> direction
    if {![regexp {\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)} $entry -> x y orientation]} {
      dict set design(pins) $name {}
      continue
    }
    if {[regexp -all {\+\s*LAYER\s} $entry] != 1
        || ![regexp {\+\s*LAYER\s+(\S+)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)} $entry -> layer a b c d]} {
      fail "$path: pin $name is placed but has not exactly one shape"
      continue
    }
    if {$orientation ne "N"} {
      fail "$path: pin $name has orientation $orientation, which this script does not read"
    }
    set box [lmap value [list [expr {$x + $a}] [expr {$y + $b}] [expr {$x + $c}] [expr {$y + $d}]] {
      expr {double($value) / $units}
    }]
    if {![dict exists $directions $direction]} {
      fail "$path: pin $name has no direction"
      continue
    }
    set direction [dict get $directions $direction]
    dict set design(pins) $name [list $direction $layer $box]
  }

  # components
  set design(masters) {}
  set design(places) {}
  foreach entry [statements $path $text COMPONENTS] {
    if {[regexp {^\s*-\s+(\S+)\s+(\S+)} $entry -> name master]} {
      dict set design(masters) $name $master
      if {[regexp {\+\s*(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)} $entry -> x y orientation]} {
        dict set design(places) $name [list [expr {double($x) / $units}] [expr {double($y) / $units}] $orientation]
      }
    }
  }

  # connections, taken before the routing of each net
  set design(nets) {}
  set design(members) {}
  foreach entry [statements $path $text NETS] {
    if {![regexp {^\s*-\s+(\S+)(.*)$} $entry -> net rest]} {
      continue
    }
    set cut [string first "+" $rest]
    if {$cut >= 0} {
      set rest [string range $rest 0 $cut-1]
    }
    foreach {- instance pin} [regexp -all -inline {\(\s*(\S+)\s+(\S+)\s*\)} $rest] {
      dict set design(nets) $instance,$pin $net
      dict lappend design(members) $net [list $instance $pin]
    }
  }
  return [array get design]
}

# Bus name and bit of a port
proc split_bit {name} {
  if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
    return [list $base $bit]
  }
  return [list $name ""]
}

# Signal pins placed on the die edge, as {name base bit edge order offset layer direction}. Offsets run
# from the die's lower left corner to the pin's centre, along x on the south and north edges and along y
# on the west and east edges.
proc edge_pins {path designvar} {
  upvar $designvar design
  lassign $design(die) die_x0 die_y0 die_x1 die_y1
  set placed {}
  set ports [dict keys $design(pins)]
  dict for {key net} $design(nets) {
    lassign [split $key ,] instance port
    if {$instance eq "PIN" && $port ni $ports} {
      lappend ports $port
    }
  }
  foreach name [lsort -dictionary $ports] {
    if {![dict exists $design(pins) $name]} {
      fail "$path: port $name has no pin"
      continue
    }
    lassign [dict get $design(pins) $name] direction layer box
    if {$box eq ""} {
      fail "$path: port $name has no placed pin"
      continue
    }
    lassign $box x0 y0 x1 y1
    set epsilon 1e-6
    if {$x0 < $die_x0 - $epsilon || $y0 < $die_y0 - $epsilon || $x1 > $die_x1 + $epsilon || $y1 > $die_y1 + $epsilon} {
      set edge ""
    } elseif {abs($y0 - $die_y0) < $epsilon} {
      set edge south
    } elseif {abs($y1 - $die_y1) < $epsilon} {
      set edge north
    } elseif {abs($x0 - $die_x0) < $epsilon} {
      set edge west
    } elseif {abs($x1 - $die_x1) < $epsilon} {
      set edge east
    } else {
      set edge ""
    }
    if {$edge eq ""} {
      fail [format "%s: pin %s is not on the die edge (%s at %.3f %.3f)" $path $name $layer \
        [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
      continue
    }
    set offset [expr {$edge in {south north} ? ($x0 + $x1) / 2 : ($y0 + $y1) / 2}]
    lappend placed [list $name {*}[split_bit $name] $edge 0 $offset $layer $direction]
  }

  # order along each edge
  set ordered {}
  foreach edge {south east north west} {
    set order 0
    foreach pin [lsort -real -index 5 [lsearch -all -inline -index 3 $placed $edge]] {
      lappend ordered [lreplace $pin 4 4 [incr order]]
    }
  }
  return $ordered
}

# Neighbouring bits of one bus in bit order, evenly spaced within the tolerance, as one run each
proc runs {pins} {
  set runs {}
  set run {}
  foreach pin $pins {
    lassign $pin name base bit edge order offset
    if {[llength $run] > 0} {
      lassign [lindex $run end] - last_base last_bit last_edge last_order
      set step [expr {[llength $run] > 1 ? [lindex $run 1 2] - [lindex $run 0 2] : ""}]
      set joins [expr {$base eq $last_base && $bit ne "" && $edge eq $last_edge && $order == $last_order + 1
                       && ($step eq "" ? abs($bit - $last_bit) == 1 : $bit - $last_bit == $step)}]
      if {$joins} {
        set first [lindex $run 0 5]
        set count [llength $run]
        set pitch [expr {($offset - $first) / $count}]
        for {set index 0} {$index < $count} {incr index} {
          if {abs([lindex $run $index 5] - ($first + $index * $pitch)) > $::tolerance} {
            set joins 0
          }
        }
      }
      if {!$joins} {
        lappend runs $run
        set run {}
      }
    }
    lappend run $pin
  }
  if {[llength $run] > 0} {
    lappend runs $run
  }
  return $runs
}

proc group_of {base groups} {
  foreach group $groups {
    foreach pattern [lindex $group 1] {
      if {[string match $pattern $base]} {
        return [lindex $group 0]
      }
    }
  }
  return ""
}

proc bits_of {run} {
  set first [lindex $run 0 2]
  set last [lindex $run end 2]
  return [expr {$first eq "" ? "" : $first == $last ? $first : "$first to $last"}]
}

proc range_of {run index} {
  set first [lindex $run 0 $index]
  set last [lindex $run end $index]
  if {$index == 5} {
    set first [format %.3f $first]
    set last [format %.3f $last]
  }
  if {[llength $run] == 1} {
    return $first
  }
  return "$first to $last"
}

proc layers_of {run} {
  return [join [lsort -unique [lmap pin $run {lindex $pin 6}]] " and "]
}

proc pitch_of {run} {
  return [format %.5f [expr {([lindex $run end 5] - [lindex $run 0 5]) / ([llength $run] - 1)}]]
}

# Largest distance of a bit from where the first offset and the printed pitch put it
proc deviation_of {run} {
  set first [lindex $run 0 5]
  set pitch [pitch_of $run]
  set deviation 0.0
  set index 0
  foreach pin $run {
    set deviation [expr {max($deviation, abs([lindex $pin 5] - $first - $index * $pitch))}]
    incr index
  }
  return [format %.3f $deviation]
}

# reStructuredText list table
proc table {headers rows} {
  set text ".. list-table::\n   :header-rows: 1\n\n"
  foreach row [linsert $rows 0 $headers] {
    set mark "*"
    foreach cell $row {
      append text [string trimright "   $mark - $cell"]\n
      set mark " "
    }
  }
  return "$text\n"
}

proc literal {text} {
  return [expr {$text eq "" ? "" : "``$text``"}]
}

proc heading {text mark} {
  return "$text\n[string repeat $mark [string length $text]]\n\n"
}

# Port tables of one level, one per interface
proc port_tables {path pins groups} {
  set sorted [lsort -command {apply {{a b} {
    set edges {south east north west}
    set rank [expr {[lsearch $edges [lindex $a 3]] - [lsearch $edges [lindex $b 3]]}]
    expr {$rank != 0 ? $rank : [lindex $a 4] - [lindex $b 4]}
  }}} $pins]
  set rows {}
  set runs [runs $sorted]
  foreach run $runs {
    set base [lindex $run 0 1]
    set group [group_of $base $groups]
    if {$group eq ""} {
      fail "$path: port $base is in no interface group"
      continue
    }
    set row [list [literal $base] [bits_of $run] [lindex $run 0 7] [lindex $run 0 3] [layers_of $run] \
      [range_of $run 4] [range_of $run 5]]
    if {[llength $run] > 1} {
      lappend row [pitch_of $run] [deviation_of $run]
    } else {
      lappend row "" ""
    }
    dict lappend rows $group $row
  }
  set text ""
  foreach group $groups {
    set name [lindex $group 0]
    if {[dict exists $rows $name]} {
      append text [heading [string toupper $name 0 0] ~]
      append text [table {Port Bits Dir Edge Layer Order "Offset (um)" "Pitch (um)" "Deviation (um)"} [dict get $rows $name]]
    }
  }
  return [list $text $runs]
}

# Names in runs of consecutive numbers, such as _05443_ to _05475_
proc compress {names} {
  set parts {}
  set run {}
  foreach name [concat $names [list ""]] {
    set key ""
    set number ""
    if {[regexp {^(.*\D)?(\d+)(\D*)$} $name -> prefix number suffix]} {
      set key [list $prefix $suffix]
    }
    if {[llength $run] > 0} {
      lassign [lindex $run end] last_key last_number
      if {$key ne $last_key || $key eq "" || [scan $number %d] != [scan $last_number %d] + 1} {
        set first [lindex $run 0 2]
        set last [lindex $run end 2]
        if {[llength $run] >= 3} {
          lappend parts "``$first`` to ``$last``"
        } else {
          foreach member $run {
            lappend parts "``[lindex $member 2]``"
          }
        }
        set run {}
      }
    }
    if {$name ne ""} {
      lappend run [list $key $number $name]
    }
  }
  return [join $parts ", "]
}

# The net that meets a bank pin at the top. For a bank input it is followed back through the buffers
# that the layout put in front of many of them.
proc top_net {instance pin direction} {
  upvar #0 top top
  if {![dict exists $top(nets) $instance,$pin]} {
    return "(none)"
  }
  set net [dict get $top(nets) $instance,$pin]
  if {$direction ne "in"} {
    return $net
  }
  for {set depth 0} {$depth < 100} {incr depth} {
    set driver ""
    foreach member [dict get $top(members) $net] {
      lassign $member cell cell_pin
      if {$cell_pin eq "Y" && [dict exists $top(masters) $cell]
          && [regexp {^(BUF|HB)} [dict get $top(masters) $cell]] && [dict exists $top(nets) $cell,A]} {
        set driver $cell
      }
    }
    if {$driver eq ""} {
      break
    }
    set net [dict get $top(nets) $driver,A]
  }
  return $net
}

# read the layouts
foreach path [list $top_def $bank_def $bank_lef] {
  if {![file readable $path]} {
    puts "FAIL pin plan: cannot read $path"
    exit 1
  }
}
array set top [read_def $top_def]
array set bank [read_def $bank_def]
set top_pins [edge_pins $top_def top]
set bank_pins [edge_pins $bank_def bank]
lassign [port_tables $top_def $top_pins $top_groups] top_text top_runs
lassign [port_tables $bank_def $bank_pins $bank_groups] bank_text bank_runs
lassign $top(die) - - top_width top_height
lassign $bank(die) - - bank_width bank_height

# abstract against the bank layout
set file [open $bank_lef]
set lef [read $file]
close $file
if {![regexp {\n\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;} $lef -> lef_width lef_height]
    || abs($lef_width - $bank_width) > 1e-6 || abs($lef_height - $bank_height) > 1e-6} {
  fail "$bank_lef: size differs from the bank's die ($bank_width x $bank_height um)"
}
set abstract {}
set name ""
foreach line [split $lef \n] {
  if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
    set shape {}
    set supply 0
  } elseif {$name eq ""} {
    continue
  } elseif {[regexp {USE\s+(POWER|GROUND)} $line]} {
    set supply 1
  } elseif {[regexp {^\s*LAYER\s+(\S+)} $line -> layer] && $shape eq ""} {
    set shape $layer
  } elseif {[regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x0 y0 x1 y1] && [llength $shape] == 1} {
    lappend shape $x0 $y0 $x1 $y1
  } elseif {[regexp {^\s*END\s+(\S+)} $line -> end] && $end eq $name} {
    if {!$supply} {
      dict set abstract $name $shape
    }
    set name ""
  }
}
set abstract_names [lsort [dict keys $abstract]]
set layout_names [lsort [lmap pin $bank_pins {lindex $pin 0}]]
foreach name $abstract_names {
  if {$name ni $layout_names} {
    fail "$bank_lef: pin $name is not a placed pin of the bank layout"
  }
}
foreach name $layout_names {
  if {![dict exists $abstract $name]} {
    fail "$bank_lef: bank pin $name is missing from the abstract"
    continue
  }
  lassign [dict get $bank(pins) $name] - layer box
  set shape [dict get $abstract $name]
  set same [expr {[lindex $shape 0] eq $layer}]
  foreach a [lrange $shape 1 end] b $box {
    if {$a eq "" || abs($a - $b) > 1e-6} {
      set same 0
    }
  }
  if {!$same} {
    fail "$bank_lef: pin $name is {$shape} in the abstract and {$layer $box} in the layout"
  }
}

# Bank instances. A pin at (x, y) of the bank is at (x0 + x, y0 + y) under R0 and at
# (x0 + width - x, y0 + y) under MY, so east edge pins face the spine from both sides.
set instances [lsort [lmap {name master} $top(masters) {
  if {$master ne $bank(name)} continue
  set name
}]]
if {[llength $instances] == 0} {
  fail "$top_def: no instance of $bank(name)"
}
set spine_centre [expr {$top_width / 2}]
set instance_rows {}
foreach instance $instances {
  lassign [dict get $top(places) $instance] x0 y0 orientation
  switch $orientation {
    N {set mirror 0; set shown R0}
    FN {set mirror 1; set shown MY}
    default {
      fail "$top_def: $instance is placed $orientation, neither R0 nor MY"
      continue
    }
  }
  set facing [expr {$x0 + $bank_width / 2 < $spine_centre ? "east" : "west"}]
  set column [expr {$facing eq "east" ? $x0 + $bank_width : $x0}]
  set offsets_kept 0
  foreach pin $bank_pins {
    lassign $pin name - - - - offset
    lassign [lindex [dict get $bank(pins) $name] 2] px0 py0 px1 py1
    if {$mirror} {
      lassign [list [expr {$x0 + $bank_width - $px1}] [expr {$x0 + $bank_width - $px0}]] left right
    } else {
      lassign [list [expr {$x0 + $px0}] [expr {$x0 + $px1}]] left right
    }
    set y [expr {$y0 + ($py0 + $py1) / 2}]
    if {abs(($facing eq "east" ? $right : $left) - $column) > 1e-6} {
      fail [format "%s: pin %s of %s is at x %.3f to %.3f, off its %s edge at %.3f, which faces the spine" \
        $top_def $name $instance $left $right $facing $column]
    } elseif {abs($y - $y0 - $offset) < 1e-6} {
      incr offsets_kept
    }
  }
  lappend instance_rows [list [literal $instance] $shown [format "%.2f, %.2f" $x0 $y0] $facing \
    [format %.2f $column] "$offsets_kept of [llength $bank_pins]"]
}

# top nets at each instance
set net_rows {}
set shared_buses {}
foreach run $bank_runs {
  set base [lindex $run 0 1]
  set row [list [literal $base] [bits_of $run]]
  foreach instance $instances {
    set nets [lmap pin $run {top_net $instance [lindex $pin 0] [lindex $pin 7]}]
    if {[llength [lsort -unique $nets]] < [llength $nets] && $base ni $shared_buses} {
      lappend shared_buses $base
    }
    lappend row [compress $nets]
  }
  lappend net_rows $row
}

# Spare pins at the top: each input held low by a tie cell of its own, each output open
set spare_ties {}
foreach instance $instances {
  foreach pin $bank_pins {
    set name [lindex $pin 0]
    if {![string match spare_* $name]} {
      continue
    }
    if {![dict exists $top(nets) $instance,$name]} {
      if {[lindex $pin 7] ne "out"} {
        fail "$top_def: $instance/$name has no net"
      }
      continue
    }
    set net [dict get $top(nets) $instance,$name]
    set others [lsearch -all -inline -not -exact [dict get $top(members) $net] [list $instance $name]]
    if {[lindex $pin 7] eq "out"} {
      if {[llength $others] > 0} {
        fail "$top_def: $instance/$name is read at the top by [join $others]"
      }
    } elseif {[llength $others] != 1 || [lindex $others 0 1] ne "L"
              || ![string match TIELO* [dict get $top(masters) [lindex $others 0 0]]]} {
      fail "$top_def: $instance/$name is not held by a tie-low cell of its own: [join $others]"
    } else {
      lappend spare_ties [lindex $others 0 0]
    }
  }
}
if {[llength [lsort -unique $spare_ties]] != [llength $spare_ties]} {
  fail "$top_def: tie cells are shared between spare inputs"
}

if {[llength $failures] > 0} {
  foreach message [lrange $failures 0 19] {
    puts "FAIL pin plan: $message"
  }
  if {[llength $failures] > 20} {
    puts "FAIL pin plan: [expr {[llength $failures] - 20}] more"
  }
  exit 1
}

# document
proc sentence_list {items} {
  if {[llength $items] < 2} {
    return [join $items]
  }
  return "[join [lrange $items 0 end-1] {, }] and [lindex $items end]"
}

proc supplies {designvar} {
  upvar $designvar design
  return [sentence_list [lmap {name shape} $design(supplies) {
    format "``%s`` (%d shapes on %s)" $name [lindex $shape 1] [lindex $shape 0]
  }]]
}

# Interfaces by the edge that holds them
proc interface_edges {runs groups} {
  set edges {}
  foreach group $groups {
    foreach run $runs {
      if {[group_of [lindex $run 0 1] $groups] eq [lindex $group 0]} {
        set edge [lindex $run 0 3]
        if {![dict exists $edges $edge] || [lindex $group 0] ni [dict get $edges $edge]} {
          dict lappend edges $edge [lindex $group 0]
        }
      }
    }
  }
  if {[dict size $edges] == 1} {
    return "every one on the [dict keys $edges] edge"
  }
  return [sentence_list [lmap {edge names} $edges {
    format "%s on the %s edge" [sentence_list $names] $edge
  }]]
}

set text [heading "Pin plan" =]
append text "Generated by ``scripts/pin_plan.tcl`` (``make $target``) from the final DEFs ``$top_def`` and\
  ``$bank_def`` and the bank abstract ``$bank_lef``.\n\n"
append text "``$top(name)`` is [format %.2f $top_width] x [format %.2f $top_height] um and has\
  [llength $top_pins] signal pins, with the [interface_edges $top_runs $top_groups]. Its banks are\
  instances of one abstract of ``$bank(name)``, [format %.2f $bank_width] x [format %.2f $bank_height] um,\
  which has [llength $bank_pins] signal pins, [interface_edges $bank_runs $bank_groups].\
  The supplies are not edge pins. The top's are [supplies top] over the core, and the bank's are\
  [supplies bank].\n\n"
append text "An offset runs from the die's lower left corner to the pin's centre, along x on the south and\
  north edges and along y on the west and east edges, and the order counts the signal pins of one edge\
  from that corner. A bus is one row while its bits are neighbours on the edge in bit order and each\
  lies within $tolerance um of the line from the first bit to the last. Bit *k* of the row is then at\
  the first offset plus *k* pitches, give or take the deviation given for the row. The pins were spread\
  evenly and then rounded to the tracks of their layer, and where a row names two layers its pins\
  alternate between them.\n\n"
append text "The script stops with a FAIL line and writes no page when a port of either netlist has no\
  placed pin, when a signal pin is off the die edge, when the abstract's pins differ from the bank\
  layout's, or when a bank instance has a pin that does not face the spine.\n\n"
append text "Every pin is held to an earlier release. ``make pins-same`` compares the top's outline and its pins,\
  supplies included, in order, with release 1.1's list (``tests/cases/release_1_1_top_pins.txt``), and\
  ``make bank-pins-same`` compares the bank's, spare pins included, with release 1.3's list\
  (``tests/cases/release_1_3_bank_pins.txt``) and allows no new pin. ``make signoff`` runs both. Release 1.4\
  keeps every pin of both levels, the top's 531 as in release 1.1 and the bank's 349 as in release 1.3.\n\n"

append text [heading "Top level" -]
append text $top_text

append text [heading "Bank" -]
append text "The abstract has the same pins, layers and shapes as the bank's layout."
if {[llength $spare_ties] > 0} {
  append text " The spare pins serve later metal-only fixes. Inside the bank the inputs are read by nothing\
    and the outputs are low. At the top each of the [llength $spare_ties] spare inputs is held low by a tie\
    cell of its own and every spare output is left open, as the script checks."
}
append text "\n\n"
append text $bank_text

append text [heading "One abstract in both orientations" -]
append text "The banks on the left of the spine are placed R0 and those on the right MY, the mirror image\
  about the vertical axis. A pin at (*x*, *y*) of the bank lands at (*x0* + *x*, *y0* + *y*) under R0 and\
  at (*x0* + [format %.2f $bank_width] - *x*, *y0* + *y*) under MY, where (*x0*, *y0*) is the instance's\
  lower left corner. The bank's east edge therefore faces the spine from either side, and every pin keeps\
  its offset from the bank's bottom edge, so the spine sees the same pin order on both sides. The table\
  gives each instance's pin column in top coordinates and counts the pins whose offset from the\
  instance's bottom edge equals the one in the bank's tables.\n\n"
append text [table {Instance Orientation "Origin (um)" "Pin edge" "Pin column x (um)" "Same offset"} $instance_rows]
append text "The top nets below meet the bank pins at each instance, listed from the bottom bit of each row.\
  A bank input that is fed through buffers is given the net in front of them, which for most is the\
  net that synthesis named, so that buses read as runs of names."
if {[llength $shared_buses] > 0} {
  append text " Bits of [sentence_list [lmap base $shared_buses {literal $base}]] share nets because\
    synthesis found them equal."
}
append text "\n\n"
append text [table [concat Port Bits [lmap instance $instances {literal $instance}]] $net_rows]

set file [open $output.new w]
puts -nonewline $file [string trimright $text]\n
close $file
file rename -force $output.new $output
puts "PASS pin plan: [llength $top_pins] top pins and [llength $bank_pins] bank pins on their die edges,\
  [llength $instances] bank instances facing the spine, written to $output"
