# Timing repair after placement starts from a saved database, which keeps
# no dont-use list, so the flow's list is set again here.
set_dont_use $::env(DONT_USE_CELLS)
