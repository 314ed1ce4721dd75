# The droop alarm's stop, timed through the capture flop's asynchronous set at one corner (the interface
# specification, Droop alarm; the plan, Budgets).
#
# The timer follows no preset or clear arc unless it is told to, and neither the flow nor sign-off tells it to, so
# the alarm's way through the capture flop to the synchronizer's first stage has no check of its own. This
# session reads the block and the func SDC as sign-off does, at one corner, and gives three lines:
#   untimed  whether the timer finds a path from the alarm to the first stage's D with the preset and clear arcs
#            off, as the flow and sign-off time the block
#   bound    the SDC's bound on the leg from the capture flop to the first stage's D, with its slack
#   stop     with the preset and clear arcs on, the alarm's latest arrival at the first stage's D (its net, the
#            set-to-output arc, the inverter and the wires, with the SDC's derates), that stage's setup and the
#            SDC's setup uncertainty, against one core period
# It passes when the leg carries a bound of at most 300 ps that is met, and the stop fits in the period, so that
# the first stage takes the alarm on the first or second edge after it rises and req_ready falls within four.
#
# DATABASE  the block; SPEF its parasitics, or "none" to time without wires (placement)
# CORNER    SS, TT or FF; SDC the func SDC (default constraints/clutha_hle_func.sdc)
set database $::env(DATABASE)
set spef_file $::env(SPEF)
set corner $::env(CORNER)
set sdc_file [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/clutha_hle_func.sdc"}]
set ::env(CORNERS) $corner
source flow/lib/platform.tcl
source flow/lib/checks.tcl

set bound_limit 300.0
set period 943.0

proc fail {message} {
  puts "alarm_stop: FAIL $::corner, $message"
  exit 1
}

foreach file [list $database $sdc_file] {
  if {![file exists $file]} {
    fail "missing $file"
  }
}
if {$spef_file ne "none" && ![file exists $spef_file]} {
  fail "missing $spef_file"
}

read_db $database
# A final database is read with its parasitics and its clock tree; without them (placement) the clocks are ideal
# and the wires are left out.
if {$spef_file ne "none"} {
  read_spef $spef_file
  set ::clock_tree_built 1
  set wires "wires from [file tail $spef_file], clocks propagated"
} else {
  set ::clock_tree_built 0
  set wires "no wires, ideal clocks"
}
read_constraints $sdc_file

proc one_pin {pattern} {
  set pins [get_pins -quiet $pattern]
  if {[llength $pins] != 1} {
    fail "'$pattern' matches [llength $pins] pins, not one"
  }
  return $pins
}
set alarm [one_pin u_sensor/alarm]
set set_pin [one_pin {u_sensor_interface.u_alarm_capture.captured_q*/SETN}]
set first_stage [one_pin {u_sensor_interface.u_alarm_sync.stage1_q*/D}]
set capture_cell [get_cells {u_sensor_interface.u_alarm_capture.captured_q*}]
set capture_clock [one_pin {u_sensor_interface.u_alarm_capture.captured_q*/CLK}]

proc ps {time} {
  return [format %.1f [sta::time_sta_ui $time]]
}

# untimed: the way through the set, with the preset and clear arcs off
set ::sta_preset_clear_arcs_enabled 0
set through_set [find_timing_paths -from $alarm -to $first_stage -unconstrained -path_delay max]
puts "alarm_stop: untimed $corner, [llength $through_set] paths from the alarm to the first stage's D with the\
  preset and clear arcs off"

# bound: the leg on the capture flop's clocked path
set leg_ends [find_timing_paths -from $capture_clock -to $first_stage -path_delay max]
if {[llength $leg_ends] != 1} {
  fail "[llength $leg_ends] paths from the capture flop's clock pin to the first stage's D"
}
set leg [lindex $leg_ends 0]
if {![$leg is_path_delay]} {
  set timed_as [expr {[$leg is_check] ? "a setup check against the period" : "no check"}]
  fail "the leg from the capture flop to the first stage's D carries no bound of its own (it is timed as\
    $timed_as), so nothing holds it within the four-cycle stop"
}
set leg_arrival [ps [$leg data_arrival_time]]
set leg_slack [ps [$leg slack]]
set leg_required [ps [$leg data_required_time]]
set setup [ps [$leg margin]]
puts "alarm_stop: bound $corner, the leg from the capture flop to the first stage's D arrives at $leg_arrival ps\
  against [format %.1f [expr {$leg_required + $setup}]] ps less $setup ps of setup, slack $leg_slack ps ($wires)"

# stop: the way through the set on the alarm's rise, with the preset and clear arcs on
set ::sta_preset_clear_arcs_enabled 1
set through_set [find_timing_paths -rise_from $alarm -to $first_stage -unconstrained -path_delay max]
if {[llength $through_set] != 1} {
  fail "[llength $through_set] paths from the alarm's rise to the first stage's D with the preset and clear arcs on"
}
set stop_path [[lindex $through_set 0] path]
set stop_arrival [ps [$stop_path arrival]]
set through_pins [lmap pin [$stop_path pins] {get_full_name $pin}]
if {[lsearch -exact $through_pins [get_full_name $set_pin]] < 0} {
  fail "the path from the alarm to the first stage's D does not pass the capture flop's SETN"
}
set ::sta_preset_clear_arcs_enabled 0

# the setup uncertainty from the SDC; the first stage's setup is the leg's check's
set uncertainty ""
set sdc [open $sdc_file]
foreach line [split [read $sdc] \n] {
  if {[regexp {^set_clock_uncertainty\s+-setup\s+([0-9.]+)\s+\[all_clocks\]$} $line -> value]} {
    set uncertainty $value
  }
}
close $sdc
if {$uncertainty eq ""} {
  fail "no 'set_clock_uncertainty -setup N \[all_clocks\]' line in $sdc_file"
}
set stop_total [expr {$stop_arrival + $setup + $uncertainty}]
set stop_slack [expr {$period - $stop_total}]
puts [format "alarm_stop: stop %s, %.1f ps from the alarm's rise to the first stage's D, %.1f ps of setup and %.1f ps\
  of uncertainty: %.1f of %.1f ps, %.1f ps to spare" $corner $stop_arrival $setup $uncertainty $stop_total $period \
  $stop_slack]

set misses {}
set bound [expr {$leg_required + $setup}]
if {$bound > $bound_limit + 0.05} {
  lappend misses "the leg's bound reads [format %.1f $bound] ps, over $bound_limit ps"
}
if {$leg_slack < 0} {
  lappend misses "the leg misses its bound by [expr {-$leg_slack}] ps"
}
if {$stop_slack < 0} {
  lappend misses "the stop needs [format %.1f [expr {-$stop_slack}]] ps more than a core period"
}
if {[llength $misses]} {
  fail [join $misses "; "]
}
puts "alarm_stop: PASS $corner"
