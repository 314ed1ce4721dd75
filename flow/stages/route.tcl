set ::env(CORNERS) "SS FF"
source flow/lib/platform.tcl
source flow/lib/checks.tcl
source flow/clutha_hle/setup.tcl
source flow/clutha_hle/route.tcl

# The global route and its repair are a stage of their own (5_1_grt.odb), so that a tree or repair is judged
# there and the detailed route starts from the saved database at its own thread count.
read_db $build_dir/5_1_grt.odb
set ::clock_tree_built 1
set ::scan_enable_free 1
read_constraints $func_sdc
set_false_path -setup -from [get_ports scan_en]
load_layer_rc
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
proc report_corners {step} {
  foreach corner {SS FF} {
    puts [format "route: %s at %s, setup wns %.1f tns %.1f ps, hold wns %.1f tns %.1f ps" $step $corner \
      [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
      [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
  }
}

# detailed route
detailed_route -output_drc $build_dir/5_route_drc.rpt -output_maze $build_dir/5_route_maze.log -verbose 1 \
  -droute_end_iter $route_end_iteration
check_antennas -report_file $build_dir/5_route_antennas.rpt

set drc_count [detailed_route_num_drvs]
puts "route: $drc_count DRC violations"
report_design_area
# A layout with markers is still written, so that the later stages and sign-off run on it and every miss is
# known; the markers stand in 5_route_drc.rpt and sign-off's routing and drc checks fail on them.
if {$drc_count > 0} {
  puts "route: WARNING $drc_count DRC violations remain, listed in 5_route_drc.rpt"
}
# the global route is not kept in this session, so the figures here are placement estimates
estimate_parasitics -placement
report_corners "detailed route (placement estimates)"
write_db $build_dir/5_route.odb
