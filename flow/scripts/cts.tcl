# Clock tree at SS
source $::env(SPD_SCRIPTS)/load.tcl
load_checkpoint $::env(SPD_IN)
set_thread_count $::env(NUM_THREADS)
set reports $::env(SPD_OUT)
set block [ord::get_db_block]

source $::env(SPD_SCRIPTS)/trunk.tcl

set tree_buffer BUFx12_ASAP7_75t_L
set gate_size ICGx5_ASAP7_75t_L

# Memory clock pins
set memory_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend memory_pins [$inst findITerm clk]
  }
}

# Insertion delay is balanced by hand further down, because the builder's own balancing
# adds delay chains above the gates and took the latest register to 423 ps.
set cluster_size 30
set cluster_diameter 40
clock_tree_synthesis -buf_list $tree_buffer -root_buf $tree_buffer \
  -sink_clustering_enable -sink_clustering_size $cluster_size -sink_clustering_max_diameter $cluster_diameter \
  -no_insertion_delay -dont_use_dummy_load -apply_ndr none -repair_clock_nets

proc centre_um {inst} {
  set box [$inst getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc is_clock_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}

proc drives_only_buffers {inst} {
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm getIoType] eq "INPUT" && ![string match clkbuf_* [[$iterm getInst] getName]]} {
      return 0
    }
  }
  return 1
}

# Gated subtrees: the builder puts a root and H-tree levels under every gate,
# two or three buffers (about 30 ps each) that drive nothing but buffers. They
# go, and one strong buffer takes their place.
proc upper_tree_buffers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm getIoType] ne "INPUT" || ![string match clkbuf_* [$inst getName]]} {
      continue
    }
    if {[drives_only_buffers $inst]} {
      lappend found [$inst getName]
      lappend found {*}[upper_tree_buffers [[$inst findITerm Y] getNet]]
    }
  }
  return $found
}

# Gate-to-macro buffers
proc memory_tree_buffers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm getIoType] eq "INPUT" && [string match clkbuf_* [$inst getName]]} {
      lappend found [$inst getName]
      lappend found {*}[memory_tree_buffers [[$inst findITerm Y] getNet]]
    }
  }
  return $found
}

proc drives_memory {net} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    if {[[$inst getMaster] isBlock]} {
      return 1
    }
    if {[string match clkbuf_* [$inst getName]] && [drives_memory [[$inst findITerm Y] getNet]]} {
      return 1
    }
  }
  return 0
}

# Core gate at the root: the H-tree hangs under it
set core_gate ""
foreach inst [$block getInsts] {
  if {[is_clock_gate $inst] && [string match *u_core_gate* [$inst getName]]} {
    set core_gate $inst
  }
}
if {$core_gate eq ""} {
  error "cts: no core clock gate"
}
set core_net [[$core_gate findITerm GCLK] getNet]

# A memory's gate drives its clock pin directly, from next to the pin: the builder's
# buffers under it put the larger macros 30 to 55 ps after the gated registers' mean.
set collapsed {}
set gates {}
set memory_gates {}
foreach inst [$block getInsts] {
  if {![is_clock_gate $inst] || $inst eq $core_gate} {
    continue
  }
  set gated_net [[$inst findITerm GCLK] getNet]
  if {[drives_memory $gated_net]} {
    lappend memory_gates $inst
    lappend collapsed {*}[memory_tree_buffers $gated_net]
  } else {
    lappend gates $inst
    lappend collapsed {*}[upper_tree_buffers $gated_net]
  }
}
# remove_buffers takes objects one by one; a name it can't find makes it remove
# every buffer in the design, so the count is checked.
set buffer_count [llength [get_cells -quiet clkbuf_*]]
set collapsed_cells {}
foreach name $collapsed {
  lappend collapsed_cells [get_cells $name]
}
if {[llength $collapsed_cells] > 0} {
  remove_buffers {*}$collapsed_cells
}
set removed [expr {$buffer_count - [llength [get_cells -quiet clkbuf_*]]}]
puts "clock gates: [llength $gates] and [llength $memory_gates] of memories, tree buffers removed under them: $removed of [llength $collapsed]"
if {$removed != [llength $collapsed]} {
  error "cts: removed $removed clock buffers, expected [llength $collapsed]"
}

