# Hold after repair for one mode and corner, with the hold buffers' share of the area and their place at the banks

source $::env(ULM_VARS)
suppress_message STA 1212
set mode $::env(ULM_HOLD_MODE)
set corner $::env(ULM_HOLD_CORNER)
set area_limit_pct 10.0

define_corners $corner
foreach library $::env([dict get {SS SLOW_LIB_FILES FF FAST_LIB_FILES} $corner]) {
  read_liberty -corner $corner $library
}
read_db $::env(ULM_HOLD_ODB)
source $::env(ULM_ROOT)/flow/setup.tcl

# Extracted parasitics where the database is routed, read before the SDC as
# at sign-off: the SDC's port budgets count from the register nearest the
# mean clock arrival, measured when the SDC is read. With the SDC read
# first, that arrival came without wires, and hold at SS on an L2 fill
# input read +18.7 ps where sign-off read +24.5 ps (ninth pass).
set spef ""
if {[info exists ::env(ULM_SPEF)]} {
  set spef $::env(ULM_SPEF)
}
if {$spef ne ""} {
  read_spef $spef
}

set ::clock_tree_built 1
source $::env(ULM_HOLD_SDC)

# As in the clock report, scan_en is freed in shift so that OpenSTA times the
# registers behind the clock gates. Hold then also covers the capture paths.
# scan_en stays high throughout shift, so its own paths to the SE pins are
# left out, as sign-off's shift mode leaves them out by case analysis.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  set_false_path -hold -from [get_ports scan_en]
}
set_propagated_clock [all_clocks]

# placement estimates where the database is not routed; they need the
# clocks of the SDC to tell clock nets apart
if {$spef eq ""} {
  estimate_parasitics -placement
}

set worst [lindex [find_timing_paths -path_delay min -group_path_count 1 -sort_by_slack] 0]
if {$worst eq ""} {
  puts "FAIL hold $mode $corner: no hold check is timed"
  exit 1
}
set slack [expr {[$worst slack] * 1e12}]
set worst_end [string map {\\ {}} [sta::get_full_name [$worst pin]]]
report_checks -path_delay min -format end -group_path_count 5

# hold buffers, as named by repair_timing
set block [ord::get_db_block]
set cell_area 0.0
set hold_area 0.0
set hold_count 0
set units [expr {double([$block getDbUnitsPerMicron])}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / $units / $units}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match hold* [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
  }
}
if {$cell_area == 0.0} {
  puts "FAIL hold $mode $corner: no standard cell area found"
  exit 1
}
set share [expr {100.0 * $hold_area / $cell_area}]

proc first_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc driver {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return NULL
  }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      return $other
    }
  }
  return NULL
}

# earliest arrival at a pin in ps, over both edges
proc earliest {iterm} {
  set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  set time ""
  foreach edge {rise fall} {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] $edge min]
    if {$path ne "NULL"} {
      set arrival [expr {[$path arrival] * 1e12}]
      set time [expr {$time eq "" ? $arrival : min($time, $arrival)}]
    }
  }
  return $time
}

# the least of a list to one decimal, or "-" for an empty list
proc least {values} {
  if {![llength $values]} {
    return -
  }
  return [format %.1f [tcl::mathfunc::min {*}$values]]
}

proc hold_slack {iterm} {
  set slack [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slack_min]
  return [expr {$slack eq "INF" ? "" : $slack}]
}

set groups {raddr_in {read address} waddr_in {write address} wdata_in {write data} wmask_in mask ren_in enables wen_in enables}
set banks [ulm_banks [file join [file dirname $::env(ULM_HOLD_ODB)] 1_banks.txt]]

# Bank inputs: the chain of hold buffers in front of each pin and the delay
# from the chain's input to the pin. One chain can feed several pins (the
# two mask bits of a half feed 32 pins), so buffers are counted once a group.
set pin_rows {}
set input_rows {}
foreach index [lsort -integer [dict keys $banks]] {
  set bank [dict get $banks $index]
  set stats {}
  foreach iterm [$bank getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    regsub {\[\d+\]$} $pin {} bus
    if {![dict exists $groups $bus]} {
      continue
    }
    set group [dict get $groups $bus]
    set chain {}
    set start $iterm
    set source [driver $iterm]
    while {$source ne "NULL" && [string match hold* [[$source getInst] getName]]} {
      lappend chain [[$source getInst] getName]
      set start [first_input [$source getInst]]
      set source [driver $start]
    }
    set added 0.0
    if {[llength $chain]} {
      set added [expr {[earliest $iterm] - [earliest $start]}]
    }
    set pin_slack [hold_slack $iterm]
    dict lappend stats $group [list [llength $chain] $added $pin_slack $chain]
    lappend pin_rows [format "%-4d %-14s %-16s %7d %9.1f %9s" $index $group $pin [llength $chain] $added \
      [least $pin_slack]]
  }
  foreach group {{read address} {write address} {write data} mask enables} {
    if {![dict exists $stats $group]} {
      lappend input_rows [format "%-4d %-14s %5s" $index $group none]
      continue
    }
    set items [dict get $stats $group]
    set buffers [llength [lsort -unique [concat {*}[lmap item $items {lindex $item 3}]]]]
    set added [lmap item $items {lindex $item 1}]
    set slacks {}
    foreach item $items {
      if {[lindex $item 2] ne ""} {
        lappend slacks [lindex $item 2]
      }
    }
    lappend input_rows [format "%-4d %-14s %5d %8d %9.1f %9.1f %9s" $index $group [llength $items] $buffers \
      [tcl::mathfunc::min {*}$added] [tcl::mathfunc::max {*}$added] [least $slacks]]
  }
}

