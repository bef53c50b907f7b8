# List the ulm_bank instances for the floorplan, found by module before flattening

set listing [open $::env(RESULTS_DIR)/1_banks.txt w]
foreach entry [split [tee -q -s result.string select -list {*/t:ulm_bank} {*/t:ulm_bank$*}] \n] {
  if {$entry eq ""} {
    continue
  }
  set parent [lindex [split $entry /] 0]
  if {$parent ne $::env(DESIGN_NAME)} {
    error "Bank instance $entry is not directly under $::env(DESIGN_NAME)."
  }
  puts $listing [string range $entry [string length $parent/] end]
}
close $listing
