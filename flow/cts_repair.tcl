# Bank clock pins and timing repair, run after clock_tree_synthesis

# The tree's latencies feed the port budgets, so the constraints are read
# again. SDC_FILE is unset by this step.
set ::clock_tree_built 1
source $::env(ULM_FLOW_SDC)
estimate_parasitics -placement
sta::worst_slack_cmd max

proc late_arrival {pin} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL"} {
    return ""
  }
  return [$path arrival]
}

# mean arrival of the flops
set block [ord::get_db_block]
set total 0.0
set flops 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set arrival [late_arrival [sta::find_pin "[$inst getName]/CLK"]]
  if {$arrival eq ""} {
    error "[$inst getName]/CLK has no clock arrival"
  }
  set total [expr {$total + $arrival}]
  incr flops
}
set mean [expr {$total / $flops}]
puts [format "clock tree: mean arrival %.1f ps over %d flops" [expr {$mean * 1e12}] $flops]

# A net behind a clock gate carries a gated clock, so only nets that reach
# the clock port through buffers alone can feed a bank.
proc free_running {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 1
}

proc output_arrival {inst} {
  set pin [sta::find_pin "[$inst getName]/Y"]
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL"} {
    return ""
  }
  return [$path arrival]
}

# Each bank gets its own clock buffer beside its pins. The buffer hangs on
# the nearest free-running tree net that arrives 20 to 60 ps ahead of the
# flops' mean, which leaves room for the buffer and its wire. Joining a leaf
# directly put up to 90 um of wire on it (440 ps of slew at the bank).
set candidates {}
set feeds {}
foreach inst [$block getInsts] {
  if {![regexp {^(clkbuf|delaybuf)_} [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL" || ![free_running $net]} {
    continue
  }
  set arrival [output_arrival $inst]
  if {$arrival eq "" || $arrival < $mean - 200e-12 || $arrival > $mean - 5e-12} {
    continue
  }
  lassign [$inst getLocation] x y
  lappend feeds [list $net $x $y $arrival]
  if {$arrival < $mean - 60e-12 || $arrival > $mean - 20e-12} {
    continue
  }
  lappend candidates [list $net $x $y $arrival]
}
if {![llength $candidates]} {
  error "no free-running tree net 20 to 60 ps ahead of the mean"
}
puts [format "clock tree: %d tree nets 20 to 60 ps ahead of the mean" [llength $candidates]]

set buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set banks {}
foreach entry $::ulm_bank_clock_pins {
  lassign $entry name pin
  dict lappend banks $name $pin
}
set index 0
set joined {}
dict for {name pins} $banks {
  set bank [$block findInst $name]
  set xs {}
  set ys {}
  foreach pin $pins {
    lassign [[$bank findITerm $pin] getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]

  set best ""
  foreach candidate $candidates {
    lassign $candidate net leaf_x leaf_y leaf_arrival
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
      set best_arrival $leaf_arrival
    }
  }

  set buffer [odb::dbInst_create $block $buffer_master "bank_clkbuf_$index"]
  set bank_net [odb::dbNet_create $block "bank_clk_$index"]
  $bank_net setSigType CLOCK
  [$buffer findITerm A] connect $best
  [$buffer findITerm Y] connect $bank_net
  foreach pin $pins {
    [$bank findITerm $pin] connect $bank_net
  }
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  dict set joined $name [list $buffer $best_arrival]
  puts [format "clock tree: %s on bank_clkbuf_%d, fed from %s %.1f um away" $name $index [$best getName] \
    [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
  incr index
}
global_connect

# legalise the bank buffers and measure the banks against the flops
detailed_placement
estimate_parasitics -placement
sta::worst_slack_cmd max
foreach entry $::ulm_bank_clock_pins {
  lassign $entry name pin
  set arrival [late_arrival [sta::find_pin "$name/$pin"]]
  if {$arrival eq ""} {
    error "$name/$pin has no clock arrival"
  }
  puts [format "clock tree: %s/%s at %.1f ps, %+.1f ps from the flops' mean" $name $pin \
    [expr {$arrival * 1e12}] [expr {($arrival - $mean) * 1e12}]]
}

# A bank fed from a distant net arrives late (up to 60 ps after the mean in
# the second pass). Each bank more than ULM_BANK_TOLERANCE ps from the mean
# is tried on the three tree nets whose estimated arrival comes nearest the
# mean, and keeps the best of them. The estimate adds to a net's arrival the
# buffer and wire delay of the first joins, fitted against distance.
proc bank_arrival {name} {
  return [late_arrival [sta::find_pin "$name/rclk"]]
}

proc buffer_distance {buffer x y} {
  lassign [$buffer getLocation] buffer_x buffer_y
  return [expr {abs($buffer_x - $x) + abs($buffer_y - $y)}]
}

set samples {}
dict for {name entry} $joined {
  lassign $entry buffer feed_arrival
  set feed [[$buffer findITerm A] getNet]
  foreach candidate $feeds {
    if {[lindex $candidate 0] eq $feed} {
      lappend samples [list [buffer_distance $buffer {*}[lrange $candidate 1 2]] \
        [expr {[bank_arrival $name] - $feed_arrival}]]
    }
  }
}
set count [llength $samples]
set mean_distance [expr {[tcl::mathop::+ {*}[lmap sample $samples {lindex $sample 0}]] / double($count)}]
set mean_delay [expr {[tcl::mathop::+ {*}[lmap sample $samples {lindex $sample 1}]] / double($count)}]
set covariance 0.0
set variance 0.0
foreach sample $samples {
  lassign $sample distance delay
  set covariance [expr {$covariance + ($distance - $mean_distance) * ($delay - $mean_delay)}]
  set variance [expr {$variance + ($distance - $mean_distance) ** 2}]
}
set slope [expr {$variance > 0 ? $covariance / $variance : 0.0}]
set offset [expr {$mean_delay - $slope * $mean_distance}]
puts [format "clock tree: bank feed delay %.1f ps + %.3f ps/um over %d joins" \
  [expr {$offset * 1e12}] [expr {$slope * 1e12 * [$block getDbUnitsPerMicron]}] $count]

set tolerance [expr {$::env(ULM_BANK_TOLERANCE) * 1e-12}]
dict for {name entry} $joined {
  set buffer [lindex $entry 0]
  set input [$buffer findITerm A]
  set best [$input getNet]
  set best_error [expr {abs([bank_arrival $name] - $mean)}]
  if {$best_error <= $tolerance} {
    continue
  }
  set ranked [lsort -real -index 1 [lmap candidate $feeds {
    lassign $candidate net x y arrival
    list $net [expr {abs($arrival + $offset + $slope * [buffer_distance $buffer $x $y] - $mean)}]
  }]]
  set start_error $best_error
  foreach candidate [lrange $ranked 0 2] {
    set net [lindex $candidate 0]
    $input disconnect
    $input connect $net
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set error [expr {abs([bank_arrival $name] - $mean)}]
    if {$error < $best_error} {
      set best $net
      set best_error $error
    }
  }
  $input disconnect
  $input connect $best
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  puts [format "clock tree: %s fed from %s, %.1f ps from the mean (was %.1f)" $name [$best getName] \
    [expr {$best_error * 1e12}] [expr {$start_error * 1e12}]]
}

# skew trim
# The builder balances gated branches in steps of a whole delay buffer, so
# some gate copies land up to 85 ps ahead of the latest flops. Sinks more
# than ULM_SKEW_TARGET ps ahead of the latest one get a buffer in front.
proc leaf_arrivals {} {
  set leaves {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set pins {rclk wclk}
    } elseif {[string match SDFH* [$master getName]]} {
      set pins CLK
    } else {
      continue
    }
    foreach pin $pins {
      set net [[$inst findITerm $pin] getNet]
      dict lappend leaves [$net getName] [list "[$inst getName]/$pin" [late_arrival [sta::find_pin "[$inst getName]/$pin"]]]
    }
  }
  return $leaves
}

set target [expr {$::env(ULM_SKEW_TARGET) * 1e-12}]
set leaves [leaf_arrivals]
set latest 0.0
dict for {net sinks} $leaves {
  foreach sink $sinks {
    set latest [expr {max($latest, [lindex $sink 1])}]
  }
}
# A gate copy whose flops are all early is trimmed ahead of its clock pin,
# which also moves the gate's enable check later. Other early leaf nets are
# trimmed in front of their flops.
proc gate_above {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return $driver
    }
    if {![string match BUF* $master]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
}

set step [expr {$::env(ULM_SKEW_TRIM_DELAY) * 1e-12}]
set gates {}
dict for {net sinks} $leaves {
  set gate [gate_above [[ord::get_db_block] findNet $net]]
  if {$gate ne ""} {
    dict lappend gates [$gate getName] {*}[lmap sink $sinks {lindex $sink 1}]
  }
}
set trimmed 0
set trimmed_gates {}
dict for {gate arrivals} $gates {
  set earliest [tcl::mathfunc::min {*}$arrivals]
  set last [tcl::mathfunc::max {*}$arrivals]
  if {$earliest < $latest - $target && $last + $step <= $latest} {
    insert_buffer -buffer_cell $::env(ULM_SKEW_TRIM_CELL) -load_pins [get_pins "$gate/CLK"] \
      -buffer_name "skew_trim_$trimmed" -net_name "skew_trim_net_$trimmed"
    lappend trimmed_gates $gate
    incr trimmed
  }
}
set gate_count $trimmed
dict for {net sinks} $leaves {
  set earliest [tcl::mathfunc::min {*}[lmap sink $sinks {lindex $sink 1}]]
  if {$earliest >= $latest - $target || [string match bank_clk_* $net]} {
    continue
  }
  set gate [gate_above [[ord::get_db_block] findNet $net]]
  if {$gate ne "" && [$gate getName] in $trimmed_gates} {
    continue
  }
  insert_buffer -net $net -buffer_cell $::env(ULM_SKEW_TRIM_CELL) -buffer_name "skew_trim_$trimmed" \
    -net_name "skew_trim_net_$trimmed"
  incr trimmed
}
detailed_placement
estimate_parasitics -placement
sta::worst_slack_cmd max
set arrivals {}
dict for {net sinks} [leaf_arrivals] {
  lappend arrivals {*}[lmap sink $sinks {lindex $sink 1}]
}
puts [format "clock tree: %d gate copies and %d leaf nets trimmed, sinks now %.1f to %.1f ps" $gate_count [expr {$trimmed - $gate_count}] \
  [expr {[tcl::mathfunc::min {*}$arrivals] * 1e12}] [expr {[tcl::mathfunc::max {*}$arrivals] * 1e12}]]

# The tree as built, for the clock report while repair runs
write_db $::env(RESULTS_DIR)/4_1_cts_tree.odb

# setup and hold repair on the built tree
estimate_parasitics -placement
repair_timing_helper -setup

# Hold repair runs with scan_en free, so that the shift paths into SI get
# their buffers too. Setup repair above keeps it low as in functional mode.
# scan_en is constant in both sign-off modes (low in func, high in shift),
# so its own paths to the SE pins of flops and clock gates are never timed
# there, and they are left out of hold repair too.
unset_case_analysis [get_ports scan_en]
set_false_path -hold -from [get_ports scan_en]
repair_timing_helper -hold

set result [catch {detailed_placement} message]
if {$result != 0} {
  error "detailed placement after repair failed: $message"
}
check_placement -verbose
global_connect
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
