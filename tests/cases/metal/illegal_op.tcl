# ============================================================================
# illegal_op.tcl
# Release 1.3 change on 1.2's slice, not for 2.0
# ============================================================================

# This change was laid onto release 1.2's slice in release 1.3. The RTL of
# release 2.0 holds it, so the 2.0 netlist already has the ILLEGAL register
# and the change is refused there.
if {[$design findNet u_seq.illegal_flag] ne "NULL"} {
    error "metal: the netlist holds u_seq.illegal_flag, so the illegal-operation change is in its RTL"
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
lassign $op_nets op0 op1 op2 op3

# ----------------------------------------------------------------------------
# Decode
# ----------------------------------------------------------------------------
# op 11 to 15: op3 AND (op2 OR op1 AND op0)
set low_net     [new_net eco_illegal_low]
set not_op3     [new_net eco_not_op3]
set illegal     [new_net eco_illegal]
use_spare sg13g2_a21oi_1 "NOT (op2 OR op1 AND op0)" [dict create A1 $op1 A2 $op0 B1 $op2] $low_net
use_spare sg13g2_inv_1   "NOT op3"                  [dict create A $op3] $not_op3
use_spare sg13g2_nor2_1  "illegal operation"        [dict create A $low_net B $not_op3] $illegal

# ----------------------------------------------------------------------------
# Stop and cause
# ----------------------------------------------------------------------------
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

# ----------------------------------------------------------------------------
# ILLEGAL register
# ----------------------------------------------------------------------------
# Set by an attempted illegal operation, held, and cleared by the reset and
# the start of a run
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

# ----------------------------------------------------------------------------
# STATUS read-back
# ----------------------------------------------------------------------------
# STATUS bit 5 reads ILLEGAL.
set copy_net    [new_net eco_status_select]
set reply_net   [new_net eco_reply_illegal]
move_pin $reply_reg D $reply_net
use_spare sg13g2_nor2_1 "STATUS read select, a copy for bit 5" \
    [dict create A $select_a B $select_b] $copy_net
use_spare sg13g2_and2_1 "STATUS read select AND ILLEGAL" [dict create A $copy_net B $flag_net] $reply_net

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
report_after_extraction {
    report_checks -through [get_nets eco_rules] -path_delay max -corner slow -format full_clock_expanded \
        > [stage_dir metal]/illegal_stop.rpt
    report_checks -through [get_nets eco_reply_illegal] -path_delay max -corner slow -format full_clock_expanded \
        > [stage_dir metal]/illegal_reply.rpt
    report_checks -from [get_pins -of_objects [get_cells -of_objects [get_pins -of_objects [get_nets eco_reply_illegal] -filter "direction == input"]] -filter "lib_pin_name == CLK"] \
        -path_delay max -corner slow -format full_clock_expanded >> [stage_dir metal]/illegal_reply.rpt
}
