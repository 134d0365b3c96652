# CLOCK TREE
# The tree builder of laypnr spends skew on data paths unless a bound is
# given, and aims its leaves at the slew given here (ps, as the SS
# libraries). 40 ps leaves half of the 80 ps limit for routing and corners.
set clock_tree_bounds {-max_skew 40 -max_slew 60}
