# Pins by edge and lane order

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_w [expr {[$die dx] / double($dbu)}]
set die_h [expr {[$die dy] / double($dbu)}]
set row [ulm_bank_row]

# Buses of 512 bits carry 32 bits a lane, and 16-bit buses one bit a lane.
# Every other pin of an interface is a control pin.
set widths {}
foreach bterm [$block getBTerms] {
  if {[regexp {^(.*)\[(\d+)\]$} [$bterm getName] -> bus bit]} {
    dict incr widths $bus
  }
}

set lanes {}
set controls {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {$name eq "clk"} {
    continue
  }
  switch -glob $name {
    oc_* { set edge north }
    lsu_* { set edge south }
    l2_* { set edge east }
    disp_* - rst_n - scan_* { set edge west }
    default { utl::error FLW 920 "Port $name has no edge." }
  }
  set lane -1
  if {[regexp {^(.*)\[(\d+)\]$} $name -> bus bit]} {
    switch [dict get $widths $bus] {
      512 { set lane [expr {$bit / 32}] }
      16 { if {$edge in {north south}} { set lane $bit } }
    }
  } else {
    set bus $name
    set bit 0
  }
  if {$lane >= 0} {
    dict lappend lanes $edge,$lane [list $bus $bit $name]
  } else {
    dict lappend controls $edge [list $bus $bit $name]
  }
}

proc ulm_sorted {pins} {
  return [lmap pin [lsort -index 0 [lsort -index 1 -integer $pins]] { lindex $pin 2 }]
}

# Spreads the pins evenly over a span of one edge, alternating between two
# layers. Each layer keeps at least one free track between its pins.
proc ulm_place_group {edge names lo hi} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  if {$edge in {north south}} {
    set layers {M5 M7}
  } else {
    set layers {M4 M6}
  }
  foreach layer_name $layers parity {0 1} {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    if {$edge in {north south}} {
      set tracks [$grid getGridX]
    } else {
      set tracks [$grid getGridY]
    }
    set tracks [lmap t $tracks {
      if {$t < round($lo * $dbu) || $t > round($hi * $dbu)} continue
      set t
    }]
    set mine [lmap name $names index [lsearch -all $names *] {
      if {$index % 2 != $parity} continue
      set name
    }]
    set count [llength $mine]
    if {$count == 0} {
      continue
    }
    if {[llength $tracks] < 2 * $count} {
      utl::error FLW 921 "$count pins on $layer_name do not fit between $lo and $hi um on the $edge edge."
    }
    set width [expr {[$layer getWidth] / double($dbu)}]
    set pin_size [list $width [expr {4 * $width}]]
    foreach name $mine i [lsearch -all $mine *] {
      set t [lindex $tracks [expr {int(($i + 0.5) * [llength $tracks] / $count)}]]
      set along [expr {$t / double($dbu)}]
      switch $edge {
        north { set location [list $along [expr {[$die yMax] / double($dbu)}]] }
        south { set location [list $along 0] }
        west { set location [list 0 $along] }
        east { set location [list [expr {[$die xMax] / double($dbu)}] $along] }
      }
      place_pin -pin_name $name -layer $layer_name -location $location \
        -pin_size [expr {$edge in {north south} ? $pin_size : [lreverse $pin_size]}] \
        -force_to_die_boundary
    }
  }
}

# The control pins of the collectors and the LSU sit at the middle of their
# edges, in a window cut out of the lane spans.
set centre [expr {$die_w / 2}]
set window 4.0

# north: collector lanes 2k and 2k+1 above pair k
for {set k 0} {$k < 8} {incr k} {
  set lo [dict get $row pair $k lx]
  set hi [dict get $row pair $k ux]
  if {$k == 3} { set hi [expr {min($hi, $centre - $window)}] }
  if {$k == 4} { set lo [expr {max($lo, $centre + $window)}] }
  set names [concat [ulm_sorted [dict get $lanes north,[expr {2 * $k}]]] \
    [ulm_sorted [dict get $lanes north,[expr {2 * $k + 1}]]]]
  ulm_place_group north $names $lo $hi
}
ulm_place_group north [ulm_sorted [dict get $controls north]] \
  [expr {$centre - $window}] [expr {$centre + $window}]

# south: LSU lanes in order under the bank row, clk at the middle
set lane_w [expr {[dict get $row width] / 16}]
for {set lane 0} {$lane < 16} {incr lane} {
  set lo [expr {[dict get $row x0] + $lane * $lane_w}]
  set hi [expr {$lo + $lane_w}]
  if {$lane == 7} { set hi [expr {min($hi, $centre - $window)}] }
  if {$lane == 8} { set lo [expr {max($lo, $centre + $window)}] }
  ulm_place_group south [ulm_sorted [dict get $lanes south,$lane]] $lo $hi
}
set south_controls [ulm_sorted [dict get $controls south]]
set half [expr {[llength $south_controls] / 2}]
ulm_place_group south [lrange $south_controls 0 [expr {$half - 1}]] \
  [expr {$centre - $window}] [expr {$centre - 0.5}]
ulm_place_group south [lrange $south_controls $half end] \
  [expr {$centre + 0.5}] [expr {$centre + $window}]

set clk_grid [$block findTrackGrid [$tech findLayer M7]]
set clk_x [lindex [lsort -real -index 0 [lmap t [$clk_grid getGridX] {
  list [expr {abs($t / double($dbu) - $centre)}] $t
}]] 0 1]
place_pin -pin_name clk -layer M7 -location [list [expr {$clk_x / double($dbu)}] 0] \
  -pin_size {0.032 0.128} -force_to_die_boundary

# west: dispatcher, reset and scan over the whole edge, south to north
ulm_place_group west [ulm_sorted [dict get $controls west]] 2.0 [expr {$die_h - 2.0}]

# east: L2 beside the south band, where the tags and the fill path sit
ulm_place_group east [ulm_sorted [dict get $controls east]] 2.0 [expr {[dict get $row y] - 1.0}]
