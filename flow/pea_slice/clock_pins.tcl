# ============================================================================
# clock_pins.tcl
# SRAM and tile clock pins set on the built tree
# ============================================================================

# The tree builder balances every sink on the same arrival, and a tile on
# its last flop. The slice wants each PE SRAM and the store clocked ahead of
# the tiles' mean flop arrival, for its read paths and its 0.39 ns hold time
# at the fast corner, and the tiles' mean in the middle of the top's own
# registers. Arrivals are late rise times of the session's corner.

proc pin_arrival {pin} {
    get_property $pin arrival_max_rise
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

proc master_of {inst} {
    [$inst getMaster] getName
}

proc is_tree_buffer {inst} {
    string match sg13g2_buf_* [master_of $inst]
}

proc driver_of {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        return ""
    }
    $driver getInst
}

proc load_count {net} {
    expr {[llength [$net getITerms]] - ([$net getFirstOutput] eq "NULL" ? 0 : 1)}
}

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------
# The slice's own clk registers, spares left out
proc register_arrivals {{skip {}}} {
    set times {}
    foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ sg13g2_sdfrbp*" *] -filter "lib_pin_name == CLK"] {
        if {[string match "${::spare_prefix}*" [get_full_name $pin]]} {
            continue
        }
        if {[dict exists $skip [get_full_name [get_cells -of_objects $pin]]]} {
            continue
        }
        if {[lsearch -exact [lmap clock [get_property $pin clocks] {get_full_name $clock}] clk] < 0} {
            continue
        }
        set time [pin_arrival $pin]
        if {$time ne "" && $time ne "INF"} {
            lappend times $time
        }
    }
    return $times
}

proc tile_instances {} {
    set tiles {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[master_of $inst] eq "pea_tile"} {
            lappend tiles $inst
        }
    }
    lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $tiles
}

# The tiles' mean flop arrival is their mean clock pin arrival and the
# tile's own mean insertion at the corner
proc tiles_mean {} {
    set times [lmap tile [tile_instances] {pin_arrival [get_pins [$tile getName]/clk]}]
    expr {[mean $times] + $::tile_flop_insertion}
}

proc sram_instances {} {
    set srams {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match RM_* [master_of $inst]]} {
            lappend srams $inst
        }
    }
    lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $srams
}

proc matches_any {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

proc advanced_srams {} {
    set srams {}
    foreach sram [sram_instances] {
        if {[matches_any [$sram getName] $::advanced_srams]} {
            lappend srams $sram
        }
    }
    return $srams
}

# The driver of an SRAM's own branch
proc branch_driver {sram} {
    set driver [driver_of [[$sram findITerm A_CLK] getNet]]
    if {$driver eq "" || ![string match sram_clkdrv_* [$driver getName]]} {
        return ""
    }
    return $driver
}

proc sram_arrival {sram} {
    pin_arrival [get_pins [$sram getName]/A_CLK]
}

# ----------------------------------------------------------------------------
# Sizing
# ----------------------------------------------------------------------------
# Each size of a driver is tried in place and the one whose load pin lands
# nearest its target is kept. A resize leaves the wires' parasitics as they
# are, so this holds on extracted wires as on estimated ones.
proc size_for_target {driver pin target sizes} {
    set best ""
    foreach size $sizes {
        replace_cell [$driver getName] $size
        set gap [expr {abs([pin_arrival $pin] - $target)}]
        if {$best eq "" || $gap < [lindex $best 1]} {
            set best [list $size $gap]
        }
    }
    replace_cell [$driver getName] [lindex $best 0]
    lindex $best 0
}

# ----------------------------------------------------------------------------
# Tile clock pins
# ----------------------------------------------------------------------------
# Each tile pin keeps a strong leaf buffer of its own, since a weak one
# slows the edge at the pin and with it the tile's own insertion. A delay
# buffer ahead of the leaf, sized for the shift, moves the tiles' mean to
# the middle of the top registers' arrivals.
proc tile_leaf {tile} {
    set net  [[$tile findITerm clk] getNet]
    set leaf [driver_of $net]
    if {$leaf eq "" || ![is_tree_buffer $leaf] || [load_count $net] != 1} {
        error "clock: [$tile getName] has no leaf buffer of its own"
    }
    return $leaf
}

proc tile_delay {tile} {
    set delay [driver_of [[[tile_leaf $tile] findITerm A] getNet]]
    if {$delay eq "" || ![string match tile_clkdly_* [$delay getName]]} {
        return ""
    }
    return $delay
}

# A delay buffer PREFIX_INDEX of MASTER placed on the cell BESIDE, with its
# output net PREFIX_net_INDEX, not yet connected
proc new_delay {prefix index master beside} {
    set net   [odb::dbNet_create [ord::get_db_block] "${prefix}_net_$index"]
    $net setSigType CLOCK
    set delay [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] "${prefix}_$index"]
    $delay setLocation {*}[$beside getLocation]
    $delay setPlacementStatus PLACED
    list $delay $net
}

