# Options of laypnr's own for the ECO of release 1.1

# The ECO repairs with the crosstalk cures on, as the tool has them by default. Release 1.0's routed top
# carries -noise_cures 0 in its database, and -reset ends that.
proc eco_repair_policy {} {
  set_signoff_parts -reset
}
