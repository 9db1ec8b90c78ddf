# csched_slice constraints (ps, fF)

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
    error "csched_slice.sdc: unknown mode $mode"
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
    error "csched_slice.sdc: CSCHED_PERIOD is 1176 or 1000, not $core_period"
}
if {$mode eq "shift"} {
    set clk_period 10000
} else {
    set clk_period $core_period
}
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM models are typical only, so their delays get 10% either way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]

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
# Views for the top are written with CSCHED_ABSTRACT set, because a driver on
# clk would be counted into every arc of the timing model.
if {![info exists ::env(CSCHED_ABSTRACT)]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Port budgets against the mean clock arrival, as time spent outside the
# slice. They follow from the top floorplan (strip about 576 x 110 um, slices
# 116 um wide, channels under 10 um).

# The port heads and the hold bits of all slices come straight from
# registers in the north channel and in the other slices, up to about 450 um
# away (some 300 ps of repeated wire after 60 ps of clock to output). The tap
# inside the slice arbitrates and muxes them into the pin register. At
# 1,000 ps the IDs and data come from the ports' send registers a cycle
# after the grant, and the tap's select from a register beside its mux.
set heads [get_ports {push_*} -filter "direction == input"]
set_input_delay {*}$outside -max 450 $heads
set_input_delay {*}$outside -min 0 $heads

# push_taken tells the port of the slice's own number that its head has gone,
# which steers that port's skid buffer and its clock gates in the same cycle.
# The port's far end stands about 175 um away (some 125 ps of wire), ahead of
# the fanout to its 306 skid flops. At 1,000 ps each port holds its own
# arbiter copy and the slice has no such pin.
if {[llength [get_ports -quiet push_taken]]} {
    set_output_delay {*}$outside -max 350 [get_ports push_taken]
    set_output_delay {*}$outside -min 0 [get_ports push_taken]
}

# hold feeds the arbiter copies of all four taps, and the grant steers a
# record into a slice in the same cycle, so hold leaves from a register at
# the pin. Outside it crosses up to three slices (about 380 um, some 265 ps)
# and must reach the far tap by the 450 ps of the push pins. The slice keeps
# 171 ps inside at either period (970 ps outside at 1,176 ps, 794 at 1,000).
set_output_delay {*}$outside -max [expr {$core_period - 35 - 171}] [get_ports hold]
set_output_delay {*}$outside -min 0 [get_ports hold]

# Pops and credits go to the pipeline registers in the next channel west.
set_output_delay {*}$outside -max 700 [get_ports {pop_*}]
set_output_delay {*}$outside -min 0 [get_ports {pop_*}]
set_input_delay {*}$outside -max 600 [get_ports credit]
set_input_delay {*}$outside -min 0 [get_ports credit]

# Control, status and BIST come straight from the top's registers or go
# straight into them. Such a wire crosses at most the strip's 570 um, about
# 300 ps when repeated, after 60 ps of clock to output.
set control_inputs [get_ports {cfg_* mbist_*} -filter "direction == input"]
set_input_delay {*}$outside -max 450 $control_inputs
set_input_delay {*}$outside -min 0 $control_inputs
set control_outputs [get_ports {stat_* mbist_*} -filter "direction == output"]
set_output_delay {*}$outside -max 450 $control_outputs
set_output_delay {*}$outside -min 0 $control_outputs

# The synchronized reset also crosses half the strip, and its tree in the
# top reaches every register there as well. At 1,000 ps the slice's tree
# gets 415 ps of the cycle, and the top 550 ps.
set rst_budget [expr {$core_period == 1000 ? 550 : 600}]
set_input_delay {*}$outside -max $rst_budget [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# Scan and test control, 40% of the period as at the top
set test_budget [expr {0.4 * $clk_period}]
set_input_delay {*}$outside -max $test_budget [get_ports {scan_en test_mode}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en test_mode}]
if {!$mode_given} {
    # scan_en only switches in shift, where it has the 10 ns period less its
    # 4 ns budget. The flow times it so instead of at the core period.
    set_max_delay [expr {10000 - 35 - 4000 + $test_budget}] -from [get_ports scan_en]
}

# Each chain ends in a lockup latch that opens at the falling edge, and the
# next partition takes the bit after a 10 um channel. Scan out therefore
# gets a quarter of the period outside, and scan in arrives at 65% of it
# (half a period, the latch and the channel).
set_input_delay {*}$outside -max [expr {0.65 * $clk_period}] [get_ports {scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in*}]
set_output_delay {*}$outside -max [expr {0.25 * $clk_period}] [get_ports {scan_out*}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out*}]
