# Holds a placed ulm database and the flow's settings to the floorplan and scan targets

# The flow's variables name its scripts relative to its own folder.
source $::env(ULM_VARS)
set ::env(SCRIPTS_DIR) $::env(FLOW_HOME)/scripts
read_db $::env(ULM_CHECK_ODB)
source $::env(ULM_ROOT)/flow/banks.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set passed 0
set failed 0

proc report {ok item detail} {
  global passed failed
  if {$ok} {
    incr passed
    puts "PASS $item: $detail"
  } else {
    incr failed
    puts "FAIL $item: $detail"
  }
}

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# outline: the frozen die and core, 2:1 with the long edges north and south
set want_die {0 0 253.260 126.630}
set want_core {1.080 1.080 252.180 125.550}
set have_die [lmap v [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { format %.3f [um $v] }]
set have_core [lmap v [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] { format %.3f [um $v] }]
set frozen 1
foreach have [concat $have_die $have_core [split $::env(DIE_AREA)] [split $::env(CORE_AREA)]] \
    want [concat $want_die $want_core $want_die $want_core] {
  if {$have eq "" || abs($have - $want) > 0.0005} {
    set frozen 0
  }
}
report $frozen outline \
  [format "die %s (frozen %s), core %s (frozen %s), aspect %.3f" $have_die $want_die $have_core $want_core \
    [expr {[$die dx] / double([$die dy])}]]

# utilization at the start: the synthesized netlist with every flop counted
# as its scan flop, plus the macros, over this core
set synth_db [odb::dbDatabase_create]
odb::read_db $synth_db $::env(RESULTS_DIR)/1_synth.odb
set start_area 0.0
foreach inst [[[$synth_db getChip] getBlock] getInsts] {
  set master [$inst getMaster]
  if {[regsub {^DFFHQN(x\d+)_} [$master getName] {SDFH\1_} scan_name]} {
    set master [$synth_db findMaster $scan_name]
  }
  set start_area [expr {$start_area + [$master getWidth] * double([$master getHeight])}]
}
set core_area [expr {[$core dx] * double([$core dy])}]
set start [expr {100 * $start_area / $core_area}]
set placed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set placed_area [expr {$placed_area + [$master getWidth] * double([$master getHeight])}]
}
# The outline is frozen, so a changed netlist moves the starting
# utilization, which is reported and not judged.
puts [format "INFO utilization: %.2f%% at the start (48%% at RTL freeze), %.2f%% in this database" \
  $start [expr {100 * $placed_area / $core_area}]]

# banks: k west and facing east, k+8 east and facing west, pairs in order
set banks [ulm_banks $::env(RESULTS_DIR)/1_banks.txt]
set problems {}
if {[dict size $banks] != 16} {
  lappend problems "[dict size $banks] banks found"
}
set ys {}
set previous ""
for {set k 0} {$k < 8 && ![llength $problems]} {incr k} {
  set west [dict get $banks $k]
  set east [dict get $banks [expr {$k + 8}]]
  foreach inst [list $west $east] want {MY R0} facing {east west} {
    set box [$inst getBBox]
    if {[$inst getOrient] ne $want} {
      lappend problems "[$inst getName] is [$inst getOrient], expected $want"
    }
    set pin [[$inst findITerm rclk] getBBox]
    set pins_east [expr {[$pin xMin] + [$pin xMax] > [$box xMin] + [$box xMax]}]
    if {$pins_east != ($facing eq "east")} {
      lappend problems "[$inst getName] does not face $facing"
    }
    lappend ys [$box yMin]
  }
  set channel [um [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
  if {$channel < $::env(ULM_CHANNEL) || $channel > $::env(ULM_CHANNEL) + 0.1 || $::env(ULM_CHANNEL) != 5.0} {
    lappend problems [format "pair %d has a %.3f um channel" $k $channel]
  }
  if {$previous ne ""} {
    set gap [um [expr {[[$west getBBox] xMin] - [[$previous getBBox] xMax]}]]
    if {$gap < $::env(ULM_PAIR_GAP) || $gap > $::env(ULM_PAIR_GAP) + 0.1 || $::env(ULM_PAIR_GAP) != 1.0} {
      lappend problems [format "pairs %d and %d stand %.3f um apart" [expr {$k - 1}] $k $gap]
    }
  }
  set previous $east
}
if {[llength [lsort -unique $ys]] > 1} {
  lappend problems "the banks do not stand in one row"
} elseif {[llength $ys] && [lindex $ys 0] < ([$core yMin] + [$core yMax]) / 2} {
  lappend problems "the bank row is not north of the centre"
}
report [expr {![llength $problems]}] "bank row" \
  [expr {[llength $problems] ? [join $problems "; "] : [format "16 banks, row at y = %.2f um" [um [lindex $ys 0]]]}]

# keep-outs: hard blockages over every channel and gap, no rows or cells in them
set problems {}
set keepouts {}
if {[dict size $banks] == 16} {
  set order {}
  for {set k 0} {$k < 8} {incr k} {
    lappend order [dict get $banks $k] [dict get $banks [expr {$k + 8}]]
  }
  foreach left [lrange $order 0 end-1] right [lrange $order 1 end] {
    lappend keepouts [list [[$left getBBox] xMax] [[$left getBBox] yMin] [[$right getBBox] xMin] [[$left getBBox] yMax]]
  }
}
foreach keepout $keepouts {
  lassign $keepout x1 y1 x2 y2
  set covered 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && [$box xMin] <= $x1 && [$box yMin] <= $y1 && [$box xMax] >= $x2 && [$box yMax] >= $y2} {
      set covered 1
    }
  }
  if {!$covered} {
    lappend problems [format "no hard blockage covers x %.2f to %.2f" [um $x1] [um $x2]]
  }
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] > $x1 && [$box xMin] < $x2 && [$box yMax] > $y1 && [$box yMin] < $y2} {
      lappend problems "row [$row getName] reaches into x [format %.2f [um $x1]]"
    }
  }
}

