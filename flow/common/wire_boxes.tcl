# Shared by the trunk routing stage (flow/common/trunk_route.py), scripts/check_rules.tcl and the routing probes
# in scripts/probes

# Shapes of a routed wire as {layer kind x_min y_min x_max y_max}, kind being wire or via, with each via given
# as its boxes on their layers. The path iterator reuses its shape, so each is copied out at once.
proc wire_boxes {wire} {
  set boxes {}
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  set path [odb::dbWirePath]
  set item [odb::dbWirePathShape]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $item]} {
      set shape [$item cget -shape]
      if {![$shape isVia]} {
        lappend boxes [list [[$shape getTechLayer] getName] wire [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        continue
      }
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lassign [$shape getViaXY] x y
      foreach box [$via getBoxes] {
        if {[$box getTechLayer] ne "NULL"} {
          lappend boxes [list [[$box getTechLayer] getName] via [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
        }
      }
    }
  }
  return $boxes
}
