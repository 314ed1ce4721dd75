set ::env(CORNERS) "SS FF"
source flow/lib/platform.tcl
source flow/lib/checks.tcl
source flow/clutha_hle/setup.tcl
source flow/clutha_hle/route.tcl

read_db $build_dir/4_cts.odb

# mirroring, in a fresh session as in the tree stage
optimize_mirroring

set ::clock_tree_built 1
set ::scan_enable_free 1
read_constraints $func_sdc
# scan_en stays free for hold repair on the shift paths, and its setup is cut as in the tree stage
set_false_path -setup -from [get_ports scan_en]
load_layer_rc
set_dont_use $dont_use_cells

# global route
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-M4 $lower_layer_adjustment
set_global_routing_layer_adjustment M5-$max_routing_layer $upper_layer_adjustment
pin_access
set congestion_report $build_dir/5_1_grt_congestion.rpt
# With the router's default share of timing-critical nets, every incremental route inside repair runs the timer
# again: design-rule repair on these parasitics did not leave its first report interval in 50 minutes (run 009)
# and passed 31,000 of 64,081 nets in about four minutes without it (probe on run 011's tree).
if {[catch {global_route -congestion_report_file $congestion_report -congestion_iterations 50 \
    -critical_nets_percentage 0 -verbose} message]} {
  write_db $build_dir/5_1_grt_failed.odb
  error "route: global route failed, see $congestion_report: $message"
}
estimate_parasitics -global_routing
proc report_corners {step} {
  foreach corner {SS FF} {
    puts [format "route: %s at %s, setup wns %.1f tns %.1f ps, hold wns %.1f tns %.1f ps" $step $corner \
      [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
      [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
  }
}
report_corners "global route"

# insertion of both trees on global-route parasitics
# The tree stage pads the axi_clk root until both means agree on placement estimates. Run 003 ended with the
# axi_clk mean 46 ps after the clk mean once extracted, and run 005 read 35 ps here. Trimming the pad chain at
# this point crashed the session (remove_buffers, in the global router's removeNet, run 005), so the gap is only
# reported; the paths between the clocks are timed and repaired with it.
proc insertion_gap {} {
  set core_mean [mean_clock_arrival clk SS]
  set axi_mean [mean_clock_arrival axi_clk SS]
  puts [format "route: mean insertion at SS, clk %.1f ps, axi_clk %.1f ps" $core_mean $axi_mean]
  return [expr {$core_mean - $axi_mean}]
}
insertion_gap

# design rules on global-route parasitics
# Run 003 repaired setup here to +0.1 ps and read -109 ps after the incremental route of the moved cells. In
# runs 005 and 006 setup repair on these parasitics ran over 30 minutes without finishing its first report
# interval (1,167 and 943 endpoints under a 10 ps margin, WNS -141 and -181 ps after design-rule repair).
# Setup is therefore left to the tree stage's margin and to the ECO on the routed database, and this stage
# repairs slew and capacitance, with a margin, since run 003 ended with 262 pins over the limit.
repair_design -slew_margin 20 -cap_margin 20

# setup on global-route parasitics
repair_timing -setup -setup_margin $grt_setup_margin -repair_tns 100 -max_passes 5 -skip_last_gasp
report_corners "setup repaired"

# hold on global-route parasitics
# The tree stage repairs hold on placement estimates, and routing moves the clock arrivals by tens of picoseconds
# (run 006: -75.2 ps at SS and -76.7 ps at FF here). Hold is repaired again here, to a margin, and the routed
# database's ECO stage is left with what extraction alone changes.
unset_dont_use [get_lib_cells */HB*_ASAP7_75t_*]
estimate_parasitics -global_routing
repair_timing -hold -setup_margin $grt_hold_setup_margin -hold_margin 10 -max_buffer_percent 10
source flow/hold_branches.tcl
hold_repair_branches -parasitics global_routing -setup_margin $grt_hold_setup_margin -hold_margin 10 -max_passes 4
report_corners "hold repaired"
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/5_1_grt_congestion_repair.rpt
global_connect
check_placement -verbose

estimate_parasitics -global_routing
set report_file $build_dir/5_1_grt_report.txt
report_wns -digits 1 > $report_file
report_tns -digits 1 >> $report_file
report_worst_slack -min -digits 1 >> $report_file
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $report_file
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $report_file
report_design_area >> $report_file
report_corners "global route repaired"
report_design_area

# antennas
repair_antennas
check_placement -verbose
write_db $build_dir/5_1_grt.odb

