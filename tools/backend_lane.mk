# Router options of the lane's back end

# laypnr's tree builder spends skew on timing unless -max_skew bounds it, and
# -max_slew sets the slew that the leaves aim at (ps, at the slow corner)
CTS_TOOL_ARGS = -max_skew 30 -max_slew 70
