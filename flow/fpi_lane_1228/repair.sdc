# Lane repair constraints, speed grade 1228

# Sign-off constraints of the lane
source $::env(LANE_SIGNOFF_SDC)

# Half-to-core margin
# At the top the core and half trees part at the divider, about 480 ps each at
# SS, and the derate takes both in full. Flat timing of the grade's first pass
# read 50.8 to 77.2 ps less on the trim taps' half-to-core paths than the lane
# alone (run flat-1228-1), so the lane's repair holds those paths to a margin
# above the core clock's setup uncertainty. Sign-off and the lane's views read
# the constraints above without it.
set_clock_uncertainty -setup -from [get_clocks clk_half] -to [get_clocks clk_core] \
  [expr {25.0 + $::env(LANE_HALF_CORE_MARGIN)}]
