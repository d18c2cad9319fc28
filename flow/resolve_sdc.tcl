# ============================================================================
# resolve_sdc.tcl
# Hand-off constraints with the port reference pin resolved
# ============================================================================

source [file join [file dirname [info script]] $::env(FLOW_BLOCK) setup.tcl]

set sdc      $::env(RESOLVE_SDC)
set work     $::env(RESOLVE_WORK)
set database [stage_dir final]/$block.odb
set mode     [file rootname [file tail $sdc]]
set corner   [expr {[info exists ::env(RESOLVE_CORNER)] ? $::env(RESOLVE_CORNER) : ""}]
file mkdir $work

set handle [open $sdc]
set text   [read $handle]
close $handle

set helper_line {source /opt/signoff/sdc.tcl}
set clocks [lsort -unique [lmap {match name} [regexp -all -inline {\[at_mean_arrival (\w+)\]} $text] { set name }]]
if {[llength $clocks] == 0 || [string first $helper_line $text] < 0} {
    error "resolve_sdc: $sdc has no port reference to resolve"
}

# ----------------------------------------------------------------------------
# Clock latencies and the helper's reference at one corner
# ----------------------------------------------------------------------------
# The project's constraints are read as the port reference check and
# sign-off read them, so that the sign-off helper names its reference
# register in the same state; the copy takes that register. A copy that
# chose on its own measurement named another register within a picosecond
# of the mean at the typical corner of layout N16, whose share of the tree
# with a port's register moved that port's slack by 0.150 ns. The
# latencies of every register are measured after, for the report and the
# check's fault case.
proc measure_corner {corner} {
    read_timing_views $corner
    read_db $::database
    write_corner_spef [stage_dir final]/$::block.spef $corner $::work/${::block}_$corner.spef
    read_spef $::work/${::block}_$corner.spef

    unset -nocomplain ::env(PEA_SCAN_FREE) ::env(PEA_NO_DRIVERS)
    set ::clock_tree_built 1
    read_sdc $::sdc
    set helper [open $::work/${::mode}_$corner.helper w]
    foreach {match variable clock} [regexp -all -inline {set (\w+)\s+\[at_mean_arrival (\w+)\]} $::text] {
        set value [set ::$variable]
        if {[lindex $value 2] ne "-reference_pin" || [catch {get_full_name [lindex $value end]} name]} {
            error "resolve_sdc: the helper gave no reference pin of $clock at $corner: $value"
        }
        puts $helper [list $clock $name]
    }
    close $helper
    set_propagated_clock [all_clocks]

    set block [ord::get_db_block]
    set out [open $::work/${::mode}_$corner.latency w]
    foreach clock $::clocks {
        set head "($clock ^) r "
        set count 0
        foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
            set cell [get_full_name [$pin instance]]
            if {[[[$block findInst $cell] getMaster] isBlock]} {
                continue
            }
            # Clock gates and dividers pass the clock on and are no sinks
            set outputs [get_pins -of_objects [$pin instance] -filter "direction == output"]
            if {1 in [lmap output $outputs { get_property $output is_clock }]} {
                continue
            }
            with_output_to_variable report [list report_arrival -digits 6 $pin]
            set at [string first $head $report]
            if {$at < 0} {
                continue
            }
            if {[scan [string range $report $at+[string length $head] end] %f:%f early late] != 2} {
                error "resolve_sdc: unread arrival at [get_full_name $pin]: $report"
            }
            puts $out [list $clock [get_full_name $pin] [expr {($early + $late) / 2.0}]]
            incr count
        }
        if {$count == 0} {
            error "resolve_sdc: no register of $clock at $corner"
        }
        puts "resolve_sdc: $::mode $corner $clock $count registers"
    }
    close $out
}

# ----------------------------------------------------------------------------
# Reference pin
# ----------------------------------------------------------------------------
# A copy is written for each corner with that corner alone, because sign-off
# chooses at each corner on its own, and one register for all corners moved
# port slacks by up to 0.22 ns on the 2.0 slice. The copy names the
# helper's register at that corner. Each register's distance from the mean
# latency of its clock is reported, and the check's fault case takes the
# register farthest from the mean instead. Equal distances go to the first
# name, so that the fault case is repeatable.
proc helper_pins {corner} {
    set pins {}
    set handle [open $::work/${::mode}_$corner.helper]
    while {[gets $handle line] >= 0} {
        lassign $line clock pin
        dict set pins $clock $pin
    }
    close $handle
    return $pins
}

