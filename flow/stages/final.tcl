set ::env(CORNERS) SS
source flow/lib/platform.tcl
source flow/lib/checks.tcl
source flow/clutha_hle/setup.tcl
source flow/clutha_hle/spares.tcl

read_db $build_dir/5_eco.odb

# fill
# The platform lists LVT fill. Repair has swapped cells to RVT and SLVT, and the filler beside one of them must
# carry the same implant, so every threshold's fill is offered.
set fill_masters {}
foreach vt {L R SL} {
  foreach cell $fill_cells {
    lappend fill_masters [regsub {_L$} $cell _$vt]
  }
}
filler_placement $fill_masters
check_placement -verbose
global_connect
check_supplies

# outputs
# The database and the DEF are written before extraction, which drops the router's patches.
write_db $build_dir/6_final.odb
write_spare_list $build_dir/6_final_spares.csv
write_def $build_dir/6_final.def
write_verilog -remove_cells [list $tap_cell {*}$fill_masters] $build_dir/6_final.v

# extraction
file delete $build_dir/6_final.spef
define_process_corner -ext_model_index 0 X
if {[catch {extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules} message]} {
  puts "final: extraction failed, the reports fall back to estimates: $message"
} else {
  write_spef $build_dir/6_final.spef
}
