# ============================================================================
# scan.tcl
# Scan flop swap and chain stitching by location
# ============================================================================

# Scan twin of each flop that synthesis may use
set scan_twin {
    sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1   sg13g2_sdfrbp_1
    sg13g2_dfrbp_2   sg13g2_sdfrbp_2
}

proc is_scan_flop {inst} {
    expr {[[$inst getMaster] getName] in [dict values $::scan_twin]}
}

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------
# The twin has two more pins, so the flop is rebuilt under its own name with
# its nets, and the scan enable is joined. Scan data stays open until the
# chains are stitched.
proc scan_swap {enable_port} {
    set db     [ord::get_db]
    set block  [ord::get_db_block]
    set enable [[$block findBTerm $enable_port] getNet]
    set count  0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![dict exists $::scan_twin $master]} {
            continue
        }
        set name [$inst getName]
        set nets {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL"} {
                lappend nets [[$iterm getMTerm] getName] $net
            }
        }
        odb::dbInst_destroy $inst
        set twin [odb::dbInst_create $block [$db findMaster [dict get $::scan_twin $master]] $name]
        foreach {pin net} $nets {
            [$twin findITerm $pin] connect $net
        }
        [$twin findITerm SCE] connect $enable
        incr count
    }
    puts "scan: $count flops swapped to scan flops"
    return $count
}

# ----------------------------------------------------------------------------
# Clock domains
# ----------------------------------------------------------------------------
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc input_port_of {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [$bterm getName]
        }
    }
    return ""
}

# The clock port behind a clock pin, through buffers, inverters and gates
proc clock_root {net} {
    set seen {}
    while {$net ne "NULL"} {
        set name [$net getName]
        if {[info exists ::clock_root_cache($name)]} {
            set root $::clock_root_cache($name)
            break
        }
        lappend seen $name
        set root [input_port_of $net]
        if {$root ne ""} {
            break
        }
        set driver [net_driver $net]
        if {$driver eq ""} {
            break
        }
        set inst   [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_slgcp_* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^sg13g2_(buf|inv|clkbuf|clkinv)_} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            break
        }
    }
    foreach name $seen {
        set ::clock_root_cache($name) $root
    }
    return $root
}

proc scan_domain {inst} {
    clock_root [[$inst findITerm CLK] getNet]
}

# A first synchronizer stage takes its data from another clock domain, or is
# a reset synchronizer stage with its data tied.
proc is_first_stage {inst domain} {
    set net [[$inst findITerm D] getNet]
    while {$net ne "NULL"} {
        if {[input_port_of $net] ne ""} {
            return 0
        }
        set driver [net_driver $net]
        if {$driver eq ""} {
            return 0
        }
        set source [$driver getInst]
        set master [[$source getMaster] getName]
        if {[string match sg13g2_tie* $master]} {
            return 1
        }
        if {[is_scan_flop $source]} {
            return [expr {[scan_domain $source] ne $domain}]
        }
        if {![regexp {^sg13g2_buf_} $master]} {
            return 0
        }
        set net [[$source findITerm A] getNet]
    }
    return 0
}

# ----------------------------------------------------------------------------
# Order
# ----------------------------------------------------------------------------
proc inst_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Walk a group of flops in bins. Columns run north, south, north and so on
# over an even count, so the walk starts and ends at the north edge. Rows run
# west, east, west and so on from the north down.
proc serpentine {insts style bin} {
    set points {}
    foreach inst $insts {
        lappend points [list $inst {*}[inst_centre $inst]]
    }
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    set x0 [tcl::mathfunc::min {*}$xs]
    set x1 [tcl::mathfunc::max {*}$xs]
    set y0 [tcl::mathfunc::min {*}$ys]
    set y1 [tcl::mathfunc::max {*}$ys]

    if {$style eq "columns"} {
        set count [expr {max(2, 2 * int(round(($x1 - $x0) / (2.0 * $bin))))}]
        set width [expr {max(1.0, ($x1 - $x0 + 1) / double($count))}]
        set key 1
        set along 2
        set start $x0
    } else {
        set count [expr {max(1, int(ceil(($y1 - $y0 + 1) / double($bin))))}]
        set width [expr {($y1 - $y0 + 1) / double($count)}]
        set key 2
        set along 1
        set start $y0
    }

    for {set index 0} {$index < $count} {incr index} {
        set bins($index) {}
    }
    foreach point $points {
        set index [expr {min($count - 1, int(([lindex $point $key] - $start) / $width))}]
        if {$style eq "rows"} {
            set index [expr {$count - 1 - $index}]
        }
        lappend bins($index) $point
    }

    set order {}
    for {set index 0} {$index < $count} {incr index} {
        set forward [expr {$index % 2 == 0}]
        if {$style eq "columns"} {
            set forward [expr {!$forward}]
        }
        set sorted [lsort -integer -index $along -[expr {$forward ? "increasing" : "decreasing"}] $bins($index)]
        foreach point $sorted {
            lappend order [lindex $point 0]
        }
    }
    return $order
}

