`timescale 1ns / 1ps

`include "tcf_idle_pkg.svh"

module adare_tcf_tb;
  import tcf_pkg::*;

  localparam int TOP_CHANNELS = 4 * CHANNELS;
  localparam int ADC_WIDTH = 4 * CHANNELS * ADC_BITS;
  localparam int MAX_FRAMES = 1024;
  localparam int MAX_WORDS = 40960;
  localparam int MAX_CHANNEL_WORDS = 1280;
  localparam int MAX_CONFIG = 128;
  localparam int MAX_EVENTS = 64;
  localparam int MAX_SEGMENTS = 4;

  localparam real APB_PERIOD_NS = 50.0;
  localparam real LINK_PERIOD_NS = 12.5;
  localparam real DRIVE_SKEW_NS = 1.0;
  localparam real CORE_RESET_NS = 200.0;
  localparam real APB_RESET_NS = 200.0;
  localparam real LINK_RESET_NS = 50.0;
  localparam int APB_TIMEOUT_CYCLES = 64;
  localparam int DROP_LIMIT = 255;
  localparam logic [31:0] RESTART_WORD = 32'h8200_0000;
  localparam int WINDOW_WORDS = 28;
  localparam int LEVEL_READ_DELAY = 3 * FRAME_CYCLES;

  // idle clock check: settling time after the last register access, reset and stream word, in
  // core cycles (four apb_clk cycles cover the bridge's handshake and the partitions' answers)
  localparam int IDLE_ACCESS_SETTLE = 28;
  localparam int IDLE_RESET_SETTLE = 16;
  localparam int IDLE_STREAM_SETTLE = 16;

  // a frame leaves a partition at most 31 cycles after adc_valid and the top's window two cycles
  // after filt_valid, for 28 cycles
  localparam int IDLE_FRAME_SETTLE = 31 + 2 + FRAME_CYCLES;
  localparam int IDLE_STOP_CYCLES = 2000;
  localparam int IDLE_CYCLES_MIN = 10_000;

  // top registers
  localparam logic [11:0] TOP_ID = 12'hC00;
  localparam logic [11:0] TOP_STATUS = 12'hC04;
  localparam logic [11:0] FRAME_COUNT = 12'hC08;
  localparam logic [11:0] MISALIGN = 12'hC0C;
  localparam logic [11:0] ZS_CTRL = 12'hC10;
  localparam logic [11:0] ZS_THRESH = 12'hC40;
  localparam logic [11:0] DROP = 12'hCC0;
  localparam logic [31:0] TOP_ID_VALUE = 32'h5443_4601;
  localparam logic [11:0] BROADCAST = 12'h800;

  // partition registers
  localparam logic [8:0] CTRL = 9'h000;
  localparam logic [8:0] STATUS = 9'h004;
  localparam logic [8:0] BOUND = 9'h008;
  localparam logic [8:0] OVERRUN = 9'h00C;
  localparam logic [8:0] DET_THRESH = 9'h010;
  localparam logic [8:0] SWAP_TIMEOUT = 9'h014;
  localparam logic [8:0] LMS_STEP = 9'h018;
  localparam logic [8:0] PASS_CYCLES = 9'h01C;
  localparam logic [8:0] SWAP_REQ = 9'h020;
  localparam logic [8:0] PASS_COUNT = 9'h024;
  localparam logic [8:0] PEDESTAL = 9'h040;
  localparam logic [8:0] ACTIVE = 9'h080;
  localparam logic [8:0] PENDING = 9'h100;
  localparam logic [8:0] SNAP_ADDR = 9'h180;
  localparam logic [8:0] SNAP_WDATA_LO = 9'h184;
  localparam logic [8:0] SNAP_WDATA_HI = 9'h188;
  localparam logic [8:0] SNAP_CMD = 9'h18C;
  localparam logic [8:0] SNAP_RDATA_LO = 9'h190;
  localparam logic [8:0] SNAP_RDATA_HI = 9'h194;

  localparam int APB_OK = 0;
  localparam int APB_ERROR = 1;
  localparam int APB_ABANDONED = 2;
  localparam int APB_HUNG = 3;

  localparam int END_DRAIN = 0;
  localparam int END_CORE_RESET = 1;
  localparam int END_ALL_RESETS = 2;
  localparam int END_RESET_TRIGGERED = 3;
  localparam int END_DRAIN_CORE_RESET = 4;

  localparam int EVENT_READY = 1;
  localparam int EVENT_LINK_RESET_PAUSED = 2;
  localparam int EVENT_LINK_RESET_LIVE = 3;
  localparam int EVENT_LEVEL_CHECK = 4;
  localparam int EVENT_DROP_CHECK = 5;
  localparam int EVENT_LINK_HOLD = 6;
  localparam int EVENT_ALL_DROPPED = 7;
  localparam int EVENT_CORE_RESET_IN_CLUSTER = 8;
  localparam int EVENT_LINK_RESET_IN_CLUSTER = 9;
  localparam int EVENT_FRAME_PERIOD = 10;
  localparam int EVENT_LEVEL_TRACE = 11;

  localparam int READY_HIGH = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_LOW = 2;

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

  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  adare_tcf dut (.*);

  // failing case of the idle clock check: the enable of the gate that the build names held high
`ifdef IDLE_FORCE_OPEN
  initial force `IDLE_FORCE_OPEN = 1'b1;
`endif

  // failing cases of the idle check's gate and register state checks: the nets that the build
  // names, forced when a run asks for it
`ifdef IDLE_CASES
  initial begin
    if ($test$plusargs("case_stream_open"))
      force `IDLE_CASE_STREAM = 1'b1;
    if ($test$plusargs("case_test_enable_high"))
      force `IDLE_CASE_TEST_ENABLE = 1'b1;
    if ($test$plusargs("case_hold_kept"))
      force `IDLE_CASE_HOLD = 1'b1;
    if ($test$plusargs("case_group_kept"))
      force `IDLE_CASE_GROUP = 1'b1;
    if ($test$plusargs("case_window_open"))
      force `IDLE_CASE_WINDOW = 1'b1;
  end
`endif

  // failing cases of the reset tests: the nets that the build names, forced when a run asks for it
