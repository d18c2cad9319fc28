# ============================================================================
# fold_links.tcl
# Links of two slices joined by a buffered chip route
# ============================================================================

set check fold_links
source [file join [file dirname [info script]] lib.tcl]
source [file join [file dirname [info script]] link_lib.tcl]

set kit_root $::env(PDK_ROOT)/ihp-sg13g2

set sessions {fold window}

setting corner            slow
link_settings
setting net_derate        0.05
setting kit_lib_dir       $kit_root/libs.ref/sg13g2_stdcell/lib
setting kit_lef           $kit_root/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef
setting kit_rules         $kit_root/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
setting route_um          1323.76
setting stub_um           40
setting run_layer         Metal4
setting stub_layer        Metal3
setting buffer            sg13g2_buf_8
setting spacing_um        450
setting section_um        25
setting coupling_early    0
setting coupling_late     2
setting extra_ns          0
refuse_unknown_settings

set slices 2

if {$session ni $sessions} {
    puts "$check: FAIL  settings  session is fold or window"
    exit 2
}
if {![info exists cell_lib($corner)]} {
    puts "$check: FAIL  settings  corner $corner is not one of [lsort [array names cell_lib]]"
    exit 2
}
foreach value [list $skew_ns $period_ns $setup_uncertainty $hold_uncertainty $cell_derate $net_derate \
        $route_um $stub_um $spacing_um $section_um $coupling_early $coupling_late $extra_ns $edge_tolerance_ns] {
    if {![string is double -strict $value]} {
        puts "$check: FAIL  settings  $value is not a number"
        exit 2
    }
}
if {$route_um <= 0 || $stub_um < 0 || $spacing_um <= 0 || $section_um <= 0} {
    puts "$check: FAIL  settings  route_um, spacing_um and section_um must be above 0, stub_um 0 or more"
    exit 2
}

# ----------------------------------------------------------------------------
# Link table
# ----------------------------------------------------------------------------
# One line a link, worst over both skew signs:
# group direction driver load setup hold delay_max delay_min least most
# least_skew most_skew
proc read_fold_table {path} {
    read_link_rows $path 12 4
}

proc group_rows {rows group} {
    lsearch -all -inline -index 0 $rows $group
}

proc column_extreme {rows column how} {
    tcl::mathfunc::$how {*}[lmap row $rows { lindex $row $column }]
}

# Window of a group as {least most least_row most_row}
proc group_window {rows group} {
    set least -Inf
    set most  Inf
    foreach row [group_rows $rows $group] {
        if {[lindex $row 8] > $least} {
            set least [lindex $row 8]
            set least_row $row
        }
        if {[lindex $row 9] < $most} {
            set most [lindex $row 9]
            set most_row $row
        }
    }
    list $least $most $least_row $most_row
}

proc least_text {least} {
    if {$least < 0} {
        return [format "%+.3f ns (no least route delay needed)" $least]
    }
    format "%+.3f ns" $least
}

# ----------------------------------------------------------------------------
# Windows over every corner
# ----------------------------------------------------------------------------
if {$session eq "window"} {
    set missed 0
    set count 0
    set table [list [format "%-6s %-12s %9s %9s %9s %9s %9s %9s" corner group least most \
        "delay min" "delay max" setup hold]]
    foreach each [split $corners ,] {
        set rows [read_fold_table $report_dir/fold_links_$each.links]
        foreach group $group_names {
            set members [group_rows $rows $group]
            if {[llength $members] == 0} {
                puts "$check: FAIL  input  no $group link in fold_links_$each.links"
                exit 2
            }
            lassign [group_window $rows $group] least most
            set values [list $least $most [column_extreme $members 7 min] [column_extreme $members 6 max] \
                [column_extreme $members 4 min] [column_extreme $members 5 min]]
            lappend table [format "%-6s %-12s %+9.3f %+9.3f %9.3f %9.3f %9.3f %9.3f" $each $group {*}$values]
            note [format "info  %-5s %-11s route delay %.3f to %.3f ns, window %s to %+.3f ns" \
                $each $group [lindex $values 2] [lindex $values 3] [least_text $least] $most]
        }
        foreach row $rows {
            incr count
            lassign $row group direction driver load setup hold delay_max delay_min least most
            if {$delay_max > $most || $delay_min < $least || $setup < 0 || $hold < 0} {
                incr missed
                note "      outside its window at $each: $driver -> $load"
            }
        }
    }
    verdict within_window [expr {$missed == 0}] \
        "$missed of $count links outside their window of route delay over [join [split $corners ,] {, }]"
    quiet_note ""
    quiet_note "window of route delay of each group (ns), worst over skew -$skew_ns and +$skew_ns ns"
    foreach line $table {
        quiet_note $line
    }
    finish fold_links
}

