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

# Spare islands in magenta. An island is a few um long, so the signal and clock wires over it are left
# out of the picture, or they cover it.
if {[info exists ::env(SPARES)]} {
  puts "spares highlighted: [select -type Inst -name spare_* -highlight 3]"
  lappend options -display_option {Nets/Signal false} -display_option {Nets/Clock false}
}

# The whole die and a border for the pin marks, whatever the window's shape
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set border [expr {0.03 * [$die dx] / $units}]
set area [list [expr {[$die xMin] / $units - $border}] [expr {[$die yMin] / $units - $border}] \
  [expr {[$die xMax] / $units + $border}] [expr {[$die yMax] / $units + $border}]]
set width [expr {[info exists ::env(WIDTH)] ? $::env(WIDTH) : 1600}]
save_image -area $area -width $width {*}$options -display_option {Misc/Instances/Pins false} $::env(IMAGE)