proc add_tile_delay {tile index} {
    set leaf   [tile_leaf $tile]
    set above  [[$leaf findITerm A] getNet]
    lassign [new_delay tile_clkdly $index [lindex $::tile_delay_sizes end] $leaf] delay net
    [$leaf findITerm A] disconnect
    [$leaf findITerm A] connect $net
    [$delay findITerm A] connect $above
    [$delay findITerm X] connect $net
    return $delay
}

# The registers behind delayed gates are left out, since their delay
# buffers follow the tiles' mean, which would then chase them.
proc register_middle {} {
    set skip {}
    foreach gate [concat [capture_gates] [launch_gates]] {
        foreach inst [sinks_below [[output_iterm $gate] getNet]] {
            dict set skip [get_full_name [get_cells [$inst getName]]] 1
        }
    }
    set registers [register_arrivals $skip]
    expr {([tcl::mathfunc::min {*}$registers] + [tcl::mathfunc::max {*}$registers]) / 2}
}

# At the tree, a shift of more than the tolerance adds the delay buffers.
# On later rounds only their sizes change.
proc centre_tiles {{add_delays 0}} {
    set shift [expr {[register_middle] - [tiles_mean]}]
    set index 0
    foreach tile [tile_instances] {
        replace_cell [[tile_leaf $tile] getName] $::tile_leaf_cell
        if {$add_delays && [tile_delay $tile] eq "" && $shift > $::tile_clock_tolerance} {
            add_tile_delay $tile $index
        }
        incr index
    }
    if {$add_delays} {
        estimate_parasitics -placement
        set shift [expr {[register_middle] - [tiles_mean]}]
    }
    # Every pin aims at the same arrival, the pins' mean moved by the
    # shift, which also keeps the four pins within their own spread.
    set target [expr {[mean [lmap tile [tile_instances] {pin_arrival [get_pins [$tile getName]/clk]}]] + $shift}]
    foreach tile [tile_instances] {
        set delay [tile_delay $tile]
        set pin   [get_pins [$tile getName]/clk]
        set before [pin_arrival $pin]
        if {$delay ne ""} {
            size_for_target $delay $pin $target $::tile_delay_sizes
        }
        puts [format "clock: %-8s clk pin %.3f to %.3f ns, delay %s" [$tile getName] $before [pin_arrival $pin] \
                  [expr {$delay eq "" ? "none" : [master_of $delay]}]]
    }
    set registers [register_arrivals]
    puts [format "clock: top registers %.3f to %.3f ns, tiles' mean %.3f ns" \
              [tcl::mathfunc::min {*}$registers] [tcl::mathfunc::max {*}$registers] [tiles_mean]]
}

# ----------------------------------------------------------------------------
# SRAM branches
# ----------------------------------------------------------------------------
# The buffers above an SRAM clock pin up to the first cell that is not a
# tree buffer, a clock gate or the root, as net and driver from the pin up
proc buffer_chain {sram} {
    set chain {}
    set iterm [$sram findITerm A_CLK]
    while {1} {
        set net    [$iterm getNet]
        set driver [driver_of $net]
        lappend chain [list $net $driver]
        if {$driver eq "" || ![is_tree_buffer $driver]} {
            break
        }
        set iterm [$driver findITerm A]
    }
    return $chain
}

