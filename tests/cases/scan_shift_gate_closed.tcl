# one clock gate held closed, its enable and test enable on a tie-low net; the chains keep
# their structure, so the chain check passes this copy and only the shift simulation fails
read_db $::env(SCAN_DB)
set block [ord::get_db_block]

set low NULL
set gates {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "sg13g2_tielo" && $low eq "NULL"} {
    set low [[$inst findITerm L_LO] getNet]
  } elseif {$master eq "sg13g2_slgcp_1"} {
    lappend gates [$inst getName]
  }
}
if {$low eq "NULL" || $gates eq {}} {
  error "no tie-low cell or no clock gate"
}

set gate [$block findInst [lindex [lsort $gates] 0]]
foreach pin {GATE SCE} {
  set iterm [$gate findITerm $pin]
  puts "$pin of [$gate getName] moved from [[$iterm getNet] getName] to [$low getName]"
  $iterm disconnect
  $iterm connect $low
}
write_db $::env(BAD_DB)
