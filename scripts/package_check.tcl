# Flat timing of the hand-off package alone, against the package's own flat timing record

set modes {func shift}
set corners {slow fast}

# Each grade's written constraints and flat timing record: the 1.0 GHz grade's under the names of release
# 1.3, the 1.1 GHz grade's with _1100 before the extension. One netlist, extraction and view of each level
# serve both.
set grades {1000 1100}
set grade_suffix {1000 "" 1100 _1100}
set grade_period {1000 1000.0 1100 909.0}

# The record was timed with the same written constraints in a session of one corner, and it rounds to
# 0.1 ps, so the figures should agree to well under a ps. A bank instance without parasitics or a wrong
# constraint moves the worst slack by far more than 3 ps.
set tolerance 3.0
# The top alone is timed from the same files in both kinds of session, so only the session may differ.
set session_tolerance 0.5

set required {
  MANIFEST.txt package_check.tcl pin_plan.rst
  hailstone_ct.gds hailstone_bank.gds hailstone_ct.lef hailstone_bank.lef
  hailstone_ct.v hailstone_bank.v hailstone_ct.spef hailstone_bank.spef
  hailstone_bank_memory.sdc hailstone_ct_spares.txt hailstone_bank_spares.txt
}
foreach level {hailstone_ct hailstone_bank} {
  foreach corner {slow typical fast} {
    lappend required ${level}_$corner.lib
  }
}
foreach grade $grades {
  set suffix [dict get $grade_suffix $grade]
  lappend required hailstone_bank_budgets$suffix.csv
  foreach mode $modes {
    foreach level {hailstone_ct hailstone_bank} {
      lappend required ${level}_$mode$suffix.sdc
    }
    foreach corner $corners {
      lappend required flat_${mode}_$corner$suffix.txt
    }
  }
}

# Worst setup and hold slack over every endpoint, from a flat timing record
proc recorded {path} {
  set file [open $path]
  set text [read $file]
  close $file
  set figures {}
  foreach kind {setup hold} {
    if {![regexp -line "^worst flat $kind slack over every endpoint: (\\S+) ps at (\\S+)$" $text -> slack endpoint]
        || ![string is double -strict $slack]} {
      error "no worst flat $kind slack in [file tail $path]"
    }
    dict set figures $kind $slack
    dict set figures ${kind}_endpoint $endpoint
  }
  return $figures
}

