# Options of laypnr's own that the layout scripts take from here

# laypnr's tree builder spends skew on setup slack unless a limit bounds it. The partition keeps the
# limit that the layout settings give, below its share of the chip's skew.
proc clock_tree_options {max_skew} {
  return [list -max_skew $max_skew]
}
