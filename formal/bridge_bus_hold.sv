module bridge_bus_hold (
  input  logic                global_clock,
  input  logic                apb_clk,
  input  logic                apb_rst_n,
  input  logic                core_rst_n,
  input  logic                scan_mode,

  input  logic                apb_psel,
  input  logic                apb_penable,
  input  logic                apb_pwrite,
  input  logic [11:0]         apb_paddr,
  input  logic [31:0]         apb_pwdata,

  input  logic [3:1]          other_ack,
  input  logic [3:1]          other_err,
  input  logic [3:1][31:0]    other_rdata,
  input  logic                top_ack,
  input  logic                top_err,
  input  logic [31:0]         top_rdata,

  input  logic                frame_busy,
  input  logic                frame_overrun,
  input  logic                pass_busy,
  input  logic                write_bank,
  input  logic                pass_index,
  input  logic [7:0]          frozen,
  input  logic [7:0]          window_valid,
  input  logic                pass_done,
  input  logic [7:0]          bound_set,
  input  logic [15:0]         pass_cycles,
  input  logic [31:0]         coef_read_data,
  input  logic [7:0]          swap_request,
  input  logic                snap_done,
  input  logic [63:0]         snap_read_data,
  input  logic                adapt_active
);

  localparam int REQUEST_DELAY = 3;
  localparam int MULTICYCLE = 2;
  localparam int AGE_LIMIT = 15;

  // bridge state encoding
  localparam logic [2:0] CORE_IDLE = 3'd0;
  localparam logic [2:0] CORE_WAIT = 3'd3;

  logic        core_clk;
  logic        first_step = 1'b1;

  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic [3:0]  cfg_req;
  logic [3:0]  cfg_ack;
  logic [3:0]  cfg_err;
  logic [3:0][31:0] cfg_rdata;
  logic        cfg_write;
  logic [8:0]  cfg_addr;
  logic [31:0] cfg_wdata;
  logic        top_req;
  logic [7:0]  top_addr;
  logic        top_busy;
  logic        apb_root_enable;
  logic        apb_main_clk;
  logic        apb_always_on_clk;

  logic [11:0] address_before;
  logic [31:0] wdata_before;
  logic        write_before;
  logic [3:0]  age_before;
  logic        open_before;
  logic        requested;
  logic        command_changed;
  logic        request_open;
  logic [3:0]  age;

  logic        always_on_clk;
  logic        main_clk;
  logic        main_enable;
  logic        partition_reset_n;
  logic        access_busy;
  logic        run;
  logic        copy_current;
  logic        request_before;
  logic        asleep_before;
  logic        woken;

  // The .sby turns the flops on global_clock into flops on the solver's step, so the core
  // clock toggles at every step while apb_clk is free.
  always_ff @(posedge global_clock) begin
    core_clk <= !core_clk;
    first_step <= 1'b0;
  end

  // the APB side's root gates as the top has them, so a sleeping APB side is part of the proof
  tcf_clock_gate u_apb_root_gate (
    .clk(apb_clk),
    .enable(apb_root_enable),
    .test_enable(scan_mode),
    .gated_clk(apb_main_clk)
  );

  tcf_clock_gate u_apb_always_on_gate (
    .clk(apb_clk),
    .enable(1'b1),
    .test_enable(scan_mode),
    .gated_clk(apb_always_on_clk)
  );

  tcf_bridge u_bridge (
    .apb_clk(apb_main_clk),
    .apb_always_on_clk(apb_always_on_clk),
    .apb_rst_n(apb_rst_n),
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .scan_mode(scan_mode),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .cfg_req(cfg_req),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_err(cfg_err),
    .cfg_rdata(cfg_rdata),
    .top_req(top_req),
    .top_addr(top_addr),
    .top_ack(top_ack),
    .top_err(top_err),
    .top_rdata(top_rdata),
    .acquisition_run(),
    .acquisition_run_next(),
    .top_busy(top_busy),
    .apb_root_enable(apb_root_enable)
  );

  // Partition 0 with its register slave, root enable and root gates, wired as tcf_partition wires
  // them. The rest of the partition drives the slave's status and snapshot inputs freely.
  assign cfg_ack[3:1] = other_ack;
  assign cfg_err[3:1] = other_err;
  assign cfg_rdata[3:1] = other_rdata;

  tcf_clock_gate u_always_on_gate (
    .clk(core_clk),
    .enable(1'b1),
    .test_enable(scan_mode),
    .gated_clk(always_on_clk)
  );

  tcf_clock_gate u_root_gate (
    .clk(core_clk),
    .enable(main_enable),
    .test_enable(scan_mode),
    .gated_clk(main_clk)
  );

  tcf_reset_sync u_reset_sync (
    .clk(always_on_clk),
    .async_rst_n(core_rst_n),
    .scan_mode(scan_mode),
    .sync_rst_n(partition_reset_n)
  );

  tcf_root_enable u_root_enable (
    .clk(always_on_clk),
    .rst_n(partition_reset_n),
    .scan_mode(scan_mode),
    .cfg_req(cfg_req[0]),
    .run(run),
    .frame_busy(frame_busy),
    .adapt_active(adapt_active),
    .access_busy(access_busy),
    .main_enable(main_enable)
  );

  tcf_part_regs u_part_regs (
    .clk(main_clk),
    .always_on_clk(always_on_clk),
    .rst_n(partition_reset_n),
    .scan_mode(scan_mode),
    .cfg_req(cfg_req[0]),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack[0]),
    .cfg_err(cfg_err[0]),
    .cfg_rdata(cfg_rdata[0]),
    .access_busy(access_busy),
    .run(run),
    .acquisition_start(),
    .adapt_enable(),
    .auto_load(),
    .det_threshold(),
    .swap_timeout(),
    .lms_step(),
    .pedestals(),
    .frame_busy(frame_busy),
    .frame_overrun(frame_overrun),
    .pass_busy(pass_busy),
    .write_bank(write_bank),
    .pass_index(pass_index),
    .frozen(frozen),
    .window_valid(window_valid),
    .pass_done(pass_done),
    .bound_set(bound_set),
    .pass_cycles(pass_cycles),
    .coef_write(),
    .coef_slot(),
    .coef_pending(),
    .coef_data(),
    .coef_read_data(coef_read_data),
    .swap_write(),
    .swap_request(swap_request),
    .snap_request(),
    .snap_write(),
    .snap_macro(),
    .snap_address(),
    .snap_fields(),
    .snap_write_data(),
    .snap_done(snap_done),
    .snap_read_data(snap_read_data)
  );

  // environment
  // Mission mode only, since scan_mode opens every clock gate. Both resets are asserted in
  // the first step and free afterwards.
  always_comb begin
    assume (!scan_mode);
    if (first_step) begin
      assume (!core_rst_n);
      assume (!apb_rst_n);
    end
  end

  // age of the command, in core cycles since its registers last changed
  assign command_changed = {u_bridge.command_address, cfg_wdata, cfg_write} != {address_before, wdata_before, write_before};
  assign request_open = (u_bridge.state != CORE_IDLE) || (u_bridge.pending != '0) || u_bridge.top_pending;

  always_comb begin
    if (!core_rst_n || command_changed) begin
      age = '0;
    end else if (age_before == AGE_LIMIT) begin
      age = age_before;
    end else begin
      age = age_before + 1'b1;
    end
  end

  // A core reset clears the command and abandons any request, in the partitions too, so the
  // reference values restart with it.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      address_before <= '0;
      wdata_before <= '0;
      write_before <= 1'b0;
      age_before <= '0;
      open_before <= 1'b0;
      requested <= 1'b0;
      request_before <= 1'b0;
      asleep_before <= 1'b0;
      woken <= 1'b0;
    end else begin
      address_before <= u_bridge.command_address;
      wdata_before <= cfg_wdata;
      write_before <= cfg_write;
      age_before <= age;
      open_before <= request_open;
      requested <= requested || (cfg_req != '0);
      request_before <= u_part_regs.request;
      asleep_before <= !main_enable;
      woken <= woken || (u_part_regs.request && asleep_before);
    end
  end

  // bus properties
  always_comb begin
    request_age: assert ((cfg_req == '0) || (age >= REQUEST_DELAY));
    held_while_open: assert (!(command_changed && open_before));
  end

  // The slave takes its copy of the bus into registers below the main gate in the cycles in which
  // the request or the decode strobe is high, and decodes exactly one cycle after its request.
  // The copy must then hold the bus as it has stood for the two cycles of the multicycle path,
  // and the main gate must be open at the edge that ends every cycle of an access, also when the
  // request is the one that wakes the partition.
  assign copy_current = {u_part_regs.request_address, u_part_regs.request_data, u_part_regs.request_write}
    == {cfg_addr, cfg_wdata, cfg_write};

  always_comb begin
    if (partition_reset_n && (u_part_regs.request || u_part_regs.decoded)) begin
      copy_settled: assert (copy_current && (age >= MULTICYCLE));
    end
    if (partition_reset_n) begin
      decode_after_request: assert (u_part_regs.decoded == request_before);
    end
    if (partition_reset_n && access_busy) begin
      gate_open: assert (main_enable);
    end
  end

  // Induction needs the rule that answers are awaited only in CORE_WAIT. The request's age
  // needs no such help, since the three cycles before a request lie within the induction depth.
  always_comb begin
    answers_awaited: assert (((u_bridge.pending == '0) && !u_bridge.top_pending) || (u_bridge.state == CORE_WAIT));
  end

  // reachability
  always_comb begin
    request_at_delay: cover ((cfg_req != '0) && (age == REQUEST_DELAY));
    command_after_answer: cover (requested && command_changed);
    decode_after_wake: cover (u_part_regs.request && asleep_before);
    answer_after_wake: cover (woken && cfg_ack[0]);
  end

endmodule
