#!/usr/bin/env tclsh
# Cell counts and threshold mix of a gate netlist

set max_slvt 0.35
set blocks {}
set aside {}
while {[string match -* [lindex $argv 0]]} {
  set argv [lassign $argv option value]
  switch -- $option {
    -max_slvt { set max_slvt $value }
    -blocks { set blocks $value }
    -aside { set aside $value }
    default { puts stderr "vt_mix: unknown option $option"; exit 2 }
  }
}
if {[llength $argv] != 1} {
  puts stderr {usage: tclsh scripts/vt_mix.tcl [-max_slvt SHARE] [-blocks {NAME ..}] [-aside {PATTERN ..}] NETLIST}
  exit 2
}
set netlist [lindex $argv 0]

# instances
set channel [open $netlist]
set text [read $channel]
close $channel
set counts [dict create]
set spares 0
set physical 0
foreach {match cell name} [regexp -all -inline -line {^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\].]*)\s*\(} $text] {
  if {$cell in {module input output inout wire reg assign}} continue
  # A layout's spare cells are counted apart from the design's.
  if {[string match spare_* $name]} {
    incr spares
    continue
  }
  # A layout's taps, fill and decap carry no logic and are counted apart too.
  set matched 0
  foreach pattern $aside {
    if {[string match $pattern $cell]} {
      set matched 1
    }
  }
  if {$matched} {
    incr physical
    continue
  }
  dict incr counts $cell
}

# classes
# ASAP7 names end in the threshold: _R, _L or _SL.
set total 0
set logic 0
set slvt 0
set other {}
foreach class {buffers ties flops gates} { set $class 0 }
foreach vt {R L SL} { set by_vt($vt) 0 }
dict for {cell count} $counts {
  if {![regexp {^([A-Za-z0-9]+)_ASAP7_75t_(R|L|SL)$} $cell -> kind vt]} {
    if {$cell ni $blocks} {
      lappend other $cell
    }
    continue
  }
  incr total $count
  incr by_vt($vt) $count
  if {[string match BUF* $kind]} {
    incr buffers $count
  } elseif {[string match TIE* $kind]} {
    incr ties $count
  } else {
    incr logic $count
  }
  if {[string match DFF* $kind] || [string match SDF* $kind]} { incr flops $count }
  if {[string match ICG* $kind]} { incr gates $count }
}

if {[llength $other]} {
  puts stderr "vt_mix: $netlist holds cells that are neither ASAP7 cells nor named blocks: [lsort $other]"
  exit 1
}
if {$total == 0} {
  puts stderr "vt_mix: no ASAP7 cell found in $netlist"
  exit 1
}

set share [expr {double($by_vt(SL)) / $total}]
puts [format "%-28s %8s" netlist [file tail $netlist]]
puts [format "%-28s %8d" "cells" $total]
puts [format "%-28s %8d" "logic cells" $logic]
puts [format "%-28s %8d" "buffers" $buffers]
puts [format "%-28s %8d" "ties" $ties]
puts [format "%-28s %8d" "flops" $flops]
puts [format "%-28s %8d" "clock gates" $gates]
puts [format "%-28s %8d" "spares, not counted above" $spares]
if {[llength $aside]} {
  puts [format "%-28s %8d" "set aside, not counted above" $physical]
}
foreach block $blocks {
  puts [format "%-28s %8d" "block $block" [expr {[dict exists $counts $block] ? [dict get $counts $block] : 0}]]
}
puts [format "%-28s %8d" "RVT cells" $by_vt(R)]
puts [format "%-28s %8d" "LVT cells" $by_vt(L)]
puts [format "%-28s %8d" "SLVT cells" $by_vt(SL)]
puts [format "%-28s %7.1f%%" "SLVT share" [expr {100 * $share}]]

# flops by cell, for the scan swap
dict for {cell count} $counts {
  if {[string match DFF* $cell]} {
    puts [format "%-28s %8d" $cell $count]
  }
}

if {$share > $max_slvt} {
  puts stderr [format "vt_mix: SLVT share %.1f%% is over %.1f%%" [expr {100 * $share}] [expr {100 * $max_slvt}]]
  exit 1
}
