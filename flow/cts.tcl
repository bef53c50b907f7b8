# Clock tree preparation, run ahead of clock_tree_synthesis

# The tree builder would put the banks on a macro tree of their own, clocked
# well apart from the flops. Their clock pins are taken off the net here and
# join the register tree afterwards.
set ::ulm_bank_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin {rclk wclk} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "[$inst getName]/$pin is missing or unconnected"
    }
    lappend ::ulm_bank_clock_pins [list [$inst getName] $pin]
    $iterm disconnect
  }
}
if {[llength $::ulm_bank_clock_pins] != 32} {
  error "expected 32 bank clock pins, found [llength $::ulm_bank_clock_pins]"
}
puts "clock tree: 32 bank clock pins held off the tree"

# clock root beside the port
# The port's driver would otherwise carry the 60 um trunk up to the tree's
# first buffer at the centre of the core, about 50 ps at SS.
set block [ord::get_db_block]
set port_net [[$block findBTerm clk] getNet]
set root [odb::dbInst_create $block [[ord::get_db] findMaster $::env(ULM_CLOCK_ROOT_CELL)] clk_root_buffer]
set tree_net [odb::dbNet_create $block clk_root]
$tree_net setSigType CLOCK
foreach iterm [$port_net getITerms] {
  $iterm disconnect
  $iterm connect $tree_net
}
[$root findITerm A] connect $port_net
[$root findITerm Y] connect $tree_net
lassign [[$block findBTerm clk] getFirstPinLocation] placed x y
if {!$placed} {
  error "clk is not placed"
}
set core [$block getCoreArea]
$root setLocation $x [expr {max($y, [$core yMin])}]
$root setPlacementStatus PLACED
global_connect
puts "clock tree: root buffer $::env(ULM_CLOCK_ROOT_CELL) beside the clk port"
