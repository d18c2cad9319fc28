# ============================================================================
# clock_gates.tcl
# Clock gates above every clock sink of a netlist
# ============================================================================

# Sourced by clock_tree.tcl and clock_fault.tcl after lib.tcl, with the cell
# libraries read. Pin directions, clock pins and clock gates come from the
# Liberty views, so a gate is whatever cell the library marks as an
# integrated clock gate.

# ----------------------------------------------------------------------------
# Netlist text
# ----------------------------------------------------------------------------
# One flat module of a gate-level netlist as a dict: masters (instance to
# master), pins (instance to a dict of pin to net), loads (net to a list of
# instance and pin) and ports. An assign joins its two nets under the name
# on its left. Any other statement, or a second module, stops the parse.
proc read_flat_netlist {path top} {
    set in [open [need_file $path]]
    set text [read $in]
    close $in

    regsub -all {/\*.*?\*/} $text " " text
    regsub -all {//[^\n]*} $text " " text

    # Escaped names lose their backslash and closing space, so that names
    # written by synthesis and by the router compare equal.
    regsub -all {\\(\S+)\s} $text {\1 } text

    set masters {}
    set pins    {}
    set loads   {}
    set ports   {}
    set aliases {}
    set modules 0
    set ended   0
    foreach statement [split $text ";"] {
        set statement [string trim $statement]
        if {$statement eq ""} {
            continue
        }
        if {[regexp {^endmodule\s*(.*)$} $statement -> rest]} {
            incr ended
            set statement [string trim $rest]
            if {$statement eq ""} {
                continue
            }
        }
        if {[regexp {^module\s+(\S+?)\s*\(} $statement -> name]} {
            incr modules
            if {$name ne $top || $modules > 1} {
                error "$path holds module $name besides or instead of $top, and only one flat module is read"
            }
            continue
        }
        if {[regexp {^(input|output|inout)\s+(\[[^]]*\]\s*)?(.+)$} $statement -> direction range names]} {
            foreach name [split $names ,] {
                dict set ports [string trim $name] $direction
            }
            continue
        }
        if {[regexp {^(wire|supply0|supply1|tri)\s} $statement]} {
            continue
        }
        if {[regexp {^assign\s+(\S+)\s*=\s*(\S+)$} $statement -> left right]} {
            dict set aliases $right $left
            continue
        }
        if {![regexp {^(\w+)\s+(\S+)\s*\((.*)\)$} $statement -> master instance body]} {
            error "$path: statement [string range $statement 0 80] is not an instance"
        }
        dict set masters $instance $master
        set connections {}
        foreach {- pin net} [regexp -all -inline {\.(\w+)\s*\(\s*([^(){},]*?)\s*\)} $body] {
            if {$net eq "" || [string match {*'*} $net]} {
                continue
            }
            dict set connections $pin $net
        }
        # Buses are joined bit by bit only where synthesis wrote a
        # concatenation of single nets, enough for the SRAM and tile buses.
        foreach {- pin items} [regexp -all -inline {\.(\w+)\s*\(\s*\{([^{}]*)\}\s*\)} $body] {
            set bits [lmap item [split $items ,] { string trim $item }]
            set index [llength $bits]
            foreach net $bits {
                incr index -1
                if {![string match {*'*} $net]} {
                    dict set connections "$pin\[$index\]" $net
                }
            }
        }
        dict set pins $instance $connections
    }
    if {$modules != 1 || $ended != 1} {
        error "$path holds no whole module $top"
    }

    set join [join_aliases $aliases]
    dict for {instance connections} $pins {
        dict for {pin net} $connections {
            dict lappend loads [resolve_alias $join $net] [list $instance $pin]
        }
    }
    dict create masters $masters pins $pins loads $loads ports $ports aliases $join
}

# Each assigned net points at its final name
proc join_aliases {aliases} {
    set join {}
    dict for {right left} $aliases {
        dict set join $right [resolve_alias $aliases $left]
    }
    return $join
}

proc resolve_alias {aliases net} {
    set seen 0
    while {[dict exists $aliases $net] && $seen < 100} {
        set net [dict get $aliases $net]
        incr seen
    }
    return $net
}

# ----------------------------------------------------------------------------
# Library roles
# ----------------------------------------------------------------------------
# Role of a master: gate, pass (buffer or inverter), level (a hardened level
# placed as a netlist instance), memory, register, none (no output, such as
# an antenna diode) or cell. A master that no library holds stops the check.
set master_roles {}

proc master_role {master} {
    if {[dict exists $::master_roles $master]} {
        return [dict get $::master_roles $master]
    }
    if {$master in $::level_masters} {
        dict set ::master_roles $master [dict create role level pins {}]
        return [dict get $::master_roles $master]
    }
    set cell [lindex [get_lib_cells -quiet */$master] 0]
    if {$cell eq ""} {
        error "no library holds the master $master"
    }
    set directions {}
    set clock_pins {}
    foreach pin [get_lib_pins -of_objects $cell] {
        set name [get_name $pin]
        dict set directions $name [get_property $pin direction]
        if {[get_property $pin is_clock]} {
            lappend clock_pins $name
        }
    }
    if {[get_property $cell is_clock_gate]} {
        set role gate
    } elseif {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
        set role pass
    } elseif {"output" ni [dict values $directions]} {
        set role none
    } elseif {$master in $::srams} {
        set role memory
    } elseif {[get_property $cell is_sequential]} {
        set role register
    } else {
        set role cell
    }
    dict set ::master_roles $master [dict create role $role directions $directions clocks $clock_pins]
    return [dict get $::master_roles $master]
}

proc pin_direction {info pin} {
    regsub {\[\d+\]$} $pin {} base
    set directions [dict get $info directions]
    if {[dict exists $directions $pin]} {
        return [dict get $directions $pin]
    }
    if {[dict exists $directions $base]} {
        return [dict get $directions $base]
    }
    return unknown
}

# ----------------------------------------------------------------------------
# Gate sets
# ----------------------------------------------------------------------------
# Synthesis tags a register with the kind of flop it was mapped from, such as
# $_DFFE_PP_. A metal-only change can alter a register's function without
# renaming it, while the new synthesis changes the tag, so sinks are named
# without it.
proc register_name {instance} {
    regsub {\$_[A-Z0-9_]+$} $instance {} name
    return $name
}

# Every input pin that a root clock reaches through buffers, inverters and
# clock gates is a sink: register, memory and level clock pins, the clock
# pins of the gates themselves, and any other input that the clock reaches.
# Each sink maps to its root and the sorted gate instances above it. A gate
# sink does not count itself. Two roots reaching one pin stop the check.
proc gate_sets {netlist roots} {
    set masters [dict get $netlist masters]
    set pins    [dict get $netlist pins]
    set loads   [dict get $netlist loads]
    set aliases [dict get $netlist aliases]
    set sinks   {}
    foreach root $roots {
        if {![dict exists $netlist ports $root]} {
            error "the netlist has no port $root"
        }
        set front [list [list [resolve_alias $aliases $root] {}]]
        set seen  {}
        while {[llength $front]} {
            set next {}
            foreach item $front {
                lassign $item net gates
                if {[dict exists $seen $net]} {
                    continue
                }
                dict set seen $net 1
                if {![dict exists $loads $net]} {
                    continue
                }
                foreach load [dict get $loads $net] {
                    lassign $load instance pin
                    set info [master_role [dict get $masters $instance]]
                    set role [dict get $info role]
                    if {$role eq "none"} {
                        continue
                    }
                    if {$role ne "level" && [pin_direction $info $pin] ne "input"} {
                        continue
                    }
                    set below $gates
                    set kind  $role
                    if {$role eq "gate"} {
                        if {$pin ni [dict get $info clocks]} {
                            set kind enable
                        } else {
                            lappend below $instance
                        }
                    } elseif {$role in {register memory} && $pin ni [dict get $info clocks]} {
                        set kind data
                    }
                    if {$role eq "pass" || ($role eq "gate" && $kind eq "gate")} {
                        dict for {out_pin out_net} [dict get $pins $instance] {
                            if {[pin_direction $info $out_pin] eq "output"} {
                                lappend next [list [resolve_alias $aliases $out_net] $below]
                            }
                        }
                    }
                    if {$role eq "pass"} {
                        continue
                    }
                    set sink [register_name $instance]/$pin
                    if {[dict exists $sinks $sink]} {
                        set other [dict get $sinks $sink]
                        if {[dict get $other instance] ne $instance} {
                            error "$instance and [dict get $other instance] are both named $sink without their suffix"
                        }
                        error "$sink is reached from both [dict get $other root] and $root"
                    }
                    dict set sinks $sink [dict create root $root kind $kind instance $instance gates [lsort -unique $gates]]
                }
            }
            set front $next
        }
    }
    return $sinks
}

# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------
# Pairs name a routed instance that stands for a synthesized one, such as a
# spare cell used by a metal-only change. A pair applies only where its
# routed instance is a sink and its synthesized one is not in the routed
# netlist.
proc apply_pairs {sinks pairs} {
    set applied {}
    foreach {routed synthesized} $pairs {
        set synthesized [register_name $synthesized]
        foreach sink [dict keys $sinks $routed/*] {
            set pin [string range $sink [string length $routed/] end]
            if {[dict exists $sinks $synthesized/$pin]} {
                continue
            }
            dict set sinks $synthesized/$pin [dict get $sinks $sink]
            dict unset sinks $sink
            lappend applied "$routed/$pin as $synthesized/$pin"
        }
    }
    list $sinks $applied
}

# Differences as a list of {sink synthesized routed}, with "-" for a side
# that lacks the sink. Gate sets are shown as the names joined by spaces.
proc compare_gate_sets {synthesized routed} {
    set differences {}
    foreach sink [lsort -dictionary -unique [concat [dict keys $synthesized] [dict keys $routed]]] {
        set before [expr {[dict exists $synthesized $sink] ? [describe_sink [dict get $synthesized $sink]] : "-"}]
        set after  [expr {[dict exists $routed $sink] ? [describe_sink [dict get $routed $sink]] : "-"}]
        if {$before ne $after} {
            lappend differences [list $sink $before $after]
        }
    }
    return $differences
}

proc describe_sink {sink} {
    set gates [dict get $sink gates]
    string cat [dict get $sink root] ": " [expr {[llength $gates] ? [join $gates ", "] : "no gate"}]
}

proc count_kinds {sinks} {
    set counts {}
    dict for {sink info} $sinks {
        dict incr counts [dict get $info kind]
    }
    join [lmap {kind count} [lsort -stride 2 $counts] { string cat "$count $kind" }] ", "
}

# The synthesized netlist of the build that holds a routed netlist, else
# that of the level's own build folder
proc synthesized_netlist {netlist module} {
    set own [file join [file dirname [file dirname $netlist]] synth $module.v]
    if {[file exists $own]} {
        return $own
    }
    level_file $module synth v
}

# Compares one level and gives its verdict as item, with every difference
# in the report and the first ones in the log
proc check_gate_sets {item module synthesized_path routed_path roots pairs} {
    set synthesized [gate_sets [read_flat_netlist $synthesized_path $module] $roots]
    set routed      [gate_sets [read_flat_netlist $routed_path $module] $roots]
    lassign [apply_pairs $routed $pairs] routed applied
    set differences [compare_gate_sets $synthesized $routed]
    set compared [llength [lsort -unique [concat [dict keys $synthesized] [dict keys $routed]]]]
    set gates {}
    dict for {sink info} $synthesized {
        lappend gates {*}[dict get $info gates]
    }
    verdict $item [expr {[llength $differences] == 0 && [dict size $synthesized] > 0}] \
        "[llength $differences] of $compared sinks behind other clock gates or missing, [llength [lsort -unique $gates]] gates on [join $roots {, }]"
    note "      synthesized [dict size $synthesized] sinks ([count_kinds $synthesized]) in $synthesized_path"
    note "      routed      [dict size $routed] sinks ([count_kinds $routed]) in $routed_path"
    foreach pair $applied {
        note "      paired $pair"
    }
    if {[llength $differences]} {
        quiet_note ""
        quiet_note [format "%-52s  %-40s  %s" sink synthesized routed]
    }
    set index 0
    foreach difference $differences {
        lassign $difference sink before after
        set line [format "%-52s  %-40s  %s" $sink $before $after]
        if {[incr index] <= $::shown} {
            note "      $line"
        } else {
            quiet_note $line
        }
    }
    if {[llength $differences] > $::shown} {
        note "      [expr {[llength $differences] - $::shown}] more differences in the report"
    }
}