# Split the flops of one clock into strips of equal count from west to east,
# one chain a strip.
proc scan_order {insts chains style bin} {
    set points [lsort -integer -index 1 [lmap inst $insts {list $inst {*}[inst_centre $inst]}]]
    set total  [llength $points]
    set result {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        set first [expr {($total * $chain) / $chains}]
        set last  [expr {($total * ($chain + 1)) / $chains - 1}]
        set strip [lmap point [lrange $points $first $last] {lindex $point 0}]
        lappend result [serpentine $strip $style $bin]
    }
    return $result
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------
proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    set net   [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc flop_output_net {inst} {
    set iterm [$inst findITerm Q]
    set net   [$iterm getNet]
    if {$net eq "NULL"} {
        set block [ord::get_db_block]
        set net [odb::dbNet_create $block "scan_q_[incr ::scan_net_count]"]
        $iterm connect $net
    }
    return $net
}

# Remove the tie cells and buffers that fed a scan output in the RTL
proc remove_dangling {net} {
    while {$net ne "NULL"} {
        set loads 0
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                incr loads
            }
        }
        if {$loads > 0 || [llength [$net getBTerms]] > 0} {
            return
        }
        set driver [net_driver $net]
        if {$driver eq ""} {
            odb::dbNet_destroy $net
            return
        }
        set inst   [$driver getInst]
        set master [[$inst getMaster] getName]
        set next   "NULL"
        if {[regexp {^sg13g2_buf_} $master]} {
            set next [[$inst findITerm A] getNet]
        } elseif {![string match sg13g2_tie* $master]} {
            return
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set net $next
    }
}

proc drive_output_port {name net} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    set old   [$bterm getNet]
    if {$old ne "NULL"} {
        $bterm disconnect
        remove_dangling $old
    }
    $bterm connect $net
}

# Stitch every scan flop of one clock into chains between the given ports.
# A chain that would end on a first synchronizer stage ends on the last flop
# before it instead, since the crossing check reads the scan output as a
# second reader of that stage.
proc scan_stitch {clock scan_ins scan_outs style bin_um max_length report} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set flops {}
    foreach inst [$block getInsts] {
        if {[is_scan_flop $inst] && ![is_spare $inst] && [scan_domain $inst] eq $clock} {
            lappend flops $inst
        }
    }
    set chains [llength $scan_ins]
    set length [expr {int(ceil([llength $flops] / double($chains)))}]
    if {$length > $max_length} {
        error "scan: $clock has [llength $flops] flops, $length a chain over $max_length"
    }

    set file [open $report a]
    set index 0
    foreach chain [scan_order $flops $chains $style [expr {$bin_um * $dbu}]] {
        for {set last [expr {[llength $chain] - 1}]} {$last >= 0} {incr last -1} {
            if {![is_first_stage [lindex $chain $last] $clock]} {
                break
            }
        }
        set chain [concat [lreplace $chain $last $last] [list [lindex $chain $last]]]

        set net [port_net [lindex $scan_ins $index]]
        foreach inst $chain {
            [$inst findITerm SCD] connect $net
            set net [flop_output_net $inst]
        }
        drive_output_port [lindex $scan_outs $index] $net

        puts $file [format "%-14s %-14s %-6s %5d  %s .. %s" [lindex $scan_ins $index] \
            [lindex $scan_outs $index] $clock [llength $chain] \
            [[lindex $chain 0] getName] [[lindex $chain end] getName]]
        incr index
    }
    close $file
    puts "scan: [llength $flops] $clock flops in $chains chains of at most $length"
}
