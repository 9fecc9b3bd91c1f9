# laypnr's tree builder bounds skew and leaf slew with options of its own
clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) \
    -max_skew $::env(CTS_MAX_SKEW) -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -max_slew $::env(CTS_MAX_SLEW)
