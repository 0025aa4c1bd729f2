module tcf_coef_store
  import tcf_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_mode,

  input  logic                         frame_accept,
  input  logic [CHANNELS-1:0]          swap_set,
  output logic [CHANNELS-1:0]          swap_request,

  input  logic                         register_write,
  input  logic [SLOTS-1:0]             register_slot,
  input  logic                         register_pending,
  input  logic [2*COEF_BITS-1:0]       register_data,
  output logic [2*COEF_BITS-1:0]       register_read_data,

  input  logic                         coef_read_enable,
  input  logic [5:0]                   coef_index,
  output logic [COEF_BITS-1:0]         coef_read_data,
  input  logic                         coef_write_enable,
  input  logic [COEF_BITS-1:0]         coef_write_data,

  output logic [SLOTS*2*COEF_BITS-1:0] active_set
);

  // word w = 2s + 0 holds p of slot s, word 2s + 1 holds z
  localparam int WORDS = 2 * SLOTS;

  logic                       free_running_clk;
  logic [WORDS*COEF_BITS-1:0] pending_set;
  logic [COEF_BITS-1:0]       pending_next [WORDS];
  logic [WORDS-1:0]           pending_load;
  logic [WORDS-1:0]           pending_clk;
  logic [CHANNELS-1:0]        active_load;
  logic [CHANNELS-1:0]        transfer_open;
  logic [CHANNELS-1:0]        active_clk;
  logic                       read_clk;
  logic [COEF_BITS-1:0]       read_select;

  // held open, as on every free-running branch
  tcf_clock_gate u_free_running_gate (
    .clk(clk),
    .enable(1'b1),
    .test_enable(scan_mode),
    .gated_clk(free_running_clk)
  );

  // A channel's set is part moved while the load has read words 0 to 4 of it from the active
  // set, or the store has written words 1 to 5 of it into the pending set; a replacement at the
  // end of such a cycle would split the set. Each word moves at the end of the cycle in which
  // the path names it, and the adaptation names a channel's six words in consecutive cycles.
  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      transfer_open[c] = (coef_read_enable && coef_index >= 6'(6 * c) && coef_index <= 6'(6 * c + 4))
        || (coef_write_enable && coef_index >= 6'(6 * c + 1) && coef_index <= 6'(6 * c + 5));
    end
  end

  // swap requests, a new request wins over the clear at the swap edge, and a request whose
  // channel's set is part moved stays for the next accepted frame
  always_ff @(posedge free_running_clk or negedge rst_n) begin
    if (!rst_n) begin
      swap_request <= '0;
    end else if (frame_accept) begin
      swap_request <= swap_set | (swap_request & transfer_open);
    end else begin
      swap_request <= swap_request | swap_set;
    end
  end

  // pending set, written from the register bus or by the adaptation store
  always_comb begin
    for (int w = 0; w < WORDS; w++) begin
      pending_load[w] = (register_write && register_slot[w / 2]) || (coef_write_enable && coef_index == 6'(w));
      if (coef_write_enable) begin
        pending_next[w] = coef_write_data;
      end else begin
        pending_next[w] = register_data[(w % 2)*COEF_BITS +: COEF_BITS];
      end
    end
  end

  for (genvar w = 0; w < WORDS; w++) begin : g_pending
    tcf_clock_gate u_pending_gate (
      .clk(clk),
      .enable(pending_load[w]),
      .test_enable(scan_mode),
      .gated_clk(pending_clk[w])
    );

    logic [COEF_BITS-1:0] value;

    always_ff @(posedge pending_clk[w] or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= pending_next[w];
      end
    end

    assign pending_set[w*COEF_BITS +: COEF_BITS] = value;
  end

  // active set, replaced per channel at the edge that accepts a frame, unless a transfer of
  // that channel's set is part way
  for (genvar c = 0; c < CHANNELS; c++) begin : g_active
    assign active_load[c] = frame_accept && swap_request[c] && !transfer_open[c];

    tcf_clock_gate u_active_gate (
      .clk(clk),
      .enable(active_load[c]),
      .test_enable(scan_mode),
      .gated_clk(active_clk[c])
    );
  end

  for (genvar w = 0; w < WORDS; w++) begin : g_active_word
    logic [COEF_BITS-1:0] value;

    always_ff @(posedge active_clk[w / (2*SECTIONS)] or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= pending_set[w*COEF_BITS +: COEF_BITS];
      end
    end

    assign active_set[w*COEF_BITS +: COEF_BITS] = value;
  end

  // register read port, one-hot slot from the registered decode
  always_comb begin
    register_read_data = '0;
    for (int s = 0; s < SLOTS; s++) begin
      register_read_data |= {2*COEF_BITS{register_slot[s] && register_pending}} & pending_set[2*s*COEF_BITS +: 2*COEF_BITS];
      register_read_data |= {2*COEF_BITS{register_slot[s] && !register_pending}} & active_set[2*s*COEF_BITS +: 2*COEF_BITS];
    end
  end

  // 16-bit read path to the adaptation block, one cycle
  always_comb begin
    read_select = '0;
    for (int w = 0; w < WORDS; w++) begin
      if (coef_index == 6'(w)) begin
        read_select = active_set[w*COEF_BITS +: COEF_BITS];
      end
    end
  end

  tcf_clock_gate u_read_gate (
    .clk(clk),
    .enable(coef_read_enable),
    .test_enable(scan_mode),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_read_data <= '0;
    end else begin
      coef_read_data <= read_select;
    end
  end

  // pending writes from the bus are refused during a pass, so the two writers never meet
  always_ff @(posedge clk) begin
    assert (!(rst_n && register_write && coef_write_enable));
  end

endmodule
