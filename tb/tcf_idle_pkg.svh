`ifndef TCF_IDLE_PKG_SVH
`define TCF_IDLE_PKG_SVH

// Windows and counts of the idle clock check. The benches set the windows; the monitors of
// tb/tcf_idle_monitor.sv, which only the idle check builds in, count the gate pulses inside them
// and the register states that break the reset and write window rules.
package tcf_idle_pkg;
  bit partition_bench = 1'b0;
  bit tracking = 1'b0;

  // frame_window: acquisition stopped and the last frame gone; adapt_window: also no pass and no
  // snapshot access pending; quiet_window: also no register access or stream word in flight
  bit frame_window = 1'b0;
  bit adapt_window = 1'b0;
  bit quiet_window = 1'b0;
  longint frame_cycles = 0;
  longint adapt_cycles = 0;
  longint quiet_cycles = 0;

  // partitions whose main root gate is held open by their reset, keyed by the partition's path
  bit root_held [string];

  int gates = 0;
  int closing_gates = 0;
  int violations = 0;
  int reported = 0;

  // register state checks of the top: reset values while a reset is asserted, and the packer's
  // write window; the bench starts them once the first power-up pulse has loaded every register
  bit state_tracking = 1'b0;
  int state_monitors = 0;
  int state_violations = 0;
  int state_reported = 0;
endpackage

`endif
