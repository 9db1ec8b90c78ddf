# Hold repair on the routed top, sourced by the layout scripts' repair

# The router's repair pads ends that meet the hold margin as well, unless
# told to leave them: on one top that took 2,875 cells where 938 had met
# the margin everywhere. -hold_missed_only pads only the ends that miss it.
repair_timing -hold -setup_margin $::env(ROUTE_SETUP_MARGIN) -hold_margin $::env(ROUTE_HOLD_MARGIN) \
    -hold_missed_only -verbose
