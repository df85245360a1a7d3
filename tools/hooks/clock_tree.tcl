# laypnr's tree builder spends skew on data paths unless it is bounded, and it may copy clock gates
lappend tree_options -max_skew $tree_max_skew -no_gate_clones
