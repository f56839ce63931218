# Spare cells for metal-only fixes

# Cells of one group as {suffix master row}. The bottom row holds the flop and
# the ties, the top row the gates.
set spare_cells {
  flop    sg13g2_sdfrbpq_1 0
  tiehi   sg13g2_tiehi     0
  tielo_0 sg13g2_tielo     0
  tielo_1 sg13g2_tielo     0
  tielo_2 sg13g2_tielo     0
  nand2_0 sg13g2_nand2_1   1
  nand2_1 sg13g2_nand2_1   1
  nor2_0  sg13g2_nor2_1    1
  nor2_1  sg13g2_nor2_1    1
  inv_0   sg13g2_inv_1     1
  inv_1   sg13g2_inv_1     1
  a21oi   sg13g2_a21oi_1   1
  o21ai   sg13g2_o21ai_1   1
  mux2    sg13g2_mux2_1    1
  xor2    sg13g2_xor2_1    1
  buf     sg13g2_buf_2     1
}

# The kit limits every output to a fanout of 8, ties included.
set spare_tie_fanout 8

proc um {value} {
  expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}
}

proc spare_group_width {} {
  global spare_cells
  set db [ord::get_db]
  set widths {0 0}
  foreach {suffix master row} $spare_cells {
    lset widths $row [expr {[lindex $widths $row] + [[$db findMaster $master] getWidth]}]
  }
  tcl::mathfunc::max {*}$widths
}

proc boxes_overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

# Obstacles that a group must clear: macros and blocks with their halo,
# placement blockages, fixed cells and the clock root
proc spare_obstacles {halo clock_points clock_keepout} {
  set block [ord::get_db_block]
  set obstacles {}
  set margin [um $halo]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
      lappend obstacles [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    } elseif {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
      lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set keepout [um $clock_keepout]
  foreach {x y} $clock_points {
    lappend obstacles [list [expr {[um $x] - $keepout}] [expr {[um $y] - $keepout}] \
      [expr {[um $x] + $keepout}] [expr {[um $y] + $keepout}]]
  }
  return $obstacles
}

# Free places for a group: two rows on top of each other that both span its
# width, clear of every obstacle. Each is {x y orient_bottom orient_top}.
proc spare_candidates {width obstacles step_x} {
  set block [ord::get_db_block]
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [$row getSite]]
  }
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set height [[[lindex [$block getRows] 0] getSite] getHeight]
  set step [expr {max(1, [um $step_x] / $site_width) * $site_width}]
  set candidates {}
  foreach y [lsort -integer [dict keys $rows]] {
    set above [expr {$y + $height}]
    if {![dict exists $rows $above]} continue
    foreach low [dict get $rows $y] {
      lassign $low x0 x1 orient_low
      foreach high [dict get $rows $above] {
        lassign $high hx0 hx1 orient_high
        set start [expr {max($x0, $hx0)}]
        set end [expr {min($x1, $hx1)}]
        for {set x $start} {$x + $width <= $end} {incr x $step} {
          set box [list $x $y [expr {$x + $width}] [expr {$y + 2 * $height}]]
          set clear 1
          foreach obstacle $obstacles {
            if {[boxes_overlap $box $obstacle]} {
              set clear 0
              break
            }
          }
          if {$clear} {
            lappend candidates [list $x $y $orient_low $orient_high]
          }
        }
      }
    }
  }
  return $candidates
}

# Middle of the cells whose names match any of the patterns, after global placement
proc cells_middle {patterns} {
  set xs {}
  set ys {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set matched 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set matched 1
        break
      }
    }
    if {!$matched} continue
    lassign [$inst getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  if {[llength $xs] == 0} {
    error "no cells match $patterns"
  }
  set middle [expr {[llength $xs] / 2}]
  list [lindex [lsort -integer $xs] $middle] [lindex [lsort -integer $ys] $middle]
}

proc far_enough {x y taken spacing} {
  foreach place $taken {
    lassign $place tx ty
    if {hypot($x - $tx, $y - $ty) < $spacing} {
      return 0
    }
  }
  return 1
}

