# Port budgets of a partition as CSV, one row per port table and mode, from its sign-off budgets

if {[llength $argv] != 1} {
  puts stderr "usage: tclsh budget_table.tcl BUDGETS.toml"
  exit 2
}
set file [open [lindex $argv 0]]
set lines [split [read $file] \n]
close $file

# Port tables, each with the comment lines just above it as its group's name
set tables {}
set comment {}
set current ""
foreach line $lines {
  set line [string trim $line]
  if {[string index $line 0] eq "\["} {
    if {$current ne ""} {
      lappend tables $current
    }
    set current ""
    if {$line eq "\[\[timing.port\]\]"} {
      set current [dict create group [join $comment " "] text ""]
    }
    set comment {}
  } elseif {[string index $line 0] eq "#"} {
    lappend comment [string trim [string range $line 1 end]]
  } else {
    if {$line eq ""} {
      set comment {}
    }
    if {$current ne ""} {
      dict append current text "$line\n"
    }
  }
}
if {$current ne ""} {
  lappend tables $current
}

proc field {text key} {
  if {[regexp "(?:^|\n)$key = \\\[(\[^\]\]*)\\\]" $text -> value]} {
    return [lmap word [split [string map {\" "" \n " "} $value] ,] { string trim $word }]
  }
  return ""
}

proc quoted {value} {
  return "\"[string map {\" \"\"} $value]\""
}

proc budget {values} {
  if {$values eq ""} {
    return [list "" ""]
  }
  if {[llength $values] != 2 || ![string is double -strict [lindex $values 0]]
      || ![string is double -strict [lindex $values 1]]} {
    error "budget not understood: $values"
  }
  lmap value $values { format %.0f [expr {$value * 1000.0}] }
}

puts "group,ports,mode,input_earliest_ps,input_latest_ps,output_earliest_ps,output_latest_ps"
set rows 0
foreach table $tables {
  set text [dict get $table text]
  set input [field $text input_ns]
  set output [field $text output_ns]
  if {$input eq "" && $output eq ""} {
    continue
  }
  set names [field $text name]
  if {$names eq ""} {
    error "a port table with budgets names no ports"
  }
  # A table without modes holds in every mode.
  set modes [field $text modes]
  if {$modes eq ""} {
    set modes all
  }
  foreach mode $modes {
    puts [join [list [quoted [dict get $table group]] [quoted [join $names " "]] $mode {*}[budget $input] \
      {*}[budget $output]] ,]
    incr rows
  }
}
if {$rows == 0} {
  error "no port budgets in [lindex $argv 0]"
}
