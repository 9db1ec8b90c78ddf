# Scan flops in place of the plain ones

source $::env(FLOW_DIR)/common/scan.tcl

# DFFHQN and SDFH share CLK, D and QN. The new SI takes the D net until the
# chains are stitched after global placement, which keeps the function.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    error "scan_swap.tcl: scan_en drives nothing"
}

# The TAP keeps working while the chains shift, so its flops on tck stay
# plain and off the chains.
set swapped 0
foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} continue
    if {[clock_root $inst] eq "tck"} continue
    set scan [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if {$scan eq "NULL"} {
        error "scan_swap.tcl: no SDFHx${drive}_ASAP7_75t_$vt"
    }
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set flop [odb::dbInst_create $block $scan $name]
    foreach pin {CLK D QN} {
        set net [dict get $nets $pin]
        if {$net ne "NULL"} {
            [$flop findITerm $pin] connect $net
        }
    }
    [$flop findITerm SE] connect $scan_enable
    [$flop findITerm SI] connect [dict get $nets D]
    incr swapped
}
puts "scan_swap: $swapped flops now SDFH"
