# ------------------------------------------------------------------------------
# cts_tree.tcl
# Clock tree build with laypnr's skew bound
# ------------------------------------------------------------------------------

# Sourced by flow/cts.tcl in place of its plain call. laypnr's tree builder
# spends skew on timing unless -max_skew bounds it, which moves the
# registers at the ports away from the mean arrival that the port budgets
# count from.
set cluster_options {}
if {[info exists ::env(CTS_SINK_CLUSTER)] && $::env(CTS_SINK_CLUSTER) ne ""} {
    lassign $::env(CTS_SINK_CLUSTER) cluster_size cluster_diameter
    set cluster_options [list -sink_clustering_enable -sink_clustering_size $cluster_size \
        -sink_clustering_max_diameter $cluster_diameter]
}
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
    -max_skew $::env(CTS_MAX_SKEW) {*}$cluster_options
