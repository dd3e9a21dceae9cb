# Leakage recovery by Vt swap on the routed database
set ::clock_tree_built 1
source $::env(SPD_SCRIPTS)/load.tcl
set_thread_count $::env(NUM_THREADS)
set reports $::env(SPD_OUT)

set fillers {}
foreach vt {L SL R} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}

# The Vt flavours of a cell share footprint, pins and metal, so a swap keeps every wire
# and the ECO's extraction stays valid. Timing is read on that extraction: in-session
# timing on the ECO's estimated nets read 40 ps better than the sign-off did (final-12).
set spef [file rootname $::env(SPD_IN)].spef
if {![file exists $spef]} {
  error "recover: no SPEF beside $::env(SPD_IN)"
}
read_db $::env(SPD_IN)
set block [ord::get_db_block]
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
source $::env(SPD_SCRIPTS)/trunk.tcl
foreach corner {SS FF} {
  read_spef -corner $corner $spef
}
read_sdc $::env(SPD_SDC)
# The SPEF goes in again for the SDC's port loads. A swap keeps the extraction of its
# nets: a trial read the same arrivals after a swap with and without reading it again.
foreach corner {SS FF} {
  read_spef -corner $corner $spef
}

# A swap keeps at least this setup slack on every path through the cell, and on its
# input nets (a new pin capacitance changes the driver's delay). Hold only gains on the
# cell's own paths, and its input nets keep this hold slack.
set setup_floor 25.0
set hold_floor 8.0
# Output edges stay well inside the 320 ps limit
set slew_ceiling 250.0
set thresholds {150 100 75 55 40 30}
# Below this slack only SLVT cells move: SLVT is most of the leakage, and LVT to RVT on
# such paths mostly went back in a trial (22,282 of 24,901 at 55 ps)
set rvt_threshold 75

# Worst slack in ps
proc worst {kind} {
  return [expr {[sta::worst_slack_cmd $kind] * 1e12}]
}
set setup_before [worst max]
set hold_before [worst min]
puts [format "before: setup %.1f ps, hold %.1f ps" $setup_before $hold_before]

proc pin_of {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc worst_pin_slack {inst kind} {
  set worst 1e9
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
      set slack [get_property [pin_of $iterm] slack_$kind]
      if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

# Worst slack at the drivers of a cell's input nets
proc input_net_slack {inst kind} {
  set worst 1e9
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set slack [get_property [pin_of $other] slack_$kind]
        if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
          set worst $slack
        }
      }
    }
    if {[llength [$net getBTerms]] > 0} {
      set worst -1e9
    }
  }
  return $worst
}

proc output_slew {inst} {
  set worst 0.0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      set slew [get_property [pin_of $load] slew_max]
      if {$slew ne "" && $slew > $worst} {
        set worst $slew
      }
    }
  }
  return $worst
}

# The clock network, traced from the clock port through every cell up to the registers'
# and memories' clock pins. Balance chains and the always-on branch are built in the tree
# stage by odb, and their nets are not all typed CLOCK.
set clock_insts [dict create]
set queue {}
foreach bterm [$block getBTerms] {
  if {[$bterm getName] eq "clk"} {
    lappend queue [$bterm getNet]
  }
}
if {[llength $queue] == 0} {
  error "recover: no clk port"
}
set seen_nets [dict create]
while {[llength $queue] > 0} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {[dict exists $seen_nets [$net getName]]} {
    continue
  }
  dict set seen_nets [$net getName] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[$inst isBlock] || [regexp {^(SDF|DFF|DHL|DLL)} [[$inst getMaster] getName]]} {
      continue
    }
    dict set clock_insts [$inst getName] 1
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend queue [$output getNet]
      }
    }
  }
}
puts "clock network: [dict size $clock_insts] cells on [dict size $seen_nets] nets"