# ----------------------------------------------------------------------------
# Route model
# ----------------------------------------------------------------------------
# Lines after the line that reads first, up to the line that reads last
proc text_block {text first last} {
    set lines [split $text \n]
    set start [lsearch -exact [lmap line $lines { string trim $line }] $first]
    if {$start < 0} {
        return ""
    }
    set block {}
    foreach line [lrange $lines $start+1 end] {
        if {[string trim $line] eq $last} {
            return [join $block \n]
        }
        lappend block [string trim $line]
    }
    return ""
}

# Figures of a routing layer at its minimum width from the technology LEF,
# and of a cut layer its resistance a cut
proc lef_layer {text layer} {
    set body [text_block $text "LAYER $layer" "END $layer"]
    if {$body eq ""} {
        puts "$::check: FAIL  input  no layer $layer in $::kit_lef"
        exit 2
    }
    set figures {}
    foreach {name pattern} {
        width        {\n\s*WIDTH\s+([0-9.eE+-]+)\s*;}
        rpersq       {\n\s*RESISTANCE\s+RPERSQ\s+([0-9.eE+-]+)\s*;}
        cpersqdist   {\n\s*CAPACITANCE\s+CPERSQDIST\s+([0-9.eE+-]+)\s*;}
        edge         {\n\s*EDGECAPACITANCE\s+([0-9.eE+-]+)\s*;}
        cut          {\n\s*RESISTANCE\s+([0-9.eE+-]+)\s*;}
    } {
        if {[regexp $pattern \n$body -> value]} {
            dict set figures $name $value
        }
    }
    return $figures
}

# Coupling to one neighbour at the least spacing of the extraction rules,
# for a wire with no layer above or below
proc rules_coupling {text layer width} {
    regexp {(\d+)$} $layer -> number
    set body [text_block $text "Metal $number OVER 0" "END DIST"]
    if {![regexp {^DIST count \d+ width ([0-9.]+)\n(.*)$} $body -> rule_width rows]} {
        puts "$::check: FAIL  input  no table Metal $number OVER 0 in $::kit_rules"
        exit 2
    }
    if {abs($rule_width - $width) > 1e-6} {
        puts "$::check: FAIL  input  Metal $number OVER 0 is for width $rule_width, the LEF gives $width"
        exit 2
    }
    set least ""
    foreach line [split $rows \n] {
        if {[llength $line] != 4 || ![string is double -strict [lindex $line 0]]
            || ![string is double -strict [lindex $line 1]]} {
            puts "$::check: FAIL  input  unreadable line in Metal $number OVER 0: $line"
            exit 2
        }
        if {$least eq "" || [lindex $line 0] < [lindex $least 0]} {
            set least $line
        }
    }
    list [lindex $least 0] [lindex $least 1]
}

proc read_text {path} {
    set in [open [need_file $path]]
    set text [read $in]
    close $in
    return $text
}

set lef_text   [read_text $kit_lef]
set rules_text [read_text $kit_rules]

