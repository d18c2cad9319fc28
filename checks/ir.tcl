# ============================================================================
# ir.tcl
# Static IR drop of a routed level
# ============================================================================

set block    $::env(CHECK_BLOCK)
set folder   $::env(CHECK_DIR)
set out      $::env(IR_OUT)
set layer    $::env(IR_LAYER)
set supply   $::env(IR_SUPPLY)
set limit    $::env(IR_MAX_PCT)
set pitch    $::env(IR_PITCH)
file mkdir $out

# ----------------------------------------------------------------------------
# Views, database and activity
# ----------------------------------------------------------------------------
foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
}
read_db $folder/$block.odb
read_sdc $::env(CHECK_SDC)

# As in the power check, activity comes from the simulation alone
delete_clock [all_clocks]
read_spef $folder/$block.spef
read_saif -scope $block $::env(IR_SAIF)
report_power > $out/power.rpt

# The tiles have no power in their timing view, so each one is given its
# full-load power from the flat analysis of the slice.
foreach {instance watts} $::env(IR_MACRO_POWER) {
    set_pdnsim_inst_power -inst $instance -power $watts
}

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
# Each supply pin on the feed layer gets a source every pitch along its
# length, which is where the parent's straps above cross it.
set db_block [ord::get_db_block]
set dbu      [$db_block getDbUnitsPerMicron]

proc write_sources {net file volts} {
    set channel [open $file w]
    set count 0
    foreach bpin [[$::db_block findBTerm $net] getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getName] ne $::layer} {
                continue
            }
            set x0 [expr {[$box xMin] / double($::dbu)}]
            set y0 [expr {[$box yMin] / double($::dbu)}]
            set x1 [expr {[$box xMax] / double($::dbu)}]
            set y1 [expr {[$box yMax] / double($::dbu)}]
            set along_x [expr {$x1 - $x0 >= $y1 - $y0}]
            set length  [expr {$along_x ? $x1 - $x0 : $y1 - $y0}]
            set width   [expr {$along_x ? $y1 - $y0 : $x1 - $x0}]
            set points  [expr {max(1, int($length / $::pitch))}]
            set step    [expr {$length / $points}]
            for {set index 0} {$index < $points} {incr index} {
                set offset [expr {($index + 0.5) * $step}]
                if {$along_x} {
                    set x [expr {$x0 + $offset}]
                    set y [expr {($y0 + $y1) / 2.0}]
                } else {
                    set x [expr {($x0 + $x1) / 2.0}]
                    set y [expr {$y0 + $offset}]
                }
                puts $channel [format "%.3f, %.3f, %.3f, %.3f" $x $y $width $volts]
                incr count
            }
        }
    }
    close $channel
    return $count
}

# ----------------------------------------------------------------------------
# Analysis
# ----------------------------------------------------------------------------
set summary [open $out/ir.txt w]
set failed  0
foreach net {VDD VSS} {
    set volts   [expr {$net eq "VDD" ? $supply : 0.0}]
    set sources [write_sources $net $out/$net.vsrc $volts]
    set_pdnsim_net_voltage -net $net -voltage $volts
    analyze_power_grid -net $net -vsrc $out/$net.vsrc \
        -voltage_file $out/$net.voltage.csv -error_file $out/$net.errors

    # Worst drop over every cell and macro supply pin
    set worst 0.0
    set place ""
    set channel [open $out/$net.voltage.csv]
    gets $channel
    while {[gets $channel line] >= 0} {
        lassign [split $line ,] instance terminal pin_layer x y voltage
        set drop [expr {abs($volts - $voltage)}]
        if {$drop > $worst} {
            set worst $drop
            set place "$instance/$terminal at $x $y"
        }
    }
    close $channel

    set percent [expr {100.0 * $worst / $supply}]
    set verdict [expr {$percent <= $limit ? "pass" : "FAIL"}]
    if {$verdict ne "pass"} {
        set failed 1
    }
    set line [format "%-10s %-4s %6d %9.2f %7.3f%%  %-4s  %s" \
        $block $net $sources [expr {1e3 * $worst}] $percent $verdict $place]
    puts $summary $line
    puts [format "check-ir: %s %s worst drop %.2f mV, %.3f%% of %.2f V (limit %.2f%%), %s" \
        $block $net [expr {1e3 * $worst}] $percent $supply $limit $verdict]
}
close $summary
exit $failed