proc choose_pins {corners} {
    set latency {}
    foreach corner $corners {
        set handle [open $::work/${::mode}_$corner.latency]
        while {[gets $handle line] >= 0} {
            lassign $line clock pin time
            dict set latency $clock $corner $pin $time
        }
        close $handle
    }

    set chosen {}
    foreach clock $::clocks {
        set distance {}
        foreach corner $corners {
            if {![dict exists $latency $clock $corner]} {
                error "resolve_sdc: no latency of $clock at $corner"
            }
            set times [dict get $latency $clock $corner]
            set mean  [expr {[tcl::mathop::+ {*}[dict values $times]] / [dict size $times]}]
            dict for {pin time} $times {
                dict lappend distance $pin [expr {abs($time - $mean)}]
            }
        }
        set ranked {}
        dict for {pin gaps} $distance {
            if {[llength $gaps] == [llength $corners]} {
                lappend ranked [list $pin [tcl::mathfunc::max {*}$gaps]]
            }
        }
        if {$::farthest} {
            lassign [lindex [lsort -real -decreasing -index 1 [lsort -index 0 $ranked]] 0] pin gap
        } else {
            if {[llength $corners] != 1 || ![dict exists [helper_pins $corners] $clock]} {
                error "resolve_sdc: no reference of the helper for $clock at $corners"
            }
            set pin [dict get [helper_pins $corners] $clock]
            set gap [lindex [lsearch -inline -exact -index 0 $ranked $pin] 1]
            if {$gap eq ""} {
                error "resolve_sdc: the helper's reference $pin of $clock is no measured register"
            }
        }
        puts [format "resolve_sdc: %s %s reference %s, %.1f ps from the mean at worst" $::mode $clock $pin [expr {$gap * 1000}]]
        dict set chosen $clock $pin
    }
    return $chosen
}

# Brackets in instance names are escaped, so that get_pins takes the name
# as it stands and not as a pattern.
proc pin_reference {pin} {
    string map {[ \\[ ] \\]} $pin
}

proc write_resolved {path chosen corners} {
    dict for {clock pin} $chosen {
        if {[llength [get_pins [pin_reference $pin]]] != 1} {
            error "resolve_sdc: $pin does not name one pin"
        }
    }

    set resolved $::text
    regsub -all -line "^[string map {. \\.} $::helper_line]\$" $resolved \
        "# Port reference resolved on the final database below" resolved
    dict for {clock pin} $chosen {
        set words "\[list -clock $clock -reference_pin \[get_pins {[pin_reference $pin]}\]\]"
        set resolved [string map [list "\[at_mean_arrival $clock\]" $words] $resolved]
    }

    set rule [string repeat = 76]
    set handle [open $path.part w]
    puts $handle "# $rule"
    puts $handle "# [file tail $path]"
    puts $handle "# Port budgets against fixed reference registers"
    puts $handle "# $rule"
    puts $handle "# Generated by flow/resolve_sdc.tcl (make handoff-resolved-sdc) from"
    puts $handle "# $::sdc on $::database,"
    puts $handle "# with the register nearest the mean clock latency at the [join $corners {, }]"
    puts $handle "# corners, as the project's file chooses it. Do not edit. Below is that"
    puts $handle "# file with the reference resolved."
    puts $handle ""
    puts -nonewline $handle $resolved
    close $handle
    file rename -force $path.part $path
}

# RESOLVE_FARTHEST takes the register farthest from the mean instead, as a
# wrong reference for the check's fault case.
set farthest [expr {[info exists ::env(RESOLVE_FARTHEST)] && $::env(RESOLVE_FARTHEST)}]

set corners_all {slow typ fast}
if {$corner ne ""} {
    measure_corner $corner
} else {
    read_timing_views typ
    read_db $::database
    foreach each $corners_all {
        write_resolved $::env(RESOLVE_OUT)_$each.sdc [choose_pins [list $each]] [list $each]
        puts "resolve_sdc: $::env(RESOLVE_OUT)_$each.sdc"
    }
}
