# ============================================================================
# link_lib.tcl
# Link groups, clocks and slack tables of slice pairs
# ============================================================================

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
# Clock, margins and slice view of every link check, after the corner
proc link_settings {} {
    setting session           [lindex $::sessions 0]
    setting corners           slow,typ,fast
    setting skew_ns           0.15
    setting period_ns         8.0
    setting setup_uncertainty 0.23
    setting hold_uncertainty  0.05
    setting cell_derate       0.05
    setting slice_rtl         $::root_dir/rtl/pea_slice.sv
    setting view_lib          $::root_dir/views/pea_slice/pea_slice_$::corner.lib
    setting edge_tolerance_ns 0.002
}

# ----------------------------------------------------------------------------
# Links
# ----------------------------------------------------------------------------
# Each group is {name direction width {driver port} {load port}}. An east
# group runs from slice b to slice b+1 and a west group back. Width 0 is a
# single pin.
set link_groups {
    {mesh_east   east 16 mesh_e_out    mesh_w_in}
    {mesh_west   west 16 mesh_w_out    mesh_e_in}
    {stream_east east 32 m_axis_tdata  s_axis_tdata}
    {stream_east east 0  m_axis_tvalid s_axis_tvalid}
    {stream_east east 0  m_axis_tlast  s_axis_tlast}
    {tready_west west 0  s_axis_tready m_axis_tready}
}
set group_names {mesh_east mesh_west stream_east tready_west}

proc slice_name {index} {
    return u_slice$index
}

# Every link as {boundary group direction driver load}, west slice first
proc all_links {} {
    set links {}
    for {set boundary 0} {$boundary < $::slices - 1} {incr boundary} {
        set west [slice_name $boundary]
        set east [slice_name [expr {$boundary + 1}]]
        foreach entry $::link_groups {
            lassign $entry group direction width driver load
            set bits [expr {$width == 0 ? {""} : [lmap bit [lsort -integer -decreasing [indices $width]] { string cat "\[$bit\]" }]}]
            foreach bit $bits {
                if {$direction eq "east"} {
                    lappend links [list $boundary $group $direction $west/$driver$bit $east/$load$bit]
                } else {
                    lappend links [list $boundary $group $direction $east/$driver$bit $west/$load$bit]
                }
            }
        }
    }
    return $links
}

proc indices {count} {
    set values {}
    for {set index 0} {$index < $count} {incr index} {
        lappend values $index
    }
    return $values
}

# ----------------------------------------------------------------------------
# Slice ports
# ----------------------------------------------------------------------------
# Slice ports as {name direction width}, from the port list of the RTL
proc slice_ports {path} {
    set in [open [need_file $path]]
    set text [read $in]
    close $in
    set ports {}
    foreach {line direction high name} [regexp -all -inline -line \
            {^\s*(input|output)\s+logic\s+(?:\[(\d+):0\]\s*)?(\w+)\s*,?\s*$} $text] {
        lappend ports [list $name $direction [expr {$high eq "" ? 0 : $high + 1}]]
    }
    if {[llength $ports] == 0} {
        puts "$::check: FAIL  input  no port of pea_slice found in $path"
        exit 2
    }
    return $ports
}

# A slice pin that is not a link goes to a port of its own, named with the
# slice index. Returns {port declaration connection}.
proc own_port {index name direction width} {
    set range [expr {$width == 0 ? "" : "\[[expr {$width - 1}]:0\] "}]
    set port [expr {$name eq "clk" ? "clk_$index" : "${name}_$index"}]
    list $port "  $direction ${range}$port;" ".$name\($port\)"
}

# Every slice instance, with each pin that connect leaves open on a port of
# its own. connect is called with the slice index, pin name and width and
# returns the connection of a link pin, else nothing. Returns
# {ports declarations instances}.
proc slice_instances {ports connect} {
    set own_ports {}
    set declarations {}
    set instances {}
    for {set index 0} {$index < $::slices} {incr index} {
        set connections {}
        foreach port $ports {
            lassign $port name direction width
            set connection [{*}$connect $index $name $width]
            if {$connection eq ""} {
                lassign [own_port $index $name $direction $width] own declaration connection
                lappend own_ports $own
                lappend declarations $declaration
            }
            lappend connections $connection
        }
        lappend instances "  pea_slice [slice_name $index] ([join $connections {, }]);"
    }
    list $own_ports $declarations $instances
}

