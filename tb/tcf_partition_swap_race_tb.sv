module tcf_partition_swap_race_tb;
  import tcf_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  parameter int ADAPT_LANES = 6;

  localparam real PERIOD_NS = 7.272;
  localparam int CFG_TIMEOUT = 32;
  localparam longint CYCLES_MAX = 8_000_000;

  localparam logic [8:0] REG_CTRL = 9'h000;
  localparam logic [8:0] REG_STATUS = 9'h004;
  localparam logic [8:0] REG_BOUND = 9'h008;
  localparam logic [8:0] REG_OVERRUN = 9'h00C;
  localparam logic [8:0] REG_DET_THRESH = 9'h010;
  localparam logic [8:0] REG_LMS_STEP = 9'h018;
  localparam logic [8:0] REG_SWAP_REQ = 9'h020;
  localparam logic [8:0] REG_PASS_COUNT = 9'h024;
  localparam logic [8:0] REG_ACTIVE = 9'h080;
  localparam logic [8:0] REG_PENDING = 9'h100;

  localparam logic [31:0] CTRL_RUN_ADAPT = 32'h3;

  // A first rising edge at frame m has a quiet count of m + 1, so a lone pulse at frame 32 opens a
  // window in every channel. All of them freeze after frame SWAP_FRAME, and the banks swap after it.
  localparam int PULSE_FRAME = 32;
  localparam int SWAP_FRAME = PULSE_FRAME + SNAPSHOT_DEPTH - WINDOW_PRE - 1;
  localparam int THRESHOLD = 400;
  localparam int LMS_SHIFT = 6;

  // passes and their channels
  localparam int PASSES = ADAPT_LANES < CHANNELS ? 2 : 1;
  localparam int FIRST_CHANNELS = ADAPT_LANES < CHANNELS ? ADAPT_LANES : CHANNELS;
  localparam int SECOND_CHANNELS = CHANNELS - FIRST_CHANNELS;
  localparam int WORDS = 2 * SECTIONS;

  // two passes of replay, load, store and hand-over
  localparam int REPLAY_LIMIT = 2 * (SNAPSHOT_DEPTH * 24 + 2 * 48 + 64);

  // sweep margins around the transfers, in cycles
  localparam int MARGIN = 8;
  localparam int SWEEPS = 3;
  localparam int SCENARIOS_MAX = 256;

  // outcome codes of a channel's six words
  localparam int SET_OLD = 0;
  localparam int SET_NEW = 1;
  localparam int SET_RESULT_A = 2;
  localparam int SET_RESULT_B = 3;
  localparam int SET_SPLIT = 4;
  localparam string SET_LETTER = "ONABX";

  typedef logic [WORDS*COEF_BITS-1:0] coef_set_t;

  logic core_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic [CHANNELS*ADC_BITS-1:0] adc_data = '0;
  logic adc_valid = 1'b0;
  logic [CHANNELS*SAMPLE_BITS-1:0] filt_data;
  logic filt_valid;
  logic cfg_req = 1'b0;
  logic cfg_write = 1'b0;
  logic [8:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic cfg_ack;
  logic cfg_err;
  logic [31:0] cfg_rdata;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [PART_SCAN_CHAINS-1:0] scan_in = '0;
  logic [PART_SCAN_CHAINS-1:0] scan_out;

  longint cycle = 0;
  int errors = 0;
  int splits = 0;

  // frame schedule, absolute cycles of adc_valid
  longint frame_due [$];
  int frames_sent = 0;
  longint frame_base = 0;
  longint swap_cycle = 0;

  // sets written by the bench and the results of the two reference runs
  coef_set_t set_old [CHANNELS];
  coef_set_t set_new [CHANNELS];
  coef_set_t result_a [CHANNELS];
  coef_set_t result_b [CHANNELS];

  // pass timing seen by STATUS polls in reference A, cycles after adc_valid of frame SWAP_FRAME
  longint pass_start = -1;
  longint pass_end [2];

  // the transfer that the racing frame's accepting edge met, seen inside the partition
  logic watch_edge = 1'b0;
  logic edge_seen = 1'b0;
  int edge_kind = 0;
  int edge_channel = -1;
  int edge_word = -1;

  // outcome of each scenario of each sweep
  int sweep_count [SWEEPS];
  int sweep_offset [SWEEPS][SCENARIOS_MAX];
  int sweep_edge_kind [SWEEPS][SCENARIOS_MAX];
  int sweep_edge_channel [SWEEPS][SCENARIOS_MAX];
  int sweep_edge_word [SWEEPS][SCENARIOS_MAX];
  logic [CHANNELS-1:0] sweep_held [SWEEPS][SCENARIOS_MAX];
  int sweep_active [SWEEPS][SCENARIOS_MAX][CHANNELS];
  int sweep_release [SWEEPS][SCENARIOS_MAX][CHANNELS];
  int sweep_pending [SWEEPS][SCENARIOS_MAX][CHANNELS];

  tcf_partition #(
    .ADAPT_LANES(ADAPT_LANES)
  ) dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .adc_data(adc_data),
    .adc_valid(adc_valid),
    .filt_data(filt_data),
    .filt_valid(filt_valid),
    .cfg_req(cfg_req),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_err(cfg_err),
    .cfg_rdata(cfg_rdata),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // clock and cycle count
  initial begin
    forever #(PERIOD_NS / 2.0) core_clk = ~core_clk;
  end

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  always @(negedge core_clk) begin
    if (cycle > CYCLES_MAX) begin
      $display("watchdog: %0d cycles", cycle);
      $display("BENCH FAIL");
      $finish;
    end
  end

  task automatic fail(input string message);
    errors++;
    if (errors <= 40) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
    if (errors == 40) begin
      $display("further errors are counted, not shown");
    end
  endtask

  task automatic fatal(input string message);
    $display("ERROR cycle %0d: %s", cycle, message);
    $display("BENCH FAIL");
    $finish;
  endtask

  // baseline, and a pulse that decays by 7/8 a frame and never rises again
  function automatic int sample_value(int frame, int channel);
    int tail;
    if (frame < PULSE_FRAME || frame > SWAP_FRAME) begin
      return 150 + 5 * channel;
    end
    tail = 600 + 20 * channel;
    for (int n = PULSE_FRAME; n < frame; n++) begin
      tail = tail * 7 / 8;
    end
    return 150 + 5 * channel + tail;
  endfunction

  // frame driver
  always @(negedge core_clk) begin
    adc_valid = 1'b0;
    if (frame_due.size() > 0) begin
      if (frame_due[0] < cycle) begin
        fatal($sformatf("frame %0d was due in cycle %0d", frames_sent, frame_due[0]));
      end
      if (frame_due[0] == cycle) begin
        void'(frame_due.pop_front());
        adc_valid = 1'b1;
        for (int c = 0; c < CHANNELS; c++) begin
          adc_data[ADC_BITS*c +: ADC_BITS] = ADC_BITS'(sample_value(frames_sent, c));
        end
        frames_sent++;
      end
    end
  end

  // Transfer met by the accepting edge of the racing frame, for the report. The word named on the
  // 16-bit path in the cycle ending with that edge moves at the same edge.
  always @(negedge core_clk) begin
    if (watch_edge && dut.u_coef_store.frame_accept) begin
      watch_edge = 1'b0;
      edge_seen = 1'b1;
      edge_kind = 0;
      edge_channel = -1;
      edge_word = -1;
      if (dut.u_coef_store.coef_read_enable || dut.u_coef_store.coef_write_enable) begin
        edge_kind = dut.u_coef_store.coef_read_enable ? 1 : 2;
        edge_channel = int'(dut.u_coef_store.coef_index) / WORDS;
        edge_word = int'(dut.u_coef_store.coef_index) % WORDS;
      end
    end
  end

  task automatic wait_cycle(input longint target);
    while (cycle < target) begin
      @(negedge core_clk);
    end
  endtask

  // one access on the cfg_ bus, started at a falling edge
  task automatic cfg_access(input logic write, input logic [8:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic err);
    longint start;
    cfg_req = 1'b1;
    cfg_write = write;
    cfg_addr = addr;
    cfg_wdata = wdata;
    start = cycle;
    @(negedge core_clk);
    cfg_req = 1'b0;
    while (cfg_ack !== 1'b1) begin
      if (cycle - start > CFG_TIMEOUT) begin
        fatal($sformatf("no cfg_ack for 0x%03h", addr));
      end
      @(negedge core_clk);
    end
    rdata = cfg_rdata;
    err = cfg_err;
    @(negedge core_clk);
  endtask

  task automatic write_register(input logic [8:0] addr, input logic [31:0] wdata);
    logic [31:0] rdata;
    logic err;
    cfg_access(1'b1, addr, wdata, rdata, err);
    if (err !== 1'b0) begin
      fail($sformatf("write 0x%03h = %h ended with an error", addr, wdata));
    end
  endtask

  task automatic read_register(input logic [8:0] addr, output logic [31:0] rdata);
    logic err;
    cfg_access(1'b0, addr, 32'h0, rdata, err);
    if (err !== 1'b0) begin
      fail($sformatf("read 0x%03h ended with an error", addr));
    end
  endtask

  // six words of every channel from ACTIVE or PENDING
  task automatic read_sets(input logic [8:0] base, output coef_set_t sets [CHANNELS]);
    logic [31:0] rdata;
    for (int c = 0; c < CHANNELS; c++) begin
      for (int k = 0; k < SECTIONS; k++) begin
        read_register(base + 9'(4 * (SECTIONS * c + k)), rdata);
        sets[c][32*k +: 32] = rdata;
      end
    end
  endtask

  task automatic write_sets(input logic [8:0] base, input coef_set_t sets [CHANNELS]);
    for (int c = 0; c < CHANNELS; c++) begin
      for (int k = 0; k < SECTIONS; k++) begin
        write_register(base + 9'(4 * (SECTIONS * c + k)), sets[c][32*k +: 32]);
      end
    end
  endtask

  // which known set the six words are, or SET_SPLIT
  function automatic int set_code(int channel, coef_set_t value);
    if (value == set_old[channel]) return SET_OLD;
    if (value == set_new[channel]) return SET_NEW;
    if (value == result_a[channel]) return SET_RESULT_A;
    if (value == result_b[channel]) return SET_RESULT_B;
    return SET_SPLIT;
  endfunction

  // word by word origin of a set that is none of the known ones
  function automatic string word_origins(int channel, coef_set_t value);
    string text;
    string letter;
    text = "";
    for (int w = 0; w < WORDS; w++) begin
      letter = "?";
      if (value[COEF_BITS*w +: COEF_BITS] == set_old[channel][COEF_BITS*w +: COEF_BITS]) letter = "O";
      if (value[COEF_BITS*w +: COEF_BITS] == set_new[channel][COEF_BITS*w +: COEF_BITS]) letter = "N";
      if (value[COEF_BITS*w +: COEF_BITS] == result_a[channel][COEF_BITS*w +: COEF_BITS]) letter = "A";
      if (value[COEF_BITS*w +: COEF_BITS] == result_b[channel][COEF_BITS*w +: COEF_BITS]) letter = "B";
      text = {text, $sformatf(" %s%s=%0d", w % 2 ? "z" : "p", letter, value[COEF_BITS*w +: COEF_BITS])};
    end
    return text;
  endfunction

  // Reset, registers, the first set made active, the second written to PENDING, and the frames up
  // to the bank swap. With swap_early the second set replaces the first well before the pass.
  task automatic start_scenario(input logic swap_early);
    frame_due.delete();
    core_rst_n = 1'b0;
    repeat (6) @(negedge core_clk);
    core_rst_n = 1'b1;
    repeat (4) @(negedge core_clk);
    frames_sent = 0;

    write_register(REG_DET_THRESH, THRESHOLD);
    write_register(REG_LMS_STEP, LMS_SHIFT);
    write_sets(REG_PENDING, set_old);
    write_register(REG_SWAP_REQ, 32'hFF);
    write_register(REG_CTRL, CTRL_RUN_ADAPT);

    frame_base = cycle + 4;
    for (int n = 0; n <= SWAP_FRAME; n++) begin
      frame_due.push_back(frame_base + longint'(FRAME_CYCLES * n));
    end
    swap_cycle = frame_base + longint'(FRAME_CYCLES * SWAP_FRAME);

    wait_cycle(frame_base + 3);
    write_sets(REG_PENDING, set_new);
    if (swap_early) begin
      write_register(REG_SWAP_REQ, 32'hFF);
    end
    wait_cycle(swap_cycle + 3);
  endtask

  task automatic wait_pass_end(input longint not_before);
    logic [31:0] status;
    wait_cycle(not_before);
    do begin
      read_register(REG_STATUS, status);
      if (cycle > swap_cycle + REPLAY_LIMIT + 1000) begin
        fatal("PASS_BUSY did not fall");
      end
    end while (status[1]);
  endtask

  // reference run: the pass loads the first set (A) or the second (B)
  task automatic run_reference(input logic swap_early);
    logic [31:0] status;
    logic [31:0] value;
    logic seen_busy;
    logic seen_second;
    longint request;
    coef_set_t active [CHANNELS];
    coef_set_t pending [CHANNELS];

    start_scenario(swap_early);
    if (!swap_early) begin
      seen_busy = 1'b0;
      seen_second = 1'b0;
      do begin
        request = cycle;
        read_register(REG_STATUS, status);
        if (status[1] && !seen_busy) begin
          seen_busy = 1'b1;
          pass_start = cycle - swap_cycle;
        end
        if (status[1] && status[3] && !seen_second) begin
          seen_second = 1'b1;
          pass_end[0] = request - swap_cycle;
        end
        if (cycle > swap_cycle + REPLAY_LIMIT) begin
          fatal($sformatf("no whole recalibration in reference A, STATUS %h", status));
        end
      end while (!seen_busy || status[1]);
      pass_end[PASSES-1] = request - swap_cycle;
      if (PASSES == 2 && !seen_second) begin
        fail("PASS_INDEX never read 1 in reference A");
      end
    end else begin
      wait_pass_end(swap_cycle + 16);
    end

    read_sets(REG_ACTIVE, active);
    read_sets(REG_PENDING, pending);
    read_register(REG_BOUND, value);
    if (value != 0) fail($sformatf("reference %s: BOUND %h", swap_early ? "B" : "A", value));
    read_register(REG_PASS_COUNT, value);
    if (value != PASSES) fail($sformatf("reference %s: PASS_COUNT %0d, expected %0d", swap_early ? "B" : "A", value, PASSES));
    read_register(REG_OVERRUN, value);
    if (value != 0) fail($sformatf("reference %s: OVERRUN %0d", swap_early ? "B" : "A", value));
    for (int c = 0; c < CHANNELS; c++) begin
      if (active[c] != (swap_early ? set_new[c] : set_old[c])) begin
        fail($sformatf("reference %s channel %0d: ACTIVE is not the %s set", swap_early ? "B" : "A", c, swap_early ? "second" : "first"));
      end
      if (swap_early) begin
        result_b[c] = pending[c];
      end else begin
        result_a[c] = pending[c];
      end
    end
  endtask

  // Every word of the four sets must differ between them, so that any split set is told apart.
  task automatic check_references();
    coef_set_t known [4];
    for (int c = 0; c < CHANNELS; c++) begin
      known[0] = set_old[c];
      known[1] = set_new[c];
      known[2] = result_a[c];
      known[3] = result_b[c];
      for (int i = 0; i < 4; i++) begin
        for (int j = i + 1; j < 4; j++) begin
          for (int w = 0; w < WORDS; w++) begin
            if (known[i][COEF_BITS*w +: COEF_BITS] == known[j][COEF_BITS*w +: COEF_BITS]) begin
              fail($sformatf("channel %0d word %0d: sets %s and %s are equal, a split would go unseen", c, w,
                             SET_LETTER.substr(i, i), SET_LETTER.substr(j, j)));
            end
          end
        end
      end
      for (int i = 0; i < 4; i++) begin
        $display("channel %0d set %s:%s", c, SET_LETTER.substr(i, i), word_origins(c, known[i]));
      end
    end
  endtask

  // One race scenario. SWAP_REQ = 0xFF is written in cycle request_offset, and the racing frame
  // has its adc_valid in cycle race_offset, both after adc_valid of frame SWAP_FRAME. No frame is
  // accepted between them. A release frame follows once the reads after the racing frame are done.
  task automatic run_race(input int sweep, input int request_offset, input int race_offset);
    logic [31:0] value;
    logic [CHANNELS-1:0] held;
    longint race;
    longint release_cycle;
    coef_set_t active [CHANNELS];
    int index;
    string line;

    index = sweep_count[sweep];
    if (index >= SCENARIOS_MAX) begin
      fatal("too many scenarios in one sweep");
    end
    start_scenario(1'b0);
    race = swap_cycle + longint'(race_offset);

    wait_cycle(swap_cycle + longint'(request_offset));
    write_register(REG_SWAP_REQ, 32'hFF);
    if (cycle + 2 > race) begin
      fatal($sformatf("SWAP_REQ write too late for the racing frame at +%0d", race_offset));
    end
    frame_due.push_back(race);
    edge_seen = 1'b0;
    watch_edge = 1'b1;

    // held requests and the active sets right after the racing frame
    wait_cycle(race + 3);
    if (!edge_seen) begin
      fail($sformatf("racing frame at +%0d not accepted", race_offset));
    end
    read_register(REG_SWAP_REQ, value);
    held = value[CHANNELS-1:0];
    read_sets(REG_ACTIVE, active);
    sweep_offset[sweep][index] = race_offset;
    sweep_edge_kind[sweep][index] = edge_kind;
    sweep_edge_channel[sweep][index] = edge_channel;
    sweep_edge_word[sweep][index] = edge_word;
    sweep_held[sweep][index] = held;
    for (int c = 0; c < CHANNELS; c++) begin
      sweep_active[sweep][index][c] = set_code(c, active[c]);
      if (sweep_active[sweep][index][c] == SET_SPLIT) begin
        splits++;
        fail($sformatf("racing frame at +%0d: channel %0d ACTIVE is a split set:%s", race_offset, c, word_origins(c, active[c])));
      end
      if (held[c] && sweep_active[sweep][index][c] != SET_OLD) begin
        fail($sformatf("racing frame at +%0d: channel %0d held, but its ACTIVE changed", race_offset, c));
      end
    end

    // every held replacement is taken by the next accepted frame
    release_cycle = cycle + 8;
    if (release_cycle < race + FRAME_CYCLES) release_cycle = race + FRAME_CYCLES;
    frame_due.push_back(release_cycle);
    wait_cycle(release_cycle + 3);
    read_register(REG_SWAP_REQ, value);
    if (value[CHANNELS-1:0] != 0) begin
      fail($sformatf("racing frame at +%0d: SWAP_REQ %h after the next accepted frame", race_offset, value));
    end
    read_sets(REG_ACTIVE, active);
    for (int c = 0; c < CHANNELS; c++) begin
      sweep_release[sweep][index][c] = set_code(c, active[c]);
      if (sweep_release[sweep][index][c] == SET_SPLIT) begin
        splits++;
        fail($sformatf("racing frame at +%0d: channel %0d ACTIVE after the next frame is a split set:%s", race_offset, c, word_origins(c, active[c])));
      end else if (sweep_release[sweep][index][c] == SET_OLD) begin
        fail($sformatf("racing frame at +%0d: channel %0d ACTIVE still the first set after the next frame", race_offset, c));
      end
    end

    // the pass results, from a whole set
    wait_pass_end(swap_cycle + pass_end[PASSES-1] + 8);
    read_sets(REG_PENDING, active);
    for (int c = 0; c < CHANNELS; c++) begin
      sweep_pending[sweep][index][c] = set_code(c, active[c]);
      if (sweep_pending[sweep][index][c] != SET_RESULT_A && sweep_pending[sweep][index][c] != SET_RESULT_B) begin
        splits++;
        fail($sformatf("racing frame at +%0d: channel %0d PENDING after the pass is from a split set:%s", race_offset, c, word_origins(c, active[c])));
      end else if (held[c] && sweep_pending[sweep][index][c] != SET_RESULT_A) begin
        fail($sformatf("racing frame at +%0d: channel %0d held, but its pass did not load the first set", race_offset, c));
      end
    end
    read_register(REG_OVERRUN, value);
    if (value != 0) fail($sformatf("racing frame at +%0d: OVERRUN %0d", race_offset, value));

    // one line per scenario: edge met, then per channel the active set after the racing frame
    // (* when held), the active set after the next frame and the pass result
    if (edge_kind == 0) begin
      line = "no transfer     ";
    end else begin
      line = $sformatf("%s ch %0d edge %0d/6", edge_kind == 1 ? "load " : "store", edge_channel, edge_word + 1);
    end
    for (int c = 0; c < CHANNELS; c++) begin
      line = {line, $sformatf("  %s%s%s%s", SET_LETTER.substr(sweep_active[sweep][index][c], sweep_active[sweep][index][c]),
                              held[c] ? "*" : " ",
                              SET_LETTER.substr(sweep_release[sweep][index][c], sweep_release[sweep][index][c]),
                              SET_LETTER.substr(sweep_pending[sweep][index][c], sweep_pending[sweep][index][c]))};
    end
    $display("sweep %0d +%0d  %s", sweep, race_offset, line);
    sweep_count[sweep]++;
  endtask

  // label of a channel in one scenario, for the order check
  function automatic int outcome(int sweep, int index, int channel);
    return 16 * sweep_active[sweep][index][channel] + 4 * sweep_release[sweep][index][channel] + sweep_pending[sweep][index][channel];
  endfunction

  // Along a sweep of consecutive offsets a channel changes side only across one of its transfers,
  // whose first five (load) or last five (store) edges hold the request. So between two unheld
  // scenarios with different outcomes there are exactly five held ones, and none between two
  // with the same outcome.
  task automatic check_order(input int sweep, inout int load_holds, inout int store_holds);
    int last;
    int run;
    for (int c = 0; c < CHANNELS; c++) begin
      last = -1;
      run = 0;
      for (int i = 0; i < sweep_count[sweep]; i++) begin
        if (sweep_held[sweep][i][c]) begin
          run++;
          if (sweep_release[sweep][i][c] == SET_RESULT_A) begin
            store_holds++;
          end else begin
            load_holds++;
          end
          continue;
        end
        if (last >= 0) begin
          if (outcome(sweep, i, c) != outcome(sweep, last, c) && run != 5) begin
            fail($sformatf("sweep %0d channel %0d: changed side between +%0d and +%0d across %0d held frames, expected 5",
                           sweep, c, sweep_offset[sweep][last], sweep_offset[sweep][i], run));
          end
          if (outcome(sweep, i, c) == outcome(sweep, last, c) && run != 0) begin
            fail($sformatf("sweep %0d channel %0d: %0d held frames between +%0d and +%0d without a change of side",
                           sweep, c, run, sweep_offset[sweep][last], sweep_offset[sweep][i]));
          end
        end
        last = i;
        run = 0;
      end
    end
  endtask

  // the spec's rule at the edge seen inside the partition: held exactly on the first five load
  // edges and the last five store edges of the channel
  task automatic check_edges(input int sweep, inout int load_hits, inout int store_hits,
                             inout logic [WORDS-1:0] load_edges [CHANNELS], inout logic [WORDS-1:0] store_edges [CHANNELS]);
    logic [CHANNELS-1:0] expect_held;
    for (int i = 0; i < sweep_count[sweep]; i++) begin
      expect_held = '0;
      if (sweep_edge_kind[sweep][i] == 1) begin
        load_hits++;
        load_edges[sweep_edge_channel[sweep][i]][sweep_edge_word[sweep][i]] = 1'b1;
        if (sweep_edge_word[sweep][i] <= 4) expect_held[sweep_edge_channel[sweep][i]] = 1'b1;
      end
      if (sweep_edge_kind[sweep][i] == 2) begin
        store_hits++;
        store_edges[sweep_edge_channel[sweep][i]][sweep_edge_word[sweep][i]] = 1'b1;
        if (sweep_edge_word[sweep][i] >= 1) expect_held[sweep_edge_channel[sweep][i]] = 1'b1;
      end
      if (sweep_held[sweep][i] != expect_held) begin
        fail($sformatf("sweep %0d +%0d: SWAP_REQ %h after the racing frame, expected %h for the edge met",
                       sweep, sweep_offset[sweep][i], sweep_held[sweep][i], expect_held));
      end
    end
  endtask

  initial begin
    int first;
    int last;
    int load_holds;
    int store_holds;
    int load_hits;
    int store_hits;
    logic [WORDS-1:0] load_edges [CHANNELS];
    logic [WORDS-1:0] store_edges [CHANNELS];
    string text;

    // two sets per channel, far enough apart that a pass moves no word onto another set's
    for (int c = 0; c < CHANNELS; c++) begin
      for (int k = 0; k < SECTIONS; k++) begin
        set_old[c][32*k +: 16] = 16'(6000 + 1500 * k + 211 * c);
        set_old[c][32*k + 16 +: 16] = 16'(3000 + 1000 * k + 137 * c);
        set_new[c][32*k +: 16] = 16'(18000 + 1200 * k + 173 * c);
        set_new[c][32*k + 16 +: 16] = 16'(12000 + 900 * k + 151 * c);
      end
    end
    for (int s = 0; s < SWEEPS; s++) begin
      sweep_count[s] = 0;
    end

    // The reset synchronizer is released first, so that the first reset reaches every flop with
    // a falling edge.
    repeat (4) @(negedge core_clk);

    run_reference(1'b0);
    run_reference(1'b1);
    $display("pass 0 busy by +%0d, first pass ends by +%0d, last by +%0d (cycles after adc_valid of frame %0d)",
             pass_start, pass_end[0], pass_end[PASSES-1], SWAP_FRAME);
    check_references();

    $display("per channel: ACTIVE after the racing frame (* held), ACTIVE after the next frame, PENDING after the pass");
    $display("O first set, N second set, A and B the results of references A and B, X split");

    // sweep 0: the request three cycles after the swapping frame, the racing frame over the load
    // of the first pass
    first = FRAME_CYCLES;
    last = int'(pass_start) + WORDS * FIRST_CHANNELS + MARGIN / 2;
    for (int offset = first; offset <= last; offset++) begin
      run_race(0, 3, offset);
    end

    // sweep 1: the request during the first replay, the racing frame over the first pass's store
    // and the second pass's load
    first = int'(pass_end[0]) - WORDS * FIRST_CHANNELS - MARGIN;
    last = int'(pass_end[0]) + (PASSES == 2 ? WORDS * SECOND_CHANNELS + MARGIN : MARGIN / 2);
    for (int offset = first; offset <= last; offset++) begin
      run_race(1, 1000, offset);
    end

    // sweep 2: the request during the second replay, the racing frame over the second pass's store
    if (PASSES == 2) begin
      first = int'(pass_end[1]) - WORDS * SECOND_CHANNELS - MARGIN;
      last = int'(pass_end[1]) + MARGIN / 2;
      for (int offset = first; offset <= last; offset++) begin
        run_race(2, int'(pass_end[0]) + 1000, offset);
      end
    end

    // order, edges and coverage
    load_holds = 0;
    store_holds = 0;
    load_hits = 0;
    store_hits = 0;
    for (int c = 0; c < CHANNELS; c++) begin
      load_edges[c] = '0;
      store_edges[c] = '0;
    end
    for (int s = 0; s < SWEEPS; s++) begin
      check_order(s, load_holds, store_holds);
      check_edges(s, load_hits, store_hits, load_edges, store_edges);
    end
    for (int c = 0; c < CHANNELS; c++) begin
      $display("channel %0d: load edges met %b, store edges met %b (edge 1 at the right)", c, load_edges[c], store_edges[c]);
    end
    $display("%0d scenarios: %0d met a load, %0d a store; held replacements %0d at loads, %0d at stores; %0d split sets",
             sweep_count[0] + sweep_count[1] + sweep_count[2], load_hits, store_hits, load_holds, store_holds, splits);
    if (load_holds == 0) fail("no racing frame held a replacement at a load");
    if (store_holds == 0) fail("no racing frame held a replacement at a store");

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