# Buffers left with no load after a move go, up the chain
proc remove_idle_chain {net} {
    while {[load_count $net] == 0} {
        set driver [driver_of $net]
        if {$driver eq "" || ![is_tree_buffer $driver]} {
            break
        }
        set above [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $above
    }
}

# Each advanced SRAM gets a driver of its own. It first taps the net above
# the SRAM's own leaf buffer, which goes, and choose_branches then moves it
# up the chain. Every tap stays behind the same clock gates. The driver
# stands beside the buffer of its tap net, which then sees one short load
# more, and drives the wire to the SRAM.
proc branch_srams {} {
    set index 0
    foreach sram [advanced_srams] {
        set chain  [buffer_chain $sram]
        set level  [expr {min(1, [llength $chain] - 1)}]
        lassign [lindex $chain $level] tap tap_driver
        set branch [odb::dbNet_create [ord::get_db_block] "sram_clknet_$index"]
        $branch setSigType CLOCK
        set driver [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $::sram_branch_cell] \
                        "sram_clkdrv_$index"]
        $driver setLocation {*}[expr {$tap_driver ne "" ? [$tap_driver getLocation] : [$sram getLocation]}]
        $driver setPlacementStatus PLACED
        [$driver findITerm A] connect $tap
        [$driver findITerm X] connect $branch
        set old [[$sram findITerm A_CLK] getNet]
        [$sram findITerm A_CLK] disconnect
        [$sram findITerm A_CLK] connect $branch
        remove_idle_chain $old
        incr index
    }
}

# Within the advance window each branch takes the tap and driver size that
# leave its read paths the most setup slack. A tap further than the reach
# from the SRAM's clock pin is not tried, since a long branch was found up
# to 0.18 ns earlier once extracted than estimated. Only strong drivers are tried
# at the tree, because a weak one on a long branch was found 0.4 ns off
# its extracted arrival, and the trim on extracted wires has the sizes on
# either side. A higher tap lands earlier but
# shares less of the tree with the registers that capture the read data,
# so it also carries more of the derate, and only the timer can weigh the
# two. Outside the window the nearest advance to the aim wins.
proc read_slack {sram} {
    set paths [find_timing_paths -from [get_pins [$sram getName]/A_CLK] -path_delay max -group_path_count 1]
    if {[llength $paths] == 0} {
        return 1e9
    }
    get_property [lindex $paths 0] slack
}

# A branch taps its net through a number of delay buffers ahead of its
# driver, all standing at the tap
proc branch_delays {driver} {
    set delays {}
    set above [driver_of [[$driver findITerm A] getNet]]
    while {$above ne "" && [string match sram_clkdly_* [$above getName]]} {
        lappend delays $above
        set above [driver_of [[$above findITerm A] getNet]]
    }
    return $delays
}

proc connect_branch {driver net location {delays 0} {estimate 1}} {
    foreach delay [branch_delays $driver] {
        set output [[$delay findITerm X] getNet]
        odb::dbInst_destroy $delay
        odb::dbNet_destroy $output
    }
    set input $net
    for {set step 0} {$step < $delays} {incr step} {
        set name  "sram_clkdly_[string range [$driver getName] 12 end]_$step"
        set delay [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $::sram_delay_cell] $name]
        set next  [odb::dbNet_create [ord::get_db_block] "${name}_net"]
        $next setSigType CLOCK
        $delay setLocation {*}$location
        $delay setPlacementStatus PLACED
        [$delay findITerm A] connect $input
        [$delay findITerm X] connect $next
        set input $next
    }
    [$driver findITerm A] disconnect
    [$driver findITerm A] connect $input
    $driver setLocation {*}$location
    if {$estimate} {
        estimate_parasitics -placement
    }
}

# Score of the branch as it stands: in the window, its slack; outside, a
# large loss by its distance from the window
proc branch_score {sram} {
    set advance [expr {[tiles_mean] - [sram_arrival $sram]}]
    set low     [expr {$::sram_clock_advance - $::sram_clock_window}]
    set high    [expr {$::sram_clock_advance + $::sram_clock_window}]
    if {$advance >= $low && $advance <= $high} {
        return [read_slack $sram]
    }
    expr {-1000 - abs($advance - $::sram_clock_advance)}
}

proc best_size {driver sram sizes} {
    set best ""
    foreach size $sizes {
        replace_cell [$driver getName] $size
        set score [branch_score $sram]
        if {$best eq "" || $score > [lindex $best 1]} {
            set best [list $size $score]
        }
    }
    replace_cell [$driver getName] [lindex $best 0]
    return $best
}

