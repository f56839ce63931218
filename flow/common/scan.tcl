# Scan flops and chains by database edits

proc scan_twin {master_name} {
  if {[regexp {^sg13g2_df(rbpq?_\d)$} $master_name -> kind]} {
    return sg13g2_sdf$kind
  }
  return ""
}

proc port_net {block port} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "no port $port"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${port}_net"]
    $bterm connect $net
  }
  return $net
}

# The kit's flops have no pin-compatible scan twin that swapMaster takes,
# so each flop is rebuilt under its own name with the scan master.
proc scan_swap {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set scan_en [port_net $block scan_en]
  set count 0
  foreach inst [$block getInsts] {
    set twin_name [scan_twin [[$inst getMaster] getName]]
    if {$twin_name eq ""} continue
    set twin [$db findMaster $twin_name]
    if {$twin eq "NULL"} {
      error "scan flop $twin_name missing from the libraries"
    }
    set name [$inst getName]
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$iterm isSpecial]} {
        lappend pins [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    foreach {pin net} $pins {
      [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SCE] connect $scan_en
    incr count
  }
  stage_log "scan swap: $count flops"
  return $count
}

proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master findMTerm SCD] ne "NULL" && [$master findMTerm SCE] ne "NULL"} {
      lappend flops $inst
    }
  }
  return $flops
}

# Clock port behind a flop, through buffers, inverters and clock gates
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set cell [$driver getInst]
    set next ""
    foreach pin {CLK A} {
      set input [$cell findITerm $pin]
      if {$input ne "NULL"} {
        set next [$input getNet]
        break
      }
    }
    set net $next
  }
  return ""
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Serpentine order over horizontal strips (height in um), west to east on even strips
proc serpentine {insts strip_height} {
  set strip [expr {round($strip_height * [[ord::get_db_block] getDbUnitsPerMicron])}]
  set keyed {}
  foreach inst $insts {
    lassign [inst_center $inst] x y
    set row [expr {$y / $strip}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $key $inst]
  }
  set order {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend order [lindex $item 2]
  }
  return $order
}

# A synchronizer's first stage must only feed its second stage, so the second
# stage follows it directly in the chain and no chain ends on a first stage.
proc sync_first_stage {inst} {
  return [string match {*stage1_q*} [$inst getName]]
}

proc sync_second_stage {inst} {
  set q [[$inst findITerm Q] getNet]
  if {$q eq "NULL"} {
    return ""
  }
  foreach iterm [$q getITerms] {
    if {[[$iterm getMTerm] getName] eq "D" && [string match {*stage2_q*} [[$iterm getInst] getName]]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Repair must not buffer the net between a synchronizer's stages, or the first stage
# feeds more than its second and the chains lose the pair. Stitching needs them free.
proc keep_sync_nets {keep} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[sync_first_stage $inst]} {
      [[$inst findITerm Q] getNet] setDoNotTouch $keep
      incr count
    }
  }
  return $count
}

proc keep_sync_pairs {order} {
  set follower [dict create]
  foreach inst $order {
    if {[sync_first_stage $inst]} {
      set second [sync_second_stage $inst]
      if {$second eq ""} {
        error "synchronizer stage [$inst getName] has no second stage"
      }
      dict set follower $inst $second
    }
  }
  set seconds [dict values $follower]
  set paired {}
  foreach inst $order {
    if {[lsearch -exact $seconds $inst] >= 0} continue
    lappend paired $inst
    if {[dict exists $follower $inst]} {
      lappend paired [dict get $follower $inst]
    }
  }
  return $paired
}

proc remove_dead {net} {
  if {[llength [$net getBTerms]] > 0} return
  set drivers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} return
    lappend drivers [$iterm getInst]
  }
  foreach inst $drivers {
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      remove_dead $input
    }
  }
  odb::dbNet_destroy $net
}

proc connect_chain {block flops in_port out_port} {
  set previous [port_net $block $in_port]
  foreach flop $flops {
    [$flop findITerm SCD] connect $previous
    set q [$flop findITerm Q]
    set previous [$q getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$flop getName]_scan_q"]
      $q connect $previous
    }
  }

  # The tie and buffer that held the scan output low go with their nets.
  set bterm [$block findBTerm $out_port]
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    $bterm disconnect
    remove_dead $old
  }
  $bterm connect $previous
}

# chains: list of {clock first_chain count}; scan_in[i] and scan_out[i] carry chain i
proc scan_stitch {chains max_length strip} {
  set block [ord::get_db_block]
  set by_clock [dict create]
  foreach flop [scan_flops] {
    set root [clock_root $flop]
    if {$root eq ""} {
      error "scan flop [$flop getName] has no clock port behind it"
    }
    dict lappend by_clock $root $flop
  }
  set known {}
  set report {}
  foreach spec $chains {
    lassign $spec clock first count
    lappend known $clock
    if {![dict exists $by_clock $clock]} {
      error "no scan flops on clock $clock"
    }
    set order [keep_sync_pairs [serpentine [dict get $by_clock $clock] $strip]]
    set total [llength $order]
    set start 0
    for {set k 0} {$k < $count} {incr k} {
      set end [expr {($total * ($k + 1)) / $count}]
      while {$end < $total && $end > $start && [sync_first_stage [lindex $order [expr {$end - 1}]]]} {
        incr end
      }
      set flops [lrange $order $start [expr {$end - 1}]]
      set index [expr {$first + $k}]
      if {[llength $flops] > $max_length} {
        error "chain $index holds [llength $flops] flops, over $max_length"
      }
      if {[sync_first_stage [lindex $flops end]]} {
        error "chain $index ends on synchronizer stage [[lindex $flops end] getName]"
      }
      connect_chain $block $flops "scan_in\[$index\]" "scan_out\[$index\]"
      lappend report [list $index $clock [llength $flops]]
      set start $end
    }
  }
  foreach clock [dict keys $by_clock] {
    if {[lsearch -exact $known $clock] < 0} {
      error "scan flops on clock $clock have no chain"
    }
  }
  return $report
}