# Nearest free place to a point that keeps the spacing to every group so far
proc nearest_candidate {candidates x y taken spacing} {
  set best ""
  set best_distance 0
  foreach candidate $candidates {
    lassign $candidate cx cy
    if {![far_enough $cx $cy $taken $spacing]} continue
    set distance [expr {hypot($cx - $x, $cy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $candidate
      set best_distance $distance
    }
  }
  return $best
}

proc spare_net {block name} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

# One group at a free place: cells side by side in each row, FIXED, ties on
# every input, the flop on its clock's root and on scan_en
proc spare_group_create {group place clock} {
  global spare_cells spare_tie_fanout
  set block [ord::get_db_block]
  set db [ord::get_db]
  lassign $place x y orient_low orient_high
  set height [[[lindex [$block getRows] 0] getSite] getHeight]
  set next_x [list $x $x]
  set insts [dict create]
  foreach {suffix master row} $spare_cells {
    set inst [odb::dbInst_create $block [$db findMaster $master] ${group}_$suffix]
    if {$inst eq "NULL"} {
      error "cannot create ${group}_$suffix"
    }
    $inst setOrient [expr {$row ? $orient_high : $orient_low}]
    $inst setLocation [lindex $next_x $row] [expr {$y + $row * $height}]
    $inst setPlacementStatus FIRM
    lset next_x $row [expr {[lindex $next_x $row] + [[$inst getMaster] getWidth]}]
    dict set insts $suffix $inst
  }

  # Ties
  set low_nets {}
  foreach suffix {tielo_0 tielo_1 tielo_2} index {0 1 2} {
    set net [spare_net $block ${group}_lo_$index]
    [[dict get $insts $suffix] findITerm L_LO] connect $net
    lappend low_nets $net
  }
  set high_net [spare_net $block ${group}_hi]
  [[dict get $insts tiehi] findITerm L_HI] connect $high_net

  set loads 0
  foreach {suffix master row} $spare_cells {
    if {$row != 1} continue
    foreach iterm [[dict get $insts $suffix] getITerms] {
      if {![$iterm isInputSignal]} continue
      $iterm connect [lindex $low_nets [expr {$loads / $spare_tie_fanout}]]
      incr loads
    }
  }
  set flop [dict get $insts flop]
  [$flop findITerm D] connect [lindex $low_nets [expr {$loads / $spare_tie_fanout}]]
  [$flop findITerm RESET_B] connect $high_net
  [$flop findITerm SCE] connect [port_net $block scan_en]
  set root [[$block findBTerm $clock] getNet]
  if {$root eq "NULL"} {
    error "clock $clock has no net"
  }
  [$flop findITerm CLK] connect $root

  # Only gates and ties are kept: the flop is a sink of the tree and a chain member.
  set kept {}
  dict for {suffix inst} $insts {
    if {$suffix ne "flop"} {
      lappend kept [$inst getName]
    }
  }
  set_dont_touch [get_cells $kept]
  set_dont_touch [get_nets [concat [lmap net $low_nets {$net getName}] [$high_net getName]]]
  return [dict values $insts]
}

# Clock pins and the root's delay cells, in um
proc spare_clock_points {} {
  global spare_clock_ports spare_clock_cells
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set points {}
  foreach port $spare_clock_ports {
    set box [[$block findBTerm $port] getBBox]
    lappend points [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  }
  concat $points $spare_clock_cells
}

# plan: {region patterns count clock}, no patterns for the grid groups
proc spares_create {plan grid spacing halo clock_points clock_keepout table} {
  set block [ord::get_db_block]
  set width [spare_group_width]
  set obstacles [spare_obstacles $halo $clock_points $clock_keepout]
  set candidates [spare_candidates $width $obstacles [expr {$width / double([um 1]) + 4.8}]]
  if {[llength $candidates] == 0} {
    error "no free place for a spare group"
  }
  set space [um $spacing]

  # Standard-cell area: where global placement put the cells
  set xs {}
  set ys {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    lassign [$inst getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set area [list [lindex $xs 0] [lindex $ys 0] [lindex $xs end] [lindex $ys end]]

  set taken {}
  set groups {}
  foreach spec $plan {
    lassign $spec region pattern count clock
    if {$pattern ne ""} {
      lassign [cells_middle $pattern] target_x target_y
      set targets [lrepeat $count [list $target_x $target_y]]
    } else {
      lassign $grid columns rows
      if {$columns * $rows != $count} {
        error "grid of $columns x $rows for $count groups"
      }
      lassign $area x0 y0 x1 y1
      set targets {}
      for {set j 0} {$j < $rows} {incr j} {
        for {set i 0} {$i < $columns} {incr i} {
          lappend targets [list [expr {$x0 + ($x1 - $x0) * ($i + 0.5) / $columns}] \
            [expr {$y0 + ($y1 - $y0) * ($j + 0.5) / $rows}]]
        }
      }
    }
    set index 0
    foreach target $targets {
      lassign $target x y
      set place [nearest_candidate $candidates $x $y $taken $space]
      if {$place eq ""} {
        error "no free place for spare group $index of $region"
      }
      set group [format "spare_%s_%02d" $region $index]
      spare_group_create $group $place $clock
      lappend taken [lrange $place 0 1]
      lappend groups [list $group $region $clock]
      incr index
    }
  }
  global_connect
  spares_write_table $groups $table
  stage_log [format "spares: %d groups, %d cells" [llength $groups] [llength [spare_insts]]]
  return $groups
}

proc spare_insts {} {
  set insts {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]]} {
      lappend insts $inst
    }
  }
  return $insts
}

proc spare_inst_row {group region clock inst} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$inst getLocation] x y
  set pins {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm isSpecial]} continue
    set name [[$iterm getMTerm] getName]
    if {$name in {CLK SCD SCE}} continue
    set net [$iterm getNet]
    lappend pins "$name=[expr {$net eq "NULL" ? "-" : [$net getName]}]"
  }
  format "%s\t%s\t%s\t%s\t%s\t%.2f\t%.2f\t%s\t%s" $group $region $clock [$inst getName] \
    [[$inst getMaster] getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
    [$inst getOrient] [join $pins ,]
}

