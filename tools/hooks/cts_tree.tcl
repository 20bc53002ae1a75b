# ============================================================================
# cts_tree.tcl    Skew bound for the tree builder
# ============================================================================

# The tree builder spends skew on timing unless it is bounded.
lappend tree_args -max_skew $cts(max_skew)
