# scan_en buffer tree, built after clock gate cloning and ahead of repair

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Levels from the leaves up: cell, most loads and widest span (width plus
# height, um) of a cluster. A buffer stands at its cluster's centre. The last
# level repeats without a span limit until one buffer is left. There a buffer
# at the centre would send the signal from the port past its near loads and
# back, so it stands halfway between the centre and the point of the
# cluster's box nearest the port. The trunk from the port to the root takes a
# repeater every 100 um.
#
# At SS, BUFx12f (LVT) drives 46 fF with a 54 ps slew and 92 fF with 103 ps.
# A leaf of 48 SE pins (1.05 fF each) within 40 um carries about 60 fF with
# its wire (0.17 fF/um), and twelve leaf inputs (2.3 fF) within 80 um about
# the same. Longer nets are slowed by the wire (32 ohm/um) more than by the
# cell, so above that a buffer drives four loads within 150 um, then two.
set scan_tree_levels {
  {BUFx12f_ASAP7_75t_L 48 40}
  {BUFx12f_ASAP7_75t_L 12 80}
  {BUFx12f_ASAP7_75t_L 4 150}
  {BUFx12f_ASAP7_75t_L 2 0}
}
set scan_trunk_cell BUFx12f_ASAP7_75t_L
set scan_trunk_step 100

# loads
set port [$block findBTerm scan_en]
if {$port eq "NULL"} {
  error "no scan_en port"
}
set port_net [$port getNet]
if {$port_net eq "NULL"} {
  error "scan_en has no net"
}
lassign [$port getFirstPinLocation] placed port_x port_y
if {!$placed} {
  error "scan_en is not placed"
}
set core [$block getCoreArea]
set port_x [expr {min(max($port_x, [$core xMin]), [$core xMax])}]
set port_y [expr {min(max($port_y, [$core yMin]), [$core yMax])}]

proc scan_tree_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set loads {}
set enables 0
foreach iterm [$port_net getITerms] {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {![$iterm isInputSignal]} {
    error "[$inst getName] drives scan_en"
  }
  # A second pass through this script would stack a tree on a tree.
  if {[regexp {^(BUF|INV|HB)} $master]} {
    error "scan_en already feeds [$inst getName] ($master), expected its bare net"
  }
  if {[[$iterm getMTerm] getName] eq "SE"} {
    incr enables
  }
  lappend loads [list $iterm {*}[scan_tree_centre $inst]]
}
if {$enables == 0} {
  error "scan_en reaches no SE pin"
}

# Macros with their halos and the placement blockages, which no buffer may
# stand on. A buffer that lands there is moved to the nearest clear point.
set obstacles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set halo [$inst getHalo]
    set grow {0 0 0 0}
    if {$halo ne "NULL"} {
      set grow [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]]
    }
    lassign $grow left bottom right top
    lappend obstacles [list [expr {[$box xMin] - $left}] [expr {[$box yMin] - $bottom}] \
      [expr {[$box xMax] + $right}] [expr {[$box yMax] + $top}]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc scan_tree_blocked {x y obstacles} {
  foreach box $obstacles {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return $box
    }
  }
  return ""
}

proc scan_tree_clear {x y obstacles} {
  set core [[ord::get_db_block] getCoreArea]
  set x [expr {min(max($x, [$core xMin]), [$core xMax])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax])}]
  # Step 1 um past each edge of the box in the way, up to four boxes deep.
  set margin [[ord::get_db_block] getDbUnitsPerMicron]
  set tries [list [list $x $y]]
  for {set round 0} {$round < 4} {incr round} {
    set best ""
    set next {}
    foreach point $tries {
      lassign $point px py
      set box [scan_tree_blocked $px $py $obstacles]
      if {$box eq ""} {
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$best eq "" || $distance < [lindex $best 2]} {
          set best [list $px $py $distance]
        }
        continue
      }
      lassign $box x0 y0 x1 y1
      foreach step [list [list [expr {$x0 - $margin}] $py] [list [expr {$x1 + $margin}] $py] \
          [list $px [expr {$y0 - $margin}]] [list $px [expr {$y1 + $margin}]]] {
        lassign $step sx sy
        if {$sx >= [$core xMin] && $sx <= [$core xMax] && $sy >= [$core yMin] && $sy <= [$core yMax]} {
          lappend next $step
        }
      }
    }
    if {$best ne ""} {
      return [lrange $best 0 1]
    }
    set tries $next
  }
  error "no clear place for a scan_en buffer near ($x, $y)"
}

