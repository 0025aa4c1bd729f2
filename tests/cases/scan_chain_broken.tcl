# the scan input of one flop in the middle of its chain left open; the chain
# check and the shift simulation must fail on this copy
read_db $::env(SCAN_DB)
set names {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
    lappend names [$inst getName]
  }
}
set name [lindex [lsort $names] [expr {[llength $names] / 2}]]
set data [[[ord::get_db_block] findInst $name] findITerm SCD]
if {[$data getNet] eq "NULL"} {
  error "$name is on no chain"
}
puts "scan input of $name cut from [[$data getNet] getName]"
$data disconnect
write_db $::env(BAD_DB)