proc spares_write_table {groups table} {
  set block [ord::get_db_block]
  set file [open $table w]
  puts $file "group\tregion\tclock\tcell\tmaster\tx_um\ty_um\torient\tinputs"
  foreach spec $groups {
    lassign $spec group region clock
    foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [spare_insts]] {
      if {[string match ${group}_* [$inst getName]]} {
        puts $file [spare_inst_row $group $region $clock $inst]
      }
    }
  }
  close $file
}

# Every spare gate and tie as the table made them, every flop still on its
# clock and its ties. Any difference stops the stage.
proc spares_check {table stage} {
  set block [ord::get_db_block]
  if {![file exists $table]} {
    error "no spare table $table"
  }
  set file [open $table]
  gets $file
  set rows [split [string trim [read $file]] \n]
  close $file
  set groups [dict create]
  set kept 0
  set flops 0
  set changed {}
  foreach line $rows {
    lassign [split $line \t] group region clock name
    dict set groups $group 1
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      lappend changed "$name removed"
      continue
    }
    set now [spare_inst_row $group $region $clock $inst]
    if {$now ne $line} {
      lappend changed "$name: $now"
    }
    if {[string match *_flop $name]} {
      set clock_net [[$inst findITerm CLK] getNet]
      if {$clock_net eq "NULL"} {
        lappend changed "$name has no clock"
      }
      if {[$inst isDoNotTouch]} {
        lappend changed "$name is dont_touch"
      }
      incr flops
    } else {
      if {[$inst getPlacementStatus] ne "FIRM" || ![$inst isDoNotTouch]} {
        lappend changed "$name is not fixed and kept"
      }
      incr kept
    }
  }
  set extra [expr {[llength [spare_insts]] - [llength $rows]}]
  if {$extra != 0} {
    lappend changed "$extra spare cells not in the table"
  }
  if {[llength $changed]} {
    foreach item [lrange $changed 0 19] {
      puts "spare changed: $item"
    }
    error "$stage changed [llength $changed] spare cells"
  }
  set logic 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW} || [string match spare_* [$inst getName]]} continue
    incr logic
  }
  stage_log [format "spares after %s: %d groups, %d gates and ties as placed, %d flops; %d other cells" \
    $stage [dict size $groups] $kept $flops $logic]
}

