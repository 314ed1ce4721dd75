set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns_to_dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc find_instances {master_name {pattern .*}} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {[[$inst getMaster] getName] eq $master_name && [regexp -- $pattern $name]} {
      lappend found $inst
    }
  }
  return $found
}

proc place_block {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# outline and rows
initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1] \
  -site $site_name
source $platform_dir/openRoad/make_tracks.tcl

# bank row
# Even banks are mirrored so that both columns of a pair have their pins on the channel
# between them, and neighbouring pairs abut back to back.
set tag_y [expr {$core_y0 + $locator_height + $macro_seam_gap}]
for {set bank 0} {$bank < $bank_count} {incr bank} {
  set pair [expr {$bank / 2}]
  set pair_x [expr {$bank_row_x0 + $pair * $pair_width}]
  if {$pair >= $bank_count / 4} {
    set pair_x [expr {$pair_x + $sensor_gap}]
  }
  if {$bank % 2 == 0} {
    set x $pair_x
    set orientation MY
  } else {
    set x [expr {$pair_x + $bank_width + $channel_width}]
    set orientation R0
  }
  set prefix "^gen_bank\\\[$bank\\\]\\.u_bank\\."
  foreach {cell y} [list $locator_cell $core_y0 $tag_cell $tag_y] {
    set found [find_instances $cell $prefix]
    if {[llength $found] != 1} {
      error "floorplan: bank $bank has [llength $found] $cell instances"
    }
    place_block [lindex $found 0] $x $y $orientation
  }
}

# sensor
set sensor [find_instances $sensor_cell]
if {[llength $sensor] != 1} {
  error "floorplan: expected one $sensor_cell, found [llength $sensor]"
}
place_block $sensor $sensor_x $sensor_y R0

set halo [microns_to_dbu $sensor_halo]
odb::dbBox_create $sensor $halo $halo $halo $halo
odb::dbBlockage_create $block \
  [microns_to_dbu [expr {$sensor_x - $sensor_halo}]] [microns_to_dbu [expr {$sensor_y - $sensor_halo}]] \
  [microns_to_dbu [expr {$sensor_x + $sensor_width + $sensor_halo}]] [microns_to_dbu [expr {$sensor_y + $sensor_height + $sensor_halo}]]

# The routing blockage stops just short of the lowest signal pin so that the pins on the
# north edge stay reachable.
set pin_edge_y [expr {$sensor_y + $sensor_height}]
foreach iterm [$sensor getITerms] {
  if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
    continue
  }
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      set pin_edge_y [expr {min($pin_edge_y, $sensor_y + double([$box yMin]) / $dbu)}]
    }
  }
}
set keepout_top [expr {$pin_edge_y - 0.1}]
foreach layer_name $signal_layers {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer_name] \
    [microns_to_dbu $sensor_x] [microns_to_dbu $sensor_y] \
    [microns_to_dbu [expr {$sensor_x + $sensor_width}]] [microns_to_dbu $keepout_top]
}

# pins
proc ports_matching {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[regexp -- $pattern [$bterm getName]] && [[$bterm getNet] getSigType] ni {POWER GROUND}} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

proc place_pin_row {names side layer start pitch} {
  set position $start
  foreach name $names {
    switch $side {
      west  { set location [list 0 $position] }
      east  { set location [list $::die_width $position] }
      north { set location [list $position $::die_height] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    set position [expr {$position + $pitch}]
  }
}

set request_pins [ports_matching {^req_}]
set result_pins [ports_matching {^res_}]
set core_middle_y [expr {$core_y0 + $core_height / 2.0}]
set request_window [expr {[llength $request_pins] * $pin_pitch}]
set result_window [expr {[llength $result_pins] * $pin_pitch}]
place_pin_row $request_pins west $horizontal_pin_layer [expr {$core_middle_y - $request_window / 2.0}] $pin_pitch
place_pin_row $result_pins east $horizontal_pin_layer [expr {$core_middle_y - $result_window / 2.0}] $pin_pitch

# AXI write channel west of the clocks and resets, read channel east of them
set write_pins [concat [ports_matching {^s_axi_aw}] [ports_matching {^s_axi_w}] [ports_matching {^s_axi_b}]]
set read_pins [concat [ports_matching {^s_axi_ar}] [ports_matching {^s_axi_r}]]
set control_pins {axi_clk axi_rst_n scan_en clk rst_n}
set north_center [expr {$die_width / 2.0}]
set axi_start [expr {$north_center - ([llength $write_pins] + 2.5) * $pin_pitch}]
place_pin_row [concat $write_pins $control_pins $read_pins] north $vertical_pin_layer $axi_start $pin_pitch
set axi_end [expr {$axi_start + [llength [concat $write_pins $control_pins $read_pins]] * $pin_pitch}]

# each chain's input and output side by side, eight pairs on either side of the AXI pins
set scan_inputs [ports_matching {^scan_in}]
set scan_outputs [ports_matching {^scan_out}]
set chain_count [llength $scan_inputs]
set half_chains [expr {$chain_count / 2}]
set west_span [expr {$axi_start - $core_x0 - 2.0}]
set east_span [expr {$core_x1 - $axi_end - 2.0}]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  if {$chain < $half_chains} {
    set x [expr {$core_x0 + ($chain + 0.5) * $west_span / $half_chains}]
  } else {
    set x [expr {$axi_end + 2.0 + ($chain - $half_chains + 0.5) * $east_span / $half_chains}]
  }
  place_pin_row [list [lindex $scan_inputs $chain] [lindex $scan_outputs $chain]] north $vertical_pin_layer $x $pin_pitch
}

# two-port macros below the stream pins, pins toward the logic
set two_port_y [snap_down [expr {$core_middle_y - $request_window / 2.0 - 2.0 - $two_port_height}] $macro_y_grid]
foreach {pattern x orientation} [list \
    {^u_ingress\.} $core_x0 MY \
    {^u_reorder\.} [expr {$core_x1 - $two_port_width}] R0] {
  set found [find_instances $two_port_cell $pattern]
  if {[llength $found] != 1} {
    error "floorplan: expected one $two_port_cell matching $pattern, found [llength $found]"
  }
  place_block [lindex $found 0] $x $two_port_y $orientation
}

# taps
set ::env(TAP_CELL_NAME) $tap_cell
set ::env(MACRO_ROWS_HALO_X) $macro_row_halo
set ::env(MACRO_ROWS_HALO_Y) $macro_row_halo
source $platform_dir/openRoad/tapcell.tcl