# Resistance in ohm/um and capacitance in pF/um of each route layer. The
# coupling counts twice (two neighbours) times the factor of the analysis,
# which is 0 for neighbours that switch with the wire and 2 for neighbours
# that switch against it.
foreach layer [lsort -unique [list $run_layer $stub_layer]] {
    set figures [lef_layer $lef_text $layer]
    foreach name {width rpersq cpersqdist edge} {
        if {![dict exists $figures $name]} {
            puts "$check: FAIL  input  layer $layer of $kit_lef has no $name figure"
            exit 2
        }
    }
    dict with figures {
        set ground [expr {$cpersqdist * $width + 2 * $edge}]
        lassign [rules_coupling $rules_text $layer $width] spacing coupling
        dict set wire $layer [dict create \
            width $width spacing $spacing ground $ground coupling $coupling \
            r [expr {$rpersq / $width}] \
            early [expr {$rc_scale($corner) * ($ground + 2 * $coupling_early * $coupling)}] \
            late  [expr {$rc_scale($corner) * ($ground + 2 * $coupling_late  * $coupling)}]]
        note [format "info  %-7s width %.2f um, RPERSQ %.3f ohm, CPERSQDIST %.3e pF/um2, EDGECAPACITANCE %.3e pF/um (LEF)" \
            $layer $width $rpersq $cpersqdist $edge]
        note [format "info  %-7s %.4f ohm/um, ground %.4f fF/um, coupling %.4f fF/um a neighbour at %.2f um (rules)" \
            $layer [expr {$rpersq / $width}] [expr {1000 * $ground}] [expr {1000 * $coupling}] $spacing]
        note [format "info  %-7s at %s (x %.2f), early %.4f fF/um, late %.4f fF/um" $layer $corner \
            $rc_scale($corner) [expr {1000 * [dict get $wire $layer early]}] [expr {1000 * [dict get $wire $layer late]}]]
    }
}

# A stack from Metal1 to a layer, for a buffer pin
proc stack_resistance {layer} {
    regexp {(\d+)$} $layer -> top
    set total 0.0
    for {set level 1} {$level < $top} {incr level} {
        set figures [lef_layer $::lef_text Via$level]
        if {![dict exists $figures cut]} {
            puts "$::check: FAIL  input  Via$level of $::kit_lef has no resistance"
            exit 2
        }
        set total [expr {$total + [dict get $figures cut]}]
    }
    return $total
}

proc layer_at {position} {
    expr {$position < $::stub_um || $position > $::stub_um + $::route_um ? $::stub_layer : $::run_layer}
}

# The route runs from the driver pin along a stub, the run and a stub into
# the load pin. The first buffer sits at the end of the driver's stub, so
# the slice pin sees only the stub. The rest is cut into equal stages no
# longer than the spacing, each driven by a buffer.
set stages       [expr {max(1, int(ceil(double($route_um + $stub_um) / $spacing_um - 1e-9)))}]
set stage_um     [expr {double($route_um + $stub_um) / $stages}]
set path_um      [expr {$route_um + 2 * $stub_um}]
set corner_via   [expr {[stack_resistance $run_layer] - [stack_resistance $stub_layer]}]
note [format "info  route %.2f um %s with stubs of %.2f um %s, %d stages of %.2f um, %s at each" \
    $route_um $run_layer $stub_um $stub_layer $stages $stage_um $buffer]

# Pieces of one net from start to end as {via ohm} and {wire layer um}
proc net_pieces {start end first last} {
    set pieces {}
    if {!$first} {
        lappend pieces [list via [stack_resistance [layer_at [expr {$start + 1e-6}]]]]
    }
    set bends [list $::stub_um [expr {$::stub_um + $::route_um}]]
    set position $start
    foreach bend [concat $bends [list $end]] {
        if {$bend <= $position + 1e-9 || $bend > $end + 1e-9} {
            continue
        }
        set layer [layer_at [expr {($position + $bend) / 2}]]
        lappend pieces [list wire $layer [expr {$bend - $position}]]
        if {$bend < $end - 1e-9} {
            lappend pieces [list via $::corner_via]
        }
        set position $bend
    }
    if {!$last} {
        lappend pieces [list via [stack_resistance [layer_at [expr {$end - 1e-6}]]]]
    }
    return $pieces
}

