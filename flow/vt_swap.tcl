# Threshold-voltage ECO on the routed database (flow/flow.mk, stage vt)
#
# The kit's three flavors of a cell (_L, _R and _SL) have the same outline,
# pins and obstructions; their LEF views differ only in the threshold
# implant layer. A cell on a setup path that misses the margin is given its
# SLVT flavor with replace_cell, so that no cell moves and no wire is drawn
# again: the route and its parasitics stay as they are. Every ECO round
# that routes again moved the line pick by tens of picoseconds
# (runs/ninth_pass.rst), which this stage avoids.
#
# Each session loads one corner (ULM_VT_CORNER), as sign-off times one
# corner at a time, and reads the parasitics before the SDC, as sign-off
# does: the SDC's port budgets count from the register nearest the mean
# clock arrival, measured when the SDC is read. With the SDC read first,
# that arrival came without wires, and lsu_req_valid to a clock gate's
# enable read 10.7 ps better than at sign-off.
# The swap session times the slow corner. A cell is swapped only where its
# pins keep at least the hold guard of hold slack at that corner, since the
# faster flavor shortens the early paths through it too. Registers are swapped only once no combinational candidate is left
# (the second tier): a faster clock-to-output shortens every early path
# from the register, scan paths included, and the guard then looks at its
# data input and its outputs. Clock network cells, macros, fill, tap and
# tie cells are never swapped.
#
# The swap session fails when setup is still below zero after the last
# round, or when hold is below both the hold guard and its own value before
# the session. With ULM_VT_ROUNDS at 0 the script swaps nothing and writes
# nothing: it times the database at its corner and fails if setup or hold
# is below zero there, which the stage uses to check its result at the slow
# and at the fast corner, each in a session of its own.

source $::env(ULM_VARS)
set results $::env(RESULTS_DIR)
set reports $::env(ULM_VT_REPORTS)
file mkdir $reports
set input $::env(ULM_VT_INPUT)
foreach name {ULM_VT_SETUP_MARGIN ULM_VT_HOLD_GUARD ULM_VT_ROUNDS ULM_VT_PATHS ULM_VT_SPEF ULM_VT_CORNER} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "vt: $name is not set"
  }
}
set setup_margin $::env(ULM_VT_SETUP_MARGIN)
set hold_guard $::env(ULM_VT_HOLD_GUARD)
set rounds $::env(ULM_VT_ROUNDS)
set path_count $::env(ULM_VT_PATHS)
set corner $::env(ULM_VT_CORNER)
if {$corner ni {slow fast}} {
  error "vt: no corner $corner"
}
if {$rounds > 0 && $corner ne "slow"} {
  error "vt: swaps are chosen at the slow corner, not at $corner"
}
puts "vt: [file tail $input] at the $corner corner, setup margin $setup_margin ps, hold guard $hold_guard ps, at most $rounds rounds of $path_count paths"

foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $library
}
read_db $input

# each routed net's wire as it was read: its number of entries and its length
proc wire_signatures {} {
  set signatures [dict create]
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      dict set signatures [$net getName] [list [$wire count] [$wire length]]
    }
  }
  return $signatures
}
set wires_before [wire_signatures]

source $::env(ULM_ROOT)/flow/setup.tcl

# Parasitics extracted from the route (flow/vt_extract.tcl, in a session
# that writes no database); the kit has one set of extraction rules for
# both corners. No wire changes in the swap session, so they hold for its
# result too. They are read before the SDC (see above).
read_spef $::env(ULM_VT_SPEF)

