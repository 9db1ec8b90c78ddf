# Slack at the SRAMs' enable pins and at the register files' port clock
# gates, for one mode at one corner, before or after the release 1.1 ECO

foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_db $::env(DB)
read_spef $::env(SPEF)

# Port budgets count from the built tree's mean arrival, so the parasitics
# come first and the tree counts as built.
set ::clock_tree_built 1
set ::SIGNOFF_MODE $::env(MODE)
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation

set check $::env(CHECK)
set property [expr {$check eq "setup" ? "slack_max" : "slack_min"}]
set out [open $::env(OUT) w]
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {[string match fakeram* $master]} {
        set pins {ce_in we_in}
    } elseif {[string match fakeregfile* $master]} {
        set pins {wen_in ren_in}
    } elseif {[string match ICG* $master] && [regexp {u_(read|write)_gate} [get_full_name $cell]]} {
        set pins {ENA}
    } else {
        continue
    }
    foreach pin $pins {
        set slack [get_property [get_pins [get_full_name $cell]/$pin] $property]
        puts $out [format "%s %s %s %s %.1f" [get_full_name $cell]/$pin $::env(MODE) $::env(CORNER) $check $slack]
    }
}
set worst [expr {$check eq "setup" ? [sta::worst_slack_cmd max] : [sta::worst_slack_cmd min]}]
puts $out [format "worst %s %s %s %.1f" $::env(MODE) $::env(CORNER) $check [expr {$worst * 1e12}]]
close $out
