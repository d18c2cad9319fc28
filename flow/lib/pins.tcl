# ============================================================================
# pins.tcl
# Pin placement along the die edges
# ============================================================================

# Track grids of the pin layers, from make_kit_tracks
array set pin_pitch {
    Metal2  0.48
    Metal3  0.42
    Metal4  0.48
    Metal5  0.42
}

proc die_box {} {
    set block [ord::get_db_block]
    set die   [$block getDieArea]
    set dbu   [$block getDbUnitsPerMicron]
    list [expr {double([$die xMin]) / $dbu}] [expr {double([$die yMin]) / $dbu}] \
         [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]
}

proc on_track {value layer} {
    set pitch $::pin_pitch($layer)
    format %.3f [expr {round($value / $pitch) * $pitch}]
}

# One pin on an edge, at a position along it in microns
proc place_edge_pin {pin edge layer along} {
    lassign [die_box] x0 y0 x1 y1
    set along [on_track $along $layer]
    switch $edge {
        north { set location [list $along $y1] }
        south { set location [list $along $y0] }
        west  { set location [list $x0 $along] }
        east  { set location [list $x1 $along] }
    }
    place_pin -pin_name $pin -layer $layer -location $location -force_to_die_boundary
}

# Pins spread evenly over a span of an edge, in list order from low to high
# coordinate
proc place_edge_pins {pins edge layer low high} {
    set count [llength $pins]
    if {$count == 0} {
        return
    }
    set step [expr {($high - $low) / double($count)}]
    if {$step < 2 * $::pin_pitch($layer) - 1e-6} {
        error "pins: $count pins do not fit between $low and $high on the $edge edge"
    }
    set index 0
    foreach pin $pins {
        place_edge_pin $pin $edge $layer [expr {$low + ($index + 0.5) * $step}]
        incr index
    }
}

proc bus_bits {name width {first 0}} {
    set bits {}
    for {set bit $first} {$bit < $first + $width} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}
