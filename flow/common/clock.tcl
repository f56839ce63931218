# Clock root delay and tree figures

# Chain of cells after a clock port, each given as {cell x y} in um. The last
# cell drives the net on which the tree is built. Repair would take the chain
# apart as useless buffering, so it is kept by dont_touch.
proc clock_delay_chain {port chain} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $port] getNet]
  set index 0
  set names {}
  foreach {cell x y} $chain {
    set inst [insert_buffer -buffer_cell $cell -net [$net getName] -location [list $x $y] \
      -buffer_name ${port}_delay_$index -net_name ${port}_delay_$index]
    set name [get_full_name $inst]
    set odb_inst [$block findInst $name]
    set net [[$odb_inst findITerm [clock_output_pin $odb_inst]] getNet]
    lappend names $name
    incr index
  }
  if {[llength $names]} {
    set_dont_touch [get_cells $names]
  }
  stage_log "clock delay chain on $port: [llength $names] cells, tree net [$net getName]"
  return [$net getName]
}

proc clock_output_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getMTerm] getName]
    }
  }
  error "[$inst getName] has no output"
}

# Arrival spread at the register clock pins of one corner, midway between
# early and late, without derates: {earliest latest} in ns. Blocks and macros
# are left out here and reported by block_clock_arrivals.
proc clock_arrivals {clock corner} {
  set_timing_derate -early 1.0
  set_timing_derate -late 1.0
  set arrivals {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set inst [[ord::get_db_block] findInst [get_full_name [$pin instance]]]
    if {$inst ne "NULL" && [[$inst getMaster] isBlock]} continue
    sta::redirect_string_begin
    report_arrival -scene $corner -digits 4 $pin
    set text [sta::redirect_string_end]
    if {[regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      lappend arrivals [expr {($early + $late) / 2}]
    }
  }
  set_timing_derate -early 0.95
  set_timing_derate -late 1.05
  if {[llength $arrivals] == 0} {
    error "no clock arrivals of $clock at $corner"
  }
  set arrivals [lsort -real $arrivals]
  list [format %.4f [lindex $arrivals 0]] [format %.4f [lindex $arrivals end]]
}

# Arrival spread at the clock pins of macros and blocks, as for clock_arrivals:
# {master {earliest latest}}
proc block_clock_arrivals {corner} {
  set_timing_derate -early 1.0
  set_timing_derate -late 1.0
  set arrivals {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
      if {$pin eq "" || ![get_property $pin is_clock]} continue
      sta::redirect_string_begin
      report_arrival -scene $corner -digits 4 $pin
      set text [sta::redirect_string_end]
      if {[regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        dict lappend arrivals [$master getName] [expr {($early + $late) / 2}]
      }
    }
  }
  set_timing_derate -early 0.95
  set_timing_derate -late 1.05
  set spreads {}
  dict for {name values} $arrivals {
    set values [lsort -real $values]
    dict set spreads $name [list [format %.4f [lindex $values 0]] [format %.4f [lindex $values end]]]
  }
  return $spreads
}

# Nets behind the clock gates, which get trees of their own
proc gated_clock_nets {} {
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    set gclk [$inst findITerm GCLK]
    if {$gclk ne "NULL" && [$gclk getNet] ne "NULL"} {
      lappend nets [[$gclk getNet] getName]
    }
  }
  return $nets
}

# Clock pins of the registers just behind the given input ports and just
# ahead of the given output ports
proc port_register_clock_pins {inputs outputs} {
  set pins {}
  foreach port [get_ports $inputs] {
    foreach endpoint [get_fanout -from $port -endpoints_only] {
      set clock_pin [get_pins -quiet "[get_full_name [$endpoint instance]]/CLK"]
      if {$clock_pin ne ""} {
        lappend pins [get_full_name $clock_pin]
      }
    }
  }
  foreach port [get_ports $outputs] {
    foreach startpoint [get_fanin -to $port -startpoints_only] {
      set clock_pin [get_pins -quiet "[get_full_name [$startpoint instance]]/CLK"]
      if {$clock_pin ne ""} {
        lappend pins [get_full_name $clock_pin]
      }
    }
  }
  lsort -unique $pins
}

# Later clock for the port registers: on each leaf net of the tree, its port
# registers get a chain of their own, given in signal order.
proc delay_register_clocks {clock_pins chain label} {
  set by_net {}
  foreach pin $clock_pins {
    dict lappend by_net [get_full_name [get_nets -of_objects [get_pins $pin]]] $pin
  }
  set names {}
  dict for {net pins} $by_net {
    set loads [get_pins $pins]
    foreach cell [lreverse $chain] {
      set inst [insert_buffer -buffer_cell $cell -load_pins $loads -buffer_name port_clock -net_name port_clock]
      set name [get_full_name $inst]
      lappend names $name
      set loads [get_pins $name/A]
    }
  }
  if {[llength $names]} {
    set_dont_touch [get_cells $names]
  }
  stage_log "$label clocks: [llength $clock_pins] sinks on [dict size $by_net] leaf nets, [llength $names] cells"
}