# Route of every link as {link nets}, each net {name driver load start end}
proc link_routes {links} {
    set routes {}
    foreach link $links {
        lassign $link boundary group direction driver load
        set name fold_[string map {/ _ \[ _ \] ""} [lindex [split $driver /] 1]]
        set positions [list 0.0]
        for {set stage 0} {$stage < $::stages} {incr stage} {
            lappend positions [expr {$::stub_um + $stage * $::stage_um}]
        }
        lappend positions $::path_um
        set nets {}
        for {set index 0} {$index <= $::stages} {incr index} {
            set from [expr {$index == 0 ? $driver : "${name}_b$index/X"}]
            set to   [expr {$index == $::stages ? $load : "${name}_b[expr {$index + 1}]/A"}]
            lappend nets [list ${name}_$index $from $to [lindex $positions $index] [lindex $positions $index+1]]
        }
        lappend routes [list $link $nets]
    }
    return $routes
}

# ----------------------------------------------------------------------------
# Fold netlist
# ----------------------------------------------------------------------------
# Slice 0 of one row and slice 1 of the next, with the route between each
# link pair. Every other slice pin goes to a port of its own.
proc write_fold {path ports routes} {
    set pin_nets {}
    set buffers {}
    set wires {}
    foreach route $routes {
        lassign $route link nets
        lassign $link boundary group direction driver load
        dict set pin_nets $driver [lindex $nets 0 0]
        dict set pin_nets $load [lindex $nets end 0]
        foreach net $nets {
            lappend wires "  wire [lindex $net 0];"
        }
        for {set index 1} {$index < [llength $nets]} {incr index} {
            set instance [lindex [split [lindex $nets $index 1] /] 0]
            lappend buffers "  $::buffer $instance (.A([lindex $nets $index-1 0]), .X([lindex $nets $index 0]));"
        }
    }
    set ::fold_pin_nets $pin_nets
    lassign [slice_instances $ports fold_connection] fold_ports declarations instances
    write_module $path "checks/fold_links.tcl, two slices joined by a modelled fold route" pea_fold $fold_ports \
        [list $declarations $wires $instances $buffers]
}

# A link pin joins the first or last net of its route
proc fold_connection {index name width} {
    set slice [slice_name $index]
    set bits [expr {$width == 0 ? [list $slice/$name] : [lmap bit [lsort -integer -decreasing [indices $width]] { string cat $slice/$name "\[$bit\]" }]}]
    if {![dict exists $::fold_pin_nets [lindex $bits 0]]} {
        return ""
    }
    set nets [lmap bit $bits { dict get $::fold_pin_nets $bit }]
    return ".$name\([expr {$width == 0 ? $nets : "\{[join $nets {, }]\}"}]\)"
}

proc add_cap {name point value} {
    upvar $name caps
    if {[dict exists $caps $point]} {
        set value [expr {[dict get $caps $point] + $value}]
    }
    dict set caps $point $value
}

