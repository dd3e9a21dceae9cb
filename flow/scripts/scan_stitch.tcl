# Scan chains by placement
set block [ord::get_db_block]

proc centre_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {block inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops [concat $inst [centre_of $inst]]
  }
}
set flops [lsort -integer -index 1 $flops]
set flop_count [llength $flops]
if {$flop_count < $scan_chains} {
  error "scan_stitch: $flop_count scan flops for $scan_chains chains"
}

# One vertical strip a chain with equal flop counts, north through the strip's west half
# and back south through its east half. SDFH has only QN, so every stage inverts.
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set first [expr {$chain * $flop_count / $scan_chains}]
  set last [expr {($chain + 1) * $flop_count / $scan_chains - 1}]
  set strip [lrange $flops $first $last]
  set half [expr {[llength $strip] / 2}]
  set north [lsort -integer -index 2 [lrange $strip 0 [expr {$half - 1}]]]
  set south [lsort -integer -decreasing -index 2 [lrange $strip $half end]]

  set previous [port_net $block "scan_in\[$chain\]"]
  foreach flop [concat $north $south] {
    set inst [lindex $flop 0]
    [$inst findITerm SI] connect $previous
    set previous [output_net $block $inst QN]
  }

  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set tie_net [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous
  # The RTL's tie-low net can carry the port's name; a netlist would then join them.
  if {$tie_net ne "NULL" && [$tie_net getName] eq [$scan_out getName]} {
    $tie_net rename "scan_tie_low_$chain"
  }
  puts "scan_stitch: chain $chain has [llength $strip] flops"
}

# Unloaded tie-low cells removed
foreach inst [$block getInsts] {
  if {![string match TIELO* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm L] getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] <= 1} {
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
    odb::dbInst_destroy $inst
  }
}
