# Options of laypnr's own that the layout scripts take from here

# laypnr's tree builder spends skew on setup slack unless a limit bounds it. A level that needs a bound
# takes it from its layout settings.
proc clock_tree_options {max_skew} {
  return [list -max_skew $max_skew]
}