# One mode and corner, in a session of the timer
if {[info commands read_liberty] ne ""} {
  set package $::env(PACKAGE)
  set mode $::env(MODE)
  set corner $::env(CORNER)
  set grade $::env(GRADE)
  set suffix [dict get $grade_suffix $grade]
  set period [dict get $grade_period $grade]
  set platform $::env(PLATFORM_DIR)
  set failures {}

  # Nothing but the package and the kit is read.
  rename source ""
  proc source {args} {
    error "source $args: the package must time alone"
  }

  # A session of several corners loads them together, as a flow does; its parasitics are read once for
  # all of them, since a read for one corner replaces that corner's earlier reads.
  set several [expr {[llength $corner] > 1}]
  if {$several} {
    define_corners {*}$corner
  }
  foreach one $corner {
    set process [dict get {slow SS fast FF} $one]
    set options [expr {$several ? [list -corner $one] : {}}]
    foreach vt {RVT LVT SLVT} {
      foreach group [list AO_${vt}_${process}_nldm_211120.lib.gz INVBUF_${vt}_${process}_nldm_220122.lib.gz \
                       OA_${vt}_${process}_nldm_211120.lib.gz SEQ_${vt}_${process}_nldm_220123.lib \
                       SIMPLE_${vt}_${process}_nldm_211120.lib.gz] {
        read_liberty {*}$options $platform/lib/NLDM/asap7sc7p5t_$group
      }
    }
    read_liberty {*}$options $platform/lib/NLDM/fakeregfile_64x64.lib
  }

  # The top alone, with the banks as their timing views, can have its extraction read for each corner,
  # which the flat assembly's several extractions cannot in this timer: a read for one corner replaces
  # that corner's earlier reads. Sessions of one corner and of both are compared on it.
  if {$several} {
    foreach one $corner {
      read_liberty -corner $one $package/hailstone_bank_$one.lib
    }
    read_verilog $package/hailstone_ct.v
    link_design hailstone_ct
    foreach one $corner {
      read_spef -corner $one $package/hailstone_ct.spef
    }
    set banks {}
  } elseif {[info exists ::env(TOP_ALONE)]} {
    read_liberty $package/hailstone_bank_$corner.lib
    read_verilog $package/hailstone_ct.v
    link_design hailstone_ct
    read_spef $package/hailstone_ct.spef
    set banks {}
  } else {
    read_verilog $package/hailstone_bank.v
    read_verilog $package/hailstone_ct.v
    link_design hailstone_ct
    set banks [lsort [lmap bank [get_cells -filter "ref_name == hailstone_bank" *] { get_full_name $bank }]]
    if {$banks ne {u_bank0 u_bank1 u_bank2 u_bank3}} {
      puts "FAIL bank instances linked: $banks"
      exit 1
    }
    read_spef $package/hailstone_ct.spef
    foreach bank $banks {
      read_spef -path $bank $package/hailstone_bank.spef
    }
  }

  read_sdc $package/hailstone_ct_$mode$suffix.sdc
  read_sdc $package/hailstone_bank_memory.sdc
  set_propagated_clock [all_clocks]

  # the grade's period, as the timer has it
  if {$mode eq "func"} {
    set read_period [get_property [get_clocks core_clk] period]
    if {abs($read_period - $period) > 0.001} {
      puts [format "FAIL core_clk has a period of %.1f ps in hailstone_ct_func%s.sdc, the grade's is %.1f ps" \
        $read_period $suffix $period]
      exit 1
    }
    puts [format "PASS core_clk period %.1f ps, the grade's" $read_period]
  }

  # The timer passes no clock edge through a clock gate whose test enable is held at 1. The gates are
  # open in shift whatever their enables, so the case analysis moves from scan_en to the scan flops.
  if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
    foreach flop [get_cells -hierarchical -filter "ref_name =~ SDFH*"] {
      set_case_analysis 1 [get_pins [get_full_name $flop]/SE]
    }
  }

  # Parasitics, every loaded net of both levels. A net across a bank's edge is annotated in two halves, the
  # top's extraction up to the bank pin and the bank's from its port, and without the bank's half the timer
  # names the net's pins at the top. Those are counted apart, against the bank whose edge the net crosses.
  # An input port is named by itself, and counts as loaded when its net reaches a pin.
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    puts "FAIL no parasitic annotation summary"
    exit 1
  }
  set missing {}
  set across {}
  set unloaded 0
  foreach line [lrange [split $annotation \n] 1 end] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 1} {
      set net [get_nets -quiet -of_objects $pin]
    } elseif {[llength [get_ports -quiet $name]] == 1} {
      set net [get_nets -quiet $name]
    } else {
      puts "FAIL unannotated driver $name is neither a pin nor a port"
      exit 1
    }
    # pins and ports on the net besides the one named
    if {[llength $net] == 0
        || [llength [get_pins -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] < 2} {
      incr unloaded
      continue
    }
    if {[regexp {^(u_bank[0-9]+)/} $name -> part]} {
      dict incr missing $part
      continue
    }
    set edge ""
    foreach other [get_pins -of_objects $net] {
      if {[get_property $other is_hierarchical] && [regexp {^(u_bank[0-9]+)/[^/]+$} [get_full_name $other] -> edge]} {
        break
      }
    }
    if {$edge ne ""} {
      dict incr across $edge
    } else {
      dict incr missing top
    }
  }
  puts "parasitics: $unannotated drivers unannotated, $unloaded of them without a load"
  foreach part [concat top $banks] {
    set count [expr {[dict exists $missing $part] ? [dict get $missing $part] : 0}]
    if {$part eq "top"} {
      puts "parasitics on top: $count loaded drivers unannotated"
    } else {
      set edge [expr {[dict exists $across $part] ? [dict get $across $part] : 0}]
      puts "parasitics on $part: $count loaded drivers unannotated, $edge pins of the top on nets across its edge"
      if {$edge > 0} {
        lappend failures "$edge pins of the top on nets across the edge of $part without parasitics"
      }
    }
    if {$count > 0} {
      lappend failures "$count loaded drivers without parasitics in $part"
    }
  }

  # The top alone: the worst slacks by corner, which the caller compares between sessions of one corner
  # and of both
  if {$several || [info exists ::env(TOP_ALONE)]} {
    foreach one $corner {
      foreach {kind delay} {setup max hold min} {
        set scenes [expr {$several ? [list -scenes $one] : {}}]
        set path [lindex [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack {*}$scenes] 0]
        if {$path eq ""} {
          lappend failures "no $kind path at $one"
          continue
        }
        puts [format "TOP %s %s %s worst %s slack %+.3f ps at %s" [expr {$several ? "together" : "alone"}] $mode $one \
          $kind [get_property $path slack] \
          [get_full_name [get_property $path endpoint]]]
      }
    }
    foreach failure $failures {
      puts "FAIL $failure"
    }
    if {[llength $failures] > 0} {
      exit 1
    }
    puts "PASS top timing, $mode at [join $corner { and }], grade [format %.0f $period] ps"
    exit 0
  }

  set record [recorded $package/flat_${mode}_$corner$suffix.txt]
  foreach {kind delay} {setup max hold min} {
    set path [lindex [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack] 0]
    if {$path eq ""} {
      lappend failures "no $kind path"
      continue
    }
    set slack [get_property $path slack]
    set endpoint [get_full_name [get_property $path endpoint]]
    set expected [dict get $record $kind]
    set verdict PASS
    if {abs($slack - $expected) > $tolerance} {
      set verdict FAIL
      lappend failures [format "%s slack %+.1f ps against %+.1f ps in the record" $kind $slack $expected]
    }
    puts [format "%s %s %s, grade %.0f ps: worst %s slack %+.1f ps at %s, record %+.1f ps at %s" $verdict $mode \
      $corner $period $kind $slack $endpoint $expected [dict get $record ${kind}_endpoint]]
  }

  foreach failure $failures {
    puts "FAIL $failure"
  }
  if {[llength $failures] > 0} {
    exit 1
  }
  puts "PASS package timing, $mode at $corner, grade [format %.0f $period] ps"
  exit 0
}

