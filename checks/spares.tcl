# ============================================================================
# spares.tcl
# Spare cell count, reach, ties and density
# ============================================================================

set check spares
source [file join [file dirname [info script]] lib.tcl]

setting build_dir        $root_dir/build
setting level            pea_tile
setting db               [level_file $level final odb]
setting mix_file         $root_dir/flow/lib/spares.tcl
setting min_share_pct    1.0
setting reach_um         300.0
setting store_macro      u_store.u_sram.u_macro
setting tile_pattern     u_tile*
setting box_margin_um    400.0
setting report           spares_$level
refuse_unknown_settings

# A kind is the master's name without the kit's prefix
set kit_prefix sg13g2_

# ----------------------------------------------------------------------------
# Procedures
# ----------------------------------------------------------------------------
# A missing input or an error of the script ends with status 2, since the
# layout has not been judged then.
proc stop {text} {
    puts "$::check: FAIL  input  $text"
    exit 2
}

proc kind_of {master_name} {
    string range $master_name [string length $::kit_prefix] end
}

# The flow's own file is read in an interpreter of its own, so that its
# procs and settings stay out of this session.
proc read_mix {path} {
    set reader [interp create]
    set failed [catch {
        $reader eval [list source [need_file $path]]
        set mix    [$reader eval {set spare_mix}]
        set prefix [$reader eval {set spare_prefix}]
        set tie    [$reader eval {set spare_tie}]
        set fanout [$reader eval {set spare_tie_fanout}]
    } message]
    interp delete $reader
    if {$failed} {
        stop "no spare mix in $path: $message"
    }
    set counts {}
    foreach {master count} $mix {
        dict set counts [kind_of $master] $count
    }
    list $counts $prefix [kind_of $tie] $fanout
}

proc um {value} {
    format %.2f [expr {double($value) / $::dbu}]
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc signal_terms {inst direction} {
    set found {}
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] eq $direction} {
            lappend found $iterm
        }
    }
    return $found
}

# Standard cells only. Macros and tile instances are no cells of the level.
proc cell_class {inst} {
    set master [$inst getMaster]
    set type   [$master getType]
    set name   [$master getName]
    if {![string match CORE* $type]} {
        return other
    }
    if {[regexp "^$::prefix\\d\\d_" [$inst getName]]} {
        return spare
    }
    switch -- $type {
        CORE_SPACER      { return fill }
        CORE_ANTENNACELL { return antenna }
        CORE_WELLTAP     { return tap }
        CORE_TIEHIGH     -
        CORE_TIELOW      { return tie }
    }
    switch -glob -- $name {
        *fill*    { return fill }
        *decap*   { return decap }
        *tiehi*   -
        *tielo*   { return tie }
        *antenna* { return antenna }
        *tap*     { return tap }
    }
    return logic
}

proc module_of {inst} {
    set module ""
    regexp "^$::prefix\(\\d\\d\)_" [$inst getName] -> module
    return $module
}

proc is_spare_tie {inst} {
    expr {[cell_class $inst] eq "spare" && [kind_of [[$inst getMaster] getName]] eq $::tie_kind}
}

# Spares of a kind sorted by x. The search runs outwards from the cell's x
# and stops once the x distance alone exceeds the best found.
proc nearest {points x y} {
    set count [llength $points]
    set low   0
    set high  $count
    while {$low < $high} {
        set middle [expr {($low + $high) / 2}]
        if {[lindex $points $middle 0] < $x} {
            set low [expr {$middle + 1}]
        } else {
            set high $middle
        }
    }
    set best Inf
    for {set index $low} {$index < $count} {incr index} {
        lassign [lindex $points $index] px py
        if {$px - $x >= $best} {
            break
        }
        set best [expr {min($best, $px - $x + abs($py - $y))}]
    }
    for {set index [expr {$low - 1}]} {$index >= 0} {incr index -1} {
        lassign [lindex $points $index] px py
        if {$x - $px >= $best} {
            break
        }
        set best [expr {min($best, $x - $px + abs($py - $y))}]
    }
    return $best
}

