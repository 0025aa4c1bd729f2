module tcf_bridge_reference #(
  parameter int PARTITIONS = 4
) (
  input  logic                       apb_clk,
  input  logic                       apb_always_on_clk,
  input  logic                       apb_rst_n,
  input  logic                       core_clk,
  input  logic                       core_rst_n,
  input  logic                       scan_mode,

  input  logic                       apb_psel,
  input  logic                       apb_penable,
  input  logic                       apb_pwrite,
  input  logic [11:0]                apb_paddr,
  input  logic [31:0]                apb_pwdata,
  output logic [31:0]                apb_prdata,
  output logic                       apb_pready,
  output logic                       apb_pslverr,

  output logic [PARTITIONS-1:0]      cfg_req,
  output logic                       cfg_write,
  output logic [8:0]                 cfg_addr,
  output logic [31:0]                cfg_wdata,
  input  logic [PARTITIONS-1:0]      cfg_ack,
  input  logic [PARTITIONS-1:0]      cfg_err,
  input  logic [PARTITIONS-1:0][31:0] cfg_rdata,

  output logic                       top_req,
  output logic [7:0]                 top_addr,
  input  logic                       top_ack,
  input  logic                       top_err,
  input  logic [31:0]                top_rdata,

  output logic                       acquisition_run,
  output logic                       top_busy,
  output logic                       apb_root_enable
);

  typedef enum logic [2:0] {
    CORE_IDLE,
    CORE_CHECK,
    CORE_ISSUE,
    CORE_WAIT,
    CORE_ACK
  } core_state_t;

  logic                  request;
  logic                  request_write;
  logic [11:0]           request_address;
  logic [31:0]           request_data;
  logic                  request_seen;
  logic                  acknowledge;
  logic                  response_error;
  logic [31:0]           response_data;

  logic                  free_running_clk;
  core_state_t           state;
  logic                  check_done;
  logic [11:0]           command_address;
  logic                  command_clk;
  logic                  command_load;
  logic [PARTITIONS-1:0] pending;
  logic                  top_pending;
  logic [PARTITIONS-1:0] partition_ack;
  logic [PARTITIONS-1:0] partition_err;
  logic [PARTITIONS-1:0][31:0] partition_rdata;
  logic [PARTITIONS-1:0] answered;
  logic                  all_answered;
  logic                  answer_error;
  logic [31:0]           answer_data;
  logic                  aligned;
  logic                  to_partition;
  logic                  to_broadcast;
  logic                  to_top;
  logic [1:0]            partition_index;
  logic                  response_clk;
  logic                  response_load;
  logic                  control_write;
  logic [PARTITIONS-1:0] run_copy;

  // APB side
  tcf_apb_slave u_apb_slave (
    .clk(apb_clk),
    .always_on_clk(apb_always_on_clk),
    .rst_n(apb_rst_n),
    .scan_mode(scan_mode),
    .core_reset_n(core_rst_n),
    .psel(apb_psel),
    .penable(apb_penable),
    .pwrite(apb_pwrite),
    .paddr(apb_paddr),
    .pwdata(apb_pwdata),
    .prdata(apb_prdata),
    .pready(apb_pready),
    .pslverr(apb_pslverr),
    .request(request),
    .request_write(request_write),
    .request_address(request_address),
    .request_data(request_data),
    .acknowledge(acknowledge),
    .response_error(response_error),
    .response_data(response_data),
    .root_enable(apb_root_enable)
  );

  // core side
  tcf_sync #(
    .WIDTH(1)
  ) u_request_sync (
    .clk(core_clk),
    .clock_enable(1'b1),
    .rst_n(core_rst_n),
    .scan_mode(scan_mode),
    .async_in(request),
    .sync_out(request_seen)
  );

  // The command is taken as soon as the request is seen, and used only if the
  // request is still seen three cycles later. An APB reset clears the request and
  // the held command together, and by then the synchronizer shows it free of
  // metastability, so a command taken after that reset is never used.
  assign command_load = (state == CORE_IDLE) && request_seen;

  tcf_clock_gate u_command_gate (
    .clk(core_clk),
    .enable(command_load),
    .test_enable(scan_mode),
    .gated_clk(command_clk)
  );

  always_ff @(posedge command_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cfg_write <= 1'b0;
      command_address <= '0;
      cfg_wdata <= '0;
    end else begin
      cfg_write <= request_write;
      command_address <= request_address;
      cfg_wdata <= request_data;
    end
  end

  assign cfg_addr = command_address[8:0];
  assign top_addr = command_address[7:0];

  // address map
  assign aligned = command_address[1:0] == 2'd0;
  assign to_partition = !command_address[11];
  assign to_broadcast = command_address[11:9] == 3'b100;
  assign to_top = command_address[11:8] == 4'hc;
  assign partition_index = command_address[10:9];

  // handshake state and answer flags, below a gate held open
  tcf_clock_gate u_free_running_gate (
    .clk(core_clk),
    .enable(1'b1),
    .test_enable(scan_mode),
    .gated_clk(free_running_clk)
  );

  // partition answers, registered on their way along the strip
  always_ff @(posedge free_running_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      partition_ack <= '0;
    end else begin
      partition_ack <= cfg_ack;
    end
  end

  for (genvar partition = 0; partition < PARTITIONS; partition++) begin : gen_answer
    logic answer_clk;

    tcf_clock_gate u_answer_gate (
      .clk(core_clk),
      .enable(cfg_ack[partition]),
      .test_enable(scan_mode),
      .gated_clk(answer_clk)
    );

    always_ff @(posedge answer_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        partition_err[partition] <= 1'b0;
        partition_rdata[partition] <= '0;
      end else begin
        partition_err[partition] <= cfg_err[partition];
        partition_rdata[partition] <= cfg_rdata[partition];
      end
    end
  end

  // answers
  assign answered = partition_ack & pending;
  assign all_answered = ((pending & ~partition_ack) == '0) && (!top_pending || top_ack);

  always_comb begin
    answer_error = 1'b0;
    answer_data = '0;
    for (int partition = 0; partition < PARTITIONS; partition++) begin
      if (answered[partition]) begin
        answer_error = answer_error | partition_err[partition];
        answer_data = answer_data | partition_rdata[partition];
      end
    end
    if (top_pending && top_ack) begin
      answer_error = answer_error | top_err;
      answer_data = answer_data | top_rdata;
    end
  end

  // a write of a partition's CTRL word, whose bit 0 is RUN
  assign control_write = cfg_write && (command_address[8:2] == 7'd0);

  always_ff @(posedge free_running_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      state <= CORE_IDLE;
      check_done <= 1'b0;
      cfg_req <= '0;
      top_req <= 1'b0;
      pending <= '0;
      top_pending <= 1'b0;
      acknowledge <= 1'b0;
      response_error <= 1'b0;
      run_copy <= '0;
    end else begin
      cfg_req <= '0;
      top_req <= 1'b0;
      case (state)
        CORE_IDLE: begin
          check_done <= 1'b0;
          if (request_seen) begin
            state <= CORE_CHECK;
          end
        end
        CORE_CHECK: begin
          check_done <= 1'b1;
          if (!request_seen) begin
            state <= CORE_IDLE;
          end else if (check_done) begin
            state <= CORE_ISSUE;
          end
        end
        CORE_ISSUE: begin
          response_error <= 1'b0;
          if (!request_seen) begin
            state <= CORE_IDLE;
          end else if (!aligned) begin
            response_error <= 1'b1;
            acknowledge <= 1'b1;
            state <= CORE_ACK;
          end else if (to_partition) begin
            cfg_req[partition_index] <= 1'b1;
            pending[partition_index] <= 1'b1;
            if (control_write) begin
              run_copy[partition_index] <= cfg_wdata[0];
            end
            state <= CORE_WAIT;
          end else if (to_broadcast && cfg_write) begin
            cfg_req <= '1;
            pending <= '1;
            if (control_write) begin
              run_copy <= {PARTITIONS{cfg_wdata[0]}};
            end
            state <= CORE_WAIT;
          end else if (to_top) begin
            top_req <= 1'b1;
            top_pending <= 1'b1;
            state <= CORE_WAIT;
          end else begin
            response_error <= 1'b1;
            acknowledge <= 1'b1;
            state <= CORE_ACK;
          end
        end
        CORE_WAIT: begin
          pending <= pending & ~partition_ack;
          if (top_ack) begin
            top_pending <= 1'b0;
          end
          response_error <= response_error | answer_error;
          if (all_answered) begin
            acknowledge <= 1'b1;
            state <= CORE_ACK;
          end
        end
        default: begin
          if (!request_seen) begin
            acknowledge <= 1'b0;
            state <= CORE_IDLE;
          end
        end
      endcase
    end
  end

  // The copy of each partition's RUN bit changes with the edge that issues the
  // write, two cycles ahead of the partition's own, so the top's stream gates are
  // open before the first frame of a restart.
  assign acquisition_run = |run_copy;

  // The top registers lie below the top's core root gate, which must be open from the edge
  // after the request is issued until the edge after the answer.
  assign top_busy = ((state == CORE_ISSUE) && to_top) || top_pending;

  // read data of the one partition or the top registers; a broadcast write returns no data
  assign response_load = (state == CORE_ISSUE) || ((state == CORE_WAIT) && ((|answered) || (top_pending && top_ack)));

  tcf_clock_gate u_response_gate (
    .clk(core_clk),
    .enable(response_load),
    .test_enable(scan_mode),
    .gated_clk(response_clk)
  );

  always_ff @(posedge response_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      response_data <= '0;
    end else if (state == CORE_ISSUE) begin
      response_data <= '0;
    end else begin
      response_data <= response_data | answer_data;
    end
  end

endmodule