# The H-tree above the gates carries 158 gate pins over the die: its buffers
# take the strongest size, which sharpens the edge at the gates.
proc tree_buffers_from {net} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm getIoType] eq "INPUT" && [string match clkbuf_* [$inst getName]]} {
      lappend found $inst
      lappend found {*}[tree_buffers_from [[$inst findITerm Y] getNet]]
    }
  }
  return $found
}

set trunk_buffer BUFx24_ASAP7_75t_L
set trunk [tree_buffers_from $core_net]
foreach inst $trunk {
  $inst swapMaster [[ord::get_db] findMaster $trunk_buffer]
}

# The four buffers above the leaf buffers stay: removed, they left the root to drive
# 16 leaf buffers over 280 um of wire, and lane 1's gates saw their clock 76 ps after
# the earliest gate in final-07's extraction.
proc drives_only_tree {inst} {
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm getIoType] eq "INPUT" && ![string match clkbuf_* [[$iterm getInst] getName]]} {
      return 0
    }
  }
  return 1
}

# The builder's root under the core gate drives two buffers that each drive two more:
# the first level only doubles, and goes. The core gate stands beside the root and drives
# it alone. Sized up to drive the root's branches itself, the gate put the registers
# 3 ps later still, because its clock pin loads the port three times as much.
set root ""
foreach iterm [$core_net getITerms] {
  if {[$iterm getIoType] eq "INPUT" && [string match clkbuf_* [[$iterm getInst] getName]]} {
    set root [$iterm getInst]
  }
}
if {$root eq ""} {
  error "cts: the core gate drives no tree buffer"
}
set first_level {}
foreach iterm [[[$root findITerm Y] getNet] getITerms] {
  set inst [$iterm getInst]
  if {[$iterm getIoType] eq "INPUT" && [string match clkbuf_* [$inst getName]] && [drives_only_tree $inst]} {
    lappend first_level [get_cells [$inst getName]]
  }
}
lassign [centre_um $root] root_x root_y
set tree_count [llength [get_cells -quiet clkbuf_*]]
remove_buffers {*}$first_level
if {$tree_count - [llength [get_cells -quiet clkbuf_*]] != [llength $first_level]} {
  error "cts: removed [expr {$tree_count - [llength [get_cells -quiet clkbuf_*]]}] clock buffers, expected [llength $first_level]"
}
set core_gate_size ICGx2_ASAP7_75t_L
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
$core_gate swapMaster [[ord::get_db] findMaster $core_gate_size]
$core_gate setLocation [expr {int(($root_x - 3.0) * $dbu)}] [expr {int($root_y * $dbu)}]
set core_net [[$core_gate findITerm GCLK] getNet]
set trunk [tree_buffers_from $core_net]
puts "buffers above the gates: [llength $trunk], [llength $first_level] removed under the core gate"

# Always-on branch. The builder's buffers between the port and its few sinks go, and one
# small buffer beside the core gate drives them all. Each sink's chain below sets its delay.
set port_net [[$block findBTerm clk] getNet]
set port_tree {}
foreach inst [tree_buffers_from $port_net] {
  lappend port_tree [get_cells [$inst getName]]
}
if {[llength $port_tree] > 0} {
  remove_buffers {*}$port_tree
}
set always_on_pins {}
foreach iterm [$port_net getITerms] {
  if {[$iterm getIoType] eq "INPUT" && [$iterm getInst] ne $core_gate} {
    lappend always_on_pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  }
}
set always_on_buffer BUFx4_ASAP7_75t_L
insert_buffer -buffer_cell $always_on_buffer -net [get_nets [$port_net getName]] -load_pins $always_on_pins \
  -location [list $root_x [expr {$root_y - 2.0}]] -buffer_name clock_always_on -net_name clock_always_on_net
puts "always-on branch: [llength $always_on_pins] sinks, [llength $port_tree] builder buffers removed"

# A strong buffer at the clock pin drives the 80 um to the core gate. Driven from the
# port, the gate's clock pin saw a 108 ps edge at SS.
set pin_buffer BUFx24_ASAP7_75t_L
set pin_box [[$block findBTerm clk] getBBox]
insert_buffer -buffer_cell $pin_buffer -net [get_nets [$port_net getName]] \
  -location [list [um [$pin_box xMin]] [expr {[um [$pin_box yMax]] + 2.0}]] -buffer_name clock_pin -net_name clock_pin_net

