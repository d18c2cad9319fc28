# ============================================================================
# spares.tcl
# Spare cell modules for metal-only changes
# ============================================================================

# ----------------------------------------------------------------------------
# Module
# ----------------------------------------------------------------------------
# One module of every level holds this mix, its cells packed into rows of at
# most spare_row_width so that a module also fits the channels between the
# slice's tiles.
set spare_mix {
    sg13g2_inv_1      2
    sg13g2_buf_1      1
    sg13g2_nand2_1    2
    sg13g2_nor2_1     2
    sg13g2_and2_1     1
    sg13g2_or2_1      1
    sg13g2_xor2_1     1
    sg13g2_mux2_1     1
    sg13g2_a21oi_1    1
    sg13g2_o21ai_1    1
    sg13g2_a22oi_1    1
    sg13g2_sdfrbpq_1  1
    sg13g2_slgcp_1    1
}
set spare_prefix      spare
set spare_tie         sg13g2_tielo
set spare_tie_pin     L_LO
set spare_tie_fanout  8
set spare_row_width   17.76

# Every logic cell must lie within spare_reach of a spare of each kind. The
# modules are spread over the rows until every point of a row is within that
# reach less the module's own half extent and the sampling step.
set spare_reach       300.0
set spare_sample_um   20.0
set spare_slack_um    8.0

proc is_spare {inst} {
    string match "${::spare_prefix}*" [$inst getName]
}

# ----------------------------------------------------------------------------
# Packing
# ----------------------------------------------------------------------------
# Cells of one module, largest first, each {master name}. A tie cell holds at
# most spare_tie_fanout inputs.
proc spare_cells {} {
    set cells  {}
    set inputs 0
    foreach {name count} $::spare_mix {
        set master [[ord::get_db] findMaster $name]
        if {$master eq "NULL"} {
            error "spares: no master $name"
        }
        for {set index 0} {$index < $count} {incr index} {
            lappend cells [list $master [string map {sg13g2_ ""} $name]_$index]
        }
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] eq "INPUT"} {
                incr inputs $count
            }
        }
    }
    set tie [[ord::get_db] findMaster $::spare_tie]
    for {set index 0} {$index < ($inputs + $::spare_tie_fanout - 1) / $::spare_tie_fanout} {incr index} {
        lappend cells [list $tie tielo_$index]
    }
    lsort -decreasing -command {apply {{a b} {
        expr {[[lindex $a 0] getWidth] - [[lindex $b 0] getWidth]}
    }}} $cells
}

# First fit into rows: a list of rows, each a list of {master name x_offset}
proc spare_pack {cells} {
    set limit [expr {round($::spare_row_width * $::dbu)}]
    set rows  {}
    set used  {}
    foreach cell $cells {
        set width [[lindex $cell 0] getWidth]
        set placed 0
        for {set row 0} {$row < [llength $rows]} {incr row} {
            if {[lindex $used $row] + $width <= $limit} {
                lset rows $row [concat [lindex $rows $row] [list [concat $cell [lindex $used $row]]]]
                lset used $row [expr {[lindex $used $row] + $width}]
                set placed 1
                break
            }
        }
        if {!$placed} {
            lappend rows [list [concat $cell 0]]
            lappend used $width
        }
    }
    return $rows
}

# ----------------------------------------------------------------------------
# Rows
# ----------------------------------------------------------------------------
# The row pieces that lie between x0 and x1 on count rows from y upwards, in
# microns, give way to one row each across the whole span.
proc widen_rows {x0 x1 y count} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set low   [expr {round($x0 * $dbu)}]
    set high  [expr {round($x1 * $dbu)}]
    for {set row 0} {$row < $count} {incr row} {
        set bottom [expr {round(($y + $row * $::row_height) * $dbu)}]
        set found  {}
        foreach piece [$block getRows] {
            set box [$piece getBBox]
            if {[$box yMin] == $bottom && [$box xMax] > $low && [$box xMin] < $high} {
                lappend found $piece
            }
        }
        if {[llength $found] == 0} {
            error "spares: no row at [expr {double($bottom) / $dbu}] between $x0 and $x1"
        }
        set site   [[lindex $found 0] getSite]
        set orient [[lindex $found 0] getOrient]
        set name   [[lindex $found 0] getName]
        foreach piece $found {
            odb::dbRow_destroy $piece
        }
        set pitch [$site getWidth]
        odb::dbRow_create $block ${name}_wide $site $low $bottom $orient HORIZONTAL \
            [expr {($high - $low) / $pitch}] $pitch
    }
}

