# ============================================================================
# resize_cell.tcl
# Fault case: one logic cell resized in place
# ============================================================================

# The first and3_1 by name takes the and3_2 of the same width, so nothing
# overlaps and only the cell's transistors change. The base-layer check must
# fail on it.
set names {}
foreach inst [$design getInsts] {
    if {![is_spare $inst] && [[$inst getMaster] getName] eq "sg13g2_and3_1"} {
        lappend names [$inst getName]
    }
}
if {[llength $names] == 0} {
    error "metal: no sg13g2_and3_1 to resize"
}
set resized [$design findInst [lindex [lsort $names] 0]]
$resized setDoNotTouch 0
if {![$resized swapMaster [[ord::get_db] findMaster sg13g2_and3_2]]} {
    error "metal: [$resized getName] cannot take sg13g2_and3_2"
}
foreach iterm [$resized getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
        touch $net
    }
}
puts "metal: [$resized getName] resized to sg13g2_and3_2"
