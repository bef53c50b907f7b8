# LEF check: the abstract read into a fresh database, held to the netlist's ports and the frozen outline

source $::env(ULM_VARS)
source [file join [file dirname [info script]] views_ports.tcl]
set lef $::env(ULM_VIEWS_LEF)
set failures {}

read_lef -tech $::env(TECH_LEF)
if {[catch {read_lef -library $lef} message]} {
  puts "FAIL lef: $lef can't be read: $message"
  exit 1
}
set master [[ord::get_db] findMaster ulm]
if {$master eq "NULL"} {
  puts "FAIL lef: $lef has no macro ulm"
  exit 1
}
set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set width [expr {[$master getWidth] / $dbu}]
set height [expr {[$master getHeight] / $dbu}]

# outline against the flow's frozen die
if {![info exists ::env(DIE_AREA)]} {
  puts "FAIL lef: the flow's variables give no DIE_AREA"
  exit 1
}
lassign $::env(DIE_AREA) x0 y0 x1 y1
if {abs($width - ($x1 - $x0)) > 0.0005 || abs($height - ($y1 - $y0)) > 0.0005} {
  lappend failures [format "outline %.3f x %.3f um, the die is %.3f x %.3f um" $width $height [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
}

# ports: every netlist bit a LEF pin of the same direction on an edge, and no other signal pin
set expected [port_bits [netlist_ports $::env(ULM_VIEWS_NETLIST) ulm]]
set ports [dict size $expected]
set missing {}
set extra {}
set turned {}
set inside {}
set supplies {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  if {[$mterm getSigType] in {POWER GROUND}} {
    dict set supplies $name [$mterm getSigType]
    continue
  }
  if {![dict exists $expected $name]} {
    lappend extra $name
    continue
  }
  if {[$mterm getIoType] ne [dict get $expected $name]} {
    lappend turned "$name [$mterm getIoType]"
  }
  dict unset expected $name
  set edge 0
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box xMin] == 0 || [$box yMin] == 0 || [$box xMax] == [$master getWidth] || [$box yMax] == [$master getHeight]} {
        set edge 1
      }
    }
  }
  if {!$edge} {
    lappend inside $name
  }
}
set missing [dict keys $expected]
foreach {list text} [list $missing "netlist ports without a LEF pin" $extra "LEF pins that the netlist lacks" \
    $turned "pins of the wrong direction" $inside "pins off the block's edges"] {
  if {[llength $list]} {
    lappend failures "$text ([llength $list]), such as [join [lrange $list 0 4] {, }]"
  }
}

# supply pins: VDD and VSS, each only on M9
foreach {name type} {VDD POWER VSS GROUND} {
  if {![dict exists $supplies $name] || [dict get $supplies $name] ne $type} {
    lappend failures "no $type pin $name"
    continue
  }
  set layers {}
  set straps 0
  foreach mpin [[$master findMTerm $name] getMPins] {
    foreach box [$mpin getGeometry] {
      dict incr layers [[$box getTechLayer] getName]
      incr straps
    }
  }
  if {[dict keys $layers] ne "M9"} {
    lappend failures "$name has shapes on [lsort [dict keys $layers]], expected M9 only"
  }
  puts "lef: $name on [lsort [dict keys $layers]], $straps shapes"
}

# obstructions by layer
set blocked {}
foreach box [$master getObstructions] {
  dict incr blocked [[$box getTechLayer] getName]
}
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  if {![dict exists $blocked $layer]} {
    lappend failures "no obstruction on $layer"
  }
}
puts "lef: obstructions [join [lmap layer [lsort [dict keys $blocked]] {format "%s %d" $layer [dict get $blocked $layer]}] {, }]"

puts [format "lef: outline %.3f x %.3f um, %d signal pins against %d netlist port bits" $width $height \
  [expr {[llength [$master getMTerms]] - [dict size $supplies]}] $ports]
foreach failure $failures {
  puts "FAIL lef: $failure"
}
if {[llength $failures]} {
  exit 1
}
puts "PASS lef"
