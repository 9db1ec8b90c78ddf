# csched constraints (ps, fF)

# Sign-off sets SIGNOFF_MODE for each mode. The flow leaves it unset, which
# times func periods with scan_en and test_mode free, so shift paths get
# their hold repair too.
set mode func
set mode_given 0
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
    set mode_given 1
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
    set mode_given 1
}
if {$mode ni {func shift capture mbist}} {
    error "csched.sdc: unknown mode $mode"
}

# clk. The core period is 1,176 ps (850 MHz). Release 2.0's configurations
# set CSCHED_PERIOD to 1000 (1.0 GHz); every bound below that follows the
# core period reads core_period.
set core_period 1176
if {[info exists ::CSCHED_PERIOD]} {
    set core_period $::CSCHED_PERIOD
} elseif {[info exists ::env(CSCHED_PERIOD)]} {
    set core_period $::env(CSCHED_PERIOD)
}
if {$core_period ni {1176 1000}} {
    error "csched.sdc: CSCHED_PERIOD is 1176 or 1000, not $core_period"
}
if {$mode eq "shift"} {
    set clk_period 10000
} else {
    set clk_period $core_period
}
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# hclk, in phase with clk during shift
if {$mode eq "shift"} {
    set hclk_period 10000
} else {
    set hclk_period 2000
}
create_clock -name hclk -period $hclk_period [get_ports hclk]
set_clock_uncertainty -setup 35 [get_clocks hclk]
set_clock_uncertainty -hold 10 [get_clocks hclk]

# tck
set tck_period 20000
create_clock -name tck -period $tck_period [get_ports tck]
set_clock_uncertainty -setup 35 [get_clocks tck]
set_clock_uncertainty -hold 10 [get_clocks tck]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM models are typical only, so their delays get 10% either way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_128x64 */fakeregfile_64x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram7_128x64 */fakeregfile_64x64}]

# Test modes
if {$mode_given} {
    switch $mode {
        func -
        mbist {
            # Mission and BIST modes run outside test.
            set_case_analysis 0 [get_ports test_mode]
            # No shift in mission and BIST modes.
            set_case_analysis 0 [get_ports scan_en]
        }
        capture {
            # Capture is a test mode.
            set_case_analysis 1 [get_ports test_mode]
            # Capture pulses with shift off.
            set_case_analysis 0 [get_ports scan_en]
        }
        shift {
            # Shift is a test mode. scan_en stays free so that its tree is
            # timed at 10 ns.
            set_case_analysis 1 [get_ports test_mode]
        }
    }
}