# One SPEF for each side of the analysis. Each wire piece is cut into
# sections no longer than section_um, each a pi of its own.
proc write_route_spef {path routes side} {
    set out [open $path w]
    puts $out "*SPEF \"IEEE 1481-1998\""
    puts $out "*DESIGN \"pea_fold\""
    puts $out "*DATE \"\""
    puts $out "*VENDOR \"Conchoid-PEA\""
    puts $out "*PROGRAM \"checks/fold_links.tcl\""
    puts $out "*VERSION \"1\""
    puts $out "*DESIGN_FLOW \"PIN_CAP NONE\""
    puts $out "*DIVIDER /"
    puts $out "*DELIMITER :"
    puts $out "*BUS_DELIMITER \[ \]"
    puts $out "*T_UNIT 1 NS"
    puts $out "*C_UNIT 1 PF"
    puts $out "*R_UNIT 1 OHM"
    puts $out "*L_UNIT 1 HENRY"
    puts $out "// Written by checks/fold_links.tcl, $side route capacitance at the $::corner corner"
    puts $out ""
    foreach route $routes {
        lassign $route link nets
        set count [llength $nets]
        for {set index 0} {$index < $count} {incr index} {
            lassign [lindex $nets $index] name from to start end
            set pieces [net_pieces $start $end [expr {$index == 0}] [expr {$index == $count - 1}]]
            set driver_node [string map {/ :} $from]
            set load_node   [string map {/ :} $to]
            set node 0
            set at $driver_node
            set caps {}
            set resistors {}
            set total 0.0
            foreach piece $pieces {
                if {[lindex $piece 0] eq "via"} {
                    set next "$name:[incr node]"
                    lappend resistors [list $at $next [lindex $piece 1]]
                    set at $next
                    continue
                }
                lassign $piece kind layer length
                set sections [expr {max(1, int(ceil(double($length) / $::section_um - 1e-9)))}]
                set piece_r [expr {[dict get $::wire $layer r] * $length / $sections}]
                set piece_c [expr {[dict get $::wire $layer $side] * $length / $sections}]
                for {set section 0} {$section < $sections} {incr section} {
                    set next "$name:[incr node]"
                    add_cap caps $at   [expr {$piece_c / 2}]
                    add_cap caps $next [expr {$piece_c / 2}]
                    lappend resistors [list $at $next $piece_r]
                    set total [expr {$total + $piece_c}]
                    set at $next
                }
            }
            # The last node is the load pin itself
            set resistors [lreplace $resistors end end [lreplace [lindex $resistors end] 1 1 $load_node]]
            if {[dict exists $caps $at]} {
                add_cap caps $load_node [dict get $caps $at]
                dict unset caps $at
            }
            puts $out "*D_NET $name [format %.6g $total]"
            puts $out "*CONN"
            puts $out "*I $driver_node [expr {$index == 0 ? "O" : "O *D $::buffer"}]"
            puts $out "*I $load_node [expr {$index == $count - 1 ? "I" : "I *D $::buffer"}]"
            puts $out "*CAP"
            set number 0
            dict for {point value} $caps {
                puts $out "[incr number] $point [format %.6g $value]"
            }
            puts $out "*RES"
            set number 0
            foreach resistor $resistors {
                lassign $resistor first second value
                puts $out "[incr number] $first $second [format %.6g $value]"
            }
            puts $out "*END"
            puts $out ""
        }
    }
    close $out
}

# ----------------------------------------------------------------------------
# Fold
# ----------------------------------------------------------------------------
set links  [all_links]
set routes [link_routes $links]
set fold_netlist [file join $report_dir pea_fold.v]
write_fold $fold_netlist [slice_ports $slice_rtl] $routes
foreach side {early late} {
    set spef($side) [file join $report_dir fold_route_${corner}_$side.spef]
    write_route_spef $spef($side) $routes $side
}

read_liberty [need_file $kit_lib_dir/$cell_lib($corner)]
if {[get_lib_cells -quiet */$buffer] eq ""} {
    puts "$check: FAIL  input  no cell $buffer in $kit_lib_dir/$cell_lib($corner)"
    exit 2
}
read_liberty [need_file $view_lib]
note "slice view $view_lib, buffer $buffer of $kit_lib_dir/$cell_lib($corner)"
read_verilog $fold_netlist
link_design pea_fold
read_spef -min $spef(early)
read_spef -max $spef(late)
note "fold $fold_netlist, corner $corner, [llength $links] links, route parasitics $spef(early) (hold) and $spef(late) (setup)"

# The route cells and wires take the derate of the slices' cells
set_timing_derate -early -cell_delay [expr {1.0 - $cell_derate}]
set_timing_derate -late  -cell_delay [expr {1.0 + $cell_derate}]
set_timing_derate -early -net_delay  [expr {1.0 - $net_derate}]
set_timing_derate -late  -net_delay  [expr {1.0 + $net_derate}]
note [format "cell delays derated by %.0f%% and route wires by %.0f%%, early and late" \
    [expr {100 * $cell_derate}] [expr {100 * $net_derate}]]
make_clocks

