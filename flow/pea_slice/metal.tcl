# ============================================================================
# metal.tcl
# Illegal-operation stop in spare cells and metal
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_timing_views
read_db $::env(FLOW_START)
read_constraints 1
set_routing_layers -signal $signal_layers -clock $clock_layers

set design [ord::get_db_block]
set dbu    [$design getDbUnitsPerMicron]
file mkdir [stage_dir metal]

# ----------------------------------------------------------------------------
# Netlist queries
# ----------------------------------------------------------------------------
# Every net of the change is reached from registers, which keep their RTL
# names, through the cells that synthesis made of the rule checks, STATUS
# and its read-back. A cell of the wrong kind on the way stops the stage.
proc net_named {name} {
    set net [$::design findNet $name]
    if {$net eq "NULL"} {
        error "metal: no net $name"
    }
    return $net
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    error "metal: net [$net getName] has no driving cell"
}

proc expect {inst pattern} {
    set master [[$inst getMaster] getName]
    if {![string match $pattern $master]} {
        error "metal: [$inst getName] is $master, not $pattern"
    }
    return $inst
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "metal: [$inst getName]/$pin is not connected"
    }
    $iterm getNet
}

proc input_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    return $nets
}

# The pin of inst on net
proc pin_on {inst net} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq $net && [$iterm isInputSignal]} {
            return [[$iterm getMTerm] getName]
        }
    }
    error "metal: [$inst getName] has no input on [$net getName]"
}

proc other_input {inst net} {
    set others {}
    foreach input [input_nets $inst] {
        if {$input ne $net} {
            lappend others $input
        }
    }
    if {[llength $others] != 1} {
        error "metal: [$inst getName] has [llength $others] inputs besides [$net getName]"
    }
    lindex $others 0
}

proc register {name} {
    expect [driver [net_named $name]] sg13g2_sdfrbpq_*
}

proc feeds {net target} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getInst] getName] eq [$target getName]} {
            return 1
        }
    }
    return 0
}

# ----------------------------------------------------------------------------
# Rule checks, CAUSE and STATUS in the release netlist
# ----------------------------------------------------------------------------
# ERROR loads (ERROR or fault) unless the clear term, which holds the reset
# and the start of a run, is active. fault is NOT(attempt NAND bad), where
# bad is the OR of the port, H order and stack checks.
set error_reg   [register u_seq.error]
set error_gate  [expect [driver [pin_net $error_reg D]] sg13g2_nor2_1]
set error_q     [net_named u_seq.error]
set hold_net    {}
foreach input [input_nets $error_gate] {
    set gate [driver $input]
    if {[feeds $error_q $gate]} {
        set hold_net $input
        set hold_gate [expect $gate sg13g2_nor2_1]
    }
}
if {$hold_net eq ""} {
    error "metal: no hold term at u_seq.error"
}
set clear_net   [other_input $error_gate $hold_net]
set fault_net   [other_input $hold_gate $error_q]
set fault_inv   [expect [driver $fault_net] sg13g2_inv_*]
set nfault_net  [pin_net $fault_inv A]
set fault_nand  [expect [driver $nfault_net] sg13g2_nand2_*]
set ir_valid    [net_named u_seq.ir_valid]
set attempt_net {}
foreach input [input_nets $fault_nand] {
    if {[feeds $ir_valid [driver $input]]} {
        set attempt_net $input
    }
}
if {$attempt_net eq ""} {
    error "metal: no attempt term at [$fault_nand getName]"
}
set bad_net     [other_input $fault_nand $attempt_net]
expect [driver $bad_net] sg13g2_nand4_*

