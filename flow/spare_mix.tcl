# Spare cells of one island, shared by both levels and by the ECO flow
# Each entry: kind, cell, count and the tie that holds its inputs. Cells are named spare_<island>_<kind>_<n>,
# the ties spare_<island>_tiehi and spare_<island>_tielo on nets spare_<island>_high and spare_<island>_low.
# The sizes drive about 50 um of wire: BUFx2 with 50 um of M2 (about 9.5 fF with a load) gives 72 ps
# of rise transition at SS, against Liberty's 320 ps.
set spare_mix {
  inv   INVx2_ASAP7_75t_R   2 low
  buf   BUFx2_ASAP7_75t_R   1 low
  nand2 NAND2x2_ASAP7_75t_R 2 high
  nor2  NOR2x2_ASAP7_75t_R  2 low
  aoi22 AOI22x1_ASAP7_75t_R 1 low
  oai22 OAI22x1_ASAP7_75t_R 1 high
  ao22  AO22x2_ASAP7_75t_R  1 low
  xor2  XOR2x2_ASAP7_75t_R  1 low
  xnor2 XNOR2x2_ASAP7_75t_R 1 low
  flop  SDFHx1_ASAP7_75t_R  1 low
}
set spare_tie_high TIEHIx1_ASAP7_75t_R
set spare_tie_low TIELOx1_ASAP7_75t_R
# rows that an island spans
set spare_island_rows 2

# Cells of island k as {name cell tie}, ties first
proc spare_island_cells {island} {
  variable spare_mix
  variable spare_tie_high
  variable spare_tie_low
  set prefix [format spare_%02d $island]
  set cells [list [list ${prefix}_tiehi $spare_tie_high {}] [list ${prefix}_tielo $spare_tie_low {}]]
  foreach {kind cell count tie} $spare_mix {
    for {set n 0} {$n < $count} {incr n} {
      lappend cells [list ${prefix}_${kind}_$n $cell $tie]
    }
  }
  return $cells
}

# Island centres in um, each {x y clock}, from the level's regions. A region {name x0 y0 x1 y1 columns rows
# clocks} has an island at the centre of each cell of a columns x rows division of its box, numbered by
# row from the bottom, then by column; clocks holds one clock for all its islands or one for each.
proc spare_island_centres {regions} {
  set centres {}
  foreach region $regions {
    lassign $region name x0 y0 x1 y1 columns rows clocks
    set index 0
    for {set row 0} {$row < $rows} {incr row} {
      for {set column 0} {$column < $columns} {incr column} {
        set clock [lindex $clocks [expr {[llength $clocks] == 1 ? 0 : $index}]]
        lappend centres [list [expr {$x0 + ($column + 0.5) * ($x1 - $x0) / $columns}] \
          [expr {$y0 + ($row + 0.5) * ($y1 - $y0) / $rows}] $clock $name]
        incr index
      }
    }
  }
  return $centres
}
