# ============================================================================
# spares_fault.tcl
# Level database with spare module removed or spare half-connected
# ============================================================================

set check spares_fault
source [file join [file dirname [info script]] lib.tcl]

setting build_dir $root_dir/build
setting fault_dir $report_dir
setting level     pea_tile
setting db        [level_file $level final odb]
setting fault     module
setting module    00
setting spare     spare00_nand2_1_0
refuse_unknown_settings

if {$fault ni {module input output}} {
    puts "$check: FAIL  settings  fault $fault is not module, input or output"
    exit 2
}

file mkdir $fault_dir
read_db [need_file $db]
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Procedures
# ----------------------------------------------------------------------------
proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# A pin of the given direction on a signal net, of the cell nearest to the
# spare that is neither a spare, a tie nor an antenna cell. Clock pins are
# passed over, so that the fault leaves the clock tree as it is.
proc nearest_pin {spare direction} {
    lassign [centre $spare] sx sy
    set best     Inf
    set best_pin ""
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![string match CORE* [$master getType]] || [string match spare* [$inst getName]]
            || [regexp {tie|antenna} [$master getName]] || [$inst isDoNotTouch]} {
            continue
        }
        lassign [centre $inst] x y
        set distance [expr {abs($x - $sx) + abs($y - $sy)}]
        if {$distance >= $best} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            set net   [$iterm getNet]
            if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq $direction && [$mterm getName] ne "CLK"
                && $net ne "NULL" && ![$net isSpecial] && ![$net isDoNotTouch]} {
                set best     $distance
                set best_pin $iterm
                break
            }
        }
    }
    if {$best_pin eq ""} {
        puts "$::check: FAIL  input  no logic pin near [$spare getName]"
        exit 2
    }
    return $best_pin
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# ----------------------------------------------------------------------------
# Module removed
# ----------------------------------------------------------------------------
# Every cell of the module goes, with the tie nets that only it used. The
# cells and nets are dont_touch, which the database holds against removal.
if {$fault eq "module"} {
    set prefix [format "spare%02d_" [scan $module %d]]
    set insts {}
    set nets  {}
    foreach inst [$block getInsts] {
        if {![string match $prefix* [$inst getName]]} {
            continue
        }
        lappend insts $inst
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set nets [$net getName] $net
            }
        }
    }
    foreach net [dict values $nets] {
        $net setDoNotTouch 0
    }
    foreach inst $insts {
        $inst setDoNotTouch 0
        odb::dbInst_destroy $inst
    }
    foreach net [dict values $nets] {
        if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
            odb::dbNet_destroy $net
        }
    }

    set out [file join $fault_dir ${level}_no_spare$module.odb]
    write_db $out
    verdict module_removed [expr {[llength $insts] > 0}] "[llength $insts] cells of module $module and [dict size $nets] tie nets removed, $out"
    finish spares_fault
}

# ----------------------------------------------------------------------------
# Spare half-connected
# ----------------------------------------------------------------------------
# With fault input the spare's first input takes a logic net and its output
# stays open. With fault output the output drives a logic pin and the last
# input is opened.
set inst [$block findInst $spare]
if {$inst eq "NULL"} {
    puts "$check: FAIL  input  no spare $spare in $db"
    exit 2
}
$inst setDoNotTouch 0
set inputs {}
foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
        continue
    }
    if {[$mterm getIoType] eq "INPUT"} {
        lappend inputs $iterm
        [$iterm getNet] setDoNotTouch 0
    } else {
        set output $iterm
    }
}
set first [lindex $inputs 0]
set last  [lindex $inputs end]

if {$fault eq "input"} {
    set driver [nearest_pin $inst OUTPUT]
    set net    [$driver getNet]
    $first disconnect
    $first connect $net
    set text "[pin_name $first] moved to [$net getName] of [pin_name $driver], [pin_name $output] open"
} else {
    set load [nearest_pin $inst INPUT]
    set net  [odb::dbNet_create $block ${spare}_half]
    set from [[$load getNet] getName]
    $load disconnect
    $load connect $net
    $output connect $net
    $last disconnect
    set text "[pin_name $output] drives [pin_name $load] (taken off $from), [pin_name $last] open"
}

set out [file join $fault_dir ${level}_half_$fault.odb]
write_db $out
verdict half_connected 1 "$text, $out"
finish spares_half_$fault
