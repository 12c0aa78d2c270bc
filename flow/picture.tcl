# Layout picture from a DEF

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_64x64.lef
foreach lef [split [expr {[info exists ::env(EXTRA_LEFS)] ? $::env(EXTRA_LEFS) : ""}]] {
  read_lef $lef
}
read_def $::env(DEF)

# Supply wires hide the cells unless asked for
set options {}
if {![info exists ::env(SHOW_SUPPLY)]} {
  set options {-display_option {Nets/Power false} -display_option {Nets/Ground false}}
}
set width [expr {[info exists ::env(WIDTH)] ? $::env(WIDTH) : 1600}]
save_image -width $width {*}$options -display_option {Misc/Instances/Pins false} $::env(IMAGE)