# Each CAUSE bit selects its fault cause or holds, in an a22oi whose pin
# pairs are {fault, cause} and {NOT fault, CAUSE}.
set cause_pins {}
foreach bit {0 1} {
    set reg  [register u_seq.cause\[$bit\]]
    set gate [driver [pin_net $reg D]]
    set mux  {}
    foreach input [input_nets $gate] {
        set candidate [driver $input]
        if {[string match sg13g2_a22oi_* [[$candidate getMaster] getName]]} {
            set mux $candidate
        }
    }
    if {$mux eq ""} {
        error "metal: no select of u_seq.cause\[$bit\]"
    }
    set fault_pin [pin_on $mux $fault_net]
    set partner   [dict get {A1 A2 A2 A1 B1 B2 B2 B1} $fault_pin]
    lappend cause_pins [list $mux $partner [pin_net $mux $partner]]
}

# FRAME_ERR's read-back bit is the STATUS read select AND FRAME_ERR. The
# select already drives eight pins, the fanout limit, so bit 5 takes a copy
# of its NOR.
set frame_reply [register u_seq.reply_rdata\[4\]]
set frame_gate  [expect [driver [pin_net $frame_reply D]] sg13g2_and2_*]
set select_net  [other_input $frame_gate [net_named u_seq.frame_flag]]
set select_gate [expect [driver $select_net] sg13g2_nor2_*]
lassign [input_nets $select_gate] select_a select_b
set reply_reg   [register u_seq.reply_rdata\[5\]]

# The new register is clocked, enabled for scan and reset as ERROR is, and
# goes into ERROR's scan chain just ahead of it.
set status_clock [pin_net $error_reg CLK]
set scan_enable  [pin_net $error_reg SCE]
set chain_in     [pin_net $error_reg SCD]
set op_nets {}
foreach bit {60 61 62 63} {
    lappend op_nets [net_named u_store.ir\[$bit\]]
}

# ----------------------------------------------------------------------------
# Spare choice
# ----------------------------------------------------------------------------
# A spare is free while its output drives nothing. Each function takes the
# free spare of its kind nearest the cells that it joins.
proc inst_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc spare_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
}

proc is_free {inst} {
    set net [[spare_output $inst] getNet]
    expr {$net eq "NULL" || [llength [$net getITerms]] <= 1}
}

proc centroid {nets} {
    set x 0
    set y 0
    set count 0
    foreach net $nets {
        foreach iterm [$net getITerms] {
            lassign [inst_centre [$iterm getInst]] cx cy
            set x [expr {$x + $cx}]
            set y [expr {$y + $cy}]
            incr count
        }
    }
    if {$count == 0} {
        error "metal: no cells on [join [lmap net $nets {$net getName}] {, }]"
    }
    list [expr {$x / $count}] [expr {$y / $count}]
}

proc nearest_spare {master point {module ""}} {
    lassign $point px py
    set best {}
    set best_distance 1e30
    foreach inst [$::design getInsts] {
        if {![is_spare $inst] || [[$inst getMaster] getName] ne $master} {
            continue
        }
        if {$module ne "" && ![string match "${module}_*" [$inst getName]]} {
            continue
        }
        if {![is_free $inst]} {
            continue
        }
        lassign [inst_centre $inst] x y
        set distance [expr {abs($x - $px) + abs($y - $py)}]
        if {$distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "metal: no free $master"
    }
    return $best
}

proc spare_module_of {inst} {
    lindex [split [$inst getName] _] 0
}

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

set touched {}
set used    {}

proc touch {net} {
    dict set ::touched [$net getName] $net
}

proc new_net {name} {
    set net [odb::dbNet_create $::design $name]
    touch $net
    return $net
}

proc move_pin {inst pin net} {
    set iterm [$inst findITerm $pin]
    set old   [$iterm getNet]
    if {$old ne "NULL"} {
        touch $old
        $old setDoNotTouch 0
    }
    set inst [$iterm getInst]
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $net
    $inst setDoNotTouch $kept
    touch $net
}

# Takes the nearest free spare of a kind, joins its inputs and drives its
# output net, and records it for the report.
proc use_spare {master function inputs output {module ""}} {
    set nets [dict values $inputs]
    if {[llength [$output getITerms]] > 0} {
        lappend nets $output
    }
    set inst [nearest_spare $master [centroid $nets] $module]
    $inst setDoNotTouch 0
    dict for {pin net} $inputs {
        move_pin $inst $pin $net
    }
    move_pin $inst [[[spare_output $inst] getMTerm] getName] $output
    $inst setDoNotTouch 1
    record_use $inst $function
    return $inst
}

# The reach of a used spare is its greatest distance, centre to centre, to a
# cell that it joins.
proc record_use {inst function} {
    lassign [inst_centre $inst] x y
    set reach 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} {
            continue
        }
        foreach other [$net getITerms] {
            if {[$other getInst] eq $inst} {
                continue
            }
            lassign [inst_centre [$other getInst]] ox oy
            set reach [expr {max($reach, abs($ox - $x) + abs($oy - $y))}]
        }
    }
    lappend ::used [list [$inst getName] [string map {sg13g2_ ""} [[$inst getMaster] getName]] \
                        [spare_module_of $inst] [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}] \
                        [expr {double($reach) / $::dbu}] $function]
}