# Candidates: logic off the clock network, not a port's cell, a tie or a spare
set next_flavour {SL L L R}
set candidates {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(.+)_ASAP7_75t_(SL|L)$} $master line base flavour]} {
    continue
  }
  if {[regexp {^(SDF|DFF|DHL|DLL|ICG|TIE|TAP|FILLER|DECAP)} $base] || [$inst isDoNotTouch]
      || [string match spare_* [$inst getName]] || [$inst getPlacementStatus] eq "NONE"
      || [dict exists $clock_insts [$inst getName]]} {
    continue
  }
  set keep 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    if {[$net getSigType] eq "CLOCK" || [llength [$net getBTerms]] > 0} {
      set keep 1
    }
  }
  if {!$keep} {
    lappend candidates $inst
  }
}
puts "candidates: [llength $candidates]"

proc swap_to {inst master_name} {
  $inst swapMaster [[ord::get_db] findMaster $master_name]
}

# A swapped cell changes a path that it is not on: as a load of a path net by its pin
# capacitance, and as a driver of a side input, or of that driver's input, by the edge
# that it passes on. Swapped cells within $depth such steps of a path under the limit go back.
proc mend {kind limit {depth 1}} {
  global swapped
  for {set pass 0} {$pass < 8} {incr pass} {
    set ends [find_timing_paths -path_delay $kind -group_path_count 500 -endpoint_path_count 5 \
      -slack_max $limit]
    set near [dict create]
    set frontier {}
    foreach path_end $ends {
      foreach pin [[$path_end path] pins] {
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL"} {
          continue
        }
        set inst [$iterm getInst]
        dict set near [$inst getName] $inst
        lappend frontier $inst
        # Loads of the path's nets
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          foreach load [[$iterm getNet] getITerms] {
            dict set near [[$load getInst] getName] [$load getInst]
          }
        }
      }
    }
    # Drivers of the inputs, $depth levels back
    for {set level 0} {$level < $depth} {incr level} {
      set next {}
      foreach inst [lsort -unique $frontier] {
        foreach input [$inst getITerms] {
          if {![$input isInputSignal] || [$input getNet] eq "NULL"} {
            continue
          }
          foreach other [[$input getNet] getITerms] {
            if {[$other isOutputSignal]} {
              dict set near [[$other getInst] getName] [$other getInst]
              lappend next [$other getInst]
            }
          }
        }
      }
      set frontier $next
    }
    set count 0
    dict for {name inst} $near {
      if {[dict exists $swapped $name]} {
        swap_to $inst [dict get $swapped $name]
        dict unset swapped $name
        incr count
      }
    }
    if {$count == 0} {
      return
    }
    puts [format "mended %s paths under %.1f ps: %d cells back" $kind $limit $count]
  }
}
set swapped [dict create]
set round 0
foreach threshold $thresholds {
  incr round
  set moved {}
  foreach inst $candidates {
    set master [[$inst getMaster] getName]
    if {![regexp {^(.+)_ASAP7_75t_(SL|L)$} $master line base flavour]
        || ($flavour eq "L" && $threshold < $rvt_threshold)} {
      continue
    }
    set target ${base}_ASAP7_75t_[dict get $next_flavour $flavour]
    if {[[ord::get_db] findMaster $target] eq "NULL" || [llength [get_lib_cells */$target]] == 0} {
      continue
    }
    if {[worst_pin_slack $inst max] < $threshold
        || [input_net_slack $inst max] < $setup_floor + 5
        || [input_net_slack $inst min] < $hold_floor
        || [output_slew $inst] > $slew_ceiling - 50} {
      continue
    }
    lappend moved [list $inst $master]
  }
  foreach entry $moved {
    lassign $entry inst master
    regexp {^(.+)_ASAP7_75t_(SL|L)$} $master line base flavour
    swap_to $inst ${base}_ASAP7_75t_[dict get $next_flavour $flavour]
  }
  # Cells whose paths or edges now fall short go back, until none does
  set reverted 0
  set pending $moved
  for {set pass 0} {$pass < 6 && [llength $pending] > 0} {incr pass} {
    set short {}
    set kept {}
    foreach entry $pending {
      lassign $entry inst master
      if {[worst_pin_slack $inst max] < $setup_floor || [output_slew $inst] > $slew_ceiling} {
        lappend short $entry
      } else {
        lappend kept $entry
      }
    }
    foreach entry $short {
      lassign $entry inst master
      swap_to $inst $master
    }
    incr reverted [llength $short]
    set pending $kept
    if {[llength $short] == 0} {
      break
    }
  }
  foreach entry $pending {
    lassign $entry inst master
    if {![dict exists $swapped [$inst getName]]} {
      dict set swapped [$inst getName] $master
    }
  }
  mend max [expr {min($setup_before, $setup_floor)}]
  puts [format "round %d at %s ps: %d swapped, %d back; setup %.1f ps, hold %.1f ps" $round $threshold \
    [llength $moved] $reverted [worst max] [worst min]]
}

