module tcf_domain_enable #(
  parameter int HOLD_CYCLES = 2,
  parameter int LINGER_CYCLES = 0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,

  input  logic released,
  input  logic run,
  input  logic work,
  output logic enable
);

  localparam int COUNT_MAX = (HOLD_CYCLES > LINGER_CYCLES) ? HOLD_CYCLES : LINGER_CYCLES;
  localparam int COUNT_BITS = $clog2(COUNT_MAX + 1);

  logic                  free_running_clk;
  logic [COUNT_BITS-1:0] count;
  logic [COUNT_BITS-1:0] count_next;

  // held open, so that this branch has the same gate and leaf buffers as the gated ones
  tcf_clock_gate u_free_running_gate (
    .clk(clk),
    .enable(1'b1),
    .test_enable(scan_mode),
    .gated_clk(free_running_clk)
  );

  // cycles left open after a reset copy is released or after run falls
  always_comb begin
    if (!released) begin
      count_next = COUNT_BITS'(HOLD_CYCLES);
    end else if (run) begin
      count_next = COUNT_BITS'(LINGER_CYCLES);
    end else if (count != '0) begin
      count_next = count - COUNT_BITS'(1);
    end else begin
      count_next = '0;
    end
  end

  // The enable is registered, so it opens the gate one edge after its terms. Every term is
  // therefore raised one cycle before the logic below the gate needs its first edge.
  always_ff @(posedge free_running_clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= COUNT_BITS'(HOLD_CYCLES);
      enable <= 1'b1;
    end else begin
      count <= count_next;
      enable <= work || run || !released || (count != '0);
    end
  end

endmodule
