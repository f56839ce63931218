# Technology set-up held to the kit's LEF, Liberty and extraction rules, for check_tech
#
# Environment: TECH_DIR (the set-up), KIT_ROOT (the kit's libs.ref), KIT_RULES (extraction rules),
# NEW_LEVEL and TECH_SETTINGS (optional: a level that must carry the settings' default shares).

set tech_dir [file normalize $::env(TECH_DIR)]
set kit_root [file normalize $::env(KIT_ROOT)]
set kit_tech_lef $kit_root/sg13g2_stdcell/lef/sg13g2_tech.lef
set kit_cell_lef $kit_root/sg13g2_stdcell/lef/sg13g2_stdcell.lef
set kit_rules $::env(KIT_RULES)
set tolerance 2e-5

proc fail {message} {
    puts "check_tech: FAIL: $message"
    exit 1
}

# Misses are kept once, however many levels repeat them
set misses {}
proc miss {message} {
    global misses
    if {$message ni $misses} {
        lappend misses $message
        puts "check_tech: MISS $message"
    }
}

proc read_text {path} {
    if {![file readable $path]} {
        fail "cannot read $path"
    }
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

proc number {value what} {
    if {![string is double -strict $value]} {
        fail "$what is not a number: '$value'"
    }
    return $value
}

proc same {value reference} {
    expr {abs($value - $reference) <= $::tolerance * abs($reference) + 1e-15}
}

proc on_grid {value} {
    set steps [expr {$value / $::manufacturing_grid}]
    expr {abs($steps - round($steps)) < 1e-6}
}

# Kit: technology LEF
set layer_order {}
set layer_type {}
set routing {}
set cut_resistance {}
set kit_vias {}
set kit_via_rules {}
set manufacturing_grid ""
set block ""
set name ""
foreach line [split [read_text $kit_tech_lef] "\n"] {
    regsub {#.*} $line "" line
    set words [regexp -all -inline {\S+} [string map {";" " "} $line]]
    set key [string toupper [lindex $words 0]]
    if {$block eq ""} {
        switch -- $key {
            LAYER {
                set block layer
                set name [lindex $words 1]
                lappend layer_order $name
                set fields [dict create spacing {}]
            }
            VIA {
                set block via
                set name [lindex $words 1]
                set via_layers {}
            }
            VIARULE {
                set block viarule
                set name [lindex $words 1]
                lappend kit_via_rules $name
            }
            UNITS - PROPERTYDEFINITIONS {
                set block skip
                set name $key
            }
            MANUFACTURINGGRID {
                set manufacturing_grid [number [lindex $words 1] "the LEF's manufacturing grid"]
            }
        }
        continue
    }
    if {$key eq "END" && [lindex $words 1] eq $name} {
        if {$block eq "layer"} {
            dict set layer_type $name [dict get $fields type]
            if {[dict get $fields type] eq "ROUTING"} {
                foreach field {direction pitch offset width} {
                    if {![dict exists $fields $field]} {
                        fail "routing layer $name of the LEF has no $field"
                    }
                }
                if {[dict get $fields spacing] eq {}} {
                    fail "routing layer $name of the LEF has no spacing"
                }
                dict set fields spacing [tcl::mathfunc::min {*}[dict get $fields spacing]]
                dict set routing $name $fields
            } elseif {[dict get $fields type] eq "CUT" && [dict exists $fields resistance]} {
                dict set cut_resistance $name [dict get $fields resistance]
            }
        } elseif {$block eq "via"} {
            set cut {}
            foreach layer $via_layers {
                if {[dict exists $layer_type $layer] && [dict get $layer_type $layer] eq "CUT"} {
                    lappend cut $layer
                }
            }
            set cut [lsort -unique $cut]
            if {[llength $cut] != 1} {
                fail "via $name of the LEF has no single cut layer"
            }
            dict set kit_vias $name [lindex $cut 0]
        }
        set block ""
        continue
    }
    if {$block eq "via" && $key eq "LAYER"} {
        lappend via_layers [lindex $words 1]
        continue
    }
    if {$block ne "layer"} {
        continue
    }
    switch -- $key {
        TYPE      { dict set fields type [lindex $words 1] }
        DIRECTION { dict set fields direction [lindex $words 1] }
        PITCH     { dict set fields pitch [number [lindex $words 1] "pitch of $name"] }
        OFFSET    { dict set fields offset [number [lindex $words 1] "offset of $name"] }
        WIDTH {
            # Two words give the layer's width, more are a row of its spacing table
            if {[llength $words] == 2} {
                dict set fields width [number [lindex $words 1] "width of $name"]
            } elseif {[lindex $words 1] == 0} {
                dict lappend fields spacing {*}[lrange $words 2 end]
            }
        }
        SPACING {
            if {[llength $words] == 2} {
                dict lappend fields spacing [number [lindex $words 1] "spacing of $name"]
            }
        }
        RESISTANCE {
            if {[llength $words] == 2} {
                dict set fields resistance [number [lindex $words 1] "resistance of $name"]
            }
        }
    }
}
set stack [dict keys $routing]
if {[llength $stack] < 2 || $manufacturing_grid eq ""} {
    fail "no routing stack or manufacturing grid read from $kit_tech_lef"
}

# Kit: cell LEF and Liberty
set kit_cells [regexp -all -inline -line {^MACRO\s+(\S+)} [read_text $kit_cell_lef]]
set kit_cells [lmap {line cell} $kit_cells {set cell}]
if {$kit_cells eq {}} {
    fail "no cell in $kit_cell_lef"
}
set liberty_cells {}
set liberty_limits {}
proc read_liberty {path} {
    global liberty_cells liberty_limits
    if {[dict exists $liberty_cells $path]} {
        return
    }
    set text [read_text $path]
    set cells {}
    foreach {match cell} [regexp -all -inline {(?:^|[^\w])cell\s*\(\s*"?(\w+)"?\s*\)} $text] {
        lappend cells $cell
    }
    if {$cells eq {}} {
        fail "no cell in $path"
    }
    dict set liberty_cells $path $cells
    foreach limit {max_transition max_capacitance max_fanout} {
        if {[regexp "default_${limit}\\s*:\\s*(\[-+0-9.eE\]+)" $text -> value]} {
            dict set liberty_limits $path $limit $value
        }
    }
}

# Kit: extraction rules, tables by name
set tables {}
set lines [split [read_text $kit_rules] "\n"]
for {set index 0} {$index < [llength $lines]} {incr index} {
    set title [string trim [lindex $lines $index]]
    if {![regexp {^Metal \d+ } $title]
        || ![regexp {^DIST count (\d+) width} [lindex $lines [expr {$index + 1}]] -> count]} {
        continue
    }
    set rows {}
    for {set row 0} {$row < $count} {incr row} {
        set values [regexp -all -inline {\S+} [lindex $lines [expr {$index + 2 + $row}]]]
        if {[llength $values] != 4} {
            fail "row $row of table '$title' in $kit_rules has [llength $values] values"
        }
        lappend rows [lmap value $values {number $value "a value of table '$title'"}]
    }
    dict set tables $title $rows
    incr index [expr {$count + 1}]
}
if {[dict size $tables] == 0} {
    fail "no table read from $kit_rules"
}

# Coupling plus fringe on one side, linear in the spacing between rows
proc side {rows spacing} {
    set rows [lsort -real -index 0 $rows]
    lassign [lindex $rows 0] low low_coupling low_fringe
    if {$spacing <= $low} {
        return [expr {$low_coupling + $low_fringe}]
    }
    foreach row [lrange $rows 1 end] {
        lassign $row high high_coupling high_fringe
        if {$spacing <= $high} {
            set share [expr {($spacing - $low) / ($high - $low)}]
            return [expr {(1 - $share) * ($low_coupling + $low_fringe) + $share * ($high_coupling + $high_fringe)}]
        }
        lassign $row low low_coupling low_fringe
    }
    return [expr {$low_coupling + $low_fringe}]
}

# Set-up: every command that the layout tool would run, recorded here
set known_globals {tech_dir margin_place margin_cts margin_grt tech_views tech_lef_files
    tech_layer_direction tech_routing_layers tech_track_grid tech_vias level signal_layers
    clock_layers power_layers tech_dont_use tech_dont_use_synthesis}
set known_procs {tech_libs tech_lefs tech_layer_rc tech_routing_layers tech_tracks}
set recorded {}

proc options {command words allowed flags} {
    set values {}
    while {[llength $words] > 0} {
        set words [lassign $words option]
        if {$option in $flags} {
            dict set values $option 1
        } elseif {$option in $allowed && [llength $words] > 0} {
            set words [lassign $words value]
            dict set values $option $value
        } else {
            unreadable "$command: cannot read '$option'"
        }
    }
    return $values
}

proc record {command args} {
    global recorded
    switch -- $command {
        set_layer_rc {
            set values [options $command $args {-layer -via -resistance -capacitance} {}]
            if {[dict exists $values -layer] == [dict exists $values -via] || ![dict exists $values -resistance]} {
                unreadable "set_layer_rc: needs -layer or -via, and -resistance"
            }
        }
        set_wire_rc {
            set values [options $command $args {-resistance -capacitance -layer} {-signal -clock}]
            if {[dict exists $values -signal] == [dict exists $values -clock]} {
                unreadable "set_wire_rc: needs -signal or -clock"
            }
        }
        set_routing_layers {
            set values [options $command $args {-signal -clock} {}]
        }
        make_tracks {
            set values [options $command [lassign $args layer] {-x_offset -x_pitch -y_offset -y_pitch} {}]
            dict set values layer $layer
        }
        set_dont_use {
            if {[llength $args] != 1} {
                unreadable "set_dont_use: expects one list of cells"
            }
            set values [dict create cells [lindex $args 0]]
        }
        set_max_transition - set_max_capacitance - set_max_fanout {
            if {[llength $args] != 2} {
                unreadable "$command: expects a value and the design"
            }
            set values [dict create value [lindex $args 0] object [lindex $args 1]]
        }
        current_design {
            return design
        }
    }
    lappend recorded [list $command $values]
    return ""
}

proc check_range {what range} {
    if {[llength $range] != 2} {
        miss "$what is not a range of two layers: '$range'"
        return
    }
    foreach layer $range {
        if {![dict exists $::routing $layer]} {
            miss "$what names $layer, which is not a routing layer of the kit"
            return
        }
    }
    if {[lsearch -exact $::stack [lindex $range 0]] > [lsearch -exact $::stack [lindex $range 1]]} {
        miss "$what runs downwards: $range"
    }
}

# A stub that cannot read a command sets parse_error, so the check stops rather than judging half
set parse_error ""
proc unreadable {message} {
    set ::parse_error $message
    error $message
}

proc unparsed {args} {
    unreadable "cannot read command '[join $args]'"
}

proc kit_tech_handle {} {
    return kit_tech
}

proc kit_tech {method args} {
    if {$method ne "findLayer" || [llength $args] != 1} {
        unreadable "cannot read tech method '$method'"
    }
    if {[dict exists $::routing [lindex $args 0]]} {
        return kit_layer_[lindex $args 0]
    }
    return NULL
}

proc kit_layer {layer method} {
    if {$method ne "getDirection"} {
        unreadable "cannot read layer method '$method'"
    }
    dict get $::routing $layer direction
}

proc guarded_source {child path} {
    set path [file normalize $path]
    if {[file dirname $path] ne $::tech_dir} {
        error "sources $path, outside the set-up"
    }
    $child invokehidden source $path
}

proc new_child {} {
    set child [interp create]
    $child hide source
    $child alias source guarded_source $child
    $child alias unknown unparsed
    foreach command {set_layer_rc set_wire_rc set_dont_use set_routing_layers make_tracks
            set_max_transition set_max_capacitance set_max_fanout current_design} {
        $child alias $command record $command
    }
    $child eval {namespace eval ord {}}
    $child alias ord::get_db_tech kit_tech_handle
    $child alias kit_tech kit_tech
    foreach layer $::stack {
        $child alias kit_layer_$layer kit_layer $layer
    }
    return $child
}

set setup $tech_dir/setup.tcl
if {![file readable $setup]} {
    fail "cannot read $setup"
}

# Levels, from a load without LEVEL, which must stop at the level check
unset -nocomplain ::env(LEVEL)
set child [new_child]
if {![catch {$child eval [list source $setup]} message]} {
    fail "setup.tcl loads without LEVEL"
}
if {![string match "*LEVEL must name*" $message] || ![$child eval {info exists ::tech_routing_layers}]} {
    fail "setup.tcl stops before its level check: $message"
}
set levels [dict keys [$child eval {set ::tech_routing_layers}]]
interp delete $child
puts "check_tech: set-up $::env(TECH_DIR), levels $levels"

set cells_checked {}
set tracks_checked {}
set vias_checked {}
set level_rc {}
set level_wire {}
set level_ranges {}
set margins {}
set stopped {}
foreach level $levels {
    set ::env(LEVEL) $level
    set recorded {}
    set child [new_child]
    set globals_before [$child eval {info globals}]
    set procs_before [$child eval {info procs}]
    if {[catch {$child eval [list source $setup]} message]} {
        fail "setup.tcl does not load for $level: $message"
    }
    foreach name [$child eval {info globals}] {
        if {$name ni $globals_before && $name ni $known_globals} {
            fail "setup.tcl sets ::$name, which this check cannot judge"
        }
    }
    foreach name [$child eval {info procs}] {
        if {$name ni $procs_before && $name ni $known_procs} {
            fail "setup.tcl defines $name, which this check cannot judge"
        }
    }
    foreach name $known_globals {
        if {![$child eval [list info exists ::$name]]} {
            fail "setup.tcl sets no ::$name for $level"
        }
    }
    if {[$child eval {set ::level}] ne $level || [$child eval {set ::tech_dir}] ne $tech_dir} {
        fail "setup.tcl sets ::level or ::tech_dir to something else than $level and $tech_dir"
    }
    foreach name [lrange $known_globals 1 end] {
        if {$name ne "level"} {
            set $name [$child eval [list set ::$name]]
        }
    }

    # Procs as the layout stages call them
    set views {}
    set lef_files {}
    foreach call [list tech_lefs tech_layer_rc tech_routing_layers tech_tracks {*}[lmap corner [dict keys $tech_views] {list tech_libs $corner}]] {
        set parse_error ""
        if {[catch {$child eval $call} result]} {
            if {$parse_error ne ""} {
                fail "$call of $level: $parse_error"
            }
            miss "$call stops for $level: $result"
            dict set stopped $level $call 1
            continue
        }
        if {[lindex $call 0] eq "tech_libs"} {
            dict set views [lindex $call 1] $result
        } elseif {$call eq "tech_lefs"} {
            set lef_files $result
        }
    }
    interp delete $child

    # Stage margins
    foreach stage {place cts grt} {
        set margin [number [set margin_$stage] "margin_$stage"]
        if {$margin < 0} {
            miss "margin_$stage is $margin ns, so the stage would stop short of setup"
        }
        dict set margins $stage $margin
    }

    # Kit views, read as the kit ships them
    if {[lindex $lef_files 0] ne $kit_tech_lef} {
        miss "the first LEF is [lindex $lef_files 0], not the kit's technology LEF $kit_tech_lef"
    }
    foreach file $lef_files {
        if {![string match $kit_root/* [file normalize $file]] || ![file readable $file]} {
            miss "LEF $file is not a readable file of the kit"
        }
    }
    if {$kit_cell_lef ni $lef_files} {
        miss "the kit's cell LEF is not read"
    }
    set foreign_views {}
    dict for {corner files} $views {
        foreach file $files {
            if {![string match $kit_root/* [file normalize $file]] || ![file readable $file]} {
                miss "Liberty $file of corner $corner is not a readable file of the kit"
                dict set foreign_views $corner 1
                continue
            }
            read_liberty $file
        }
    }

    # Cells: every one named must be a kit cell in the LEF and in each corner's Liberty
    set barred $tech_dont_use
    lappend barred {*}$tech_dont_use_synthesis
    foreach entry $recorded {
        lassign $entry command values
        if {$command eq "set_dont_use"} {
            lappend barred {*}[dict get $values cells]
        }
    }
    foreach pattern [lsort -unique $barred] {
        set matches [lsearch -all -inline -glob $kit_cells $pattern]
        if {$matches eq {}} {
            miss "barred cell $pattern is not in the kit's cell LEF"
        }
        dict for {corner files} $views {
            if {[dict exists $foreign_views $corner]} {
                continue
            }
            set found 0
            foreach file $files {
                if {[dict exists $liberty_cells $file] && [lsearch -glob [dict get $liberty_cells $file] $pattern] >= 0} {
                    set found 1
                }
            }
            if {!$found} {
                miss "barred cell $pattern is in no Liberty of corner $corner"
            }
        }
        dict set cells_checked $pattern 1
    }

    # Layers: the kit's own, in the LEF's directions
    dict for {layer direction} $tech_layer_direction {
        if {![dict exists $routing $layer]} {
            miss "layer $layer is not a routing layer of the kit"
        } elseif {$direction ne [dict get $routing $layer direction]} {
            miss "layer $layer is set $direction, the LEF has [dict get $routing $layer direction]"
        }
    }
    set ranges [dict get $tech_routing_layers $level]
    foreach kind [dict keys $ranges] {
        if {$kind ni {signal clock power}} {
            fail "the routing layers of $level have a range '$kind' that this check cannot judge"
        }
        check_range "the $kind range of $level" [dict get $ranges $kind]
    }
    foreach {kind range} [list signal $signal_layers clock $clock_layers power $power_layers] {
        check_range "::${kind}_layers of $level" $range
        dict set level_ranges $level $kind $range
    }

    # Tracks: no pitch finer than the LEF's
    set grids {}
    dict for {layer grid} $tech_track_grid {
        if {[llength $grid] != 4} {
            fail "track grid of $layer is not four numbers: '$grid'"
        }
        dict set grids "::tech_track_grid $layer" [list $layer {*}$grid]
    }
    foreach entry $recorded {
        lassign $entry command values
        if {$command eq "make_tracks"} {
            set grid [list [dict get $values layer]]
            foreach option {-x_offset -x_pitch -y_offset -y_pitch} {
                if {![dict exists $values $option]} {
                    fail "make_tracks on [dict get $values layer] has no $option"
                }
                lappend grid [dict get $values $option]
            }
            dict set grids "make_tracks [dict get $values layer]" $grid
        } elseif {$command eq "set_routing_layers"} {
            dict for {option range} $values {
                check_range "set_routing_layers $option of $level" [split $range -]
            }
        }
    }
    dict for {what grid} $grids {
        lassign $grid layer x_offset x_pitch y_offset y_pitch
        foreach value [lrange $grid 1 end] {
            number $value "$what"
        }
        if {![dict exists $routing $layer]} {
            miss "$what: $layer is not a routing layer of the kit"
            continue
        }
        set kit [dict get $routing $layer]
        set along [expr {[dict get $kit direction] eq "HORIZONTAL" ? $y_pitch : $x_pitch}]
        set across [expr {[dict get $kit direction] eq "HORIZONTAL" ? $x_pitch : $y_pitch}]
        set minimum [expr {[dict get $kit width] + [dict get $kit spacing]}]
        if {$along < [dict get $kit pitch] - 1e-9} {
            miss "$what: pitch $along um is finer than the LEF's [dict get $kit pitch] um"
        }
        if {$across < $minimum - 1e-9} {
            miss "$what: pitch $across um across the layer is below its width plus spacing, $minimum um"
        }
        foreach value [lrange $grid 1 end] {
            if {$value < 0 || ![on_grid $value]} {
                miss "$what: $value um is negative or off the ${manufacturing_grid} um grid"
            }
        }
        dict set tracks_checked $layer 1
    }

    # Vias: the LEF's own, on their cuts
    dict for {cut names} $tech_vias {
        if {![dict exists $layer_type $cut] || [dict get $layer_type $cut] ne "CUT"} {
            miss "::tech_vias names $cut, which is not a cut layer of the kit"
            continue
        }
        foreach via $names {
            if {[dict exists $kit_vias $via]} {
                if {[dict get $kit_vias $via] ne $cut} {
                    miss "via $via is on [dict get $kit_vias $via] in the LEF, not on $cut"
                }
            } elseif {$via ni $kit_via_rules} {
                miss "via $via on $cut is neither a via nor a via rule of the kit"
            }
            dict set vias_checked $via 1
        }
    }

    # Layer and via RC as sourced, and limits
    foreach entry $recorded {
        lassign $entry command values
        switch -- $command {
            set_layer_rc {
                set resistance [number [dict get $values -resistance] "$command resistance"]
                if {[dict exists $values -layer]} {
                    set layer [dict get $values -layer]
                    if {![dict exists $routing $layer]} {
                        miss "set_layer_rc of $level names $layer, which is not a routing layer of the kit"
                        continue
                    }
                    if {![dict exists $values -capacitance]} {
                        miss "set_layer_rc of $level gives $layer no capacitance"
                        continue
                    }
                    dict set level_rc $level layer $layer [list $resistance \
                        [number [dict get $values -capacitance] "$command capacitance"]]
                } else {
                    set cut [dict get $values -via]
                    if {![dict exists $cut_resistance $cut]} {
                        miss "set_layer_rc of $level names via layer $cut, which has no resistance in the kit"
                        continue
                    }
                    dict set level_rc $level via $cut $resistance
                }
            }
            set_wire_rc {
                if {[dict exists $values -layer]} {
                    if {![dict exists $routing [dict get $values -layer]]} {
                        miss "set_wire_rc of $level names [dict get $values -layer], not a routing layer of the kit"
                    }
                    continue
                }
                set kind [expr {[dict exists $values -signal] ? "signal" : "clock"}]
                foreach option {-resistance -capacitance} {
                    if {![dict exists $values $option]} {
                        fail "set_wire_rc -$kind of $level has no $option"
                    }
                }
                dict set level_wire $level $kind [list [number [dict get $values -resistance] "wire resistance"] \
                    [number [dict get $values -capacitance] "wire capacitance"]]
            }
            set_max_transition - set_max_capacitance - set_max_fanout {
                set limit [string range $command 4 end]
                set value [number [dict get $values value] $command]
                set tightest {}
                dict for {file limits} $liberty_limits {
                    if {[dict exists $limits $limit] && ($tightest eq {} || [dict get $limits $limit] < [lindex $tightest 0])} {
                        set tightest [list [dict get $limits $limit] [file tail $file]]
                    }
                }
                if {$tightest eq {}} {
                    miss "$command $value of $level: no Liberty of the kit gives a default to compare"
                } elseif {$value > [lindex $tightest 0]} {
                    miss "$command $value of $level is over the kit's [lindex $tightest 0] ([lindex $tightest 1])"
                }
            }
        }
    }
}

# RC record: shares, widths, spacings and tables behind each level's capacitance
set csv $tech_dir/layer_rc.csv
set csv_lines [split [string trimright [read_text $csv] "\n"] "\n"]
if {[lindex $csv_lines 0] ne "level,layer,width_um,spacing_um,r_ohm_per_um,c_ff_per_um,c_between_ff_per_um,c_alone_ff_per_um,occupancy,cover,tables"} {
    fail "layer_rc.csv has an unknown header"
}
set shares {}
foreach line [lrange $csv_lines 1 end] {
    set fields [split $line ,]
    if {[llength $fields] != 11} {
        fail "cannot read layer_rc.csv line '$line'"
    }
    lassign $fields level layer width spacing r c c_between c_alone occupancy cover table_names
    foreach value [list $width $spacing $r $c $c_between $c_alone $occupancy $cover] {
        number $value "a field of layer_rc.csv line '$line'"
    }
    if {$level ni $levels} {
        miss "layer_rc.csv has level $level, which setup.tcl does not route"
        continue
    }
    dict set shares $level $layer [list $width $spacing $c $occupancy $cover $table_names]
}

# Each level: R from the rules, C from the rules' tables with shares in [0, 1], via R from the LEF
set track_grid [dict create]
foreach {layer values} $tech_track_grid {
    dict set track_grid $layer $values
}
foreach level $levels {
    if {[dict exists $stopped $level tech_layer_rc]} {
        puts "check_tech: $level: RC not judged, since tech_layer_rc stopped"
        continue
    }
    lassign [dict get $level_ranges $level signal] low high
    set signal_range [lrange $stack [lsearch -exact $stack $low] [lsearch -exact $stack $high]]
    lassign [dict get $level_ranges $level clock] low high
    set clock_range [lrange $stack [lsearch -exact $stack $low] [lsearch -exact $stack $high]]
    set used {}
    foreach layer $stack {
        if {$layer in $signal_range || $layer in $clock_range} {
            lappend used $layer
        }
    }
    set alone {}
    set between {}
    set resistances {}
    set checked {}
    foreach layer $stack {
        if {![dict exists $level_rc $level layer $layer]} {
            if {$layer in $used} {
                miss "$level routes on $layer, but its set-up gives that layer no RC"
            }
            continue
        }
        lappend checked $layer
        lassign [dict get $level_rc $level layer $layer] resistance capacitance
        set index [expr {[lsearch -exact $stack $layer] + 1}]
        set kit [dict get $routing $layer]

        set rule "Metal $index RESOVER 0"
        if {![dict exists $tables $rule]} {
            fail "the rules have no table '$rule'"
        }
        set rule_resistance [lindex [dict get $tables $rule] 0 3]
        if {![same $resistance $rule_resistance]} {
            miss "R of $layer for $level is $resistance kohm/um, the rules give $rule_resistance"
        }
        if {$layer in $used} {
            lappend resistances $resistance
        }

        if {![dict exists $shares $level $layer]} {
            miss "layer_rc.csv has no row for $level $layer, so its capacitance cannot be traced"
            continue
        }
        lassign [dict get $shares $level $layer] width spacing recorded_c occupancy cover table_names
        if {abs($width - [dict get $kit width]) > 1e-9} {
            miss "$level $layer is figured at width $width um, the LEF has [dict get $kit width] um"
        }
        if {$spacing < [dict get $kit spacing] - 1e-9} {
            miss "$level $layer is figured at spacing $spacing um, below the LEF's [dict get $kit spacing] um"
        }
        if {[dict exists $track_grid $layer]} {
            lassign [dict get $track_grid $layer] x_offset x_pitch y_offset y_pitch
            set along [expr {[dict get $kit direction] eq "HORIZONTAL" ? $y_pitch : $x_pitch}]
            if {abs($spacing - ($along - $width)) > 0.005} {
                miss "$level $layer is figured at spacing $spacing um, its tracks leave [expr {$along - $width}] um"
            }
        }
        foreach share [list $occupancy $cover] {
            if {$share < 0 || $share > 1} {
                miss "$level $layer has a share of $share, outside 0 to 1"
            }
        }
        set names [split $table_names /]
        if {[llength $names] != 2} {
            fail "layer_rc.csv names no open and covered table for $level $layer: '$table_names'"
        }
        set rows {}
        foreach table_name $names {
            set table_name [string trim $table_name]
            if {![string match "Metal $index *" $table_name] || ![dict exists $tables $table_name]} {
                miss "$level $layer is figured from '$table_name', not a table of that layer in the rules"
                continue
            }
            lappend rows [dict get $tables $table_name]
        }
        if {[llength $rows] != 2} {
            continue
        }
        lassign $rows open_rows covered_rows
        set near [expr {(1 - $cover) * [side $open_rows $spacing] + $cover * [side $covered_rows $spacing]}]
        set far [expr {(1 - $cover) * [side $open_rows 1e9] + $cover * [side $covered_rows 1e9]}]
        set expected [expr {2.0 * ($occupancy * $near + (1 - $occupancy) * $far)}]
        if {![same $capacitance $expected]} {
            miss [format "C of %s for %s is %.5e pF/um, its tables and shares give %.5e" $layer $level $capacitance $expected]
        }
        if {abs($recorded_c - 1000.0 * $capacitance) > 6e-5} {
            miss "layer_rc.csv gives $level $layer $recorded_c fF/um, the set-up [expr {1000.0 * $capacitance}]"
        }
        if {$layer in $used} {
            lappend alone [expr {2.0 * $far}]
            lappend between [expr {2.0 * $near}]
        }
    }

    # Cuts between the level's lowest and highest routing layer
    set bottom [lsearch -exact $layer_order [lindex $used 0]]
    set top [lsearch -exact $layer_order [lindex $used end]]
    foreach cut [lrange $layer_order $bottom $top] {
        if {[dict get $layer_type $cut] eq "CUT" && ![dict exists $level_rc $level via $cut]} {
            miss "$level routes through $cut, but its set-up gives that cut no resistance"
        }
    }
    set cuts_given {}
    if {[dict exists $level_rc $level via]} {
        set cuts_given [dict keys [dict get $level_rc $level via]]
    }
    foreach cut $cuts_given {
        set kit_ohms [dict get $cut_resistance $cut]
        set ohms [expr {1000.0 * [dict get $level_rc $level via $cut]}]
        if {![same $ohms $kit_ohms]} {
            miss "via $cut of $level has $ohms ohm, the LEF gives $kit_ohms"
        }
    }

    # Wire estimate within what the level's layers can give
    foreach kind {signal clock} {
        if {![dict exists $level_wire $level $kind]} {
            miss "$level sets no $kind wire estimate"
            continue
        }
        lassign [dict get $level_wire $level $kind] resistance capacitance
        if {$alone eq {}} {
            continue
        }
        set lowest [tcl::mathfunc::min {*}$alone]
        set highest [tcl::mathfunc::max {*}$between]
        if {$capacitance < $lowest - 1e-12 || $capacitance > $highest + 1e-12} {
            miss [format "%s wire C of %s is %.4f fF/um, outside the layers' %.4f to %.4f" $kind $level \
                [expr {1000 * $capacitance}] [expr {1000 * $lowest}] [expr {1000 * $highest}]]
        }
        if {$resistance < [tcl::mathfunc::min {*}$resistances] - 1e-12} {
            miss "$kind wire R of $level is below every layer's"
        }
    }
    set figures {}
    foreach layer $checked {
        if {[dict exists $shares $level $layer]} {
            lassign [dict get $shares $level $layer] width spacing c occupancy cover
            lappend figures "$layer $occupancy/$cover"
        }
    }
    puts "check_tech: $level: R and C of [llength $checked] layers from the rules, occupancy/cover [join $figures {, }]"
}

# A level that has no fit of its own must carry the settings' defaults
if {[info exists ::env(NEW_LEVEL)] && $::env(NEW_LEVEL) ne ""} {
    set new $::env(NEW_LEVEL)
    set settings [interp create]
    if {[catch {$settings eval [list source $::env(TECH_SETTINGS)]} message]} {
        fail "cannot read $::env(TECH_SETTINGS): $message"
    }
    foreach name {track_occupancy default_occupancy default_cover default_routing_layers} {
        if {![$settings eval [list info exists $name]]} {
            fail "$::env(TECH_SETTINGS) sets no $name"
        }
        set settings_$name [$settings eval [list set $name]]
    }
    interp delete $settings
    if {[dict exists $settings_track_occupancy $new]} {
        fail "$new has fitted shares in the settings, so it is no new level"
    }
    set misses_before [llength $misses]
    if {$new ni $levels} {
        miss "the set-up has no level $new"
    } else {
        if {![file exists $tech_dir/rc.$new.tcl]} {
            miss "rc.$new.tcl is missing"
        }
        if {[dict get $level_ranges $new] ne [dict create {*}$settings_default_routing_layers]} {
            miss "$new routes on [dict get $level_ranges $new], not on the default ranges"
        }
        foreach layer $stack {
            if {![dict exists $shares $new $layer]} {
                miss "layer_rc.csv has no row for $new $layer"
                continue
            }
            lassign [dict get $shares $new $layer] width spacing c occupancy cover
            set want_occupancy [dict get $settings_default_occupancy $layer]
            set want_cover [dict get $settings_default_cover $layer]
            if {abs($occupancy - $want_occupancy) > 0.005 || abs($cover - $want_cover) > 0.005} {
                miss "$new $layer has shares $occupancy/$cover, the defaults are $want_occupancy/$want_cover"
            }
        }
        if {[llength $misses] == $misses_before} {
            puts "check_tech: $new carries the default shares and routing layers"
        }
    }
}

puts "check_tech: cells: [dict size $cells_checked] barred, each checked in the kit's LEF and Liberty of [join [dict keys $views] {, }]"
puts "check_tech: layers: [dict size $tech_layer_direction] of the kit's [llength $stack], tracks on [dict size $tracks_checked], [dict size $vias_checked] vias and via rules"
puts "check_tech: margins: [join [lmap {stage margin} $margins {format "%s %s ns" $stage $margin}] {, }]"
if {$misses ne {}} {
    puts "check_tech: FAIL, [llength $misses] misses"
    exit 1
}
puts "check_tech: PASS, the set-up only removes cells and layers and keeps the kit's rules"