# Cells are judged only once they are legalized. A global placement still
# lets cells overlap the blockages, which legalization then clears.
set site [[lindex [$block getRows] 0] getSite]
set off_grid 0
set in_keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  if {([$box xMin] - [$core xMin]) % [$site getWidth] || ([$box yMin] - [$core yMin]) % [$site getHeight]} {
    incr off_grid
  }
  foreach keepout $keepouts {
    lassign $keepout x1 y1 x2 y2
    if {[$box xMax] > $x1 && [$box xMin] < $x2 && [$box yMax] > $y1 && [$box yMin] < $y2} {
      lappend in_keepouts "[$inst getName] stands in a keep-out"
    }
  }
}
if {$off_grid} {
  set cells "cells not judged, $off_grid of them not legalized yet"
} else {
  set cells "no cells in them"
  lappend problems {*}$in_keepouts
}
report [expr {[llength $keepouts] == 15 && ![llength $problems]}] keep-outs \
  [expr {[llength $problems] ? [join [lrange $problems 0 9] "; "] : "[llength $keepouts] channels and gaps blocked, no rows in them, $cells"}]

# pins: edge and layer by prefix, clk at the middle of the south edge,
# collector lanes 2k and 2k+1 above pair k
set problems {}
set edges {}
set widths {}
foreach bterm [$block getBTerms] {
  if {[regexp {^(.*)\[(\d+)\]$} [$bterm getName] -> bus bit]} {
    dict incr widths $bus
  }
}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set pins [$bterm getBPins]
  if {[llength $pins] != 1} {
    lappend problems "$name has [llength $pins] pins"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  if {[$box yMax] == [$die yMax]} {
    set edge north
  } elseif {[$box yMin] == [$die yMin]} {
    set edge south
  } elseif {[$box xMin] == [$die xMin]} {
    set edge west
  } elseif {[$box xMax] == [$die xMax]} {
    set edge east
  } else {
    lappend problems "$name is off the die edge"
    continue
  }
  switch -glob $name {
    oc_* { set want north }
    lsu_* - clk { set want south }
    l2_* { set want east }
    default { set want west }
  }
  dict incr edges $edge
  if {$edge ne $want} {
    lappend problems "$name is on the $edge edge, expected $want"
  }
  if {$layer ni [expr {$edge in {north south} ? {M5 M7} : {M4 M6}}]} {
    lappend problems "$name is on $layer"
  }
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  if {$name eq "clk" && abs(2 * $x - [$die xMax] - [$die xMin]) > 2 * $dbu} {
    lappend problems [format "clk stands at x = %.2f um, not at the middle" [um $x]]
  }
  if {[string match oc_* $name] && [dict size $banks] == 16 && [regexp {^(.*)\[(\d+)\]$} $name -> bus bit]} {
    set lane -1
    switch [dict get $widths $bus] {
      512 { set lane [expr {$bit / 32}] }
      16 { set lane $bit }
    }
    if {$lane >= 0} {
      set k [expr {$lane / 2}]
      set lx [[[dict get $banks $k] getBBox] xMin]
      set ux [[[dict get $banks [expr {$k + 8}]] getBBox] xMax]
      if {$x < $lx || $x > $ux} {
        lappend problems "$name is not above pair $k"
      }
    }
  }
}
report [expr {![llength $problems]}] pins \
  [expr {[llength $problems] ? [join [lrange $problems 0 9] "; "] : "by edge: $edges"}]