# A netlist of one module, each block a list of lines
proc write_module {path origin module ports blocks} {
    set out [open $path w]
    puts $out "// Written by $origin"
    puts $out "module $module ([join $ports {, }]);"
    foreach block $blocks {
        puts $out [join $block \n]
    }
    puts $out "endmodule"
    close $out
}

# ----------------------------------------------------------------------------
# Slice clocks
# ----------------------------------------------------------------------------
# One waveform for every slice. Slice i takes i times the neighbour skew as
# source latency, so each boundary sees the same skew k, east less west.
proc make_clocks {} {
    for {set index 0} {$index < $::slices} {incr index} {
        create_clock -name clk_$index -period $::period_ns [get_ports clk_$index]
    }
    set clocks [all_clocks]
    set_propagated_clock $clocks
    set_clock_uncertainty -setup $::setup_uncertainty $clocks
    set_clock_uncertainty -hold  $::hold_uncertainty  $clocks
    foreach from $clocks {
        foreach to $clocks {
            set_clock_uncertainty -from $from -to $to -setup $::setup_uncertainty
            set_clock_uncertainty -from $from -to $to -hold  $::hold_uncertainty
        }
    }
    apply_skew 0.0
}

proc apply_skew {skew} {
    for {set index 0} {$index < $::slices} {incr index} {
        set_clock_latency -source [expr {$index * $skew}] [get_clocks clk_$index]
    }
}

# ----------------------------------------------------------------------------
# Slack tables
# ----------------------------------------------------------------------------
# A link table, as write_path_table writes it, whose lines have columns
# fields and a number in each column from first on
proc read_link_rows {path columns first} {
    set rows [read_path_table $path]
    foreach row $rows {
        set numbers [lrange $row $first end]
        if {[llength $row] != $columns
            || [llength [lmap value $numbers { expr {[string is double -strict $value] ? [continue] : 1} }]] > 0} {
            puts "$::check: FAIL  input  $path has an unreadable line: [join $row \t]"
            exit 2
        }
    }
    if {[llength $rows] == 0} {
        puts "$::check: FAIL  input  $path holds no link"
        exit 2
    }
    return $rows
}

# Worst setup and hold row of each group, over every boundary
proc worst_of {rows group column} {
    set worst ""
    foreach row $rows {
        if {[lindex $row 1] eq $group && [lindex $row $column] ne ""} {
            if {$worst eq "" || [lindex $row $column] < [lindex $worst $column]} {
                set worst $row
            }
        }
    }
    return $worst
}

proc worst_slack {rows} {
    set worst Inf
    foreach row $rows {
        foreach column {5 6} {
            if {[lindex $row $column] ne "" && [lindex $row $column] < $worst} {
                set worst [lindex $row $column]
            }
        }
    }
    return $worst
}

# The worst link of each group as a table in the report, and with printed
# set as a line of its own on the console too
proc group_lines {rows {printed 0}} {
    quiet_note [format "%-12s %-5s %9s  %-28s %9s  %s" group dir "setup" "worst setup link" "hold" "worst hold link"]
    foreach group $::group_names {
        set setup [worst_of $rows $group 5]
        set hold  [worst_of $rows $group 6]
        set values [list [lindex $setup 2] [lindex $setup 5] [lindex $setup 4] [lindex $hold 6] [lindex $hold 4]]
        quiet_note [format "%-12s %-5s %9.3f  %-28s %9.3f  %s" $group {*}$values]
        if {$printed} {
            puts [format "%s: info  %-11s %-4s setup %7.3f ns at %s, hold %7.3f ns at %s" $::check $group {*}$values]
        }
    }
}
