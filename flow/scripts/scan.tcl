# Scan flop swap
source $::env(SPD_SCRIPTS)/load.tcl
read_db $::env(SPD_IN)

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

# Scan twin of each DFFHQN
set flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(L|SL|R)$} $master -> drive vt]} {
    lappend flops [list $inst SDFHx${drive}_ASAP7_75t_$vt]
  } elseif {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock] && ![regexp {^(ICG|SDFH)} $master]} {
    error "scan: $master [$inst getName] has no scan twin"
  }
}

# The swap is done in the database, because scan_replace crashes on this kit. SE goes
# on scan_en, and SI stays open until stitching.
foreach flop $flops {
  lassign $flop inst scan_master
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [$db findMaster $scan_master] $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
}
puts "scan: [llength $flops] flops replaced by SDFH"

write_db $::env(SPD_OUT)/$::env(SPD_TOP).odb
