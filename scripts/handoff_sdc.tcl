# Self-contained constraints of one level and mode, with the reference pins of its final layout

set platform $::env(PLATFORM_DIR)
set level $::env(LEVEL)
set mode $::env(MODE)
set corners {slow fast}
set failures {}

# The proof of written constraints runs where the sign-off helper can't be read.
if {[info exists ::env(WRITTEN)] && [file readable /opt/signoff/sdc.tcl]} {
  puts "FAIL the sign-off helper is readable in this session, so it would prove nothing"
  exit 1
}

# libraries of both corners, so that one reference pin is chosen for both
define_corners {*}$corners
foreach corner $corners {
  set process [dict get {slow SS fast FF} $corner]
  foreach vt {RVT LVT SLVT} {
    foreach group [list AO_${vt}_${process}_nldm_211120.lib.gz INVBUF_${vt}_${process}_nldm_220122.lib.gz \
                     OA_${vt}_${process}_nldm_211120.lib.gz SEQ_${vt}_${process}_nldm_220123.lib \
                     SIMPLE_${vt}_${process}_nldm_211120.lib.gz] {
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_$group
    }
  }
  read_liberty -corner $corner $platform/lib/NLDM/fakeregfile_64x64.lib
}

# The top is timed as sign-off times it, with the banks as their timing views, so that the mean clock
# arrival is that of the top's own registers and the reference pins are top registers, which an
# integrator can find with either the bank's netlist or its views.
if {$level eq "hailstone_ct"} {
  foreach corner $corners {
    read_liberty -corner $corner $::env(BANK_VIEWS)/hailstone_bank_$corner.lib
  }
  read_verilog $::env(TOP_NETLIST)
} else {
  read_verilog $::env(BANK_NETLIST)
}
link_design $level
if {$level eq "hailstone_ct" && [llength [get_cells -filter "ref_name == hailstone_bank" *]] != 4} {
  error "[llength [get_cells -filter {ref_name == hailstone_bank} *]] bank instances linked, not 4"
}

# The level's extraction, read once for both corners. In this timer a read for one corner replaces that
# corner's earlier reads, so the flat assembly's several extractions can't be read by corner. The fast
# corner's wire delays then differ from a session of that corner alone by about a ps on a path, which moves
# the choice of reference pin by as much.
read_spef $::env([expr {$level eq "hailstone_ct" ? "TOP_SPEF" : "BANK_SPEF"}])

# The steps after the constraints, as the flat timing of the assembly takes them: the register files'
# derate, which the top's constraints leave to the bank, and in scan shift the case analysis moved from
# the scan_en port to the scan flops, so that the clock gates stay open.
proc after_constraints {} {
  if {$::level eq "hailstone_ct"} {
    read_sdc constraints/hailstone_bank_memory.sdc
  }
  set_propagated_clock [all_clocks]
  if {$::level eq "hailstone_ct" && $::mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
    foreach flop [get_cells -hierarchical -filter "ref_name =~ SDFH*"] {
      set_case_analysis 1 [get_pins [get_full_name $flop]/SE]
    }
  }
}

# Worst setup and hold slack over every endpoint, by corner
proc worst_slacks {} {
  set figures {}
  foreach corner $::corners {
    foreach {kind delay} {setup max hold min} {
      set path [lindex [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack -scenes $corner] 0]
      if {$path eq ""} {
        error "no $kind path at $corner"
      }
      dict set figures $corner $kind [get_property $path slack]
      dict set figures $corner ${kind}_endpoint [get_full_name [get_property $path endpoint]]
    }
  }
  return $figures
}

