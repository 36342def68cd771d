# Clock tree build

# Bound skew and sink slew with the router's own options. Without a skew
# bound its tree builder spends skew on timing. The leaves aim at the slew of
# -max_slew, which sets how many registers a leaf buffer drives.
clock_tree_synthesis -buf_list $env(CTS_BUFFERS) -root_buf $env(CTS_ROOT_BUFFER) \
    -max_skew $env(CTS_MAX_SKEW) -max_sink_slew $env(CTS_MAX_SLEW) -max_slew $env(CTS_LEAF_SLEW)
