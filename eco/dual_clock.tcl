# ============================================================================
# dual_clock.tcl
# SRAM clock pins moved ahead for the 135 MHz grade
# ============================================================================

source [file join [file dirname [info script]] .. flow pea_slice setup.tcl]

read_timing_views
read_db $::env(FLOW_START)
read_constraints 1
read_corner_spefs $::env(FLOW_START_SPEF)
file mkdir [stage_dir clock]

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
# The clock check holds every SRAM clock pin to at most 0.30 ns ahead of the
# tiles' mean flop arrival at the slow corner (3.306 ns in release 1.5, and
# no edit here reaches a tile). The stage keeps each pin between 0.20 and
# 0.27 ns ahead. The SRAMs that hold the 7.4 ns grade are the PE SRAMs and
# the store.
set tiles_mean_ns    3.306
set earliest_ns      [expr {$tiles_mean_ns - 0.27}]
set latest_ns        [expr {$tiles_mean_ns - 0.20}]
set advanced_srams   {u_pemem* u_store.u_sram.u_macro}
set leaf_sizes       {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}

# ----------------------------------------------------------------------------
# Tree edits
# ----------------------------------------------------------------------------
proc late_arrival {pin_name} {
    get_property [get_pins $pin_name] arrival_max_rise
}

proc matches_any {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

proc is_tree_buffer {inst} {
    string match sg13g2_buf_* [[$inst getMaster] getName]
}

proc driver_of {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        return ""
    }
    return [$driver getInst]
}

# The buffer that drives an SRAM clock pin alone
proc leaf_buffer {sram} {
    set net  [[$sram findITerm A_CLK] getNet]
    set leaf [driver_of $net]
    if {$leaf eq "" || ![is_tree_buffer $leaf] || [llength [$net getITerms]] != 2} {
        error "dual: [$sram getName] has no buffer of its own on its clock pin"
    }
    return $leaf
}

proc advanced_sram_list {} {
    set srams {}
    foreach inst [sram_instances] {
        if {[matches_any [$inst getName] $::advanced_srams]} {
            lappend srams $inst
        }
    }
    return $srams
}

# Each SRAM's own leaf buffer takes its input from the net above its parent
# buffer, one level up its own branch, so the pin skips one buffer and stays
# behind the same clock gates. The parent keeps its other loads. A weak
# driver of that net is made a buf_8, since it now also drives the leaf
# buffers' wires.
set before_arrivals {}
foreach sram [advanced_sram_list] {
    dict set before_arrivals [$sram getName] [late_arrival [$sram getName]/A_CLK]
}

set places_before [record_places]
set changed_nets {}
set moves {}
set upsized {}
foreach sram [advanced_sram_list] {
    set leaf   [leaf_buffer $sram]
    set parent [driver_of [[$leaf findITerm A] getNet]]
    if {$parent eq "" || ![is_tree_buffer $parent]} {
        error "dual: the leaf buffer of [$sram getName] hangs on no tree buffer"
    }
    set old_net   [[$leaf findITerm A] getNet]
    set upper_net [[$parent findITerm A] getNet]
    [$leaf findITerm A] disconnect
    [$leaf findITerm A] connect $upper_net
    lappend changed_nets $old_net $upper_net
    dict set moves [$sram getName] [$parent getName]

    set driver [driver_of $upper_net]
    if {$driver ne "" && [is_tree_buffer $driver] && [[$driver getMaster] getName] in {sg13g2_buf_1 sg13g2_buf_2}} {
        replace_cell [$driver getName] sg13g2_buf_8
        lappend upsized [$driver getName]
        puts "dual: [$driver getName] made a buf_8"
    }
}
remove_fillers
detailed_placement
lappend changed_nets {*}[touched_nets $places_before]

# ----------------------------------------------------------------------------
# Route and extract
# ----------------------------------------------------------------------------
proc route_changed {nets} {
    remove_fillers
    global_route -start_incremental
    remove_wires [lsort -unique $nets]
    global_route -end_incremental
    detailed_route -output_drc [stage_dir clock]/drc.rpt \
        -bottom_routing_layer [lindex [split $::signal_layers -] 0] \
        -top_routing_layer    [lindex [split $::signal_layers -] 1] \
        -verbose 1
    filler_placement $::fill_cells
    global_connect
    extract_parasitics -ext_model_file $::platform_dir/IHP_rcx_patterns.rules
    write_spef [stage_dir clock]/$::block.spef
    read_corner_spefs [stage_dir clock]/$::block.spef
}

route_changed $changed_nets

# ----------------------------------------------------------------------------
# Leaf sizes
# ----------------------------------------------------------------------------
# A pin that lands outside its window gets the next smaller or larger leaf
# buffer, one step a round, on extracted wires each time. A pin that is
# still too early behind the smallest leaf takes a buf_4 back as the driver
# that was made a buf_8 above it.
for {set round 1} {$round <= 6} {incr round} {
    set before [record_places]
    set resized 0
    foreach sram [advanced_sram_list] {
        set arrival [late_arrival [$sram getName]/A_CLK]
        set leaf    [leaf_buffer $sram]
        set index   [lsearch -exact $::leaf_sizes [[$leaf getMaster] getName]]
        if {$arrival < $earliest_ns && $index == 0} {
            set driver [driver_of [[$leaf findITerm A] getNet]]
            if {[$driver getName] in $upsized && [[$driver getMaster] getName] eq "sg13g2_buf_8"} {
                replace_cell [$driver getName] sg13g2_buf_4
                puts "dual: [$driver getName] made a buf_4 again"
                incr resized
            }
            continue
        }
        if {$arrival < $earliest_ns && $index > 0} {
            incr index -1
        } elseif {$arrival > $latest_ns && $index >= 0 && $index < [llength $::leaf_sizes] - 1} {
            incr index
        } else {
            continue
        }
        replace_cell [$leaf getName] [lindex $::leaf_sizes $index]
        incr resized
    }
    puts "dual: round $round, $resized leaf buffers resized"
    if {$resized == 0} {
        break
    }
    remove_fillers
    detailed_placement
    route_changed [touched_nets $before]
}
save_stage clock

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set report [open [stage_dir clock]/sram_clock.rpt w]
puts $report [format "%-32s %8s %8s %8s  %-14s %s" SRAM before after advance leaf "skipped buffer"]
foreach sram [advanced_sram_list] {
    set name [$sram getName]
    set before [dict get $before_arrivals $name]
    set parent [dict get $moves $name]
    set after [late_arrival $name/A_CLK]
    puts $report [format "%-32s %8.3f %8.3f %8.3f  %-14s %s" $name $before $after \
                      [expr {$tiles_mean_ns - $after}] [[[leaf_buffer $sram] getMaster] getName] $parent]
}
close $report
puts [read [open [stage_dir clock]/sram_clock.rpt]]
report_stage clock
