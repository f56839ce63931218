#!/usr/bin/env tclsh
# Writes the technology set-up into the folder given first, for the levels named after it

set here [file dirname [file normalize [info script]]]
source $here/settings.tcl

if {[llength $argv] < 1} {
    puts stderr "usage: make_tech.tcl OUTPUT_FOLDER ?LEVEL ...?"
    exit 2
}
set out [lindex $argv 0]

proc fail {message} {
    puts stderr "make_tech: $message"
    exit 1
}

# Levels, those of the routing layers unless named
# A level without fitted shares gets the default ones, and one without routing layers the
# default ranges.
set levels [lrange $argv 1 end]
if {$levels eq {}} {
    set levels [dict keys $routing_layers]
}
set default_levels {}
foreach level $levels {
    if {![regexp {^[A-Za-z]\w*$} $level] || [llength [lsearch -all -exact $levels $level]] > 1} {
        fail "bad or repeated level name '$level'"
    }
    if {[dict exists $track_occupancy $level] != [dict exists $track_cover $level]} {
        fail "$level has only one of its two layer shares in the settings"
    }
    if {![dict exists $track_occupancy $level]} {
        dict set track_occupancy $level $default_occupancy
        dict set track_cover $level $default_cover
        lappend default_levels $level
    }
    if {![dict exists $routing_layers $level]} {
        dict set routing_layers $level $default_routing_layers
    }
}
file mkdir $out

