# Study probe (not a check): how many registers the project's own timing sessions clock in a mode.
# In shift mode the constraints hold the clock gates' SE pins at 1; OpenSTA with the kit's Liberty then
# passes no edge through the gate (its clock arcs carry a 'when' condition), so the registers behind it get no
# clock. Run 023's record compares the count in func and shift mode and times the path that sign-off names
# as the worst shift-mode hold at FF.
# usage: DB_DIR=<folder with 6_final.odb and 6_final.spef> MODE=func|shift CORNER=FF \
#        openroad -no_init -no_splash -exit runs/probes/gated_registers.tcl
set corner $::env(CORNER)
set mode $::env(MODE)
set ::env(CORNERS) $corner
source flow/lib/platform.tcl
source flow/lib/checks.tcl
source flow/clutha_hle/eco.tcl
read_db $::env(DB_DIR)/6_final.odb
set ::clock_tree_built 1
load_layer_rc
read_spef $::env(DB_DIR)/6_final.spef
read_constraints constraints/clutha_hle_$mode.sdc
# sta::worst_slack is in the platform's time unit (ps), a path's slack in seconds
set registers 0
set unclocked 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  incr registers
  # an untimed pin reads the search's initial value (a huge number) or nothing
  set arrival [get_property $pin arrival_min_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    incr unclocked
  }
}
puts [format "gated_registers: %s at %s, %d register clock pins, %d of them with no clock arrival, worst hold %.2f ps" \
  $mode $corner $registers $unclocked [sta::worst_slack -min]]
set launch {gen_bank[1].u_bank.write_data_q[41]$_DFF_P_}
set paths [find_timing_paths -from [get_pins $launch/CLK] -path_delay min]
if {[llength $paths]} {
  puts [format "gated_registers: %s at %s, hold from %s %.2f ps" $mode $corner $launch [expr {[[lindex $paths 0] slack] * 1e12}]]
} else {
  puts "gated_registers: $mode at $corner, no path from $launch"
}
