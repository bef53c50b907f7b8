# Clock tree preparation, run ahead of clock_tree_synthesis

set block [ord::get_db_block]

# clock wire estimate
# Routed clock wire lies on M2 to M5, the leaf nets mostly on M2 and M3.
# On the second pass's routed tree at SS, M4's values put the estimate 3.0
# ps (sd 3.7) below the extracted arrival at the flops, and setup.tcl's M5
# 8.9 ps (sd 4.1). The builder sizes its tree from this estimate, and repair
# times against it.
set_wire_rc -clock -layer M4

proc place_cell {inst x y} {
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}

# clock root beside the port
# The port's driver would otherwise carry the trunks into the core, about
# 50 ps at SS for the 60 um up to the core's centre.
set port_net [[$block findBTerm clk] getNet]
set root_master [[ord::get_db] findMaster $::env(ULM_CLOCK_ROOT_CELL)]
set root [odb::dbInst_create $block $root_master clk_root_buffer]
set root_net [odb::dbNet_create $block clk_root]
$root_net setSigType CLOCK
set sinks {}
foreach iterm [$port_net getITerms] {
  $iterm disconnect
  lappend sinks $iterm
}
[$root findITerm A] connect $port_net
[$root findITerm Y] connect $root_net
lassign [[$block findBTerm clk] getFirstPinLocation] placed root_x root_y
if {!$placed} {
  error "clk is not placed"
}
set core [$block getCoreArea]
set root_y [expr {max($root_y, [$core yMin])}]
place_cell $root $root_x $root_y

# bank buffers
# A bank's rclk and wclk load 25 fF each, so every bank gets a buffer beside
# its pins. The buffer goes on the gate copies' tree of its region, so the
# bank's pins sit one cell below that tree as the gated flops do. Left on the
# clock net, the pins went on a macro tree of their own, clocked well apart
# from the flops.
set buffer_master [[ord::get_db] findMaster $::env(ULM_BANK_BUFFER_CELL)]
set banks 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set xs {}
  set ys {}
  set pins {}
  foreach pin {rclk wclk} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [lsearch -exact $sinks $iterm] < 0} {
      error "[$inst getName]/$pin is missing or not on the clock"
    }
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
    lappend pins $iterm
  }
  set buffer [odb::dbInst_create $block $buffer_master "bank_clkbuf_$banks"]
  set net [odb::dbNet_create $block "bank_clk_$banks"]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  foreach iterm $pins {
    $iterm connect $net
    set sinks [lsearch -all -inline -not -exact $sinks $iterm]
  }
  place_cell $buffer [expr {([lindex $xs 0] + [lindex $xs 1]) / 2}] [expr {([lindex $ys 0] + [lindex $ys 1]) / 2}]
  lappend sinks [$buffer findITerm A]
  incr banks
}
if {$banks != 16} {
  error "expected 16 banks, found $banks"
}

# regions around the bank row
# The bank row spans the core but for a strip at either end. An H-tree over
# the whole core puts branch points inside the row, which the builder moves
# to the row's south edge, and it then feeds the north band over 50 to 70 um
# of wire. Each region around the row gets a tree of its own, from its own
# buffer beside the root, and cts_repair.tcl evens out their latencies. A
# sink within the row's outline (a bank buffer) goes with the nearest region.
set row_x0 [$core xMax]
set row_y0 [$core yMax]
set row_x1 [$core xMin]
set row_y1 [$core yMin]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set row_x0 [expr {min($row_x0, [$box xMin])}]
    set row_y0 [expr {min($row_y0, [$box yMin])}]
    set row_x1 [expr {max($row_x1, [$box xMax])}]
    set row_y1 [expr {max($row_y1, [$box yMax])}]
  }
}

proc region_of {x y row} {
  lassign $row x0 y0 x1 y1
  set distances [list \
    south [expr {max(0, $y - $y0)}] \
    north [expr {max(0, $y1 - $y)}] \
    west [expr {max(0, $x - $x0) + max(0, $y0 - $y, $y - $y1)}] \
    east [expr {max(0, $x1 - $x) + max(0, $y0 - $y, $y - $y1)}]]
  set best ""
  foreach {region distance} $distances {
    if {$best eq "" || $distance < $best_distance} {
      set best $region
      set best_distance $distance
    }
  }
  return $best
}

# trees by region and kind
# Gate copies and bank buffers (gates) and free flops (flops) get separate
# trees in each region. On one tree the gated flops came a gate delay after
# the free ones, and the builder's own balance of the two, by delay buffers
# on its model, missed by up to 20 ps under STA. cts_repair.tcl evens out
# the trees' tops instead.
set members {}
foreach iterm $sinks {
  set inst [$iterm getInst]
  lassign [$inst getLocation] x y
  set kind flops
  if {[string match ICG* [[$inst getMaster] getName]] || [string match bank_clkbuf_* [$inst getName]]} {
    set kind gates
  }
  dict lappend members "[region_of $x $y [list $row_x0 $row_y0 $row_x1 $row_y1]]_$kind" $iterm
}

# A region with only a few sinks of a kind gets no tree for them. They are
# held off the clock and join the nearest tree net of their kind after the
# tree is built.
set ::ulm_held_sinks {}
set ::ulm_region_buffers {}
set region_master [[ord::get_db] findMaster $::env(ULM_REGION_CELL)]
dict for {tree iterms} $members {
  if {[llength $iterms] < $::env(ULM_REGION_MIN_SINKS)} {
    foreach iterm $iterms {
      if {[string match bank_clkbuf_* [[$iterm getInst] getName]]} {
        error "bank buffer [[$iterm getInst] getName] falls among [llength $iterms] sinks of $tree"
      }
      lappend ::ulm_held_sinks [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    }
    puts "clock tree: $tree, [llength $iterms] sinks held off the tree"
    continue
  }
  set buffer [odb::dbInst_create $block $region_master "clk_${tree}_buffer"]
  set net [odb::dbNet_create $block "clk_$tree"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $root_net
  [$buffer findITerm Y] connect $net
  foreach iterm $iterms {
    $iterm connect $net
  }
  place_cell $buffer $root_x [expr {$root_y + [$region_master getHeight]}]
  lappend ::ulm_region_buffers [$buffer getName]
  puts "clock tree: $tree, [llength $iterms] sinks on clk_$tree"
}
global_connect

# gate copies as leaves
# Each gate copy drives its own small cluster of flops, so the builder gets
# no subtree below it. The tree nets are the builder's, and the root net,
# the gated nets and the bank nets are ours.
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*" *]
set gated_nets [get_nets -of_objects [get_pins -of_objects $gates -filter "direction == output"]]
if {![llength $gated_nets] || [llength $gated_nets] != [llength $gates]} {
  error "[llength $gates] clock gates drive [llength $gated_nets] nets"
}
set own_nets [get_nets -of_objects [get_pins -of_objects [get_cells {clk_root_buffer bank_clkbuf_*}] -filter "direction == output"]]
set_cts_config -skip_nets [concat $gated_nets $own_nets]
puts "clock tree: [llength $gated_nets] gate copies and $banks bank buffers as leaves"
