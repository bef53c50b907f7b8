# CI checks on the first global placement: one mode's constraints, and in func the macros and supplies

# The flow's variables name its scripts relative to its own folder.
source $::env(ULM_VARS)
set ::env(SCRIPTS_DIR) $::env(FLOW_HOME)/scripts
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ULM_CI_ODB)
source $::env(LAYER_PARASITICS_FILE)

set failures {}
set mode $::env(ULM_CI_MODE)
set sdc $::env(ULM_CI_SDC)

# Any warning while the constraints are read fails, such as a pattern that
# matches no port, pin or cell.
tee -variable sdc_log [list read_sdc $sdc]
foreach line [split $sdc_log \n] {
  if {[regexp {WARNING|ERROR|Error|Warning} $line]} {
    lappend failures "constraints: $line"
  }
}

# The rest is judged in func only. In shift, scan_en holds the clock gates'
# test enables high, and OpenSTA passes no clock edge through such a gate, so
# every register behind one would read as unclocked. Sign-off times them.
if {$mode eq "func"} {
  # unconstrained endpoints, unclocked registers, loops
  tee -variable setup_log {check_setup -verbose}
  foreach line [split $setup_log \n] {
    if {[string match Warning* $line]} {
      lappend failures "check_setup: $line"
    }
  }
  if {[string trim $setup_log] ne "" && ![string match *check_setup* $failures]} {
    lappend failures "check_setup is not clean"
  }

  # every supply pin on a supply net
  # Global placement adds port and repair buffers, which the flow joins to
  # the supplies only at its next step, so the design's own rules are applied
  # here first.
  global_connect
  set floating 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr floating
      }
    }
  }
  if {$floating} {
    lappend failures "$floating supply pins are on no net"
  }

  # macros fixed inside the core, on the site and row grid, and clear of each
  # other, which the placement check below does not compare
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set site [[lindex [$block getRows] 0] getSite]
  set macros [lmap inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set inst
  }]
  foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {![$inst isFixed]} {
      lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend failures "macro $name reaches outside the core"
    }
    if {([$box xMin] - [$core xMin]) % [$site getWidth] || ([$box yMin] - [$core yMin]) % [$site getHeight]} {
      lappend failures "macro $name is off the site grid"
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
          && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend failures "macro $name overlaps [$other getName]"
      }
    }
  }

  # Cells are not placed yet at this stage, so the placement check sees the
  # fixed instances only: macros, taps and end caps.
  foreach inst [$block getInsts] {
    if {![$inst isFixed]} {
      odb::dbInst_destroy $inst
    }
  }
  if {[catch {check_placement -verbose} message]} {
    lappend failures "check_placement: $message"
  }

  # every supply net joined up, macros and taps included
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
      lappend failures "check_power_grid $net: $message"
    }
  }
}

if {[llength $failures]} {
  puts "CI checks failed on [file tail $::env(ULM_CI_ODB)] with [file tail $sdc] in $mode:"
  foreach failure $failures {
    puts "  $failure"
  }
  exit 1
}
puts "CI checks passed on [file tail $::env(ULM_CI_ODB)] with [file tail $sdc] in $mode."