# Taps from the first net above the pin up to the last tree buffer's input
proc choose_branches {} {
    foreach sram [advanced_srams] {
        set driver [branch_driver $sram]
        set own    [buffer_chain_from $driver]
        set gates  [gates_above [lindex $own 0 0]]
        set taps   $own
        if {[matches_any [$sram getName] $::sram_capture_taps]} {
            foreach link [capture_taps $sram] {
                if {[gates_above [lindex $link 0]] eq $gates && [lsearch -exact -index 0 $taps [lindex $link 0]] < 0} {
                    lappend taps $link
                }
            }
        }
        set best ""
        set pin [clock_pin_location $sram]
        foreach link $taps {
            lassign $link net location
            set reach [distance $location $pin]
            if {$reach > $::sram_tap_reach_um && $link ne [lindex $taps 0]} {
                continue
            }
            set near [expr {$reach <= $::sram_near_um}]
            for {set delays 0} {$delays <= $::sram_tap_delays} {incr delays} {
                connect_branch $driver $net $location $delays
                lassign [best_size $driver $sram [expr {$near ? $::sram_trim_sizes : $::sram_branch_sizes}]] size score
                if {$best eq "" || $score > [lindex $best 2]} {
                    set best [list $net $location $score $size $delays]
                }
                if {[tiles_mean] - [sram_arrival $sram] < $::sram_clock_advance - $::sram_clock_window} {
                    break
                }
            }
        }
        lassign $best net location score size delays
        connect_branch $driver $net $location $delays
        replace_cell [$driver getName] $size
        remove_idle_chain [lindex $own 0 0]
        puts [format "clock: %-32s taps %s with %s and %d delays of %d taps, advance %.3f ns, read slack %.3f ns" \
                  [$sram getName] [$net getName] $size $delays [llength $taps] [expr {[tiles_mean] - [sram_arrival $sram]}] \
                  [read_slack $sram]]
    }
}

proc clock_pin_location {sram} {
    set box [[$sram findITerm A_CLK] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {from to} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    expr {(abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])) / double($dbu)}
}

# Clock gates above a net, from the nearest up
proc gates_above {net} {
    set gates {}
    while {1} {
        set driver [driver_of $net]
        if {$driver eq ""} {
            return $gates
        }
        if {![is_tree_buffer $driver]} {
            lappend gates [$driver getName]
            set input [$driver findITerm CLK]
            if {$input eq "NULL"} {
                return $gates
            }
        } else {
            set input [$driver findITerm A]
        }
        set net [$input getNet]
    }
}

# The nets on the clock path of the register that ends the SRAM's worst
# read path, from the register up, each with the place of its driver. A
# tap there shares that path with the capture, so the timer credits it
# back from the derate. The store needs it, since its instruction register
# sits behind a unit gate that leaves the tree near the root. The PE SRAMs
# share their tile's gate with their read registers, and taps off their
# own chain were found up to 0.13 ns earlier once extracted than estimated.
proc capture_taps {sram} {
    set paths [find_timing_paths -from [get_pins [$sram getName]/A_CLK] -path_delay max -group_path_count 1]
    if {[llength $paths] == 0} {
        return {}
    }
    set endpoint [get_full_name [get_cells -of_objects [get_property [lindex $paths 0] endpoint]]]
    set inst     [[ord::get_db_block] findInst $endpoint]
    set iterm    [$inst findITerm CLK]
    set links    {}
    while {$iterm ne "NULL"} {
        set net    [$iterm getNet]
        set driver [driver_of $net]
        if {$driver eq ""} {
            break
        }
        lappend links [list $net [$driver getLocation]]
        set iterm [$driver findITerm [expr {[is_tree_buffer $driver] ? "A" : "CLK"}]]
    }
    return $links
}

# The nets that a branch driver can tap on its own chain, each with the
# place of its driver: its own tap and every net above it through tree
# buffers
proc buffer_chain_from {driver} {
    set links {}
    set net [[$driver findITerm A] getNet]
    while {1} {
        set above [driver_of $net]
        lappend links [list $net [expr {$above eq "" ? [$driver getLocation] : [$above getLocation]}]]
        if {$above eq "" || ![is_tree_buffer $above] || [llength $links] >= $::sram_tap_levels} {
            break
        }
        set net [[$above findITerm A] getNet]
    }
    return $links
}