# ----------------------------------------------------------------------------
# Link paths
# ----------------------------------------------------------------------------
# The worst path of a link for each edge at the driver pin, as
# {slack delay wire}, where delay is the arrival at the load pin less that
# at the driver pin and wire is the last wire of the route alone. An edge
# without a path gives an empty entry.
proc edge_paths {driver load kind} {
    set found {}
    foreach edge {rise fall} {
        set ends [find_timing_paths -${edge}_through [get_pins $driver] -to [get_pins $load] -path_delay $kind]
        if {[llength $ends] == 0} {
            dict set found $edge {}
            continue
        }
        set points [get_property [lindex $ends 0] points]
        set names [lmap point $points { get_full_name [get_property $point pin] }]
        set at_driver [lsearch -exact $names $driver]
        set at_load   [lsearch -exact $names $load]
        if {$at_driver < 0 || $at_load != [llength $names] - 1} {
            puts "$::check: FAIL  input  the $kind path of $driver -> $load does not pass both pins"
            exit 2
        }
        set arrival_load [get_property [lindex $points end] arrival]
        dict set found $edge [list [get_property [lindex $ends 0] slack] \
            [expr {$arrival_load - [get_property [lindex $points $at_driver] arrival]}] \
            [expr {$arrival_load - [get_property [lindex $points end-1] arrival]}]]
    }
    return $found
}

# Every link at the applied skew as {link max min}, each side a dict of
# edge_paths
proc time_fold {links} {
    lmap link $links {
        lassign $link boundary group direction driver load
        list $link [edge_paths $driver $load max] [edge_paths $driver $load min]
    }
}

# One row of the link table from the timing at each skew. Setup and hold
# are the worst slack, and the window edges the tightest, over both edges
# and both skews.
proc link_row {link timings skews} {
    lassign $link boundary group direction driver load
    set setup Inf
    set hold Inf
    set delay_max -Inf
    set delay_min Inf
    set least -Inf
    set most Inf
    foreach timing $timings skew $skews {
        lassign $timing timed late early
        foreach edge {rise fall} {
            lassign [dict get $late $edge] slack delay
            set setup [expr {min($setup, $slack)}]
            set delay_max [expr {max($delay_max, $delay)}]
            if {$delay + $slack < $most} {
                set most [expr {$delay + $slack}]
                set most_skew $skew
            }
            lassign [dict get $early $edge] slack delay
            set hold [expr {min($hold, $slack)}]
            set delay_min [expr {min($delay_min, $delay)}]
            if {$delay - $slack > $least} {
                set least [expr {$delay - $slack}]
                set least_skew $skew
            }
        }
    }
    list $group $direction $driver $load $setup $hold $delay_max $delay_min $least $most $least_skew $most_skew
}

proc untimed_links {timings} {
    set missing {}
    foreach timing $timings {
        lassign $timing link late early
        foreach side [list $late $early] {
            foreach edge {rise fall} {
                if {[dict get $side $edge] eq ""} {
                    lappend missing "[lindex $link 3] -> [lindex $link 4] ($edge)"
                }
            }
        }
    }
    lsort -unique $missing
}

# Sets the last wire of each link so that its route delay becomes target,
# for one side of the analysis. The timer derates the given delay as it
# derates the calculated one, so the value is given before the derate. A
# negative delay takes the other factor, because the timer keeps the early
# delay the smaller of the two.
proc assign_route_delay {timing kind target} {
    lassign $timing link late early
    lassign $link boundary group direction driver load
    set side [expr {$kind eq "max" ? $late : $early}]
    foreach edge {rise fall} {
        lassign [dict get $side $edge] slack delay wire
        set from [lindex [dict get $::route_ends $load] 0]
        set derated [expr {$wire + $target - $delay}]
        set factor [expr {($kind eq "max") == ($derated >= 0) ? 1.0 + $::net_derate : 1.0 - $::net_derate}]
        set value [expr {$derated / $factor}]
        set_assigned_delay -net -$edge -$kind -from [get_pins $from] -to [get_pins $load] $value
    }
}