`ifdef RESET_CASES
  initial begin
    if ($test$plusargs("case_hold_ignored"))
      force `RESET_CASE_HOLD = 1'b1;
    if ($test$plusargs("case_restart_lost"))
      force `RESET_CASE_RESTART = 1'b0;
  end
`endif

  // run control
  string test_name;
  int errors = 0;
  int printed_errors = 40;
  real core_period_ns = 7.272;
  real watchdog_ns = 1.0e6;
  logic [31:0] random_state = 32'h1234_5678;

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
    if (errors <= printed_errors)
      $display("error at %0.3f ns: %s", $realtime, message);
  endfunction

  task automatic finish_run();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
    $finish;
  endtask

  // clocks
  // The design's assertions hold from the first reset on: before it every register, the
  // partitions' reset synchronizers included, starts from the simulator's random state. They
  // are switched off here, ahead of the first clock edge, and on again in reset_all.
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

  real apb_offset_ns = 0.0;
  real link_offset_ns = 0.0;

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
    $display("BENCH FAIL: watchdog expired after %0.0f ns in test %s", watchdog_ns, test_name);
    $finish;
  end

  // vectors
  logic [63:0] config_table [MAX_CONFIG + 1];
  logic [127:0] segment_table [MAX_SEGMENTS + 1];
  logic [63:0] event_table [MAX_EVENTS + 1];
  logic [ADC_WIDTH-1:0] adc_table [MAX_FRAMES];
  logic [63:0] frame_table [MAX_FRAMES];
  logic [31:0] word_table [MAX_WORDS];
  logic [255:0] drop_table [MAX_SEGMENTS + 1];
  int config_count;
  int segment_count;
  int event_count;
  int segment_frame_base [MAX_SEGMENTS];
  int segment_word_base [MAX_SEGMENTS];

  task automatic load_vectors();
    string prefix;
    int frames;
    int words;
    prefix = {"tests/cases/top/", test_name};
    $readmemh({prefix, "_config.mem"}, config_table);
    $readmemh({prefix, "_segments.mem"}, segment_table);
    $readmemh({prefix, "_events.mem"}, event_table);
    $readmemh({prefix, "_adc.mem"}, adc_table);
    $readmemh({prefix, "_frames.mem"}, frame_table);
    $readmemh({prefix, "_words.mem"}, word_table);
    $readmemh({prefix, "_drops.mem"}, drop_table);
    config_count = int'(config_table[0]);
    segment_count = int'(segment_table[0]);
    event_count = int'(event_table[0]);
    if (int'(drop_table[0]) != segment_count) begin
      fail($sformatf("drops of %s do not match its segments", test_name));
      finish_run();
    end
    if (config_count > MAX_CONFIG || segment_count > MAX_SEGMENTS || event_count > MAX_EVENTS) begin
      fail($sformatf("vectors of %s do not fit the bench", test_name));
      finish_run();
    end
    frames = 0;
    words = 0;
    for (int segment = 0; segment < segment_count; segment++) begin
      segment_frame_base[segment] = frames;
      segment_word_base[segment] = words;
      frames += int'(segment_table[1 + segment][95:64]);
      words += int'(segment_table[1 + segment][63:32]);
    end
    if (frames > MAX_FRAMES || words > MAX_WORDS) begin
      fail($sformatf("vectors of %s do not fit the bench", test_name));
      finish_run();
    end
  endtask

  // apb master
  logic apb_lock = 1'b0;
  real apb_setup_ns;
  real apb_done_ns;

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
    apb_setup_ns = $realtime;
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
        apb_done_ns = $realtime;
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

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, output int status,
                           input logic immediate = 1'b0);
    logic [31:0] unused;
    apb_access(1'b1, address, data, unused, status, immediate);
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, output int status,
                          input logic immediate = 1'b0);
    apb_access(1'b0, address, '0, data, status, immediate);
  endtask

  task automatic write_ok(input logic [11:0] address, input logic [31:0] data);
    int status;
    apb_write(address, data, status);
    if (status != APB_OK)
      fail($sformatf("write of %08h to %03h ended with status %0d", data, address, status));
  endtask

  task automatic write_retry(input logic [11:0] address, input logic [31:0] data);
    int status;
    for (int attempt = 0; attempt < 4; attempt++) begin
      apb_write(address, data, status);
      if (status == APB_OK)
        return;
    end
    fail($sformatf("write of %08h to %03h failed four times", data, address));
  endtask

  task automatic read_value(input logic [11:0] address, output logic [31:0] data);
    int status;
    apb_read(address, data, status);
    if (status != APB_OK)
      fail($sformatf("read of %03h ended with status %0d", address, status));
  endtask

  task automatic read_retry(input logic [11:0] address, output logic [31:0] data);
    int status;
    for (int attempt = 0; attempt < 4; attempt++) begin
      apb_read(address, data, status);
      if (status == APB_OK)
        return;
    end
    fail($sformatf("read of %03h failed four times", address));
  endtask

  task automatic read_expect(input logic [11:0] address, input logic [31:0] expected, input string name);
    logic [31:0] data;
    read_value(address, data);
    if (data !== expected)
      fail($sformatf("%s at %03h reads %08h, expected %08h", name, address, data, expected));
  endtask

  task automatic write_expect_error(input logic [11:0] address, input logic [31:0] data, input string name);
    int status;
    apb_write(address, data, status);
    if (status != APB_ERROR)
      fail($sformatf("write to %s at %03h ended with status %0d, expected an error", name, address, status));
  endtask

  task automatic read_expect_error(input logic [11:0] address, input string name);
    int status;
    logic [31:0] data;
    apb_read(address, data, status);
    if (status != APB_ERROR)
      fail($sformatf("read of %s at %03h ended with status %0d, expected an error", name, address, status));
  endtask

  function automatic logic [11:0] partition_address(int partition, logic [8:0] offset);
    return {1'b0, 2'(partition), offset};
  endfunction

  // adc frames
  logic hold_adc_data = 1'b1;
  longint core_cycle = 0;
  int frame_period = FRAME_CYCLES;
  logic level_trace = 1'b0;
  int level_previous;
  int level_frames;
  int level_step_max;

  always @(posedge core_clk) core_cycle <= core_cycle + 1;

  // With link_ready low nothing leaves the FIFO, so the rise of FIFO_LEVEL from one frame to
  // the next counts the words written in that frame's window. The read starts after the window
  // has ended and must end before the next frame, so the frame period is made long enough.
  task automatic trace_level(longint valid_cycle);
    logic [31:0] data;
    int level;
    while (core_cycle < valid_cycle + LEVEL_READ_DELAY)
      @(posedge core_clk);
    read_value(TOP_STATUS, data);
    if (core_cycle >= valid_cycle + frame_period - 1)
      fail("the FIFO_LEVEL read of a frame ran into the next frame");
    level = int'(data[25:16]);
    if (level_previous >= 0) begin
      if (level < level_previous)
        fail($sformatf("FIFO_LEVEL fell from %0d to %0d with link_ready low", level_previous, level));
      if (level - level_previous > WINDOW_WORDS)
        fail($sformatf("%0d words written in one frame, more than the %0d of its window", level - level_previous, WINDOW_WORDS));
      if (level - level_previous > level_step_max)
        level_step_max = level - level_previous;
      level_frames++;
    end
    level_previous = level;
  endtask

  task automatic drive_frame(int index);
    longint valid_cycle;
    @(posedge core_clk);
    #(DRIVE_SKEW_NS);
    valid_cycle = core_cycle;
    adc_data = adc_table[index];
    adc_valid = 4'hF;
    @(posedge core_clk);
    #(DRIVE_SKEW_NS);
    adc_valid = 4'h0;
    if (!hold_adc_data)
      for (int part = 0; part < ADC_WIDTH / 32; part++)
        adc_data[32 * part +: 32] = random_word();
    if (level_trace)
      trace_level(valid_cycle);
    while (core_cycle < valid_cycle + frame_period - 1) begin
      @(posedge core_clk);
      #(DRIVE_SKEW_NS);
    end
  endtask

  // link_ready
  int ready_mode = READY_HIGH;

  always @(posedge link_clk) begin
    #(DRIVE_SKEW_NS);
    case (ready_mode)
      READY_HIGH: link_ready = 1'b1;
      READY_LOW: link_ready = 1'b0;
      default: link_ready = random_word() >= 32'h8000_0000;
    endcase
  end

  // scoreboard
  logic [31:0] expected_words [MAX_WORDS];
  int expected_count;
  logic [31:0] channel_words [TOP_CHANNELS][MAX_CHANNEL_WORDS];
  int channel_count [TOP_CHANNELS];
  int channel_pointer [TOP_CHANNELS];
  logic in_cluster [TOP_CHANNELS];
  logic lost_sync [TOP_CHANNELS];
  int cluster_samples [TOP_CHANNELS];
  int skipped [TOP_CHANNELS];
  int cut [TOP_CHANNELS];
  int global_pointer;
  int current_segment;
  logic global_exact;
  logic segment_loaded = 1'b0;
  logic segment_link_reset;
  logic unexpected_reported;
  int received_words;
  int full_clusters;

  // the restart word that opens every segment's words is checked by the monitor, after each
  // clear of the FIFO, and is left out of the expected clusters
  task automatic load_segment(int segment);
    int base;
    int words;
    int channel;
    base = segment_word_base[segment];
    words = int'(segment_table[1 + segment][63:32]);
    if (words == 0 || word_table[base] !== RESTART_WORD)
      fail($sformatf("the words of segment %0d do not begin with the restart word", segment));
    expected_count = 0;
    for (int index = 0; index < TOP_CHANNELS; index++) begin
      channel_count[index] = 0;
      channel_pointer[index] = 0;
      in_cluster[index] = 1'b0;
      lost_sync[index] = 1'b0;
      skipped[index] = 0;
      cut[index] = 0;
    end
    for (int index = 0; index < words; index++) begin
      if (word_table[base + index] == RESTART_WORD)
        continue;
      expected_words[expected_count] = word_table[base + index];
      expected_count++;
      channel = int'(word_table[base + index][30:26]);
      if (channel_count[channel] >= MAX_CHANNEL_WORDS) begin
        fail("expected words do not fit the bench");
        finish_run();
      end
      channel_words[channel][channel_count[channel]] = word_table[base + index];
      channel_count[channel]++;
    end
    global_pointer = 0;
    global_exact = segment_table[1 + segment][0];
    segment_link_reset = 1'b0;
    unexpected_reported = 1'b0;
    received_words = 0;
    full_clusters = 0;
    segment_loaded = 1'b1;
  endtask

  // A receiver that follows the interface specification alone: it keeps a cluster once its
  // last word has arrived and discards every unfinished cluster at a restart word.
  logic receiver_open [TOP_CHANNELS];
  int receiver_length [TOP_CHANNELS];
  int receiver_headers;
  int receiver_complete;
  int receiver_discarded;
  int receiver_discarded_words;
  logic restart_check = 1'b0;
  logic restart_pending = 1'b0;
  int restarts_received = 0;

  // a reset that waits for a given number of words of one channel's cluster
  logic trigger_armed = 1'b0;
  logic trigger_fired = 1'b0;
  logic trigger_done = 1'b0;
  int trigger_channel;
  int trigger_words;
  int trigger_count;
  event trigger_reached;

  function automatic void receiver_clear();
    for (int channel = 0; channel < TOP_CHANNELS; channel++) begin
      receiver_open[channel] = 1'b0;
      receiver_length[channel] = 0;
    end
    receiver_headers = 0;
    receiver_complete = 0;
    receiver_discarded = 0;
    receiver_discarded_words = 0;
  endfunction

  function automatic void receiver_word(logic [31:0] word);
    int channel;
    channel = int'(word[30:26]);
    if (word == RESTART_WORD) begin
      for (int index = 0; index < TOP_CHANNELS; index++) begin
        if (receiver_open[index]) begin
          receiver_discarded++;
          receiver_discarded_words += receiver_length[index];
          $display("receiver: restart word discards channel %0d's cluster after %0d words", index, receiver_length[index]);
        end
        receiver_open[index] = 1'b0;
      end
      return;
    end
    if (word[31]) begin
      if (receiver_open[channel])
        fail($sformatf("receiver: header %08h while channel %0d's cluster has no last word and no restart word came", word, channel));
      receiver_open[channel] = 1'b1;
      receiver_length[channel] = 1;
      receiver_headers++;
      return;
    end
    if (!receiver_open[channel]) begin
      fail($sformatf("receiver: sample word %08h outside a cluster", word));
      return;
    end
    receiver_length[channel]++;
    if (receiver_length[channel] > 1 + CLUSTER_MAX_SAMPLES)
      fail($sformatf("receiver: channel %0d's cluster is longer than %0d samples", channel, CLUSTER_MAX_SAMPLES));
    if (word[25]) begin
      receiver_open[channel] = 1'b0;
      receiver_complete++;
    end
  endfunction

  function automatic int headers_between(int channel, int first, int last);
    int count = 0;
    for (int index = first; index < last; index++)
      if (channel_words[channel][index][31])
        count++;
    return count;
  endfunction

  // words of the reservation run, in the order in which they must leave
  logic reserve_active = 1'b0;
  logic [31:0] reserve_expected [$];
  int reserve_received;

  function automatic void reserve_receive(logic [31:0] word);
    reserve_received++;
    if (reserve_expected.size() == 0) begin
      fail($sformatf("reservation: word %0d is %08h, beyond the expected stream", reserve_received, word));
      return;
    end
    if (word !== reserve_expected[0])
      fail($sformatf("reservation: word %0d is %08h, expected %08h", reserve_received, word, reserve_expected[0]));
    void'(reserve_expected.pop_front());
  endfunction

  // the reset tests' own record of the stream, and a mode with the receiver's checks alone
  logic free_stream = 1'b0;
  logic record_words = 1'b0;
  logic [31:0] recorded_words [$];
  real last_word_ns = 0.0;

  function automatic void receive_word(logic [31:0] word);
    int channel;
    int found;
    receiver_word(word);
    last_word_ns = $realtime;
    if (record_words)
      recorded_words.push_back(word);
    if (word == RESTART_WORD) begin
      if (!restart_pending)
        fail("restart word without a clear of the FIFO before it");
      restart_pending = 1'b0;
      restarts_received++;
      return;
    end
    restart_pending = 1'b0;
    if (free_stream) begin
      received_words++;
      return;
    end
    if (reserve_active) begin
      reserve_receive(word);
      return;
    end
    channel = int'(word[30:26]);
    received_words++;
    if (trigger_armed && channel == trigger_channel)
      trigger_count = word[31] ? 1 : trigger_count + 1;
    if (!segment_loaded) begin
      if (!unexpected_reported)
        fail($sformatf("word %08h sent while no cluster can have been written", word));
      unexpected_reported = 1'b1;
      return;
    end
    if (global_exact) begin
      if (global_pointer >= expected_count || expected_words[global_pointer] !== word) begin
        fail($sformatf("stream word %0d is %08h, expected %08h", global_pointer, word,
                       global_pointer < expected_count ? expected_words[global_pointer] : 32'hx));
        global_exact = 1'b0;
      end
      global_pointer++;
    end
    if (word[31]) begin
      if (word[25:16] != '0)
        fail($sformatf("header %08h has bits 25:16 set", word));
      if (in_cluster[channel] && !lost_sync[channel])
        fail($sformatf("header %08h of channel %0d inside an open cluster (partial cluster)", word, channel));
      found = -1;
      for (int index = channel_pointer[channel]; index < channel_count[channel]; index++)
        if (channel_words[channel][index] == word) begin
          found = index;
          break;
        end
      if (found < 0) begin
        fail($sformatf("header %08h of channel %0d matches no expected cluster", word, channel));
        in_cluster[channel] = 1'b1;
        lost_sync[channel] = 1'b1;
        return;
      end
      skipped[channel] += headers_between(channel, channel_pointer[channel], found);
      channel_pointer[channel] = found + 1;
      in_cluster[channel] = 1'b1;
      lost_sync[channel] = 1'b0;
      cluster_samples[channel] = 0;
    end
    else begin
      if (word[24:16] != '0)
        fail($sformatf("sample word %08h has bits 24:16 set", word));
      if (!in_cluster[channel]) begin
        fail($sformatf("sample word %08h of channel %0d outside a cluster", word, channel));
        return;
      end
      if (lost_sync[channel]) begin
        if (word[25])
          in_cluster[channel] = 1'b0;
        return;
      end
      cluster_samples[channel]++;
      if (channel_pointer[channel] >= channel_count[channel] || channel_words[channel][channel_pointer[channel]] !== word) begin
        fail($sformatf("channel %0d sample %0d of the cluster is %08h, expected %08h", channel, cluster_samples[channel],
                       word, channel_pointer[channel] < channel_count[channel] ? channel_words[channel][channel_pointer[channel]] : 32'hx));
        lost_sync[channel] = 1'b1;
        if (word[25])
          in_cluster[channel] = 1'b0;
        return;
      end
      channel_pointer[channel]++;
      if (word[25]) begin
        in_cluster[channel] = 1'b0;
        if (cluster_samples[channel] == CLUSTER_MAX_SAMPLES)
          full_clusters++;
      end
    end
  endfunction

  // a cluster cut by a reset is given up whole
  function automatic void cut_clusters();
    for (int channel = 0; channel < TOP_CHANNELS; channel++) begin
      if (in_cluster[channel]) begin
        if (!lost_sync[channel])
          cut[channel]++;
        while (channel_pointer[channel] < channel_count[channel] && !channel_words[channel][channel_pointer[channel]][31])
          channel_pointer[channel]++;
        in_cluster[channel] = 1'b0;
        lost_sync[channel] = 1'b0;
      end
    end
    global_exact = 1'b0;
  endfunction

  // stream monitor
  logic sampled_valid = 1'b0;
  logic [31:0] sampled_data = '0;
  logic previous_valid = 1'b0;
  logic previous_ready = 1'b0;
  logic [31:0] previous_data = '0;
  int core_reset_edges = -1;
  int link_reset_edges = -1;

  always @(negedge link_clk) begin
    sampled_valid = link_valid;
    sampled_data = link_data;
  end

  always @(negedge core_rst_n) core_reset_edges = 0;
  always @(negedge link_rst_n) link_reset_edges = 0;

  always @(posedge link_clk) begin
    logic any_reset_edge;
    any_reset_edge = core_reset_edges >= 0 || link_reset_edges >= 0;
    if (core_reset_edges >= 0)
      core_reset_edges++;
    if (link_reset_edges >= 0)
      link_reset_edges++;

    if (previous_valid && !previous_ready && link_rst_n && core_rst_n && !any_reset_edge) begin
      if (!sampled_valid)
        fail("link_valid fell before its word was taken");
      else if (sampled_data !== previous_data)
        fail($sformatf("link_data changed from %08h to %08h while link_ready was low", previous_data, sampled_data));
    end
    if (!link_rst_n && link_reset_edges > 1 && sampled_valid)
      fail("link_valid high during the link reset");
    if (!core_rst_n && core_reset_edges > 3 && sampled_valid)
      fail("link_valid high more than three link_clk cycles into the core reset");

    if (restart_check && sampled_valid) begin
      if (sampled_data !== RESTART_WORD)
        fail($sformatf("the first word after a clear of the FIFO is %08h, not the restart word", sampled_data));
      restart_check = 1'b0;
    end
    if (sampled_valid && link_ready)
      receive_word(sampled_data);

    if (link_reset_edges >= 1) begin
      cut_clusters();
      segment_link_reset = 1'b1;
      link_reset_edges = -1;
      restart_check = 1'b1;
      restart_pending = 1'b1;
    end
    if (core_reset_edges >= 3) begin
      cut_clusters();
      segment_loaded = 1'b0;
      core_reset_edges = -1;
      restart_check = 1'b1;
      restart_pending = 1'b1;
    end
    if (trigger_armed && trigger_count >= trigger_words) begin
      trigger_armed = 1'b0;
      -> trigger_reached;
    end

    previous_valid = sampled_valid;
    previous_ready = link_ready;
    previous_data = sampled_data;
  end

  // Windows of the idle clock check: a segment that runs with acquisition stopped from the core
  // reset on, or a stop after frames, once the last frame has left the top; in both from the
  // moment the resets, the register bus and the stream have settled.
  logic idle_segment = 1'b0;
  logic idle_stopped = 1'b0;
  int idle_reset_count = 0;
  int idle_access_count = 0;
  int idle_stream_count = 0;
  int idle_frame_count = 0;

  always @(negedge core_clk) begin
    logic window;
    idle_reset_count = (core_rst_n && apb_rst_n && link_rst_n) ? idle_reset_count + 1 : 0;
    idle_access_count = (apb_lock || apb_psel) ? 0 : idle_access_count + 1;
    idle_stream_count = link_valid ? 0 : idle_stream_count + 1;
    idle_frame_count = (adc_valid != '0) ? 0 : idle_frame_count + 1;
    window = (idle_segment || (idle_stopped && idle_frame_count >= IDLE_FRAME_SETTLE)) &&
             idle_reset_count >= IDLE_RESET_SETTLE && idle_access_count >= IDLE_ACCESS_SETTLE &&
             idle_stream_count >= IDLE_STREAM_SETTLE;
    tcf_idle_pkg::frame_window = window;
    tcf_idle_pkg::adapt_window = window;
    tcf_idle_pkg::quiet_window = window;
    if (window) begin
      tcf_idle_pkg::frame_cycles++;
      tcf_idle_pkg::adapt_cycles++;
      tcf_idle_pkg::quiet_cycles++;
    end
  end

  // registers
  logic [31:0] drops [TOP_CHANNELS];

  task automatic read_drops();
    logic [31:0] data;
    for (int word = 0; word < TOP_CHANNELS / 4; word++) begin
      read_value(DROP + 12'(4 * word), data);
      for (int byte_index = 0; byte_index < 4; byte_index++)
        drops[4 * word + byte_index] = {24'b0, data[8 * byte_index +: 8]};
    end
  endtask

  function automatic int drop_total();
    int total = 0;
    for (int channel = 0; channel < TOP_CHANNELS; channel++)
      total += int'(drops[channel]);
    return total;
  endfunction

  task automatic apply_config();
    for (int index = 1; index <= config_count; index++)
      write_retry(config_table[index][43:32], config_table[index][31:0]);
  endtask

  // resets
  task automatic wait_domains();
    repeat (6) @(posedge apb_clk);
    repeat (8) @(posedge core_clk);
  endtask

  // power-up reset
  // The first pulse brings every reset synchronizer's output high, so that the second pulse
  // gives a falling edge even where the simulator started the synchronizer at 0; registers
  // behind a closed clock gate see their asynchronous reset only on that edge. The second pulse
  // then finds the link hold released and the packer's groups loaded, so the register state
  // checks of the idle check start before it.
  task automatic reset_all();
    #(DRIVE_SKEW_NS);
    core_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    link_rst_n = 1'b0;
    #(300.0);
    $asserton;
    core_rst_n = 1'b1;
    apb_rst_n = 1'b1;
    link_rst_n = 1'b1;
    wait_domains();
    tcf_idle_pkg::state_tracking = 1'b1;
    core_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    link_rst_n = 1'b0;
    #(300.0 + random_below(50));
    link_rst_n = 1'b1;
    #(random_below(30));
    core_rst_n = 1'b1;
    #(random_below(30));
    apb_rst_n = 1'b1;
    wait_domains();
    tcf_idle_pkg::tracking = 1'b1;
  endtask

  task automatic pulse_core_reset(real length_ns);
    core_rst_n = 1'b0;
    #(length_ns);
    core_rst_n = 1'b1;
  endtask

  task automatic pulse_apb_reset(real length_ns);
    apb_rst_n = 1'b0;
    #(length_ns);
    apb_rst_n = 1'b1;
  endtask

  task automatic pulse_link_reset(real length_ns);
    link_rst_n = 1'b0;
    #(length_ns);
    link_rst_n = 1'b1;
  endtask

  task automatic pulse_all_resets();
    fork
      pulse_core_reset(CORE_RESET_NS);
      pulse_apb_reset(APB_RESET_NS);
      pulse_link_reset(LINK_RESET_NS);
    join
  endtask

  task automatic wait_link_hold_clear();
    logic [31:0] data;
    for (int attempt = 0; attempt < 20; attempt++) begin
      read_retry(TOP_STATUS, data);
      if (!data[0])
        return;
    end
    fail("LINK_HOLD stays set after the link reset");
  endtask

  // events
  int known_drops;

  task automatic link_reset_paused(int hold_ns, int frame);
    logic [31:0] data;
    logic [31:0] open_mask;
    logic [31:0] drops_before [TOP_CHANNELS];
    logic exact;
    int level;
    open_mask = frame > 0 ? frame_table[frame - 1][63:32] : '0;
    repeat (2 * FRAME_CYCLES + 8) @(posedge core_clk);
    read_drops();
    exact = drop_total() == known_drops;
    drops_before = drops;
    read_value(TOP_STATUS, data);
    level = int'(data[25:16]);
    $display("link reset at frame %0d with %0d words in the FIFO and %0d open clusters", frame, level, $countones(open_mask));
    #(random_below(13));
    link_rst_n = 1'b0;
    read_value(TOP_STATUS, data);
    if (!data[0])
      fail("LINK_HOLD is clear during the link reset");
    #(hold_ns);
    link_rst_n = 1'b1;
    read_value(TOP_STATUS, data);
    wait_link_hold_clear();
    read_value(TOP_STATUS, data);
    if (data[25:16] > 1)
      fail($sformatf("FIFO_LEVEL %0d after the link reset, expected at most the restart word", data[25:16]));
    read_drops();
    for (int channel = 0; channel < TOP_CHANNELS; channel++) begin
      if (exact && drops[channel] != drops_before[channel] + open_mask[channel])
        fail($sformatf("link reset: channel %0d DROP went from %0d to %0d with %0d open clusters",
                       channel, drops_before[channel], drops[channel], open_mask[channel]));
      if (!exact && (drops[channel] < drops_before[channel] || drops[channel] > drops_before[channel] + open_mask[channel]))
        fail($sformatf("link reset: channel %0d DROP went from %0d to %0d with %0d open clusters",
                       channel, drops_before[channel], drops[channel], open_mask[channel]));
    end
    known_drops = drop_total();
  endtask

  task automatic link_reset_live(int length_ns);
    fork
      begin
        repeat (random_below(FRAME_CYCLES)) @(posedge core_clk);
        #(random_below(7));
        pulse_link_reset(real'(length_ns));
      end
    join_none
  endtask

  task automatic link_hold(logic hold);
    logic [31:0] data;
    if (hold) begin
      #(random_below(13));
      link_rst_n = 1'b0;
      read_value(TOP_STATUS, data);
      if (!data[0])
        fail("LINK_HOLD is clear while link_rst_n is held low");
    end
    else begin
      link_rst_n = 1'b1;
      wait_link_hold_clear();
    end
  endtask

  // every cluster of the segment so far was refused, so DROP counts them all up to its limit
  task automatic all_dropped_check(int frame);
    int clusters [TOP_CHANNELS];
    int word_end;
    int expected;
    logic [31:0] word;
    int lowest;
    int highest;
    repeat (2 * FRAME_CYCLES + 8) @(posedge core_clk);
    for (int channel = 0; channel < TOP_CHANNELS; channel++)
      clusters[channel] = 0;
    word_end = frame > segment_frame_base[current_segment] ? int'(frame_table[frame - 1][31:0]) : 0;
    for (int index = 0; index < word_end; index++) begin
      word = word_table[segment_word_base[current_segment] + index];
      if (word[31] && word != RESTART_WORD)
        clusters[int'(word[30:26])]++;
    end
    read_drops();
    lowest = clusters[0];
    highest = clusters[0];
    for (int channel = 0; channel < TOP_CHANNELS; channel++) begin
      expected = clusters[channel] > DROP_LIMIT ? DROP_LIMIT : clusters[channel];
      if (int'(drops[channel]) != expected)
        fail($sformatf("channel %0d DROP reads %0d after %0d refused clusters, expected %0d", channel,
                       drops[channel], clusters[channel], expected));
      lowest = clusters[channel] < lowest ? clusters[channel] : lowest;
      highest = clusters[channel] > highest ? clusters[channel] : highest;
    end
    $display("DROP checked at frame %0d after %0d to %0d refused clusters a channel", frame, lowest, highest);
  endtask

  task automatic level_check(int minimum);
    logic [31:0] data;
    int level;
    read_value(TOP_STATUS, data);
    level = int'(data[25:16]);
    if (ready_mode == READY_LOW)
      $display("FIFO level %0d with link_ready low", level);
    else
      $display("FIFO level %0d with link_ready toggling", level);
    if (level > FIFO_DEPTH)
      fail($sformatf("FIFO_LEVEL %0d exceeds the FIFO", level));
    if (level < minimum)
      fail($sformatf("FIFO_LEVEL %0d below %0d, the FIFO did not fill", level, minimum));
  endtask

  // the reset falls in the link_clk cycle in which the receiver takes the given word
  task automatic reset_in_cluster(logic core, int argument);
    trigger_channel = argument & 8'h1F;
    trigger_words = argument >> 8;
    trigger_count = 0;
    trigger_fired = 1'b0;
    trigger_done = 1'b0;
    trigger_armed = 1'b1;
    fork
      begin
        @(trigger_reached);
        trigger_fired = 1'b1;
        $display("%s reset alone after %0d words of channel %0d's cluster were taken", core ? "core" : "link",
                 trigger_count, trigger_channel);
        if (core)
          pulse_core_reset(CORE_RESET_NS);
        else
          pulse_link_reset(2.0 * LINK_RESET_NS);
        trigger_done = 1'b1;
      end
    join_none
  endtask

  task automatic handle_events(int frame);
    for (int index = 1; index <= event_count; index++) begin
      if (int'(event_table[index][63:32]) != frame)
        continue;
      case (int'(event_table[index][31:16]))
        EVENT_READY: ready_mode = int'(event_table[index][15:0]);
        EVENT_LINK_RESET_PAUSED: link_reset_paused(int'(event_table[index][15:0]), frame);
        EVENT_LINK_RESET_LIVE: link_reset_live(int'(event_table[index][15:0]));
        EVENT_LEVEL_CHECK: level_check(int'(event_table[index][15:0]));
        EVENT_LINK_HOLD: link_hold(event_table[index][0]);
        EVENT_ALL_DROPPED: all_dropped_check(frame);
        EVENT_CORE_RESET_IN_CLUSTER: reset_in_cluster(1'b1, int'(event_table[index][15:0]));
        EVENT_LINK_RESET_IN_CLUSTER: reset_in_cluster(1'b0, int'(event_table[index][15:0]));
        EVENT_FRAME_PERIOD: frame_period = int'(event_table[index][15:0]);
        EVENT_LEVEL_TRACE: begin
          level_trace = event_table[index][0];
          level_previous = -1;
        end
        EVENT_DROP_CHECK: begin
          read_drops();
          if (drop_total() < int'(event_table[index][15:0]))
            fail("no cluster was refused while link_ready was low");
        end
        default: fail("unknown event code in the vectors");
      endcase
    end
  endtask

  // segments
  task automatic drain_segment(int segment, int frames);
    logic [31:0] data;
    int missing;
    int expected_drops;
    int trailing;
    int level;
    logic run;
    repeat (2 * FRAME_CYCLES + 8) @(posedge core_clk);
    ready_mode = READY_HIGH;
    run = config_run();
    if (global_exact) begin
      for (int wait_cycle = 0; wait_cycle < 4000 && global_pointer < expected_count; wait_cycle++)
        @(posedge link_clk);
    end
    else begin
      for (int attempt = 0; attempt < 40; attempt++) begin
        read_value(TOP_STATUS, data);
        level = int'(data[25:16]);
        if (level == 0)
          break;
      end
      if (level != 0)
        fail($sformatf("FIFO does not drain, FIFO_LEVEL %0d", level));
    end
    repeat (16) @(posedge link_clk);
    if (sampled_valid)
      fail("link_valid still high after the stream drained");
    read_drops();
    for (int channel = 0; channel < TOP_CHANNELS; channel++) begin
      if (in_cluster[channel])
        fail($sformatf("channel %0d ends with a partial cluster", channel));
      if (receiver_open[channel])
        fail($sformatf("receiver: channel %0d's cluster has no last word after the stream drained", channel));

      // an exact segment's words leave out the clusters that the window rule drops
      trailing = headers_between(channel, channel_pointer[channel], channel_count[channel]);
      missing = skipped[channel] + cut[channel] + trailing + int'(drop_table[1 + segment][8 * channel +: 8]);
      expected_drops = missing > DROP_LIMIT ? DROP_LIMIT : missing;
      if (segment_link_reset ? expected_drops < int'(drops[channel]) : expected_drops != int'(drops[channel]))
        fail($sformatf("channel %0d: %0d clusters not received, DROP reads %0d", channel, missing, drops[channel]));
    end
    if (segment_table[1 + segment][0] && !segment_link_reset && global_pointer != expected_count)
      fail($sformatf("%0d of %0d stream words received", global_pointer, expected_count));
    read_expect(FRAME_COUNT, run ? 32'(frames) : 32'h0, "FRAME_COUNT");
    read_expect(MISALIGN, 32'h0, "MISALIGN");
    for (int partition = 0; partition < 4; partition++)
      read_expect(partition_address(partition, OVERRUN), 32'h0, "OVERRUN");
    $display("segment %0d: %0d frames, %0d words received of %0d, %0d clusters dropped",
             segment, frames, received_words, expected_count, drop_total());
  endtask

  function automatic logic config_run();
    for (int index = 1; index <= config_count; index++)
      if (config_table[index][43:32] == (BROADCAST | 12'(CTRL)))
        return config_table[index][0];
    return 1'b0;
  endfunction

  real load_start_ns;
  real load_end_ns;

  task automatic run_segment(int segment);
    int frames;
    int base;
    int end_action;
    current_segment = segment;
    frames = int'(segment_table[1 + segment][95:64]);
    base = segment_frame_base[segment];
    end_action = int'(segment_table[1 + segment][127:96]);
    load_segment(segment);
    known_drops = 0;
    ready_mode = READY_HIGH;
    apply_config();
    load_start_ns = $realtime;
    idle_segment = !config_run();
    for (int index = 0; index < frames; index++) begin
      handle_events(base + index);
      drive_frame(base + index);
    end
    idle_segment = 1'b0;
    load_end_ns = $realtime;
    case (end_action)
      END_DRAIN: drain_segment(segment, frames);
      END_DRAIN_CORE_RESET: begin
        drain_segment(segment, frames);
        pulse_core_reset(CORE_RESET_NS);
        wait (!segment_loaded);
        wait_domains();
      end
      END_RESET_TRIGGERED: begin
        if (!trigger_fired) begin
          fail("the core reset inside the cluster was never triggered");
          trigger_armed = 1'b0;
          -> trigger_reached;
        end
        wait (trigger_done);
        wait (!segment_loaded);
        wait_domains();
      end
      END_CORE_RESET: begin
        repeat (random_below(2 * FRAME_CYCLES)) @(posedge core_clk);
        #(random_below(7));
        $display("core reset in mid-stream after segment %0d, %0d words received", segment, received_words);
        pulse_core_reset(CORE_RESET_NS);
        wait (!segment_loaded);
        wait_domains();
      end
      default: begin
        repeat (random_below(2 * FRAME_CYCLES)) @(posedge core_clk);
        #(random_below(7));
        $display("all resets in mid-stream after segment %0d, %0d words received", segment, received_words);
        pulse_all_resets();
        wait (!segment_loaded);
        wait_domains();
      end
    endcase
  endtask

  // The segments run in a process of their own, which every test starts, so that the
  // simulator builds the frame, event and scoreboard code once and not for each caller.
  event segments_requested;
  logic segments_running = 1'b0;

  initial forever begin
    @(segments_requested);
    for (int segment = 0; segment < segment_count; segment++)
      run_segment(segment);
    segments_running = 1'b0;
  end

  task automatic run_segments();
    segments_running = 1'b1;
    -> segments_requested;
    wait (!segments_running);
  endtask

  // register lists
  localparam int RW_TOP = 1 + TOP_CHANNELS;
  localparam int RW_PER_PARTITION = 7 + CHANNELS + SLOTS;
  localparam int RW_COUNT = RW_TOP + 4 * RW_PER_PARTITION;

  function automatic logic [11:0] rw_address(int index);
    int local_index;
    int partition;
    if (index == 0)
      return ZS_CTRL;
    if (index < RW_TOP)
      return ZS_THRESH + 12'(4 * (index - 1));
    partition = (index - RW_TOP) / RW_PER_PARTITION;
    local_index = (index - RW_TOP) % RW_PER_PARTITION;
    case (local_index)
      0: return partition_address(partition, CTRL);
      1: return partition_address(partition, DET_THRESH);
      2: return partition_address(partition, SWAP_TIMEOUT);
      3: return partition_address(partition, LMS_STEP);
      4: return partition_address(partition, SNAP_ADDR);
      5: return partition_address(partition, SNAP_WDATA_LO);
      6: return partition_address(partition, SNAP_WDATA_HI);
      default: begin
        if (local_index < 7 + CHANNELS)
          return partition_address(partition, PEDESTAL + 9'(4 * (local_index - 7)));
        return partition_address(partition, PENDING + 9'(4 * (local_index - 7 - CHANNELS)));
      end
    endcase
  endfunction

  function automatic logic [31:0] rw_mask(int index);
    int local_index;
    if (index == 0)
      return 32'h1;
    if (index < RW_TOP)
      return 32'hFFFF;
    local_index = (index - RW_TOP) % RW_PER_PARTITION;
    case (local_index)
      0: return 32'h7;
      1: return 32'h7FF;
      2: return 32'hFFFF;
      3: return 32'hF;
      4: return 32'h3FF;
      5, 6: return 32'hFFFF_FFFF;
      default: return local_index < 7 + CHANNELS ? 32'h3FF : 32'hFFFF_FFFF;
    endcase
  endfunction

  function automatic logic [31:0] rw_reset(int index);
    int local_index;
    if (index == 0)
      return 32'h0;
    if (index < RW_TOP)
      return 32'h7FFF;
    local_index = (index - RW_TOP) % RW_PER_PARTITION;
    case (local_index)
      1: return 32'd64;
      2: return 32'd4096;
      3: return 32'd8;
      default: return 32'h0;
    endcase
  endfunction

  logic [31:0] shadow [RW_COUNT];
  logic touched [RW_COUNT];

  task automatic shadow_reset();
    for (int index = 0; index < RW_COUNT; index++) begin
      shadow[index] = rw_reset(index);
      touched[index] = 1'b0;
    end
  endtask

  task automatic random_writes(int count);
    int index;
    logic [31:0] value;
    for (int step = 0; step < count; step++) begin
      index = random_below(RW_COUNT);
      value = random_word();
      write_retry(rw_address(index), value);
      shadow[index] = value & rw_mask(index);
      touched[index] = 1'b1;
    end
  endtask

  task automatic check_touched(string when);
    for (int index = 0; index < RW_COUNT; index++)
      if (touched[index])
        read_expect(rw_address(index), shadow[index], when);
  endtask

  // tests
  task automatic test_workload();
    logic [31:0] data;
    hold_adc_data = 1'b1;
    reset_all();
    run_segments();
    for (int partition = 0; partition < 4; partition++) begin
      read_value(partition_address(partition, PASS_COUNT), data);
      $display("partition %0d PASS_COUNT %0d", partition, data[15:0]);
    end
    if (errors == 0) begin
      $display("FIGURE frame_cycles %0d", FRAME_CYCLES);
      $display("FIGURE load_start_ns %0.0f", load_start_ns);
      $display("FIGURE load_end_ns %0.0f", load_end_ns);
    end
  endtask

  task automatic test_idle();
    logic [31:0] data;
    longint quiet_before;
    hold_adc_data = 1'b1;
    reset_all();
    quiet_before = tcf_idle_pkg::quiet_cycles;
    run_segments();
    if (tcf_idle_pkg::quiet_cycles - quiet_before < IDLE_CYCLES_MIN)
      fail($sformatf("the idle window lasted %0d cycles", tcf_idle_pkg::quiet_cycles - quiet_before));
    for (int partition = 0; partition < 4; partition++) begin
      read_value(partition_address(partition, STATUS), data);
      if (data[1:0] != 2'b00)
        fail($sformatf("partition %0d STATUS %08h shows work while acquisition is stopped", partition, data));
    end
    read_expect(TOP_STATUS, 32'h0, "TOP_STATUS");
    if (received_words != 0)
      fail($sformatf("%0d words sent while acquisition is stopped", received_words));
  endtask

  task automatic test_overlap();
    hold_adc_data = 1'b0;
    reset_all();
    run_segments();
  endtask

  // Reservation of admitted clusters, from the cluster rules of the interface specification.
  // With link_ready low nothing leaves the FIFO, so the free space that each new cluster finds is
  // known exactly. In every episode channels 6 and 7 open a cluster of five samples in the same
  // frame, so that both the first and the second word of a column end a cluster and give back
  // the unused reservation. The FIFO fills until the rule of 17 free words refuses channel 7, and
  // a few episodes later channel 6.
  localparam int RESERVE_EPISODES = 48;
  localparam int RESERVE_PERIOD = 6;
  localparam int RESERVE_FRAMES = RESERVE_EPISODES * RESERVE_PERIOD;
  localparam int RESERVE_THRESHOLD = 500;
  localparam int RESERVE_WORDS = CLUSTER_MAX_SAMPLES + 1;
  localparam int RESERVE_FIRST = 6;
  localparam int RESERVE_DRAIN_CYCLES = 4000;

  // channel 6 and 7 codes: above the threshold in the third frame of an episode only
  function automatic int reserve_code(int channel, int frame);
    if (channel != RESERVE_FIRST && channel != RESERVE_FIRST + 1)
      return 50;
    if (frame % RESERVE_PERIOD == 2)
      return (channel == RESERVE_FIRST ? 600 : 800) + frame / RESERVE_PERIOD;
    return (channel == RESERVE_FIRST ? 100 : 300) + frame % 64;
  endfunction

  task automatic reserve_frame(int frame);
    longint valid_cycle;
    @(posedge core_clk);
    #(DRIVE_SKEW_NS);
    valid_cycle = core_cycle;
    for (int channel = 0; channel < TOP_CHANNELS; channel++)
      adc_data[ADC_BITS * channel +: ADC_BITS] = ADC_BITS'(reserve_code(channel, frame));
    adc_valid = 4'hF;
    @(posedge core_clk);
    #(DRIVE_SKEW_NS);
    adc_valid = 4'h0;
    while (core_cycle < valid_cycle + FRAME_CYCLES - 1) begin
      @(posedge core_clk);
      #(DRIVE_SKEW_NS);
    end
  endtask

  // acquisition stops, and once the last frame has left the top no closing gate may pulse
  task automatic stop_check(string when);
    longint quiet_before;
    write_ok(BROADCAST | 12'(CTRL), 32'h0);
    quiet_before = tcf_idle_pkg::quiet_cycles;
    idle_stopped = 1'b1;
    repeat (IDLE_STOP_CYCLES) @(posedge core_clk);
    idle_stopped = 1'b0;
    if (tcf_idle_pkg::quiet_cycles - quiet_before < IDLE_STOP_CYCLES - IDLE_FRAME_SETTLE - IDLE_ACCESS_SETTLE)
      fail($sformatf("stop %s: the idle clock check ran over %0d cycles only", when, tcf_idle_pkg::quiet_cycles - quiet_before));
  endtask

  task automatic reservation_check();
    logic [31:0] data;
    int level;
    int written;
    int drops_expected [2];
    logic admitted [2];
    int frame;
    int channel;

    // frame numbers, DROP and the FIFO from zero
    pulse_core_reset(CORE_RESET_NS);
    wait (!segment_loaded);
    wait_domains();
    for (int attempt = 0; attempt < 20 && restart_pending; attempt++)
      repeat (8) @(posedge link_clk);
    if (restart_pending)
      fail("reservation: no restart word after the core reset");
    write_ok(ZS_THRESH + 12'(4 * RESERVE_FIRST), RESERVE_THRESHOLD);
    write_ok(ZS_THRESH + 12'(4 * (RESERVE_FIRST + 1)), RESERVE_THRESHOLD);
    write_ok(ZS_CTRL, 32'h1);
    write_ok(BROADCAST | 12'(CTRL), 32'h1);
    read_value(TOP_STATUS, data);
    level = int'(data[25:16]);
    if (level != 0)
      fail($sformatf("reservation: FIFO_LEVEL %0d before the first frame", level));
    ready_mode = READY_LOW;
    repeat (4) @(posedge link_clk);

    // the specification's admission rule, with every earlier episode complete at each header
    reserve_expected.delete();
    reserve_received = 0;
    drops_expected = '{0, 0};
    written = level;
    for (int episode = 0; episode < RESERVE_EPISODES; episode++) begin
      frame = RESERVE_PERIOD * episode + 2;
      admitted[0] = FIFO_DEPTH - written >= RESERVE_WORDS;
      admitted[1] = FIFO_DEPTH - written - (admitted[0] ? RESERVE_WORDS : 0) >= RESERVE_WORDS;
      for (int index = 0; index < 2; index++) begin
        channel = RESERVE_FIRST + index;
        if (!admitted[index]) begin
          drops_expected[index]++;
          continue;
        end
        reserve_expected.push_back({1'b1, 5'(channel), 10'h0, 16'(frame - 2)});
        for (int back = 2; back >= 0; back--)
          reserve_expected.push_back({1'b0, 5'(channel), 10'h0, 16'(reserve_code(channel, frame - back))});
        written += 4;
      end
      for (int after = 1; after <= 2; after++) begin
        for (int index = 0; index < 2; index++) begin
          if (admitted[index])
            reserve_expected.push_back({1'b0, 5'(RESERVE_FIRST + index), after == 2, 9'h0,
                                        16'(reserve_code(RESERVE_FIRST + index, frame + after))});
        end
      end
      written += 2 * (int'(admitted[0]) + int'(admitted[1]));
    end
    if (drops_expected[1] == 0 || drops_expected[0] == 0 || drops_expected[0] >= drops_expected[1])
      fail("reservation: the run does not reach the refusals that it checks");

    reserve_active = 1'b1;
    for (frame = 0; frame < RESERVE_FRAMES; frame++)
      reserve_frame(frame);
    repeat (3 * FRAME_CYCLES) @(posedge core_clk);
    read_value(DROP + 12'(4 * (RESERVE_FIRST / 4)), data);
    for (int index = 0; index < 2; index++) begin
      channel = RESERVE_FIRST + index;
      if (int'(data[8 * (channel % 4) +: 8]) != drops_expected[index])
        fail($sformatf("reservation: channel %0d DROP reads %0d, expected %0d", channel, data[8 * (channel % 4) +: 8],
                       drops_expected[index]));
    end
    read_value(TOP_STATUS, data);
    if (int'(data[25:16]) != written)
      fail($sformatf("reservation: FIFO_LEVEL %0d with link_ready low, expected %0d", data[25:16], written));

    // the admitted clusters leave in order once link_ready rises
    ready_mode = READY_HIGH;
    for (int wait_cycle = 0; wait_cycle < RESERVE_DRAIN_CYCLES && reserve_expected.size() > 0; wait_cycle++)
      @(posedge link_clk);
    repeat (16) @(posedge link_clk);
    if (reserve_expected.size() != 0)
      fail($sformatf("reservation: %0d expected words did not leave", reserve_expected.size()));
    $display("reservation: %0d words received, FIFO_LEVEL reached %0d, channel %0d refused %0d and channel %0d %0d clusters",
             reserve_received, written, RESERVE_FIRST, drops_expected[0], RESERVE_FIRST + 1, drops_expected[1]);
    reserve_active = 1'b0;
    stop_check("after the reservation run");
  endtask

  task automatic test_backpressure();
    hold_adc_data = 1'b0;
    reset_all();
    run_segments();
    if (full_clusters == 0)
      fail("no cluster of 16 samples was received");
    stop_check("after the backpressure run");
    reservation_check();
  endtask

  task automatic test_burst32();
    hold_adc_data = 1'b0;
    reset_all();
    receiver_clear();
    level_frames = 0;
    level_step_max = 0;
    run_segments();

    // every admitted cluster ended with its last word, and the window was never overrun
    if (receiver_discarded != 0 || receiver_complete != receiver_headers)
      fail($sformatf("receiver: %0d clusters complete of %0d headers, %0d discarded", receiver_complete,
                     receiver_headers, receiver_discarded));
    if (level_frames == 0)
      fail("no frame's words were counted from FIFO_LEVEL");
    else if (level_step_max != WINDOW_WORDS)
      fail($sformatf("the fullest frame wrote %0d words, expected a full window of %0d", level_step_max, WINDOW_WORDS));
    $display("burst32: %0d complete clusters, at most %0d words in one frame over %0d frames with link_ready low",
             receiver_complete, level_step_max, level_frames);
  endtask

  task automatic test_core_reset_cluster();
    hold_adc_data = 1'b0;
    reset_all();
    receiver_clear();
    restarts_received = 0;
    run_segments();
    if (!trigger_fired)
      fail("the link reset inside the cluster was never triggered");

    // both cut clusters are the header and five samples that were taken before each reset
    if (receiver_discarded != 2 || receiver_discarded_words != 12)
      fail($sformatf("receiver: %0d clusters of %0d words discarded, expected two of six words each",
                     receiver_discarded, receiver_discarded_words));
    if (receiver_complete + receiver_discarded != receiver_headers)
      fail($sformatf("receiver: %0d complete and %0d discarded clusters of %0d headers", receiver_complete,
                     receiver_discarded, receiver_headers));
    if (restarts_received < 2)
      fail($sformatf("%0d restart words received after two resets", restarts_received));
    for (int channel = 0; channel < TOP_CHANNELS; channel++)
      if (int'(drops[channel]) != (channel == trigger_channel ? 1 : 0))
        fail($sformatf("channel %0d DROP reads %0d after the link reset cut one cluster of channel %0d", channel,
                       drops[channel], trigger_channel));
    $display("core_reset_cluster: %0d complete clusters kept, %0d discarded at restart words", receiver_complete,
             receiver_discarded);
  endtask

  task automatic test_drop_saturation();
    hold_adc_data = 1'b0;
    reset_all();
    run_segments();
  endtask

  task automatic test_stream_reset();
    hold_adc_data = 1'b0;
    reset_all();
    run_segments();
  endtask

  // an access interrupted by the core reset ends with an error, unless the
  // apb side finished it before it could have seen the reset
  // An access set up while core_rst_n is low always ends with an error. With
  // aligned set, the reset falls lead_ns before the setup edge of the access.
  task automatic core_reset_in_access(int step, logic aligned = 1'b0, real lead_ns = 0.0);
    logic [11:0] address;
    logic [11:0] check_address;
    logic [31:0] reset_value;
    logic [31:0] mask;
    logic [31:0] value;
    logic [31:0] data;
    logic write;
    int status;
    real offset_ns;
    real access_delay_ns;
    real fall_ns;
    write = step % 2 == 0;
    case (step % 3)
      0: begin
        address = ZS_THRESH + 12'(4 * (step % TOP_CHANNELS));
        check_address = address;
        reset_value = 32'h7FFF;
        mask = 32'hFFFF;
      end
      1: begin
        address = partition_address(step % 4, DET_THRESH);
        check_address = address;
        reset_value = 32'd64;
        mask = 32'h7FF;
      end
      default: begin
        address = write ? BROADCAST | 12'(LMS_STEP) : partition_address(step % 4, LMS_STEP);
        check_address = partition_address(step % 4, LMS_STEP);
        reset_value = 32'd8;
        mask = 32'hF;
      end
    endcase
    value = random_word() & mask;
    access_delay_ns = 0.0;
    offset_ns = 45.0 * step + random_below(45);
    if (aligned) begin
      @(posedge apb_clk);
      #(DRIVE_SKEW_NS);
      access_delay_ns = 2.0 * APB_PERIOD_NS;
      offset_ns = 4.0 * APB_PERIOD_NS - DRIVE_SKEW_NS - lead_ns;
    end
    fork
      begin
        #(access_delay_ns);
        apb_access(write, address, value, data, status);
      end
      begin
        #(offset_ns);
        fall_ns = $realtime;
        pulse_core_reset(CORE_RESET_NS);
      end
    join
    $display("%s of %03h set up %0.1f ns after the core reset fell: status %0d", write ? "write" : "read", address,
             apb_setup_ns - fall_ns, status);
    if (status == APB_HUNG)
      fail("access hung across the core reset");
    else if (status == APB_OK && apb_done_ns > fall_ns + 4.0 * APB_PERIOD_NS)
      fail($sformatf("access to %03h completed without an error %0.1f ns after the core reset", address, apb_done_ns - fall_ns));
    else if (status == APB_OK && apb_setup_ns > fall_ns && apb_setup_ns < fall_ns + CORE_RESET_NS)
      fail($sformatf("access to %03h set up %0.1f ns into the core reset completed without an error", address,
                     apb_setup_ns - fall_ns));

    // the first cycle after the core reset
    value = (value ^ 32'h5) & mask;
    if (write) begin
      apb_write(check_address, value, status);
      read_retry(check_address, data);
      if (status == APB_OK && data != value)
        fail($sformatf("write in the first cycle after the core reset completed, but %03h reads %08h", check_address, data));
      if (status == APB_ERROR && data != reset_value)
        fail($sformatf("write in the first cycle after the core reset ended with an error, but %03h reads %08h", check_address, data));
      if (status != APB_OK && status != APB_ERROR)
        fail("write in the first cycle after the core reset did not end");
    end
    else begin
      apb_read(check_address, data, status);
      if (status == APB_OK && data != reset_value)
        fail($sformatf("read in the first cycle after the core reset gives %08h at %03h, expected %08h", data, check_address, reset_value));
      if (status != APB_OK && status != APB_ERROR)
        fail("read in the first cycle after the core reset did not end");
    end
  endtask

  // an access interrupted by the apb reset takes effect once or not at all,
  // and is never repeated after a later write
  task automatic apb_reset_in_access(int step, real length_ns);
    logic [11:0] address;
    logic [11:0] neighbour;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] last_value;
    logic [31:0] sentinel;
    logic [31:0] data;
    int status;
    int read_status;
    real offset_ns;
    if (step % 2 == 0) begin
      address = ZS_THRESH + 12'(4 * (step % TOP_CHANNELS));
      neighbour = ZS_THRESH + 12'(4 * ((step + 1) % TOP_CHANNELS));
    end
    else begin
      address = partition_address(step % 4, PEDESTAL + 9'(4 * (step % CHANNELS)));
      neighbour = partition_address((step + 1) % 4, PEDESTAL);
    end
    old_value = random_word() & 32'h3FF;
    new_value = old_value ^ 32'h2A5;
    last_value = old_value ^ 32'h15A;
    sentinel = random_word() & 32'h3FF;
    write_retry(address, old_value);
    write_retry(neighbour, sentinel);
    offset_ns = 40.0 * step + random_below(40);
    fork
      apb_write(address, new_value, status);
      begin
        #(offset_ns);
        pulse_apb_reset(length_ns);
      end
    join

    // the first cycle after the apb reset
    apb_read(address, data, read_status);
    if (read_status == APB_ERROR)
      read_retry(address, data);
    else if (read_status != APB_OK)
      fail("read in the first cycle after the apb reset did not end");
    $display("apb reset %0.1f ns into a write of %03h: status %0d, %s value", offset_ns, address, status,
             data == new_value ? "new" : "old");
    if (status == APB_OK && data != new_value)
      fail($sformatf("write completed before the apb reset, but %03h reads %08h", address, data));
    if (data != old_value && data != new_value)
      fail($sformatf("interrupted write left %03h at %08h, neither %08h nor %08h", address, data, old_value, new_value));
    write_retry(address, last_value);
    repeat (8) @(posedge apb_clk);
    read_expect(address, last_value, "register written after the apb reset");
    read_expect(neighbour, sentinel, "register untouched by the apb reset");
  endtask

  task automatic test_apb_reset();
    logic [31:0] data;
    int status;
    hold_adc_data = 1'b0;
    reset_all();

    for (int step = 0; step < 8; step++)
      core_reset_in_access(step);

    // core reset falling from just after to well before the setup edge
    for (int step = 0; step < 15; step++)
      core_reset_in_access(step, 1'b1, 15.0 * step - 30.0);

    // access while the apb side sees the core reset
    core_rst_n = 1'b0;
    #(CORE_RESET_NS);
    apb_read(TOP_ID, data, status);
    if (status != APB_ERROR)
      fail($sformatf("read during the core reset ended with status %0d, expected an error", status));
    core_rst_n = 1'b1;
    wait_domains();

    for (int step = 0; step < 8; step++)
      apb_reset_in_access(step, APB_RESET_NS);

    // no answer during the apb reset
    apb_rst_n = 1'b0;
    @(posedge apb_clk);
    #(DRIVE_SKEW_NS);
    apb_psel = 1'b1;
    apb_paddr = TOP_ID;
    apb_pwrite = 1'b0;
    @(posedge apb_clk);
    #(DRIVE_SKEW_NS);
    apb_penable = 1'b1;
    repeat (4) begin
      @(negedge apb_clk);
      if (apb_pready)
        fail("apb_pready high during the apb reset");
    end
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_rst_n = 1'b1;
    read_expect(TOP_ID, TOP_ID_VALUE, "TOP_ID in the first cycle after the apb reset");

    // apb is untouched by the link reset
    pulse_link_reset(LINK_RESET_NS);
    apb_read(TOP_STATUS, data, status);
    if (status != APB_OK)
      fail("read in the first cycle after the link reset ended with an error");
    wait_link_hold_clear();

    pulse_core_reset(CORE_RESET_NS);
    wait_domains();
    run_segments();
  endtask

  task automatic check_reset_values(string when);
    for (int index = 0; index < RW_COUNT; index++)
      if (touched[index])
        read_expect(rw_address(index), rw_reset(index), when);
    read_expect(FRAME_COUNT, 32'h0, when);
    read_expect(DROP, 32'h0, when);
  endtask

  task automatic test_min_reset();
    logic [31:0] data;
    int status;
    hold_adc_data = 1'b0;
    reset_all();
    shadow_reset();

    random_writes(24);
    #(random_below(50));
    pulse_core_reset(CORE_RESET_NS);
    wait_domains();
    check_reset_values("register after the core reset alone");
    shadow_reset();

    random_writes(24);
    #(random_below(50));
    pulse_apb_reset(APB_RESET_NS);
    check_touched("register after the apb reset alone");

    random_writes(8);
    #(random_below(50));
    pulse_link_reset(LINK_RESET_NS);
    check_touched("register after the link reset alone");
    wait_link_hold_clear();

    random_writes(24);
    #(random_below(50));
    pulse_all_resets();
    wait_domains();
    check_reset_values("register after all resets together");
    shadow_reset();

    // each reset in each apb cycle of a bridge access
    for (int step = 0; step < 8; step++)
      core_reset_in_access(step);
    for (int step = 0; step < 8; step++)
      apb_reset_in_access(step, APB_RESET_NS);

    pulse_core_reset(CORE_RESET_NS);
    wait_domains();
    run_segments();
  endtask

  task automatic test_registers();
    logic [31:0] data;
    logic [31:0] value;
    hold_adc_data = 1'b0;
    reset_all();

    // top reset values
    read_expect(TOP_ID, TOP_ID_VALUE, "TOP_ID");
    read_expect(TOP_STATUS, 32'h0, "TOP_STATUS");
    read_expect(FRAME_COUNT, 32'h0, "FRAME_COUNT");
    read_expect(MISALIGN, 32'h0, "MISALIGN");
    read_expect(ZS_CTRL, 32'h0, "ZS_CTRL");
    for (int channel = 0; channel < TOP_CHANNELS; channel++)
      read_expect(ZS_THRESH + 12'(4 * channel), 32'h7FFF, "ZS_THRESH");
    for (int word = 0; word < TOP_CHANNELS / 4; word++)
      read_expect(DROP + 12'(4 * word), 32'h0, "DROP");

    // partition reset values
    for (int partition = 0; partition < 4; partition++) begin
      read_expect(partition_address(partition, CTRL), 32'h0, "CTRL");
      read_expect(partition_address(partition, STATUS), 32'h0, "STATUS");
      read_expect(partition_address(partition, BOUND), 32'h0, "BOUND");
      read_expect(partition_address(partition, OVERRUN), 32'h0, "OVERRUN");
      read_expect(partition_address(partition, DET_THRESH), 32'd64, "DET_THRESH");
      read_expect(partition_address(partition, SWAP_TIMEOUT), 32'd4096, "SWAP_TIMEOUT");
      read_expect(partition_address(partition, LMS_STEP), 32'd8, "LMS_STEP");
      read_expect(partition_address(partition, PASS_CYCLES), 32'h0, "PASS_CYCLES");
      read_expect(partition_address(partition, SWAP_REQ), 32'h0, "SWAP_REQ");
      read_expect(partition_address(partition, PASS_COUNT), 32'h0, "PASS_COUNT");
      for (int channel = 0; channel < CHANNELS; channel++)
        read_expect(partition_address(partition, PEDESTAL + 9'(4 * channel)), 32'h0, "PEDESTAL");
      for (int slot = 0; slot < SLOTS; slot++) begin
        read_expect(partition_address(partition, ACTIVE + 9'(4 * slot)), 32'h0, "ACTIVE");
        read_expect(partition_address(partition, PENDING + 9'(4 * slot)), 32'h0, "PENDING");
      end
      read_expect(partition_address(partition, SNAP_ADDR), 32'h0, "SNAP_ADDR");
      read_expect(partition_address(partition, SNAP_WDATA_LO), 32'h0, "SNAP_WDATA_LO");
      read_expect(partition_address(partition, SNAP_WDATA_HI), 32'h0, "SNAP_WDATA_HI");
      read_expect(partition_address(partition, SNAP_RDATA_LO), 32'h0, "SNAP_RDATA_LO");
      read_expect(partition_address(partition, SNAP_RDATA_HI), 32'h0, "SNAP_RDATA_HI");
    end

    // top access types
    write_expect_error(TOP_ID, 32'h0, "TOP_ID");
    read_expect(TOP_ID, TOP_ID_VALUE, "TOP_ID after a refused write");
    write_expect_error(TOP_STATUS, 32'hFFFF_FFFF, "TOP_STATUS");
    write_expect_error(FRAME_COUNT, 32'hFFFF_FFFF, "FRAME_COUNT");
    read_expect(FRAME_COUNT, 32'h0, "FRAME_COUNT after a refused write");
    write_ok(MISALIGN, 32'hFFFF_FFFF);
    read_expect(MISALIGN, 32'h0, "MISALIGN after a clearing write");
    write_ok(DROP + 12'h1C, 32'hFFFF_FFFF);
    read_expect(DROP + 12'h1C, 32'h0, "DROP after a clearing write");
    write_ok(ZS_CTRL, 32'hFFFF_FFFF);
    read_expect(ZS_CTRL, 32'h1, "ZS_CTRL unused bits");
    write_ok(ZS_CTRL, 32'h0);
    for (int channel = 0; channel < TOP_CHANNELS; channel++)
      write_ok(ZS_THRESH + 12'(4 * channel), {16'hA5A5, 16'(channel * 32'h0813 + 32'h8001)});
    for (int channel = 0; channel < TOP_CHANNELS; channel++)
      read_expect(ZS_THRESH + 12'(4 * channel), {16'h0, 16'(channel * 32'h0813 + 32'h8001)}, "ZS_THRESH");

    // addresses that are not registers
    read_expect_error(12'hC14, "unused top address");
    write_expect_error(12'hC14, 32'h1, "unused top address");
    read_expect_error(12'hC3C, "unused top address");
    read_expect_error(12'hCE0, "unused top address");
    write_expect_error(12'hCFC, 32'h1, "unused top address");
    read_expect_error(12'hA00, "unmapped address");
    write_expect_error(12'hA00, 32'h1, "unmapped address");
    read_expect_error(12'hBFC, "unmapped address");
    read_expect_error(12'hD00, "unmapped address");
    write_expect_error(12'hFFC, 32'h1, "unmapped address");
    read_expect_error(partition_address(1, 9'h028), "unused partition offset");
    write_expect_error(partition_address(2, 9'h1FC), 32'h1, "unused partition offset");

    // partition access types and decode
    write_expect_error(partition_address(0, STATUS), 32'hFFFF_FFFF, "STATUS");
    write_expect_error(partition_address(1, PASS_COUNT), 32'hFFFF_FFFF, "PASS_COUNT");
    write_expect_error(partition_address(2, ACTIVE), 32'hFFFF_FFFF, "ACTIVE");
    read_expect(partition_address(2, ACTIVE), 32'h0, "ACTIVE after a refused write");
    write_ok(partition_address(3, BOUND), 32'hFF);
    read_expect(partition_address(3, BOUND), 32'h0, "BOUND after writing ones");
    for (int partition = 0; partition < 4; partition++) begin
      write_ok(partition_address(partition, DET_THRESH), 32'hFFFF_F800 | 32'(100 * partition + 7));
      write_ok(partition_address(partition, PEDESTAL + 9'(4 * (2 * partition + 1))), 32'hFFFF_FC00 | 32'(partition * 77 + 1));
      write_ok(partition_address(partition, PENDING + 9'(4 * (5 * partition + 3))), 32'h1234_0000 | 32'(partition));
    end
    for (int partition = 0; partition < 4; partition++) begin
      read_expect(partition_address(partition, DET_THRESH), 32'(100 * partition + 7), "DET_THRESH per partition");
      read_expect(partition_address(partition, PEDESTAL + 9'(4 * (2 * partition + 1))), 32'(partition * 77 + 1), "PEDESTAL per partition");
      read_expect(partition_address(partition, PENDING + 9'(4 * (5 * partition + 3))), 32'h1234_0000 | 32'(partition), "PENDING per partition");
    end
    write_ok(partition_address(1, LMS_STEP), 32'hFFFF_FFFF);
    read_expect(partition_address(1, LMS_STEP), 32'hF, "LMS_STEP unused bits");
    write_ok(partition_address(2, SWAP_TIMEOUT), 32'hFFFF_FFFF);
    read_expect(partition_address(2, SWAP_TIMEOUT), 32'hFFFF, "SWAP_TIMEOUT unused bits");
    write_ok(partition_address(0, CTRL), 32'hFFFF_FFF8);
    read_expect(partition_address(0, CTRL), 32'h0, "CTRL unused bits");

    // broadcast
    write_ok(BROADCAST | 12'(LMS_STEP), 32'h3);
    write_ok(BROADCAST | 12'(PEDESTAL + 9'h1C), 32'h155);
    for (int partition = 0; partition < 4; partition++) begin
      read_expect(partition_address(partition, LMS_STEP), 32'h3, "LMS_STEP after a broadcast write");
      read_expect(partition_address(partition, PEDESTAL + 9'h1C), 32'h155, "PEDESTAL after a broadcast write");
    end
    read_expect_error(BROADCAST | 12'(LMS_STEP), "broadcast read");
    write_expect_error(BROADCAST | 12'(STATUS), 32'h1, "broadcast write to STATUS");
    write_expect_error(BROADCAST | 12'h028, 32'h1, "broadcast write to an unused offset");
    read_expect(partition_address(3, LMS_STEP), 32'h3, "LMS_STEP after refused broadcasts");

    // one snapshot word through the bridge
    write_ok(partition_address(3, SNAP_ADDR), 32'h35A);
    write_ok(partition_address(3, SNAP_WDATA_LO), 32'hC0DE_1234);
    write_ok(partition_address(3, SNAP_WDATA_HI), 32'h8765_4321);
    write_ok(partition_address(3, SNAP_CMD), 32'hF1);
    write_ok(partition_address(3, SNAP_WDATA_LO), 32'h0);
    write_ok(partition_address(3, SNAP_WDATA_HI), 32'hFFFF_FFFF);
    write_ok(partition_address(3, SNAP_CMD), 32'h51);
    write_ok(partition_address(3, SNAP_CMD), 32'h0);
    read_expect(partition_address(3, SNAP_RDATA_LO), 32'hC0DE_0000, "SNAP_RDATA_LO after field writes");
    read_expect(partition_address(3, SNAP_RDATA_HI), 32'h8765_FFFF, "SNAP_RDATA_HI after field writes");
    write_ok(partition_address(0, CTRL), 32'h1);
    write_expect_error(partition_address(0, SNAP_CMD), 32'h0, "SNAP_CMD while RUN = 1");
    write_ok(partition_address(0, CTRL), 32'h0);

    // partition frames that do not line up with partition 0
    write_ok(BROADCAST | 12'(CTRL), 32'h1);
    @(posedge core_clk);
    #(DRIVE_SKEW_NS);
    adc_valid = 4'b0001;
    @(posedge core_clk);
    #(DRIVE_SKEW_NS);
    adc_valid = 4'b1110;
    @(posedge core_clk);
    #(DRIVE_SKEW_NS);
    adc_valid = 4'b0000;
    repeat (3 * FRAME_CYCLES) @(posedge core_clk);
    read_expect(MISALIGN, 32'd3, "MISALIGN after one frame with partitions 1 to 3 a cycle late");
    read_expect(FRAME_COUNT, 32'd1, "FRAME_COUNT after one frame of partition 0");
    drive_frame(0);
    repeat (FRAME_CYCLES) @(posedge core_clk);
    read_expect(MISALIGN, 32'd3, "MISALIGN after an aligned frame");
    read_expect(FRAME_COUNT, 32'd2, "FRAME_COUNT after an aligned frame");
    write_ok(MISALIGN, 32'h0);
    read_expect(MISALIGN, 32'h0, "MISALIGN after a clearing write");
    write_ok(BROADCAST | 12'(CTRL), 32'h0);

    // the core reset restores everything written above
    pulse_core_reset(CORE_RESET_NS);
    wait_domains();
    read_expect(ZS_THRESH + 12'h7C, 32'h7FFF, "ZS_THRESH after the core reset");
    read_expect(partition_address(3, LMS_STEP), 32'h8, "LMS_STEP after the core reset");
    read_expect(partition_address(2, PENDING + 9'(4 * 13)), 32'h0, "PENDING after the core reset");
    read_expect(partition_address(3, SNAP_RDATA_LO), 32'h0, "SNAP_RDATA_LO after the core reset");
  endtask

  // Sparse traffic for the reset tests: the reset coefficients and pedestals pass each ADC code
  // through unchanged, and a channel pulses above its threshold for one frame at most once in
  // SPARSE_SPACING frames, so that every cluster is a header, up to two pre-samples, the pulse
  // and two post-samples, and the bench knows each cluster's words.
  localparam int SPARSE_THRESHOLD = 400;
  localparam int SPARSE_SPACING = 6;
  localparam int SPARSE_BASELINE = 100;
  localparam int SPARSE_LANES = 8;
  localparam int RESET_CORE = 0;
  localparam int RESET_APB = 1;
  localparam int RESET_LINK = 2;
  localparam int RESET_ALL = 3;
  localparam int RESTART_WAIT_CYCLES = 400;

  logic sparse_running = 1'b0;
  logic sparse_pause = 1'b0;
  logic sparse_quiet = 1'b0;
  logic sparse_counted = 1'b0;
  logic sparse_random = 1'b0;
  int sparse_frame = 0;
  int frames_counted = 0;
  int sparse_last_pulse [TOP_CHANNELS];
  logic [31:0] sparse_salt = 32'h0;
  longint sparse_valid_cycle = 0;
  event sparse_sent;

  function automatic int sparse_channel(int lane);
    return 4 * lane + (lane % 4);
  endfunction

  function automatic int sparse_code(int channel, int frame);
    logic [31:0] hash;
    hash = sparse_salt ^ (32'(channel) * 32'h9E37_79B9) ^ (32'(frame) * 32'h85EB_CA6B);
    hash ^= hash >> 15;
    hash *= 32'h2C1B_3C6D;
    hash ^= hash >> 12;
    return SPARSE_BASELINE - 6 + int'(hash % 13);
  endfunction

  function automatic void expect_word(int channel, logic [31:0] word);
    if (channel_count[channel] >= MAX_CHANNEL_WORDS) begin
      fail("expected words do not fit the bench");
      return;
    end
    channel_words[channel][channel_count[channel]] = word;
    channel_count[channel]++;
    expected_count++;
  endfunction

  function automatic void sparse_expect(int channel, int frame, int code);
    int first;
    first = frame >= 2 ? frame - 2 : 0;
    expect_word(channel, {1'b1, 5'(channel), 10'h0, 16'(first)});
    for (int index = first; index <= frame + 2; index++)
      expect_word(channel, {1'b0, 5'(channel), index == frame + 2, 9'h0, 16'(index == frame ? code : sparse_code(channel, index))});
  endfunction

  task automatic scoreboard_clear();
    for (int channel = 0; channel < TOP_CHANNELS; channel++) begin
      channel_count[channel] = 0;
      channel_pointer[channel] = 0;
      in_cluster[channel] = 1'b0;
      lost_sync[channel] = 1'b0;
      skipped[channel] = 0;
      cut[channel] = 0;
    end
    expected_count = 0;
    global_pointer = 0;
    global_exact = 1'b0;
    segment_link_reset = 1'b0;
    unexpected_reported = 1'b0;
    received_words = 0;
    segment_loaded = 1'b1;
  endtask

  // one frame, with adc_valid set now when immediate, else after the next rising edge
  task automatic sparse_drive(logic immediate);
    int pulse_channel;
    int pulse_code;
    int channel;
    if (!immediate) begin
      @(posedge core_clk);
      #(DRIVE_SKEW_NS);
    end
    sparse_valid_cycle = core_cycle;
    pulse_channel = -1;
    pulse_code = 0;
    if (sparse_counted && !sparse_quiet && !sparse_random && random_below(2) == 0) begin
      channel = sparse_channel(random_below(SPARSE_LANES));
      if (sparse_frame - sparse_last_pulse[channel] >= SPARSE_SPACING) begin
        pulse_channel = channel;
        pulse_code = 600 + random_below(400);
      end
    end
    for (int index = 0; index < TOP_CHANNELS; index++) begin
      if (sparse_random)
        adc_data[ADC_BITS * index +: ADC_BITS] = ADC_BITS'(random_word());
      else
        adc_data[ADC_BITS * index +: ADC_BITS] = ADC_BITS'(index == pulse_channel ? pulse_code : sparse_code(index, sparse_frame));
    end
    adc_valid = 4'hF;
    @(posedge core_clk);
    #(DRIVE_SKEW_NS);
    adc_valid = 4'h0;
    if (pulse_channel >= 0) begin
      sparse_expect(pulse_channel, sparse_frame, wrong_expectation == "cluster" ? pulse_code + 1 : pulse_code);
      sparse_last_pulse[pulse_channel] = sparse_frame;
    end
    if (sparse_counted) begin
      sparse_frame++;
      frames_counted++;
    end
    -> sparse_sent;
  endtask

  initial forever begin
    wait (sparse_running && !sparse_pause);
    sparse_drive(1'b0);
    while (core_cycle < sparse_valid_cycle + FRAME_CYCLES - 1) begin
      @(posedge core_clk);
      #(DRIVE_SKEW_NS);
    end
  end

  task automatic sparse_frames(int count);
    repeat (count) @(sparse_sent);
  endtask

  // acquisition from the reset state: thresholds on the pulsing channels, suppression and RUN on
  task automatic sparse_start();
    for (int lane = 0; lane < SPARSE_LANES; lane++)
      write_ok(ZS_THRESH + 12'(4 * sparse_channel(lane)), SPARSE_THRESHOLD);
    write_ok(ZS_CTRL, 32'h1);
    write_ok(BROADCAST | 12'(CTRL), 32'h1);
    sparse_frame = 0;
    frames_counted = 0;
    for (int channel = 0; channel < TOP_CHANNELS; channel++)
      sparse_last_pulse[channel] = -100;
    sparse_counted = 1'b1;
    sparse_quiet = 1'b0;
    sparse_random = 1'b0;
    free_stream = 1'b0;
    scoreboard_clear();
    sparse_pause = 1'b0;
    sparse_running = 1'b1;
  endtask

  // the last clusters close, the frames stop and the FIFO drains
  task automatic sparse_stop();
    logic [31:0] data;
    sparse_quiet = 1'b1;
    sparse_frames(4);
    sparse_running = 1'b0;
    repeat (FRAME_CYCLES + 12) @(posedge core_clk);
    ready_mode = READY_HIGH;
    for (int attempt = 0; attempt < 40; attempt++) begin
      read_value(TOP_STATUS, data);
      if (data[25:16] == 0)
        break;
    end
    if (data[25:16] != 0)
      fail($sformatf("FIFO does not drain, FIFO_LEVEL %0d", data[25:16]));
    repeat (16) @(posedge link_clk);
    sparse_quiet = 1'b0;
  endtask

  task automatic wait_restart_word(string when);
    for (int attempt = 0; attempt < RESTART_WAIT_CYCLES && restart_pending; attempt++)
      @(posedge link_clk);
    if (restart_pending)
      fail($sformatf("no restart word after %s", when));
  endtask

  // every expected cluster arrived whole; with lossy set, a cluster may be missing or cut, and
  // DROP counts at most the missing ones
  task automatic sparse_check(string when, logic lossy);
    int trailing;
    int missing;
    int missing_total;
    read_drops();
    missing_total = 0;
    for (int channel = 0; channel < TOP_CHANNELS; channel++) begin
      if (in_cluster[channel])
        fail($sformatf("%s: channel %0d ends with a partial cluster", when, channel));
      if (receiver_open[channel])
        fail($sformatf("%s: receiver: channel %0d's cluster has no last word", when, channel));
      trailing = headers_between(channel, channel_pointer[channel], channel_count[channel]);
      missing = skipped[channel] + cut[channel] + trailing;
      missing_total += missing;
      if (!lossy && (missing != 0 || drops[channel] != 0))
        fail($sformatf("%s: channel %0d lost %0d clusters, DROP reads %0d", when, channel, missing, drops[channel]));
      if (lossy && int'(drops[channel]) > missing)
        fail($sformatf("%s: channel %0d DROP reads %0d with %0d clusters missing", when, channel, drops[channel], missing));
    end
    $display("%s: %0d words received, %0d clusters missing, %0d counted in DROP", when, received_words, missing_total,
             drop_total());
  endtask

  task automatic frame_count_check(string when);
    read_expect(FRAME_COUNT, 32'((frames_counted + (wrong_expectation == "frame_count" ? 1 : 0)) % 65536), when);
  endtask

  task automatic pulse_reset(int kind);
    case (kind)
      RESET_CORE: pulse_core_reset(CORE_RESET_NS);
      RESET_APB: pulse_apb_reset(APB_RESET_NS);
      RESET_LINK: pulse_link_reset(LINK_RESET_NS);
      default: pulse_all_resets();
    endcase
  endtask

  function automatic string reset_name(int kind);
    case (kind)
      RESET_CORE: return "core_rst_n";
      RESET_APB: return "apb_rst_n";
      RESET_LINK: return "link_rst_n";
      RESET_ALL: return "all resets";
      default: return "no reset";
    endcase
  endfunction

  // the core domain's state after a core reset, as far as it was written before
  task automatic core_reset_state(string when);
    logic [31:0] data;
    for (int lane = 0; lane < SPARSE_LANES; lane++)
      read_expect(ZS_THRESH + 12'(4 * sparse_channel(lane)), 32'h7FFF, when);
    read_expect(ZS_CTRL, 32'h0, when);
    read_expect(FRAME_COUNT, 32'h0, when);
    read_expect(MISALIGN, 32'h0, when);
    read_drops();
    if (drop_total() != 0)
      fail($sformatf("%s: DROP counts %0d clusters", when, drop_total()));
    for (int partition = 0; partition < 4; partition++) begin
      read_expect(partition_address(partition, CTRL), 32'h0, when);
      read_expect(partition_address(partition, STATUS), 32'h0, when);
      read_expect(partition_address(partition, OVERRUN), 32'h0, when);
    end
    read_expect(TOP_STATUS, 32'h0, when);
  endtask

  // The reset falls while frames stream and words are in flight, at its minimum length, and in
  // the first cycle after the pin rises a frame is sent, an APB access is set up and link_ready
  // is high.
  task automatic reset_in_traffic(int kind, logic [11:0] first_address, output int first_status);
    int delay;
    int minimum;
    logic [31:0] unused;
    minimum = kind == RESET_LINK ? 22 : 1;
    delay = minimum + random_below(27 - minimum);
    @(sparse_sent);
    sparse_pause = 1'b1;
    ready_mode = READY_HIGH;
    repeat (delay) @(posedge core_clk);
    #(random_below(7000) / 1000.0);
    $display("%s falls %0d cycles after a frame, with %0d words received", reset_name(kind), delay, received_words);
    if (kind == RESET_CORE || kind == RESET_ALL)
      sparse_counted = 1'b0;
    pulse_reset(kind);
    fork
      sparse_drive(1'b1);
      apb_access(1'b1, first_address, 32'(first_address) ^ 32'h2A5, unused, first_status, 1'b1);
    join
    sparse_pause = 1'b0;
    ready_mode = READY_RANDOM;
  endtask

  task automatic first_access_check(int kind, logic [11:0] address, int status, logic [31:0] reset_value,
                                    logic [31:0] mask);
    logic [31:0] data;
    logic [31:0] written;
    written = (32'(address) ^ 32'h2A5 ^ (wrong_expectation == "first_access" ? 32'h1 : 32'h0)) & mask;
    read_retry(address, data);
    if (status == APB_OK && data != written)
      fail($sformatf("access in the first cycle after %s completed, but %03h reads %08h", reset_name(kind), address, data));
    if (status == APB_ERROR && kind != RESET_CORE)
      fail($sformatf("access in the first cycle after %s ended with an error", reset_name(kind)));
    if (status == APB_ERROR && data != reset_value)
      fail($sformatf("access in the first cycle after %s ended with an error, but %03h reads %08h", reset_name(kind), address, data));
    if (status != APB_OK && status != APB_ERROR)
      fail($sformatf("access in the first cycle after %s ended with status %0d", reset_name(kind), status));
    $display("access in the first cycle after %s: status %0d, %03h reads %08h", reset_name(kind), status, address, data);
  endtask

  // each reset alone in mid-traffic, and an access at every port in the first cycle after it
  task automatic test_reset_first_cycle();
    logic [11:0] address;
    int status;
    int kind;
    hold_adc_data = 1'b1;
    reset_all();
    receiver_clear();
    sparse_salt = random_word();
    address = partition_address(1, DET_THRESH);
    sparse_start();
    for (int round = 0; round < 6; round++) begin
      kind = round % 3;
      ready_mode = READY_RANDOM;
      sparse_frames(8 + random_below(12));
      reset_in_traffic(kind, address, status);
      first_access_check(kind, address, status, 32'd64, 32'h7FF);

      // after the core reset the frame in the first cycle is ignored, and only the restart word leaves
      if (kind == RESET_CORE) begin
        sparse_running = 1'b0;
        wait (!segment_loaded);
        wait_restart_word("the core reset");
        repeat (3 * FRAME_CYCLES) @(posedge core_clk);
        core_reset_state("after the core reset");
        sparse_start();
        continue;
      end

      // after the other resets the frames go on, and the frame in the first cycle is counted
      if (kind == RESET_LINK) begin
        wait_restart_word("the link reset");
        wait_link_hold_clear();
      end
      sparse_frames(6);
      sparse_stop();
      sparse_check($sformatf("round %0d after %s", round, reset_name(kind)), kind == RESET_LINK);
      frame_count_check($sformatf("FRAME_COUNT after %s", reset_name(kind)));
      for (int word = 0; word < TOP_CHANNELS / 4; word++)
        write_ok(DROP + 12'(4 * word), 32'h0);
      scoreboard_clear();
      sparse_running = 1'b1;
    end
    sparse_running = 1'b0;
  endtask

  // Random start states: random register contents and random frames, then one reset at its
  // minimum length at a random point. The stream is held to the receiver's rules only until
  // the reset; after a core reset the bench's own clusters must come exactly.
  localparam int RANDOM_ROUNDS = 8;

  task automatic random_state_writes(int count);
    int index;
    int status;
    logic [31:0] value;
    for (int step = 0; step < count; step++) begin
      index = random_below(RW_COUNT);
      value = random_word();
      for (int attempt = 0; attempt < 4; attempt++) begin
        apb_write(rw_address(index), value, status);
        if (status == APB_OK)
          break;
      end
      if (status == APB_OK) begin
        shadow[index] = value & rw_mask(index);
        touched[index] = 1'b1;
      end
      else if (rw_address(index)[8:0] < PENDING || rw_address(index)[11])
        fail($sformatf("random write of %08h to %03h ended with status %0d", value, rw_address(index), status));
      else
        touched[index] = 1'b0;
    end
  endtask

  task automatic test_random_reset();
    int kinds [RANDOM_ROUNDS];
    int swap;
    int other;
    int delay;
    logic [31:0] data;
    logic [31:0] control;
    hold_adc_data = 1'b1;
    reset_all();
    receiver_clear();
    shadow_reset();
    sparse_salt = random_word();
    for (int round = 0; round < RANDOM_ROUNDS; round++)
      kinds[round] = round % 4;
    for (int round = RANDOM_ROUNDS - 1; round > 0; round--) begin
      other = random_below(round + 1);
      swap = kinds[round];
      kinds[round] = kinds[other];
      kinds[other] = swap;
    end

    for (int round = 0; round < RANDOM_ROUNDS; round++) begin
      // random registers, then random frames with the receiver's checks
      free_stream = 1'b1;
      segment_loaded = 1'b1;
      random_state_writes(12 + random_below(12));
      control = 32'h1 | (random_word() & 32'h4);
      write_ok(BROADCAST | 12'(CTRL), control);
      write_ok(ZS_CTRL, 32'h1);
      for (int index = 0; index < RW_COUNT; index++) begin
        if (rw_address(index) == ZS_CTRL)
          shadow[index] = 32'h1;
        if (rw_address(index)[11:9] != 3'b110 && rw_address(index)[8:0] == CTRL) begin
          shadow[index] = control;
          touched[index] = 1'b1;
        end
      end
      read_value(FRAME_COUNT, data);
      frames_counted = int'(data[15:0]);
      sparse_random = 1'b1;
      sparse_counted = 1'b1;
      sparse_pause = 1'b0;
      ready_mode = READY_RANDOM;
      sparse_running = 1'b1;
      sparse_frames(10 + random_below(20));

      // the reset, with frames going on
      delay = random_below(FRAME_CYCLES);
      repeat (delay) @(posedge core_clk);
      #(random_below(7000) / 1000.0);
      $display("round %0d: %s at its minimum length from a random state, %0d frames and %0d words so far", round,
               reset_name(kinds[round]), frames_counted, received_words);
      fork
        pulse_reset(kinds[round]);
        if (kinds[round] == RESET_CORE || kinds[round] == RESET_ALL) begin
          wait (!segment_loaded);
          free_stream = 1'b0;
        end
      join
      sparse_frames(4);
      sparse_running = 1'b0;

      if (kinds[round] == RESET_CORE || kinds[round] == RESET_ALL) begin
        wait (!segment_loaded);
        wait_domains();
        wait_restart_word("the core reset");
        check_reset_values($sformatf("register after %s from a random state", reset_name(kinds[round])));
        for (int partition = 0; partition < 4; partition++) begin
          read_expect(partition_address(partition, STATUS), 32'h0, "STATUS after the core reset");
          read_expect(partition_address(partition, OVERRUN), 32'h0, "OVERRUN after the core reset");
          read_expect(partition_address(partition, BOUND), 32'h0, "BOUND after the core reset");
          read_expect(partition_address(partition, SWAP_REQ), 32'h0, "SWAP_REQ after the core reset");
          read_expect(partition_address(partition, PASS_COUNT), 32'h0, "PASS_COUNT after the core reset");
        end
        read_expect(TOP_STATUS, 32'h0, "TOP_STATUS after the core reset");
        shadow_reset();

        // the bench's own clusters from the reset state
        sparse_start();
        ready_mode = READY_RANDOM;
        sparse_frames(16);
        sparse_stop();
        sparse_check($sformatf("round %0d: frames after %s", round, reset_name(kinds[round])), 1'b0);
        frame_count_check("FRAME_COUNT of the frames after the core reset");
        sparse_running = 1'b0;
        free_stream = 1'b1;
      end
      else begin
        if (kinds[round] == RESET_LINK) begin
          wait_restart_word("the link reset");
          wait_link_hold_clear();
        end
        repeat (2 * FRAME_CYCLES) @(posedge core_clk);
        check_touched($sformatf("register after %s from a random state", reset_name(kinds[round])));
        frame_count_check($sformatf("FRAME_COUNT after %s", reset_name(kinds[round])));
        ready_mode = READY_HIGH;
        for (int attempt = 0; attempt < 40; attempt++) begin
          read_value(TOP_STATUS, data);
          if (data[25:16] == 0)
            break;
        end
        if (data[25:16] != 0)
          fail($sformatf("FIFO does not drain after %s, FIFO_LEVEL %0d", reset_name(kinds[round]), data[25:16]));
      end
    end
    free_stream = 1'b0;
  endtask

  // Resets swept over the register bridge's handshake: the access is set up at an apb_clk edge,
  // and the reset falls step core_clk cycles later (earlier for a negative step), so that every
  // cycle of both sides, from the request to the acknowledge's fall, meets each reset.
  localparam int BRIDGE_FIRST_STEP = -3;
  localparam int BRIDGE_LAST_STEP = 80;
  localparam real APB_SEES_RESET_NS = 2.0 * APB_PERIOD_NS;

  string sweep_resets = "core,apb,link";

  // failing cases of the reset tests: one expectation made wrong on purpose
  string wrong_expectation = "";
  logic [31:0] bridge_value [2];
  int bridge_ok;
  int bridge_error;
  int bridge_abandoned;
  real bridge_last_ok_ns;

  function automatic logic sweep_selected(string name);
    for (int index = 0; index + name.len() <= sweep_resets.len(); index++)
      if (sweep_resets.substr(index, index + name.len() - 1) == name)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic logic [11:0] bridge_address(int target);
    return target == 0 ? ZS_THRESH + 12'(4 * 7) : partition_address(2, PEDESTAL + 9'(4 * 3));
  endfunction

  function automatic logic [31:0] bridge_mask(int target);
    return target == 0 ? 32'hFFFF : 32'h3FF;
  endfunction

  function automatic logic [31:0] bridge_reset_value(int target);
    return target == 0 ? 32'h7FFF : 32'h0;
  endfunction

  task automatic bridge_step(int kind, int step, logic write, int target, real phase_ns);
    logic [11:0] address;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] last_value;
    logic [31:0] data;
    int status;
    int next_status;
    real setup_ns;
    real fall_ns;
    real ready_ns;
    address = bridge_address(target);
    if (kind == RESET_CORE) begin
      bridge_value[0] = random_word() & bridge_mask(0);
      bridge_value[1] = random_word() & bridge_mask(1);
      write_ok(bridge_address(0), bridge_value[0]);
      write_ok(bridge_address(1), bridge_value[1]);
    end
    old_value = bridge_value[target];
    new_value = (old_value ^ 32'h5A5) & bridge_mask(target);
    if (wrong_expectation == "bridge_read")
      old_value ^= 32'h1;
    repeat (2) @(posedge apb_clk);
    fork
      apb_access(write, address, new_value, data, status);
      begin
        @(posedge apb_clk);
        setup_ns = $realtime + APB_PERIOD_NS;
        #(APB_PERIOD_NS + step * core_period_ns + phase_ns);
        fall_ns = $realtime;
        pulse_reset(kind);
      end
    join
    ready_ns = apb_done_ns - APB_PERIOD_NS / 2.0;
    case (status)
      APB_OK: begin
        bridge_ok++;
        if (ready_ns > fall_ns && ready_ns - fall_ns > bridge_last_ok_ns)
          bridge_last_ok_ns = ready_ns - fall_ns;
      end
      APB_ERROR: bridge_error++;
      APB_ABANDONED: bridge_abandoned++;
      default: fail($sformatf("%s at step %0d: access to %03h hung", reset_name(kind), step, address));
    endcase

    case (kind)
      RESET_CORE: begin
        if (status == APB_OK && ready_ns > fall_ns + APB_SEES_RESET_NS)
          fail($sformatf("core_rst_n at step %0d: %s of %03h completed without an error, apb_pready %0.1f ns after the reset fell",
                         step, write ? "write" : "read", address, ready_ns - fall_ns));
        if (status == APB_OK && !write && data != old_value)
          fail($sformatf("core_rst_n at step %0d: read of %03h completed with %08h, the register held %08h (reset %0.1f ns after the setup edge, apb_pready %0.1f ns after the reset)",
                         step, address, data, old_value, fall_ns - setup_ns, ready_ns - fall_ns));
        if (status == APB_ABANDONED)
          fail($sformatf("core_rst_n at step %0d: access to %03h abandoned", step, address));

        // the first access after the reset takes effect once or ends with an error
        last_value = (new_value ^ 32'h0F0) & bridge_mask(target);
        apb_write(address, last_value, next_status);
        read_retry(address, data);
        if (next_status == APB_OK && data != last_value)
          fail($sformatf("core_rst_n at step %0d: write after the reset completed, but %03h reads %08h", step, address, data));
        if (next_status == APB_ERROR && data != bridge_reset_value(target))
          fail($sformatf("core_rst_n at step %0d: write after the reset ended with an error, but %03h reads %08h",
                         step, address, data));
        if (next_status != APB_OK && next_status != APB_ERROR)
          fail($sformatf("core_rst_n at step %0d: write after the reset ended with status %0d", step, next_status));
      end
      RESET_APB: begin
        if (status == APB_ERROR)
          fail($sformatf("apb_rst_n at step %0d: %s of %03h ended with an error", step, write ? "write" : "read", address));
        if (status == APB_OK && !write && data != old_value)
          fail($sformatf("apb_rst_n at step %0d: read of %03h completed with %08h, the register held %08h",
                         step, address, data, old_value));

        // the first access after the reset, then a later write that must not be undone
        apb_read(address, data, next_status, 1'b1);
        if (next_status != APB_OK)
          fail($sformatf("apb_rst_n at step %0d: read of %03h after the reset ended with status %0d", step, address, next_status));
        if (write && status == APB_OK && data != new_value)
          fail($sformatf("apb_rst_n at step %0d: write completed before the reset, but %03h reads %08h", step, address, data));
        if (write && data != old_value && data != new_value)
          fail($sformatf("apb_rst_n at step %0d: interrupted write left %03h at %08h, neither %08h nor %08h", step, address,
                         data, old_value, new_value));
        if (!write && data != old_value)
          fail($sformatf("apb_rst_n at step %0d: interrupted read changed %03h to %08h", step, address, data));
        last_value = (new_value ^ 32'h0F0) & bridge_mask(target);
        write_ok(address, last_value);
        repeat (8) @(posedge apb_clk);
        read_expect(address, last_value, $sformatf("apb_rst_n at step %0d: register written after the reset", step));
        bridge_value[target] = last_value;
        read_expect(bridge_address(1 - target), bridge_value[1 - target],
                    $sformatf("apb_rst_n at step %0d: register that the access did not address", step));
      end
      default: begin
        if (status != APB_OK)
          fail($sformatf("link_rst_n at step %0d: %s of %03h ended with status %0d", step, write ? "write" : "read",
                         address, status));
        if (status == APB_OK && !write && data != old_value)
          fail($sformatf("link_rst_n at step %0d: read of %03h gave %08h, the register holds %08h", step, address, data, old_value));
        if (write)
          bridge_value[target] = new_value;
        read_expect(address, bridge_value[target], $sformatf("link_rst_n at step %0d: register after the access", step));
      end
    endcase
  endtask

  task automatic test_bridge_sweep();
    real phase_ns;
    hold_adc_data = 1'b1;
    reset_all();
    phase_ns = random_below(int'(core_period_ns * 1000.0)) / 1000.0;
    $display("bridge sweep: %s, steps %0d to %0d of %0.3f ns from the setup edge, phase %0.3f ns", sweep_resets,
             BRIDGE_FIRST_STEP, BRIDGE_LAST_STEP, core_period_ns, phase_ns);
    foreach (bridge_value[target]) begin
      bridge_value[target] = random_word() & bridge_mask(target);
      write_ok(bridge_address(target), bridge_value[target]);
    end
    for (int kind = RESET_CORE; kind <= RESET_LINK; kind++) begin
      if (!sweep_selected(kind == RESET_CORE ? "core" : kind == RESET_APB ? "apb" : "link"))
        continue;
      bridge_ok = 0;
      bridge_error = 0;
      bridge_abandoned = 0;
      bridge_last_ok_ns = -1.0e9;
      for (int step = BRIDGE_FIRST_STEP; step <= BRIDGE_LAST_STEP; step++) begin
        bridge_step(kind, step, 1'b1, (step + 100) % 2, phase_ns);
        bridge_step(kind, step, 1'b0, (step + 101) % 2, phase_ns);
      end
      if (kind == RESET_LINK)
        wait_link_hold_clear();
      $display("bridge sweep %s: %0d accesses completed, %0d ended with an error, %0d abandoned", reset_name(kind), bridge_ok,
               bridge_error, bridge_abandoned);
      if (kind == RESET_CORE)
        $display("bridge sweep %s: the latest apb_pready without an error rose %0.1f ns after the fall", reset_name(kind),
                 bridge_last_ok_ns);
      if (kind == RESET_CORE && (bridge_ok == 0 || bridge_error == 0))
        fail("the core reset sweep did not reach both outcomes");
      if (kind == RESET_APB && (bridge_ok == 0 || bridge_abandoned == 0))
        fail("the apb reset sweep did not reach both outcomes");
    end
  endtask

  // Resets swept over one FIFO word's crossing: the last word of a lone cluster is written in the
  // first cycle of frame 2's window, crosses to the link side, leaves, and its count crosses
  // back. The reset falls step core_clk cycles after FIFO_SWEEP_EARLY cycles ahead of the write.
  localparam int FIFO_WINDOW_START = 9;
  localparam int FIFO_SWEEP_EARLY = 8;
  localparam int FIFO_SWEEP_TAIL = 6;

  int fifo_channel;
  logic [31:0] fifo_cluster [4];
  longint fifo_frame2_cycle;
  real fifo_window_ns;
  int fifo_outcomes [3];

  task automatic fifo_prepare(int lane);
    pulse_core_reset(CORE_RESET_NS);
    wait (!segment_loaded);
    wait_domains();
    wait_restart_word("the core reset of the FIFO sweep");
    fifo_channel = sparse_channel(lane);
    write_ok(ZS_THRESH + 12'(4 * fifo_channel), SPARSE_THRESHOLD);
    write_ok(ZS_CTRL, 32'h1);
    write_ok(BROADCAST | 12'(CTRL), 32'h1);
    fifo_cluster[0] = {1'b1, 5'(fifo_channel), 10'h0, 16'h0};
    ready_mode = READY_HIGH;
    recorded_words.delete();
    record_words = 1'b1;
    free_stream = 1'b1;
    segment_loaded = 1'b1;
    receiver_clear();
  endtask

  // frame 0 pulses, frames 1 to 4 stay at the baseline
  task automatic fifo_frames();
    for (int frame = 0; frame < 5; frame++) begin
      @(posedge core_clk);
      #(DRIVE_SKEW_NS);
      if (frame == 2) begin
        fifo_frame2_cycle = core_cycle;
        fifo_window_ns = $realtime - DRIVE_SKEW_NS + FIFO_WINDOW_START * core_period_ns;
      end
      for (int index = 0; index < TOP_CHANNELS; index++)
        adc_data[ADC_BITS * index +: ADC_BITS] = ADC_BITS'(index == fifo_channel && frame == 0 ? 777 : sparse_code(index, frame));
      if (frame == 0)
        fifo_cluster[1] = {1'b0, 5'(fifo_channel), 10'h0, wrong_expectation == "fifo_words" ? 16'd778 : 16'd777};
      else if (frame <= 2)
        fifo_cluster[1 + frame] = {1'b0, 5'(fifo_channel), frame == 2, 9'h0, 16'(sparse_code(fifo_channel, frame))};
      adc_valid = 4'hF;
      @(posedge core_clk);
      #(DRIVE_SKEW_NS);
      adc_valid = 4'h0;
      repeat (FRAME_CYCLES - 2) @(posedge core_clk);
    end
  endtask

  task automatic fifo_step(int kind, int step, real phase_ns);
    int received;
    int restarts;
    int cluster_words;
    logic [31:0] data;
    logic complete;
    int drop_count;
    real fall_ns;
    int hold_edge;
    int write_edge;
    fifo_frame2_cycle = 0;
    fall_ns = 0.0;
    fifo_prepare((step + 64) % SPARSE_LANES);
    fork
      fifo_frames();
      if (kind >= 0) begin
        wait (fifo_frame2_cycle != 0);
        while (core_cycle < fifo_frame2_cycle + FIFO_WINDOW_START - FIFO_SWEEP_EARLY + step)
          @(posedge core_clk);
        #(phase_ns);
        fall_ns = $realtime;
        pulse_reset(kind);
      end
    join
    fifo_frame2_cycle = 0;
    repeat (2 * FRAME_CYCLES) @(posedge core_clk);
    if (kind == RESET_CORE || kind == RESET_LINK)
      wait_restart_word($sformatf("%s at step %0d", reset_name(kind), step));
    repeat (8) @(posedge link_clk);
    record_words = 1'b0;

    // the cluster's words in order up to the restart word, and nothing after it
    received = 0;
    restarts = 0;
    cluster_words = 0;
    foreach (recorded_words[index]) begin
      if (recorded_words[index] == RESTART_WORD) begin
        restarts++;
        continue;
      end
      if (restarts > 0)
        fail($sformatf("%s at step %0d: word %08h after the restart word", reset_name(kind), step, recorded_words[index]));
      else if (cluster_words >= 4 || recorded_words[index] !== fifo_cluster[cluster_words])
        fail($sformatf("%s at step %0d: word %0d is %08h, expected %08h", reset_name(kind), step, cluster_words,
                       recorded_words[index], cluster_words < 4 ? fifo_cluster[cluster_words] : 32'hx));
      cluster_words++;
    end
    complete = cluster_words == 4;
    if ((kind == RESET_CORE || kind == RESET_LINK) && restarts != 1)
      fail($sformatf("%s at step %0d: %0d restart words", reset_name(kind), step, restarts));
    if ((kind == RESET_APB || kind < 0) && (restarts != 0 || !complete))
      fail($sformatf("%s at step %0d: %0d of 4 words and %0d restart words", reset_name(kind), step,
                     cluster_words, restarts));

    // the FIFO is empty on both sides, and the cluster is counted in DROP only if it was cut
    read_value(TOP_STATUS, data);
    if (data != 32'h0)
      fail($sformatf("%s at step %0d: TOP_STATUS %08h once the stream is quiet", reset_name(kind), step, data));
    read_value(DROP + 12'(4 * (fifo_channel / 4)), data);
    drop_count = int'(data[8 * (fifo_channel % 4) +: 8]);
    if (kind == RESET_LINK && drop_count > (complete ? 0 : 1))
      fail($sformatf("link_rst_n at step %0d: DROP %0d with %0d of 4 words received", step, drop_count, cluster_words));
    if (kind == RESET_LINK && drop_count == 1 && cluster_words != 3)
      fail($sformatf("link_rst_n at step %0d: the cluster was counted in DROP after %0d of its words", step, cluster_words));

    // The packer sees the link hold from the cycle after the third or fourth rising edge after
    // the fall, and the last word is written at the edge that ends the window's first cycle.
    hold_edge = int'($floor(fall_ns / core_period_ns)) + (wrong_expectation == "hold_edge" ? 6 : 3);
    write_edge = int'(fifo_window_ns / core_period_ns + 0.5) + 1;
    if (kind == RESET_LINK && hold_edge + 1 < write_edge && drop_count != 1)
      fail($sformatf("link_rst_n at step %0d: the hold was seen before the last word, but DROP reads %0d", step, drop_count));
    if (kind == RESET_LINK && hold_edge >= write_edge && drop_count != 0)
      fail($sformatf("link_rst_n at step %0d: the last word was written before the hold, but DROP reads %0d", step, drop_count));
    if (kind != RESET_LINK && drop_count != 0)
      fail($sformatf("%s at step %0d: DROP %0d", reset_name(kind), step, drop_count));
    if (kind >= 0)
      fifo_outcomes[complete ? 0 : drop_count != 0 ? 2 : 1]++;
    if (kind >= 0)
      $display("%s at step %0d (%0.1f ns after frame 2's window opened): %0d of 4 words, DROP %0d", reset_name(kind), step,
               fall_ns - fifo_window_ns, cluster_words, drop_count);
    free_stream = 1'b0;
  endtask

  task automatic test_fifo_sweep();
    real phase_ns;
    int last_step;
    hold_adc_data = 1'b1;
    reset_all();
    receiver_clear();
    sparse_salt = random_word();
    phase_ns = random_below(int'(core_period_ns * 1000.0)) / 1000.0;

    // the word's whole round trip from a run without a reset
    fifo_frame2_cycle = 0;
    fifo_step(-1, 0, phase_ns);
    last_step = FIFO_SWEEP_EARLY + FIFO_SWEEP_TAIL;
    $display("fifo sweep: %s, frame 2's last word leaves %0.1f ns after its window opens, phase %0.3f ns", sweep_resets,
             last_word_ns - fifo_window_ns, phase_ns);
    last_step += int'((last_word_ns - fifo_window_ns) / core_period_ns) + 1;
    for (int kind = RESET_CORE; kind <= RESET_LINK; kind++) begin
      if (!sweep_selected(kind == RESET_CORE ? "core" : kind == RESET_APB ? "apb" : "link"))
        continue;
      fifo_outcomes = '{0, 0, 0};
      for (int step = 0; step <= last_step; step++)
        fifo_step(kind, step, phase_ns);
      $display("fifo sweep %s over %0d steps: %0d clusters whole, %0d cut and not counted, %0d cut and counted in DROP",
               reset_name(kind), last_step + 1, fifo_outcomes[0], fifo_outcomes[1], fifo_outcomes[2]);
      if (kind != RESET_APB && (fifo_outcomes[0] == 0 || fifo_outcomes[1] + fifo_outcomes[2] == 0))
        fail($sformatf("the %s sweep did not reach both a whole and a cut cluster", reset_name(kind)));
    end
    fifo_step(-1, 0, phase_ns);
  endtask

  // a run lists one test or several separated by commas, each from its own power-up reset
  initial begin
    logic [31:0] seed;
    string test_list;
    string names [$];
    int first;
    int errors_before;
    int violations_before;
    int state_violations_before;
    longint quiet_before;
    if (!$value$plusargs("test=%s", test_list))
      test_list = "workload";
    seed = 32'h0;
    for (int index = 0; index < test_list.len(); index++)
      seed = seed * 31 + 32'(test_list[index]);
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("errors=%d", printed_errors));
    void'($value$plusargs("reset=%s", sweep_resets));
    void'($value$plusargs("wrong=%s", wrong_expectation));
    random_state = seed | 32'h1;
    apb_offset_ns = real'(random_below(50000)) / 1000.0;
    link_offset_ns = real'(random_below(12500)) / 1000.0;

    first = 0;
    for (int index = 0; index <= test_list.len(); index++) begin
      if (index == test_list.len() || test_list[index] == ",") begin
        names.push_back(test_list.substr(first, index - 1));
        first = index + 1;
      end
    end
    watchdog_ns = 0.0;
    foreach (names[index]) begin
      case (names[index])
        "workload", "stream_reset", "min_reset", "drop_saturation", "burst32": watchdog_ns += 400.0e3;
        "registers": watchdog_ns += 450.0e3;
        "reset_first_cycle", "random_reset": watchdog_ns += 600.0e3;
        "bridge_sweep", "fifo_sweep": watchdog_ns += 1500.0e3;
        default: watchdog_ns += 250.0e3;
      endcase
    end

    foreach (names[index]) begin
      test_name = names[index];
      errors_before = errors;
      violations_before = tcf_idle_pkg::violations;
      state_violations_before = tcf_idle_pkg::state_violations;
      quiet_before = tcf_idle_pkg::quiet_cycles;
      frame_period = FRAME_CYCLES;
      level_trace = 1'b0;
      trigger_armed = 1'b0;
      trigger_fired = 1'b0;
      receiver_clear();
      load_vectors();
      $display("test %s, seed %0d, core_clk %0.3f ns", test_name, seed, core_period_ns);

      case (test_name)
        "workload": test_workload();
        "idle": test_idle();
        "overlap": test_overlap();
        "backpressure": test_backpressure();
        "stream_reset": test_stream_reset();
        "drop_saturation": test_drop_saturation();
        "apb_reset": test_apb_reset();
        "min_reset": test_min_reset();
        "registers": test_registers();
        "burst32": test_burst32();
        "core_reset_cluster": test_core_reset_cluster();
        "reset_first_cycle": test_reset_first_cycle();
        "random_reset": test_random_reset();
        "bridge_sweep": test_bridge_sweep();
        "fifo_sweep": test_fifo_sweep();
        default: fail($sformatf("unknown test %s", test_name));
      endcase

      // the gate monitors are built in only by the idle clock check
`ifdef IDLE_CHECK
      $display("test %s: idle clock check on %0d gates (%0d closing) over %0d cycles, %0d gate pulses", test_name,
               tcf_idle_pkg::gates, tcf_idle_pkg::closing_gates, tcf_idle_pkg::quiet_cycles - quiet_before,
               tcf_idle_pkg::violations - violations_before);
      if (tcf_idle_pkg::violations != violations_before)
        fail($sformatf("%0d clock-gate pulses while the design was idle", tcf_idle_pkg::violations - violations_before));
      if (tcf_idle_pkg::gates == 0 || tcf_idle_pkg::closing_gates == 0)
        fail("the idle clock check has no closing gate to watch");
      $display("test %s: register state check on %0d register groups, %0d states out of rule", test_name,
               tcf_idle_pkg::state_monitors, tcf_idle_pkg::state_violations - state_violations_before);
      if (tcf_idle_pkg::state_violations != state_violations_before)
        fail($sformatf("%0d register states out of the reset or write window rules",
                       tcf_idle_pkg::state_violations - state_violations_before));
      if (tcf_idle_pkg::state_monitors == 0)
        fail("the register state check has no register group to watch");
`endif
      $display("test %s: %0d errors", test_name, errors - errors_before);
    end
    test_name = test_list;
    finish_run();
  end

endmodule
