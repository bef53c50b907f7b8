# Scan chain stitching by location, run after global placement

set block [ord::get_db_block]
set chains 32

# scan flops by location; the order means nothing unless every flop is placed
set flops {}
set unplaced 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    if {![$inst isPlaced]} {
      incr unplaced
    }
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
}
if {$unplaced} {
  error "$unplaced scan flops are not placed, so chains cannot follow their locations"
}
set count [llength $flops]
if {$count < 2 * $chains} {
  error "only $count scan flops for $chains chains"
}

# Each chain runs east along one band of rows and back west along the next,
# so it starts and ends near the scan ports on the west edge. The bands hold
# equal numbers of flops.
set flops [lsort -integer -index 2 [lsort -integer -index 1 $flops]]
set bands [expr {2 * $chains}]
set orders {}
for {set band 0} {$band < $bands} {incr band} {
  set first [expr {$band * $count / $bands}]
  set last [expr {($band + 1) * $count / $bands - 1}]
  set members [lsort -integer -index 1 [lrange $flops $first $last]]
  if {$band % 2} {
    set members [lreverse $members]
  }
  lappend orders {*}[lmap flop $members {lindex $flop 0}]
}

# chains go to the scan ports in order of height
proc port_height {block name} {
  lassign [[$block findBTerm $name] getFirstPinLocation] placed x y
  if {!$placed} {
    error "$name is not placed"
  }
  return $y
}
set ports {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set heights [list [port_height $block "scan_in\[$chain\]"] [port_height $block "scan_out\[$chain\]"]]
  lappend ports [list $chain [tcl::mathop::+ {*}$heights]]
}
set ports [lsort -integer -index 1 $ports]

proc buffered {inst} {
  set net [[$inst findITerm QN] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# Each chain ends on a flop whose output feeds no buffer or inverter, so the
# tail stays a single path through the port buffer for the chain checks. Most
# flops drive the inverter that synthesis adds for QN, and a chain without
# such a flop takes one from the nearest chain that has two.
set members {}
for {set band_pair 0} {$band_pair < $chains} {incr band_pair} {
  set first [expr {2 * $band_pair * $count / $bands}]
  set last [expr {(2 * $band_pair + 2) * $count / $bands - 1}]
  dict set members $band_pair [lrange $orders $first $last]
}
proc free_ends {list} {
  set found {}
  for {set index [expr {[llength $list] - 1}]} {$index >= 0} {incr index -1} {
    if {![buffered [lindex $list $index]]} {
      lappend found $index
    }
  }
  return $found
}
set borrowed 0
set buffered_tails 0
for {set band_pair 0} {$band_pair < $chains} {incr band_pair} {
  set list [dict get $members $band_pair]
  set ends [free_ends $list]
  if {![llength $ends]} {
    for {set step 1} {$step < $chains && ![llength $ends]} {incr step} {
      foreach donor [list [expr {$band_pair - $step}] [expr {$band_pair + $step}]] {
        if {$donor < 0 || $donor >= $chains} continue
        set donor_list [dict get $members $donor]
        set donor_ends [free_ends $donor_list]
        if {[llength $donor_ends] >= 2} {
          set index [lindex $donor_ends end]
          lappend list [lindex $donor_list $index]
          dict set members $donor [lreplace $donor_list $index $index]
          set ends [list [expr {[llength $list] - 1}]]
          incr borrowed
          break
        }
      }
    }
  }
  if {[llength $ends]} {
    set index [lindex $ends 0]
  } else {
    set index [expr {[llength $list] - 1}]
    incr buffered_tails
  }
  dict set members $band_pair [concat [lreplace $list $index $index] [list [lindex $list $index]]]
}

# stitch
set lengths {}
set added_buffers 0
set port_buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
if {$port_buffer_master eq "NULL"} {
  error "no BUFx2_ASAP7_75t_R for the scan_out port buffers"
}
for {set band_pair 0} {$band_pair < $chains} {incr band_pair} {
  set chain [lindex $ports $band_pair 0]
  set members_here [dict get $members $band_pair]

  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $previous
  }
  foreach inst $members_here {
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
      error "[$inst getName] already has its SI connected"
    }
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan"]
      [$inst findITerm QN] connect $previous
    }
  }

  # The RTL ties scan_out low, through the port buffer if there is one. The
  # tie gives way to the chain's last flop.
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set out_net [$scan_out getNet]
  set sink $scan_out
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set sink [[$iterm getInst] findITerm A]
      set out_net [$sink getNet]
    }
  }
  set tie ""
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      if {![string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
        error "scan_out\[$chain\] is driven by [[$iterm getInst] getName], not by a tie cell"
      }
      set tie [$iterm getInst]
    }
  }
  if {$tie eq ""} {
    error "scan_out\[$chain\] has no tie cell to replace"
  }
  if {$sink eq $scan_out} {
    # No port buffer: the tie cell gives way to a new one, so that no
    # scan_out port meets a flop's output directly. It takes the tie's place
    # until global placement moves it.
    lassign [$tie getLocation] tie_x tie_y
    odb::dbInst_destroy $tie
    set buffer [odb::dbInst_create $block $port_buffer_master "scan_out_buffer_$chain"]
    $buffer setLocation $tie_x $tie_y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $out_net
    incr added_buffers
  } else {
    $sink disconnect
    $sink connect $previous
    if {[llength [$out_net getITerms]] == 1 && [llength [$out_net getBTerms]] == 0} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $out_net
    }
  }
  lappend lengths [llength $members_here]
}

global_connect
foreach chain_index [lsort -integer [lmap pair $ports {lindex $pair 0}]] {
  set port_net [[$block findBTerm "scan_out\[$chain_index\]"] getNet]
  set drivers {}
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [[[$iterm getInst] getMaster] getName]
    }
  }
  if {[llength $drivers] != 1 || ![string match BUF* [lindex $drivers 0]]} {
    error "scan_out\[$chain_index\] is driven by {$drivers}, not by one buffer"
  }
}

puts "scan stitch: $chains chains over $count flops, [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops each, $borrowed tails taken from a neighbouring chain, $buffered_tails ending on a flop that also drives a buffer, $added_buffers scan_out port buffers added"