# Drivers and loads
# The hand-off views are written with CSCHED_ABSTRACT set, because a driver
# on a clock would be counted into every arc of the timing model.
if {![info exists ::env(CSCHED_ABSTRACT)]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set on_clk [at_mean_arrival clk]
set on_hclk [at_mean_arrival hclk]
set on_tck [at_mean_arrival tck]

# Suspend ports
set suspend_inputs [get_ports {susp*_valid susp*_data*}]
set_input_delay {*}$on_clk -max 530 $suspend_inputs
set_input_delay {*}$on_clk -min 0 $suspend_inputs
set_output_delay {*}$on_clk -max 530 [get_ports {susp*_ready}]
set_output_delay {*}$on_clk -min 0 [get_ports {susp*_ready}]

# Launch port
set_input_delay {*}$on_clk -max 470 [get_ports launch_ready]
set_input_delay {*}$on_clk -min 0 [get_ports launch_ready]
set launch_outputs [get_ports {launch_*} -filter "direction == output"]
set_output_delay {*}$on_clk -max 470 $launch_outputs
set_output_delay {*}$on_clk -min 0 $launch_outputs

# AHB-Lite. hresetn is released in step with hclk and is timed with the bus.
set ahb_inputs [get_ports {hresetn ahb_*} -filter "direction == input"]
set_input_delay {*}$on_hclk -max 1000 $ahb_inputs
set_input_delay {*}$on_hclk -min 0 $ahb_inputs
set ahb_outputs [get_ports {ahb_*} -filter "direction == output"]
set_output_delay {*}$on_hclk -max 1000 $ahb_outputs
set_output_delay {*}$on_hclk -min 0 $ahb_outputs

# TAP, 40% of the tck period
set tap_budget [expr {0.4 * $tck_period}]
set_input_delay {*}$on_tck -max $tap_budget [get_ports {tap_tdi tap_tms}]
set_input_delay {*}$on_tck -min 0 [get_ports {tap_tdi tap_tms}]
set_output_delay {*}$on_tck -max $tap_budget [get_ports tap_tdo]
set_output_delay {*}$on_tck -min 0 [get_ports tap_tdo]

# Scan and test control, 40% of the clock's period. Every chain ends on an
# hclk flop in the east strip, so scan_out is timed against hclk.
set test_budget [expr {0.4 * $clk_period}]
set_input_delay {*}$on_clk -max $test_budget [get_ports {scan_in* scan_en test_mode}]
set_input_delay {*}$on_clk -min 0 [get_ports {scan_in* scan_en test_mode}]
if {!$mode_given} {
    # scan_en only switches in shift, where it has the 10 ns period less its
    # 4 ns budget. The flow times it so instead of at the core period.
    set_max_delay [expr {10000 - 35 - 4000 + $test_budget}] -from [get_ports scan_en]
}
set_output_delay {*}$on_hclk -max [expr {0.4 * $hclk_period}] [get_ports {scan_out*}]
set_output_delay {*}$on_hclk -min 0 [get_ports {scan_out*}]

# Asynchronous resets, referred to their own domain's clock and bounded below
set_input_delay {*}$on_clk 0 [get_ports rst_n]
set_input_delay {*}$on_tck 0 [get_ports trst_n]
# rst_n clears the core reset synchronizer at any time, so it is bounded to
# one core period and has no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
# No hold check on an asynchronous assertion.
set_false_path -hold -from [get_ports rst_n]
# trst_n clears the TAP registers at any time (IEEE 1149.1).
set_max_delay $tck_period -ignore_clock_latency -from [get_ports trst_n]
# No hold check on an asynchronous assertion.
set_false_path -hold -from [get_ports trst_n]

# Clock-domain crossings
# The three clocks are asynchronous outside shift, and clk and hclk are in
# phase during shift. Every crossing ends in the receiving unit of a
# request and acknowledge pair, at a synchronizer's first stage or at a
# register that takes held data once the synchronized request is seen.
# Each is bounded to one core period, so held data settles two receiving
# clocks before it is read.
# Cells are named by path with dots in the flat netlist and with slashes
# in synthesis, which still holds the units.
set crossings {
    hclk clk  {u_control.u_regs.* u_control/u_regs/* u_control/u_regs/*/*}
    clk  hclk {u_control.u_ahb.* u_control/u_ahb/* u_control/u_ahb/*/*}
    tck  clk  {u_control.u_mbist.* u_control/u_mbist/* u_control/u_mbist/*/*}
    clk  tck  {u_control.u_tap.* u_control/u_tap/* u_control/u_tap/*/*}
}
foreach {from to patterns} $crossings {
    if {$mode eq "shift" && "tck" ni [list $from $to]} continue
    set receivers {}
    foreach register [all_registers -cells -clock $to] {
        foreach pattern $patterns {
            if {[string match $pattern [get_full_name $register]]} {
                lappend receivers $register
                break
            }
        }
    }
    if {[llength $receivers] == 0} {
        error "csched.sdc: no crossing registers match $patterns"
    }
    # Asynchronous crossing into the receiving unit, bounded instead of timed.
    set_max_delay $core_period -ignore_clock_latency -from [get_clocks $from] -to $receivers
    # The flow keeps the hold check of clk and hclk crossings, timed as in
    # shift where the two clocks are in phase, so that hold repair covers
    # shift. The trees of the two clocks differ by about 430 ps.
    if {$mode_given || "tck" in [list $from $to]} {
        # No hold check between asynchronous clocks.
        set_false_path -hold -from [get_clocks $from] -to $receivers
    }
}
