# Options of laypnr's own that the layout scripts take from here

# laypnr's tree builder spends skew on setup slack unless a limit bounds it. A level that needs a bound
# takes it from its layout settings.
proc clock_tree_options {max_skew} {
  return [list -max_skew $max_skew]
}

# laypnr's repair also buffers nets into and over hardened blocks against crosstalk noise, which no limit
# of the specification asks for and sign-off does not judge. At the top's global route it took 3,331
# buffers in 3,002 nets (RSZ-9972), so those cures are turned off.
proc repair_policy {} {
  set_signoff_parts -noise_cures 0
}