# Leaf buffers move to the centre of their registers: the builder left lane 0's stage 2
# leaf buffer at one end of 15 registers over 55 um (final-02: 73.1 ps at TT at the far one)
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]] || [drives_only_tree $inst]} {
    continue
  }
  set sum_x 0.0
  set sum_y 0.0
  set sinks 0
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lassign [centre_um [$iterm getInst]] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr sinks
    }
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  $inst setLocation [expr {int($sum_x / $sinks * $dbu)}] [expr {int($sum_y / $sinks * $dbu)}]
}

# Groups of loads, each within $reach um of its centre: k-means from the farthest
# loads, with the fewest groups that meet the reach, at most $most. A load is {item x y}.
proc reach_groups {loads reach most} {
  set groups {}
  for {set count 1} {$count <= $most} {incr count} {
    set sum_x 0.0
    set sum_y 0.0
    foreach load $loads {
      set sum_x [expr {$sum_x + [lindex $load 1]}]
      set sum_y [expr {$sum_y + [lindex $load 2]}]
    }
    set centres [list [list [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]]]
    if {$count > 1} {
      set centres {}
      set reference [list [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]]
      while {[llength $centres] < $count} {
        set farthest ""
        set farthest_distance -1.0
        foreach load $loads {
          lassign $load item x y
          set nearest 1e9
          foreach centre [expr {[llength $centres] > 0 ? $centres : [list $reference]}] {
            lassign $centre centre_x centre_y
            set nearest [expr {min($nearest, abs($x - $centre_x) + abs($y - $centre_y))}]
          }
          if {$nearest > $farthest_distance} {
            set farthest_distance $nearest
            set farthest [list $x $y]
          }
        }
        lappend centres $farthest
      }
    }
    for {set pass 0} {$pass < 20} {incr pass} {
      set members [lrepeat [llength $centres] {}]
      foreach load $loads {
        lassign $load item x y
        set best 0
        set best_distance 1e9
        for {set i 0} {$i < [llength $centres]} {incr i} {
          lassign [lindex $centres $i] centre_x centre_y
          set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
          if {$distance < $best_distance} {
            set best $i
            set best_distance $distance
          }
        }
        lset members $best [concat [lindex $members $best] [list $load]]
      }
      set centres {}
      set groups {}
      foreach group $members {
        if {[llength $group] == 0} {
          continue
        }
        set sum_x 0.0
        set sum_y 0.0
        foreach load $group {
          set sum_x [expr {$sum_x + [lindex $load 1]}]
          set sum_y [expr {$sum_y + [lindex $load 2]}]
        }
        lappend centres [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
        lappend groups $group
      }
    }
    set worst 0.0
    foreach group $groups centre $centres {
      lassign $centre centre_x centre_y
      foreach load $group {
        lassign $load item x y
        set worst [expr {max($worst, abs($x - $centre_x) + abs($y - $centre_y))}]
      }
    }
    if {$worst <= $reach} {
      break
    }
  }
  return [list $groups $centres]
}

# Each gate, sized up (its clock pin stays at 2.1 fF), drives one strong buffer for each
# group of its cluster buffers within $group_reach um of the group's centre, so that every
# gated register sees the same two levels below its gate. The buffers stand beside the
# gate, so that the wire to a group hangs on a BUFx24 and not on the gate. In final-18 a
# gate's second buffer took every cluster over 40 um from the centre of all of them, on
# both sides, and stood at that centre: lane 1's stage 1 clusters arrived at up to 392 ps
# at SS, the payload's, 60 um from their buffer, at 382 ps. The group nets keep the
# default width: with the trunk rule on the 50 of them that reach over 20 um, global
# route laid them and the data nets around them at up to 80 fF, -1,030 ps before repair.
set gate_buffer BUFx24_ASAP7_75t_L
set group_reach 40.0
set most_groups 4
set gate_index 0
proc load_pins {loads} {
  set pins {}
  foreach load $loads {
    set iterm [lindex $load 0]
    lappend pins {*}[get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  }
  return $pins
}
foreach inst $gates {
  $inst swapMaster [[ord::get_db] findMaster $gate_size]
  set net [[$inst findITerm GCLK] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lassign [centre_um [$iterm getInst]] x y
      lappend loads [list $iterm $x $y]
    }
  }
  lassign [reach_groups $loads $group_reach $most_groups] groups centres
  foreach group $groups {
    insert_buffer -buffer_cell $gate_buffer -net [get_nets [$net getName]] -load_pins [load_pins $group] \
      -location [centre_um $inst] -buffer_name clkbuf_gate_$gate_index -net_name clknet_gate
    incr gate_index
  }
}
puts "gates: [llength $gates], group buffers: $gate_index"

# Leaf buffers whose registers lie far apart take the strongest size: in final-01, 16 clock
# pins at the end of 50 um leaf wires saw 60 to 68 ps edges at TT, over the 60 ps limit.
# The cluster size, not the diameter, bounds these clusters.
set leaf_reach 25.0
set leaf_buffer BUFx24_ASAP7_75t_L
set leaf_upsized 0

foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]] || [drives_only_tree $inst]} {
    continue
  }
  lassign [centre_um $inst] driver_x driver_y
  set reach 0.0
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lassign [centre_um [$iterm getInst]] x y
      set reach [expr {max($reach, abs($x - $driver_x) + abs($y - $driver_y))}]
    }
  }
  if {$reach > $leaf_reach} {
    $inst swapMaster [[ord::get_db] findMaster $leaf_buffer]
    incr leaf_upsized
  }
}
puts "leaf buffers upsized for reach over $leaf_reach um: $leaf_upsized"

