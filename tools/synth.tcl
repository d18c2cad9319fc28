# ============================================================================
# synth.tcl
# Synthesis of one level to IHP SG13G2 gates
# ============================================================================

set top        $::env(SYNTH_TOP)
set out_dir    $::env(SYNTH_OUT)
set sources    $::env(SYNTH_SOURCES)
set blackboxes [expr {[info exists ::env(SYNTH_BLACKBOXES)] ? $::env(SYNTH_BLACKBOXES) : ""}]
file mkdir $out_dir

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# The standard cells come first, since the first file sets the units, and the
# SRAM views last.
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}
foreach lef $::env(SYNTH_LEFS) {
    read_lef $lef
}

# The PDK bars its only clock gate with a test enable, which the RTL
# instantiates in every gate wrapper.
unset_dont_use sg13g2_slgcp_1
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf*}

set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}
set_thread_count $::env(SYNTH_THREADS)

# ----------------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------------
# Registers keep their RTL names and polarity, so that sign-off and the
# equivalence check pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
set rtl_options [list -top $top]
foreach box $blackboxes {
    lappend rtl_options -blackbox $box
}
read_rtl {*}$rtl_options {*}$sources
link_design

# A gate whose enable is constant would be dropped, so every instantiated
# clock gate is held.
set clock_gates [get_cells -hier -filter {ref_name == sg13g2_slgcp_1} *u_cell]
set_dont_touch $clock_gates
puts "synth: [llength $clock_gates] clock gates held"

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------
synthesize -stages $out_dir/stages

report_results              > $out_dir/results.txt
report_cell_usage           > $out_dir/cells.txt
report_design_area          > $out_dir/area.txt
report_checks -path_count 5 > $out_dir/timing.txt
report_estimate             > $out_dir/estimate.txt

write_netlist $out_dir/$top.v

# ----------------------------------------------------------------------------
# Black boxes
# ----------------------------------------------------------------------------
# The timer and the router refuse parameters on an instance of a black box
# (OUT-019). The slice instantiates the tile at its default COLUMNS, so the
# override is dropped from the netlist.
if {$blackboxes ne ""} {
    set file [open $out_dir/$top.v]
    set text [read $file]
    close $file
    foreach box $blackboxes {
        set count [regsub -all "\\m$box #\\((\[^()\]|\\(\[^()\]*\\))*\\) " $text "$box " text]
        puts "synth: parameters dropped from $count instances of $box"
    }
    set file [open $out_dir/$top.v w]
    puts -nonewline $file $text
    close $file
}
