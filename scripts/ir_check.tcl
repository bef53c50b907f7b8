# Static IR drop on VDD and VSS, each fed at its M9 pins

source $::env(ULM_VARS)
set step $::env(ULM_IR_STEP)
set out $::env(ULM_IR_OUT)
set layers_file $out/layers.tsv
set power_file $out/cell_power.tsv

proc fail {message} {
  puts "FAIL ir: $message"
  exit 1
}

proc read_table {path} {
  if {![file exists $path]} {
    fail "no $path, run the load step first"
  }
  set file [open $path]
  set rows {}
  while {[gets $file line] >= 0} {
    if {[string match #* $line]} {
      continue
    }
    set fields [split $line \t]
    if {[llength $fields] != 2 || ![string is double -strict [lindex $fields 1]]} {
      close $file
      fail "unread line in $path: $line"
    }
    lappend rows {*}$fields
  }
  close $file
  if {[llength $rows] == 0} {
    fail "$path is empty"
  }
  return $rows
}

# The solver adds STA's own power to the power given to an instance that has
# a Liberty cell, so a session with Liberty cannot set the banks' and cells'
# power. The check runs in two sessions. The load step reads Liberty and
# writes the layers' resistance and the cells' power, and the solve step
# reads the database alone.
if {$step ni {load solve}} {
  fail "unknown step $step"
}

if {$step eq "load"} {
  file mkdir $out
  file delete $layers_file $power_file

  foreach library [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
    read_liberty $library
  }
  read_db $::env(ULM_IR_ODB)
  read_sdc $::env(ULM_IR_SDC)
  if {$::env(ULM_IR_SPEF) ne ""} {
    read_spef $::env(ULM_IR_SPEF)
    puts "ir: parasitics from $::env(ULM_IR_SPEF)"
  } else {
    puts "ir: no parasitics, the cells' switching power counts pin loads only"
  }
  set block [ord::get_db_block]

  # The platform gives M8 and M9 no resistance, and the solver stops on that
  # (PSM-0021). They get the extraction rules' values, which the sign-off
  # guide's closing notes for asap7 give.
  source $::env(SET_RC_TCL)
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3

  set file [open $layers_file w]
  puts $file "# ohms a square or a cut, written by scripts/ir_check.tcl"
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] in {ROUTING CUT}} {
      puts $file "[$layer getName]\t[$layer getResistance]"
    }
  }
  close $file

  # The cells keep the shares that STA's default activity gives them, scaled
  # to the given total, because that activity puts them at up to twice the
  # workload's power.
  set scene [sta::cmd_scene]
  set cells {}
  set sta_w 0.0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set watts [lindex [sta::instance_power [sta::find_instance [$inst getName]] $scene] 3]
    if {$watts > 0} {
      lappend cells [$inst getName] $watts
      set sta_w [expr {$sta_w + $watts}]
    }
  }
  if {$sta_w <= 0} {
    fail "STA gives the cells no power"
  }
  set scale [expr {$::env(ULM_IR_CELL_MW) * 1e-3 / $sta_w}]
  set file [open $power_file w]
  puts $file "# watts, written by scripts/ir_check.tcl"
  foreach {name watts} $cells {
    puts $file "$name\t[expr {$watts * $scale}]"
  }
  close $file
  puts [format "ir: %d cells at %.1f mW in all, STA's default activity gave %.1f mW" \
    [expr {[llength $cells] / 2}] $::env(ULM_IR_CELL_MW) [expr {$sta_w * 1e3}]]
  exit 0
}

# solve step
set bank_mw $::env(ULM_IR_BANK_MW)
set supply $::env(TC_VOLTAGE)

# limit
set file [open $::env(ULM_ROOT)/signoff/ulm.limits.toml]
set text [read $file]
close $file
if {![regexp -line {^\s*ir_drop_pct\s*=\s*([0-9.]+)\s*$} $text -> limit_pct]} {
  fail "no ir_drop_pct in the limits file"
}

read_db $::env(ULM_IR_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set scene [sta::cmd_scene]

foreach {name ohms} [read_table $layers_file] {
  set layer [$tech findLayer $name]
  if {$layer eq "NULL"} {
    fail "no layer $name in the database"
  }
  $layer setResistance $ohms
}

# feed points
# The solver feeds a net at all of its block pins. Pins below the highest
# layer are dropped from this session's copy, so only the top pins feed, as
# at sign-off.
foreach name {VDD VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    fail "no net $name"
  }
  set top 0
  foreach term [$net getBTerms] {
    foreach pin [$term getBPins] {
      foreach box [$pin getBoxes] {
        set top [expr {max($top, [[$box getTechLayer] getRoutingLevel])}]
      }
    }
  }
  set feeds 0
  foreach term [$net getBTerms] {
    foreach pin [$term getBPins] {
      set level 0
      foreach box [$pin getBoxes] {
        set level [expr {max($level, [[$box getTechLayer] getRoutingLevel])}]
      }
      if {$level < $top} {
        odb::dbBPin_destroy $pin
      } else {
        incr feeds [llength [$pin getBoxes]]
      }
    }
  }
  if {$feeds == 0} {
    fail "$name has no block pin"
  }
  puts "ir: $name fed at $feeds pin shapes on [[$tech findRoutingLayer $top] getName]"
}

