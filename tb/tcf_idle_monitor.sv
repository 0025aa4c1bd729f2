`include "tcf_idle_pkg.svh"

// One monitor is bound to every clock-gate cell, so that it stands in the RTL and in the netlists
// alike, and counts the gate's output pulses inside the bench's idle windows.
module tcf_idle_monitor (
  input wire CLK,
  input wire GATE,
  input wire GCLK
);

  localparam int REPORT_MAX = 10;

  localparam int GROUP_OTHER = 0;
  localparam int GROUP_DATAPATH = 1;
  localparam int GROUP_ADAPT = 2;
  localparam int GROUP_ROOT = 3;

  // Units that the specification closes when acquisition stops: the partition's datapath, its
  // snapshot and adaptation logic, and the top's zero suppression, packer and FIFO write side.
  // The partition's main root gate closes whenever the partition is quiet, whatever its enable
  // did before, except at the edges that its reset holds open, and its always-on root gate
  // never closes.
  localparam int DATAPATH_UNITS = 5;
  localparam string DATAPATH [DATAPATH_UNITS] = '{"u_capture", "u_pedestal", "u_cascade", "u_engine",
                                                 "u_output_align"};
  localparam int TOP_UNITS = 3;
  localparam string TOP_CLOSING [TOP_UNITS] = '{"u_packer", "u_fifo_write", "gen_suppress"};

  string path;
  string partition_path = "";
  int group = GROUP_OTHER;
  bit free_running = 1'b1;

  function automatic bit separator(byte character);
    return character == "." || character == "/";
  endfunction

  function automatic bit starts_with(string text, string prefix);
    return text.len() >= prefix.len() && text.substr(0, prefix.len() - 1) == prefix;
  endfunction

  // netlists name flattened cells with escaped names, so backslashes and spaces are dropped
  function automatic string plain(string text);
    string result;
    result = "";
    for (int index = 0; index < text.len(); index++) begin
      if (text[index] != "\\" && text[index] != " ") result = {result, text.substr(index, index)};
    end
    return result;
  endfunction

  function automatic int classify(string full, bit partition_bench);
    string relative;
    string unit;
    bit in_partition;
    int start;
    int parts;
    relative = "";
    for (int index = 0; index + 4 <= full.len(); index++) begin
      if (full.substr(index, index + 3) == "dut." && (index == 0 || separator(full[index - 1]))) begin
        relative = plain(full.substr(index + 4, full.len() - 1));
        break;
      end
    end
    in_partition = partition_bench;
    if (starts_with(relative, "u_partition")) begin
      start = 0;
      while (start < relative.len() && !separator(relative[start])) start++;
      relative = relative.substr(start + 1, relative.len() - 1);
      in_partition = 1'b1;
    end

    // unit below the level, and the number of names down to this monitor
    unit = relative;
    parts = 1;
    for (int index = relative.len() - 1; index >= 0; index--) begin
      if (separator(relative[index])) begin
        unit = relative.substr(0, index - 1);
        parts++;
      end
    end
    if (in_partition) begin
      if (unit == "u_root_gate") return GROUP_ROOT;
      if (unit == "u_always_on_gate") return GROUP_OTHER;
      foreach (DATAPATH[index]) if (unit == DATAPATH[index]) return GROUP_DATAPATH;
      if (unit == "u_adapt" || parts <= 3) return GROUP_ADAPT;
    end else begin
      foreach (TOP_CLOSING[index]) if (starts_with(unit, TOP_CLOSING[index])) return GROUP_DATAPATH;
    end
    return GROUP_OTHER;
  endfunction

  initial begin
    path = $sformatf("%m");
    tcf_idle_pkg::gates++;
  end

  function automatic string strip_suffix(string text, string suffix);
    if (text.len() > suffix.len() && text.substr(text.len() - suffix.len(), text.len() - 1) == suffix)
      return text.substr(0, text.len() - suffix.len() - 1);
    return "";
  endfunction

  function automatic bit root_held();
    return partition_path != "" && tcf_idle_pkg::root_held.exists(partition_path) &&
           tcf_idle_pkg::root_held[partition_path];
  endfunction

  always @(posedge tcf_idle_pkg::tracking) begin
    group = classify(path, tcf_idle_pkg::partition_bench);
    if (group == GROUP_ROOT) partition_path = strip_suffix(path, ".u_root_gate.u_cell.u_idle_monitor");
    free_running = 1'b1;
    if (group != GROUP_OTHER) tcf_idle_pkg::closing_gates++;
  end

  // other gates may run in idle only if their enable has been high at every clock edge
  always @(posedge CLK) begin
    if (tcf_idle_pkg::tracking && GATE !== 1'b1) free_running = 1'b0;
  end

  always @(posedge GCLK) begin
    if ((group == GROUP_DATAPATH && tcf_idle_pkg::frame_window) || (group == GROUP_ADAPT && tcf_idle_pkg::adapt_window) ||
        (group == GROUP_OTHER && !free_running && tcf_idle_pkg::quiet_window) ||
        (group == GROUP_ROOT && !root_held() && tcf_idle_pkg::quiet_window)) begin
      tcf_idle_pkg::violations++;
      if (tcf_idle_pkg::reported < REPORT_MAX) begin
        tcf_idle_pkg::reported++;
        $display("idle check: %s pulsed at %0.1f ns with acquisition stopped (enable %b)", path, $realtime, GATE);
      end
    end
  end

endmodule

bind sg13g2_slgcp_1 tcf_idle_monitor u_idle_monitor (
  .CLK(CLK),
  .GATE(GATE),
  .GCLK(GCLK)
);

// Marks the edges at which a partition's reset, or the hold after it, keeps its main root gate
// open. The mark follows the enable register and is published at the falling edge, or at once
// when the reset asserts, so a gate monitor reads it at the next rising edge without a race.
module tcf_root_hold_monitor (
  input wire clk,
  input wire rst_n,
  input wire reset_hold
);

  string suffix = ".u_root_enable.u_hold_monitor";
  string partition_path;
  bit held = 1'b1;

  initial begin
    partition_path = $sformatf("%m");
    partition_path = partition_path.substr(0, partition_path.len() - suffix.len() - 1);
    tcf_idle_pkg::root_held[partition_path] = 1'b1;
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held <= 1'b1;
    end else begin
      held <= reset_hold;
    end
  end

  always @(negedge rst_n) begin
    tcf_idle_pkg::root_held[partition_path] = 1'b1;
  end

  always @(negedge clk) begin
    tcf_idle_pkg::root_held[partition_path] = held || !rst_n;
  end

endmodule

bind tcf_root_enable tcf_root_hold_monitor u_hold_monitor (
  .clk(clk),
  .rst_n(rst_n),
  .reset_hold(reset_hold)
);

// Every reset acts asynchronously, so a register group that a monitor watches holds its reset
// value, which is zero for all of them, at every clock edge while its reset is asserted. An edge
// is judged only when the reset was already low at the falling edge before it, because a reset
// that falls in the same time step as the edge may be seen before the registers take it.
module tcf_reset_monitor (
  input wire         clk,
  input wire         reset_n,
  input wire [511:0] state
);

  localparam int REPORT_MAX = 10;

  string path;
  bit reset_seen = 1'b0;

  initial begin
    path = $sformatf("%m");
    tcf_idle_pkg::state_monitors++;
  end

  always @(negedge clk) begin
    reset_seen = reset_n === 1'b0;
  end

  always @(posedge clk) begin
    if (tcf_idle_pkg::state_tracking && reset_seen && reset_n === 1'b0 && state !== '0) begin
      tcf_idle_pkg::state_violations++;
      if (tcf_idle_pkg::state_reported < REPORT_MAX) begin
        tcf_idle_pkg::state_reported++;
        $display("reset check: %s holds %0h at %0.1f ns while its reset is asserted", path, state, $realtime);
      end
    end
  end

endmodule

// The packer's write window is open at the edges of exactly SLOTS cycles after a plan, counted
// again from each plan, and closed at every other edge.
module tcf_window_monitor #(
  parameter int SLOTS = 28
) (
  input wire clk,
  input wire reset_n,
  input wire plan,
  input wire window
);

  localparam int REPORT_MAX = 10;

  string path;
  int slots_left = 0;

  initial begin
    path = $sformatf("%m");
    tcf_idle_pkg::state_monitors++;
  end

  always @(posedge clk) begin
    if (!tcf_idle_pkg::state_tracking || reset_n !== 1'b1) begin
      slots_left = 0;
    end else begin
      if (window !== (slots_left != 0)) begin
        tcf_idle_pkg::state_violations++;
        if (tcf_idle_pkg::state_reported < REPORT_MAX) begin
          tcf_idle_pkg::state_reported++;
          $display("window check: %s is %b at %0.1f ns with %0d of %0d slots left after the last plan", path, window,
                   $realtime, slots_left, SLOTS);
        end
      end
      slots_left = plan ? SLOTS : (slots_left > 0 ? slots_left - 1 : 0);
    end
  end

endmodule

// synchronizers
bind tcf_reset_sync tcf_reset_monitor u_reset_monitor (
  .clk(clk),
  .reset_n(async_rst_n),
  .state({stage1, stage2})
);

bind tcf_sync tcf_reset_monitor u_reset_monitor (
  .clk(clk),
  .reset_n(rst_n),
  .state({stage1, sync_out})
);

// frame counter and FIFO write side
bind tcf_frame_counter tcf_reset_monitor u_reset_monitor (
  .clk(clk),
  .reset_n(rst_n),
  .state({valid, frame_number})
);

`define TCF_FRAME_COLUMN_MONITOR(column) \
  bind tcf_frame_counter tcf_reset_monitor u_column``column``_reset_monitor ( \
    .clk(clk), \
    .reset_n(column_rst_n[column]), \
    .state({column_strobe[column], head_strobe[column]}) \
  );

