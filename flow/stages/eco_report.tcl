set corner $::env(CORNER)
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set ::env(CORNERS) $corner
source flow/lib/platform.tcl
source flow/lib/checks.tcl
source flow/clutha_hle/eco.tcl
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/eco"}]

read_db $build_dir/6_final.odb
set ::clock_tree_built 1

# parasitics ahead of the constraints
# The SDC's port budgets take the register nearest the mean clock arrival as their reference when it is read.
# Read before the parasitics, that pick is made without wires and moved every clk port path by 9.8 ps against
# sign-off's at FF in release 1.1's final report.
load_layer_rc
set spef_file $build_dir/6_final.spef
if {![file exists $spef_file]} {
  error "eco_report: missing $spef_file"
}
read_spef $spef_file
read_constraints constraints/clutha_hle_$mode.sdc

# reports
set report_file $build_dir/7_eco_${mode}_$corner.txt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $report_file
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $report_file
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_file
report_check_types -max_slew -max_capacitance -max_fanout -violators
puts [format "eco: %s at %s, setup wns %.1f tns %.1f ps, hold wns %.1f tns %.1f ps" $mode $corner \
  [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min] [sta::total_negative_slack -min]]

# the changed paths: every path through a net that the patch touched, against the ECO margins
set stream [open $build_dir/7_eco_touched.txt]
set touched [split [string trim [read $stream]] "\n"]
close $stream
set worst_setup ""
set worst_hold ""
foreach name $touched {
  set net [get_nets -quiet $name]
  if {$net eq "" || [string match spare_*_tie* $name]} {
    continue
  }
  foreach {kind delay} {setup max hold min} {
    set paths [find_timing_paths -through $net -path_delay $delay -group_path_count 1]
    if {![llength $paths]} {
      continue
    }
    set slack [[lindex $paths 0] slack]
    set slack_ps [expr {$slack * 1e12}]
    puts [format "eco: changed path %s through %s, %s slack %.1f ps" $mode $name $kind $slack_ps]
    set current [set worst_$kind]
    if {$current eq "" || $slack_ps < [lindex $current 0]} {
      set worst_$kind [list $slack_ps $name]
    }
    report_checks -through $net -path_delay $delay -format full_clock_expanded -digits 1 >> $report_file
  }
}
if {$worst_setup eq "" || $worst_hold eq ""} {
  error "eco_report: no timed path through the touched nets"
}
puts [format "eco: changed paths %s at %s, setup worst %.1f ps (%s, margin %s), hold worst %.1f ps (%s, margin %s)" \
  $mode $corner {*}$worst_setup $setup_margin {*}$worst_hold $hold_margin]