# power of every instance
set cell_w 0.0
set cells 0
foreach {name watts} [read_table $power_file] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    fail "cell $name of the power table is not in the database"
  }
  psm::set_inst_power $inst $scene $watts
  set cell_w [expr {$cell_w + $watts}]
  incr cells
}
set banks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "fakeregfile_128x64"} {
    lappend banks $inst
    psm::set_inst_power $inst $scene [expr {$bank_mw * 1e-3}]
  } elseif {[$master isBlock]} {
    fail "macro [$inst getName] ([$master getName]) has no power given"
  }
}
if {[llength $banks] != 16} {
  fail "found [llength $banks] banks, expected 16"
}
puts [format "ir: 16 banks at %.2f mW, %d cells at %.1f mW" $bank_mw $cells [expr {$cell_w * 1e3}]]

# tracks over the banks
# A track is taken where a supply wire over a bank lies closer to it than
# the layer's spacing plus half a minimum wire.
foreach name {M5 M6 M7} {
  set layer [$tech findLayer $name]
  set grid [$block findTrackGrid $layer]
  if {$grid eq "NULL"} {
    fail "no $name tracks in the database"
  }
  # sides of a box across and along the tracks
  if {[$layer getDirection] eq "VERTICAL"} {
    set tracks [$grid getGridX]
    set sides {0 2 1 3}
  } else {
    set tracks [$grid getGridY]
    set sides {1 3 0 2}
  }
  set reach [expr {[$layer getSpacing] + [$layer getWidth] / 2}]
  set wires {}
  foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [$box getTechLayer] eq $layer} {
          set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          lappend wires [lmap side $sides {lindex $corners $side}]
        }
      }
    }
  }
  set total 0
  set taken 0
  foreach inst $banks {
    set bank [$inst getBBox]
    set corners [list [$bank xMin] [$bank yMin] [$bank xMax] [$bank yMax]]
    lassign [lmap side $sides {lindex $corners $side}] low high start end
    set over {}
    foreach wire $wires {
      lassign $wire wire_low wire_high wire_start wire_end
      if {$wire_end > $start && $wire_start < $end} {
        lappend over [list [expr {$wire_low - $reach}] [expr {$wire_high + $reach}]]
      }
    }
    foreach track $tracks {
      if {$track < $low || $track > $high} {
        continue
      }
      incr total
      foreach span $over {
        if {$track > [lindex $span 0] && $track < [lindex $span 1]} {
          incr taken
          break
        }
      }
    }
  }
  if {$total == 0} {
    fail "no $name track over the banks"
  }
  puts [format "ir: supply wires take %d of %d %s tracks over the banks (%.1f%%)" \
    $taken $total $name [expr {100.0 * $taken / $total}]]
}

set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0

# solve and read back
set failed 0
foreach name {VDD VSS} {
  set voltages $out/$name.voltage.csv
  file delete $voltages
  analyze_power_grid -net $name -voltage_file $voltages
  if {![file exists $voltages]} {
    fail "the solver wrote no voltages for $name"
  }

  set file [open $voltages]
  gets $file header
  if {$header ne "Instance,Terminal,Layer,X location,Y location,Voltage"} {
    fail "$voltages starts with an unknown header"
  }
  set rows 0
  set worst -1.0
  set bank_drops {}
  while {[gets $file line] >= 0} {
    set fields [split $line ,]
    set voltage [lindex $fields end]
    if {[llength $fields] < 6 || ![string is double -strict $voltage]} {
      fail "unread line in $voltages: $line"
    }
    incr rows
    set drop [expr {$name eq "VDD" ? $supply - $voltage : $voltage}]
    set inst [join [lrange $fields 0 end-5] ,]
    if {$drop > $worst} {
      set worst $drop
      set where [list $inst {*}[lrange $fields end-2 end-1]]
    }
    if {[string match *u_macro $inst]} {
      dict set bank_drops $inst $drop
    }
  }
  close $file
  if {[dict size $bank_drops] != 16} {
    fail "$voltages holds [dict size $bank_drops] banks, expected 16"
  }

  set pct [expr {100.0 * $worst / $supply}]
  set bank_worst [tcl::mathfunc::max {*}[dict values $bank_drops]]
  set bank_best [tcl::mathfunc::min {*}[dict values $bank_drops]]
  puts [format "ir: %s worst %.1f mV (%.2f%%) at %s (%s, %s), banks %.1f to %.1f mV, %d nodes" \
    $name [expr {$worst * 1e3}] $pct {*}$where [expr {$bank_best * 1e3}] [expr {$bank_worst * 1e3}] $rows]
  if {$pct > $limit_pct} {
    puts [format "FAIL ir %s: %.2f%% (at most %s%%)" $name $pct $limit_pct]
    set failed 1
  } else {
    puts [format "PASS ir %s: %.2f%% (at most %s%%)" $name $pct $limit_pct]
  }
}
exit $failed
