# Flat timing of the hand-off package alone, against the package's own flat timing record

set modes {func shift}
set corners {slow fast}

# The record was timed with the same written constraints in a session of one corner, and it rounds to
# 0.1 ps, so the figures should agree to well under a ps. A bank instance without parasitics or a wrong
# constraint moves the worst slack by far more than 3 ps.
set tolerance 3.0
# The top alone is timed from the same files in both kinds of session, so only the session may differ.
set session_tolerance 0.5

set required {
  MANIFEST.txt package_check.tcl pin_plan.rst hailstone_bank_budgets.csv
  hailstone_ct.gds hailstone_bank.gds hailstone_ct.lef hailstone_bank.lef
  hailstone_ct.v hailstone_bank.v hailstone_ct.spef hailstone_bank.spef
  hailstone_ct_func.sdc hailstone_ct_shift.sdc hailstone_bank_func.sdc hailstone_bank_shift.sdc
  hailstone_bank_memory.sdc hailstone_ct_spares.txt hailstone_bank_spares.txt
}
foreach level {hailstone_ct hailstone_bank} {
  foreach corner {slow typical fast} {
    lappend required ${level}_$corner.lib
  }
}
foreach mode $modes {
  foreach corner $corners {
    lappend required flat_${mode}_$corner.txt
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

  read_sdc $package/hailstone_ct_$mode.sdc
  read_sdc $package/hailstone_bank_memory.sdc
  set_propagated_clock [all_clocks]

  # The timer passes no clock edge through a clock gate whose test enable is held at 1. The gates are
  # open in shift whatever their enables, so the case analysis moves from scan_en to the scan flops.
  if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
    foreach flop [get_cells -hierarchical -filter "ref_name =~ SDFH*"] {
      set_case_analysis 1 [get_pins [get_full_name $flop]/SE]
    }
  }

  # parasitics, every loaded net of both levels
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    puts "FAIL no parasitic annotation summary"
    exit 1
  }
  set missing {}
  foreach line [lrange [split $annotation \n] 1 end] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
      continue
    }
    set net [get_nets -of_objects [get_pins $name]]
    if {[llength [get_pins -of_objects $net]] > 1 || [llength [get_ports -quiet -of_objects $net]] > 0} {
      set part top
      regexp {^(u_bank[0-9]+)/} $name -> part
      dict incr missing $part
    }
  }
  foreach part [concat top $banks] {
    set count [expr {[dict exists $missing $part] ? [dict get $missing $part] : 0}]
    puts "parasitics on $part: $count loaded drivers unannotated"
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
    puts "PASS top timing, $mode at [join $corner { and }]"
    exit 0
  }

  set record [recorded $package/flat_${mode}_$corner.txt]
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
    puts [format "%s %s %s worst %s slack %+.1f ps at %s, record %+.1f ps at %s" $verdict $mode $corner $kind \
      $slack $endpoint $expected [dict get $record ${kind}_endpoint]]
  }

  foreach failure $failures {
    puts "FAIL $failure"
  }
  if {[llength $failures] > 0} {
    exit 1
  }
  puts "PASS package timing, $mode at $corner"
  exit 0
}

# Files and figures first, then one session for each mode and corner, two at a time. PLATFORM_DIR
# gives the kit, MODES and CORNERS narrow the run, STA names the timer.
if {[llength $argv] != 2} {
  puts stderr "usage: tclsh package_check.tcl PACKAGE LOGS"
  exit 2
}
lassign $argv package logs
set package [file normalize $package]
file mkdir $logs
set failures {}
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

if {[llength $failures] == 0} {
  set script [file normalize [info script]]
  foreach mode $modes {
    set running {}
    foreach corner $corners {
      set log [file join $logs package_${mode}_$corner.log]
      set command [list env PACKAGE=$package MODE=$mode CORNER=$corner $sta -threads $threads -no_splash -exit $script]
      lappend running [list $corner $log [open "|$command >& $log" w]]
    }
    foreach entry $running {
      lassign $entry corner log channel
      set status [catch {close $channel}]
      set file [open $log]
      set lines [split [read $file] \n]
      close $file
      foreach line $lines {
        if {[regexp {^(PASS|FAIL|parasitics) } $line]} {
          puts $line
        }
      }
      if {$status || [lsearch -regexp $lines "^PASS package timing"] < 0} {
        lappend failures "$mode at $corner, see $log"
      }
    }

    # The top with every corner in one session must time as with each corner alone: the written
    # constraints hold no clock whose latency such a session would mix between corners.
    if {[llength $corners] > 1} {
      set runs {}
      foreach corner $corners {
        set log [file join $logs top_${mode}_$corner.log]
        lappend runs $log [list env TOP_ALONE=1 PACKAGE=$package MODE=$mode CORNER=$corner]
      }
      set log [file join $logs top_${mode}_together.log]
      lappend runs $log [list env PACKAGE=$package MODE=$mode CORNER=$corners]
      set top {}
      foreach {log command} $runs {
        set status [catch {exec {*}$command $sta -threads $threads -no_splash -exit $script >& $log}]
        set file [open $log]
        set lines [split [read $file] \n]
        close $file
        if {$status || [lsearch -regexp $lines "^PASS top timing"] < 0} {
          lappend failures "the top alone in $mode, see $log"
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
            lappend failures "the top alone in $mode: no $kind figure at $corner from both kinds of session"
            continue
          }
          lassign [dict get $top $corner $kind alone] alone at
          lassign [dict get $top $corner $kind together] together
          set verdict PASS
          if {abs($together - $alone) > $session_tolerance} {
            set verdict FAIL
            lappend failures [format "top %s %s at %s: %+.3f ps with the corners together, %+.3f ps alone" $mode \
              $kind $corner $together $alone]
          }
          puts [format "%s top %s %s %s: corners together %+.3f ps, alone %+.3f ps at %s" $verdict $mode $corner $kind \
            $together $alone $at]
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
puts "PASS package check: [join $modes {, }] at [join $corners { and }] within $tolerance ps of the flat timing record; the top alone the same with the corners together"
