# TREE OPTIONS
# laypnr's tree builder spends skew on data paths unless -max_skew bounds it. Left to itself it aims its leaves at a
# slew of about 40 ps, the libraries' pace, which took clk_core to 15 to 23 levels and 2,300 cells. An aim of 80 ps
# (at the fast corner, whose delays the stage times with) gives 11 to 14 levels and about 1,900 cells.
set tree_options {-max_skew 0.3 -max_slew 0.08}
