# Boxes for the layout picture
source $::env(SPD_SCRIPTS)/load.tcl
read_db $::env(SPD_IN)
set block [ord::get_db_block]
set file [open $::env(SPD_BOXES) w]

# One line a box: kind x0 y0 x1 y1, in um
proc put_box {file kind box} {
  puts $file [format "%s %.3f %.3f %.3f %.3f" $kind [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

put_box $file die [$block getDieArea]
put_box $file core [$block getCoreArea]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match FILLER* [[$inst getMaster] getName]]} {
    continue
  }
  if {[[$inst getMaster] isBlock]} {
    set kind macro
  } elseif {[regexp {frontend} $name]} {
    set kind frontend
  } elseif {[regexp {lanes?\\?\[(\d+)} $name -> lane]} {
    set kind lane$lane
  } elseif {[regexp {events} $name]} {
    set kind events
  } elseif {[string match TAPCELL* [[$inst getMaster] getName]]} {
    set kind tap
  } else {
    set kind other
  }
  put_box $file $kind [$inst getBBox]
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      put_box $file pin $box
    }
  }
}
close $file
