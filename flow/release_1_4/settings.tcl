# HOLD MARGIN
# Release 1.2's global-route repair left 20.0 ps of hold at FF, and sign-off
# read 15.8 ps on the routed block, so the flow reads 4.2 ps optimistic. The
# margin covers that gap and the 4 to 6 ps that flat timing of abutted
# instances loses inside a block.
set hold_margin 10

# POWER RECOVERY
# Cells are sized down where setup keeps this much slack at placement
set recovery_setup_margin 15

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
# with. At a 10 ps floor sign-off read 13.5 ps of setup at SS, and the
# floor of 20 ps keeps about that much more for the chip's flat timing.
set vt_setup_margin 20
set vt_hold_margin 5
