# Clock arrival at every flop and bank clock pin, for one mode and corner

source $::env(ULM_VARS)
suppress_message STA 1212
set mode $::env(ULM_CLOCK_MODE)
set corner $::env(ULM_CLOCK_CORNER)
set insertion_limit 350.0
set skew_limit 80.0

define_corners $corner
foreach library $::env([dict get {SS SLOW_LIB_FILES FF FAST_LIB_FILES} $corner]) {
  read_liberty -corner $corner $library
}
read_db $::env(ULM_CLOCK_ODB)
source $::env(ULM_ROOT)/flow/setup.tcl

# Extracted parasitics where the database is routed, read before the SDC as
# at sign-off and in the hold report (scripts/hold_report.tcl): the SDC's
# port budgets count from the register nearest the mean clock arrival,
# measured when the SDC is read.
set spef ""
if {[info exists ::env(ULM_SPEF)]} {
  set spef $::env(ULM_SPEF)
}
if {$spef ne ""} {
  read_spef $spef
}

set ::clock_tree_built 1
source $::env(ULM_CLOCK_SDC)

# In shift, scan_en holds every clock gate's test enable high, and OpenSTA
# then passes no rising edge through the gate. The enable is freed to time
# the tree, which is the same in both modes.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
}
set_propagated_clock [all_clocks]

# placement estimates where the database is not routed; they need the
# clocks of the SDC to tell clock nets apart
if {$spef eq ""} {
  estimate_parasitics -placement
}
sta::worst_slack_cmd max

# sinks: flop clock pins and the banks' rclk and wclk
set block [ord::get_db_block]
set bank_index {}
dict for {index inst} [ulm_banks [file join [file dirname $::env(ULM_CLOCK_ODB)] 1_banks.txt]] {
  dict set bank_index [$inst getName] $index
}
set sinks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    foreach pin {rclk wclk} {
      lappend sinks [list bank "[$inst getName]/$pin"]
    }
  } elseif {[regexp {^(DFF|SDF)} [$master getName]]} {
    lappend sinks [list flop "[$inst getName]/CLK"]
  }
}

set missing {}
set arrivals {flop {} bank {}}
foreach sink $sinks {
  lassign $sink kind name
  set pin [sta::find_pin $name]
  set path NULL
  if {$pin ne "NULL" && $pin ne ""} {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  }
  if {$path eq "NULL"} {
    lappend missing $name
    continue
  }
  dict lappend arrivals $kind [list [expr {[$path arrival] * 1e12}] $name]
}

proc spread {list} {
  set sorted [lsort -real -index 0 $list]
  return [list [lindex $sorted 0] [lindex $sorted end]]
}

proc mean {list} {
  return [expr {[tcl::mathop::+ {*}[lmap item $list {lindex $item 0}]] / [llength $list]}]
}

set flops [llength [dict get $arrivals flop]]
set banks [llength [dict get $arrivals bank]]
set failures {}
if {$flops == 0} {
  lappend failures "no flop clock pin has an arrival"
}
if {$banks != 32} {
  lappend failures "$banks of 32 bank clock pins have an arrival"
}
if {[llength $missing]} {
  lappend failures "[llength $missing] clock pins without an arrival, such as [join [lrange $missing 0 4] {, }]"
}

set lines {}
lappend lines "Late rising clock arrival with the constraints' derates, in ps"
lappend lines ""
lappend lines [format "%-10s %6s %10s %10s %10s %10s" sinks count earliest mean latest spread]
set all {}
foreach kind {flop bank} {
  set list [dict get $arrivals $kind]
  if {![llength $list]} {
    continue
  }
  lappend all {*}$list
  lassign [spread $list] low high
  lappend lines [format "%-10s %6d %10.1f %10.1f %10.1f %10.1f" ${kind}s [llength $list] [lindex $low 0] [mean $list] \
    [lindex $high 0] [expr {[lindex $high 0] - [lindex $low 0]}]]
}

