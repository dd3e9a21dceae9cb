# Scan restitch by leaf cluster
set block [ord::get_db_block]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc centre_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Chain ends
set heads {}
set tails {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set head ""
  while {$head eq ""} {
    set next NULL
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[[$iterm getMTerm] getName] eq "SI"} {
        set head $net
      } elseif {[is_buffer [$iterm getInst]]} {
        set next [[output_of [$iterm getInst]] getNet]
      }
    }
    if {$head eq "" && $next eq "NULL"} {
      error "restitch: scan_in\[$chain\] reaches no SI pin"
    }
    set net $next
  }
  lappend heads $head

  set tail [$block findBTerm "scan_out\[$chain\]"]
  set net [$tail getNet]
  while {1} {
    set source [driver_of $net]
    if {$source eq "NULL"} {
      error "restitch: scan_out\[$chain\] has no driver"
    }
    set inst [$source getInst]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      break
    }
    if {![is_buffer $inst]} {
      error "restitch: scan_out\[$chain\] is driven by [$inst getName], not by a buffer or a scan flop"
    }
    set tail [$inst findITerm A]
    set net [$tail getNet]
  }
  lappend tails $tail
}

# Flops by the leaf buffer that clocks them. Consecutive flops on one leaf buffer share
# their clock path, so pessimism removal takes the derate off the shift path and it
# needs no hold buffer.
set clusters [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
    continue
  }
  set leaf [[driver_of [[$inst findITerm CLK] getNet]] getInst]
  dict lappend clusters [$leaf getName] [concat $inst [centre_of $inst]]
}

# Clusters of a list of flops, each with its centre along x (index 1) or y (index 2)
proc by_cluster {flops index} {
  set groups [dict create]
  foreach flop $flops {
    dict lappend groups [lindex $flop 3] $flop
  }
  set keyed {}
  dict for {name members} $groups {
    set sum 0.0
    foreach flop $members {
      set sum [expr {$sum + [lindex $flop $index]}]
    }
    lappend keyed [list [expr {$sum / [llength $members]}] $name $members]
  }
  return $keyed
}

# Inside a cluster, each next flop is the nearest one left
proc nearest_first {members here} {
  set order {}
  while {[llength $members] > 0} {
    lassign $here x y
    set best 0
    set best_distance -1
    set index 0
    foreach flop $members {
      set distance [expr {abs([lindex $flop 1] - $x) + abs([lindex $flop 2] - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set flop [lindex $members $best]
    lappend order $flop
    set here [lrange $flop 1 2]
    set members [lreplace $members $best $best]
  }
  return $order
}

set flops {}
dict for {name members} $clusters {
  foreach flop $members {
    lappend flops [linsert $flop end $name]
  }
}
set flop_count [llength $flops]

# Flops in cluster order: clusters by the x of their centre, flops by x inside each
set ordered {}
foreach group [lsort -real -index 0 [by_cluster $flops 1]] {
  lappend ordered {*}[lsort -integer -index 1 [lindex $group 2]]
}

# Old links off
set old_nets {}
foreach flop $flops {
  set si [[lindex $flop 0] findITerm SI]
  lappend old_nets [$si getNet]
  $si disconnect
}

# Each strip runs north through its west half and back south through its east half, as
# at placement. A cluster cut by a strip or half boundary goes on in the next part.
set inside_links 0
set always_on_count 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set first [expr {$chain * $flop_count / $scan_chains}]
  set last [expr {($chain + 1) * $flop_count / $scan_chains - 1}]
  set strip [lrange $ordered $first $last]
  set half [expr {[llength $strip] / 2}]
  set legs [list [lrange $strip 0 [expr {$half - 1}]] [lrange $strip $half end]]
  set order {}
  set here [list [lindex $strip 0 1] 0]
  foreach leg $legs direction {-increasing -decreasing} {
    foreach group [lsort -real $direction -index 0 [by_cluster $leg 2]] {
      foreach flop [nearest_first [lindex $group 2] $here] {
        lappend order $flop
        set here [lrange $flop 1 2]
      }
    }
  }

  # Always-on flops end the chain, so that it crosses between the two branches once
  set core_order {}
  set always_on_order {}
  foreach flop $order {
    if {[under_core [[lindex $flop 0] findITerm CLK]]} {
      lappend core_order $flop
    } else {
      lappend always_on_order $flop
    }
  }
  set order [concat $core_order $always_on_order]
  incr always_on_count [llength $always_on_order]

  set previous [lindex $heads $chain]
  set previous_leaf ""
  foreach flop $order {
    lassign $flop inst x y leaf
    [$inst findITerm SI] connect $previous
    if {$leaf eq $previous_leaf} {
      incr inside_links
    }
    set previous_leaf $leaf
    set qn [$inst findITerm QN]
    set previous [$qn getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_QN"]
      $qn connect $previous
    }
  }
  set tail [lindex $tails $chain]
  lappend old_nets [$tail getNet]
  $tail disconnect
  $tail connect $previous
  puts "restitch: chain $chain has [llength $order] flops"
}
puts "restitch: $always_on_count always-on flops at the chains' ends"
puts "restitch: $inside_links of [expr {$flop_count - $scan_chains}] links between flops share a leaf buffer, [dict size $clusters] leaf buffers"

# Buffers of old links removed
set removed 0
set destroyed [dict create]
foreach net [lsort -unique $old_nets] {
  while {$net ne "NULL" && ![dict exists $destroyed $net] && [llength [$net getBTerms]] == 0} {
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads > 0} {
      break
    }
    set source [driver_of $net]
    if {$source eq "NULL" || ![is_buffer [$source getInst]]} {
      break
    }
    set buffer [$source getInst]
    set upstream [[$buffer findITerm A] getNet]
    odb::dbInst_destroy $buffer
    dict set destroyed $net 1
    odb::dbNet_destroy $net
    incr removed
    set net $upstream
  }
}
puts "restitch: $removed buffers of old links removed"
