# Liberty and abstract, one corner

# One corner a run: with several loaded, the fast model gets the slow clock-to-output.
set corner $::env(SPD_CORNER)
if {$corner ni {SS TT FF}} {
  error "views.tcl: SPD_CORNER is '$corner', not SS, TT or FF"
}
set ::env(SPD_CORNERS) $corner

source $::env(SPD_SCRIPTS)/load.tcl
read_db $::env(SPD_IN)
set_thread_count $::env(NUM_THREADS)
read_spef $::env(SPD_SPEF)

set top $::env(SPD_TOP)
set views $::env(SPD_OUT)/$top
set work $::env(SPD_WORK)
file mkdir $::env(SPD_OUT) $work

# Model constraints
# The hand-off func SDC without the driving cell on clk, since write_timing_model counts
# that cell into every arc (about 25 ps at SS) and the user's tree drives the pin.
# Output loads go as well: the model adds its load axis to an arrival that already
# carries the SDC's load, which counted 5 and 10 fF twice (7 to 16 ps at SS). Port
# delays go too, since a delay with a reference pin can't be replaced later in the session.
set loads {}
set clock_drivers 0
set source [open $::env(SPD_FUNC_SDC)]
set model_sdc [open $work/model_$corner.sdc w]
while {[gets $source line] >= 0} {
  if {[regexp {^set_driving_cell .*\[get_ports \{clk\}\]$} $line]} {
    incr clock_drivers
    continue
  }
  if {[regexp {^set_(input|output)_delay } $line]} continue
  if {[regexp {^set_load -pin_load (\S+) \[get_ports \{(.+)\}\]$} $line -> load port]} {
    dict set loads $port $load
    continue
  }
  puts $model_sdc $line
}
close $source
close $model_sdc
if {$clock_drivers != 1 || [dict size $loads] == 0} {
  error "views.tcl: expected one driving cell on clk and the output loads in $::env(SPD_FUNC_SDC)"
}
read_sdc $work/model_$corner.sdc

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Abstract
if {$::env(SPD_ABSTRACT)} {
  write_abstract_lef -bloat_occupied_layers $views.lef
}

# Timing model
# Every input takes its setup and hold arcs, scan_en included; the user's
# constraints hold scan_en by mode.
unset_case_analysis [get_ports scan_en]
set library ${views}_$corner.lib
write_timing_model -library_name ${top}_$corner -cell_name $top $library

# Read back, so that a model the timer cannot parse fails the run
read_liberty $library

# Port timing under the model's conditions: no derates, data inputs launched at the clk
# edge, each output at its SDC load. scripts/check_views.py holds the model to it.
unset_timing_derate
set clock [get_clocks clk]
set inputs {}
foreach port [get_ports -filter "direction == input"] {
  if {[get_full_name $port] ne "clk"} {
    lappend inputs $port
  }
}
set outputs [get_ports -filter "direction == output"]
set_input_delay 0 -clock $clock $inputs
set_output_delay 0 -clock $clock $outputs
dict for {port load} $loads {
  set_load -pin_load $load [get_ports $port]
}

set table [open $work/views_$corner.tsv.new w]
puts $table "kind\tport\tedge\tps\tload_ff"

foreach port $outputs {
  set name [get_full_name $port]
  if {![dict exists $loads $name]} {
    error "views.tcl: the func SDC sets no load on $name"
  }
  foreach edge {rise fall} {
    set ends [find_timing_paths -${edge}_to $port -path_delay max]
    if {[llength $ends] == 0} {
      error "views.tcl: no path to $name ($edge)"
    }
    set arrival [[lindex $ends 0] data_arrival_time]
    puts $table [format "clock_to_output\t%s\t%s\t%.3f\t%s" $name $edge [expr {$arrival * 1e12}] [dict get $loads $name]]
  }
}

# Setup is the worst of arrival - capture latency + setup time over the port's
# endpoints, hold the worst of capture latency - arrival + hold time.
foreach port $inputs {
  set name [get_full_name $port]
  foreach edge {rise fall} {
    foreach {kind delay} {setup max hold min} {
      set worst ""
      foreach end [find_timing_paths -${edge}_from $port -path_delay $delay -group_path_count 10] {
        set arrival [$end data_arrival_time]
        set latency [$end target_clk_delay]
        if {$kind eq "setup"} {
          set margin [expr {($arrival - $latency + [$end margin]) * 1e12}]
        } else {
          set margin [expr {($latency - $arrival + [$end margin]) * 1e12}]
        }
        if {$worst eq "" || $margin > $worst} {
          set worst $margin
        }
      }
      if {$worst eq ""} {
        error "views.tcl: no $kind path from $name ($edge)"
      }
      puts $table [format "%s\t%s\t%s\t%.3f\t-" $kind $name $edge $worst]
    }
  }
}
close $table
file rename -force $work/views_$corner.tsv.new $work/views_$corner.tsv