if {[llength $all]} {
  lassign [spread $all] low high
  set insertion [lindex $high 0]
  set skew [expr {[lindex $high 0] - [lindex $low 0]}]
  set average [mean $all]
  lappend lines [format "%-10s %6d %10.1f %10.1f %10.1f %10.1f" all [llength $all] [lindex $low 0] $average $insertion $skew]
  lappend lines ""
  lappend lines "earliest [string map {\\ {}} [lindex $low 1]]"
  lappend lines "latest [string map {\\ {}} [lindex $high 1]]"
  lappend lines [format "insertion %.1f ps (limit %.0f), skew %.1f ps (limit %.0f)" $insertion $insertion_limit $skew $skew_limit]
  if {$insertion > $insertion_limit} {
    lappend failures [format "insertion delay %.1f ps over %.0f" $insertion $insertion_limit]
  }
  if {$skew > $skew_limit} {
    lappend failures [format "skew %.1f ps over %.0f" $skew $skew_limit]
  }

  # bank clock pins against the mean of all sinks
  lappend lines ""
  lappend lines [format "%-4s %-5s %10s %10s   %s" bank pin arrival offset instance]
  set rows {}
  foreach item [dict get $arrivals bank] {
    lassign $item arrival name
    set inst [file dirname $name]
    if {![dict exists $bank_index $inst]} {
      lappend failures "$inst is no bank of the synthesis listing"
      continue
    }
    lappend rows [list [dict get $bank_index $inst] [file tail $name] $arrival $inst]
  }
  foreach row [lsort -integer -index 0 [lsort -index 1 $rows]] {
    lassign $row index pin arrival inst
    lappend lines [format "%-4s %-5s %10.1f %+10.1f   %s" $index $pin $arrival [expr {$arrival - $average}] [string map {\\ {}} $inst]]
  }

  # every sink, latest first
  set every {}
  set file [open $::env(ULM_CLOCK_LIST) w]
  puts $file "# Clock arrival at every sink, generated by scripts/clock_report.tcl from $::env(ULM_DB_LABEL), mode $mode, corner $corner"
  puts $file [format "%-5s %10s %10s   %s" kind arrival offset pin]
  foreach kind {flop bank} {
    foreach item [dict get $arrivals $kind] {
      lappend every [list [lindex $item 0] $kind [lindex $item 1]]
    }
  }
  foreach item [lsort -real -decreasing -index 0 $every] {
    lassign $item arrival kind name
    puts $file [format "%-5s %10.1f %+10.1f   %s" $kind $arrival [expr {$arrival - $average}] [string map {\\ {}} $name]]
  }
  close $file
}

# In shift, how long scan_en's buffer tree takes from the port to the SE
# pins of the flops and clock gates, early and late.
if {$mode eq "shift"} {
  set reach {}
  foreach delay {min max} {
    set delays {}
    foreach end [find_timing_paths -from [get_ports scan_en] -path_delay $delay -group_path_count 100000 -endpoint_path_count 1] {
      if {[string match */SE [sta::get_full_name [$end pin]]]} {
        lappend delays [expr {([$end data_arrival_time] - [[[$end path] start_path] arrival]) * 1e12}]
      }
    }
    dict set reach $delay $delays
  }
  set ends [llength [dict get $reach max]]
  if {$ends == 0} {
    lappend failures "no timed path from scan_en"
  } else {
    lappend lines ""
    lappend lines [format "scan_en reaches %d SE pins %.1f to %.1f ps after the port (early), %.1f to %.1f ps (late)" $ends \
      [tcl::mathfunc::min {*}[dict get $reach min]] [tcl::mathfunc::max {*}[dict get $reach min]] \
      [tcl::mathfunc::min {*}[dict get $reach max]] [tcl::mathfunc::max {*}[dict get $reach max]]]
  }
}

foreach failure $failures {
  lappend lines "FAIL clock $mode $corner: $failure"
}
if {![llength $failures]} {
  lappend lines "PASS clock $mode $corner"
}

set file [open $::env(ULM_CLOCK_SUMMARY) w]
puts $file "# Clock report of ulm, generated by scripts/clock_report.tcl from $::env(ULM_DB_LABEL) and $::env(ULM_SPEF_LABEL), mode $mode, corner $corner"
puts $file ""
puts $file [join $lines \n]
close $file
puts "Clock report, mode $mode, corner $corner"
puts [join $lines \n]
if {[llength $failures]} {
  exit 1
}