# Proof: the written constraints read without the helper and time the level as the project's did
if {[info exists ::env(WRITTEN)]} {
  rename source ""
  proc source {args} {
    error "source $args: the written constraints must read alone"
  }
  read_sdc $::env(WRITTEN)
  foreach name {at_mean_arrival mean_clock_arrival} {
    if {[info commands $name] ne ""} {
      lappend failures "$name is defined after reading the written constraints"
    }
  }
  after_constraints
  set written [worst_slacks]

  set file [open $::env(RECORD)]
  set original [read $file]
  close $file
  foreach corner $corners {
    foreach kind {setup hold} {
      if {![dict exists $original $corner $kind]} {
        lappend failures "no $kind slack at $corner in $::env(RECORD)"
        continue
      }
      set before [dict get $original $corner $kind]
      set after [dict get $written $corner $kind]
      set verdict PASS
      # Both figures are read at full precision, so 1 ps is far above any rounding.
      if {abs($after - $before) > 1.0} {
        set verdict FAIL
        lappend failures "$kind at $corner: [format %.3f $after] ps against [format %.3f $before] ps"
      }
      puts [format "%s %s %s at %s: project's %+.3f ps, written %+.3f ps at %s" $verdict $level $kind $corner \
        $before $after [dict get $written $corner ${kind}_endpoint]]
    }
  }
  foreach failure $failures {
    puts "FAIL $failure"
  }
  if {[llength $failures] > 0} {
    exit 1
  }
  puts "PASS $level $mode: written constraints read alone and match at [join $corners { and }]"
  exit 0
}

# Each source and each call of the helper's procs is recorded by file and line while the project's
# constraints are read, and the text is then rewritten from the record.
set root [file normalize [pwd]]
set helper /opt/signoff/sdc.tcl
set sourced {}
set calls {}
set propagated {}

proc call_site {} {
  set frame [info frame -2]
  if {[dict get $frame type] ne "source" || ![dict exists $frame file]} {
    error "a call of the helper outside the text of a constraint file: [dict get $frame cmd]"
  }
  list [file normalize [dict get $frame file]] [dict get $frame line]
}

rename source tcl_source
proc source {args} {
  set frame [info frame -1]
  set path [file normalize [lindex $args end]]
  if {[dict get $frame type] eq "source" && [dict exists $frame file]} {
    dict lappend ::sourced [list [file normalize [dict get $frame file]] [dict get $frame line]] $path
  }
  set result [uplevel 1 [list tcl_source {*}$args]]
  if {$path eq $::helper} {
    foreach name {at_mean_arrival mean_clock_arrival} {
      if {[info commands ::helper_$name] ne ""} {
        rename ::helper_$name ""
      }
      rename ::$name ::helper_$name
    }
    proc ::at_mean_arrival {clock} {
      set site [call_site]
      set words [helper_at_mean_arrival $clock]
      record_arrival $site $clock $words
      return $words
    }
    proc ::mean_clock_arrival {args} {
      set site [call_site]
      set value [helper_mean_clock_arrival {*}$args]
      dict lappend ::calls $site [list mean_clock_arrival $args $value]
      return $value
    }
  }
  return $result
}

# The words, the pin's name and the means that it stands for. The clocks are propagated by the helper
# at each call, so the written text propagates them wherever the set of clocks has grown.
proc record_arrival {site clock words} {
  set clocks [lsort [lmap other [all_clocks] { get_name $other }]]
  set propagate [expr {$clocks ne $::propagated}]
  set ::propagated $clocks
  set name ""
  set note ""
  if {[lsearch -exact $words -reference_pin] >= 0} {
    set pin [lindex $words [expr {[lsearch -exact $words -reference_pin] + 1}]]
    set name [get_full_name $pin]
    set found [get_pins -quiet $name]
    if {[llength $found] != 1 || [get_full_name [lindex $found 0]] ne $name} {
      error "reference pin $name does not name itself alone in get_pins"
    }
    lassign [::clock_arrival::measure $clock] clock_name pins means
    if {![info exists ::clock_arrival::chosen($clock_name,$name)]} {
      error "the helper's record of chosen pins lacks $name for $clock_name"
    }
    set own [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] $clock_name]
    set parts {}
    set offset 0.0
    foreach corner $::corners {
      set mean [sta::time_sta_ui [dict get $means $corner]]
      lappend parts [format "%.1f ps at %s" $mean $corner]
      set offset [expr {max($offset, abs([sta::time_sta_ui [dict get $own $corner]] - $mean))}]
    }
    set note [format "Mean arrival of %s at its %d registers: %s. This register is within %.1f ps of it at both." \
      $clock_name [dict size $pins] [join $parts ", "] $offset]
  }
  dict lappend ::calls $site [list at_mean_arrival $clock [list $name $note $propagate]]
}

