# ============================================================================
# metal.tcl
# Metal-only change of the routed slice in spare cells
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

# The tile views are taken from the start database's build, because the
# stage folder need not lie beside it.
set tile_views $::env(FLOW_TILE_VIEWS)
set block_lefs [list $tile_views/pea_tile.lef]
foreach corner {slow typ fast} {
    set block_libs($corner) [list $tile_views/pea_tile_$corner.lib]
}

# ----------------------------------------------------------------------------
# Routed database
# ----------------------------------------------------------------------------
read_timing_views
read_db $::env(FLOW_START)
read_constraints 1
set_routing_layers -signal $signal_layers -clock $clock_layers

set design [ord::get_db_block]
set dbu    [$design getDbUnitsPerMicron]
set change $::env(FLOW_CHANGE)
if {![file readable $change]} {
    error "metal: change file $change cannot be read"
}

# ----------------------------------------------------------------------------
# Netlist queries
# ----------------------------------------------------------------------------
# A change reaches its nets from registers, which keep their RTL names,
# through the cells that synthesis made. A cell of the wrong kind on the way
# stops the run.
proc net_named {name} {
    set net [$::design findNet $name]
    if {$net eq "NULL"} {
        error "metal: no net $name"
    }
    return $net
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    error "metal: net [$net getName] has no driving cell"
}

proc expect {inst pattern} {
    set master [[$inst getMaster] getName]
    if {![string match $pattern $master]} {
        error "metal: [$inst getName] is $master, not $pattern"
    }
    return $inst
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "metal: [$inst getName]/$pin is not connected"
    }
    $iterm getNet
}

proc input_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    return $nets
}

# The pin of inst on net
proc pin_on {inst net} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq $net && [$iterm isInputSignal]} {
            return [[$iterm getMTerm] getName]
        }
    }
    error "metal: [$inst getName] has no input on [$net getName]"
}

proc other_input {inst net} {
    set others {}
    foreach input [input_nets $inst] {
        if {$input ne $net} {
            lappend others $input
        }
    }
    if {[llength $others] != 1} {
        error "metal: [$inst getName] has [llength $others] inputs besides [$net getName]"
    }
    lindex $others 0
}

proc register {name} {
    expect [driver [net_named $name]] sg13g2_sdfrbpq_*
}

proc feeds {net target} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getInst] getName] eq [$target getName]} {
            return 1
        }
    }
    return 0
}

# ----------------------------------------------------------------------------
# Spare choice
# ----------------------------------------------------------------------------
# A spare is free while its output drives nothing. Each function takes the
# free spare of its kind nearest the cells that it joins.
proc spare_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
}

proc is_free {inst} {
    set net [[spare_output $inst] getNet]
    expr {$net eq "NULL" || [llength [$net getITerms]] <= 1}
}

proc centroid {nets} {
    set x 0
    set y 0
    set count 0
    foreach net $nets {
        foreach iterm [$net getITerms] {
            lassign [inst_centre [$iterm getInst]] cx cy
            set x [expr {$x + $cx}]
            set y [expr {$y + $cy}]
            incr count
        }
    }
    if {$count == 0} {
        error "metal: no cells on [join [lmap net $nets {$net getName}] {, }]"
    }
    list [expr {$x / $count}] [expr {$y / $count}]
}

proc nearest_spare {master point {module ""}} {
    lassign $point px py
    set best {}
    set best_distance 1e30
    foreach inst [$::design getInsts] {
        if {![is_spare $inst] || [[$inst getMaster] getName] ne $master} {
            continue
        }
        if {$module ne "" && ![string match "${module}_*" [$inst getName]]} {
            continue
        }
        if {![is_free $inst]} {
            continue
        }
        lassign [inst_centre $inst] x y
        set distance [expr {abs($x - $px) + abs($y - $py)}]
        if {$distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "metal: no free $master"
    }
    return $best
}

proc spare_module_of {inst} {
    lindex [split [$inst getName] _] 0
}

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------
set touched {}
set used    {}

proc touch {net} {
    dict set ::touched [$net getName] $net
}

proc new_net {name} {
    set net [odb::dbNet_create $::design $name]
    touch $net
    return $net
}

proc move_pin {inst pin net} {
    set iterm [$inst findITerm $pin]
    set old   [$iterm getNet]
    if {$old ne "NULL"} {
        touch $old
        $old setDoNotTouch 0
    }
    set inst [$iterm getInst]
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $net
    $inst setDoNotTouch $kept
    touch $net
}

# Takes the nearest free spare of a kind, joins its inputs and drives its
# output net, and records it for the report.
proc use_spare {master function inputs output {module ""}} {
    set nets [dict values $inputs]
    if {[llength [$output getITerms]] > 0} {
        lappend nets $output
    }
    set inst [nearest_spare $master [centroid $nets] $module]
    $inst setDoNotTouch 0
    dict for {pin net} $inputs {
        move_pin $inst $pin $net
    }
    move_pin $inst [[[spare_output $inst] getMTerm] getName] $output
    $inst setDoNotTouch 1
    record_use $inst $function
    return $inst
}

# The reach of a used spare is its greatest distance, centre to centre, to a
# cell that it joins.
proc record_use {inst function} {
    lassign [inst_centre $inst] x y
    set reach 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} {
            continue
        }
        foreach other [$net getITerms] {
            if {[$other getInst] eq $inst} {
                continue
            }
            lassign [inst_centre [$other getInst]] ox oy
            set reach [expr {max($reach, abs($ox - $x) + abs($oy - $y))}]
        }
    }
    lappend ::used [list [$inst getName] [string map {sg13g2_ ""} [[$inst getMaster] getName]] \
                        [spare_module_of $inst] [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}] \
                        [expr {double($reach) / $::dbu}] $function]
}

