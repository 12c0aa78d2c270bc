# Options of laypnr's own that the layout scripts take from here

# laypnr's tree builder spends skew on setup slack unless a limit bounds it. A level that needs a bound
# takes it from its layout settings.
proc clock_tree_options {max_skew} {
  return [list -max_skew $max_skew]
}

# laypnr's hold repair also pads ends that already meet the hold margin, unless told to keep nothing in
# hand there. At the top's global route that padding was 585 of 706 hold buffers, while every end met
# the margin of 10 ps without it.
proc hold_repair_options {} {
  return [list -hold_missed_only]
}