# routing layers: signals up to M7, supply pins on M9
set problems {}
if {$::env(MAX_ROUTING_LAYER) ne "M7"} {
  lappend problems "MAX_ROUTING_LAYER is $::env(MAX_ROUTING_LAYER)"
}
foreach bterm [$block getBTerms] {
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set level [[$box getTechLayer] getRoutingLevel]
      if {$supply ? $level != 9 : $level > 7} {
        lappend problems "[$bterm getName] has a pin on [[$box getTechLayer] getName]"
      }
    }
  }
}
report [expr {![llength $problems]}] "routing layers" \
  [expr {[llength $problems] ? [join [lrange $problems 0 9] "; "] : "MAX_ROUTING_LAYER M7, signal pins up to M7, supply pins on M9"}]

# Vt mix: SLVT at most 25% of the standard cells
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]] || [string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
set share [expr {$cells ? 100.0 * $slvt / $cells : 100.0}]
report [expr {$cells > 0 && $share <= 25.0}] "Vt mix" [format "%d of %d cells SLVT (%.1f%%, at most 25%%)" $slvt $cells $share]

# scan chains: 32, from scan_in[i] to scan_out[i], through every flop
set flops {}
set scan_flops 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^(DFF|SDF)} $master_name]} {
    dict set flops [$inst getName] 0
    if {[string match SDF* $master_name]} {
      incr scan_flops
    }
  }
}

# Repair puts buffer trees on chain nets, so the walk takes every branch
# through buffers and inverters, and a chain must still reach exactly one
# next scan input or a scan output. A flop's functional output port is no
# end of a chain.
proc chain_reach {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}

set problems {}
set stitched 0
set lengths {}
for {set chain 0} {$chain < 32} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set end ""
  while {$net ne "NULL" && $end eq ""} {
    set next [chain_reach $net]
    set net "NULL"
    set stages [lsearch -all -inline -index 0 $next flop]
    set ports [lsearch -all -inline -index 0 $next port]
    if {[llength $stages] > 1 || ([llength $stages] && [llength $ports])} {
      lappend problems "chain $chain forks after $length flops"
    } elseif {[llength $stages] == 1} {
      set inst [lindex $stages 0 1]
      if {![dict exists $flops [$inst getName]]} {
        lappend problems "chain $chain runs into [$inst getName], which is no flop"
      } elseif {[dict get $flops [$inst getName]] == 0} {
        dict incr flops [$inst getName]
        incr length
        set net [[$inst findITerm QN] getNet]
      } else {
        lappend problems "chain $chain runs into [$inst getName] twice"
      }
    } elseif {[llength $ports] == 1} {
      set end [lindex $ports 0 1]
    } else {
      lappend problems "chain $chain stops after $length flops"
    }
  }
  if {$length > 0 && $end eq "scan_out\[$chain\]"} {
    incr stitched
    lappend lengths $length
  } elseif {$end ne ""} {
    lappend problems "chain $chain ends at '$end' after $length flops"
  }
}
set unchained [llength [lmap {name count} $flops { if {$count == 1} continue; set name }]]
set detail "$stitched of 32 chains stitched, $scan_flops scan flops, $unchained of [dict size $flops] flops on no chain or on several"
if {[llength $lengths]} {
  append detail ", [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops a chain"
}
report [expr {$stitched == 32 && $unchained == 0 && $scan_flops == [dict size $flops] && ![llength $problems]}] \
  "scan chains" [join [concat [list $detail] [lrange $problems 0 9]] "; "]

puts "$passed passed, $failed failed"
exit [expr {$failed ? 1 : 0}]