# The tie that alone drives a net, else a reason
proc tie_driver {net} {
    if {[llength [$net getBTerms]] > 0} {
        return [list "" "net [$net getName] reaches a port"]
    }
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] in {OUTPUT INOUT}} {
            lappend drivers [$iterm getInst]
        }
    }
    if {[llength $drivers] != 1} {
        return [list "" "net [$net getName] has [llength $drivers] drivers"]
    }
    set driver [lindex $drivers 0]
    if {![is_spare_tie $driver]} {
        return [list "" "net [$net getName] is driven by [$driver getName] ([[$driver getMaster] getName])"]
    }
    list $driver ""
}

# Drivers or loads of a net among its cell pins and the level's ports. A
# port drives the net when it is an input of the level.
proc pins_on {net role} {
    set cell_sides [expr {$role eq "drivers" ? {OUTPUT INOUT} : {INPUT INOUT}}]
    set port_sides [expr {$role eq "drivers" ? {INPUT INOUT} : {OUTPUT INOUT}}]
    set count 0
    foreach iterm [$net getITerms] {
        incr count [expr {[[$iterm getMTerm] getIoType] in $cell_sides}]
    }
    foreach bterm [$net getBTerms] {
        incr count [expr {[$bterm getIoType] in $port_sides}]
    }
    return $count
}

# A spare is used once its output drives a load or one of its inputs sits on
# a net other than its module's tie nets. An open input alone does not make
# it used, so that a free spare with a lost tie still fails the inputs item.
proc spare_state {inst module} {
    set name   [$inst getName]
    set loads  0
    set moved  {}
    set open   {}
    set faults {}
    foreach iterm [signal_terms $inst INPUT] {
        set pin [[$iterm getMTerm] getName]
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            lappend open $pin
            continue
        }
        lassign [tie_driver $net] driver
        if {$driver ne "" && [module_of $driver] eq $module} {
            if {$pin in $::logic_pins} {
                lappend faults "$name/$pin stays on tie net [$net getName]"
            }
            continue
        }
        lappend moved $pin
        set drivers [pins_on $net drivers]
        if {$drivers != 1} {
            lappend faults "$name/$pin is on [$net getName], which has $drivers drivers"
        } elseif {$driver ne "" && $pin in $::logic_pins} {
            lappend faults "$name/$pin is on tie net [$net getName] of [$driver getName]"
        }
    }
    foreach iterm [signal_terms $inst OUTPUT] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            incr loads [pins_on $net loads]
        }
    }
    set used [expr {$loads > 0 || [llength $moved] > 0}]
    if {!$used} {
        return [dict create used 0]
    }
    if {$loads == 0} {
        lappend faults "$name drives no load, with [join $moved {, }] moved off the tie nets"
    }
    foreach pin $open {
        lappend faults "$name/$pin is open"
    }
    dict create used 1 loads $loads moved $moved faults $faults
}

proc breach {item text} {
    dict lappend ::breaches $item $text
}

proc in_box {inst box} {
    lassign [centre $inst] x y
    lassign $box x0 y0 x1 y1
    expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}
}

proc count_of {dictionary key} {
    expr {[dict exists $dictionary $key] ? [dict get $dictionary $key] : 0}
}

if {[catch {

# ----------------------------------------------------------------------------
# Mix and layout
# ----------------------------------------------------------------------------
lassign [read_mix $mix_file] mix prefix tie_kind tie_fanout

read_db [need_file $db]
set block [ord::get_db_block]
if {$block eq "NULL"} {
    stop "no block in $db"
}
set dbu [$block getDbUnitsPerMicron]
note "layout $db, block [$block getName]"
note "mix from $mix_file: [join [lmap {kind count} $mix { string cat $count x $kind }] {, }], ties $tie_kind"

# ----------------------------------------------------------------------------
# Cell classes
# ----------------------------------------------------------------------------
set logic   {}
set spares  {}
set classes {}
foreach inst [$block getInsts] {
    set class [cell_class $inst]
    dict incr classes $class
    switch $class {
        logic { lappend logic $inst }
        spare { lappend spares $inst }
    }
}
note "cells [join [lmap class {logic tap tie fill decap antenna spare other} {
    string cat $class " " [count_of $classes $class]
}] {, }]"

# Free and used spares. The clock and reset of a used flop or clock gate
# must come from logic, since a tied clock or reset leaves it dead.
set logic_pins {CLK RESET_B}
set states     {}
foreach inst $spares {
    set module [module_of $inst]
    if {$module ne "" && ![is_spare_tie $inst]} {
        dict set states [$inst getName] [spare_state $inst $module]
    }
}