foreach inst $memory_gates {
  $inst swapMaster [[ord::get_db] findMaster $gate_size]
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set pin_box [$iterm getBBox]
    }
  }
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  $inst setLocation $pin_x $pin_y
}

# Each gate hangs on the nearest buffer at the foot of the H-tree, which then moves to the
# centre of its gates. The builder splits the gates by count, not by place: in final-18
# lane 1's stage 1 and coefficient gates hung 70 um from their tree buffer, which drove ten
# gates (42.9 fF), while another stood 50 um away, and their clock came 52 ps after the
# earliest gate's. Legalising first: the larger gates and their buffers moved the stage 1
# gate 14 um.
detailed_placement
set tree_feet {}
foreach inst [tree_buffers_from $core_net] {
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [is_clock_gate [$iterm getInst]]} {
      lappend tree_feet $inst
      break
    }
  }
}
set moves {}
foreach foot $tree_feet {
  lassign [centre_um $foot] foot_x foot_y
  foreach iterm [[[$foot findITerm Y] getNet] getITerms] {
    if {[$iterm getIoType] ne "INPUT" || ![is_clock_gate [$iterm getInst]]} {
      continue
    }
    lassign [centre_um [$iterm getInst]] x y
    set nearest $foot
    set nearest_distance [expr {abs($x - $foot_x) + abs($y - $foot_y)}]
    foreach other $tree_feet {
      lassign [centre_um $other] other_x other_y
      set distance [expr {abs($x - $other_x) + abs($y - $other_y)}]
      if {$distance < $nearest_distance} {
        set nearest $other
        set nearest_distance $distance
      }
    }
    if {$nearest ne $foot} {
      lappend moves [list $iterm $nearest]
    }
  }
}
foreach move $moves {
  lassign $move iterm foot
  $iterm disconnect
  $iterm connect [[$foot findITerm Y] getNet]
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach foot $tree_feet {
  set sum_x 0.0
  set sum_y 0.0
  set loads 0
  foreach iterm [[[$foot findITerm Y] getNet] getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lassign [centre_um [$iterm getInst]] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr loads
    }
  }
  if {$loads > 0} {
    $foot setLocation [expr {int($sum_x / $loads * $dbu)}] [expr {int($sum_y / $loads * $dbu)}]
  }
}
puts "tree feet: [llength $tree_feet], gates moved to a nearer one: [llength $moves]"

# Latencies with the tree
set ::clock_tree_built 1
read_sdc $::env(SPD_SDC)
estimate_parasitics -placement
sta::worst_slack_cmd max

