# ------------------------------------------------------------------------------
# cts_tree.tcl
# Clock tree build with laypnr's skew bound
# ------------------------------------------------------------------------------

# Sourced by flow/cts.tcl in place of its plain call. laypnr's tree builder
# spends skew on timing unless -max_skew bounds it, which moves the
# registers at the ports away from the mean arrival that the port budgets
# count from.
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
    -max_skew $::env(CTS_MAX_SKEW)
