# The spare checks of a change's stage on the routed top, as released, with a change's spare
# table applied in memory, or then spoilt as CASE names
#
# usage: make spares-change-case SPARES_CASE=NAME, which runs it in the layout tool with
# the environment of a layout stage (TECH_SETUP, LEVEL, SDC, RESULTS, CASE)
# CASE is released, planned, used_on_tie or unused_rewired. DB and TOP_TABLE default to
# build/fce/6_final.odb and its own spare table build/fce/reports/spares.tsv. Every case but
# released needs a change's spare table in TABLE.

source [file join [file dirname [info script]] .. .. flow common setup.tcl]

set case $::env(CASE)
set db_file [expr {[info exists ::env(DB)] ? $::env(DB) : [file join $flow_root build fce 6_final.odb]}]
set top_table [expr {[info exists ::env(TOP_TABLE)] ? $::env(TOP_TABLE) : \
  [file join $flow_root build fce reports spares.tsv]}]
if {$case ni {released planned used_on_tie unused_rewired}} {
  error "unknown case $case"
}
if {$case ne "released" && ![info exists ::env(TABLE)]} {
  error "case $case needs a change's spare table in TABLE, and none was given"
}
read_db $db_file
set block [ord::get_db_block]

# The routed top as released, against its own table
if {$case eq "released"} {
  if {[catch {spares_check $top_table released} message]} {
    puts "spares_check_change released: FAIL: $message"
    exit 1
  }
  puts "spares_check_change released: PASS"
  exit 0
}
set table $::env(TABLE)

proc move_pin {block cell pin name} {
  set iterm [[$block findInst $cell] findITerm $pin]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  # A dont_touch net takes no new pin.
  $net setDoNotTouch 0
  if {[$iterm getNet] ne "NULL"} {
    [$iterm getNet] setDoNotTouch 0
    $iterm disconnect
  }
  $iterm connect $net
}

# The change as its table plans it: used cells and their tie nets lose
# dont_touch, and every planned pin goes to its planned net.
set handle [open $table]
set rows {}
set moved 0
while {[gets $handle line] >= 0} {
  set fields [split $line \t]
  if {[string match #* $line] || [lindex $fields 0] eq "group"} continue
  lappend rows $fields
  lassign $fields group region clock name master x y orient inputs output change
  if {$change eq ""} continue
  set inst [$block findInst $name]
  if {$master in {sg13g2_tielo sg13g2_tiehi}} {
    [[$inst findITerm [lindex [split $output =] 0]] getNet] setDoNotTouch 0
    continue
  }
  $inst setDoNotTouch 0
  dict for {pin net} [dict merge [spare_pin_nets $inputs] [spare_pin_nets $output]] {
    set now [[$inst findITerm $pin] getNet]
    if {$now eq "NULL" || [$now getName] ne $net} {
      move_pin $block $name $pin $net
      incr moved
    }
  }
}
close $handle
puts "applied [file tail $table]: $moved pins moved"

# Bad inputs: the first used spare input that the change takes off its tie
# left on its group's first low tie, or the first unused spare gate input put
# on another low tie of its group
set spoilt ""
foreach fields $rows {
  lassign $fields group region clock name master x y orient inputs output change
  if {$group eq "-" || $master in {sg13g2_tielo sg13g2_tiehi} || [string match *_flop $name]} continue
  dict for {pin net} [spare_pin_nets $inputs] {
    set on_tie [regexp "^${group}_(lo_\[0-2\]|hi)\$" $net]
    if {$case eq "used_on_tie" && $change ne "" && !$on_tie} {
      move_pin $block $name $pin ${group}_lo_0
    } elseif {$case eq "unused_rewired" && $change eq "" && [regexp "^${group}_lo_(\[0-2\])\$" $net -> index]} {
      [$block findInst $name] setDoNotTouch 0
      move_pin $block $name $pin ${group}_lo_[expr {($index + 1) % 3}]
    } else {
      continue
    }
    set spoilt "$name/$pin"
    break
  }
  if {$spoilt ne ""} break
}
if {$case ne "planned"} {
  if {$spoilt eq ""} {
    error "case $case finds no spare input in [file tail $table] to spoil"
  }
  puts "spoilt: $spoilt"
}

if {[catch {spares_check_change $table $case} message]} {
  puts "spares_check_change $case: FAIL: $message"
  exit 1
}
puts "spares_check_change $case: PASS"
if {[info exists ::env(DEF)]} {
  write_def $::env(DEF)
}