proc sta_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc rise_latency {iterm} {
  set latest ""
  set paths [[lindex [[sta_pin $iterm] vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set arrival [expr {[[$paths next] arrival] * 1e12}]
    if {$latest eq "" || $arrival > $latest} {
      set latest $arrival
    }
  }
  $paths finish
  return $latest
}

# The first clock gate above a pin, or "" for the port
proc gate_above {iterm} {
  set net [$iterm getNet]
  while {1} {
    set source ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set source [$other getInst]
      }
    }
    if {$source eq ""} {
      return ""
    }
    if {[is_clock_gate $source]} {
      return $source
    }
    set net [[$source findITerm A] getNet]
  }
}

proc behind_gate {iterm} {
  return [expr {[gate_above $iterm] ne ""}]
}

proc under_core {iterm} {
  global core_gate
  set gate [gate_above $iterm]
  while {$gate ne ""} {
    if {$gate eq $core_gate} {
      return 1
    }
    set gate [gate_above [$gate findITerm CLK]]
  }
  return 0
}

# Target: mean latency of the registers behind leaf gates under the core gate, and of
# those leaf gates' clock pins
set gated_total 0.0
set gated_count 0
set ungated {}
set always_on {}
set always_on_gates {}
# Trial: one shared chain for the always-on registers (ALWAYS_ON_TRUNK = 1)
set always_on_trunk [expr {[info exists ::env(SPD_ALWAYS_ON_TRUNK)] && $::env(SPD_ALWAYS_ON_TRUNK) eq "1"}]
foreach inst [$block getInsts] {
  if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
    continue
  }
  set iterm [$inst findITerm CLK]
  set gate [gate_above $iterm]
  if {$gate eq "" && $always_on_trunk} {
    lappend always_on $iterm
  } elseif {$gate eq "" || $gate eq $core_gate} {
    lappend ungated $iterm
  } elseif {[under_core $iterm]} {
    set gated_total [expr {$gated_total + [rise_latency $iterm]}]
    incr gated_count
  }
}
set target [expr {$gated_total / $gated_count}]
set gate_total 0.0
set gate_count 0
foreach inst $gates {
  set iterm [$inst findITerm CLK]
  if {[under_core $iterm]} {
    set gate_total [expr {$gate_total + [rise_latency $iterm]}]
    incr gate_count
  } else {
    lappend always_on_gates $inst
  }
}
set gate_target [expr {$gate_total / $gate_count}]
puts [format "gated registers: %d, mean latency %.1f ps; leaf gates: %d, mean %.1f ps; ungated registers: %d; always-on gates: %d" \
  $gated_count $target $gate_count $gate_target [llength $ungated] [llength $always_on_gates]]

# Ungated registers and memories get a chain of buffers up to the gated registers' mean.
# Ungated registers take every edge, so their chains use the smallest buffer: in
# final-03 their 35 tree buffers drew 0.26 mW at idle, and a BUFx2 spends about a sixth
# of a BUFx12's energy an edge. A memory's chain sits behind the memory's gate and
# drives the macro's clock pin, so it keeps the tree buffer. A chain buffer with one
# light load adds about 19.5 ps (BUFx2) or 27 ps (BUFx12) at SS.
set register_chain_buffer BUFx2_ASAP7_75t_L
set memory_chain_buffer $tree_buffer
set step_ps {BUFx2_ASAP7_75t_L 19.5 BUFx12_ASAP7_75t_L 27.0}
set always_on_gate_buffer $memory_chain_buffer
if {$always_on_trunk} {
  # BUFx2 step read off final-16's balanced chains after legalising
  set step_ps {BUFx2_ASAP7_75t_L 22.4 BUFx12_ASAP7_75t_L 27.0}
  set always_on_gate_buffer $register_chain_buffer
}
set chain_index 0
proc add_chain {iterm cell location} {
  global target chain_index step_ps
  set count [expr {int(round(($target - [rise_latency $iterm]) / [dict get $step_ps $cell]))}]
  for {set i 0} {$i < $count} {incr i} {
    insert_buffer -buffer_cell $cell -net [get_nets [[$iterm getNet] getName]] \
      -load_pins [sta_pin $iterm] -location $location \
      -buffer_name clock_balance_$chain_index -net_name clock_balance_net
    incr chain_index
  }
  return [expr {max($count, 0)}]
}

