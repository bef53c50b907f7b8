# Clock arrival at every flop and bank clock pin, for one mode and corner

source $::env(ULM_VARS)
set mode $::env(ULM_CLOCK_MODE)
set corner $::env(ULM_CLOCK_CORNER)
set insertion_limit 350.0
set skew_limit 80.0

define_corners $corner
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty -corner $corner $library
}
read_db $::env(ULM_CLOCK_ODB)
source $::env(ULM_ROOT)/flow/setup.tcl

set ::clock_tree_built 1
source $::env(ULM_CLOCK_SDC)

# In shift, scan_en holds every clock gate's test enable high, and OpenSTA
# then passes no rising edge through the gate. The enable is freed to time
# the tree, which is the same in both modes.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
}
set_propagated_clock [all_clocks]

# extracted parasitics where the database is routed, else placement estimates
if {[info exists ::env(ULM_SPEF)] && $::env(ULM_SPEF) ne ""} {
  read_spef $::env(ULM_SPEF)
} else {
  estimate_parasitics -placement
}
sta::worst_slack_cmd max

# sinks: flop clock pins and the banks' rclk and wclk
set block [ord::get_db_block]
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

puts "Clock report, mode $mode, corner $corner, late rising arrival with the constraints' derates"
puts [format "%-10s %6s %10s %10s %10s %10s" sinks count min_ps mean_ps max_ps spread_ps]
set all {}
foreach kind {flop bank} {
  set list [dict get $arrivals $kind]
  if {![llength $list]} {
    continue
  }
  lappend all {*}$list
  lassign [spread $list] low high
  set mean [expr {[tcl::mathop::+ {*}[lmap item $list {lindex $item 0}]] / [llength $list]}]
  puts [format "%-10s %6d %10.1f %10.1f %10.1f %10.1f" $kind [llength $list] [lindex $low 0] $mean [lindex $high 0] \
    [expr {[lindex $high 0] - [lindex $low 0]}]]
}

if {[llength $all]} {
  lassign [spread $all] low high
  set insertion [lindex $high 0]
  set skew [expr {[lindex $high 0] - [lindex $low 0]}]
  puts [format "%-10s %6d %10.1f %10s %10.1f %10.1f" all [llength $all] [lindex $low 0] "" $insertion $skew]
  puts "earliest [lindex $low 1], latest [lindex $high 1]"
  puts [format "insertion %.1f ps (limit %.0f), skew %.1f ps (limit %.0f)" $insertion $insertion_limit $skew $skew_limit]
  if {$insertion > $insertion_limit} {
    lappend failures [format "insertion delay %.1f ps over %.0f" $insertion $insertion_limit]
  }
  if {$skew > $skew_limit} {
    lappend failures [format "skew %.1f ps over %.0f" $skew $skew_limit]
  }
}

foreach failure $failures {
  puts "FAIL clock $mode $corner: $failure"
}
if {[llength $failures]} {
  exit 1
}
puts "PASS clock $mode $corner"
