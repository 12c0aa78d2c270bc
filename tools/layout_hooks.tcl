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

# Repair of a routed database on its extracted wires: laypnr's repair_routed_timing, which routes and
# extracts again after each round and takes back a round that loses. Its first round also gives cells on
# paths with setup slack above the margin back for power and area (-recover). Hold repair keeps nothing in
# hand at ends that meet the margin, as above.
proc routed_repair {setup_margin hold_margin extract_args route_args} {
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin -extract_args $extract_args \
    -route_args $route_args -hold_args [hold_repair_options] -recover
}
