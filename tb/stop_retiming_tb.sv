`timescale 1ns / 1ps

// The top as it stood before the stop logic was retimed (adare_tcf_reference, from
// tests/cases/stop_retiming/reference) and the retimed top run side by side on the same pins, with
// stand-in partitions, and every output and every signal between the bridge, the packer and the
// zero suppression columns compared in every cycle of every clock.
module stop_retiming_tb;

  localparam int PARTITIONS = 4;
  localparam int CHANNELS = 32;
  localparam int ADC_WIDTH = 320;
  localparam int SCAN_WIDTH = 39;
  localparam int STOP_CYCLES = 63;
  localparam real LINK_PERIOD_NS = 12.5;
  localparam real DRIVE_SKEW_NS = 1.0;
  localparam real CORE_RESET_NS = 200.0;
  localparam real APB_RESET_NS = 200.0;
  localparam real LINK_RESET_NS = 50.0;
  localparam int APB_TIMEOUT_CYCLES = 256;
  localparam int ERRORS_PRINTED = 20;

  localparam logic [11:0] CTRL_BROADCAST = 12'h800;
  localparam logic [11:0] FRAME_COUNT = 12'hC08;
  localparam logic [11:0] ZS_CTRL = 12'hC10;
  localparam logic [11:0] ZS_THRESH = 12'hC40;
  localparam logic [11:0] DROP = 12'hCC0;

  localparam int APB_OK = 0;
  localparam int APB_ERROR = 1;
  localparam int APB_ABANDONED = 2;

  localparam int RESET_CORE = 0;
  localparam int RESET_APB = 1;
  localparam int RESET_LINK = 2;
  localparam int RESET_ALL = 3;

  logic core_clk = 1'b0;
  logic apb_clk = 1'b0;
  logic link_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic apb_rst_n = 1'b0;
  logic link_rst_n = 1'b0;
  logic [ADC_WIDTH-1:0] adc_data = '0;
  logic [3:0] adc_valid = '0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic link_ready = 1'b0;

  logic [31:0] reference_prdata;
  logic reference_pready;
  logic reference_pslverr;
  logic [31:0] reference_link_data;
  logic reference_link_valid;
  logic [SCAN_WIDTH-1:0] reference_scan_out;
  logic [31:0] retimed_prdata;
  logic retimed_pready;
  logic retimed_pslverr;
  logic [31:0] retimed_link_data;
  logic retimed_link_valid;
  logic [SCAN_WIDTH-1:0] retimed_scan_out;

  adare_tcf_reference reference (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .adc_data(adc_data),
    .adc_valid(adc_valid),
    .apb_clk(apb_clk),
    .apb_rst_n(apb_rst_n),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(reference_prdata),
    .apb_pready(reference_pready),
    .apb_pslverr(reference_pslverr),
    .link_clk(link_clk),
    .link_rst_n(link_rst_n),
    .link_data(reference_link_data),
    .link_valid(reference_link_valid),
    .link_ready(link_ready),
    .scan_mode(1'b0),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out(reference_scan_out)
  );

  adare_tcf retimed (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .adc_data(adc_data),
    .adc_valid(adc_valid),
    .apb_clk(apb_clk),
    .apb_rst_n(apb_rst_n),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(retimed_prdata),
    .apb_pready(retimed_pready),
    .apb_pslverr(retimed_pslverr),
    .link_clk(link_clk),
    .link_rst_n(link_rst_n),
    .link_data(retimed_link_data),
    .link_valid(retimed_link_valid),
    .link_ready(link_ready),
    .scan_mode(1'b0),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out(retimed_scan_out)
  );

  // run control
  int errors = 0;
  longint cycles = 400000;
  real core_period_ns = 7.272;
  real apb_period_ns = 50.0;
  logic [31:0] random_state = 32'h2468_ace1;

  function automatic logic [31:0] random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random_word() % limit);
  endfunction

  function automatic int random_between(int low, int high);
    return low + random_below(high - low + 1);
  endfunction

  function automatic void fail(string message);
    errors++;
    if (errors <= ERRORS_PRINTED)
      $display("ERROR at %0.3f ns: %s", $realtime, message);
  endfunction

  // clocks
  initial begin
    int seed;
    $assertoff;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period_ns));
    void'($value$plusargs("apb_period_ns=%f", apb_period_ns));
    void'($value$plusargs("cycles=%d", cycles));
    random_state = random_state ^ (32'(seed) * 32'h9e37_79b9);
    void'(random_word());
  end

  initial begin
    #0.001;
    forever begin
      core_clk = 1'b1;
      #(core_period_ns / 2.0);
      core_clk = 1'b0;
      #(core_period_ns / 2.0);
    end
  end

  initial begin
    #0.003;
    #(apb_period_ns * 0.37);
    forever begin
      apb_clk = 1'b1;
      #(apb_period_ns / 2.0);
      apb_clk = 1'b0;
      #(apb_period_ns / 2.0);
    end
  end

  initial begin
    #0.005;
    #(LINK_PERIOD_NS * 0.61);
    forever begin
      link_clk = 1'b1;
      #(LINK_PERIOD_NS / 2.0);
      link_clk = 1'b0;
      #(LINK_PERIOD_NS / 2.0);
    end
  end

  longint core_cycle = 0;
  always @(posedge core_clk) core_cycle <= core_cycle + 1;

  // resets, alone and together, each at its minimum length or up to twice it, asserted at a
  // random point of the clocks' phases
  int core_resets = 0;
  int apb_resets = 0;
  int link_resets = 0;
  int joint_resets = 0;
  logic resetting = 1'b0;

  task automatic pulse_reset(int kind);
    real length_ns;
    wait (!resetting);
    resetting = 1'b1;
    #(real'(random_below(1000)) / 100.0);
    case (kind)
      RESET_CORE: begin
        length_ns = CORE_RESET_NS * (1.0 + real'(random_below(100)) / 100.0);
        core_rst_n = 1'b0;
        #(length_ns);
        core_rst_n = 1'b1;
        core_resets++;
      end
      RESET_APB: begin
        length_ns = APB_RESET_NS * (1.0 + real'(random_below(100)) / 100.0);
        apb_rst_n = 1'b0;
        #(length_ns);
        apb_rst_n = 1'b1;
        apb_resets++;
      end
      RESET_LINK: begin
        length_ns = LINK_RESET_NS * (1.0 + real'(random_below(100)) / 100.0);
        link_rst_n = 1'b0;
        #(length_ns);
        link_rst_n = 1'b1;
        link_resets++;
      end
      default: begin
        length_ns = CORE_RESET_NS * (1.0 + real'(random_below(100)) / 100.0);
        core_rst_n = 1'b0;
        apb_rst_n = 1'b0;
        link_rst_n = 1'b0;
        #(length_ns);
        core_rst_n = 1'b1;
        #(real'(random_below(3000)) / 100.0);
        link_rst_n = 1'b1;
        #(real'(random_below(3000)) / 100.0);
        apb_rst_n = 1'b1;
        joint_resets++;
      end
    endcase
    resetting = 1'b0;
  endtask

  initial begin
    #(400.0);
    core_rst_n = 1'b1;
    #(real'(random_below(5000)) / 100.0);
    link_rst_n = 1'b1;
    #(real'(random_below(5000)) / 100.0);
    apb_rst_n = 1'b1;
    forever begin
      repeat (random_between(4000, 20000)) @(posedge core_clk);
      pulse_reset(random_below(4));
    end
  end

  // A reset a short random time after a RUN write lands in a stop count, a pending restart or a
  // plan.
  task automatic reset_soon();
    fork
      begin
        repeat (random_between(0, 80)) @(posedge core_clk);
        pulse_reset(random_below(4));
      end
    join_none
  endtask

  // apb master
  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output int status);
    int waits;
    rdata = '0;
    status = APB_ABANDONED;
    @(posedge apb_clk);
    #(DRIVE_SKEW_NS);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = wdata;
    @(posedge apb_clk);
    #(DRIVE_SKEW_NS);
    apb_penable = 1'b1;
    waits = 0;
    forever begin
      @(negedge apb_clk);
      if (!apb_rst_n)
        break;
      if (reference_pready) begin
        rdata = reference_prdata;
        status = reference_pslverr ? APB_ERROR : APB_OK;
        break;
      end
      waits++;
      if (waits > APB_TIMEOUT_CYCLES) begin
        fail($sformatf("apb access to %03h got no apb_pready", address));
        break;
      end
    end
    if (status != APB_ABANDONED)
      @(posedge apb_clk);
    #(DRIVE_SKEW_NS);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] data);
    int status;
    logic [31:0] unused;
    apb_access(1'b1, address, data, unused, status);
  endtask

  task automatic read(input logic [11:0] address);
    int status;
    logic [31:0] unused;
    apb_access(1'b0, address, '0, unused, status);
  endtask

  // configuration, written again after every core reset
  task automatic configure();
    write(ZS_CTRL, 32'd1);
    for (int channel = 0; channel < CHANNELS; channel++)
      write(ZS_THRESH + 12'(4 * channel), 32'(random_between(150, 1400)));
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  // RUN writes: stops with an early restart inside the stop count, restarts after it, starts after
  // the core root gate has closed, and partitions started and stopped alone
  int configured_resets = -1;
  logic broadcast_run = 1'b0;

  task automatic run_write(input logic [11:0] address, input logic value);
    write(address, {31'd0, value});
    if (random_below(6) == 0)
      reset_soon();
  endtask

  initial begin
    @(posedge apb_rst_n);
    forever begin
      int choice;
      if (configured_resets != core_resets + joint_resets) begin
        configured_resets = core_resets + joint_resets;
        configure();
      end
      choice = random_below(100);
      if (choice < 20) begin
        run_write(CTRL_BROADCAST, 1'b1);
        wait_cycles(random_between(200, 3000));
        run_write(CTRL_BROADCAST, 1'b0);
        run_write(CTRL_BROADCAST, 1'b1);
      end else if (choice < 35) begin
        run_write(CTRL_BROADCAST, 1'b1);
        wait_cycles(random_between(200, 3000));
        run_write(CTRL_BROADCAST, 1'b0);
        wait_cycles(random_between(0, 90));
        run_write(CTRL_BROADCAST, 1'b1);
      end else if (choice < 50) begin
        run_write(CTRL_BROADCAST, 1'b1);
        wait_cycles(random_between(200, 3000));
        run_write(CTRL_BROADCAST, 1'b0);
        wait_cycles(random_between(40, 900));
      end else if (choice < 62) begin
        run_write(CTRL_BROADCAST, 1'b0);
        wait_cycles(random_between(2500, 6000));
        run_write(CTRL_BROADCAST, 1'b1);
        wait_cycles(random_between(100, 1500));
      end else if (choice < 75) begin
        run_write({1'b0, 2'(random_below(PARTITIONS)), 9'h000}, random_below(2) == 1);
        wait_cycles(random_between(0, 1500));
      end else if (choice < 82) begin
        write({1'b0, 2'(random_below(PARTITIONS)), 9'h010}, random_word());
      end else if (choice < 90) begin
        read(random_below(2) == 0 ? FRAME_COUNT : DROP + 12'(4 * random_below(8)));
      end else if (choice < 94) begin
        write(DROP + 12'(4 * random_below(8)), '0);
      end else if (choice < 97) begin
        write(ZS_THRESH + 12'(4 * random_below(CHANNELS)), 32'(random_between(150, 1400)));
      end else begin
        write(12'(random_below(4096)), random_word());
      end
    end
  end

  // frames every 28 cycles, a baseline with pulses of 1 to 24 frames on random channels
  int pulse_left [CHANNELS];

  initial begin
    foreach (pulse_left[channel])
      pulse_left[channel] = 0;
    forever begin
      @(posedge core_clk);
      #(DRIVE_SKEW_NS);
      for (int channel = 0; channel < CHANNELS; channel++) begin
        int code;
        if (pulse_left[channel] == 0 && random_below(30) == 0)
          pulse_left[channel] = random_between(1, 24);
        if (pulse_left[channel] > 0) begin
          code = random_between(600, 1023);
          pulse_left[channel]--;
        end else begin
          code = random_between(508, 516);
        end
        adc_data[channel * 10 +: 10] = 10'(code);
      end
      adc_valid = 4'hf;
      @(posedge core_clk);
      #(DRIVE_SKEW_NS);
      adc_valid = 4'h0;
      repeat (26) @(posedge core_clk);
    end
  end

  // link_ready, high, random or low in stretches, so that the FIFO fills and clusters drop
  initial begin
    int mode;
    forever begin
      mode = random_below(20);
      repeat (random_between(200, 3000)) begin
        @(posedge link_clk);
        #(DRIVE_SKEW_NS);
        link_ready = mode < 12 ? 1'b1 : (mode < 17 ? random_below(2) == 1 : 1'b0);
      end
    end
  end

  // comparisons
  function automatic void compare(string name, logic [1023:0] value, logic [1023:0] expected);
    if (value !== expected)
      fail($sformatf("cycle %0d: %s is %0h, reference %0h", core_cycle, name, value, expected));
  endfunction

  always @(negedge apb_clk) begin
    compare("apb_prdata", 1024'(retimed_prdata), 1024'(reference_prdata));
    compare("apb_pready", 1024'(retimed_pready), 1024'(reference_pready));
    compare("apb_pslverr", 1024'(retimed_pslverr), 1024'(reference_pslverr));
  end

  always @(negedge link_clk) begin
    compare("link_data", 1024'(retimed_link_data), 1024'(reference_link_data));
    compare("link_valid", 1024'(retimed_link_valid), 1024'(reference_link_valid));
  end

  logic [PARTITIONS-1:0] restart_flags;

  assign restart_flags = {retimed.gen_suppress[3].u_zero_suppress.restarting,
                          retimed.gen_suppress[2].u_zero_suppress.restarting,
                          retimed.gen_suppress[1].u_zero_suppress.restarting,
                          retimed.gen_suppress[0].u_zero_suppress.restarting};

  always @(negedge core_clk) begin
    compare("scan_out", 1024'(retimed_scan_out), 1024'(reference_scan_out));
    for (int column = 0; column < PARTITIONS; column++) begin
      if (restart_flags[column] !== reference.restarting)
        fail($sformatf("cycle %0d: restart flag of column %0d is %b, reference %b", core_cycle, column,
                       restart_flags[column], reference.restarting));
    end
    compare("packer RUN copy", 1024'(retimed.u_packer.run), 1024'(reference.acquisition_run));
    compare("acquisition_run", 1024'(retimed.acquisition_run), 1024'(reference.acquisition_run));
    compare("stopped", 1024'(retimed.u_packer.stopped), 1024'(reference.u_packer.stopped));
    compare("stop_count", 1024'(retimed.u_packer.stop_count), 1024'(reference.u_packer.stop_count));
    compare("core_root_enable", 1024'(retimed.core_root_enable), 1024'(reference.core_root_enable));
    compare("link_root_enable", 1024'(retimed.link_root_enable), 1024'(reference.link_root_enable));
    compare("apb_root_enable", 1024'(retimed.apb_root_enable), 1024'(reference.apb_root_enable));
    compare("stream_enable", 1024'(retimed.stream_enable), 1024'(reference.stream_enable));
    compare("packer_busy", 1024'(retimed.packer_busy), 1024'(reference.packer_busy));
    compare("plan_open_word", 1024'(retimed.plan_open_word), 1024'(reference.plan_open_word));
    compare("plan_new_cluster", 1024'(retimed.plan_new_cluster), 1024'(reference.plan_new_cluster));
    compare("item_last", 1024'(retimed.item_last), 1024'(reference.item_last));
    compare("item_pre_count", 1024'(retimed.item_pre_count), 1024'(reference.item_pre_count));
    compare("item_release", 1024'(retimed.item_release), 1024'(reference.item_release));
    compare("sample", 1024'(retimed.sample), 1024'(reference.sample));
    compare("history1", 1024'(retimed.history1), 1024'(reference.history1));
    compare("history2", 1024'(retimed.history2), 1024'(reference.history2));
    compare("admitted", 1024'(retimed.admitted), 1024'(reference.admitted));
    compare("admit_set", 1024'(retimed.admit_set), 1024'(reference.admit_set));
    compare("admit_clear", 1024'(retimed.admit_clear), 1024'(reference.admit_clear));
    compare("hold_clear", 1024'(retimed.hold_clear), 1024'(reference.hold_clear));
    compare("drop_event", 1024'(retimed.drop_event), 1024'(reference.drop_event));
    compare("word", 1024'(retimed.word), 1024'(reference.word));
    compare("word_valid", 1024'(retimed.word_valid), 1024'(reference.word_valid));
    compare("fifo_level", 1024'(retimed.fifo_level), 1024'(reference.fifo_level));
    compare("head sample_q", 1024'({retimed.u_packer.gen_group[3].sample_q, retimed.u_packer.gen_group[2].sample_q,
                                    retimed.u_packer.gen_group[1].sample_q, retimed.u_packer.gen_group[0].sample_q}),
            1024'({reference.u_packer.gen_group[3].sample_q, reference.u_packer.gen_group[2].sample_q,
                   reference.u_packer.gen_group[1].sample_q, reference.u_packer.gen_group[0].sample_q}));
    compare("head pre_count_q", 1024'({retimed.u_packer.gen_group[3].pre_count_q,
                                       retimed.u_packer.gen_group[2].pre_count_q,
                                       retimed.u_packer.gen_group[1].pre_count_q,
                                       retimed.u_packer.gen_group[0].pre_count_q}),
            1024'({reference.u_packer.gen_group[3].pre_count_q, reference.u_packer.gen_group[2].pre_count_q,
                   reference.u_packer.gen_group[1].pre_count_q, reference.u_packer.gen_group[0].pre_count_q}));
  end

  // what the run reached, from the reference's own state
  int stops = 0;
  int first_starts = 0;
  int early_restarts = 0;
  int late_restarts = 0;
  int closed_starts = 0;
  int stop_writes = 0;
  int restart_plans = 0;
  int resets_in_stop = 0;
  int resets_restarting = 0;
  int words = 0;
  logic run_before = 1'b0;
  logic core_reset_before = 1'b1;
  logic restarting_before = 1'b0;
  logic [5:0] stop_count_before = '0;

  always @(negedge core_clk) begin
    logic run_now;
    run_now = reference.acquisition_run;
    if (run_before && !run_now && reference.core_reset_n)
      stops++;
    if (!run_before && run_now) begin
      if (!reference.u_packer.stopped)
        first_starts++;
      else if (reference.u_packer.stop_count != 6'd0)
        early_restarts++;
      else
        late_restarts++;
      if (!reference.core_root_enable)
        closed_starts++;
    end
    if (reference.u_packer.stop_write && reference.core_root_enable)
      stop_writes++;
    if (reference.restarting && reference.plan_strobe && reference.core_root_enable)
      restart_plans++;
    // the reset clears the state at once, so it is judged from the cycle before
    if (core_reset_before && !reference.core_reset_n) begin
      if (stop_count_before != 6'd0 && !run_before)
        resets_in_stop++;
      if (restarting_before)
        resets_restarting++;
    end
    if (reference.word_valid)
      words++;
    run_before = run_now;
    core_reset_before = reference.core_reset_n;
    restarting_before = reference.restarting;
    stop_count_before = reference.u_packer.stop_count;
  end

  function automatic void require(string name, int value);
    $display("FIGURE %s %0d", name, value);
    if (value == 0)
      fail($sformatf("the run reached no %s", name));
  endfunction

  initial begin
    #1.0;
    wait (core_cycle >= cycles);
    $display("FIGURE cycles %0d", core_cycle);
    require("stops", stops);
    require("first_starts", first_starts);
    require("early_restarts", early_restarts);
    require("late_restarts", late_restarts);
    require("closed_gate_starts", closed_starts);
    require("stop_writes", stop_writes);
    require("restart_plans", restart_plans);
    require("core_resets", core_resets);
    require("apb_resets", apb_resets);
    require("link_resets", link_resets);
    require("joint_resets", joint_resets);
    require("resets_in_stop", resets_in_stop);
    require("resets_restarting", resets_restarting);
    require("words", words);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d mismatches", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