# Each free spare by its kind, and every spare by its module
set modules   {}
set kinds     {}
set used      {}
set ties      0
set bad_names {}
foreach inst $spares {
    set name [$inst getName]
    set kind [kind_of [[$inst getMaster] getName]]
    if {![regexp "^$prefix\(\\d\\d\)_(.+)_(\\d+)\$" $name -> module named index] || $named ne $kind} {
        lappend bad_names "$name ($kind)"
        continue
    }
    if {$kind ne $tie_kind && ![dict exists $mix $kind]} {
        lappend bad_names "$name (not in the mix)"
        continue
    }
    dict lappend modules $module $inst
    if {$kind eq $tie_kind} {
        incr ties
    } elseif {[dict get $states $name used]} {
        dict lappend used $kind $inst
    } else {
        dict lappend kinds $kind $inst
    }
}
verdict names [expr {[llength $bad_names] == 0}] \
    "[llength $spares] spare instances, [llength $bad_names] not named ${prefix}NN_<kind>_<i> after a kind of the mix"
foreach fault [lrange $bad_names 0 9] {
    note "      names $fault"
}

# ----------------------------------------------------------------------------
# Counts and share
# ----------------------------------------------------------------------------
set missing {}
quiet_note ""
quiet_note [format "%-12s %6s %6s" kind free used]
dict for {kind count} $mix {
    set found [expr {[dict exists $kinds $kind] ? [llength [dict get $kinds $kind]] : 0}]
    set taken [expr {[dict exists $used $kind] ? [llength [dict get $used $kind]] : 0}]
    quiet_note [format "%-12s %6d %6d" $kind $found $taken]
    if {$found == 0} {
        lappend missing $kind
    }
}
quiet_note [format "%-12s %6d" $tie_kind $ties]
quiet_note ""
set present [expr {[dict size $mix] - [llength $missing]}]
verdict kinds [expr {[llength $missing] == 0}] \
    "$present of [dict size $mix] kinds with a free spare[expr {[llength $missing] ? ", none free of [join $missing {, }]" : ""}]"

# One module needs a tie for every tie_fanout signal inputs of the mix
set inputs 0
dict for {kind count} $mix {
    set master [[ord::get_db] findMaster $kit_prefix$kind]
    if {$master eq "NULL"} {
        stop "no master $kit_prefix$kind in $db"
    }
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] eq "INPUT"} {
            incr inputs $count
        }
    }
}
set module_ties  [expr {($inputs + $tie_fanout - 1) / $tie_fanout}]
set module_cells [tcl::mathop::+ {*}[dict values $mix]]

set short {}
dict for {module insts} $modules {
    set held {}
    foreach inst $insts {
        dict incr held [kind_of [[$inst getMaster] getName]]
    }
    set lacking {}
    dict for {kind count} [dict merge $mix [list $tie_kind $module_ties]] {
        set found [count_of $held $kind]
        if {$found < $count} {
            lappend lacking "[expr {$count - $found}] $kind"
        }
    }
    if {[llength $lacking]} {
        lappend short "module $module lacks [join $lacking {, }]"
    }
}
set complete [expr {[dict size $modules] - [llength $short]}]
verdict modules [expr {[dict size $modules] > 0 && [llength $short] == 0}] \
    "[dict size $modules] modules, $complete with all $module_cells cells and $module_ties ties"
foreach fault [lrange $short 0 9] {
    note "      modules $fault"
}

set spare_cells [tcl::mathop::+ {*}[lmap kind [dict keys $kinds] { llength [dict get $kinds $kind] }]]
set standard    [expr {[llength $logic] + [count_of $classes tap]}]
set share       [expr {$standard ? 100.0 * $spare_cells / $standard : 0.0}]
verdict share [expr {$share >= $min_share_pct}] [format "%d free spare cells over %d standard cells, %.2f%% (limit %.1f%%)" \
    $spare_cells $standard $share $min_share_pct]

# ----------------------------------------------------------------------------
# Module places
# ----------------------------------------------------------------------------
quiet_note ""
quiet_note [format "%-6s %10s %10s %10s %10s %6s" module "x0 (um)" "y0 (um)" "x1 (um)" "y1 (um)" cells]
dict for {module insts} [lsort -stride 2 -index 0 $modules] {
    set x0 Inf
    set y0 Inf
    set x1 -Inf
    set y1 -Inf
    foreach inst $insts {
        set box [$inst getBBox]
        set x0  [expr {min($x0, [$box xMin])}]
        set y0  [expr {min($y0, [$box yMin])}]
        set x1  [expr {max($x1, [$box xMax])}]
        set y1  [expr {max($y1, [$box yMax])}]
    }
    quiet_note [format "%-6s %10s %10s %10s %10s %6d" $module [um $x0] [um $y0] [um $x1] [um $y1] [llength $insts]]
}
quiet_note ""

