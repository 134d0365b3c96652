# SETUP MARGIN
# In ps, the slack that setup repair aims for on the tree and on the global
# route, for the routing and extraction that follow
set setup_margin 10

# HOLD MARGIN
# Release 1.2's global-route repair left 20.0 ps of hold at FF, and sign-off
# read 15.8 ps on the routed block, so the flow read 4.2 ps optimistic there
# (0.2 ps in release 1.4's r23). The margin covers that gap and the 4 to 6 ps
# that flat timing of abutted instances loses inside a block.
set hold_margin 10

# SLEW
# Hold cells are added after the last design repair, and a weak one on a
# routed net to a macro pin rose 15 ps past the 320 ps limit. Repairs aim
# 40 ps under it.
set_max_transition 280 [current_design]

# HOLD CELLS
# The kit's hold cells give a macro input its 50 ps of hold in fewer and
# smaller cells than the strings of buffers that repair builds without them
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]

# THRESHOLD VOLTAGES
# In ps. A floor never lies above the slack that the routed layout starts
# with.
set vt_setup_margin 20
set vt_hold_margin 5
