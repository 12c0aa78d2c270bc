# Early group of core_clk. T0's beat fields and T1's data registers hang on taps higher up the tree and
# are clocked ahead of the balanced registers (specification, Clocking). Their branch is declared as a
# clock of its own, from the tap buffers' outputs, so that the mean arrival that port delays count from is
# that of the balanced registers alone. The taps exist once the tree is built. The written constraints for
# chip integration leave this file out, since their reference pins are resolved.
set early_taps [get_pins -quiet clock_early_*/Y]
if {[llength $early_taps]} {
  create_generated_clock -name core_clk_early -source [get_ports core_clk] -divide_by 1 $early_taps
}