# Adds a delay to the last wire of a link on both sides. It is given before
# the derate, so that the early delay stays below the late one, which the
# timer would otherwise raise to the early.
proc add_route_delay {timing extra} {
    lassign $timing link late early
    set load [lindex $link 4]
    set from [lindex [dict get $::route_ends $load] 0]
    foreach kind {max min} side [list $late $early] factor [list [expr {1.0 + $::net_derate}] [expr {1.0 - $::net_derate}]] {
        foreach edge {rise fall} {
            set wire [lindex [dict get $side $edge] 2]
            set_assigned_delay -net -$edge -$kind -from [get_pins $from] -to [get_pins $load] [expr {$wire / $factor + $extra}]
        }
    }
}

proc worst_route_slack {links kind} {
    set worst Inf
    foreach link $links {
        lassign $link boundary group direction driver load
        foreach end [find_timing_paths -through [get_pins $driver] -to [get_pins $load] -path_delay $kind] {
            set worst [expr {min($worst, [get_property $end slack])}]
        }
    }
    return $worst
}

# Last driver of the route into each load pin
set route_ends {}
foreach route $routes {
    lassign $route link nets
    dict set route_ends [lindex $link 4] [list [lindex $nets end 1]]
}

# ----------------------------------------------------------------------------
# Route parasitics
# ----------------------------------------------------------------------------
set route_drivers {}
foreach route $routes {
    foreach net [lindex $route 1] {
        lappend route_drivers [lindex $net 1]
    }
}
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set bare 0
foreach line [split $annotation \n] {
    if {[string trim $line] in $route_drivers} {
        incr bare
    }
}
verdict route_annotated [expr {$bare == 0}] \
    "[expr {[llength $route_drivers] - $bare}] of [llength $route_drivers] route nets carry parasitics"

# ----------------------------------------------------------------------------
# Slack with the route
# ----------------------------------------------------------------------------
# An extra delay on every route, for a fault run, goes on the last wire
if {$extra_ns != 0} {
    apply_skew 0.0
    foreach timing [time_fold $links] {
        add_route_delay $timing $extra_ns
    }
    note [format "info  %+.3f ns added to every route before the derate" $extra_ns]
}

set skews [list [expr {-$skew_ns}] $skew_ns]
set timings {}
foreach skew $skews {
    apply_skew $skew
    lappend timings [time_fold $links]
}
apply_skew 0.0

set untimed [untimed_links [concat {*}$timings]]
verdict timed [expr {[llength $untimed] == 0}] \
    "[expr {[llength $links] - [llength [lsort -unique [lmap entry $untimed { lindex $entry 0 }]]]}] of [llength $links] links timed for setup and hold on both edges at both skews"
foreach entry [lrange $untimed 0 9] {
    note "      untimed $entry"
}
if {[llength $untimed] > 0} {
    finish fold_links_$corner
}

set rows {}
for {set index 0} {$index < [llength $links]} {incr index} {
    lappend rows [link_row [lindex $links $index] \
        [lmap each $timings { lindex $each $index }] $skews]
}
write_path_table [file join $report_dir fold_links_$corner.links] $rows

# ----------------------------------------------------------------------------
# Verdicts
# ----------------------------------------------------------------------------
foreach item {setup hold} column {4 5} {
    set worst [lindex [lsort -real -index $column $rows] 0]
    set missed [llength [lmap row $rows { expr {[lindex $row $column] < 0 ? 1 : [continue]} }]]
    verdict $item [expr {[lindex $worst $column] >= 0}] \
        [format "worst %s slack %.3f ns at %s -> %s over skew -%.3f and +%.3f ns, %d of %d links miss" \
            $item [lindex $worst $column] [lindex $worst 2] [lindex $worst 3] $skew_ns $skew_ns $missed [llength $rows]]
}

note [format "info  route delay %.3f to %.3f ns (hold analysis), %.3f to %.3f ns (setup analysis)" \
    [column_extreme $rows 7 min] [column_extreme $rows 7 max] [column_extreme $rows 6 min] [column_extreme $rows 6 max]]