set ::clock_tree_built 1
source $::env(ULM_FLOW_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

# the SLVT flavor of a master, or "" where there is none to take
proc slvt_twin {master_name} {
  if {![regexp {^(.*)_ASAP7_75t_(L|R)$} $master_name -> base]} {
    return ""
  }
  set twin ${base}_ASAP7_75t_SL
  if {[[ord::get_db] findMaster $twin] eq "NULL"} {
    return ""
  }
  if {[llength [get_lib_cells -quiet */$twin]] == 0} {
    return ""
  }
  return $twin
}

proc ps {seconds} {
  return [format %.1f [expr {$seconds * 1e12}]]
}

# Setup figures from the path ends themselves: worst
# slack, endpoints below zero and their sum. worst_slack_cmd read -360.9 ps
# after a round of swaps while the path ends gave -3.1 ps on one endpoint,
# so it is not used once cells change.
proc setup_figures {} {
  set worst [lindex [find_timing_paths -path_delay max -group_path_count 1] 0]
  set wns [$worst slack]
  set count 0
  set tns 0.0
  foreach pe [find_timing_paths -path_delay max -group_path_count 100000 \
                -endpoint_path_count 1 -slack_max 0] {
    incr count
    set tns [expr {$tns + [$pe slack]}]
  }
  return [list $wns $count $tns]
}

# worst hold slack
proc hold_figure {} {
  set worst [lindex [find_timing_paths -path_delay min -group_path_count 1] 0]
  return [$worst slack]
}

proc slvt_share {} {
  set all 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    incr all
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  return [list $slvt $all]
}

# The least hold slack on any pin of an instance, in ps (the property is
# in the libraries' time unit)
proc least_hold {inst_name} {
  set least 1e6
  foreach pin [get_pins -quiet -of_objects [get_cells $inst_name]] {
    set slack [get_property $pin slack_min]
    if {$slack ne "" && $slack ne "INF" && $slack < $least} {
      set least $slack
    }
  }
  return $least
}

# a cell of the clock network: a clock gate, or a cell that drives a clock net
proc is_clock_cell {inst} {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    return 1
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

# One view for setup and hold: scan_en's own paths are left out, since both
# sign-off modes hold it constant; its effect through the scan muxes stays,
# so hold is also seen on the scan paths.
set_false_path -from [get_ports scan_en]

# Prints the figures with a label and a note, writes the worst setup and
# hold paths to the reports folder, and returns setup (worst, endpoints
# below zero, their sum) and hold.
proc state {label note} {
  set hold [hold_figure]
  lassign [setup_figures] wns count tns
  lassign [slvt_share] slvt cells
  puts "vt $label: setup [ps $wns] ps at $count endpoints, [ps $tns] ps in all; hold [ps $hold] ps;$note SLVT $slvt of $cells cells"
  set reports $::reports
  report_checks -path_delay max -group_path_count 20 -format end > $reports/vt_setup_$label.rpt
  report_checks -path_delay max -fields {slew cap fanout} > $reports/vt_worst_$label.rpt
  report_checks -path_delay min -group_path_count 20 -format end > $reports/vt_hold_$label.rpt
  return [list $wns $count $tns $hold]
}
lassign [state before ""] wns_before count_before tns_before hold_before

set guard [expr {$hold_guard * 1e-12}]
set swapped {}
set tried [dict create]
set log [open $reports/vt_swaps.txt w]
puts $log "# Vt swaps of the stage, written by flow/vt_swap.tcl: round, tier, instance, old master, new master, hold slack before (ps)"

for {set round 1} {$round <= $rounds} {incr round} {
  set ends [find_timing_paths -path_delay max -group_path_count $path_count \
              -endpoint_path_count 1 -slack_max $setup_margin]
  if {[llength $ends] == 0} {
    puts "vt round $round: no path below the margin"
    break
  }
  # candidates on the paths, combinational first
  set logic {}
  set registers {}
  foreach pe $ends {
    foreach pin [[$pe path] pins] {
      # a port has no instance
      set cell [get_cells -quiet -of_objects $pin]
      if {[llength $cell] != 1} {
        continue
      }
      set inst_name [get_full_name $cell]
      if { [dict exists $tried $inst_name]} {
        continue
      }
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} {
        continue
      }
      set master [$inst getMaster]
      if {[$master isBlock]} {
        continue
      }
      if {[is_clock_cell $inst]} {
        continue
      }
      set twin [slvt_twin [$master getName]]
      if {$twin eq ""} {
        continue
      }
      dict set tried $inst_name 1
      if {[$master isSequential]} {
        lappend registers [list $inst_name [$master getName] $twin]
      } else {
        lappend logic [list $inst_name [$master getName] $twin]
      }
    }
  }
  set tier 1
  set candidates $logic
  if {[llength $candidates] == 0} {
    set tier 2
    set candidates $registers
  } else {
    # registers wait for a later round
    foreach entry $registers {
      dict unset tried [lindex $entry 0]
    }
  }
  if {[llength $candidates] == 0} {
    puts "vt round $round: [llength $ends] paths below the margin, no cell left to swap"
    break
  }
  set done 0
  set held 0
  foreach entry $candidates {
    lassign $entry inst_name old twin
    set least [least_hold $inst_name]
    if {$least < $hold_guard} {
      incr held
      continue
    }
    replace_cell [get_cells $inst_name] [lindex [get_lib_cells */$twin] 0]
    lappend swapped [list $inst_name $old]
    puts $log "$round\t$tier\t$inst_name\t$old\t$twin\t[format %.1f $least]"
    incr done
  }
  lassign [setup_figures] wns count tns
  puts "vt round $round: [llength $ends] paths below the margin, tier $tier, $done cells swapped, $held kept for hold; setup [ps $wns] ps at $count endpoints, [ps $tns] ps in all"
}
close $log

# Hold after the swaps: a swapped cell on a path that now misses hold goes
# back to its old flavor.
set hold_after [hold_figure]
set floor [expr {min($hold_before, $guard)}]
set reverted 0
while {$hold_after < $floor} {
  set pe [lindex [find_timing_paths -path_delay min -group_path_count 1] 0]
  set back 0
  foreach pin [[$pe path] pins] {
    set cell [get_cells -quiet -of_objects $pin]
    if {[llength $cell] != 1} {
      continue
    }
    set inst_name [get_full_name $cell]
    set index [lsearch -index 0 $swapped $inst_name]
    if {$index >= 0} {
      set old [lindex $swapped $index 1]
      replace_cell [get_cells $inst_name] [lindex [get_lib_cells */$old] 0]
      set swapped [lreplace $swapped $index $index]
      incr back
    }
  }
  if {$back == 0} {
    break
  }
  incr reverted $back
  set hold_after [hold_figure]
}
lassign [state after " [llength $swapped] cells swapped, $reverted put back for hold;"] \
  wns_after count_after tns_after hold_after

if {$rounds == 0} {
  # the check of a result at this corner
  if {$wns_after < 0 || $hold_after < 0} {
    error "vt: at the $corner corner setup [ps $wns_after] ps at $count_after endpoints, hold [ps $hold_after] ps"
  }
  exit 0
}
if {$hold_after < $floor} {
  error "vt: hold [ps $hold_after] ps is below the guard and below its value before the session"
}
if {$wns_after < 0} {
  error "vt: setup [ps $wns_after] ps at $count_after endpoints after the last round"
}

# Only masters changed: the route, fill and supply connections are the
# ECO rounds'. The checks below fail if a swap changed a cell's outline, or
# if any net's wire differs from the one read.
check_placement
set wires_after [wire_signatures]
set changed_wires 0
dict for {name signature} $wires_before {
  if {![dict exists $wires_after $name] || [dict get $wires_after $name] ne $signature} {
    incr changed_wires
  }
}
if {$changed_wires > 0 || [dict size $wires_after] != [dict size $wires_before]} {
  error "vt: the wires of $changed_wires nets changed ([dict size $wires_before] routed nets read, [dict size $wires_after] now)"
}
puts "vt: the wires of all [dict size $wires_before] routed nets are as read"
write_db $results/5_route.odb
write_sdc -no_timestamp $results/5_route.sdc