proc move_loads {from to} {
    foreach iterm [$from getITerms] {
        if {[$iterm isInputSignal]} {
            move_pin [$iterm getInst] [[$iterm getMTerm] getName] $to
        }
    }
}

lassign $op_nets op0 op1 op2 op3

# Decode of op 11 to 15: op3 AND (op2 OR op1 AND op0)
set low_net     [new_net eco_illegal_low]
set not_op3     [new_net eco_not_op3]
set illegal     [new_net eco_illegal]
use_spare sg13g2_a21oi_1 "NOT (op2 OR op1 AND op0)" [dict create A1 $op1 A2 $op0 B1 $op2] $low_net
use_spare sg13g2_inv_1   "NOT op3"                  [dict create A $op3] $not_op3
use_spare sg13g2_nor2_1  "illegal operation"        [dict create A $low_net B $not_op3] $illegal

# The rule checks take the illegal operation in, so that issue falls and
# fault, and with it the stop, rises.
set rules_net   [new_net eco_rules]
move_loads $bad_net $rules_net
use_spare sg13g2_or2_1 "rule checks OR illegal" [dict create A $bad_net B $illegal] $rules_net

# CAUSE reads 0 after an illegal operation.
set legal_net   [new_net eco_legal]
use_spare sg13g2_inv_1 "NOT illegal" [dict create A $illegal] $legal_net
foreach entry $cause_pins bit {0 1} {
    lassign $entry mux pin cause_net
    set gated [new_net eco_cause$bit]
    move_pin $mux $pin $gated
    use_spare sg13g2_and2_1 "fault cause $bit AND NOT illegal" [dict create A $cause_net B $legal_net] $gated
}

# ILLEGAL: set by an attempted illegal operation, held, and cleared by the
# reset and the start of a run
set flag_net    [new_net eco_illegal_flag]
set hold_n      [new_net eco_illegal_hold_n]
set flag_d      [new_net eco_illegal_d]
set high_net    [new_net eco_illegal_reset_n]
use_spare sg13g2_a21oi_1 "NOT (attempt AND illegal OR ILLEGAL)" \
    [dict create A1 $attempt_net A2 $illegal B1 $flag_net] $hold_n
use_spare sg13g2_nor2_1 "ILLEGAL next state" [dict create A $clear_net B $hold_n] $flag_d
set flag_reg [use_spare sg13g2_sdfrbpq_1 "STATUS.ILLEGAL register" \
    [dict create D $flag_d CLK $status_clock SCD $chain_in SCE $scan_enable] $flag_net]
move_pin $error_reg SCD $flag_net

