# sha256 of each hand-off file of the bank, one line each: digest, file
#
# A GDS records the time at which it was written, at the head of the library and of each cell, so its
# digest is taken over a copy with those times set to zero. Every other byte counts.
#
# tclsh scripts/bank_digest.tcl FILE ...

proc gds_without_times {path copy} {
  set in [open $path rb]
  set data [read $in]
  close $in
  set offset 0
  set size [string length $data]
  set times 0
  while {$offset < $size} {
    if {[binary scan $data @${offset}Sucu length type] != 2 || $length < 4} {
      error "$path: unreadable record at byte $offset"
    }
    # BGNLIB (0x01) and BGNSTR (0x05) carry two times of six 16-bit fields.
    if {($type == 0x01 || $type == 0x05) && $length == 28} {
      set data [string replace $data [expr {$offset + 4}] [expr {$offset + 27}] [binary format x24]]
      incr times
    }
    incr offset $length
  }
  if {$times == 0} {
    error "$path: no library or cell header found"
  }
  set out [open $copy wb]
  puts -nonewline $out $data
  close $out
}

foreach path $argv {
  if {![file exists $path]} {
    error "missing $path"
  }
  if {[file extension $path] eq ".gds"} {
    set copy [file join [file dirname $path] .[file tail $path].without_times]
    gds_without_times $path $copy
    set digest [lindex [exec sha256sum $copy] 0]
    file delete $copy
  } else {
    set digest [lindex [exec sha256sum $path] 0]
  }
  puts "$digest $path"
}