foreach iterm $ungated {
  set latency [rise_latency $iterm]
  set count [add_chain $iterm $register_chain_buffer [centre_um [$iterm getInst]]]
  puts [format "ungated %s: %.1f ps, %d buffers" [[$iterm getInst] getName] $latency $count]
}

# Trial: one chain beside the always-on registers takes them most of the way to the
# mean, and each then gets the rest on its own. With a chain each, 65 buffers toggle at
# idle (0.084 mW at SS with the tree's activity).
set trunk_count 0
if {$always_on_trunk && [llength $always_on] > 1} {
  set trunk_buffer_cell BUFx2_ASAP7_75t_L
  set trunk_driver_cell BUFx4_ASAP7_75t_L
  set trunk_margin_ps 25.0
  set sum_x 0.0
  set sum_y 0.0
  set sum_latency 0.0
  set trunk_pins {}
  foreach iterm $always_on {
    lassign [centre_um [$iterm getInst]] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    set sum_latency [expr {$sum_latency + [rise_latency $iterm]}]
    lappend trunk_pins [sta_pin $iterm]
  }
  set trunk_location [list [expr {$sum_x / [llength $always_on]}] [expr {$sum_y / [llength $always_on]}]]
  set mean_latency [expr {$sum_latency / [llength $always_on]}]
  set trunk_count [expr {int(($target - $mean_latency - $trunk_margin_ps) / [dict get $step_ps $trunk_buffer_cell])}]
  for {set i 0} {$i < $trunk_count} {incr i} {
    set cell [expr {$i == $trunk_count - 1 ? $trunk_driver_cell : $trunk_buffer_cell}]
    insert_buffer -buffer_cell $cell -net [get_nets [[[lindex $always_on 0] getNet] getName]] \
      -load_pins $trunk_pins -location $trunk_location -buffer_name clock_balance_$chain_index -net_name clock_balance_net
    incr chain_index
  }
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  puts [format "always-on trunk: %d buffers for %d registers" $trunk_count [llength $always_on]]
}
foreach iterm $always_on {
  set latency [rise_latency $iterm]
  set count [add_chain $iterm $register_chain_buffer [centre_um [$iterm getInst]]]
  puts [format "always-on %s: %.1f ps, %d buffers" [[$iterm getInst] getName] $latency $count]
}

# Always-on gates take a chain up to the leaf gates' mean, so that their registers see
# the same tree below as every other gate's
set saved_target $target
set target $gate_target
foreach inst $always_on_gates {
  set iterm [$inst findITerm CLK]
  set latency [rise_latency $iterm]
  set count [add_chain $iterm $always_on_gate_buffer [centre_um $inst]]
  puts [format "always-on gate %s: %.1f ps, %d buffers" [$inst getName] $latency $count]
}
set target $saved_target

# A memory arrives a cluster level before the gated registers, since its gate drives it
# through one buffer; its chain stands just south of the macro.
foreach iterm $memory_pins {
  set memory [$iterm getInst]
  if {![behind_gate $iterm]} {
    error "cts: memory [$memory getName] has no clock gate"
  }
  set pin_box [$iterm getBBox]
  set pin_x [um [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
  set below [expr {[um [[$memory getBBox] yMin]] - 3.0}]
  set latency [rise_latency $iterm]
  set count [add_chain $iterm $memory_chain_buffer [list $pin_x $below]]
  puts [format "memory %s: %.1f ps, %d buffers" [$memory getName] $latency $count]
}

detailed_placement

# Scan chains by leaf cluster
source $::env(SPD_SCRIPTS)/restitch.tcl

estimate_parasitics -placement
sta::worst_slack_cmd max
foreach iterm [concat $ungated $always_on $memory_pins] {
  puts [format "balanced %s/%s: %.1f ps" [[$iterm getInst] getName] [[$iterm getMTerm] getName] [rise_latency $iterm]]
}
report_cts
report_clock_skew -digits 1
report_clock_latency -include_internal_latency -digits 1 > $reports/cts_latency.rpt

global_connect
write_db $::env(SPD_OUT)/$::env(SPD_TOP).odb
