# A chain's last flop is a mission register, so its scan_out port toggles in mission mode
# (top-9: -1.473 ns from u_partition1's scan_out to scan_out[8]). Each scan_out port is
# driven through an AND with scan_mode, so it stays low in mission mode and the timer drops
# the path by case analysis. A buffer follows the gate, since sign-off asks for a buffer at
# every port that switches (top-20: 39 scan_out ports met the gate directly).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set gate_master [[ord::get_db] findMaster sg13g2_and2_1]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_2]
set mode_port [$block findBTerm scan_mode]
if {$mode_port eq "NULL" || [$mode_port getNet] eq "NULL"} {
  error "scan_out_gate: no scan_mode port"
}
set mode_net [$mode_port getNet]

set gated 0
foreach port [$block getBTerms] {
  if {![string match {scan_out\[*\]} [$port getName]]} {
    continue
  }
  set port_net [$port getNet]
  if {$port_net eq "NULL" || [$port_net getFirstOutput] eq "NULL"} {
    error "scan_out_gate: [$port getName] has no driver"
  }
  if {[string match scan_out_buffer* [[[$port_net getFirstOutput] getInst] getName]]} {
    error "scan_out_gate: [$port getName] is gated already"
  }

  # the gate takes the port's place on its net, and the port gets a net of its own
  set chain_net [odb::dbNet_create $block "[$port getName]_chain"]
  foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $chain_net
  }
  incr gated
  set gate [odb::dbInst_create $block $gate_master "scan_out_gate$gated"]
  [$gate findITerm A] connect $chain_net
  [$gate findITerm B] connect $mode_net
  set gated_net [odb::dbNet_create $block "[$port getName]_gated"]
  [$gate findITerm X] connect $gated_net
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer$gated"]
  [$buffer findITerm A] connect $gated_net
  [$buffer findITerm X] connect $port_net

  # beside the port
  set box [$port getBBox]
  foreach inst [list $gate $buffer] {
    set master [$inst getMaster]
    set x [expr {max([[$block getCoreArea] xMin], min([[$block getCoreArea] xMax] - [$master getWidth], [$box xMin]))}]
    set y [expr {max([[$block getCoreArea] yMin], min([[$block getCoreArea] yMax] - [$master getHeight], [$box yMin]))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
}
if {$gated == 0} {
  error "scan_out_gate: no scan_out port"
}
puts "scan_out gates: $gated"
