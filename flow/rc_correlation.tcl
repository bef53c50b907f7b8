# Signal wire capacitance: the placement estimate against extraction
#
# Reads a routed database and its extracted SPEF, and writes for a sample of
# signal nets (every 20th net with two or more cell pins and a plain name)
# the wire capacitance that estimate_parasitics -placement gives, the wire
# capacitance of the SPEF, the wire resistance sum of the SPEF and the
# width of the net's pin box. flow/rc_correlation.py sums them by width.
#
#   env ULM_VARS=build/flow/objects/asap7/ulm/base/vars.tcl \
#     ULM_RC_ODB=.../6_final.odb ULM_RC_SPEF=.../SS.spef ULM_RC_OUT=rc.txt \
#     openroad -exit -no_init flow/rc_correlation.tcl
#   python3 flow/rc_correlation.py rc.txt SPEF
#
# The signal wire scale in flow/setup.tcl (ULM_SIGNAL_CAP_SCALE) came from
# this script on the seventh pass's final database and the sign-off run's
# SS parasitics. The estimate here is the platform's own (setRC.tcl), not
# the scaled one.

source $::env(ULM_VARS)
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}
read_db $::env(ULM_RC_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
source [file join [file dirname [info script]] .. constraints ulm_func.sdc]
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set sample {}
set count 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  if {[llength [$net getITerms]] < 2} {
    continue
  }
  # report_net takes a name pattern: names with brackets or escapes are left out
  if {[regexp {[\[\]\\]} [$net getName]]} {
    continue
  }
  incr count
  if {$count % 20 == 0} {
    lappend sample [$net getName]
  }
}
if {[llength $sample] == 0} {
  error "rc_correlation: no net sampled"
}

proc wire_cap {name} {
  sta::redirect_string_begin
  report_net -digits 4 $name
  set text [sta::redirect_string_end]
  # the report gives a min-max pair where the two differ: the max is kept
  if {![regexp {Wire capacitance:\s+(?:[0-9.eE+]+-)?([0-9.eE+]+)} $text -> cap]} {
    error "rc_correlation: no wire capacitance for $name"
  }
  return $cap
}

estimate_parasitics -placement
set estimate [dict create]
foreach name $sample {
  dict set estimate $name [wire_cap $name]
}
read_spef $::env(ULM_RC_SPEF)
set out [open $::env(ULM_RC_OUT) w]
puts $out "# net estimated_fF extracted_fF box_width_nm"
foreach name $sample {
  set width [[[$block findNet $name] getTermBBox] dx]
  puts $out "$name [dict get $estimate $name] [wire_cap $name] $width"
}
close $out
puts "rc_correlation: [llength $sample] nets written to $::env(ULM_RC_OUT)\n"
