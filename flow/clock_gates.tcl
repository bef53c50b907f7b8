# Clock gate cloning, run after global placement ahead of repair

# A gate in front of 500 to 1,250 flops gets a deep tree of its own, which
# the tree builder balances coarsely against the free-running flops, and it
# clocks the gate far ahead of its flops, which takes the same time from the
# enable path. Each gate is split here by location until every copy drives at
# most ULM_GATE_FANOUT flops within a box of at most gate_span um (width plus
# height). A copy stands at its flops' centre and drives them directly, so it
# takes the place of a leaf buffer in the tree.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set limit $::env(ULM_GATE_FANOUT)
set gate_span 16.0
set gate_least 4

# On the second pass's copies at SS, the kit's gate as synthesised (ICGx2,
# LVT) took 38 to 59 ps for 95% of them and up to 100 ps, and ICGx4 in SLVT
# 28 to 37 ps for 95% and up to 50 ps. SLVT also scales from SS to FF as the
# tree's buffers do, so gated and free flops stay together at both corners.
set gate_cell ICGx4_ASAP7_75t_SL
set gate_master [[ord::get_db] findMaster $gate_cell]
if {$gate_master eq "NULL"} {
  error "no master $gate_cell"
}

proc sink_location {iterm} {
  lassign [[$iterm getInst] getLocation] x y
  return [list $iterm $x $y]
}

# Halve the group across its wider side until every part fits. A copy of
# one or two flops is 10 to 15 ps faster than a full one, so a group under
# 2 * gate_least flops is split for its span only where that is over four
# times gate_span (flops of one gate scattered across the block).
proc split_sinks {sinks limit span least} {
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set count [llength $sinks]
  set spread [expr {$width + $height}]
  if {$count <= $limit && ($spread <= $span || ($count < 2 * $least && $spread <= 4 * $span))} {
    return [list $sinks]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $limit $span $least] \
    [split_sinks [lrange $sorted $half end] $limit $span $least]]
}

set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
if {![llength $gates]} {
  error "no clock gate found"
}

set before [llength $gates]
set copies 0
set span_dbu [expr {$gate_span * $dbu}]
foreach gate $gates {
  set output [[$gate findITerm GCLK] getNet]
  if {$output eq "NULL"} {
    error "[$gate getName] drives nothing"
  }
  set sinks {}
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $gate} {
      lappend sinks [sink_location $iterm]
    }
  }
  if {![llength $sinks]} {
    error "[$gate getName] drives no flop"
  }
  set groups [split_sinks $sinks $limit $span_dbu $gate_least]

  set index 0
  foreach group $groups {
    set xs [lmap sink $group {lindex $sink 1}]
    set ys [lmap sink $group {lindex $sink 2}]
    set x [expr {([tcl::mathop::+ {*}$xs]) / [llength $xs]}]
    set y [expr {([tcl::mathop::+ {*}$ys]) / [llength $ys]}]

    # the first group keeps the gate and its net
    if {$index == 0} {
      set copy $gate
      $copy swapMaster $gate_master
    } else {
      set copy [odb::dbInst_create $block $gate_master "[$gate getName]_$index"]
      foreach pin {CLK ENA SE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block "[$output getName]_$index"]
      $net setSigType CLOCK
      [$copy findITerm GCLK] connect $net
      foreach sink $group {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $net
      }
      incr copies
    }
    $copy setLocation [expr {int($x)}] [expr {int($y)}]
    $copy setPlacementStatus PLACED
    incr index
  }
}
puts "clock gates: $before gates, $copies copies added, $gate_cell, at most $limit flops within $gate_span um each"


source [file join [file dirname [info script]] scan_tree.tcl]
