# Placed design against its constraints, macros and supplies.
# Every miss is counted and the script ends with an error if any was found.

foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_db $::env(DB)
read_sdc $::env(SDC)
source $::env(FLOW_DIR)/common/parasitics.tcl
estimate_parasitics -placement

set misses 0
set block [ord::get_db_block]

# Unconstrained endpoints
with_output_to_variable unconstrained {
    check_setup -verbose -unconstrained_endpoints
}
foreach line [split $unconstrained \n] {
    if {[string trim $line] eq ""} continue
    puts "unconstrained: $line"
    incr misses
}

# Macros: placed, fixed, inside the core and apart from each other
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macros $inst
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        puts "macro [$inst getName]: placement status [$inst getPlacementStatus]"
        incr misses
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        puts "macro [$inst getName]: outside the core"
        incr misses
    }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
    set first [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set second [[lindex $macros $j] getBBox]
        if {[$first xMin] < [$second xMax] && [$second xMin] < [$first xMax] &&
            [$first yMin] < [$second yMax] && [$second yMin] < [$first yMax]} {
            puts "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
            incr misses
        }
    }
}
if {[llength $macros] == 0} {
    puts "no macro found"
    incr misses
}

# Supply pins of every instance on a net
set supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        incr supplies
        if {[$iterm getNet] eq "NULL"} {
            puts "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
            incr misses
        }
    }
}

# Legal placement of the cells
if {[catch {check_placement -verbose} message]} {
    puts "check_placement: $message"
    incr misses
}

puts "check_placed: [llength $macros] macros, $supplies supply pins, $misses misses"
if {$misses > 0} {
    error "check_placed: $misses misses"
}
