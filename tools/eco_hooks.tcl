# Options of laypnr's own for the ECO flow

# The ECO repairs with the crosstalk cures on, as the tool has them by default. Release 1.0's routed top
# carries -noise_cures 0 in its database, and -reset ends that.
proc eco_repair_policy {} {
  set_signoff_parts -reset
}

# The metal-only fix adds no cell, so laypnr's crosstalk cures, which buffer nets, are turned off
# (a start database may carry them on).
proc metal_fix_policy {} {
  set_signoff_parts -noise_cures 0
}

# laypnr's detailed route may cure an antenna with a repeater; the metal-only fix takes metal bridges alone.
proc metal_route_options {} {
  return [list -bridge_antennas]
}
