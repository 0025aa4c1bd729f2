module tcf_apb_slave (
  input  logic        clk,
  input  logic        always_on_clk,
  input  logic        rst_n,
  input  logic        scan_mode,
  input  logic        core_reset_n,

  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  output logic        request,
  output logic        request_write,
  output logic [11:0] request_address,
  output logic [31:0] request_data,
  input  logic        acknowledge,
  input  logic        response_error,
  input  logic [31:0] response_data,

  output logic        root_enable
);

  typedef enum logic [2:0] {
    APB_SETTLE,
    APB_IDLE,
    APB_REQUEST,
    APB_CONFIRM,
    APB_RESPOND,
    APB_RELEASE
  } apb_state_t;

  localparam int APB_HOLD_CYCLES = 2;

  logic       free_running_clk;
  apb_state_t state;
  logic       core_alive;
  logic       acknowledge_seen;
  logic [1:0] settle;
  logic [1:0] confirm;
  logic       lost;
  logic       start;
  logic       withdraw;
  logic       capture;
  logic       leaving;
  logic       busy;
  logic       error_hold;
  logic       hold_clk;
  logic       request_clk;
  logic       read_clk;

  // core reset and acknowledge, seen in this domain
  tcf_sync #(
    .WIDTH(2)
  ) u_core_sync (
    .clk(always_on_clk),
    .clock_enable(1'b1),
    .rst_n(rst_n),
    .scan_mode(scan_mode),
    .async_in({core_reset_n, acknowledge}),
    .sync_out({core_alive, acknowledge_seen})
  );

  // A transfer is taken in its setup cycle, or in its access phase when the previous
  // handshake was still closing. The request and the command are registered on the always-on
  // branch, so a setup phase that finds this side asleep starts the handshake at the same edge
  // as before. The access logic wakes at the next edge and takes over a request raised while
  // it slept in its idle state.
  assign start = (state == APB_IDLE) && !request && psel && core_alive;
  assign withdraw = (request && !core_alive && ((state == APB_IDLE) || (state == APB_REQUEST)))
                    || ((state == APB_CONFIRM) && confirm[1]);
  assign capture = (state == APB_REQUEST) && acknowledge_seen && core_alive;

  // request held stable for the core side while request is high
  tcf_clock_gate u_hold_gate (
    .clk(always_on_clk),
    .enable(start),
    .test_enable(scan_mode),
    .gated_clk(hold_clk)
  );

  always_ff @(posedge hold_clk or negedge rst_n) begin
    if (!rst_n) begin
      request_write <= 1'b0;
      request_address <= '0;
      request_data <= '0;
    end else begin
      request_write <= pwrite;
      request_address <= paddr;
      request_data <= pwdata;
    end
  end

  // request level
  tcf_clock_gate u_request_gate (
    .clk(always_on_clk),
    .enable(start || withdraw),
    .test_enable(scan_mode),
    .gated_clk(request_clk)
  );

  always_ff @(posedge request_clk or negedge rst_n) begin
    if (!rst_n) begin
      request <= 1'b0;
    end else begin
      request <= start;
    end
  end

  // read data, taken one cycle after the acknowledge is seen so that it was stable for a cycle
  tcf_clock_gate u_read_gate (
    .clk(clk),
    .enable(capture || (state == APB_CONFIRM)),
    .test_enable(scan_mode),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      prdata <= '0;
    end else if (state == APB_CONFIRM) begin
      if (!(acknowledge_seen && core_alive)) begin
        prdata <= '0;
      end
    end else begin
      prdata <= response_data;
    end
  end

  // handshake state, below a gate held open
  tcf_clock_gate u_free_running_gate (
    .clk(clk),
    .enable(1'b1),
    .test_enable(scan_mode),
    .gated_clk(free_running_clk)
  );

  // A core reset can clear the response while the acknowledge is still in the
  // synchronizer, so the acknowledge must still be seen, and the core alive, in each of
  // the three cycles after the response was taken. A reset that fell before the taking
  // edge reaches the synchronizer's output by the third, even when its first stage
  // resolves late. One cycle was not enough: a read during a core reset completed
  // without an error and returned 0 (the bridge reset sweep of the top bench).
  always_ff @(posedge free_running_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= APB_SETTLE;
      settle <= '0;
      pready <= 1'b0;
      pslverr <= 1'b0;
      error_hold <= 1'b0;
      confirm <= '0;
      lost <= 1'b0;
    end else begin
      case (state)
        APB_SETTLE: begin
          settle <= {settle[0], 1'b1};
          if (settle[1] && !acknowledge_seen) begin
            state <= APB_IDLE;
          end
        end
        APB_IDLE: begin
          if (request && !core_alive) begin
            pready <= 1'b1;
            pslverr <= 1'b1;
            state <= APB_RESPOND;
          end else if (request) begin
            state <= APB_REQUEST;
          end else if (psel && penable && !core_alive) begin
            pready <= 1'b1;
            pslverr <= 1'b1;
            state <= APB_RESPOND;
          end else if (start) begin
            state <= APB_REQUEST;
          end
        end
        APB_REQUEST: begin
          if (!core_alive) begin
            pready <= 1'b1;
            pslverr <= 1'b1;
            state <= APB_RESPOND;
          end else if (capture) begin
            error_hold <= response_error;
            confirm <= '0;
            lost <= 1'b0;
            state <= APB_CONFIRM;
          end
        end
        APB_CONFIRM: begin
          confirm <= {confirm[0], 1'b1};
          lost <= lost || !(acknowledge_seen && core_alive);
          if (confirm[1]) begin
            pready <= 1'b1;
            pslverr <= error_hold || lost || !(acknowledge_seen && core_alive);
            state <= APB_RESPOND;
          end
        end
        APB_RESPOND: begin
          pready <= 1'b0;
          pslverr <= 1'b0;
          state <= APB_RELEASE;
        end
        default: begin
          if (!acknowledge_seen) begin
            state <= APB_IDLE;
          end
        end
      endcase
    end
  end

  // root enable
  // The access logic needs edges while a transfer is selected and until the handshake has
  // closed, and not at the edge after it returns to its idle state.
  assign leaving = ((state == APB_RELEASE) || ((state == APB_SETTLE) && settle[1])) && !acknowledge_seen;
  assign busy = (state != APB_IDLE) && !leaving;

  tcf_domain_enable #(
    .HOLD_CYCLES(APB_HOLD_CYCLES)
  ) u_apb_enable (
    .clk(always_on_clk),
    .rst_n(rst_n),
    .scan_mode(scan_mode),
    .released(core_alive),
    .run(1'b0),
    .work(psel || busy),
    .enable(root_enable)
  );

endmodule
