# delay chain in front of the core clock's root gates
# Sized last in the tree stage, once the core, link and APB trees, the early gates' buffers,
# the macro taps and legalization stand, so that the measurement sees the tree as routing
# will take it. The chain's buffers stand at the root gates and move the top's registers and
# the macro gates together, so the macro leads are kept. The partitions' registers lie their
# own insertion delay (PARTITION_CLOCK_INSERTION, mean at the slow corner, their root gates
# included) below their clock pins, and the chain is sized until the top's registers reach the
# partition pins' mean arrival plus that delay.
set block [ord::get_db_block]
set chain_master [[ord::get_db] findMaster sg13g2_buf_2]
set partition_insertion $::env(PARTITION_CLOCK_INSERTION)

set root_net [[[$block findInst clock_root] findITerm X] getNet]
lassign [root_gates $root_net] main_gate always_on_gate
set root_point [pin_centre [$main_gate findITerm CLK]]

set partition_sta_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK" && [$inst findITerm core_clk] ne "NULL"} {
    lappend partition_sta_pins [get_pins "[$inst getName]/core_clk"]
  }
}
if {[llength $partition_sta_pins] != 4} {
  error "clock chain: [llength $partition_sta_pins] partition clock pins"
}
set register_sta_pins [concat [register_pins [[$main_gate findITerm GCLK] getNet]] \
  [register_pins [[$always_on_gate findITerm GCLK] getNet]]]

estimate_parasitics -placement
set partition_arrival [mean_arrival $partition_sta_pins]
set target [expr {$partition_arrival + $partition_insertion}]
set register_arrival [mean_arrival $register_sta_pins]
puts [format "clock tree: partition pins %.3f ns, top registers %.3f ns (%d) before the chain, target %.3f ns" \
  $partition_arrival $register_arrival [llength $register_sta_pins] $target]
set gate_clocks [list [$main_gate findITerm CLK] [$always_on_gate findITerm CLK]]
lassign [size_chain $block $chain_master $gate_clocks $root_point clock_chain $register_sta_pins $target] \
  chain_count register_arrival
puts [format "clock chain: %d %s, top registers %.3f ns against %.3f ns" \
  $chain_count [$chain_master getName] $register_arrival $target]
