# Flat port timing of the routed ulm at one corner, the reference for the Liberty check

source $::env(ULM_VARS)
source [file join [file dirname [info script]] views_ports.tcl]
set corner $::env(ULM_VIEWS_CORNER)

suppress_msg 1212
set libraries [dict get {SS SLOW_LIB_FILES FF FAST_LIB_FILES} $corner]
foreach library $::env($libraries) {
  read_liberty $library
}
read_verilog $::env(ULM_VIEWS_NETLIST)
link_design ulm
read_spef $::env(ULM_VIEWS_SPEF)

set ::clock_tree_built 1
source $::env(ULM_VIEWS_SDC)

# The port budgets count from one register's clock pin, chosen at the mean
# arrival. Its early and late arrival carry the budgets over to the wrapper.
set chosen [array names ::clock_arrival::chosen clk,*]
if {[llength $chosen] != 1} {
  puts "FAIL liberty $corner: the SDC chose [llength $chosen] reference pins for clk"
  exit 1
}
set reference $::clock_arrival::chosen([lindex $chosen 0])
set vertex [lindex [$reference vertices] 0]
foreach delay {max min} {
  set path [sta::vertex_worst_arrival_path_rf $vertex rise $delay]
  if {$path eq "NULL"} {
    puts "FAIL liberty $corner: no clock arrival at [sta::get_full_name $reference]"
    exit 1
  }
  dict set reference_arrival $delay [expr {[$path arrival] * 1e12}]
}

# write_timing_model leaves the derates out, so the model's setup and hold
# arcs at the inputs are nominal. Where flat timing derates a path late by
# (1 + d) and its clock early by (1 - d), the nominal slack is better by
# data * d / (1 + d) + clock * d / (1 - d), and the other way round for hold.
# Each output has one arc, from its slowest path. The wrapper derates it
# early for hold, so hold there is better by the gap between the slowest
# path so derated and the fastest.
set file [open $::env(ULM_VIEWS_SDC)]
set text [read $file]
close $file
foreach kind {cell net} {
  foreach side {early late} {
    if {![regexp -line "^\\s*set_timing_derate\\s+-$side\\s+-${kind}_delay\\s+(\\S+)\\s*$" $text -> factor]} {
      puts "FAIL liberty $corner: no $side ${kind} derate for the whole design in the SDC"
      exit 1
    }
    dict set derates $kind,$side $factor
  }
}
if {[dict get $derates cell,early] != [dict get $derates net,early] || [dict get $derates cell,late] != [dict get $derates net,late]} {
  puts "FAIL liberty $corner: cells and nets are derated apart, which the allowance below does not cover"
  exit 1
}
set late [expr {[dict get $derates cell,late] - 1}]
set early [expr {1 - [dict get $derates cell,early]}]

set slacks [port_slacks]
set allowances {}
dict for {key worst} $slacks {
  lassign $key group direction delay
  set allowance 0.0
  if {$worst ne "none"} {
    lassign $worst slack data clock arrival pin
    if {$direction eq "in" && $delay eq "max"} {
      set allowance [expr {$data * $late / (1 + $late) + $clock * $early / (1 - $early)}]
    } elseif {$direction eq "in"} {
      set allowance [expr {$data * $early / (1 - $early) + $clock * $late / (1 + $late)}]
    } elseif {$delay eq "min"} {
      set slowest 0.0
      foreach edge {rise fall} {
        set path [sta::vertex_worst_arrival_path_rf [lindex [[sta::find_pin $pin] vertices] 0] $edge max]
        if {$path ne "NULL"} {
          set slowest [expr {max($slowest, [$path arrival] * 1e12)}]
        }
      }
      set allowance [expr {max(0.0, $slowest * (1 - $early) / (1 + $late) - $arrival)}]
    }
  }
  dict set allowances $key $allowance
}

set result [dict create corner $corner reference [sta::get_full_name $reference] arrival $reference_arrival \
  mean [mean_clock_arrival clk] slacks $slacks allowances $allowances]
set file [open $::env(ULM_VIEWS_FLAT) w]
puts $file [list set flat $result]
close $file

puts [format "flat %s: reference %s, clock arrival %.1f ps early, %.1f ps late, mean of the registers %.1f ps" \
  $corner [dict get $result reference] [dict get $reference_arrival min] [dict get $reference_arrival max] \
  [dict get $result mean]]
dict for {key worst} $slacks {
  if {$worst eq "none"} {
    puts "flat $corner $key: not timed"
    continue
  }
  lassign $worst slack data clock arrival pin
  puts [format "flat %s %s: slack %.1f ps at %s, data %.1f ps, capture clock %.1f ps, allowance %.1f ps" \
    $corner $key $slack $pin $data $clock [dict get $allowances $key]]
}