# Files and figures first, then one session for each grade, mode and corner, two at a time. PLATFORM_DIR
# gives the kit, GRADES, MODES and CORNERS narrow the run, STA names the timer.
if {[llength $argv] != 2} {
  puts stderr "usage: tclsh package_check.tcl PACKAGE LOGS"
  exit 2
}
lassign $argv package logs
set package [file normalize $package]
file mkdir $logs
set failures {}
if {[info exists ::env(GRADES)]} {
  set grades $::env(GRADES)
}
if {[info exists ::env(MODES)]} {
  set modes $::env(MODES)
}
if {[info exists ::env(CORNERS)]} {
  set corners $::env(CORNERS)
}
set sta [expr {[info exists ::env(STA)] ? $::env(STA) : "sta"}]
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 2}]

foreach name $required {
  if {![file isfile $package/$name]} {
    lappend failures "missing $name"
  }
}

# Each file as the manifest lists it, and no other
if {[file isfile $package/MANIFEST.txt]} {
  set file [open $package/MANIFEST.txt]
  set listed {}
  foreach line [split [read $file] \n] {
    if {[regexp {^([0-9a-f]{64}) ([0-9]+) (\S+)$} $line -> hash size name]} {
      dict set listed $name [list $hash $size]
    }
  }
  close $file
  if {[dict size $listed] == 0} {
    lappend failures "no file listed in MANIFEST.txt"
  }
  dict for {name entry} $listed {
    lassign $entry hash size
    if {![file isfile $package/$name]} {
      lappend failures "missing $name, listed in the manifest"
    } elseif {[file size $package/$name] != $size} {
      lappend failures "$name has [file size $package/$name] bytes, the manifest $size"
    } elseif {[lindex [exec sha256sum $package/$name] 0] ne $hash} {
      lappend failures "$name differs from its sha256 in the manifest"
    }
  }
  foreach path [glob -nocomplain -directory $package -type f *] {
    set name [file tail $path]
    if {$name ne "MANIFEST.txt" && ![dict exists $listed $name]} {
      lappend failures "$name is not in the manifest"
    }
  }
}

