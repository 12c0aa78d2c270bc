# Bad input for the clock checks: one clock buffer of a DEF swapped for a weak one

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_64x64.lef
read_def $::env(DEF)

set inst [[ord::get_db_block] findInst $::env(INSTANCE)]
if {$inst eq "NULL"} {
  error "no instance $::env(INSTANCE)"
}
$inst swapMaster [[ord::get_db] findMaster $::env(MASTER)]
puts "$::env(INSTANCE) is now $::env(MASTER)"
write_def $::env(OUT)