proc spare_pin_nets {text} {
  set pins {}
  if {$text in {"" -}} {
    return $pins
  }
  foreach item [split $text ,] {
    if {![regexp {^(\w+)=(\S+)$} $item -> pin net]} {
      error "unparsed pin $item"
    }
    dict set pins $pin $net
  }
  return $pins
}

# Spares against the table of a metal-only change, which adds each cell's
# output net and the change's name. A cell that the change uses must be on its
# planned nets. The change takes dont_touch off such cells and off their tie
# nets, and may leave a tie with no load. Every other spare stays exactly as
# the level's own table has it. Any difference stops the stage.
proc spares_check_change {table stage} {
  set block [ord::get_db_block]
  if {![file exists $table]} {
    error "no spare table $table"
  }
  set file [open $table]
  set lines {}
  while {[gets $file line] >= 0} {
    if {![string match #* $line]} {
      lappend lines $line
    }
  }
  close $file
  set columns {group region clock cell master x_um y_um orient inputs output change}
  if {[split [lindex $lines 0] \t] ne $columns} {
    error "$table lacks the header of a change's spare table"
  }
  set rows {}
  set planned [dict create]
  foreach line [lrange $lines 1 end] {
    set fields [split $line \t]
    if {[llength $fields] != [llength $columns]} {
      error "unparsed line in $table: $line"
    }
    lassign $fields group region clock name master x y orient inputs output change
    dict for {pin net} [spare_pin_nets $inputs] {
      dict lappend planned $net $name/$pin
    }
    lappend rows $fields
  }
  if {[llength $rows] == 0} {
    error "$table has no rows"
  }

  # The table keeps the orientation of the DEF for cells of the design.
  set orients {N R0 S R180 W R90 E R270 FN MY FS MX FW MYR90 FE MXR90}
  set dbu [$block getDbUnitsPerMicron]
  set changed {}
  set used 0
  set unused 0
  set spares 0
  set emptied 0
  foreach fields $rows {
    lassign $fields group region clock name master x y orient inputs output change
    if {$change eq ""} {
      incr unused
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      lappend changed "$name removed"
      continue
    }

    # Place and inputs
    if {$group ne "-"} {
      incr spares
      set now [spare_inst_row $group $region $clock $inst]
      if {$now ne [join [lrange $fields 0 8] \t]} {
        lappend changed "$name: $now"
      }
    } else {
      lassign [$inst getLocation] now_x now_y
      set place [format "%s %.2f %.2f %s" [[$inst getMaster] getName] [expr {$now_x / double($dbu)}] \
        [expr {$now_y / double($dbu)}] [$inst getOrient]]
      set wanted "$master $x $y [expr {[dict exists $orients $orient] ? [dict get $orients $orient] : $orient}]"
      if {$place ne $wanted} {
        lappend changed "$name is $place, not $wanted"
      }
      dict for {pin net} [spare_pin_nets $inputs] {
        set iterm [$inst findITerm $pin]
        set now [expr {$iterm eq "NULL" || [$iterm getNet] eq "NULL" ? "-" : [[$iterm getNet] getName]}]
        if {$now ne $net} {
          lappend changed "$name/$pin on $now, planned $net"
        }
      }
    }

    # Output
    if {$output eq "-"} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          lappend changed "$name/[[$iterm getMTerm] getName] drives [[$iterm getNet] getName], planned no net"
        }
      }
    } else {
      dict for {pin net} [spare_pin_nets $output] {
        set iterm [$inst findITerm $pin]
        set now [expr {$iterm eq "NULL" || [$iterm getNet] eq "NULL" ? "-" : [[$iterm getNet] getName]}]
        if {$now ne $net} {
          lappend changed "$name/$pin on $now, planned $net"
        }
      }
    }
    if {$group eq "-"} {
      incr used
      continue
    }

    # Ties drive the table's loads alone, the change's own ties maybe none.
    if {$master in {sg13g2_tielo sg13g2_tiehi}} {
      set net [lindex [dict values [spare_pin_nets $output]] 0]
      set tie [$block findNet $net]
      set loads {}
      if {$tie ne "NULL"} {
        foreach iterm [$tie getITerms] {
          if {[$iterm isInputSignal]} {
            lappend loads [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
          }
        }
      }
      set wanted [expr {[dict exists $planned $net] ? [dict get $planned $net] : {}}]
      if {[lsort $loads] ne [lsort $wanted]} {
        lappend changed "$net has loads {[lsort $loads]}, planned {[lsort $wanted]}"
      }
      if {[llength $loads] > $::spare_tie_fanout || ([llength $loads] == 0 && $change eq "")} {
        lappend changed "$net has [llength $loads] loads"
      }
      if {$change eq "" && $tie ne "NULL" && ![$tie isDoNotTouch]} {
        lappend changed "$net is not dont_touch"
      }
      if {$change ne "" && [llength $loads] == 0} {
        incr emptied
      }
    } elseif {$change ne ""} {
      incr used
    }

    if {[string match *_flop $name]} {
      if {[[$inst findITerm CLK] getNet] eq "NULL"} {
        lappend changed "$name has no clock"
      }
      if {[$inst isDoNotTouch]} {
        lappend changed "$name is dont_touch"
      }
    } elseif {[$inst getPlacementStatus] ne "FIRM" || ($change eq "" && ![$inst isDoNotTouch])} {
      lappend changed "$name is not fixed and kept"
    }
  }
  set extra [expr {[llength [spare_insts]] - $spares}]
  if {$extra != 0} {
    lappend changed "$extra spare cells not in the table"
  }
  if {[llength $changed]} {
    foreach item [lrange $changed 0 19] {
      puts "spare changed: $item"
    }
    error "$stage differs from the change's spare table in [llength $changed] places"
  }
  stage_log [format "spares after %s: %d cells on the change's nets, %d of its ties without a load, %d unused spares as in the table" \
    $stage $used $emptied $unused]
}

