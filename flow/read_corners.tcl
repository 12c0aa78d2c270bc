# ASAP7 views at the corners listed in corners (slow, typical, fast)

set platform $::env(PLATFORM_DIR)
suppress_message STA 1212

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_64x64.lef

define_corners {*}$corners
foreach corner $corners {
  set process [dict get {slow SS typical TT fast FF} $corner]
  foreach vt {RVT LVT SLVT} {
    foreach group [list AO_${vt}_${process}_nldm_211120.lib.gz INVBUF_${vt}_${process}_nldm_220122.lib.gz \
                     OA_${vt}_${process}_nldm_211120.lib.gz SEQ_${vt}_${process}_nldm_220123.lib \
                     SIMPLE_${vt}_${process}_nldm_211120.lib.gz] {
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_$group
    }
  }

  # The SRAM has a typical view only, so its arcs are estimates at the other corners.
  read_liberty -corner $corner $platform/lib/NLDM/fakeregfile_64x64.lib
}

# With several corners in one session the timer gives a generated clock the latency of one corner at all
# of them. Stages that load slow and fast together call this right after read_sdc, once the port delays'
# reference pins are chosen, so that the early branch is timed as part of core_clk there.
proc early_branch_to_core_clk {} {
  set early [get_clocks -quiet core_clk_early]
  if {[llength $early]} {
    delete_clock $early
  }
}

set extract_script [file join [file dirname [info script]] extract.tcl]

# The routed level's extraction by OpenROAD's extractor, which sign-off runs, read for every corner. The
# layout tool's own extractor gives other wire loads (5% less on the early branch's clock nets), which
# put the intake pins' hold about 3 ps above sign-off's figure.
proc read_routed_extraction {def spef extra_lefs} {
  write_def $def
  set log [file rootname $spef]_extract.log
  if {[catch {exec env DEF=$def SPEF=$spef EXTRA_LEFS=$extra_lefs $::env(OPENROAD) -no_init -exit \
                $::extract_script >& $log} message]} {
    error "extraction failed, see $log: $message"
  }
  foreach corner $::corners {
    read_spef -corner $corner $spef
  }
}

# Mean clock arrival at the top's balanced registers, every core_clk register of the top itself but the
# early group's, as the port delays' reference takes them: late at the slow corner and early at the fast.
proc balanced_mean {} {
  set late 0.0
  set early 0.0
  set count 0
  foreach pin [all_registers -clock core_clk -clock_pins] {
    set name [string map {\\ {}} [get_full_name [get_cells -of_objects $pin]]]
    if {[string match u_bank* $name]} {
      continue
    }
    set grouped 0
    foreach pattern $::early_group {
      if {[string match $pattern $name]} {
        set grouped 1
        break
      }
    }
    if {$grouped} {
      continue
    }
    set late [expr {$late + [get_property $pin arrival_max_rise]}]
    set early [expr {$early + [get_property $pin arrival_min_rise]}]
    incr count
  }
  return [list [expr {$late / $count}] [expr {$early / $count}] $count]
}