proc move_loads {from to} {
    foreach iterm [$from getITerms] {
        if {[$iterm isInputSignal]} {
            move_pin [$iterm getInst] [[$iterm getMTerm] getName] $to
        }
    }
}

# A report of the change's own paths is run after extraction, on the new
# wires.
set change_reports {}

proc report_after_extraction {script} {
    lappend ::change_reports $script
}

# ----------------------------------------------------------------------------
# Change
# ----------------------------------------------------------------------------
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

set places [record_places]
puts "metal: change $change"
source $change

# A metal-only change moves, resizes, adds and removes no cell. The run goes
# on past such a cell, because the base-layer check is the judge of it.
set changed_cells {}
set places_now [record_places]
foreach name [lsort -unique [concat [dict keys $places] [dict keys $places_now]]] {
    if {![dict exists $places $name] || ![dict exists $places_now $name]
        || [dict get $places $name] ne [dict get $places_now $name]} {
        lappend changed_cells $name
    }
}
if {[llength $changed_cells] > 0} {
    puts "metal: WARNING [llength $changed_cells] cells added, removed, moved or resized: [lrange $changed_cells 0 9]"
}

# ----------------------------------------------------------------------------
# Report of the used spares
# ----------------------------------------------------------------------------
set report [open [stage_dir metal]/spares_used.rpt w]
puts $report [format "%-22s %-10s %-8s %9s %9s %11s  %s" spare kind module "x (um)" "y (um)" "reach (um)" function]
foreach row $used {
    lassign $row name kind module x y reach function
    puts $report [format "%-22s %-10s %-8s %9.2f %9.2f %11.2f  %s" $name $kind $module $x $y $reach $function]
}
close $report
puts "metal: [llength $used] spares used, [dict size $touched] nets touched"

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------
# Only the touched nets lose their wires. The cells, the fill and the supply
# wiring stay as they are.
remove_wires [dict values $touched]
global_route -end_incremental -congestion_report_file [stage_dir metal]/congestion.rpt
detailed_route -output_drc [stage_dir metal]/drc.rpt \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer    [lindex [split $signal_layers -] 1] \
    -verbose 1
check_antennas -report_file [stage_dir metal]/antenna.rpt
save_stage metal

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
write_spef [stage_dir metal]/$block.spef
read_corner_spefs [stage_dir metal]/$block.spef
report_stage metal

set summary [open [stage_dir metal]/summary.txt a]
puts $summary [format "%-22s %s" change        $change]
puts $summary [format "%-22s %d" spares_used   [llength $used]]
puts $summary [format "%-22s %d" nets_touched  [dict size $touched]]
puts $summary [format "%-22s %d" cells_changed [llength $changed_cells]]
close $summary

# ----------------------------------------------------------------------------
# New paths
# ----------------------------------------------------------------------------
# Wire length of each new or reconnected net, and the worst setup path at the
# slow corner and hold path at the fast corner through it
set report [open [stage_dir metal]/new_paths.rpt w]
puts $report [format "%-26s %10s %11s %11s  %s" net "wire (um)" "setup (ns)" "hold (ns)" "setup path"]
foreach name [lsort [dict keys $touched]] {
    set net  [$design findNet $name]
    set wire [$net getWire]
    set length [expr {$wire eq "NULL" ? 0.0 : double([$wire getLength]) / $dbu}]
    set row  [list $name $length]
    set setup_path {}
    foreach {corner kind} {slow max fast min} {
        set paths [find_timing_paths -through [get_nets $name] -path_delay $kind -corner $corner]
        if {[llength $paths] == 0} {
            lappend row -
            continue
        }
        set path [lindex $paths 0]
        lappend row [format %.3f [get_property $path slack]]
        if {$kind eq "max"} {
            set setup_path "[get_full_name [get_property $path startpoint]] to [get_full_name [get_property $path endpoint]]"
        }
    }
    lassign $row name length setup hold
    puts $report [format "%-26s %10.1f %11s %11s  %s" $name $length $setup $hold $setup_path]
}
close $report

foreach script $change_reports {
    uplevel #0 $script
}
puts [read [open [stage_dir metal]/new_paths.rpt]]
