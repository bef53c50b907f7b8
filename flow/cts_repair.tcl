# Clock tree completion and timing repair, run after clock_tree_synthesis

# The tree's latencies feed the port budgets, so the constraints are read
# again. SDC_FILE is unset by this step.
set ::clock_tree_built 1
source $::env(ULM_FLOW_SDC)
set block [ord::get_db_block]

proc update_arrivals {} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
}

proc late_arrival {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "" || $pin eq "NULL"} {
    error "no pin $name"
  }
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL"} {
    error "$name has no clock arrival"
  }
  return [$path arrival]
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Flop and bank clock pins below a net, through buffers and gates. The
# builder's dummy loads (inverters with no output net) are left out.
proc tree_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set output ""
    if {[string match ICG* [$master getName]]} {
      set output [$inst findITerm GCLK]
    } elseif {![$master isBlock] && [string match BUF* [$master getName]]} {
      set output [$inst findITerm Y]
    }
    if {$output eq ""} {
      if {[$master isBlock] || [regexp {^(DFF|SDF)} [$master getName]]} {
        lappend sinks $iterm
      }
    } elseif {[$output getNet] ne "NULL"} {
      lappend sinks {*}[tree_sinks [$output getNet]]
    }
  }
  return $sinks
}

update_arrivals

# held sinks
# A sink of a region too small for a tree of its own joins the tree net
# nearest to it that drives sinks of its kind: a gate copy joins the nets of
# the gate copies, a flop the nets of the free flops. The builder also puts
# delay buffers behind gates, so a flop's net must reach the root through
# buffers alone.
proc free_running {net} {
  while {[$net getName] ne "clk_root"} {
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

set nets {gate {} flop {}}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    set kind gate
  } elseif {[string match SDFH* $master]} {
    set kind flop
  } else {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if {$net ne "NULL" && ![dict exists $nets $kind [$net getName]] && [free_running $net]} {
    dict set nets $kind [$net getName] $net
  }
}
foreach entry $::ulm_held_sinks {
  lassign $entry name pin
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set candidates [dict get $nets gate]
  } else {
    set candidates [dict get $nets flop]
  }
  set best ""
  dict for {net_name net} $candidates {
    foreach iterm [$net getITerms] {
      lassign [[$iterm getInst] getLocation] load_x load_y
      set distance [expr {abs($load_x - $x) + abs($load_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    error "no tree net for $name/$pin"
  }
  [$inst findITerm $pin] connect $best
  puts [format "clock tree: %s/%s joins %s, %.1f um away" $name $pin [$best getName] \
    [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}
if {[llength $::ulm_held_sinks]} {
  update_arrivals
}

# leaf reach
# The builder hangs each sink on a branch of its last level by count, and
# where sinks are sparse it reaches 40 to 55 um for some of them (up to 20
# ps of wire at SS). A sink more than ULM_LEAF_REACH um from its driver
# moves to the nearest free-running net of the same kind whose driver's
# output arrives within ULM_LEAF_MATCH ps of its own driver's, if that
# driver is less than half as far away.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc distance {inst other} {
  lassign [$inst getLocation] x y
  lassign [$other getLocation] other_x other_y
  return [expr {abs($x - $other_x) + abs($y - $other_y)}]
}

set reach [expr {$::env(ULM_LEAF_REACH) * [$block getDbUnitsPerMicron]}]
set match [expr {$::env(ULM_LEAF_MATCH) * 1e-12}]
set gate_leaves {}
dict for {name net} [dict get $nets gate] {
  set driver [driver_of $net]
  dict set gate_leaves $name [list $net $driver [late_arrival "[$driver getName]/Y"]]
}
set flop_leaves {}
dict for {name net} [dict get $nets flop] {
  set driver [driver_of $net]
  dict set flop_leaves $name [list $net $driver [late_arrival "[$driver getName]/Y"]]
}
set moved 0
foreach kind {gate flop} {
  set leaves [set ${kind}_leaves]
  dict for {name leaf} $leaves {
    lassign $leaf net driver arrival
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] || [distance $inst $driver] <= $reach} {
        continue
      }
      set master [[$inst getMaster] getName]
      if {$kind eq "gate" && ![string match ICG* $master] && ![string match bank_clkbuf_* [$inst getName]]} {
        continue
      }
      if {$kind eq "flop" && ![string match SDFH* $master]} {
        continue
      }
      set best ""
      set best_distance [expr {[distance $inst $driver] / 2}]
      dict for {other_name other} $leaves {
        lassign $other other_net other_driver other_arrival
        if {abs($other_arrival - $arrival) > $match} {
          continue
        }
        set other_distance [distance $inst $other_driver]
        if {$other_distance < $best_distance} {
          set best $other_net
          set best_distance $other_distance
        }
      }
      if {$best ne ""} {
        $iterm disconnect
        $iterm connect $best
        incr moved
      }
    }
  }
}
puts "clock tree: $moved sinks moved to a nearer leaf net"

# leaf drivers
# The builder leaves each driver of its last level at the branch point, and
# where all of a net's sinks lie off to one side they are fed over 40 to
# 55 um of wire (62 ps of slew at SS on 15 flops). A driver more than
# ULM_LEAF_REACH um from the centre of its sinks moves there, so the long
# wire feeds one buffer input instead.
set recentred 0
foreach kind {gate flop} {
  dict for {name leaf} [set ${kind}_leaves] {
    lassign $leaf net driver arrival
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isOutputSignal] && [regexp {^(ICG|SDFH|BUF)} [[$inst getMaster] getName]]} {
        lassign [$inst getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
    if {![llength $xs]} {
      continue
    }
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    lassign [$driver getLocation] driver_x driver_y
    if {abs($driver_x - $x) + abs($driver_y - $y) > $reach} {
      $driver setLocation [expr {int($x)}] [expr {int($y)}]
      $driver setPlacementStatus PLACED
      incr recentred
    }
  }
}
puts "clock tree: $recentred leaf drivers moved to the centre of their sinks"
update_arrivals

# tree balance
# The trees of the regions and kinds come out up to 50 ps apart, and the
# gated flops sit one gate delay below their tree. The tree that holds the
# earliest sink gets one more buffer ahead of its top for as long as that
# narrows the spread over all sinks, and a buffer that widens it is taken
# out again.
proc tree_spans {} {
  set spans {}
  foreach buffer $::ulm_region_buffers {
    set arrivals [lmap sink [tree_sinks [[[[ord::get_db_block] findInst $buffer] findITerm Y] getNet]] {
      late_arrival [pin_name $sink]
    }]
    dict set spans $buffer [list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
  }
  return $spans
}

proc overall {spans} {
  set low ""
  set high ""
  dict for {tree span} $spans {
    lassign $span tree_low tree_high
    if {$low eq "" || $tree_low < $low} {
      set low $tree_low
      set earliest $tree
    }
    if {$high eq "" || $tree_high > $high} {
      set high $tree_high
    }
  }
  return [list $low $high $earliest]
}

set pad_cell $::env(ULM_TREE_PAD_CELL)
set pads 0
set spans [tree_spans]
lassign [overall $spans] low high earliest
puts [format "clock tree: sinks %.1f to %.1f ps before tree balance" [expr {$low * 1e12}] [expr {$high * 1e12}]]
while {$pads < $::env(ULM_TREE_MAX_PADS)} {
  set input [[$block findInst $earliest] findITerm A]
  set feed [$input getNet]
  insert_buffer -buffer_cell $pad_cell -load_pins [get_pins "$earliest/A"] \
    -buffer_name "clk_pad_$pads" -net_name "clk_pad_net_$pads"
  update_arrivals
  set new_spans [tree_spans]
  lassign [overall $new_spans] new_low new_high new_earliest
  if {$new_high - $new_low >= $high - $low} {
    set pad_net [$input getNet]
    set pad [driver_of $pad_net]
    $input disconnect
    $input connect $feed
    odb::dbInst_destroy $pad
    odb::dbNet_destroy $pad_net
    update_arrivals
    break
  }
  puts [format "clock tree: %s padded with %s, sinks %.1f to %.1f ps" $earliest $pad_cell \
    [expr {$new_low * 1e12}] [expr {$new_high * 1e12}]]
  set spans $new_spans
  set low $new_low
  set high $new_high
  set earliest $new_earliest
  incr pads
}
dict for {tree span} $spans {
  puts [format "clock tree: %s, sinks %.1f to %.1f ps" $tree {*}[lmap value $span {expr {$value * 1e12}}]]
}

# banks against the flops
set total 0.0
set flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set total [expr {$total + [late_arrival "[$inst getName]/CLK"]}]
    incr flops
  }
}
set mean [expr {$total / $flops}]
puts [format "clock tree: mean arrival %.1f ps over %d flops" [expr {$mean * 1e12}] $flops]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach pin {rclk wclk} {
      set arrival [late_arrival "[$inst getName]/$pin"]
      puts [format "clock tree: %s/%s at %.1f ps, %+.1f ps from the flops' mean" [$inst getName] $pin \
        [expr {$arrival * 1e12}] [expr {($arrival - $mean) * 1e12}]]
    }
  }
}

detailed_placement
update_arrivals

# The tree as built, for the clock report while repair runs
write_db $::env(RESULTS_DIR)/4_1_cts_tree.odb

# setup and hold repair on the built tree, with the tree step's own margin
set ::env(SETUP_SLACK_MARGIN) $::env(ULM_CTS_SETUP_MARGIN)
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
