# Scan flop swap, run at the end of the floorplan step

# The flops keep their names and nets. DFFHQN and SDFH differ in pins, so
# swapMaster refuses, and each flop is built again in place.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  error "scan_en has no net"
}

set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set old_master [$inst getMaster]
  set old_name [$old_master getName]
  if {![regsub {^DFFHQN(x\d+)_} $old_name {SDFH\1_} new_name]} {
    if {[regexp {^(DFF|DHL|DLL|SDF)} $old_name] && ![string match SDFH* $old_name]} {
      lappend kept "[$inst getName] ($old_name)"
    }
    continue
  }
  set new_master [$db findMaster $new_name]
  if {$new_master eq "NULL" || [$new_master findMTerm QN] eq "NULL"} {
    error "no scan flop with QN for $old_name"
  }

  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set status [$inst getPlacementStatus]
  lassign [$inst getLocation] x y
  set orient [$inst getOrient]
  odb::dbInst_destroy $inst

  set inst [odb::dbInst_create $block $new_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$inst findITerm $pin] connect $net
    }
  }
  [$inst findITerm SE] connect $scan_enable
  if {$status ne "NONE"} {
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus $status
  }
  incr swapped
}

if {[llength $kept]} {
  error "flops without a scan twin: [join [lrange $kept 0 9] {, }]"
}
if {$swapped == 0} {
  error "no DFFHQN flop found to swap"
}
puts "scan swap: $swapped flops now SDFH, scan_en on every SE pin"

# The flow leaves scan_en free, so the shift paths from QN to SI get hold
# repair. The sign-off modes hold it by case analysis.
unset_case_analysis [get_ports scan_en]
