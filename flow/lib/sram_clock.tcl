# ============================================================================
# sram_clock.tcl
# SRAM clock pins moved ahead on the tree
# ============================================================================

# The tree builder balances an SRAM clock pin against the registers, but the
# SRAM's read paths, the binding paths of the slice, want it clocked ahead of
# the registers that capture its data, and its 0.39 ns hold time at the fast
# corner wants the same. The clock check allows an SRAM pin up to 0.30 ns
# ahead of the tiles' mean arrival at the slow corner.

proc pin_arrival {pin} {
    get_property $pin arrival_max_rise
}

proc median {values} {
    set values [lsort -real $values]
    lindex $values [expr {[llength $values] / 2}]
}

# Median clock arrival of the slice's own registers, spares left out
proc register_median {} {
    set times {}
    foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ sg13g2_sdfrbp*" *] -filter "lib_pin_name == CLK"] {
        if {![string match "${::spare_prefix}*" [get_full_name $pin]]} {
            set time [pin_arrival $pin]
            if {$time ne "" && $time ne "INF"} {
                lappend times $time
            }
        }
    }
    median $times
}

# Median clock arrival of the registers that the SRAM's read data reaches
proc capture_median {sram} {
    set times {}
    foreach path [find_timing_paths -from [get_pins $sram/A_CLK] -path_delay max \
                      -group_path_count 256 -endpoint_path_count 1] {
        set clock_pin [get_pins -of_objects [get_cells -of_objects [get_property $path endpoint]] \
                           -filter "lib_pin_name == CLK"]
        if {$clock_pin ne ""} {
            lappend times [pin_arrival $clock_pin]
        }
    }
    median $times
}

proc sram_instances {} {
    set srams {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match RM_* [[$inst getMaster] getName]]} {
            lappend srams $inst
        }
    }
    return $srams
}

# Name, clock pin, its arrival and its target arrival of one SRAM
proc sram_clock_pin {inst lead} {
    set name [$inst getName]
    set pin  [get_pins $name/A_CLK]
    list $name [$inst findITerm A_CLK] $pin [pin_arrival $pin] [expr {[capture_median $name] - $lead}]
}

proc move_clock_pin {iterm net} {
    $iterm disconnect
    $iterm connect $net
}

# A tree buffer that a move left with no load goes
proc remove_idle_buffer {net} {
    if {[llength [$net getITerms]] == 1} {
        odb::dbInst_destroy [[$net getFirstOutput] getInst]
        odb::dbNet_destroy $net
    }
}

# Right after the tree: each SRAM pin moves past a buffer that drives it
# alone, while it lags its capture registers less the lead and stays no
# earlier than the bound.
proc bypass_sram_buffers {lead earliest} {
    foreach inst [sram_instances] {
        lassign [sram_clock_pin $inst $lead] name iterm pin start target
        while {[pin_arrival $pin] > $target} {
            set net    [$iterm getNet]
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" || [llength [$net getITerms]] != 2} {
                break
            }
            set buffer [$driver getInst]
            if {![string match sg13g2_buf_* [[$buffer getMaster] getName]]
                || [pin_arrival [get_pins [$buffer getName]/A]] < $earliest} {
                break
            }
            move_clock_pin $iterm [[$buffer findITerm A] getNet]
            remove_idle_buffer $net
            estimate_parasitics -placement
        }
        puts [format "clock: %-40s %.3f to %.3f ns, target %.3f ns" $name $start [pin_arrival $pin] $target]
    }
}
