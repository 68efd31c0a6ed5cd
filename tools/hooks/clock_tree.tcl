# TREE OPTIONS
# laypnr's tree builder spends skew on data paths unless -max_skew bounds it.
set tree_options {-max_skew 0.3}
