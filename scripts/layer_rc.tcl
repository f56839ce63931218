# Extraction of one routed level, summed per layer over the nets longer than 100 um, for check_rc
#
# Environment: RC_DEF, RC_LEFS, RC_RULES, RC_TABLE (TSV to write).

set min_net_length 100.0

foreach lef $::env(RC_LEFS) {
  read_lef $lef
}
read_def $::env(RC_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Vias get resistors of their own, so that the per-layer sums hold wire alone.
# Every wire shape keeps its own resistor, and couplings stay on the nets.
extract_parasitics -ext_model_file $::env(RC_RULES) -max_res 0 -no_merge_via_res

proc add {table_name key value} {
  upvar $table_name table
  if {[dict exists $table $key]} {
    set value [expr {[dict get $table $key] + $value}]
  }
  dict set table $key $value
}

set length [dict create]
set resistance [dict create]
set capacitance [dict create]
set via_count [dict create]
set via_resistance [dict create]
set nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set figures {}
  set net_length 0.0
  foreach rseg [$net getRSegs] {
    set shape [$wire getShape [$rseg getShapeId]]
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} continue
      set cut [[$via getBottomLayer] getName]/[[$via getTopLayer] getName]
      lappend figures via $cut 1 [$rseg getResistance] 0.0
      continue
    }
    set layer [[$shape getTechLayer] getName]
    set wire_length [expr {[$shape getLength] / double($dbu)}]
    set net_length [expr {$net_length + $wire_length}]
    # Ground and coupling together, as the layer table holds both
    lappend figures layer $layer $wire_length [$rseg getResistance] [$rseg getCapacitance 0 1.0]
  }
  if {$net_length < $min_net_length} continue
  incr nets
  foreach {kind name amount ohms farads} $figures {
    if {$kind eq "via"} {
      add via_count $name $amount
      add via_resistance $name $ohms
    } else {
      add length $name $amount
      add resistance $name $ohms
      add capacitance $name $farads
    }
  }
}

if {$nets == 0} {
  error "no routed signal net over $min_net_length um in $::env(RC_DEF)"
}

set handle [open $::env(RC_TABLE) w]
puts $handle "kind\tname\tcount_or_length_um\tresistance_ohm\tcapacitance_ff"
puts $handle "nets\tover_${min_net_length}_um\t$nets\t0\t0"
foreach layer [dict keys $length] {
  puts $handle [format "layer\t%s\t%.3f\t%.3f\t%.4f" $layer [dict get $length $layer] \
    [dict get $resistance $layer] [dict get $capacitance $layer]]
}
foreach cut [dict keys $via_count] {
  puts $handle [format "via\t%s\t%d\t%.3f\t0" $cut [dict get $via_count $cut] [dict get $via_resistance $cut]]
}
close $handle
puts "RC table $::env(RC_TABLE), $nets nets"
