`timescale 1ns / 1ps

module adare_tcf_gates_tb;

  localparam int CHANNELS = 32;
  localparam int ADC_WIDTH = 320;
  localparam int FRAME_CYCLES = 28;
  localparam int MAX_OPS = 4096;
  localparam int MAX_FRAMES = 512;
  localparam int MAX_WORDS = 4096;
  localparam int CLUSTER_MAX_SAMPLES = 16;

  localparam real APB_PERIOD_NS = 50.0;
  localparam real LINK_PERIOD_NS = 12.5;
  localparam real DRIVE_SKEW_NS = 1.0;
  localparam real CORE_RESET_NS = 200.0;
  localparam real APB_RESET_NS = 200.0;
  localparam real LINK_RESET_NS = 50.0;
  localparam int APB_TIMEOUT_CYCLES = 64;
  localparam int STREAM_TIMEOUT_CYCLES = 8000;
  localparam int STREAM_SETTLE_CYCLES = 64;
  localparam int ERRORS_PRINTED = 30;
  localparam logic [31:0] RESTART_WORD = 32'h8200_0000;

  localparam logic [7:0] OP_FRAME = 8'h01;
  localparam logic [7:0] OP_WRITE = 8'h02;
  localparam logic [7:0] OP_READ = 8'h03;
  localparam logic [7:0] OP_IDLE = 8'h04;
  localparam logic [7:0] OP_READY = 8'h05;
  localparam logic [7:0] OP_EXPECT = 8'h06;
  localparam logic [7:0] OP_WAIT_STREAM = 8'h07;
  localparam logic [7:0] OP_RESET = 8'h08;
  localparam logic [7:0] OP_STOP_SWEEP = 8'h09;
  localparam logic [7:0] OP_PROBE = 8'h0A;
  localparam logic [7:0] OP_STOP_MARK = 8'h0B;
  localparam logic [7:0] OP_RESTART_MARK = 8'h0C;
  localparam logic [7:0] OP_COVERAGE = 8'h0D;
  localparam logic [7:0] OP_END = 8'hFF;

  localparam int FLAG_ERROR = 0;
  localparam int FLAG_VARIANT = 1;
  localparam int FLAG_VARIANT_A = 2;
  localparam int FLAG_IMMEDIATE = 3;
  localparam int FLAG_FIRST_ACCESS = 0;

  localparam int READY_HIGH = 0;
  localparam int READY_LOW = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_ALTERNATE = 3;
  localparam int READY_TWO_ONE = 4;
  localparam int READY_ONE_TWO = 5;
  localparam int READY_FALL_AFTER_END = 6;
  localparam int READY_LOW_AT_END = 7;

  localparam int RESET_CORE = 0;
  localparam int RESET_APB = 1;
  localparam int RESET_LINK = 2;
  localparam int RESET_ALL = 3;

  localparam int APB_OK = 0;
  localparam int APB_ERROR = 1;
  localparam int APB_ABANDONED = 2;
  localparam int APB_HUNG = 3;

  localparam logic [11:0] CTRL_BROADCAST = 12'h800;
  localparam logic [8:0] SNAP_ADDR = 9'h180;
  localparam logic [8:0] SNAP_CMD = 9'h18C;
  localparam logic [8:0] SNAP_RDATA_LO = 9'h190;

  logic core_clk = 1'b0;
  logic apb_clk = 1'b0;
  logic link_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic apb_rst_n = 1'b1;
  logic link_rst_n = 1'b1;
  logic [ADC_WIDTH-1:0] adc_data = '0;
  logic [3:0] adc_valid = '0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic [31:0] link_data;
  logic link_valid;
  logic link_ready = 1'b0;
  logic [38:0] scan_out;

  // forced port faults of the failing cases
  string fault = "";
  int fault_step = -1;
  logic fault_frame_lost = 1'b0;
  logic fault_repeat = 1'b0;
  logic fault_dead = 1'b0;
  logic [31:0] fault_data = '0;
  logic [31:0] seen_data;
  logic seen_valid;

  assign seen_valid = fault_repeat || (link_valid && !fault_dead);
  assign seen_data = fault_repeat ? fault_data : link_data;

  adare_tcf dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .adc_data(adc_data),
    .adc_valid(fault_frame_lost ? 4'h0 : adc_valid),
    .apb_clk(apb_clk),
    .apb_rst_n(apb_rst_n),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .link_clk(link_clk),
    .link_rst_n(link_rst_n),
    .link_data(link_data),
    .link_valid(link_valid),
    .link_ready(link_ready),
    .scan_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(39'h0),
    .scan_out(scan_out)
  );

  // run control
  string test_name = "stream_drain";
  int errors = 0;
  real core_period_ns = 7.272;
  real watchdog_ns = 5.0e6;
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

  function automatic void fail(string message);
    errors++;
    if (errors <= ERRORS_PRINTED)
      $display("ERROR at %0.3f ns: %s", $realtime, message);
  endfunction

  // clocks
  real apb_offset_ns = 0.0;
  real link_offset_ns = 0.0;

  initial begin
    $assertoff;
    void'($value$plusargs("period_ns=%f", core_period_ns));
    forever begin
      core_clk = 1'b1;
      #(core_period_ns / 2.0);
      core_clk = 1'b0;
      #(core_period_ns / 2.0);
    end
  end

  initial begin
    #0.001;
    #(apb_offset_ns);
    forever begin
      apb_clk = 1'b1;
      #(APB_PERIOD_NS / 2.0);
      apb_clk = 1'b0;
      #(APB_PERIOD_NS / 2.0);
    end
  end

  initial begin
    #0.001;
    #(link_offset_ns);
    forever begin
      link_clk = 1'b1;
      #(LINK_PERIOD_NS / 2.0);
      link_clk = 1'b0;
      #(LINK_PERIOD_NS / 2.0);
    end
  end

  initial begin
    #1.0;
    #(watchdog_ns);
    $display("ERROR: watchdog expired after %0.0f ns in test %s", watchdog_ns, test_name);
    $display("BENCH FAIL");
    $finish;
  end

  longint core_cycle = 0;
  always @(posedge core_clk) core_cycle <= core_cycle + 1;

  // vectors
  logic [127:0] ops [MAX_OPS];
  logic [ADC_WIDTH-1:0] adc_table [MAX_FRAMES];
  logic [32:0] word_table [MAX_WORDS];
  int word_pointer = 0;

  // apb master
  logic apb_lock = 1'b0;

  // With immediate set, the setup phase starts at once instead of after the next apb_clk edge.
  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output int status, input logic immediate = 1'b0);
    int waits;
    wait (!apb_lock);
    apb_lock = 1'b1;
    rdata = '0;
    status = APB_HUNG;
    if (!immediate) begin
      @(posedge apb_clk);
      #(DRIVE_SKEW_NS);
    end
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
      if (!apb_rst_n) begin
        status = APB_ABANDONED;
        break;
      end
      if (apb_pready) begin
        rdata = apb_prdata;
        status = apb_pslverr ? APB_ERROR : APB_OK;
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
    apb_lock = 1'b0;
  endtask

  task automatic write_checked(input logic [11:0] address, input logic [31:0] data, input logic error,
                               input logic immediate = 1'b0);
    int status;
    logic [31:0] unused;
    apb_access(1'b1, address, data, unused, status, immediate);
    if (status != (error ? APB_ERROR : APB_OK))
      fail($sformatf("write of %08h to %03h ended with status %0d, expected %0d", data, address, status,
                     error ? APB_ERROR : APB_OK));
  endtask

  task automatic read_value(input logic [11:0] address, output logic [31:0] data);
    int status;
    apb_access(1'b0, address, '0, data, status);
    if (status != APB_OK)
      fail($sformatf("read of %03h ended with status %0d", address, status));
  endtask

  function automatic logic [11:0] partition_address(int partition, logic [8:0] offset);
    return {1'b0, 2'(partition), offset};
  endfunction

  // frames
  longint last_valid_cycle = -1;
  real last_valid_ns = 0.0;
  int frames_driven = 0;

  task automatic drive_frame(int index, int gap, logic [7:0] valid);
    @(posedge core_clk);
    while (gap > 0 && last_valid_cycle >= 0 && core_cycle < last_valid_cycle + gap)
      @(posedge core_clk);
    #(DRIVE_SKEW_NS);
    adc_data = adc_table[index];
    adc_valid = valid[3:0];
    fault_frame_lost = fault == "frame_lost" && frames_driven == fault_step;
    last_valid_cycle = core_cycle;
    last_valid_ns = $realtime;
    frames_driven++;
    @(posedge core_clk);
    #(DRIVE_SKEW_NS);
    adc_valid = valid[7:4];
    @(posedge core_clk);
    #(DRIVE_SKEW_NS);
    adc_valid = 4'h0;
    fault_frame_lost = 1'b0;
    for (int part = 0; part < ADC_WIDTH / 32; part++)
      adc_data[32 * part +: 32] = random_word();
  endtask

  // expected stream
  logic [32:0] expected [$];
  int expected_pointer = 0;
  typedef struct packed {
    logic continuation;
    logic [31:0] word;
  } received_t;
  received_t received [$];
  int received_pointer = 0;
  logic stream_broken = 1'b0;

  // link_ready, with patterns that end a burst exactly where link_ready falls
  int ready_mode = READY_HIGH;
  int ready_phase = 0;
  int ready_hold = 0;
  logic ready_forced = 1'b0;
  logic end_held = 1'b0;

  function automatic logic next_is_end(logic [31:0] word);
    int index;
    index = expected_pointer + (received.size() - received_pointer);
    return index < expected.size() && expected[index][32] && expected[index][31:0] == word;
  endfunction

  always @(posedge link_clk) begin
    logic taken;
    taken = seen_valid && link_ready;
    #(DRIVE_SKEW_NS);
    ready_phase++;
    if (ready_forced) begin
      link_ready = 1'b1;
    end else if (ready_hold > 0) begin
      ready_hold--;
      link_ready = 1'b0;
    end else begin
      case (ready_mode)
        READY_HIGH: link_ready = 1'b1;
        READY_LOW: link_ready = 1'b0;
        READY_ALTERNATE: link_ready = ready_phase % 2 == 0;
        READY_TWO_ONE: link_ready = ready_phase % 3 != 2;
        READY_ONE_TWO: link_ready = ready_phase % 3 == 0;
        READY_FALL_AFTER_END: begin
          link_ready = 1'b1;
          if (taken && last_taken_end) begin
            ready_hold = random_below(4);
            link_ready = 1'b0;
          end
        end
        READY_LOW_AT_END: begin
          link_ready = 1'b1;
          if (taken_now)
            end_held = 1'b0;
          if (seen_valid && !taken_now && !end_held && next_is_end(seen_data)) begin
            ready_hold = random_below(4);
            link_ready = 1'b0;
            end_held = 1'b1;
          end
        end
        default: link_ready = random_word() >= 32'h8000_0000;
      endcase
    end
  end

  // stream monitor, sampled at the falling edge and taken at the rising edge
  logic sampled_valid = 1'b0;
  logic [31:0] sampled_data = '0;
  logic previous_valid = 1'b0;
  logic previous_ready = 1'b0;
  logic [31:0] previous_data = '0;
  logic last_taken_end = 1'b0;
  logic taken_now = 1'b0;
  int reset_quiet = 0;
  int core_reset_edges = -1;
  int link_reset_edges = -1;
  int bursts = 0;
  int bursts_drained = 0;
  logic burst_pending = 1'b0;
  int bursts_low_end = 0;

  // receiver
  logic receiver_open [CHANNELS];
  logic [15:0] receiver_stamp [CHANNELS];
  int receiver_samples [CHANNELS];
  logic [31:0] ending_mask = '0;
  logic [31:0] spanning_mask = '0;
  logic started = 1'b0;

  always @(negedge link_clk) begin
    sampled_valid = seen_valid;
    sampled_data = seen_data;
  end

  always @(negedge core_rst_n) core_reset_edges = 0;
  always @(negedge link_rst_n) link_reset_edges = 0;

  function automatic logic receive(logic [31:0] word);
    int channel;
    logic continuation;
    channel = int'(word[30:26]);
    continuation = 1'b0;
    if (word == RESTART_WORD) begin
      for (int index = 0; index < CHANNELS; index++)
        receiver_open[index] = 1'b0;
      return 1'b0;
    end
    if (word[31]) begin
      if (word[25:16] != '0)
        fail($sformatf("header %08h has bits 25:16 set", word));
      if (receiver_open[channel])
        fail($sformatf("header %08h while channel %0d's cluster from time stamp %0d has no last word (partial cluster)",
                       word, channel, receiver_stamp[channel]));
      receiver_open[channel] = 1'b1;
      receiver_stamp[channel] = word[15:0];
      receiver_samples[channel] = 0;
      spanning_mask[channel] = 1'b0;
      return 1'b0;
    end
    if (word[24:16] != '0)
      fail($sformatf("sample word %08h has bits 24:16 set", word));
    if (!receiver_open[channel]) begin
      fail($sformatf("sample word %08h of channel %0d outside a cluster", word, channel));
      return 1'b0;
    end
    if (started && spanning_mask[channel]) begin
      fail($sformatf("channel %0d: sample word %08h after the start continues the cluster with time stamp %0d from before the stop",
                     channel, word, receiver_stamp[channel]));
      continuation = 1'b1;
    end
    receiver_samples[channel]++;
    if (receiver_samples[channel] > CLUSTER_MAX_SAMPLES)
      fail($sformatf("channel %0d's cluster is longer than %0d samples", channel, CLUSTER_MAX_SAMPLES));
    if (word[25]) begin
      receiver_open[channel] = 1'b0;
      spanning_mask[channel] = 1'b0;
    end
    return continuation;
  endfunction

  always @(posedge link_clk) begin
    logic in_reset;
    logic continuation;
    logic repeat_now;
    repeat_now = 1'b0;
    in_reset = !link_rst_n || !core_rst_n || core_reset_edges >= 0 || link_reset_edges >= 0 || reset_quiet > 0;
    if (reset_quiet > 0)
      reset_quiet--;
    if (core_reset_edges >= 0)
      core_reset_edges++;
    if (link_reset_edges >= 0)
      link_reset_edges++;

    if (previous_valid && !previous_ready && !in_reset) begin
      if (!sampled_valid)
        fail("link_valid fell before its word was taken");
      else if (sampled_data !== previous_data)
        fail($sformatf("link_data changed from %08h to %08h while link_ready was low", previous_data, sampled_data));
    end
    if (!link_rst_n && link_reset_edges > 1 && sampled_valid)
      fail("link_valid high during the link reset");
    if (!core_rst_n && core_reset_edges > 3 && sampled_valid)
      fail("link_valid high more than three link_clk cycles into the core reset");

    // a burst has drained when no word follows its last at the next edge
    if (burst_pending) begin
      burst_pending = 1'b0;
      if (!sampled_valid)
        bursts_drained++;
      else
        $display("burst %0d in ready mode %0d after frame %0d: word %08h follows its last word at once", bursts, ready_mode, frames_driven, sampled_data);
    end

    taken_now = sampled_valid && link_ready;
    last_taken_end = 1'b0;
    if (taken_now && sampled_valid !== 1'bx) begin
      last_taken_end = next_is_end(sampled_data);
      if (last_taken_end) begin
        bursts++;
        burst_pending = 1'b1;
        if (fault == "repeat_word" && bursts == fault_step) begin
          fault_data = sampled_data;
          repeat_now = 1'b1;
        end
      end
      continuation = receive(sampled_data);
      received.push_back({continuation, sampled_data});
    end
    fault_repeat = repeat_now;
    if (previous_valid && !previous_ready && taken_now && next_is_end(sampled_data))
      bursts_low_end++;
    if (core_reset_edges >= 4)
      core_reset_edges = -1;
    if (link_reset_edges >= 2)
      link_reset_edges = -1;

    previous_valid = sampled_valid;
    previous_ready = link_ready;
    previous_data = sampled_data;
  end

  // received words against the expectation; a word that continues a cluster from before a stop has
  // been reported by the receiver and is passed over
  task automatic compare_stream();
    received_t word;
    while (!stream_broken && received_pointer < received.size()) begin
      word = received[received_pointer];
      if (word.continuation) begin
        received_pointer++;
        continue;
      end
      if (expected_pointer < expected.size() && word.word == expected[expected_pointer][31:0]) begin
        received_pointer++;
        expected_pointer++;
        continue;
      end
      if (expected_pointer < expected.size())
        fail($sformatf("stream word %0d is %08h, expected %08h", received_pointer, word.word,
                       expected[expected_pointer][31:0]));
      else
        fail($sformatf("stream word %0d is %08h, beyond the expected stream", received_pointer, word.word));
      stream_broken = 1'b1;
    end
  endtask

  task automatic wait_stream();
    int cycles;
    cycles = 0;
    while (!stream_broken && expected_pointer < expected.size() && cycles < STREAM_TIMEOUT_CYCLES) begin
      @(posedge link_clk);
      compare_stream();
      cycles++;
    end
    if (!stream_broken && expected_pointer < expected.size())
      fail($sformatf("%0d of %0d expected stream words received, the next expected is %08h", expected_pointer,
                     expected.size(), expected[expected_pointer][31:0]));
    repeat (STREAM_SETTLE_CYCLES) @(posedge link_clk);
    compare_stream();
    if (ready_mode != READY_LOW && sampled_valid)
      fail("link_valid still high after the expected stream");
  endtask

  // operations
  logic variant = 1'b0;
  logic variant_known = 1'b0;
  int variant_a_rounds = 0;
  int variant_b_rounds = 0;
  int sweep_offset = 0;
  int first_error_accesses = 0;

  function automatic logic applies(logic [127:0] op);
    if (!op[112 + FLAG_VARIANT])
      return 1'b1;
    if (!variant_known) begin
      fail("an operation depends on a variant that no probe decided");
      return 1'b0;
    end
    return variant == op[112 + FLAG_VARIANT_A];
  endfunction

  task automatic run_read(logic [127:0] op);
    logic [31:0] data;
    logic [31:0] expected_value;
    logic [31:0] mask;
    logic [11:0] address;
    int status;
    address = op[75:64];
    expected_value = op[63:32];
    mask = op[31:0];
    apb_access(1'b0, address, '0, data, status);
    if (op[112 + FLAG_ERROR]) begin
      if (status != APB_ERROR)
        fail($sformatf("read of %03h ended with status %0d, expected an error", address, status));
      return;
    end
    if (status != APB_OK) begin
      fail($sformatf("read of %03h ended with status %0d", address, status));
      return;
    end
    if ((data & mask) !== (expected_value & mask))
      fail($sformatf("read of %03h gives %08h, expected %08h under mask %08h", address, data, expected_value, mask));
  endtask

  task automatic run_expect(logic [127:0] op);
    int count;
    count = int'(op[111:96]);
    if (applies(op)) begin
      for (int index = 0; index < count; index++)
        expected.push_back(word_table[word_pointer + index]);
    end
    word_pointer += count;
  endtask

  // The stop's broadcast write starts at an apb_clk edge and the last frame is driven offset core
  // cycles after that edge, at least a frame period after the frame before it.
  task automatic stop_sweep(logic [127:0] op);
    real earliest;
    real edge_ns;
    int status;
    logic [31:0] unused;
    sweep_offset = int'(op[111:96]);
    earliest = last_valid_ns + real'(FRAME_CYCLES - sweep_offset) * core_period_ns;
    while ($realtime < earliest)
      @(posedge core_clk);
    @(posedge apb_clk);
    edge_ns = $realtime;
    fork
      apb_access(1'b1, CTRL_BROADCAST, 32'h0, unused, status, 1'b1);
      begin
        repeat (sweep_offset) @(posedge core_clk);
        if (fault == "filt_lost") begin
          fork
            begin
              repeat (3) @(posedge core_clk);
              force dut.u_partition0.filt_valid = 1'b0;
              force dut.u_partition1.filt_valid = 1'b0;
              force dut.u_partition2.filt_valid = 1'b0;
              force dut.u_partition3.filt_valid = 1'b0;
              repeat (12) @(posedge core_clk);
              release dut.u_partition0.filt_valid;
              release dut.u_partition1.filt_valid;
              release dut.u_partition2.filt_valid;
              release dut.u_partition3.filt_valid;
            end
          join_none
        end
        drive_frame(int'(op[95:64]), 0, 8'h0F);
      end
    join
    if (status != APB_OK)
      fail($sformatf("the stop's broadcast write ended with status %0d", status));
    variant_known = 1'b0;
  endtask

  // whether each partition took the last frame, from its own snapshot write at the frame's address
  task automatic probe(logic [127:0] op);
    logic [31:0] data;
    logic [15:0] marker;
    logic [3:0] taken;
    for (int partition = 0; partition < 4; partition++) begin
      marker = partition < 2 ? op[32 + 16 * partition +: 16] : op[16 * (partition - 2) +: 16];
      write_checked(partition_address(partition, SNAP_ADDR), 32'(op[103:96]), 1'b0);
      write_checked(partition_address(partition, SNAP_CMD), 32'h0, 1'b0);
      read_value(partition_address(partition, SNAP_RDATA_LO), data);
      taken[partition] = data[15:0] === marker;
    end
    if (taken != 4'h0 && taken != 4'hF)
      fail($sformatf("partitions %b took the last frame and the others did not, which the vectors do not cover", taken));
    variant = taken[0];
    variant_known = 1'b1;
    if (variant)
      variant_a_rounds++;
    else
      variant_b_rounds++;
    $display("last frame %0d core cycles after the stop's apb_clk edge: %s", sweep_offset,
             variant ? "taken" : "not taken");
  endtask

  // a reset at its minimum length; then in the first cycle of each clock a frame, link_ready high
  // and an APB write set up
  task automatic reset_op(logic [127:0] op);
    int kind;
    int status;
    logic [31:0] unused;
    logic [31:0] data;
    logic [11:0] address;
    logic [31:0] written;
    logic [31:0] mask;
    kind = int'(op[111:96]);
    address = op[75:64];
    written = op[63:32];
    #(random_below(7000) / 1000.0);
    reset_quiet = 16;
    case (kind)
      RESET_CORE: begin
        core_rst_n = 1'b0;
        #(CORE_RESET_NS);
        core_rst_n = 1'b1;
      end
      RESET_APB: begin
        apb_rst_n = 1'b0;
        #(APB_RESET_NS);
        apb_rst_n = 1'b1;
      end
      RESET_LINK: begin
        link_rst_n = 1'b0;
        #(LINK_RESET_NS);
        link_rst_n = 1'b1;
        if (fault == "stream_dead")
          fault_dead = 1'b1;
      end
      default: begin
        fork
          begin
            core_rst_n = 1'b0;
            #(CORE_RESET_NS);
            core_rst_n = 1'b1;
          end
          begin
            apb_rst_n = 1'b0;
            #(APB_RESET_NS);
            apb_rst_n = 1'b1;
          end
          begin
            link_rst_n = 1'b0;
            #(LINK_RESET_NS);
            link_rst_n = 1'b1;
          end
        join
      end
    endcase
    reset_quiet = 16;
    if (!op[112 + FLAG_FIRST_ACCESS]) begin
      repeat (6) @(posedge apb_clk);
      return;
    end
    ready_mode = READY_HIGH;
    fork
      begin
        ready_forced = 1'b1;
        @(posedge link_clk);
        #(DRIVE_SKEW_NS);
        ready_forced = 1'b0;
      end
      begin
        @(posedge core_clk);
        #(DRIVE_SKEW_NS);
        adc_valid = 4'hF;
        @(posedge core_clk);
        #(DRIVE_SKEW_NS);
        adc_valid = 4'h0;
      end
      apb_access(1'b1, address, written, unused, status, 1'b1);
    join

    // the core reset lets the access complete or end with an error; every other reset lets it complete
    read_value(address, data);
    mask = address[11:8] == 4'hC ? 32'hFFFF : 32'h7FF;
    if (status == APB_OK && data !== (written & mask))
      fail($sformatf("write in the first apb_clk cycle after reset %0d completed, but %03h reads %08h", kind, address, data));
    if (status == APB_ERROR && kind != RESET_CORE && kind != RESET_ALL)
      fail($sformatf("write in the first apb_clk cycle after reset %0d ended with an error", kind));
    if (status == APB_ERROR && data !== op[31:0])
      fail($sformatf("write in the first apb_clk cycle after reset %0d ended with an error, but %03h reads %08h",
                     kind, address, data));
    if (status != APB_OK && status != APB_ERROR)
      fail($sformatf("write in the first apb_clk cycle after reset %0d ended with status %0d", kind, status));
    if (status == APB_ERROR)
      first_error_accesses++;
    $display("reset %0d: the write in the first apb_clk cycle after it ended with status %0d", kind, status);
  endtask

  // power-up: a first pulse brings every reset synchronizer high wherever the simulator started it
  task automatic power_up();
    #(DRIVE_SKEW_NS);
    core_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    link_rst_n = 1'b0;
    #(300.0);
    $asserton;
    core_rst_n = 1'b1;
    apb_rst_n = 1'b1;
    link_rst_n = 1'b1;
    repeat (6) @(posedge apb_clk);
    core_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    link_rst_n = 1'b0;
    #(300.0);
    core_rst_n = 1'b1;
    apb_rst_n = 1'b1;
    link_rst_n = 1'b1;
    ready_mode = READY_HIGH;
    repeat (20) @(posedge apb_clk);

    // each pulse clears the FIFO, so the stream has carried a restart word for each
    if (received.size() == 0)
      fail("no restart word after the power-up reset");
    foreach (received[index])
      if (received[index].word !== RESTART_WORD)
        fail($sformatf("word %08h after the power-up reset", received[index].word));
    received.delete();
  endtask

  task automatic finish_run();
    $display("%s: %0d frames, %0d stream words received of %0d expected, %0d bursts of which %0d drained, %0d ended with link_ready low, probe outcomes %0d taken and %0d not, %0d first accesses ended with an error",
             test_name, frames_driven, received.size(), expected.size(), bursts, bursts_drained, bursts_low_end,
             variant_a_rounds, variant_b_rounds, first_error_accesses);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
    $finish;
  endtask

  initial begin
    string prefix;
    string ops_path;
    string words_path;
    logic [127:0] op;
    int seed;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("fault=%s", fault));
    void'($value$plusargs("fault_step=%d", fault_step));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_state ^= 32'(seed) * 32'h9E37_79B9;
    apb_offset_ns = real'(random_below(50000)) / 1000.0;
    link_offset_ns = real'(random_below(12500)) / 1000.0;
    prefix = {"tests/cases/wake/", test_name};
    ops_path = {prefix, "_ops.mem"};
    words_path = {prefix, "_words.mem"};
    void'($value$plusargs("words=%s", words_path));
    for (int index = 0; index < MAX_OPS; index++)
      ops[index] = {OP_END, 120'h0};
    $readmemh(ops_path, ops);
    $readmemh({prefix, "_adc.mem"}, adc_table);
    $readmemh(words_path, word_table);
    if (ops[0][127:120] == OP_END) begin
      $display("ERROR: no operations in %s", ops_path);
      $display("BENCH FAIL");
      $finish;
    end
    $display("%s: vectors from %s, words from %s%s", test_name, ops_path, words_path,
             fault == "" ? "" : {", port fault ", fault});
    for (int channel = 0; channel < CHANNELS; channel++)
      receiver_open[channel] = 1'b0;

    power_up();
    for (int index = 0; index < MAX_OPS; index++) begin
      op = ops[index];
      case (op[127:120])
        OP_FRAME: drive_frame(int'(op[95:64]), int'(op[111:96]), op[39:32]);
        OP_WRITE: if (applies(op)) write_checked(op[75:64], op[63:32], op[112 + FLAG_ERROR], op[112 + FLAG_IMMEDIATE]);
        OP_READ: if (applies(op)) run_read(op);
        OP_IDLE: repeat (int'(op[111:96])) @(posedge core_clk);
        OP_READY: ready_mode = int'(op[111:96]);
        OP_EXPECT: run_expect(op);
        OP_WAIT_STREAM: wait_stream();
        OP_RESET: reset_op(op);
        OP_STOP_SWEEP: stop_sweep(op);
        OP_PROBE: probe(op);
        OP_STOP_MARK: ending_mask = op[63:32];
        OP_RESTART_MARK: begin
          for (int channel = 0; channel < CHANNELS; channel++)
            spanning_mask[channel] = ending_mask[channel] && receiver_open[channel];
          started = 1'b1;
        end
        OP_COVERAGE: begin
          if (op[96] && (variant_a_rounds == 0 || variant_b_rounds == 0))
            fail($sformatf("the sweep did not bracket the stop: %0d rounds with the last frame taken, %0d without",
                           variant_a_rounds, variant_b_rounds));
          if (op[97] && (bursts == 0 || bursts_drained != bursts || bursts_low_end == 0))
            fail($sformatf("%0d of %0d bursts drained to an empty FIFO, %0d ended with link_ready low", bursts_drained,
                           bursts, bursts_low_end));
        end
        OP_END: begin
          wait_stream();
          if (word_pointer == 0)
            fail("no stream word was expected");
          finish_run();
        end
        default: begin
          $display("ERROR: unknown operation %h at %0d", op[127:120], index);
          $display("BENCH FAIL");
          $finish;
        end
      endcase
    end
    fail("the operations have no end");
    finish_run();
  end

endmodule