mend max [expr {min($setup_before, $setup_floor)}]
mend min [expr {min($hold_before, $hold_floor)}]

# Input ports' paths take the ECO's 10 ps hold margin: their cells go to a slower Vt,
# port buffer first, while every path through a cell keeps the setup floor. The ECO's
# hold repair buffers register paths only.
set port_hold_margin 10.0
set clock_sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_sources [get_full_name $source]
  }
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$bterm getName] in $clock_sources} {
    continue
  }
  set port [get_ports [$bterm getName]]
  set before_port [get_property $port slack_min]
  if {$before_port eq "" || $before_port eq "INF" || $before_port >= $port_hold_margin} {
    continue
  }
  set tried [dict create]
  while {[get_property $port slack_min] < $port_hold_margin} {
    set path_end [lindex [find_timing_paths -path_delay min -from $port -group_path_count 1] 0]
    if {$path_end eq ""} {
      break
    }
    set moved 0
    foreach pin [[$path_end path] pins] {
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL" || ![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[dict exists $tried [$inst getName]] || [$inst isDoNotTouch] || [dict exists $clock_insts [$inst getName]]
          || ![regexp {^(.+)_ASAP7_75t_(SL|L)$} $master line base flavour]
          || [regexp {^(SDF|DFF|DHL|DLL|ICG)} $base]} {
        continue
      }
      set target ${base}_ASAP7_75t_[dict get $next_flavour $flavour]
      if {[[ord::get_db] findMaster $target] eq "NULL" || [llength [get_lib_cells */$target]] == 0} {
        continue
      }
      swap_to $inst $target
      if {[worst_pin_slack $inst max] < $setup_floor || [output_slew $inst] > $slew_ceiling} {
        swap_to $inst $master
        dict set tried [$inst getName] 1
        continue
      }
      if {![dict exists $swapped [$inst getName]]} {
        dict set swapped [$inst getName] $master
      }
      set moved 1
      break
    }
    if {!$moved} {
      break
    }
  }
  puts [format "port %s: hold %.1f to %.1f ps" [$bterm getName] $before_port [get_property $port slack_min]]
}

# No worse than before, at either corner, mending further out where a path fell
set setup_target [expr {min($setup_before, $setup_floor)}]
set hold_target [expr {min($hold_before, $hold_floor)}]
foreach depth {1 2 3 4} {
  if {[worst max] < $setup_target - 0.05} {
    mend max $setup_target $depth
  }
  if {[worst min] < $hold_target - 0.05} {
    mend min $hold_target $depth
  }
}
set setup_after [worst max]
set hold_after [worst min]
puts [format "after: setup %.1f ps, hold %.1f ps" $setup_after $hold_after]
if {$setup_after < $setup_target - 0.05 || $hold_after < $hold_target - 0.05} {
  report_checks -path_delay min_max -digits 1
  error "recover: timing fell from setup $setup_before and hold $hold_before"
}

# Cells by flavour
set counts [dict create SL 0 L 0 R 0]
foreach inst [$block getInsts] {
  if {[regexp {_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] line flavour]
      && ![regexp {^(FILLER|TAP)} [[$inst getMaster] getName]]} {
    dict incr counts $flavour
  }
}
puts "cells swapped: [dict size $swapped]; cells by flavour: $counts"
report_check_types -max_slew -max_capacitance -violators

source $::env(SPD_SCRIPTS)/final_views.tcl