# ----------------------------------------------------------------------------
# Used spares
# ----------------------------------------------------------------------------
set used_count [tcl::mathop::+ {*}[lmap kind [dict keys $used] { llength [dict get $used $kind] }]]
note "$used_count used spares, $spare_cells free"
if {$used_count} {
    quiet_note ""
    quiet_note [format "%-24s %-10s %-6s %10s %10s %6s   %s" spare kind module "x (um)" "y (um)" loads "moved inputs"]
    foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [concat {*}[dict values $used]]] {
        set name  [$inst getName]
        set state [dict get $states $name]
        lassign [centre $inst] x y
        set line [format "%-24s %-10s %-6s %10s %10s %6d   %s" $name [kind_of [[$inst getMaster] getName]] \
            [module_of $inst] [um $x] [um $y] [dict get $state loads] \
            [expr {[llength [dict get $state moved]] ? [join [dict get $state moved] {, }] : "none"}]]
        quiet_note $line
        puts "$check: used  $line"
    }
    quiet_note ""
}

# ----------------------------------------------------------------------------
# Reach
# ----------------------------------------------------------------------------
set cell_centres [lmap inst $logic { centre $inst }]
set reach {}
dict for {kind count} $mix {
    if {![dict exists $kinds $kind] || [llength $logic] == 0} {
        dict set reach $kind {}
        continue
    }
    set points [lsort -integer -index 0 [lmap inst [dict get $kinds $kind] { centre $inst }]]
    set worst      -1
    set worst_cell ""
    foreach inst $logic place $cell_centres {
        set distance [nearest $points {*}$place]
        if {$distance > $worst} {
            set worst      $distance
            set worst_cell $inst
        }
    }
    lassign [centre $worst_cell] cx cy
    dict set reach $kind [list [llength $points] $worst "[$worst_cell getName] at [um $cx] [um $cy]"]
}

quiet_note [format "%-12s %6s %14s   %s" kind spares "largest (um)" "logic cell"]
dict for {kind found} $reach {
    if {[llength $found]} {
        lassign $found spares_of_kind worst where
        quiet_note [format "%-12s %6d %14s   %s" $kind $spares_of_kind [um $worst] $where]
    }
}
quiet_note ""
dict for {kind found} $reach {
    if {[llength $found] == 0} {
        verdict reach_$kind 0 "no $kind spare or no logic cell, limit $reach_um um"
        continue
    }
    lassign $found spares_of_kind worst where
    verdict reach_$kind [expr {$worst <= $reach_um * $dbu}] "largest [um $worst] um from $where (limit $reach_um um)"
}

# ----------------------------------------------------------------------------
# Ties, pins and status
# ----------------------------------------------------------------------------
set breaches   [dict create inputs {} clocks {} scan {} outputs {} connected {} ties {} placement {} dont_touch {}]
set scan_pins  {SCD SCE}
set clock_pins {CLK}
set tie_nets   {}
foreach inst $spares {
    set name   [$inst getName]
    set module [module_of $inst]
    if {$module eq ""} {
        continue
    }

    # Status. A used spare may have lost its dont_touch to be reconnected.
    set free [expr {[is_spare_tie $inst] || ![dict get $states $name used]}]
    if {[$inst getPlacementStatus] ni {FIRM FIXED LOCKED}} {
        breach placement "$name is [$inst getPlacementStatus]"
    }
    if {$free && ![$inst isDoNotTouch]} {
        breach dont_touch "$name is not dont_touch"
    }

    if {[is_spare_tie $inst]} {
        foreach iterm [signal_terms $inst OUTPUT] {
            set net [$iterm getNet]
            if {$net ne "NULL"} {
                dict set tie_nets [$net getName] $inst
            }
        }
        continue
    }

    if {!$free} {
        foreach fault [dict get $states $name faults] {
            breach connected $fault
        }
        continue
    }

    # Inputs, with the clock and scan pins apart
    foreach iterm [signal_terms $inst INPUT] {
        set pin  [[$iterm getMTerm] getName]
        set item [expr {$pin in $clock_pins ? "clocks" : $pin in $scan_pins ? "scan" : "inputs"}]
        set net  [$iterm getNet]
        if {$net eq "NULL"} {
            breach $item "$name/$pin is open"
            continue
        }
        lassign [tie_driver $net] driver reason
        if {$driver eq ""} {
            breach $item "$name/$pin: $reason"
        } elseif {[module_of $driver] ne $module} {
            breach $item "$name/$pin is tied by [$driver getName] of another module"
        }
    }

    # Outputs
    foreach iterm [signal_terms $inst OUTPUT] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            set pin [[$iterm getMTerm] getName]
            breach [expr {$pin eq "Q" ? "scan" : "outputs"}] "$name/$pin drives [$net getName]"
        }
    }
}