# Distance from each group that stands by named registers to them: from the
# middle of the group's cells to the median place of the registers and to the
# nearest of them
proc spares_report_distances {plan file} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set out [open $file w]
  puts $out "group\tregion\tto_middle_um\tto_nearest_um\tregisters"
  foreach spec $plan {
    lassign $spec region pattern count clock
    if {$pattern eq ""} continue
    set targets {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} continue
      foreach item $pattern {
        if {[string match $item [$inst getName]]} {
          lappend targets [$inst getLocation]
          break
        }
      }
    }
    lassign [cells_middle $pattern] middle_x middle_y
    for {set index 0} {$index < $count} {incr index} {
      set group [format "spare_%s_%02d" $region $index]
      set xs {}
      set ys {}
      foreach inst [spare_insts] {
        if {[string match ${group}_* [$inst getName]]} {
          lassign [$inst getLocation] x y
          lappend xs $x
          lappend ys $y
        }
      }
      if {[llength $xs] == 0} {
        error "spare group $group has no cells"
      }
      set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]
      set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]
      set to_middle [expr {hypot($x - $middle_x, $y - $middle_y) / $units}]
      set nearest {}
      foreach target $targets {
        lassign $target tx ty
        set distance [expr {hypot($x - $tx, $y - $ty) / $units}]
        if {$nearest eq "" || $distance < $nearest} {
          set nearest $distance
        }
      }
      puts $out [format "%s\t%s\t%.1f\t%.1f\t%d" $group $region $to_middle $nearest [llength $targets]]
      stage_log [format "spare group %s: %.1f um from the middle of its %d registers, %.1f um from the nearest" \
        $group $to_middle [llength $targets] $nearest]
    }
  }
  close $out
}
