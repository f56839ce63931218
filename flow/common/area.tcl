# Cell area and the core area left to cells

proc std_cell_area {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set area 0.0
  set count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} continue
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    incr count
  }
  return [list $area $count]
}

# Core area less the macros and their halos (the placement blockages)
proc free_core_area {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set area [expr {double([$core dx]) * [$core dy]}]
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    set area [expr {$area - double([$box dx]) * [$box dy]}]
  }
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set covered 0
    set box [$inst getBBox]
    foreach blockage [$block getBlockages] {
      set outer [$blockage getBBox]
      if {[$outer xMin] <= [$box xMin] && [$outer yMin] <= [$box yMin] &&
          [$outer xMax] >= [$box xMax] && [$outer yMax] >= [$box yMax]} {
        set covered 1
      }
    }
    if {!$covered} {
      set area [expr {$area - double([$box dx]) * [$box dy]}]
    }
  }
  return [expr {$area / ($dbu * $dbu)}]
}