set ::clock_tree_built 1
set sdc constraints/${level}_${mode}.sdc
set early_file [file normalize constraints/hailstone_ct_early.sdc]
set early_note {
  "# The early group (T0's beat fields and T1's data registers, clocked from taps ahead of the balanced"
  "# registers) is part of core_clk here. The reference pins below are resolved among the balanced"
  "# registers, so the group moves none of them, and the text times the same with one corner or several."
}
source $sdc
if {[llength [get_clocks -quiet core_clk_early]]} {
  delete_clock [get_clocks core_clk_early]
}
after_constraints
set figures [worst_slacks]

# Text of one file, with its sources inlined and the helper's calls replaced
proc rewritten {path} {
  set file [open $path]
  set lines [split [string trimright [read $file] \n] \n]
  close $file
  foreach line $lines {
    if {[string match "#*" [string trim $line]]} {
      lappend ::comments [string trim $line]
    } elseif {[regexp {;\s*(#.*)$} $line -> comment]} {
      lappend ::comments $comment
    }
  }
  set out {}
  set number 0
  foreach line $lines {
    incr number
    set site [list $path $number]

    # sources
    if {[dict exists $::sourced $site]} {
      set targets [lsort -unique [dict get $::sourced $site]]
      if {[llength $targets] != 1 || ![regexp {^\s*source\s} $line]} {
        error "$path:$number sources [join $targets {, }] in a way that can't be inlined"
      }
      set target [lindex $targets 0]
      if {$target eq $::helper} {
        continue
      }
      if {$target eq $::early_file} {
        if {[llength $out] > 0 && [string trim [lindex $out end]] ne ""} {
          lappend out ""
        }
        lappend out {*}$::early_note
        continue
      }
      if {![string match $::root/* $target]} {
        error "$path:$number sources $target, outside the project"
      }
      if {[llength $out] > 0 && [string trim [lindex $out end]] ne ""} {
        lappend out ""
      }
      lappend out {*}[split [rewritten $target] \n]
      continue
    }
    if {[regexp {^\s*source\s} $line]} {
      error "$path:$number sources a file that was not read"
    }

    # the constraints' own folder, which only sources need
    if {[regexp {^\s*set\s+(\w+)\s+\[file dirname \[info script\]\]\s*$} $line -> variable]} {
      lappend ::folder_variables $variable
      if {[string trim [lindex $out end]] eq ""} {
        set skip_blank 1
      }
      continue
    }
    if {[info exists skip_blank]} {
      unset skip_blank
      if {[string trim $line] eq ""} {
        continue
      }
    }

    # the helper's calls
    if {![dict exists $::calls $site]} {
      if {[regexp {at_mean_arrival|mean_clock_arrival} $line]} {
        error "$path:$number calls the helper, but the call was not made"
      }
      lappend out $line
      continue
    }
    set results [dict get $::calls $site]
    if {[llength [lsort -unique [lmap entry $results { lrange $entry 0 1 }]]] != 1
        || [llength [lsort -unique [lmap entry $results { lindex $entry 2 0 }]]] != 1} {
      error "$path:$number gave different results on different calls"
    }
    lassign [lindex $results 0] kind arguments result
    if {$kind eq "at_mean_arrival"} {
      lassign $result name note propagate
      if {$name eq ""} {
        error "$path:$number: no reference pin for $arguments, whose tree should be built"
      }
      set words "\[list -clock $arguments -reference_pin \[get_pins {$name}\]\]"
      if {$propagate} {
        lappend out "# The reference pins are registers of the built clock tree, so the clocks are propagated."
        lappend out "set_propagated_clock \[all_clocks\]"
      }
      lappend out "# $note"
      # A variable that holds the words is spelled out wherever it is expanded, so the text needs no {*}.
      if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival [^]]*\]\s*$} $line -> variable]} {
        dict set ::expansions $variable "-clock $arguments -reference_pin \[get_pins {$name}\]"
        continue
      }
      set pattern "\[at_mean_arrival $arguments\]"
    } else {
      set words [format %.3f $result]
      lappend out "# Mean arrival of [lindex $arguments 0] at its registers on the final layout, at [lindex $arguments 1]"
      set pattern "\[mean_clock_arrival $arguments\]"
    }
    if {[string first $pattern $line] < 0} {
      error "$path:$number: $pattern not found in the text"
    }
    lappend out [string map [list $pattern $words] $line]
  }
  return [join $out \n]
}

set comments {}
set folder_variables {}
set expansions {}
set text [rewritten [file normalize $sdc]]
dict for {variable words} $expansions {
  set text [string map [list "{*}\$$variable" $words] $text]
}

# The grade's period, read from the environment by the constraints, is written as its value.
set text [regsub -all {\$::env\(CORE_PERIOD\)} $text $::env(CORE_PERIOD)]

# Values that the constraints look up by grade (the bank's port budgets) are written as plain assignments
# of what the lookup gave here. Each such variable must be set once, or the value at the end of the read
# would not be the one the lookup gave.
set plain {}
foreach line [split $text \n] {
  if {![regexp {^(\s*)lassign\s+\[.*\]((?:\s+\w+)+)\s*$} $line -> indent names]} {
    lappend plain $line
    continue
  }
  foreach name $names {
    if {![info exists ::$name]} {
      error "$name, set by a lookup, has no value after the constraints were read"
    }
    if {[regexp -all -line "^\\s*(set|lassign\\M.*)\\s+$name\\M" $text] != 1} {
      error "$name is set more than once in the constraints"
    }
    lappend plain "${indent}set $name [set ::$name]"
  }
}
set text [join $plain \n]

# A clock's period, read by a timer's own property command, is written as its value.
foreach clock [all_clocks] {
  set period [get_property $clock period]
  set text [string map [list "\[get_property \[get_clocks [get_name $clock]\] period\]" [format %.1f $period]] $text]
}

# What may not remain
foreach {pattern reason} {
  {/opt/signoff} "a path to the helper"
  {at_mean_arrival|mean_clock_arrival} "a call of the helper"
  {(^|\n)\s*source\s} "a source"
  {info script} "a path from the script's folder"
  {\{\*\}} "an expansion"
  {get_property} "a timer's property command"
  {core_clk_early} "the early branch as a clock of its own"
  {::env|\menv\(} "a variable of the environment"
  {\m(lassign|dict)\M} "a Tcl lookup"
} {
  if {[regexp $pattern $text]} {
    lappend failures "the written text keeps $reason"
  }
}
foreach variable $folder_variables {
  if {[regexp [string cat {\$\{?} $variable {\M}] $text]} {
    lappend failures "the written text still uses \$$variable, the constraints' folder"
  }
}
foreach comment [lsort -unique $comments] {
  if {[string first $comment $text] < 0} {
    lappend failures "comment lost: $comment"
  }
}

foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures] > 0} {
  exit 1
}

set file [open $::env(OUT) w]
puts $file "# Written by scripts/handoff_sdc.tcl from $sdc, with the reference pins of the final layout"
puts $file $text
close $file

set file [open $::env(RECORD) w]
dict for {corner values} $figures {
  puts $file [list $corner [dict filter $values key setup hold]]
}
close $file
dict for {corner values} $figures {
  puts [format "%s %s %s with the project's constraints: setup %+.3f ps at %s, hold %+.3f ps at %s" $level $mode \
    $corner [dict get $values setup] [dict get $values setup_endpoint] [dict get $values hold] \
    [dict get $values hold_endpoint]]
}
foreach {site entries} $calls {
  foreach entry [lsort -unique $entries] {
    lassign $entry kind arguments result
    puts "$kind $arguments at [file tail [lindex $site 0]]:[lindex $site 1]: [lindex $result 0]"
  }
}
puts "wrote $::env(OUT)"