# Bank read data: the cone from rdata_out through the return crossbar to the
# registers and bank inputs that capture it.
proc capturing {master} {
  return [expr {[$master isBlock] || [regexp {^(DFF|SDF|ICG)} [$master getName]]}]
}
set read_rows {}
foreach index [lsort -integer [dict keys $banks]] {
  set bank [dict get $banks $index]
  set visited {}
  set ends 0
  set cells 0
  set holds 0
  set hold_slacks {}
  set setup_slacks {}
  set queue {}
  foreach iterm [$bank getITerms] {
    if {[$iterm isOutputSignal] && [string match rdata_out* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend queue [$iterm getNet]
      set pin [get_pins [$bank getName]/[[$iterm getMTerm] getName]]
      foreach {list property} {hold_slacks slack_min setup_slacks slack_max} {
        set value [get_property $pin $property]
        if {$value ne "INF"} {
          lappend $list $value
        }
      }
    }
  }
  set pins [llength $queue]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set inst [$load getInst]
      set name [$inst getName]
      if {[dict exists $visited $name]} {
        continue
      }
      dict set visited $name 1
      if {[capturing [$inst getMaster]]} {
        incr ends
        continue
      }
      incr cells
      if {[string match hold* $name]} {
        incr holds
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  lappend read_rows [format "%-4d %5d %9d %7d %8d %9s %9s" $index $pins $ends $cells $holds \
    [least $hold_slacks] [least $setup_slacks]]
}

set lines {}
lappend lines [format "worst hold slack %.1f ps, at %s" $slack $worst_end]
lappend lines [format "hold buffers %d, %.1f um2, %.2f%% of %.1f um2 of cells (limit %.0f%%)" \
  $hold_count $hold_area $share $cell_area $area_limit_pct]
lappend lines ""
lappend lines "Bank inputs: hold buffers in front of each pin group (counted once where pins share them),"
lappend lines "the delay they add from the chain's input to the pin, and the pins' worst hold slack, in ps"
lappend lines ""
lappend lines [format "%-4s %-14s %5s %8s %9s %9s %9s" bank group pins buffers added_min added_max slack]
lappend lines {*}$input_rows
lappend lines ""
lappend lines "Bank read data: the cells from rdata_out through the return crossbar, the registers and bank"
lappend lines "inputs that capture it, the hold buffers among the cells, and the worst slack through the pins"
lappend lines ""
lappend lines [format "%-4s %5s %9s %7s %8s %9s %9s" bank pins endpoints cells buffers hold setup]
lappend lines {*}$read_rows

set failures {}
if {[dict size $banks] != 16} {
  lappend failures "[dict size $banks] of 16 banks found"
}
if {$slack < 0} {
  lappend failures [format "hold slack %.1f ps" $slack]
}
if {$share > $area_limit_pct} {
  lappend failures [format "hold buffers %.2f%% of cell area" $share]
}
lappend lines ""
foreach failure $failures {
  lappend lines "FAIL hold $mode $corner: $failure"
}
if {![llength $failures]} {
  lappend lines "PASS hold $mode $corner"
}

set file [open $::env(ULM_HOLD_LIST) w]
puts $file "# Hold buffers in front of every bank input pin, generated by scripts/hold_report.tcl from $::env(ULM_DB_LABEL), mode $mode, corner $corner"
puts $file [format "%-4s %-14s %-16s %7s %9s %9s" bank group pin buffers added slack]
puts $file [join $pin_rows \n]
close $file

set file [open $::env(ULM_HOLD_SUMMARY) w]
puts $file "# Hold report of ulm, generated by scripts/hold_report.tcl from $::env(ULM_DB_LABEL) and $::env(ULM_SPEF_LABEL), mode $mode, corner $corner"
puts $file ""
puts $file [join $lines \n]
close $file
puts "Hold report, mode $mode, corner $corner"
puts [join $lines \n]
if {[llength $failures]} {
  exit 1
}
