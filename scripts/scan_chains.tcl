# Chain table for scan_flush.sh
proc fail {message} {
  puts "FAIL scan_chains: $message"
  exit 1
}

if {![info exists ::env(CHECK_DESIGN)] || ![file readable $::env(CHECK_DESIGN)]} {
  fail "CHECK_DESIGN does not name a readable .odb"
}
if {![info exists ::env(CHECK_OUT)] || ![file isdirectory $::env(CHECK_OUT)]} {
  fail "CHECK_OUT does not name a folder"
}
set chain_count 8
read_db $::env(CHECK_DESIGN)
set block [ord::get_db_block]

proc inverting {master} {
  return [regexp {^(INV|CKINV)} $master]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Next stage after a net: SI pins and the scan_out port, through buffers and inverters.
# Returns a list of {kind object inversions}, kind flop or port.
proc next_stages {net scan_out} {
  set found {}
  set pending [list [list $net 0]]
  set seen [dict create]
  while {[llength $pending]} {
    lassign [lindex $pending 0] net inversions
    set pending [lrange $pending 1 end]
    if {$net eq "NULL" || [dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $scan_out} {
        lappend found [list port $bterm $inversions]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst $inversions]
      } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
        lappend pending [list [output_net $inst] [expr {$inversions + [inverting $master]}]]
      }
    }
  }
  return $found
}

proc tied_low {net} {
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# Scan flop count. Spare flops have SI tied low and stay outside the chains.
set scan_flops 0
set spare_flops 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  if {[tied_low [[$inst findITerm SI] getNet]]} {
    incr spare_flops
  } else {
    incr scan_flops
  }
}
puts "scan_chains: $spare_flops spare flops with SI tied low, outside the chains"

# Chain table
set table [open $::env(CHECK_OUT)/chains.txt w]
set chained 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out "scan_out\[$chain\]"
  if {$scan_in eq "NULL" || [$block findBTerm $scan_out] eq "NULL"} {
    fail "no port scan_in\[$chain\] or $scan_out"
  }
  set net [$scan_in getNet]
  set flops 0
  set inversions 0
  set ended 0
  while {!$ended} {
    set stages [next_stages $net $scan_out]
    if {[llength $stages] != 1} {
      fail "chain $chain has [llength $stages] next stages after $flops flops"
    }
    lassign [lindex $stages 0] kind object path_inversions
    set inversions [expr {$inversions + $path_inversions}]
    if {$kind eq "port"} {
      set ended 1
    } else {
      incr flops
      # SDFH has only QN, so each flop inverts
      incr inversions
      set net [output_net $object]
      if {$flops > $scan_flops} {
        fail "chain $chain loops"
      }
    }
  }
  set chained [expr {$chained + $flops}]
  puts $table "$chain $flops $inversions"
  puts "scan_chains: chain $chain: $flops flops, $inversions inverting stages"
}
close $table
if {$chained != $scan_flops} {
  fail "$chained of $scan_flops scan flops are in chains"
}

# A net left with a port's name, but not on that port, becomes a second driver of the port
# in the written netlist; the simulation then fails on it
foreach bterm [$block getBTerms] {
  set net [$block findNet [$bterm getName]]
  if {$net ne "NULL" && $net ne [$bterm getNet]} {
    puts "scan_chains: net [$net getName] has the name of a port but is not on it, so the netlist drives the port twice"
  }
}

write_verilog $::env(CHECK_OUT)/spd_engine.v
