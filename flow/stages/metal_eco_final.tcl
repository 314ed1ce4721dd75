set ::env(CORNERS) SS
source flow/lib/platform.tcl
source flow/lib/checks.tcl
source flow/clutha_hle/setup.tcl

read_db $build_dir/6_final.odb
check_placement -verbose
check_supplies

# outputs, as the final stage writes them
set fill_masters {}
foreach vt {L R SL} {
  foreach cell $fill_cells {
    lappend fill_masters [regsub {_L$} $cell _$vt]
  }
}
write_def $build_dir/6_final.def
write_verilog -remove_cells [list $tap_cell {*}$fill_masters] $build_dir/6_final.v

file delete $build_dir/6_final.spef
define_process_corner -ext_model_index 0 X
if {[catch {extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules} message]} {
  puts "metal_eco_final: extraction failed, the reports fall back to estimates: $message"
} else {
  write_spef $build_dir/6_final.spef
}
