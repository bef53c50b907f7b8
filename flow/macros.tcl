# Bank row: eight facing pairs across the die, north of the centre

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set banks [ulm_banks]
if {[dict size $banks] != 16} {
  utl::error FLW 910 "Found [dict size $banks] banks, expected 16."
}

# Bank k is mirrored so that its pins face east into the channel, and bank
# k+8 faces west across it.
set row [ulm_bank_row]
set y [dict get $row y]
for {set k 0} {$k < 8} {incr k} {
  set pair [dict get $row pair $k]
  place_macro -macro_name [[dict get $banks $k] getName] \
    -location [list [dict get $pair west] $y] -orientation MY -exact
  place_macro -macro_name [[dict get $banks [expr {$k + 8}]] getName] \
    -location [list [dict get $pair east] $y] -orientation R0 -exact
}

# Halos keep cells off the macro edges. Sideways each halo reaches past the
# middle of the channel, so the tapcell step cuts every row in the channels
# and the gaps, where rails could not reach a strap.
set site_w [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / double($dbu)}]
set side_halo [expr {round(ceil($::env(ULM_CHANNEL) / 2 / $site_w) * $site_w * $dbu)}]
set end_halo [expr {round($::env(ULM_HALO) * $dbu)}]
dict for {index inst} $banks {
  odb::dbBox_create $inst $side_halo $end_halo $side_halo $end_halo
}

# Hard blockages over the channels and the gaps between pairs. Rows there are
# cut and get no taps, so no cell may be placed in them.
set y_lo [expr {round($y * $dbu)}]
set y_hi [expr {round(($y + [dict get $row macro_h]) * $dbu)}]
set macro_w [dict get $row macro_w]
for {set k 0} {$k < 8} {incr k} {
  set pair [dict get $row pair $k]
  set channel_lo [expr {round(([dict get $pair west] + $macro_w) * $dbu)}]
  set channel_hi [expr {round([dict get $pair east] * $dbu)}]
  odb::dbBlockage_create $block $channel_lo $y_lo $channel_hi $y_hi
  if {$k < 7} {
    set gap_lo [expr {round([dict get $pair ux] * $dbu)}]
    set gap_hi [expr {round([dict get $row pair [expr {$k + 1}] lx] * $dbu)}]
    odb::dbBlockage_create $block $gap_lo $y_lo $gap_hi $y_hi
  }
}
