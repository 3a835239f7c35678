# the tree builder spends skew on data paths unless a limit is given
lappend tree_options -max_skew $tree_max_skew
