# spares_check_change on release 2.0's routed top, as released or with a change's
# spare table applied in memory, then spoilt as CASE names
#
# usage: make spares-change-case SPARES_CASE=NAME, which runs it in the layout tool with
# the environment of a layout stage (TECH_SETUP, LEVEL, SDC, RESULTS, CASE)
# CASE is released, planned, used_on_tie or unused_rewired. TABLE and DB default to
# eco/init/spares.tsv and build/fce/6_final.odb.

source [file join [file dirname [info script]] .. .. flow common setup.tcl]

set case $::env(CASE)
set table [expr {[info exists ::env(TABLE)] ? $::env(TABLE) : [file join $flow_root eco init spares.tsv]}]
set db_file [expr {[info exists ::env(DB)] ? $::env(DB) : [file join $flow_root build fce 6_final.odb]}]
if {$case ni {released planned used_on_tie unused_rewired}} {
  error "unknown case $case"
}
read_db $db_file
set block [ord::get_db_block]

proc move_pin {block cell pin name} {
  set iterm [[$block findInst $cell] findITerm $pin]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  if {[$iterm getNet] ne "NULL"} {
    [$iterm getNet] setDoNotTouch 0
    $iterm disconnect
  }
  $iterm connect $net
}

# The change as its table plans it: used cells and their tie nets lose
# dont_touch, and every planned pin goes to its planned net.
if {$case ne "released"} {
  set handle [open $table]
  set moved 0
  while {[gets $handle line] >= 0} {
    set fields [split $line \t]
    if {[string match #* $line] || [lindex $fields 0] eq "group" || [lindex $fields end] eq ""} continue
    lassign $fields group region clock name master x y orient inputs output change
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
}

# Bad inputs: a used spare left on its tie, and an unused spare put on the
# tie that the change emptied
switch $case {
  used_on_tie {
    move_pin $block spare_regs_04_nand2_1 A spare_regs_04_lo_0
  }
  unused_rewired {
    [$block findInst spare_regs_01_xor2] setDoNotTouch 0
    move_pin $block spare_regs_01_xor2 A spare_regs_01_lo_0
  }
}

if {[catch {spares_check_change $table $case} message]} {
  puts "spares_check_change $case: FAIL: $message"
  exit 1
}
puts "spares_check_change $case: PASS"
if {[info exists ::env(DEF)]} {
  write_def $::env(DEF)
}
