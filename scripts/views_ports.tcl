# Netlist ports and port timing by interface, shared by the view checks

# interface groups: name, port direction, port pattern
set port_groups {
  {oc in oc_*} {lsu in lsu_*} {disp in disp_*} {l2 in l2_*} {reset in rst_n} {scan in scan_in*}
  {oc out oc_*} {lsu out lsu_*} {disp out disp_*} {l2 out l2_*} {scan out scan_out*}
}

# Worst setup (max) and hold (min) path from a group's inputs or into its
# outputs: slack, the data path's delay from the port or the launching clock
# pin, the capture clock's latency and the data arrival, in ps, and the
# endpoint. "none" where nothing is timed.
proc port_slacks {} {
  set slacks {}
  foreach group $::port_groups {
    lassign $group name direction pattern
    set ports [get_ports -quiet -filter "direction == ${direction}put" $pattern]
    if {![llength $ports]} {
      error "no ${direction}put port matches $pattern"
    }
    set side [expr {$direction eq "in" ? "-from" : "-to"}]
    foreach delay {max min} {
      set worst none
      foreach end [find_timing_paths $side $ports -path_delay $delay -group_path_count 1 -sort_by_slack] {
        set slack [expr {[$end slack] * 1e12}]
        if {$worst eq "none" || $slack < [lindex $worst 0]} {
          set start [[$end path] start_path]
          set data [expr {([$end data_arrival_time] - [$start arrival]) * 1e12}]
          set worst [list $slack $data [expr {[$end target_clk_delay] * 1e12}] \
            [expr {[$end data_arrival_time] * 1e12}] [sta::get_full_name [$end pin]]]
        }
      }
      dict set slacks "$name $direction $delay" $worst
    }
  }
  return $slacks
}

# Ports of a module in a Verilog netlist: name, direction and the bus range
# if it has one.
proc netlist_ports {netlist module} {
  set file [open $netlist]
  set ports {}
  set inside 0
  while {[gets $file line] >= 0} {
    if {[regexp "^module $module\\M" $line]} {
      set inside 1
    } elseif {$inside && [regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\S+);} $line -> direction msb lsb name]} {
      lappend ports [list $name $direction $msb $lsb]
    } elseif {$inside && [regexp {^\s*(wire|[A-Za-z]\w*\s+\S+\s*\()} $line]} {
      break
    }
  }
  close $file
  if {![llength $ports]} {
    error "no ports of module $module in $netlist"
  }
  return $ports
}

# Every bit of those ports, by name, with its direction in capitals.
proc port_bits {ports} {
  set bits {}
  foreach port $ports {
    lassign $port name direction msb lsb
    set direction [string toupper $direction]
    if {$msb eq ""} {
      dict set bits $name $direction
    } else {
      for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
        dict set bits "$name\[$bit\]" $direction
      }
    }
  }
  return $bits
}
