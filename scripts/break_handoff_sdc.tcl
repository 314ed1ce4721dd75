set sdc_file $::env(SDC)
set out_dir $::env(OUT)
set ::env(SIDE) handoff
set ::env(MODE) func
set ::env(CORNER) SS
set ::env(HANDOFF_SDC) $sdc_file
set ::env(CHECK_DIR) $out_dir/original
source scripts/handoff_timing.tcl

set channel [open $sdc_file]
set text [read $channel]
close $channel
if {![regexp {\-clock clk \-reference_pin \[get_pins \{([^\}]+)\}\]} $text -> reference]} {
  error "break_handoff_sdc: $sdc_file has no clk reference pin"
}

proc late_arrival {pin} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  return [sta::time_sta_ui [$path arrival]]
}

# moved: the clk register whose arrival is nearest to 1 ps off the reference, twice the check's tolerance
set reference_arrival [late_arrival [get_pins $reference]]
set moved ""
set moved_offset 1e9
foreach pin [all_registers -clock clk -clock_pins] {
  set offset [expr {abs([late_arrival $pin] - $reference_arrival)}]
  if {$offset >= 1.0 && $offset < $moved_offset} {
    set moved [get_full_name $pin]
    set moved_offset $offset
  }
}
if {$moved eq ""} {
  error "break_handoff_sdc: no clk register is 1 ps or more off $reference"
}

# renamed: the reference register under a name the netlist does not hold
set renamed [regsub {/([^/]+)$} $reference {_1/\1}]

foreach {case name} [list moved $moved renamed $renamed] {
  set channel [open $out_dir/$case.sdc w]
  puts -nonewline $channel [string map [list "{$reference}" "{$name}"] $text]
  close $channel
}
puts [format "break_handoff_sdc: clk budgets moved from %s to %s (%.2f ps later or earlier at SS), and renamed to %s" \
  $reference $moved $moved_offset $renamed]
