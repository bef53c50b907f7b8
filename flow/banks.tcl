# Bank lookups shared by the floorplan scripts and the checks

# Bank index to macro instance. Synthesis lists every ulm_bank instance before
# flattening; the index is the last one in that instance's hierarchy name.
proc ulm_banks {{listing ""}} {
  if {$listing eq ""} {
    set listing $::env(RESULTS_DIR)/1_banks.txt
  }
  set file [open $listing]
  set paths [split [string trim [read $file]] \n]
  close $file

  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      dict set macros [string map {\\ {}} [$inst getName]] $inst
    }
  }

  set banks {}
  foreach path $paths {
    if {![regexp {\[(\d+)\][^\[]*$} $path -> index]} {
      utl::error FLW 901 "Bank instance $path has no index in its name."
    }
    set found {}
    dict for {name inst} $macros {
      if {[string first "$path." $name] == 0} {
        lappend found $inst
      }
    }
    if {[llength $found] != 1} {
      utl::error FLW 902 "Bank instance $path holds [llength $found] macros, expected one."
    }
    if {[dict exists $banks $index]} {
      utl::error FLW 903 "Two bank instances carry index $index."
    }
    dict set banks $index [lindex $found 0]
  }
  return $banks
}

# Bank row geometry in microns, from the core and the layout settings. Pair k
# holds bank k on its west side and bank k+8 on its east side.
proc ulm_bank_row {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_lx [expr {[$core xMin] / double($dbu)}]
  set core_ly [expr {[$core yMin] / double($dbu)}]
  set core_w [expr {[$core dx] / double($dbu)}]
  set core_h [expr {[$core dy] / double($dbu)}]
  set site [[lindex [$block getRows] 0] getSite]
  set site_w [expr {[$site getWidth] / double($dbu)}]

  set master [[ord::get_db] findMaster fakeregfile_128x64]
  set macro_w [expr {[$master getWidth] / double($dbu)}]
  set macro_h [expr {[$master getHeight] / double($dbu)}]

  # Offsets are rounded up to whole sites, so channels and gaps never shrink.
  set east_offset [expr {ceil(($macro_w + $::env(ULM_CHANNEL)) / $site_w) * $site_w}]
  set pair_pitch [expr {ceil(($east_offset + $macro_w + $::env(ULM_PAIR_GAP)) / $site_w) * $site_w}]
  set row_w [expr {7 * $pair_pitch + $east_offset + $macro_w}]
  set x0 [expr {$core_lx + round(($core_w - $row_w) / 2 / $site_w) * $site_w}]

  # The row's y is a multiple of 2.16 um from the die origin, which puts it on
  # a site row and every macro pin on an M4 track (pitch 48 nm).
  set top [expr {$core_ly + $::env(ULM_ROW_TOP) * $core_h}]
  set y [expr {floor(($top - $macro_h) / 2.16) * 2.16}]

  set row [dict create y $y macro_w $macro_w macro_h $macro_h x0 $x0 width $row_w]
  for {set k 0} {$k < 8} {incr k} {
    set west [expr {$x0 + $k * $pair_pitch}]
    dict set row pair $k [dict create west $west east [expr {$west + $east_offset}] \
      lx $west ux [expr {$west + $east_offset + $macro_w}]]
  }
  return $row
}