# The flop's reset input is held high by the inverter on its own module's
# tie net.
set module      [spare_module_of $flag_reg]
set tie_high    [nearest_spare sg13g2_inv_1 [inst_centre $flag_reg] $module]
move_pin $tie_high Y $high_net
move_pin $flag_reg RESET_B $high_net
record_use $tie_high "high level for the ILLEGAL register's reset input"

# STATUS bit 5 reads ILLEGAL.
set copy_net    [new_net eco_status_select]
set reply_net   [new_net eco_reply_illegal]
move_pin $reply_reg D $reply_net
use_spare sg13g2_nor2_1 "STATUS read select, a copy for bit 5" \
    [dict create A $select_a B $select_b] $copy_net
use_spare sg13g2_and2_1 "STATUS read select AND ILLEGAL" [dict create A $copy_net B $flag_net] $reply_net

# ----------------------------------------------------------------------------
# Report of the used spares
# ----------------------------------------------------------------------------
set report [open [stage_dir metal]/spares_used.rpt w]
puts $report [format "%-22s %-10s %-8s %9s %9s %11s  %s" spare kind module "x (um)" "y (um)" "reach (um)" function]
foreach row $used {
    lassign $row name kind module x y reach function
    puts $report [format "%-22s %-10s %-8s %9.2f %9.2f %11.2f  %s" $name $kind $module $x $y $reach $function]
}
close $report
puts "metal: [llength $used] spares used, [dict size $touched] nets touched"

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------
# Only the touched nets lose their wires. The cells, the fill and the supply
# wiring stay as released.
remove_wires [dict values $touched]
global_route -end_incremental -congestion_report_file [stage_dir metal]/congestion.rpt
detailed_route -output_drc [stage_dir metal]/drc.rpt \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer    [lindex [split $signal_layers -] 1] \
    -verbose 1
check_antennas -report_file [stage_dir metal]/antenna.rpt
save_stage metal

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
write_spef [stage_dir metal]/$block.spef
read_corner_spefs [stage_dir metal]/$block.spef
report_stage metal

# ----------------------------------------------------------------------------
# New paths
# ----------------------------------------------------------------------------
# Wire length of each new or reconnected net, and the worst setup path at the
# slow corner and hold path at the fast corner through it
set report [open [stage_dir metal]/new_paths.rpt w]
puts $report [format "%-26s %10s %11s %11s  %s" net "wire (um)" "setup (ns)" "hold (ns)" "setup path"]
foreach name [lsort [dict keys $touched]] {
    set net  [$design findNet $name]
    set wire [$net getWire]
    set length [expr {$wire eq "NULL" ? 0.0 : double([$wire getLength]) / $dbu}]
    set row  [list $name $length]
    set setup_path {}
    foreach {corner kind} {slow max fast min} {
        set paths [find_timing_paths -through [get_nets $name] -path_delay $kind -corner $corner]
        if {[llength $paths] == 0} {
            lappend row -
            continue
        }
        set path [lindex $paths 0]
        lappend row [format %.3f [get_property $path slack]]
        if {$kind eq "max"} {
            set setup_path "[get_full_name [get_property $path startpoint]] to [get_full_name [get_property $path endpoint]]"
        }
    }
    lassign $row name length setup hold
    puts $report [format "%-26s %10.1f %11s %11s  %s" $name $length $setup $hold $setup_path]
}
close $report
report_checks -through [get_nets eco_rules] -path_delay max -corner slow -format full_clock_expanded \
    > [stage_dir metal]/illegal_stop.rpt
report_checks -through [get_nets eco_reply_illegal] -path_delay max -corner slow -format full_clock_expanded \
    > [stage_dir metal]/illegal_reply.rpt
report_checks -from [get_pins -of_objects [get_cells -of_objects [get_pins -of_objects [get_nets eco_reply_illegal] -filter "direction == input"]] -filter "lib_pin_name == CLK"] \
    -path_delay max -corner slow -format full_clock_expanded >> [stage_dir metal]/illegal_reply.rpt
puts [read [open [stage_dir metal]/new_paths.rpt]]
