set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/clutha_hle"}]
set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "$build_dir/6_final.odb"}]
set list_file [expr {[info exists ::env(SPARE_LIST)] ? $::env(SPARE_LIST) : "$build_dir/6_final_spares.csv"}]
set plan_file [expr {[info exists ::env(SPARE_PLAN)] ? $::env(SPARE_PLAN) : "$build_dir/3_place_spares.csv"}]
foreach file [list $database $list_file $plan_file] {
  if {![file exists $file]} {
    puts "check_spares: FAIL, missing $file"
    exit 1
  }
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set failures 0
proc miss {text} {
  puts "check_spares: FAIL $text"
  incr ::failures
}

proc read_list {file_name} {
  set stream [open $file_name]
  set header [gets $stream]
  if {$header ne "instance,cell,x_um,y_um,orientation,tie_nets"} {
    close $stream
    puts "check_spares: FAIL, $file_name has the header '$header'"
    exit 1
  }
  set rows [dict create]
  while {[gets $stream line] >= 0} {
    set fields [split $line ,]
    if {[llength $fields] != 6} {
      close $stream
      puts "check_spares: FAIL, $file_name has an unreadable line '$line'"
      exit 1
    }
    dict set rows [lindex $fields 0] [lrange $fields 1 end]
  }
  close $stream
  return $rows
}
set listed [read_list $list_file]
set planned [read_list $plan_file]
if {![dict size $planned]} {
  puts "check_spares: FAIL, $plan_file lists no spare"
  exit 1
}

# the list against the placement record
dict for {name row} $planned {
  if {![dict exists $listed $name]} {
    miss "$name placed but not in the list"
  } elseif {[lrange [dict get $listed $name] 0 3] ne [lrange $row 0 3]} {
    miss "$name listed as [lrange [dict get $listed $name] 0 3], placed as [lrange $row 0 3]"
  }
}
dict for {name row} $listed {
  if {![dict exists $planned $name]} {
    miss "$name in the list was never placed as a spare"
  }
}

# the database against the list
set spare_count 0
set spare_area 0.0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && ![dict exists $listed [$inst getName]]} {
    miss "[$inst getName] in the database but not in the list"
  }
}
dict for {name row} $listed {
  lassign $row cell x y orientation tie_nets
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    miss "$name missing from the database"
    continue
  }
  set master [$inst getMaster]
  incr spare_count
  set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master getName] ne $cell} {
    miss "$name is [$master getName], listed as $cell"
  }
  lassign [$inst getLocation] inst_x inst_y
  set location [format "%.3f %.3f %s" [expr {double($inst_x) / $dbu}] [expr {double($inst_y) / $dbu}] [$inst getOrient]]
  if {$location ne "$x $y $orientation"} {
    miss "$name stands at $location, listed at $x $y $orientation"
  }
  if {[$inst getPlacementStatus] ne "FIRM"} {
    miss "$name is [$inst getPlacementStatus], not fixed"
  }
  set is_tie [string match TIE* [$master getName]]
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    set pin [$mterm getName]
    if {[$mterm getIoType] eq "OUTPUT"} {
      if {$is_tie} {
        if {$net eq "NULL" || [$net getName] ni $tie_nets} {
          miss "$name/$pin does not drive its listed tie net"
          continue
        }
        foreach load [$net getITerms] {
          if {![string match spare_* [[$load getInst] getName]]} {
            miss "tie net [$net getName] reaches [[$load getInst] getName], which is no spare"
          }
        }
        if {[llength [$net getBTerms]]} {
          miss "tie net [$net getName] reaches a port"
        }
      } elseif {$net ne "NULL"} {
        miss "$name/$pin is connected to [$net getName]"
      }
      continue
    }
    if {$pin eq "CLK"} {
      # before the tree is built the spare flops hang on the clock port's own net
      if {$net eq "NULL" || ([$net getSigType] ne "CLOCK" && [lmap port [$net getBTerms] {$port getName}] ne "clk")} {
        miss "$name/CLK is not on a clock net"
      }
      continue
    }
    if {$net eq "NULL"} {
      miss "$name/$pin is not connected"
      continue
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "" || ![string match TIELO* [[$driver getMaster] getName]] \
        || ![string match spare_* [$driver getName]] || [$net getName] ni $tie_nets} {
      miss "$name/$pin is on [$net getName], not on one of its listed tie nets"
    }
  }
}

if {$failures} {
  puts "check_spares: FAIL, $failures misses in $spare_count spares"
  exit 1
}
puts [format "check_spares: PASS, %d spares (%.1f um2) as placed, fixed, outputs open, inputs tied" \
  $spare_count $spare_area]