# Halve the group across its wider side until every part fits.
proc scan_tree_split {members most widest} {
  set xs [lmap member $members {lindex $member 1}]
  set ys [lmap member $members {lindex $member 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $members] <= $most && ($widest == 0 || $width + $height <= $widest)} {
    return [list $members]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $members]
  set half [expr {[llength $sorted] / 2}]
  return [concat [scan_tree_split [lrange $sorted 0 [expr {$half - 1}]] $most $widest] \
    [scan_tree_split [lrange $sorted $half end] $most $widest]]
}

proc scan_tree_buffer {name cell x y obstacles} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL"} {
    error "no cell $cell"
  }
  set inst [odb::dbInst_create $block $master $name]
  # The net takes a name of its own: a net and a cell of one name cannot
  # both stand in a Verilog netlist.
  set net [odb::dbNet_create $block "${name}_net"]
  if {$inst eq "NULL" || $net eq "NULL"} {
    error "$name already exists"
  }
  lassign [scan_tree_clear $x $y $obstacles] clear_x clear_y
  $inst setLocation [expr {$clear_x - [$master getWidth] / 2}] [expr {$clear_y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  [$inst findITerm Y] connect $net
  return [list $inst $clear_x $clear_y [expr {$clear_x != $x || $clear_y != $y}]]
}

proc scan_tree_move {iterm net} {
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

# levels
set members $loads
set buffers {}
set summary {}
set moved 0
set level 0
while {1} {
  incr level
  set entry [lindex $scan_tree_levels [expr {min($level, [llength $scan_tree_levels]) - 1}]]
  lassign $entry cell most widest
  set groups [scan_tree_split $members $most [expr {round($widest * $dbu)}]]

  set next {}
  set index 0
  foreach group $groups {
    set xs [lmap member $group {lindex $member 1}]
    set ys [lmap member $group {lindex $member 2}]
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    if {$widest == 0} {
      set x [expr {($x + min(max($port_x, [tcl::mathfunc::min {*}$xs]), [tcl::mathfunc::max {*}$xs])) / 2}]
      set y [expr {($y + min(max($port_y, [tcl::mathfunc::min {*}$ys]), [tcl::mathfunc::max {*}$ys])) / 2}]
    }
    lassign [scan_tree_buffer "scan_en_tree_${level}_$index" $cell $x $y $obstacles] inst x y shifted
    incr moved $shifted
    set net [[$inst findITerm Y] getNet]
    foreach member $group {
      scan_tree_move [lindex $member 0] $net
    }
    lappend buffers $inst
    lappend next [list [$inst findITerm A] $x $y]
    incr index
  }
  set sizes [lmap group $groups {llength $group}]
  lappend summary "$level: [llength $groups] ([tcl::mathfunc::min {*}$sizes] to [tcl::mathfunc::max {*}$sizes] loads)"
  set members $next
  if {[llength $groups] == 1} {
    break
  }
}

# Trunk from the port to the root. The first repeater stands at the port, so
# the port sees a single buffer input.
lassign [lindex $members 0] root_pin root_x root_y
set reach [expr {abs($root_x - $port_x) + abs($root_y - $port_y)}]
set repeaters [expr {max(1, int(ceil($reach / double($scan_trunk_step * $dbu))))}]
set driven $root_pin
for {set index [expr {$repeaters - 1}]} {$index >= 0} {incr index -1} {
  set x [expr {$port_x + ($root_x - $port_x) * $index / $repeaters}]
  set y [expr {$port_y + ($root_y - $port_y) * $index / $repeaters}]
  lassign [scan_tree_buffer "scan_en_trunk_$index" $scan_trunk_cell $x $y $obstacles] inst x y shifted
  incr moved $shifted
  scan_tree_move $driven [[$inst findITerm Y] getNet]
  lappend buffers $inst
  set driven [$inst findITerm A]
}
scan_tree_move $driven $port_net

# Repair must leave the tree as built. Connecting a pin to a dont_touch net
# or instance is refused, so the marks go on last. Leaf nets stay free,
# because setup repair clones flops, and a clone's SE pin must join its
# leaf.
# The buffers' supply pins are joined here, since a dont_touch cell refuses
# the later global connects.
global_connect
foreach inst $buffers {
  foreach supply {VDD VSS} {
    set iterm [$inst findITerm $supply]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "[$inst getName] has no net on $supply"
    }
  }
}
$port_net setDoNotTouch 1
foreach inst $buffers {
  set net [[$inst findITerm Y] getNet]
  set inner 1
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [lsearch -exact $buffers [$iterm getInst]] < 0} {
      set inner 0
      break
    }
  }
  if {$inner} {
    $net setDoNotTouch 1
  }
  $inst setDoNotTouch 1
}

puts "scan tree: [llength $loads] loads ($enables SE pins), levels [join $summary {, }],\
 trunk of $repeaters over [format %.1f [expr {$reach / double($dbu)}]] um, [llength $buffers] buffers,\
 $moved of them moved off macros and blockages"
