set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/clutha_hle"}]
set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "$build_dir/6_final.odb"}]
set list_file [expr {[info exists ::env(SPARE_LIST)] ? $::env(SPARE_LIST) : "$build_dir/6_final_spares.csv"}]
set plan_file [expr {[info exists ::env(SPARE_PLAN)] ? $::env(SPARE_PLAN) : "$build_dir/3_place_spares.csv"}]
set patch_file [expr {[info exists ::env(SPARE_PATCH)] ? $::env(SPARE_PATCH) : ""}]
set files [list $database $list_file $plan_file]
if {$patch_file ne ""} {
  lappend files $patch_file
}
foreach file $files {
  if {![file exists $file]} {
    puts "check_spares: FAIL, missing $file"
    exit 1
  }
}

set failures 0
proc miss {text} {
  puts "check_spares: FAIL $text"
  incr ::failures
}

proc read_list {file_name} {
  set stream [open $file_name]
  set header [gets $stream]
  if {$header ni {instance,cell,x_um,y_um,orientation,tie_nets instance,cell,x_um,y_um,orientation,tie_nets,drives}} {
    close $stream
    puts "check_spares: FAIL, $file_name has the header '$header'"
    exit 1
  }
  set columns [llength [split $header ,]]
  set rows [dict create]
  while {[gets $stream line] >= 0} {
    set fields [split $line ,]
    if {[llength $fields] != $columns} {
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

# spare-cell patch
# used: spare -> cell and pin -> net; moved: rows of base cells whose input goes to a new net
set used [dict create]
set moved {}
if {$patch_file ne ""} {
  set stream [open $patch_file]
  set header [string trim [gets $stream]]
  if {$header ne "instance,cell,pin,net"} {
    close $stream
    puts "check_spares: FAIL, $patch_file has the header '$header'"
    exit 1
  }
  set patch_rows 0
  while {[gets $stream line] >= 0} {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    set fields [split $line ,]
    if {[llength $fields] != 4 || "" in $fields} {
      close $stream
      puts "check_spares: FAIL, $patch_file has an unreadable line '$line'"
      exit 1
    }
    lassign $fields inst_name cell_name pin_name net_name
    incr patch_rows
    if {![string match spare_* $inst_name]} {
      lappend moved $fields
      continue
    }
    if {[dict exists $used $inst_name cell] && [dict get $used $inst_name cell] ne $cell_name} {
      miss "the patch gives $inst_name both [dict get $used $inst_name cell] and $cell_name"
    }
    if {[dict exists $used $inst_name pins $pin_name] && [dict get $used $inst_name pins $pin_name] ne $net_name} {
      miss "the patch puts $inst_name/$pin_name on both [dict get $used $inst_name pins $pin_name] and $net_name"
    }
    dict set used $inst_name cell $cell_name
    dict set used $inst_name pins $pin_name $net_name
  }
  close $stream
  if {!$patch_rows} {
    puts "check_spares: FAIL, $patch_file has no row"
    exit 1
  }
  dict for {name spare} $used {
    if {![dict exists $planned $name]} {
      miss "$name of the patch was never placed as a spare"
    } elseif {[dict get $spare cell] ne [lindex [dict get $planned $name] 0]} {
      miss "the patch gives $name the cell [dict get $spare cell], placed as [lindex [dict get $planned $name] 0]"
    }
  }
}

read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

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

# the list's driven nets against the patch
# A used spare drives what the patch puts on its outputs, taken from the cell's own pin directions. A free spare
# drives nothing.
set list_drives [expr {[llength [lindex [dict values $listed] 0]] == 6}]
if {$list_drives} {
  dict for {name row} $listed {
    set drives [lindex $row 5]
    set expected {}
    if {[dict exists $used $name]} {
      set master [[ord::get_db] findMaster [dict get $used $name cell]]
      dict for {pin net} [dict get $used $name pins] {
        set mterm [expr {$master eq "NULL" ? "NULL" : [$master findMTerm $pin]}]
        if {$mterm ne "NULL" && [$mterm getIoType] eq "OUTPUT"} {
          lappend expected $net
        }
      }
    }
    set expected [lsort -unique $expected]
    if {[lsort $drives] ne $expected} {
      miss "$name drives '$drives' in the list, the patch says '[join $expected " "]'"
    }
  }
}

# the database against the list, or with a patch against the placement record
if {$patch_file eq ""} {
  set reference $listed
  set recorded listed
} else {
  set reference $planned
  set recorded recorded
}
# DEF writes FIRM and LOCKED alike as FIXED, so a changed block read back from DEF may hold either
set fixed [expr {$patch_file eq "" ? {FIRM} : {FIRM LOCKED}}]
set spare_count 0
set spare_area 0.0
set used_count 0
set used_pins 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && ![dict exists $reference [$inst getName]]} {
    if {$patch_file eq ""} {
      miss "[$inst getName] in the database but not in the list"
    } else {
      miss "[$inst getName] in the database was never placed as a spare"
    }
  }
}
dict for {name row} $reference {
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
    miss "$name is [$master getName], $recorded as $cell"
  }
  lassign [$inst getLocation] inst_x inst_y
  set location [format "%.3f %.3f %s" [expr {double($inst_x) / $dbu}] [expr {double($inst_y) / $dbu}] [$inst getOrient]]
  if {$location ne "$x $y $orientation"} {
    miss "$name stands at $location, $recorded at $x $y $orientation"
  }
  if {[$inst getPlacementStatus] ni $fixed} {
    miss "$name is [$inst getPlacementStatus], not fixed"
  }

  # used spare: each signal pin exactly on its patch net
  if {[dict exists $used $name]} {
    set pins [dict get $used $name pins]
    set wrong 0
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      set pin [$mterm getName]
      set net [$iterm getNet]
      set net_name [expr {$net eq "NULL" ? "open" : [$net getName]}]
      if {![dict exists $pins $pin]} {
        miss "$name/$pin has no row in the patch, on $net_name"
        incr wrong
      } elseif {$net_name ne [dict get $pins $pin]} {
        miss "$name/$pin is on $net_name, the patch says [dict get $pins $pin]"
        incr wrong
      }
      dict unset pins $pin
    }
    dict for {pin net} $pins {
      miss "$name has no signal pin $pin, the patch puts it on $net"
      incr wrong
    }
    if {!$wrong} {
      incr used_count
      incr used_pins [dict size [dict get $used $name pins]]
    }
    continue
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
          miss "$name/$pin does not drive its $recorded tie net"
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
      miss "$name/$pin is on [$net getName], not on one of its $recorded tie nets"
    }
  }
}