# Row pieces by their bottom edge, each {x_low x_high orientation}
proc spare_row_map {} {
    set map {}
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        dict lappend map [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
    }
    return $map
}

# The module fits with its lower left corner at x on the row at y if each of
# its rows lies inside one row piece and clear of the modules already placed.
proc spare_fits {x y} {
    set width  [expr {round($::spare_row_width * $::dbu)}]
    set height [expr {[llength $::spare_rows] * $::spare_row_height}]
    for {set row 0} {$row < [llength $::spare_rows]} {incr row} {
        set bottom [expr {$y + $row * $::spare_row_height}]
        if {![dict exists $::spare_row_map $bottom]} {
            return 0
        }
        set inside 0
        foreach piece [dict get $::spare_row_map $bottom] {
            lassign $piece low high
            if {$x >= $low && $x + $width <= $high} {
                set inside 1
                break
            }
        }
        if {!$inside} {
            return 0
        }
    }
    set gap [expr {round(2 * $::site_width * $::dbu)}]
    foreach box $::spare_boxes {
        lassign $box x0 y0 x1 y1
        if {$x < $x1 + $gap && $x + $width + $gap > $x0 && $y < $y1 && $y + $height > $y0} {
            return 0
        }
    }
    return 1
}

# The legal place nearest to a target, searched outwards on the site grid of
# each row piece within reach
proc spare_find {x y} {
    set site    [expr {round($::site_width * $::dbu)}]
    set width   [expr {round($::spare_row_width * $::dbu)}]
    set step    [expr {10 * $site}]
    set reach   [expr {round(300 * $::dbu)}]
    set centre  [expr {round($x)}]
    set candidates {}
    dict for {bottom pieces} $::spare_row_map {
        set dy [expr {abs($bottom + [llength $::spare_rows] * $::spare_row_height / 2 - $y)}]
        if {$dy > $reach} {
            continue
        }
        foreach piece $pieces {
            lassign $piece low high
            if {$high - $low < $width || $high < $centre - $reach || $low > $centre + $reach} {
                continue
            }
            set start [expr {$low + (($centre - $width / 2 - $low) / $site) * $site}]
            set start [expr {min(max($start, $low), $low + (($high - $width - $low) / $site) * $site)}]
            for {set shift 0} {$shift <= $reach} {incr shift $step} {
                foreach cx [list [expr {$start + $shift}] [expr {$start - $shift}]] {
                    if {$cx >= $low && $cx + $width <= $high} {
                        lappend candidates [list [expr {abs($cx + $width / 2 - $centre) + $dy}] $cx $bottom]
                    }
                }
            }
        }
    }
    foreach candidate [lsort -real -index 0 $candidates] {
        lassign $candidate distance cx cy
        if {[spare_fits $cx $cy]} {
            return [list $cx $cy]
        }
    }
    return {}
}

# ----------------------------------------------------------------------------
# Modules
# ----------------------------------------------------------------------------
proc spare_tie_net {module index} {
    odb::dbNet_create [ord::get_db_block] [format "%s%02d_tie%d" $::spare_prefix $module $index]
}

# Every input is tied low, every output is left open, and no cell may be
# moved, resized or removed.
proc spare_module {module x y} {
    set block [ord::get_db_block]
    set insts {}
    set ties  {}
    for {set row 0} {$row < [llength $::spare_rows]} {incr row} {
        set bottom [expr {$y + $row * $::spare_row_height}]
        set orient [lindex [lindex [dict get $::spare_row_map $bottom] 0] 2]
        foreach cell [lindex $::spare_rows $row] {
            lassign $cell master kind offset
            set inst [odb::dbInst_create $block $master [format "%s%02d_%s" $::spare_prefix $module $kind]]
            $inst setOrient $orient
            $inst setLocation [expr {$x + $offset}] $bottom
            $inst setPlacementStatus FIRM
            if {[$master getName] eq $::spare_tie} {
                lappend ties $inst
            } else {
                lappend insts $inst
            }
        }
    }

    set ties [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $ties]
    set tie_index 0
    set loads     $::spare_tie_fanout
    foreach inst $insts {
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} {
                continue
            }
            if {$loads == $::spare_tie_fanout} {
                set tie [lindex $ties $tie_index]
                set net [spare_tie_net $module $tie_index]
                [$tie findITerm $::spare_tie_pin] connect $net
                incr tie_index
                set loads 0
            }
            $iterm connect $net
            incr loads
        }
    }
    foreach inst [concat $insts $ties] {
        $inst setDoNotTouch 1
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                $net setDoNotTouch 1
            }
        }
    }
    set width [expr {round($::spare_row_width * $::dbu)}]
    lappend ::spare_boxes [list $x $y [expr {$x + $width}] [expr {$y + [llength $::spare_rows] * $::spare_row_height}]]
}

