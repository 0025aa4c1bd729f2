module tcf_root_enable #(
  parameter int RESET_HOLD = 4
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,

  input  logic cfg_req,
  input  logic run,
  input  logic frame_busy,
  input  logic adapt_active,
  input  logic access_busy,

  output logic main_enable
);

  logic       free_running_clk;
  logic [2:0] hold_count;
  logic       reset_hold;
  logic       work;

  // held open, as on every free-running branch
  tcf_clock_gate u_free_running_gate (
    .clk(clk),
    .enable(1'b1),
    .test_enable(scan_mode),
    .gated_clk(free_running_clk)
  );

  // cycles left of the hold after the partition's reset
  always_ff @(posedge free_running_clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_count <= 3'(RESET_HOLD);
    end else if (hold_count != 3'd0) begin
      hold_count <= hold_count - 3'd1;
    end
  end

  assign reset_hold = hold_count != 3'd0;
  assign work = run || frame_busy || adapt_active || access_busy || reset_hold;

  // The enable is taken from cfg_req at the pin, not from the captured request, so that a
  // sleeping partition's gate opens for the edge after the request edge, when the slave's
  // decode stage first needs it, and the access keeps its latency.
  always_ff @(posedge free_running_clk or negedge rst_n) begin
    if (!rst_n) begin
      main_enable <= 1'b1;
    end else begin
      main_enable <= cfg_req || work;
    end
  end

endmodule