# On extracted wires the sizes of the driver and of its delay buffers
# change, and one delay buffer may be added or taken away, which the
# timer sees without wire on its short net, since it stands at the
# driver. A change must gain a little, so that the rounds settle. Returns
# the nets whose wires must be routed again.
proc size_srams {{counts 1}} {
    set nets {}
    foreach sram [advanced_srams] {
        set driver [branch_driver $sram]
        if {$driver eq ""} {
            error "clock: [$sram getName] has no branch of its own"
        }
        set delays   [branch_delays $driver]
        set first    [lindex [concat $driver $delays] end]
        set tap      [[$first findITerm A] getNet]
        set location [$driver getLocation]
        set before   [list [llength $delays] [lmap inst [concat $driver $delays] {master_of $inst}]]
        set best     ""
        set choices [list [llength $delays]]
        if {$counts} {
            lappend choices [expr {[llength $delays] + 1}] [expr {[llength $delays] - 1}]
        }
        foreach count $choices {
            if {$count < 0 || $count > $::sram_tap_delays} {
                continue
            }
            connect_branch $driver $tap $location $count 0
            set delays [branch_delays $driver]
            foreach delay_size [expr {$count ? $::sram_delay_sizes : [list {}]}] {
                foreach delay $delays {
                    replace_cell [$delay getName] $delay_size
                }
                lassign [best_size $driver $sram $::sram_trim_sizes] size score
                if {$best eq "" || $score > [lindex $best 3] + $::sram_trim_gain} {
                    set best [list $count $delay_size $size $score]
                }
            }
        }
        lassign $best count delay_size size
        connect_branch $driver $tap $location $count 0
        foreach delay [branch_delays $driver] {
            replace_cell [$delay getName] $delay_size
        }
        replace_cell [$driver getName] $size
        set delays [branch_delays $driver]
        puts [format "clock: %-32s %d delays %s, driver %s, advance %.3f ns, read slack %.3f ns" [$sram getName] \
                  $count [expr {$count ? $delay_size : "-"}] $size [expr {[tiles_mean] - [sram_arrival $sram]}] [read_slack $sram]]
        if {[list [llength $delays] [lmap inst [concat $driver $delays] {master_of $inst}]] ne $before} {
            lappend nets $tap [[$driver findITerm A] getNet] [[$driver findITerm X] getNet]
            foreach delay $delays {
                lappend nets [[$delay findITerm X] getNet]
            }
        }
    }
    return $nets
}

proc srams_in_window {} {
    foreach sram [advanced_srams] {
        set advance [expr {[tiles_mean] - [sram_arrival $sram]}]
        if {abs($advance - $::sram_clock_advance) > $::sram_clock_window} {
            puts [format "clock: %s outside its window at %.3f ns" [$sram getName] $advance]
            return 0
        }
    }
    return 1
}

proc report_srams {file} {
    set mean   [tiles_mean]
    set report [open $file w]
    puts $report [format "%-36s %8s %8s  %-14s %-16s %s" SRAM arrival advance driver size "tap net"]
    foreach sram [sram_instances] {
        set arrival [sram_arrival $sram]
        set driver  [branch_driver $sram]
        if {$driver ne ""} {
            set name [$driver getName]
            set size [master_of $driver]
            set first [lindex [concat $driver [branch_delays $driver]] end]
            set tap  "[[[$first findITerm A] getNet] getName] ([llength [branch_delays $driver]] delays)"
        } else {
            lassign {- - -} name size tap
        }
        puts $report [format "%-36s %8.3f %8.3f  %-14s %-16s %s" [$sram getName] $arrival [expr {$mean - $arrival}] \
                          $name $size $tap]
    }
    puts $report [format "tiles' mean %.3f ns" $mean]
    close $report
    puts [read [set handle [open $file]]][close $handle]
}