# ----------------------------------------------------------------------------
# Spread
# ----------------------------------------------------------------------------
# Points along every row piece where a logic cell could stand
proc spare_samples {} {
    set step    [expr {$::spare_sample_um * $::dbu}]
    set samples {}
    dict for {bottom pieces} $::spare_row_map {
        set y [expr {$bottom + $::spare_row_height / 2}]
        foreach piece $pieces {
            lassign $piece low high
            for {set x [expr {$low + $step / 2}]} {$x < $high} {set x [expr {$x + $step}]} {
                lappend samples [list $x $y]
            }
        }
    }
    return $samples
}

proc spare_centre {box} {
    lassign $box x0 y0 x1 y1
    list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
}

# Distance from each sample to the nearest module centre, brought up to date
# with one more module
proc spare_update {distances samples box} {
    lassign [spare_centre $box] cx cy
    set result {}
    foreach distance $distances sample $samples {
        lassign $sample x y
        set new [expr {abs($x - $cx) + abs($y - $cy)}]
        lappend result [expr {$new < $distance ? $new : $distance}]
    }
    return $result
}

proc spare_inside {point box} {
    lassign $point x y
    lassign $box x0 y0 x1 y1
    expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}
}

# A module at the legal place nearest to x y, in database units
proc spare_add {x y} {
    set place [spare_find $x $y]
    if {$place eq ""} {
        error "spares: no room for a module near [expr {$x / $::dbu}] [expr {$y / $::dbu}]"
    }
    spare_module [llength $::spare_boxes] {*}$place
}

# The sample farthest from any module
proc spare_worst {samples distances} {
    lindex $samples [lsearch -exact $distances [tcl::mathfunc::max {*}$distances]]
}

# Modules go first to the given targets {x y} in microns, then to the sample
# farthest from any module until every sample is within reach. A box
# {x0 y0 x1 y1 factor} in microns then gets modules until it holds factor
# times the module density of the rest of the core.
proc place_spares {targets dense_boxes} {
    set ::dbu              [[ord::get_db_block] getDbUnitsPerMicron]
    set ::spare_row_map    [spare_row_map]
    set ::spare_row_height [expr {round($::row_height * $::dbu)}]
    set ::spare_rows       [spare_pack [spare_cells]]
    set ::spare_boxes      {}

    set half_w [expr {$::spare_row_width * $::dbu / 2}]
    set half_h [expr {[llength $::spare_rows] * $::spare_row_height / 2}]
    set reach  [expr {($::spare_reach - $::spare_sample_um / 2 - $::spare_slack_um) * $::dbu - $half_w - $half_h}]
    set samples   [spare_samples]
    set distances [lrepeat [llength $samples] 1e12]

    foreach target $targets {
        lassign $target x y
        spare_add [expr {$x * $::dbu}] [expr {$y * $::dbu}]
        set distances [spare_update $distances $samples [lindex $::spare_boxes end]]
    }

    while {[tcl::mathfunc::max {*}$distances] > $reach} {
        spare_add {*}[spare_worst $samples $distances]
        set distances [spare_update $distances $samples [lindex $::spare_boxes end]]
    }

    foreach dense $dense_boxes {
        set factor [lindex $dense 4]
        set box    [lmap value [lrange $dense 0 3] { expr {$value * $::dbu} }]
        set inside {}
        foreach sample $samples {
            if {[spare_inside $sample $box]} {
                lappend inside $sample
            }
        }
        set share [expr {double([llength $inside]) / [llength $samples]}]
        set local [lrepeat [llength $inside] 1e12]
        foreach spare $::spare_boxes {
            set local [spare_update $local $inside $spare]
        }
        while 1 {
            set in_box 0
            foreach spare $::spare_boxes {
                incr in_box [spare_inside [spare_centre $spare] $box]
            }
            set others [expr {[llength $::spare_boxes] - $in_box}]
            if {$in_box / $share >= $factor * $others / (1 - $share)} {
                break
            }
            spare_add {*}[spare_worst $inside $local]
            set local [spare_update $local $inside [lindex $::spare_boxes end]]
        }
    }

    set modules [llength $::spare_boxes]
    set cells   [llength [join $::spare_rows]]
    puts "spares: $modules modules of $cells cells with their ties, in [llength $::spare_rows] rows each"
    foreach box $::spare_boxes {
        lassign $box x0 y0
        puts [format "spares:   module at %9.2f %9.2f" [expr {double($x0) / $::dbu}] [expr {double($y0) / $::dbu}]]
    }
}
