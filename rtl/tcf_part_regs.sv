module tcf_part_regs
  import tcf_pkg::*;
(
  input  logic                         clk,
  input  logic                         always_on_clk,
  input  logic                         rst_n,
  input  logic                         scan_mode,

  input  logic                         cfg_req,
  input  logic                         cfg_write,
  input  logic [8:0]                   cfg_addr,
  input  logic [31:0]                  cfg_wdata,
  output logic                         cfg_ack,
  output logic                         cfg_err,
  output logic [31:0]                  cfg_rdata,
  output logic                         access_busy,

  output logic                         run,
  output logic                         acquisition_start,
  output logic                         adapt_enable,
  output logic                         auto_load,
  output logic [10:0]                  det_threshold,
  output logic [15:0]                  swap_timeout,
  output logic [3:0]                   lms_step,
  output logic [CHANNELS*ADC_BITS-1:0] pedestals,

  input  logic                         frame_busy,
  input  logic                         frame_overrun,
  input  logic                         pass_busy,
  input  logic                         write_bank,
  input  logic                         pass_index,
  input  logic [CHANNELS-1:0]          frozen,
  input  logic [CHANNELS-1:0]          window_valid,
  input  logic                         pass_done,
  input  logic [CHANNELS-1:0]          bound_set,
  input  logic [15:0]                  pass_cycles,

  output logic                         coef_write,
  output logic [SLOTS-1:0]             coef_slot,
  output logic                         coef_pending,
  output logic [31:0]                  coef_data,
  input  logic [31:0]                  coef_read_data,
  output logic [CHANNELS-1:0]          swap_write,
  input  logic [CHANNELS-1:0]          swap_request,

  output logic                         snap_request,
  output logic                         snap_write,
  output logic [1:0]                   snap_macro,
  output logic [7:0]                   snap_address,
  output logic [3:0]                   snap_fields,
  output logic [63:0]                  snap_write_data,
  input  logic                         snap_done,
  input  logic [63:0]                  snap_read_data
);

  // word offsets (byte offset / 4)
  localparam logic [6:0] WORD_CTRL = 7'h00;
  localparam logic [6:0] WORD_STATUS = 7'h01;
  localparam logic [6:0] WORD_BOUND = 7'h02;
  localparam logic [6:0] WORD_OVERRUN = 7'h03;
  localparam logic [6:0] WORD_DET_THRESH = 7'h04;
  localparam logic [6:0] WORD_SWAP_TIMEOUT = 7'h05;
  localparam logic [6:0] WORD_LMS_STEP = 7'h06;
  localparam logic [6:0] WORD_PASS_CYCLES = 7'h07;
  localparam logic [6:0] WORD_SWAP_REQ = 7'h08;
  localparam logic [6:0] WORD_PASS_COUNT = 7'h09;
  localparam logic [6:0] WORD_SNAP_ADDR = 7'h60;
  localparam logic [6:0] WORD_SNAP_WDATA_LO = 7'h61;
  localparam logic [6:0] WORD_SNAP_WDATA_HI = 7'h62;
  localparam logic [6:0] WORD_SNAP_CMD = 7'h63;
  localparam logic [6:0] WORD_SNAP_RDATA_LO = 7'h64;
  localparam logic [6:0] WORD_SNAP_RDATA_HI = 7'h65;

  logic        request;
  logic        request_write;
  logic [8:0]  request_address;
  logic [31:0] request_data;
  logic [6:0]  word;

  logic hit_ctrl;
  logic hit_status;
  logic hit_bound;
  logic hit_overrun;
  logic hit_det_thresh;
  logic hit_swap_timeout;
  logic hit_lms_step;
  logic hit_pass_cycles;
  logic hit_swap_req;
  logic hit_pass_count;
  logic hit_pedestal;
  logic hit_active;
  logic hit_pending;
  logic hit_snap_addr;
  logic hit_snap_wdata_lo;
  logic hit_snap_wdata_hi;
  logic hit_snap_cmd;
  logic hit_snap_rdata_lo;
  logic hit_snap_rdata_hi;
  logic decoded;
  logic aligned;
  logic known;
  logic read_only;
  logic refused;
  logic access_error;
  logic write_ok;
  logic snap_start;
  logic answer;
  logic answer_delayed;
  logic error_delayed;
  logic coef_hit;
  logic read_ok;
  logic [31:0] read_value;
  logic [31:0] read_word;
  logic [31:0] coef_word;

  logic [CHANNELS-1:0] bound;
  logic [15:0]         overrun;
  logic [15:0]         pass_count;
  logic [9:0]          snap_pointer;
  logic [31:0]         snap_wdata_lo;
  logic [31:0]         snap_wdata_hi;
  logic [63:0]         snap_rdata;
  logic                snap_pending;

  logic ctrl_load;
  logic det_thresh_load;
  logic swap_timeout_load;
  logic lms_step_load;
  logic overrun_clear;
  logic overrun_load;
  logic snap_addr_load;
  logic snap_wdata_lo_load;
  logic snap_wdata_hi_load;
  logic snap_rdata_load;
  logic [CHANNELS-1:0] pedestal_load;

  logic request_clk;
  logic decode_clk;
  logic free_running_clk;
  logic ctrl_clk;
  logic det_thresh_clk;
  logic swap_timeout_clk;
  logic lms_step_clk;
  logic overrun_clk;
  logic pass_count_clk;
  logic snap_addr_clk;
  logic snap_wdata_lo_clk;
  logic snap_wdata_hi_clk;
  logic snap_command_clk;
  logic snap_rdata_clk;
  logic answer_clk;
  logic read_clk;
  logic [CHANNELS-1:0] pedestal_clk;

  // The request capture stays on the always-on branch, so a request reaches a partition whose
  // main gate is closed. Its gate is held open, so that the branch has the same gate and leaf
  // buffers as the gated ones.
  tcf_clock_gate u_request_gate (
    .clk(always_on_clk),
    .enable(1'b1),
    .test_enable(scan_mode),
    .gated_clk(request_clk)
  );

  // request register at the bus pins, address and data are held by the top until the answer
  always_ff @(posedge request_clk or negedge rst_n) begin
    if (!rst_n) begin
      request <= 1'b0;
      request_write <= 1'b0;
      request_address <= '0;
      request_data <= '0;
    end else begin
      request <= cfg_req;
      request_write <= cfg_write;
      request_address <= cfg_addr;
      request_data <= cfg_wdata;
    end
  end

  // gate enables, answer flags and the decode strobe need every edge of the main gate
  tcf_clock_gate u_free_running_gate (
    .clk(clk),
    .enable(1'b1),
    .test_enable(scan_mode),
    .gated_clk(free_running_clk)
  );

  // decode strobe
  always_ff @(posedge free_running_clk or negedge rst_n) begin
    if (!rst_n) begin
      decoded <= 1'b0;
    end else begin
      decoded <= request;
    end
  end

  // address decode, registered
  // It loads only with a request, so that a command for another target, which changes the
  // bus copy, changes no register below the main gate.
  assign word = request_address[8:2];

  tcf_clock_gate u_decode_gate (
    .clk(clk),
    .enable(request),
    .test_enable(scan_mode),
    .gated_clk(decode_clk)
  );

  always_ff @(posedge decode_clk or negedge rst_n) begin
    if (!rst_n) begin
      aligned <= 1'b0;
      coef_slot <= '0;
      coef_pending <= 1'b0;
      hit_ctrl <= 1'b0;
      hit_status <= 1'b0;
      hit_bound <= 1'b0;
      hit_overrun <= 1'b0;
      hit_det_thresh <= 1'b0;
      hit_swap_timeout <= 1'b0;
      hit_lms_step <= 1'b0;
      hit_pass_cycles <= 1'b0;
      hit_swap_req <= 1'b0;
      hit_pass_count <= 1'b0;
      hit_pedestal <= 1'b0;
      hit_active <= 1'b0;
      hit_pending <= 1'b0;
      hit_snap_addr <= 1'b0;
      hit_snap_wdata_lo <= 1'b0;
      hit_snap_wdata_hi <= 1'b0;
      hit_snap_cmd <= 1'b0;
      hit_snap_rdata_lo <= 1'b0;
      hit_snap_rdata_hi <= 1'b0;
    end else begin
      aligned <= request_address[1:0] == 2'b00;
      for (int s = 0; s < SLOTS; s++) begin
        coef_slot[s] <= word[4:0] == 5'(s);
      end
      coef_pending <= word[6];
      hit_ctrl <= word == WORD_CTRL;
      hit_status <= word == WORD_STATUS;
      hit_bound <= word == WORD_BOUND;
      hit_overrun <= word == WORD_OVERRUN;
      hit_det_thresh <= word == WORD_DET_THRESH;
      hit_swap_timeout <= word == WORD_SWAP_TIMEOUT;
      hit_lms_step <= word == WORD_LMS_STEP;
      hit_pass_cycles <= word == WORD_PASS_CYCLES;
      hit_swap_req <= word == WORD_SWAP_REQ;
      hit_pass_count <= word == WORD_PASS_COUNT;
      hit_pedestal <= word[6:3] == 4'b0010;
      hit_active <= word[6:5] == 2'b01 && word[4:0] < 5'(SLOTS);
      hit_pending <= word[6:5] == 2'b10 && word[4:0] < 5'(SLOTS);
      hit_snap_addr <= word == WORD_SNAP_ADDR;
      hit_snap_wdata_lo <= word == WORD_SNAP_WDATA_LO;
      hit_snap_wdata_hi <= word == WORD_SNAP_WDATA_HI;
      hit_snap_cmd <= word == WORD_SNAP_CMD;
      hit_snap_rdata_lo <= word == WORD_SNAP_RDATA_LO;
      hit_snap_rdata_hi <= word == WORD_SNAP_RDATA_HI;
    end
  end

  // access checks
  always_comb begin
    known = aligned
      && (hit_ctrl || hit_status || hit_bound || hit_overrun || hit_det_thresh || hit_swap_timeout
          || hit_lms_step || hit_pass_cycles || hit_swap_req || hit_pass_count || hit_pedestal
          || hit_active || hit_pending || hit_snap_addr || hit_snap_wdata_lo || hit_snap_wdata_hi
          || hit_snap_cmd || hit_snap_rdata_lo || hit_snap_rdata_hi);
    read_only = hit_status || hit_pass_cycles || hit_pass_count || hit_active || hit_snap_rdata_lo || hit_snap_rdata_hi;

    // pending sets belong to the adaptation during a pass, snapshot banks to the writer and lanes while running
    refused = (hit_pending && pass_busy) || (hit_snap_cmd && (run || frame_busy || pass_busy));
    access_error = !known || (request_write && (read_only || refused));
    write_ok = decoded && request_write && !access_error;
    snap_start = write_ok && hit_snap_cmd;
  end

  // write strobes
  assign ctrl_load = write_ok && hit_ctrl;
  assign det_thresh_load = write_ok && hit_det_thresh;
  assign swap_timeout_load = write_ok && hit_swap_timeout;
  assign lms_step_load = write_ok && hit_lms_step;
  assign overrun_clear = write_ok && hit_overrun;
  assign snap_addr_load = write_ok && hit_snap_addr;
  assign snap_wdata_lo_load = write_ok && hit_snap_wdata_lo;
  assign snap_wdata_hi_load = write_ok && hit_snap_wdata_hi;

  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      pedestal_load[c] = write_ok && hit_pedestal && word[2:0] == 3'(c);
    end
  end

  // coefficient store and swap requests
  assign coef_write = write_ok && hit_pending;
  assign coef_data = request_data;
  assign swap_write = (write_ok && hit_swap_req) ? request_data[CHANNELS-1:0] : '0;

  // control
  tcf_clock_gate u_ctrl_gate (
    .clk(clk),
    .enable(ctrl_load),
    .test_enable(scan_mode),
    .gated_clk(ctrl_clk)
  );

  always_ff @(posedge ctrl_clk or negedge rst_n) begin
    if (!rst_n) begin
      run <= 1'b0;
      adapt_enable <= 1'b0;
      auto_load <= 1'b0;
    end else begin
      run <= request_data[0];
      adapt_enable <= request_data[1];
      auto_load <= request_data[2];
    end
  end

  // start pulse in the first cycle with run set
  always_ff @(posedge free_running_clk or negedge rst_n) begin
    if (!rst_n) begin
      acquisition_start <= 1'b0;
    end else begin
      acquisition_start <= ctrl_load && request_data[0] && !run;
    end
  end

  // detector threshold
  tcf_clock_gate u_det_thresh_gate (
    .clk(clk),
    .enable(det_thresh_load),
    .test_enable(scan_mode),
    .gated_clk(det_thresh_clk)
  );

  always_ff @(posedge det_thresh_clk or negedge rst_n) begin
    if (!rst_n) begin
      det_threshold <= 11'd64;
    end else begin
      det_threshold <= request_data[10:0];
    end
  end

  // swap timeout
  tcf_clock_gate u_swap_timeout_gate (
    .clk(clk),
    .enable(swap_timeout_load),
    .test_enable(scan_mode),
    .gated_clk(swap_timeout_clk)
  );

  always_ff @(posedge swap_timeout_clk or negedge rst_n) begin
    if (!rst_n) begin
      swap_timeout <= 16'd4096;
    end else begin
      swap_timeout <= request_data[15:0];
    end
  end

  // lms step
  tcf_clock_gate u_lms_step_gate (
    .clk(clk),
    .enable(lms_step_load),
    .test_enable(scan_mode),
    .gated_clk(lms_step_clk)
  );

  always_ff @(posedge lms_step_clk or negedge rst_n) begin
    if (!rst_n) begin
      lms_step <= 4'd8;
    end else begin
      lms_step <= request_data[3:0];
    end
  end

  // pedestals
  for (genvar c = 0; c < CHANNELS; c++) begin : g_pedestal
    tcf_clock_gate u_pedestal_gate (
      .clk(clk),
      .enable(pedestal_load[c]),
      .test_enable(scan_mode),
      .gated_clk(pedestal_clk[c])
    );

    logic [ADC_BITS-1:0] value;

    always_ff @(posedge pedestal_clk[c] or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= request_data[ADC_BITS-1:0];
      end
    end

    assign pedestals[c*ADC_BITS +: ADC_BITS] = value;
  end

  // bound flags, a new bound wins over a clear in the same cycle
  always_ff @(posedge free_running_clk or negedge rst_n) begin
    if (!rst_n) begin
      bound <= '0;
    end else begin
      bound <= (bound & ~((write_ok && hit_bound) ? request_data[CHANNELS-1:0] : '0)) | (pass_done ? bound_set : '0);
    end
  end

  // overrun count, saturating, and a drop in the clearing cycle still counts
  assign overrun_load = overrun_clear || (frame_overrun && overrun != 16'hffff);

  tcf_clock_gate u_overrun_gate (
    .clk(clk),
    .enable(overrun_load),
    .test_enable(scan_mode),
    .gated_clk(overrun_clk)
  );

  always_ff @(posedge overrun_clk or negedge rst_n) begin
    if (!rst_n) begin
      overrun <= '0;
    end else if (overrun_clear) begin
      overrun <= {15'd0, frame_overrun};
    end else begin
      overrun <= overrun + 16'd1;
    end
  end

  // pass count
  tcf_clock_gate u_pass_count_gate (
    .clk(clk),
    .enable(pass_done),
    .test_enable(scan_mode),
    .gated_clk(pass_count_clk)
  );

  always_ff @(posedge pass_count_clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_count <= '0;
    end else begin
      pass_count <= pass_count + 16'd1;
    end
  end

  // snapshot address and write data
  tcf_clock_gate u_snap_addr_gate (
    .clk(clk),
    .enable(snap_addr_load),
    .test_enable(scan_mode),
    .gated_clk(snap_addr_clk)
  );

  always_ff @(posedge snap_addr_clk or negedge rst_n) begin
    if (!rst_n) begin
      snap_pointer <= '0;
    end else begin
      snap_pointer <= request_data[9:0];
    end
  end

  tcf_clock_gate u_snap_wdata_lo_gate (
    .clk(clk),
    .enable(snap_wdata_lo_load),
    .test_enable(scan_mode),
    .gated_clk(snap_wdata_lo_clk)
  );

  always_ff @(posedge snap_wdata_lo_clk or negedge rst_n) begin
    if (!rst_n) begin
      snap_wdata_lo <= '0;
    end else begin
      snap_wdata_lo <= request_data;
    end
  end

  tcf_clock_gate u_snap_wdata_hi_gate (
    .clk(clk),
    .enable(snap_wdata_hi_load),
    .test_enable(scan_mode),
    .gated_clk(snap_wdata_hi_clk)
  );

  always_ff @(posedge snap_wdata_hi_clk or negedge rst_n) begin
    if (!rst_n) begin
      snap_wdata_hi <= '0;
    end else begin
      snap_wdata_hi <= request_data;
    end
  end

  assign snap_macro = snap_pointer[9:8];
  assign snap_address = snap_pointer[7:0];
  assign snap_write_data = {snap_wdata_hi, snap_wdata_lo};

  // snapshot command, held until the access is done
  tcf_clock_gate u_snap_command_gate (
    .clk(clk),
    .enable(snap_start),
    .test_enable(scan_mode),
    .gated_clk(snap_command_clk)
  );

  always_ff @(posedge snap_command_clk or negedge rst_n) begin
    if (!rst_n) begin
      snap_write <= 1'b0;
      snap_fields <= '0;
    end else begin
      snap_write <= request_data[0];
      snap_fields <= request_data[7:4];
    end
  end

  always_ff @(posedge free_running_clk or negedge rst_n) begin
    if (!rst_n) begin
      snap_request <= 1'b0;
      snap_pending <= 1'b0;
    end else begin
      snap_request <= snap_start;
      snap_pending <= snap_start || (snap_pending && !snap_done);
    end
  end

  // snapshot read data, captured in the done cycle
  assign snap_rdata_load = snap_pending && snap_done && !snap_write;

  tcf_clock_gate u_snap_rdata_gate (
    .clk(clk),
    .enable(snap_rdata_load),
    .test_enable(scan_mode),
    .gated_clk(snap_rdata_clk)
  );

  always_ff @(posedge snap_rdata_clk or negedge rst_n) begin
    if (!rst_n) begin
      snap_rdata <= '0;
    end else begin
      snap_rdata <= snap_read_data;
    end
  end

  // read data, one-hot on the registered decode
  always_comb begin
    read_value = '0;
    read_value |= {32{hit_ctrl}} & {29'd0, auto_load, adapt_enable, run};
    read_value |= {32{hit_status}} & {8'd0, window_valid, frozen, 4'd0, pass_index, write_bank, pass_busy, frame_busy};
    read_value |= {32{hit_bound}} & {24'd0, bound};
    read_value |= {32{hit_overrun}} & {16'd0, overrun};
    read_value |= {32{hit_det_thresh}} & {21'd0, det_threshold};
    read_value |= {32{hit_swap_timeout}} & {16'd0, swap_timeout};
    read_value |= {32{hit_lms_step}} & {28'd0, lms_step};
    read_value |= {32{hit_pass_cycles}} & {16'd0, pass_cycles};
    read_value |= {32{hit_swap_req}} & {24'd0, swap_request};
    read_value |= {32{hit_pass_count}} & {16'd0, pass_count};
    read_value |= {32{hit_pedestal}} & {22'd0, pedestals[word[2:0]*ADC_BITS +: ADC_BITS]};
    read_value |= {32{hit_snap_addr}} & {22'd0, snap_pointer};
    read_value |= {32{hit_snap_wdata_lo}} & snap_wdata_lo;
    read_value |= {32{hit_snap_wdata_hi}} & snap_wdata_hi;
    read_value |= {32{hit_snap_rdata_lo}} & snap_rdata[31:0];
    read_value |= {32{hit_snap_rdata_hi}} & snap_rdata[63:32];
  end

  // The answer is registered twice, so the read mux and the coefficient select each get a
  // whole cycle and the port is driven from a flop of its own.
  assign answer = (decoded && !snap_start) || (snap_pending && snap_done);

  tcf_clock_gate u_read_gate (
    .clk(clk),
    .enable(answer),
    .test_enable(scan_mode),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_word <= '0;
      coef_word <= '0;
      coef_hit <= 1'b0;
      read_ok <= 1'b0;
    end else begin
      read_word <= read_value;
      coef_word <= coef_read_data;
      coef_hit <= hit_active || hit_pending;
      read_ok <= decoded && !request_write && !access_error;
    end
  end

  always_ff @(posedge free_running_clk or negedge rst_n) begin
    if (!rst_n) begin
      answer_delayed <= 1'b0;
      error_delayed <= 1'b0;
    end else begin
      answer_delayed <= answer;
      error_delayed <= decoded && access_error;
    end
  end

  tcf_clock_gate u_answer_gate (
    .clk(clk),
    .enable(answer_delayed),
    .test_enable(scan_mode),
    .gated_clk(answer_clk)
  );

  always_ff @(posedge answer_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_rdata <= '0;
    end else if (!read_ok) begin
      cfg_rdata <= '0;
    end else if (coef_hit) begin
      cfg_rdata <= coef_word;
    end else begin
      cfg_rdata <= read_word;
    end
  end

  always_ff @(posedge free_running_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_ack <= 1'b0;
      cfg_err <= 1'b0;
    end else begin
      cfg_ack <= answer_delayed;
      cfg_err <= error_delayed;
    end
  end

  // The main root gate stays open while any free-running register of the slave can still
  // change, from the captured request until cfg_ack and cfg_err are low again.
  assign access_busy = request || decoded || acquisition_start || snap_request || snap_pending || answer_delayed
    || error_delayed || cfg_ack || cfg_err;

endmodule
