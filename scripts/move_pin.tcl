# Bad input for the floorplan check: one port moved to the middle of the top edge

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_64x64.lef
read_lef $::env(BANK_LEF)
read_def $::env(DEF)

set die [ord::get_die_area]
set x [expr {([lindex $die 0] + [lindex $die 2]) / 2}]
place_pin -pin_name $::env(PORT) -layer M5 -location [list $x [lindex $die 3]] -pin_size {0.024 0.240} \
  -force_to_die_boundary
write_def $::env(OUT)