# base cells whose input the patch moves
set moved_count 0
foreach row $moved {
  lassign $row inst_name cell_name pin_name net_name
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    miss "$inst_name of the patch missing from the database"
    continue
  }
  if {[[$inst getMaster] getName] ne $cell_name} {
    miss "$inst_name is [[$inst getMaster] getName], the patch says $cell_name"
    continue
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} {
    miss "$inst_name has no pin $pin_name, the patch puts it on $net_name"
    continue
  }
  set net [$iterm getNet]
  set current [expr {$net eq "NULL" ? "open" : [$net getName]}]
  if {$current ne $net_name} {
    miss "$inst_name/$pin_name is on $current, the patch says $net_name"
    continue
  }
  incr moved_count
}

if {$failures} {
  puts "check_spares: FAIL, $failures misses in $spare_count spares"
  exit 1
}
if {$patch_file eq ""} {
  puts [format "check_spares: PASS, %d spares (%.1f um2) as placed, fixed, outputs open, inputs tied" \
    $spare_count $spare_area]
} else {
  puts [format "check_spares: PASS, %d spares (%.1f um2) as placed and fixed, %d used as the patch says (%d pins),\
    %d base pins moved as the patch says, %d free with outputs open and inputs tied%s" \
    $spare_count $spare_area $used_count $used_pins $moved_count [expr {$spare_count - $used_count}] \
    [expr {$list_drives ? ", list drives as the patch says" : ""}]]
}
