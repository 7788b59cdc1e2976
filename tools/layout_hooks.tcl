# Layout hooks

# Build clock trees on the given nets, with the skew bounded and any further options of the tree builder
proc build_clock_tree {nets cluster_size max_skew_ns {options {}}} {
    clock_tree_synthesis -clk_nets $nets -sink_clustering_size $cluster_size -max_skew $max_skew_ns {*}$options
}

# Even out a routed clock tree, judged on its extracted wires
proc balance_routed_clock_tree {skew_aim_ns extraction_rules bottom_layer top_layer} {
    repair_clock_tree -max_skew $skew_aim_ns -judge_by skew -rounds 3 \
        -extract_args [list -ext_model_file $extraction_rules] \
        -route_args [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer]
}
