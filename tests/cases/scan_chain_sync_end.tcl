# the reset synchronizer's first stage moved to the end of its chain; the
# chain check must fail on this copy
read_db $::env(SCAN_DB)
set block [ord::get_db_block]
set stage [$block findInst {u_reset_sync/stage1$_DFF_PN0_}]
if {$stage eq "NULL"} {
  error "no u_reset_sync/stage1 flop"
}

# take the flop out of its chain
set before [[$stage findITerm SCD] getNet]
set after [[$stage findITerm Q] getNet]
set next {}
foreach iterm [$after getITerms] {
  if {[[$iterm getMTerm] getName] eq "SCD"} {
    lappend next $iterm
  }
}
if {[llength $next] != 1 || [llength [$after getBTerms]] != 0} {
  error "u_reset_sync/stage1 is not linked straight to one scan flop"
}
[lindex $next 0] disconnect
[lindex $next 0] connect $before
[$stage findITerm SCD] disconnect

# and put it after the last flop of the same chain
set net $before
while {1} {
  set port {}
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      set port $bterm
    }
  }
  if {$port ne {}} {
    break
  }
  set load {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      set load [$iterm getInst]
    }
  }
  if {$load eq {}} {
    error "the chain of u_reset_sync/stage1 is not linked straight to its scan_out"
  }
  set net [[$load findITerm Q] getNet]
}
[$stage findITerm SCD] connect $net
$port connect $after
puts "u_reset_sync/stage1 now ends the chain of [$port getName]"
write_db $::env(BAD_DB)
