# Router options of the top's back end

# laypnr's tree builder spends skew on timing unless -max_skew bounds it, and
# -max_slew sets the slew that the leaves aim at (ps, at the slow corner).
# -no_gate_clones keeps each scan mux single, since the tree builder would
# otherwise copy it to split the root.
SLICE_CTS_TOOL_ARGS = -max_skew 30 -max_slew 70 -no_gate_clones
