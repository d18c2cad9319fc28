# ============================================================================
# faults.tcl
# Wrong inputs that each layout check must fail on
# ============================================================================

set check faults
source [file join [file dirname [info script]] lib.tcl]

setting build_dir    $root_dir/build
setting corner       slow
setting fault_dir    $report_dir
setting tile_lef     $build_dir/pea_tile/views/pea_tile.lef
setting slice_db     [handed_over pea_slice odb]
setting view_lib     $build_dir/pea_tile/views/pea_tile_$corner.lib
setting moved_pin    {mesh_e_out[3]}
setting move_um      0.42
setting delayed_tile u_tile1
setting delay_cell   sg13g2_dlygate4sd3_1
setting arc_pin      {mem_rdata[17]}
setting arc_type     setup_rising
setting arc_ns       0.150
refuse_unknown_settings

file mkdir $fault_dir

proc read_text {path} {
    set in [open [need_file $path]]
    set text [read $in]
    close $in
    return $text
}

proc write_text {path text} {
    set out [open $path w]
    puts -nonewline $out $text
    close $out
}

# ----------------------------------------------------------------------------
# Tile abstract with one pin moved
# ----------------------------------------------------------------------------
# The east pin is moved north along the edge, so that it no longer faces its
# west partner.
set lines [split [read_text $tile_lef] \n]
set in_pin 0
set moved  0
set lines [lmap line $lines {
    if {[string trim $line] eq "PIN $moved_pin"} {
        set in_pin 1
    } elseif {$in_pin && [regexp {^(\s*RECT\s+)(\S+)\s+(\S+)\s+(\S+)\s+(\S+)(\s*;.*)$} $line -> head x0 y0 x1 y1 tail]} {
        set line [format "%s%s %.3f %s %.3f%s" $head $x0 [expr {$y0 + $move_um}] $x1 [expr {$y1 + $move_um}] $tail]
        incr moved
    } elseif {$in_pin && [string trim $line] eq "END $moved_pin"} {
        set in_pin 0
    }
    set line
}]
set moved_lef [file join $fault_dir pea_tile_moved.lef]
write_text $moved_lef [join $lines \n]
verdict moved_pin [expr {$moved > 0}] "$moved_pin moved $move_um um north in $moved rectangles, $moved_lef"

# ----------------------------------------------------------------------------
# Slice database with one added clock buffer
# ----------------------------------------------------------------------------
# A delay cell goes between the slice's clock tree and one tile's clock pin,
# in a copy of the final database. The netlist of the copy is what the clock
# check reads. The new net has no parasitics.
set buffered_db [file join $fault_dir pea_slice_buffered.odb]
file copy -force [need_file $slice_db] $buffered_db
read_db $buffered_db
set block  [ord::get_db_block]
set tile   [$block findInst $delayed_tile]
set master [[ord::get_db] findMaster $delay_cell]
if {$tile eq "NULL" || $master eq "NULL"} {
    puts "$check: FAIL  input  no instance $delayed_tile or cell $delay_cell"
    exit 2
}
set clock_term [$tile findITerm clk]
set tree_net   [$clock_term getNet]
set delay      [odb::dbInst_create $block $master fault_clock_delay]
set delayed    [odb::dbNet_create $block fault_clock_delayed]
$clock_term disconnect
$clock_term connect $delayed
[$delay findITerm A] connect $tree_net
[$delay findITerm X] connect $delayed
set box [$clock_term getBBox]
$delay setLocation [$box xMin] [expr {[$box yMax] + 10 * [$block getDbUnitsPerMicron]}]
$delay setPlacementStatus PLACED
write_db $buffered_db
set buffered_netlist [file join $fault_dir pea_slice_buffered.v]
write_verilog $buffered_netlist
verdict clock_buffer 1 "$delay_cell between [$tree_net getName] and $delayed_tile/clk, $buffered_netlist"

# ----------------------------------------------------------------------------
# Tile view with one arc changed
# ----------------------------------------------------------------------------
# Every value of both tables of one constraint arc grows by arc_ns.
set lines [split [read_text $view_lib] \n]
set state   outside
set tables  0
set changed 0
set lines [lmap line $lines {
    switch $state {
        outside {
            if {[regexp {^\s*pin\("(.*)"\)} $line -> pin] && $pin eq $arc_pin} {
                set state pin
            }
        }
        pin {
            if {[regexp {^\s*pin\(} $line]} {
                set state outside
            } elseif {[regexp "timing_type : $arc_type;" $line]} {
                set state arc
            }
        }
        arc {
            if {[regexp {"([^"]*)"} $line quoted row]} {
                set shifted [lmap value [split $row ,] {
                    incr changed
                    format %.5f [expr {$value + $arc_ns}]
                }]
                set line [string map [list $quoted "\"[join $shifted ,]\""] $line]
                if {[string match {*);*} $line]} {
                    incr tables
                    if {$tables == 2} {
                        set state done
                    }
                }
            } elseif {[regexp {^\s*(timing|pin)\(} $line]} {
                set state done
            }
        }
    }
    set line
}]
set arc_lib [file join $fault_dir [file rootname [file tail $view_lib]]_arc.lib]
write_text $arc_lib [join $lines \n]
verdict changed_arc [expr {$tables == 2 && $changed > 0}] \
    "$arc_type of $arc_pin $arc_ns ns later in $tables tables, $changed values, $arc_lib"

finish faults
