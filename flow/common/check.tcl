# Stage checks for CI

source [file join [file dirname [info script]] setup.tcl]

set stage $::env(CHECK_STAGE)
open_stage [file join $results $stage.odb]
set failures {}

# Unconstrained endpoints, unclocked registers, loops. Inputs without a delay
# are listed but pass, because the asynchronous resets are bounded by
# set_max_delay instead.
check_setup -verbose > [file join $reports check_setup_$stage.rpt]
sta::redirect_string_begin
check_setup -verbose -no_output_delay -multiple_clock -no_clock -unconstrained_endpoints -loops -generated_clocks
set findings [sta::redirect_string_end]
puts -nonewline $findings
if {[regexp -line {^Warning: There (is|are) } $findings]} {
  lappend failures "check_setup is not clean"
}

# Macros placed, fixed, on the manufacturing grid, inside the core, apart
set block [ord::get_db_block]
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "$name is not fixed"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    lappend failures "$name is off the manufacturing grid"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "$name leaves the core"
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set that [$other getBBox]
    if {[$box xMin] < [$that xMax] && [$that xMin] < [$box xMax] &&
        [$box yMin] < [$that yMax] && [$that yMin] < [$box yMax]} {
      lappend failures "$name overlaps [$other getName]"
    }
  }
}

# Supplies: every shape joined, every supply pin on its net. Cells stand on
# the rails only once they are legal, so earlier stages check the grid alone.
set grid_options {}
if {$stage ne "3_place"} {
  set grid_options -floorplanning
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net {*}$grid_options} message]} {
    lappend failures "$net grid: $message"
  }
}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend failures "[$inst getName]/[[$iterm getMTerm] getName] has no supply"
    }
  }
}

foreach failure [lsort -unique $failures] {
  puts "CHECK FAILED: $failure"
}
if {[llength $failures] > 0} {
  exit 1
}
stage_log "checks clean on $stage"
