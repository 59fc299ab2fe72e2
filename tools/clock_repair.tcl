# Clock evening step of the router, sourced by flow/clock_eco.tcl on the routed design
repair_clock_tree -no_timing -max_skew $clock_repair_skew -rounds $clock_repair_rounds -more_rounds \
  -extract_args "-ext_model_file $platform_dir/rcx_patterns.rules"