# Tie nets
dict for {net_name tie} $tie_nets {
    set loads {}
    foreach iterm [[$block findNet $net_name] getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "INPUT"} {
            lappend loads [$iterm getInst]
        }
    }
    if {[llength $loads] > $tie_fanout} {
        breach ties "$net_name of [$tie getName] feeds [llength $loads] inputs"
    }
    foreach load $loads {
        if {[cell_class $load] ne "spare"} {
            breach ties "$net_name of [$tie getName] feeds [$load getName]"
        }
    }
}

set rules [list \
    inputs     "every input of a free spare tied by a tie of its module" \
    clocks     "CLK of every free spare flop and clock gate tied" \
    scan       "SCD and SCE of every free spare tied, no free spare Q on a net" \
    outputs    "every other output of a free spare open" \
    connected  "every used spare driving a load from driven inputs, CLK and RESET_B off the ties" \
    ties       "every spare tie net feeding only spares, at most $tie_fanout inputs" \
    placement  "every spare FIRM, FIXED or LOCKED" \
    dont_touch "every free spare dont_touch"]
dict for {item text} $rules {
    set found [dict get $breaches $item]
    verdict $item [expr {[llength $found] == 0}] "$text, [llength $found] breaches"
    foreach fault [lrange $found 0 9] {
        note "      $item $fault"
    }
}

# ----------------------------------------------------------------------------
# Sequencer band
# ----------------------------------------------------------------------------
# Free spare cells per logic cell inside the north band around the store
# SRAM, against the rest of the core
if {$level eq "pea_slice"} {
    set store [$block findInst $store_macro]
    if {$store eq "NULL"} {
        stop "no instance $store_macro in $db"
    }
    set tile_top ""
    foreach inst [$block getInsts] {
        if {[string match $tile_pattern [$inst getName]] && [[$inst getMaster] isBlock]} {
            set top      [[$inst getBBox] yMax]
            set tile_top [expr {$tile_top eq "" ? $top : max($tile_top, $top)}]
        }
    }
    if {$tile_top eq ""} {
        stop "no tile instance $tile_pattern in $db"
    }
    set margin    [expr {round($box_margin_um * $dbu)}]
    set store_box [$store getBBox]
    set band [list [expr {[$store_box xMin] - $margin}] $tile_top \
                   [expr {[$store_box xMax] + $margin}] [[$block getCoreArea] yMax]]

    set counts [dict create logic_in 0 logic_out 0 spare_in 0 spare_out 0]
    foreach inst $logic {
        dict incr counts [expr {[in_box $inst $band] ? "logic_in" : "logic_out"}]
    }
    dict for {kind insts} $kinds {
        foreach inst $insts {
            dict incr counts [expr {[in_box $inst $band] ? "spare_in" : "spare_out"}]
        }
    }
    dict with counts {
        set inside  [expr {$logic_in ? double($spare_in) / $logic_in : 0.0}]
        set outside [expr {$logic_out ? double($spare_out) / $logic_out : 0.0}]
        set ratio   [expr {$outside > 0 ? $inside / $outside : 0.0}]
        note "sequencer band [join [lmap value $band { um $value }]] um"
        verdict sequencer [expr {$logic_in > 0 && $inside >= $outside}] [format \
            "%d free spares over %d logic cells inside, %.4f, against %d over %d outside, %.4f (%.2f times)" \
            $spare_in $logic_in $inside $spare_out $logic_out $outside $ratio]
    }
}

finish $report

} message]} {
    stop "script error: $message"
}