foreach group $group_names {
    set members [group_rows $rows $group]
    lassign [group_window $rows $group] least most
    note [format "info  %-11s route delay %.3f to %.3f ns, window %s to %+.3f ns, setup %.3f ns, hold %.3f ns" \
        $group [column_extreme $members 7 min] [column_extreme $members 6 max] [least_text $least] $most \
        [column_extreme $members 4 min] [column_extreme $members 5 min]]
}

# Route slew at every buffer and load pin, worst of both sides and edges
set slew_max 0.0
foreach route $routes {
    foreach net [lindex $route 1] {
        set pin [get_pins [lindex $net 2]]
        foreach property {slew_max_rise slew_max_fall} {
            set slew_max [expr {max($slew_max, [get_property $pin $property])}]
        }
    }
}
note [format "info  worst slew on the route %.3f ns" $slew_max]


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
quiet_note ""
quiet_note "window of route delay of each group (ns), worst over skew -$skew_ns and +$skew_ns ns"
quiet_note [format "  %-12s %-5s %9s %9s %9s %9s %9s %9s" group dir "delay min" "delay max" least most setup hold]
foreach group $group_names {
    set members [group_rows $rows $group]
    lassign [group_window $rows $group] least most
    quiet_note [format "  %-12s %-5s %9.3f %9.3f %+9.3f %+9.3f %9.3f %9.3f" $group [lindex $members 0 1] \
        [column_extreme $members 7 min] [column_extreme $members 6 max] $least $most \
        [column_extreme $members 4 min] [column_extreme $members 5 min]]
}
quiet_note ""
quiet_note "every link (ns), least and most with the skew that bounds them"
quiet_note [format "  %-12s %-26s %-26s %8s %8s %8s %8s %8s %8s %6s %6s" group driver load setup hold \
    "dly max" "dly min" least most "at" "at"]
foreach row $rows {
    quiet_note [format "  %-12s %-26s %-26s %8.3f %8.3f %8.3f %8.3f %+8.3f %+8.3f %+6.2f %+6.2f" \
        [lindex $row 0] {*}[lrange $row 2 end]]
}

# Full paths of the links that bound each window, at the bounding skew
foreach group $group_names {
    lassign [group_window $rows $group] least most least_row most_row
    foreach row [list $most_row $least_row] kind {max min} column {11 10} {
        lassign $row - - driver load
        apply_skew [lindex $row $column]
        with_output_to_variable text {
            report_checks -through [get_pins $driver] -to [get_pins $load] -path_delay $kind \
                -format full_clock_expanded -fields {slew cap} -digits 3
        }
        quiet_note ""
        quiet_note [format "%s edge of %s, %s -> %s, skew %+.3f ns" \
            [expr {$kind eq "max" ? "most" : "least"}] $group $driver $load [lindex $row $column]]
        foreach line [split $text \n] {
            quiet_note $line
        }
    }
}

# ----------------------------------------------------------------------------
# Window edges in the timer
# ----------------------------------------------------------------------------
# Every link of a group gets the group's edge as its route delay, at the
# skew that bounds the edge, and the worst slack must then be 0. The groups
# share no wire, so each group's delays can stay in place for the next.
foreach group $group_names {
    lassign [group_window $rows $group] least most least_row most_row
    set members [lsearch -all -index 1 $links $group]
    foreach kind {max min} target [list $most $least] row [list $most_row $least_row] column {11 10} \
            item {most_edge least_edge} {
        set skew [lindex $row $column]
        set timing_set [lindex $timings [lsearch -real $skews $skew]]
        foreach index $members {
            assign_route_delay [lindex $timing_set $index] $kind $target
        }
        apply_skew $skew
        set worst [worst_route_slack [lmap index $members { lindex $links $index }] $kind]
        verdict $item [expr {abs($worst) <= $edge_tolerance_ns}] \
            [format "%-11s route delay %+.3f ns at skew %+.3f ns, worst slack %+.4f ns, expected 0 within %.3f" \
                $group $target $skew $worst $edge_tolerance_ns]
    }
}
apply_skew 0.0
finish fold_links_$corner