# Spare lists: generated, parsed, and the same spares as the level's netlist, by name and cell
foreach level {hailstone_ct hailstone_bank} {
  set list $package/${level}_spares.txt
  set netlist $package/$level.v
  if {![file isfile $list] || ![file isfile $netlist]} {
    continue
  }
  set file [open $list]
  set lines [split [string trimright [read $file] \n] \n]
  close $file
  set listed {}
  set stated ""
  set problems {}
  if {![string match "# Generated by *" [lindex $lines 0]]} {
    lappend problems "no generated-by header"
  }
  foreach line $lines {
    if {[string match "#*" $line]} {
      continue
    } elseif {[regexp {^spares (\d+) islands (\d+)$} $line -> stated]} {
    } elseif {[regexp {^(spare_\d\d_\S+) +(\S+) +(\d\d) +(-?[0-9.]+) +(-?[0-9.]+) +(\S+) +(\S+)$} $line -> name cell]} {
      dict set listed $name $cell
    } else {
      lappend problems "line not understood: $line"
    }
  }
  if {$stated eq "" || $stated != [dict size $listed]} {
    lappend problems "states '$stated' spares and lists [dict size $listed]"
  }
  set file [open $netlist]
  set placed {}
  foreach {-> cell name} [regexp -all -inline -line {^\s*(\S+) (spare_\d\d_\S+) \(} [read $file]] {
    dict set placed $name $cell
  }
  close $file
  if {[dict size $placed] != [dict size $listed]} {
    lappend problems "lists [dict size $listed] spares, the netlist holds [dict size $placed]"
  }
  dict for {name cell} $listed {
    if {![dict exists $placed $name] || [dict get $placed $name] ne $cell} {
      lappend problems "$name $cell is not in the netlist as listed"
    }
  }
  if {[llength $problems] > 0} {
    foreach problem [lrange $problems 0 4] {
      lappend failures "[file tail $list]: $problem"
    }
  } else {
    puts "PASS [file tail $list]: [dict size $listed] spares, as in [file tail $netlist]"
  }
}

foreach path [glob -nocomplain -directory $package flat_*.txt] {
  if {[catch {recorded $path} message]} {
    lappend failures $message
  }
}

# The period that each grade's constraints set, wherever they set it
foreach grade [dict keys $grade_suffix] {
  set suffix [dict get $grade_suffix $grade]
  set period [format %.0f [dict get $grade_period $grade]]
  foreach name [glob -nocomplain -tails -directory $package "hailstone_*_{func,shift}$suffix.sdc"] {
    if {$suffix eq "" && [string match *_1100.sdc $name]} {
      continue
    }
    set file [open $package/$name]
    set settings [regexp -all -inline -line {^\s*set\s+core_period\s+(\S+)\s*$} [read $file]]
    close $file
    if {[string match *_func* $name] && [llength $settings] == 0} {
      lappend failures "$name sets no core period"
    }
    foreach {-> value} $settings {
      if {$value ne $period} {
        lappend failures "$name sets the core period to $value ps, the grade's is $period ps"
      }
    }
  }
}

if {[llength $failures] == 0} {
  set script [file normalize [info script]]
  foreach grade $grades {
    set suffix [dict get $grade_suffix $grade]
    foreach mode $modes {
      set running {}
      foreach corner $corners {
        set log [file join $logs package_${mode}_$corner$suffix.log]
        set command [list env PACKAGE=$package GRADE=$grade MODE=$mode CORNER=$corner $sta -threads $threads -no_splash \
          -exit $script]
        lappend running [list $corner $log [open "|$command >& $log" w]]
      }
      foreach entry $running {
        lassign $entry corner log channel
        set status [catch {close $channel}]
        set file [open $log]
        set lines [split [read $file] \n]
        close $file
        foreach line $lines {
          if {[regexp {^(PASS|FAIL|parasitics)[ :]} $line]} {
            puts $line
          }
        }
        if {$status || [lsearch -regexp $lines "^PASS package timing"] < 0} {
          lappend failures "$mode at $corner, grade $grade, see $log"
        }
      }

      # The top with every corner in one session must time as with each corner alone: the written
      # constraints hold no clock whose latency such a session would mix between corners.
      if {[llength $corners] > 1} {
        set runs {}
        foreach corner $corners {
          set log [file join $logs top_${mode}_$corner$suffix.log]
          lappend runs $log [list env TOP_ALONE=1 PACKAGE=$package GRADE=$grade MODE=$mode CORNER=$corner]
        }
        set log [file join $logs top_${mode}_together$suffix.log]
        lappend runs $log [list env PACKAGE=$package GRADE=$grade MODE=$mode CORNER=$corners]
        set top {}
        foreach {log command} $runs {
          set status [catch {exec {*}$command $sta -threads $threads -no_splash -exit $script >& $log}]
          set file [open $log]
          set lines [split [read $file] \n]
          close $file
          if {$status || [lsearch -regexp $lines "^PASS top timing"] < 0} {
            lappend failures "the top alone in $mode, grade $grade, see $log"
          }
          foreach line $lines {
            if {[regexp {^TOP (\S+) \S+ (\S+) worst (\S+) slack (\S+) ps at (\S+)} $line -> session one kind slack endpoint]} {
              dict set top $one $kind $session [list $slack $endpoint]
            }
          }
        }
        foreach corner $corners {
          foreach kind {setup hold} {
            if {![dict exists $top $corner $kind alone] || ![dict exists $top $corner $kind together]} {
              lappend failures "the top alone in $mode, grade $grade: no $kind figure at $corner from both kinds of session"
              continue
            }
            lassign [dict get $top $corner $kind alone] alone at
            lassign [dict get $top $corner $kind together] together
            set verdict PASS
            if {abs($together - $alone) > $session_tolerance} {
              set verdict FAIL
              lappend failures [format "top %s %s at %s, grade %s: %+.3f ps with the corners together, %+.3f ps alone" \
                $mode $kind $corner $grade $together $alone]
            }
            puts [format "%s top %s %s %s, grade %.0f ps: corners together %+.3f ps, alone %+.3f ps at %s" $verdict \
              $mode $corner $kind [dict get $grade_period $grade] $together $alone $at]
          }
        }
      }
    }
  }
}

foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures] > 0} {
  exit 1
}
puts "PASS package check: grades [join $grades { and }], [join $modes {, }] at [join $corners { and }], each within\
  $tolerance ps of its own flat timing record; the top alone the same with the corners together"
