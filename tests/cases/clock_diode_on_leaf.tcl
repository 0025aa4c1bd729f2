# an antenna diode added beside one register on that register's leaf clock net; the clock report
# must count the same register clock pins on this copy as on the tree as built, since a diode
# is neither a sink nor part of the tree
read_db $::env(REPORT_DB)
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
if {$diode_master eq "NULL"} {
  error "no sg13g2_antennanp in the libraries read"
}

set leaf ""
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master findMTerm GCLK] ne "NULL"} {
    continue
  }
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
    continue
  }
  set driver [[$clock getNet] getFirstOutput]
  if {$driver ne "NULL" && [[$driver getMTerm] getName] eq "X"} {
    set leaf $clock
    break
  }
}
if {$leaf eq ""} {
  error "no register on a leaf buffer's net"
}

set register [$leaf getInst]
set diode [odb::dbInst_create $block $diode_master clock_case_diode]
$diode setLocation {*}[$register getLocation]
$diode setPlacementStatus PLACED
[$diode findITerm A] connect [$leaf getNet]
puts "clock_case_diode on [[$leaf getNet] getName], beside [$register getName]"
write_db $::env(BAD_DB)
