# A copy of a layout with one spare fault, for the spare check's bad inputs: CASE is removed (one spare
# gate deleted), loaded (a spare output drives a logic cell's input) or unreached (two neighbouring islands
# deleted, with their lines in a copy of the record)

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_64x64.lef
if {[info exists ::env(BANK_LEF)]} {
  read_lef $::env(BANK_LEF)
}
read_db $::env(DB)
set block [ord::get_db_block]

proc remove_spare {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL" || $inst eq ""} {
    error "no spare $name"
  }
  $inst setDoNotTouch 0
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getNet] ne "" && [[$iterm getNet] isDoNotTouch]} {
      lappend nets [$iterm getNet]
      [$iterm getNet] setDoNotTouch 0
    }
  }
  odb::dbInst_destroy $inst
  foreach net $nets {
    $net setDoNotTouch 1
  }
}

set record [open $::env(RECORD)]
set lines [split [string trimright [read $record] \n] \n]
close $record

switch $::env(CASE) {
  removed {
    remove_spare spare_01_nand2_0
  }
  loaded {
    set spare [$block findInst spare_02_buf_0]
    $spare setDoNotTouch 0
    set load ""
    foreach inst [$block getInsts] {
      if {[regexp {^INVx} [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
        set load [$inst findITerm A]
        break
      }
    }
    if {$load eq ""} {
      error "no inverter to load the spare with"
    }
    set net [odb::dbNet_create $block spare_02_buf_0_load]
    $load disconnect
    $load connect $net
    [$spare findITerm Y] connect $net
    $spare setDoNotTouch 1
    puts "spare_02_buf_0/Y now drives [[$load getInst] getName]/A"
  }
  unreached {
    foreach island {05 06} {
      foreach line $lines {
        if {[regexp "^cell (spare_${island}_\\S+) " $line -> name]} {
          remove_spare $name
        }
      }
      foreach level {high low} {
        set net [$block findNet spare_${island}_$level]
        $net setDoNotTouch 0
        odb::dbNet_destroy $net
      }
      set lines [lsearch -all -inline -not -regexp $lines "^(cell spare_${island}_|island $island )"]
    }
  }
  default {
    error "unknown case $::env(CASE)"
  }
}

write_db $::env(OUT)
set record [open $::env(RECORD_OUT) w]
puts $record [join $lines \n]
close $record
