# ============================================================================
# ci_gate.tcl
# Routed-level gate for continuous integration
# ============================================================================

source [file join [file dirname [info script]] $::env(FLOW_BLOCK) setup.tcl]

set stage $::env(FLOW_STAGE)
load_stage $stage 1
read_corner_spefs [stage_dir $stage]/$block.spef

# ----------------------------------------------------------------------------
# Open items
# ----------------------------------------------------------------------------
# A miss passes only if tb/pending holds a row under its key.
set pending {}
if {[file exists tb/pending]} {
    set handle [open tb/pending]
    foreach line [split [read $handle] \n] {
        if {[regexp {^\s*([A-Za-z0-9_]+)\s} $line -> key]} {
            lappend pending $key
        }
    }
    close $handle
}

set failures 0
proc judge {key ok text} {
    if {$ok} {
        puts "ci: $::block $text: pass"
    } elseif {[lsearch -exact $::pending $key] >= 0} {
        puts "ci: $::block $text: open, listed as $key"
    } else {
        puts "ci: $::block $text: FAIL"
        incr ::failures
    }
}

# ----------------------------------------------------------------------------
# Unrouted nets
# ----------------------------------------------------------------------------
set unrouted 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} {
        continue
    }
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$pins >= 2 && [$net getWire] eq "NULL"} {
        incr unrouted
    }
}
judge ${block}_unrouted [expr {$unrouted == 0}] "unrouted nets $unrouted"

# ----------------------------------------------------------------------------
# Router DRC
# ----------------------------------------------------------------------------
set drc_file [stage_dir $stage]/drc.rpt
if {![file exists $drc_file]} {
    puts "ci: $block router DRC report missing: FAIL"
    incr failures
} else {
    set handle [open $drc_file]
    set markers [regexp -all -line {^\s*violation type:} [read $handle]]
    close $handle
    judge ${block}_route_drc [expr {$markers == 0}] "router DRC markers $markers"
}

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------
# CI_SLACK_MARGIN_NS raises the bar, to see the gate fail on purpose
set margin 0.0
if {[info exists ::env(CI_SLACK_MARGIN_NS)]} {
    set margin $::env(CI_SLACK_MARGIN_NS)
}
foreach corner $corners {
    set setup [worst_slack -max -corner $corner]
    set hold  [worst_slack -min -corner $corner]
    judge ${block}_setup_$corner [expr {$setup >= $margin}] [format "setup slack at %s %+.3f ns" $corner $setup]
    judge ${block}_hold_$corner  [expr {$hold >= $margin}]  [format "hold slack at %s %+.3f ns" $corner $hold]
}

if {$failures > 0} {
    puts "ci: $block $failures failures"
    exit 1
}