`TCF_FRAME_COLUMN_MONITOR(0)
`TCF_FRAME_COLUMN_MONITOR(1)
`TCF_FRAME_COLUMN_MONITOR(2)
`TCF_FRAME_COLUMN_MONITOR(3)

bind tcf_fifo_write tcf_reset_monitor u_reset_monitor (
  .clk(clk),
  .reset_n(rst_n),
  .state({started, restart_write, sent_binary})
);

bind tcf_gray_counter tcf_reset_monitor u_reset_monitor (
  .clk(clk),
  .reset_n(rst_n),
  .state({binary, gray})
);

// packer: the central registers, each group's under its column reset, and the write window
bind tcf_packer tcf_reset_monitor u_reset_monitor (
  .clk(clk),
  .reset_n(rst_n),
  .state({window_active, slots_left, ready_q, hold_seen, time_stamp, select, word, word_valid, sequence_count,
          sequence_word, sequence_channel, sequence_last, sequence_release, reserved, admit_pending, release_pending,
          headroom_ok, drop_event})
);

`define TCF_PACKER_GROUP_MONITOR(group) \
  bind tcf_packer tcf_reset_monitor u_group``group``_reset_monitor ( \
    .clk(clk), \
    .reset_n(column_rst_n[group]), \
    .state({gen_group[group].group_ready, gen_group[group].mask_open, gen_group[group].mask_new, \
            gen_group[group].valid_q, gen_group[group].new_q, gen_group[group].select_q, gen_group[group].index_q, \
            gen_group[group].sample_q, gen_group[group].history1_q, gen_group[group].history2_q, \
            gen_group[group].last_q, gen_group[group].pre_count_q, gen_group[group].release_q}) \
  );

`TCF_PACKER_GROUP_MONITOR(0)
`TCF_PACKER_GROUP_MONITOR(1)
`TCF_PACKER_GROUP_MONITOR(2)
`TCF_PACKER_GROUP_MONITOR(3)

bind tcf_packer tcf_window_monitor #(
  .SLOTS(FRAME_CYCLES)
) u_window_monitor (
  .clk(clk),
  .reset_n(rst_n),
  .plan(plan_strobe),
  .window(window_active)
);