proc read_text {path} {
    if {![file readable $path]} {
        fail "cannot read $path"
    }
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

# Technology LEF: layers and vias
set routing {}
set cut_resistance {}
set vias {}
set layer ""
set via ""
foreach line [split [read_text $kit_tech_lef] "\n"] {
    set words [regexp -all -inline {\S+} [string map {";" " "} $line]]
    set key [string toupper [lindex $words 0]]
    if {$layer eq "" && $via eq ""} {
        if {$key eq "LAYER" && [llength $words] == 2} {
            set layer [lindex $words 1]
            set fields [dict create name $layer]
        } elseif {$key eq "VIA" && [lindex $words end] eq "DEFAULT"} {
            set via [lindex $words 1]
            set via_layers {}
        }
        continue
    }
    if {$via ne ""} {
        if {$key eq "LAYER"} {
            lappend via_layers [lindex $words 1]
        } elseif {$key eq "END" && [lindex $words 1] eq $via} {
            dict lappend vias [lindex $via_layers 1] $via
            set via ""
        }
        continue
    }
    if {$key eq "END" && [lindex $words 1] eq $layer} {
        if {[dict exists $fields type] && [dict get $fields type] eq "ROUTING"} {
            dict set routing $layer $fields
        } elseif {[dict exists $fields type] && [dict get $fields type] eq "CUT" && [dict exists $fields resistance]} {
            dict set cut_resistance $layer [dict get $fields resistance]
        }
        set layer ""
        continue
    }
    switch -- $key {
        TYPE       { dict set fields type [lindex $words 1] }
        DIRECTION  { dict set fields direction [lindex $words 1] }
        PITCH      { dict set fields pitch [lindex $words 1] }
        OFFSET     { dict set fields offset [lindex $words 1] }
        WIDTH      {
            if {[llength $words] == 2} {
                dict set fields width [lindex $words 1]
            } elseif {[lindex $words 1] == 0.0 && ![dict exists $fields spacing]} {
                dict set fields spacing [lindex $words 2]
            }
        }
        SPACING    { if {[llength $words] == 2} { dict set fields spacing [lindex $words 1] } }
        RESISTANCE { if {[llength $words] == 2} { dict set fields resistance [lindex $words 1] } }
    }
}
set stack [dict keys $routing]
if {$stack ne {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2}} {
    fail "unexpected routing stack in $kit_tech_lef: $stack"
}

# Liberty: cell names, to expand the barred patterns
set cells [lsort -unique [regexp -all -inline {cell\s*\(\s*"?(sg13g2_\w+)} [read_text $kit_lib_slow]]]
set cells [lsearch -all -inline -not -regexp $cells {^cell}]
proc expand {patterns cells} {
    set names {}
    foreach {pattern reason} $patterns {
        set found [lsearch -all -inline -glob $cells $pattern]
        if {$found eq {}} {
            fail "no cell of the library matches $pattern"
        }
        lappend names {*}$found
    }
    return [lsort -unique $names]
}
set dont_use_cells [expand $dont_use $cells]
set dont_use_synthesis_cells [expand $dont_use_synthesis $cells]

# Extraction rules: tables by name
# A row holds spacing, coupling, fringe and resistance; lengths count in nm, so a figure per nm in
# fF or ohm is the same number per um in pF or kohm, the units of the Liberty files.
set tables {}
set lines [split [read_text $kit_rcx_rules] "\n"]
for {set index 0} {$index < [llength $lines]} {incr index} {
    set line [string trim [lindex $lines $index]]
    set next [lindex $lines [expr {$index + 1}]]
    if {![regexp {^Metal \d} $line] || ![regexp {^DIST count \d+ width (\S+)} $next -> width]} {
        continue
    }
    set rows {}
    incr index 2
    while {![string match "END DIST*" [lindex $lines $index]]} {
        lappend rows [regexp -all -inline {\S+} [lindex $lines $index]]
        incr index
    }
    dict set tables $line [dict create width $width rows $rows]
}

# Per-layer resistance and capacitance
# OpenRCX takes each side of a wire apart: it interpolates coupling plus fringe linearly in the
# spacing to the neighbour on that side, in the table of the layers found above and below, and adds
# the two sides. So a wire between two used tracks gets twice the row at the track spacing, and a
# lone wire twice the fringe of the widest row. We mix the two by the share of neighbouring tracks
# in use (occupancy), and the table with nothing around (OVER 0) with the one with both adjacent
# layers present by the share of the adjacent layers covered (cover). R is the rules' own wire
# resistance at minimum width (RESOVER 0).
proc side_capacitance {rows spacing} {
    set previous [lindex $rows 0]
    if {$spacing <= [lindex $previous 0]} {
        return [expr {[lindex $previous 1] + [lindex $previous 2]}]
    }
    foreach row [lrange $rows 1 end] {
        lassign $previous low low_coupling low_fringe
        lassign $row high high_coupling high_fringe
        if {$spacing <= $high} {
            set share [expr {($spacing - $low) / ($high - $low)}]
            set coupling [expr {$low_coupling + $share * ($high_coupling - $low_coupling)}]
            set fringe [expr {$low_fringe + $share * ($high_fringe - $low_fringe)}]
            return [expr {$coupling + $fringe}]
        }
        set previous $row
    }
    return [expr {[lindex $previous 1] + [lindex $previous 2]}]
}
proc table_rows {tables names} {
    foreach name $names {
        if {[dict exists $tables $name] && [llength [dict get $tables $name rows]] > 1} {
            return [list $name [dict get $tables $name rows]]
        }
    }
    fail "none of the tables '[join $names {', '}]' in the extraction rules"
}
set layer_rc {}
foreach level $levels {
    set index 0
    foreach layer $stack {
        incr index
        lassign [table_rows $tables [list "Metal $index RESOVER 0"]] -> rows
        set resistance [lindex $rows 0 3]

        set width [dict get $routing $layer width]
        if {[dict exists $track_pitch $layer]} {
            lassign [dict get $track_pitch $layer] x_pitch y_pitch
            set pitch [expr {[dict get $routing $layer direction] eq "HORIZONTAL" ? $y_pitch : $x_pitch}]
        } else {
            set pitch [dict get $routing $layer pitch]
        }
        set spacing [expr {$pitch - $width}]

        set below [expr {$index - 1}]
        set above [expr {$index + 1}]
        lassign [table_rows $tables [list "Metal $index OVER 0" "Metal $index UNDER $above"]] open_table open_rows
        set covered [list "Metal $index OVER $below UNDER $above" "Metal $index OVER $below"]
        if {$index == 1} {
            set covered [list "Metal 1 UNDER 2"]
        }
        lassign [table_rows $tables $covered] covered_table covered_rows
        set cover [dict get $track_cover $level $layer]
        set near [expr {(1 - $cover) * [side_capacitance $open_rows $spacing] + $cover * [side_capacitance $covered_rows $spacing]}]
        set far [expr {(1 - $cover) * [side_capacitance $open_rows 1e9] + $cover * [side_capacitance $covered_rows 1e9]}]
        set occupancy [dict get $track_occupancy $level $layer]
        set capacitance [expr {2.0 * ($occupancy * $near + (1 - $occupancy) * $far)}]
        dict set layer_rc $level $layer [dict create resistance $resistance capacitance $capacitance \
            near [expr {2.0 * $near}] far [expr {2.0 * $far}] spacing $spacing width $width \
            occupancy $occupancy cover $cover source "$open_table / $covered_table"]
    }
}

# rc.LEVEL.tcl, read by synthesis and every layout stage of that level
foreach level [dict keys $layer_rc] {
    set level_rc [dict get $layer_rc $level]
    set channel [open $out/rc.$level.tcl w]
    puts $channel "# Layer RC of $level from [file tail $kit_rcx_rules] and via RC from [file tail $kit_tech_lef] (kohm/um, pF/um, kohm)"
    if {$level in $default_levels} {
        puts $channel "# Default layer shares of a new level, not yet fitted to a routed layout"
    }
    foreach layer $stack {
        puts $channel [format "set_layer_rc -layer %-9s -resistance %.5e -capacitance %.5e" $layer \
            [dict get $level_rc $layer resistance] [dict get $level_rc $layer capacitance]]
    }
    foreach {cut ohms} $cut_resistance {
        if {[string match Via* $cut] || [string match TopVia* $cut]} {
            puts $channel [format "set_layer_rc -via %-9s -resistance %.5e" $cut [expr {$ohms / 1000.0}]]
        }
    }
    foreach kind {signal clock} {
        puts $channel [format "set_wire_rc -%s -resistance %.5e -capacitance %.5e" $kind \
            [expr {[dict get $wire_estimate $kind resistance] / 1000.0}] \
            [expr {[dict get $wire_estimate $kind capacitance] / 1000.0}]]
    }
    close $channel
}

# layer_rc.csv, the table for the correlation record
set channel [open $out/layer_rc.csv w]
puts $channel "level,layer,width_um,spacing_um,r_ohm_per_um,c_ff_per_um,c_between_ff_per_um,c_alone_ff_per_um,occupancy,cover,tables"
foreach level [dict keys $layer_rc] {
    foreach layer $stack {
        set values [dict get $layer_rc $level $layer]
        puts $channel [format "%s,%s,%s,%.2f,%.4f,%.4f,%.4f,%.4f,%.2f,%.2f,%s" $level $layer [dict get $values width] \
            [dict get $values spacing] [expr {1000.0 * [dict get $values resistance]}] \
            [expr {1000.0 * [dict get $values capacitance]}] [expr {1000.0 * [dict get $values near]}] \
            [expr {1000.0 * [dict get $values far]}] [dict get $values occupancy] [dict get $values cover] \
            [dict get $values source]]
    }
}
close $channel

# cells.tcl, read by synthesis and every layout stage
set channel [open $out/cells.tcl w]
puts $channel "# Cells barred, from [file tail $kit_lib_slow]"
puts $channel "set ::tech_dont_use {$dont_use_cells}"
puts $channel "set ::tech_dont_use_synthesis {$dont_use_synthesis_cells}"
close $channel

# Layer directions, tracks and vias for setup.tcl
set directions {}
foreach layer $stack {
    dict set directions $layer [dict get $routing $layer direction]
}
set tracks {}
foreach layer $stack {
    if {[dict exists $track_pitch $layer]} {
        lassign [dict get $track_pitch $layer] x_pitch y_pitch
        set x_offset 0.0
        set y_offset 0.0
    } else {
        set x_pitch [dict get $routing $layer pitch]
        set y_pitch $x_pitch
        set x_offset [dict get $routing $layer offset]
        set y_offset $x_offset
    }
    set minimum [expr {[dict get $routing $layer width] + [dict get $routing $layer spacing]}]
    if {$x_pitch < $minimum - 1e-9 || $y_pitch < $minimum - 1e-9} {
        fail "track pitch on $layer is below the LEF's width plus spacing"
    }
    if {[dict get $routing $layer direction] eq "HORIZONTAL" && abs($y_pitch - [dict get $routing $layer pitch]) > 1e-9} {
        fail "track pitch on $layer differs from the LEF's pitch"
    }
    if {[dict get $routing $layer direction] eq "VERTICAL" && abs($x_pitch - [dict get $routing $layer pitch]) > 1e-9} {
        fail "track pitch on $layer differs from the LEF's pitch"
    }
    dict set tracks $layer [list $x_offset $x_pitch $y_offset $y_pitch]
}
set via_names {}
foreach cut {Via1 Via2 Via3 Via4 TopVia1 TopVia2} {
    if {![dict exists $vias $cut]} {
        fail "the LEF has no default via on $cut"
    }
    dict set via_names $cut [dict get $vias $cut]
}

# Liberty by corner, and LEF
set views {}
foreach {corner names} $kit_corners {
    lassign $names cell_lib sram_lib
    set files [list $kit_root/sg13g2_stdcell/lib/$cell_lib.lib $kit_root/sg13g2_sram/lib/$sram_lib.lib]
    foreach file $files {
        if {![file readable $file]} {
            fail "cannot read $file"
        }
    }
    dict set views $corner $files
}
set lefs [list $kit_tech_lef $kit_cell_lef $kit_root/sg13g2_sram/lef/$kit_sram.lef]
foreach file $lefs {
    if {![file readable $file]} {
        fail "cannot read $file"
    }
}

# setup.tcl, sourced at the start of every layout stage
set routing_text "\n"
foreach level $levels {
    append routing_text [format "    %-11s {%s}\n" $level [dict get $routing_layers $level]]
}
set level_names [lsort $levels]
if {[llength $level_names] > 1} {
    set level_names "[join [lrange $level_names 0 end-1] {, }] or [lindex $level_names end]"
}
set setup [string map [list \
    @MARGINS@ [join [lmap {stage margin} $margins {format "set ::margin_%s %s" $stage $margin}] "\n"] \
    @VIEWS@ [list $views] \
    @LEFS@ [list $lefs] \
    @DIRECTIONS@ [list $directions] \
    @ROUTING@ [list $routing_text] \
    @LEVELS@ $level_names \
    @TRACKS@ [list $tracks] \
    @VIAS@ [list $via_names] \
] {# Technology set-up, written by flow/tech/make_tech.tcl from the kit's LEF, Liberty and extraction rules

set ::tech_dir [file dirname [file normalize [info script]]]

# Stage margins, ns
@MARGINS@

# Kit views
set ::tech_views @VIEWS@
set ::tech_lef_files @LEFS@

# Layers
set ::tech_layer_direction @DIRECTIONS@
set ::tech_routing_layers @ROUTING@
set ::tech_track_grid @TRACKS@
set ::tech_vias @VIAS@

# Level from the stage's environment
if {[info exists ::env(LEVEL)]} {
    set ::level $::env(LEVEL)
}
if {![info exists ::level] || ![dict exists $::tech_routing_layers $::level]} {
    error "setup.tcl: LEVEL must name @LEVELS@"
}
set ::signal_layers [dict get $::tech_routing_layers $::level signal]
set ::clock_layers [dict get $::tech_routing_layers $::level clock]
set ::power_layers [dict get $::tech_routing_layers $::level power]

# Cells
source [file join $::tech_dir cells.tcl]

proc tech_libs {{corner slow}} {
    dict get $::tech_views $corner
}

proc tech_lefs {} {
    return $::tech_lef_files
}

# Layer RC and barred cells, once the design and its Liberty are read
proc tech_layer_rc {} {
    foreach {name direction} $::tech_layer_direction {
        set layer [[ord::get_db_tech] findLayer $name]
        if {$layer eq "NULL" || [$layer getDirection] ne $direction} {
            error "setup.tcl: $name is not $direction in the database"
        }
    }
    source [file join $::tech_dir rc.$::level.tcl]
    set_dont_use $::tech_dont_use
}

proc tech_routing_layers {} {
    set_routing_layers -signal [join $::signal_layers -] -clock [join $::clock_layers -]
}

# Tracks on a new floorplan, up to the level's top power layer
proc tech_tracks {} {
    set order [dict keys $::tech_layer_direction]
    set top [lsearch -exact $order [lindex $::power_layers end]]
    foreach {name grid} $::tech_track_grid {
        if {[lsearch -exact $order $name] > $top} {
            continue
        }
        lassign $grid x_offset x_pitch y_offset y_pitch
        make_tracks $name -x_offset $x_offset -x_pitch $x_pitch -y_offset $y_offset -y_pitch $y_pitch
    }
}
}]
set channel [open $out/setup.tcl w]
puts -nonewline $channel $setup
close $channel

puts "make_tech: wrote setup.tcl, [join [lmap level $levels {format rc.%s.tcl $level}] {, }], cells.tcl and layer_rc.csv in $out"
