set block [ord::get_db_block]
set db [ord::get_db]
set twins {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}

set enable_port [$block findBTerm scan_en]
if {$enable_port eq "NULL" || [$enable_port getNet] eq "NULL"} {
  error "scan_replace: no scan_en port"
}
set enable_net [$enable_port getNet]

# flops: a standard cell with a clock pin that is not a clock gate
set plain {}
set scan {}
set unmapped {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [$master findMTerm CLK] eq "NULL" || [$master findMTerm GCLK] ne "NULL"} {
    continue
  }
  if {[$master findMTerm SCD] ne "NULL"} {
    lappend scan $inst
  } elseif {[dict exists $twins [$master getName]]} {
    lappend plain $inst
  } else {
    lappend unmapped "[$inst getName] ([$master getName])"
  }
}
if {$unmapped ne {}} {
  error "scan_replace: [llength $unmapped] flops have no scan twin: [lrange $unmapped 0 9]"
}

# swap by a new instance of the same name, since odb swaps only masters
# with the same pins
set swapped 0
foreach inst $plain {
  set name [$inst getName]
  set twin_master [$db findMaster [dict get $twins [[$inst getMaster] getName]]]
  if {$twin_master eq "NULL"} {
    error "scan_replace: [dict get $twins [[$inst getMaster] getName]] is not in the loaded LEF"
  }
  set module [$inst getModule]
  set status [$inst getPlacementStatus]
  set orient [$inst getOrient]
  lassign [$inst getLocation] x y
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getModNet] ne "NULL"} {
      error "scan_replace: $name has hierarchical connections, which this script does not carry over"
    }
    if {[$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst

  set twin [odb::dbInst_create $block $twin_master $name 0 $module]
  foreach {pin net} $connections {
    [$twin findITerm $pin] connect $net
  }
  [$twin findITerm SCE] connect $enable_net
  $twin setOrient $orient
  $twin setLocation $x $y
  $twin setPlacementStatus $status
  incr swapped
}

# flops that were scan flops already get the enable too
set reconnected 0
foreach inst $scan {
  set enable [$inst findITerm SCE]
  if {[$enable getNet] ne $enable_net} {
    if {[$enable getNet] ne "NULL"} {
      $enable disconnect
    }
    $enable connect $enable_net
    incr reconnected
  }
}

puts "scan_replace: $swapped flops swapped to scan flops, [llength $scan] were scan flops ($reconnected enables reconnected), SCE on [$enable_net getName] at [llength [$enable_net getITerms]] pins"