# ----------------------------------------------------------------------------
# Read capture and SRAM input launch clocks
# ----------------------------------------------------------------------------
# Each PE SRAM's read data lands in the 64 registers behind one read gate
# of a memory port, and those registers launch paths with more than 5 ns to
# spare at 7.4 ns. A delay buffer at the gate's output clocks them later,
# which the reads gain in full, as long as the gate's latest register stays
# within the top registers' share of the tiles' mean. Its size is the one
# that leaves the reads the most setup slack.
#
# The registers behind the memory ports' write gates and the corner-turns'
# data and pin gates launch only into SRAM inputs, whose hold at the fast
# corner needs delay cells and whose setup keeps more than 3 ns at 7.4 ns.
# A delay buffer there clocks them later by as much as the share allows,
# which each SRAM input's hold gains. It is sized at the tree only, before
# hold repair, so that repair sees the final launch.
proc gates_matching {patterns} {
    set gates {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[matches_any [$inst getName] $patterns]} {
            lappend gates $inst
        }
    }
    lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gates
}

proc capture_gates {} {
    gates_matching $::read_capture_gates
}

proc launch_gates {} {
    gates_matching $::input_launch_gates
}

# The delayed gates are clock gate cells, whose output is GCLK
proc output_iterm {gate} {
    set iterm [$gate findITerm GCLK]
    if {$iterm eq "NULL"} {
        error "clock: [$gate getName] is no clock gate"
    }
    return $iterm
}

proc gate_delay {gate prefix} {
    set net [[output_iterm $gate] getNet]
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal] && [string match ${prefix}_* [[$iterm getInst] getName]]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# The registers below a clock net, through tree buffers and delay buffers
proc sinks_below {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[is_tree_buffer $inst]} {
            lappend sinks {*}[sinks_below [[$inst findITerm X] getNet]]
        } else {
            lappend sinks $inst
        }
    }
    return $sinks
}

proc add_gate_delay {gate prefix index} {
    set output [output_iterm $gate]
    set below  [$output getNet]
    lassign [new_delay $prefix $index [lindex $::capture_delay_sizes end] $gate] delay net
    $output disconnect
    $output connect $net
    [$delay findITerm A] connect $net
    [$delay findITerm X] connect $below
    return $delay
}

# Latest clock pin arrival and worst setup slack into the gate's registers
proc capture_state {registers} {
    set pins  [get_pins [lmap inst $registers {string cat [$inst getName] /CLK}]]
    set late  [tcl::mathfunc::max {*}[lmap pin $pins {pin_arrival $pin}]]
    set paths [find_timing_paths -to [get_pins [lmap inst $registers {string cat [$inst getName] /D}]] \
                   -path_delay max -group_path_count 1]
    set slack [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : 1e9}]
    list $late $slack
}

# Within the limit a capture gate scores its read slack and a launch gate
# its latest arrival; over it, both lose by the excess.
proc gate_score {kind late slack limit} {
    if {$late > $limit} {
        return [expr {-1000 - $late}]
    }
    expr {$kind eq "capture" ? $slack : $late}
}

proc delay_gates {gates kind prefix add_delays} {
    set index 0
    foreach gate $gates {
        set registers [sinks_below [[output_iterm $gate] getNet]]
        if {$add_delays && [gate_delay $gate $prefix] eq ""} {
            lassign [capture_state $registers] late
            if {$late < [tiles_mean] + $::capture_share - $::capture_tolerance} {
                add_gate_delay $gate $prefix $index
                estimate_parasitics -placement
                set registers [sinks_below [[output_iterm $gate] getNet]]
            }
        }
        incr index
        set delay [gate_delay $gate $prefix]
        if {$delay eq ""} {
            continue
        }
        set limit [expr {[tiles_mean] + $::capture_share}]
        set best  ""
        foreach size $::capture_delay_sizes {
            replace_cell [$delay getName] $size
            lassign [capture_state $registers] late slack
            set score [gate_score $kind $late $slack $limit]
            if {$best eq "" || $score > [lindex $best 1]} {
                set best [list $size $score]
            }
        }
        replace_cell [$delay getName] [lindex $best 0]
        lassign [capture_state $registers] late slack
        puts [format "clock: %-36s %d registers, delay %s, latest %.3f ns (%+.3f), slack in %.3f ns" \
                  [$gate getName] [llength $registers] [lindex $best 0] $late [expr {$late - [tiles_mean]}] $slack]
    }
}

proc delay_captures {{add_delays 0}} {
    delay_gates [capture_gates] capture read_clkdly $add_delays
}

proc delay_launches {{add_delays 0}} {
    delay_gates [launch_gates] launch write_clkdly $add_delays
}
