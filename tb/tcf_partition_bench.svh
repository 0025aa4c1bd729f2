localparam int OPS_MAX = 4096;
localparam int LATENCY = 7;
localparam int CFG_TIMEOUT = 32;
localparam int ERRORS_MAX = 20;
localparam longint CYCLES_MAX = 2_000_000;
localparam int PASS_WAIT_MAX = 20_000;
localparam int PASS_RISE_MAX = 200;
localparam int STATUS_SETTLE = 14;
localparam int RESET_RELEASE = 2;
localparam int CFG_ANSWER = 4;

// idle clock check: the datapath closes at most 31 cycles after the last frame's adc_valid, and the
// snapshot gate SNAPSHOT_READ_LATENCY cycles after an access
localparam int IDLE_FRAME_SETTLE = 32;
localparam int IDLE_ACCESS_SETTLE = 4;
localparam int IDLE_RESET_SETTLE = 8;
localparam int IDLE_CYCLES_MIN = 10_000;

// pass length allowance: replay, load and store of at most 48 cycles, and 64 cycles of hand-over
localparam int REPLAY_CYCLES = 6144;
localparam int PASS_CYCLES_MAX = REPLAY_CYCLES + 2 * 48 + 64;

localparam logic [7:0] OP_FRAME = 8'h01;
localparam logic [7:0] OP_WRITE = 8'h02;
localparam logic [7:0] OP_READ = 8'h03;
localparam logic [7:0] OP_IDLE = 8'h04;
localparam logic [7:0] OP_POLL = 8'h05;
localparam logic [7:0] OP_WAIT_PASS = 8'h06;
localparam logic [7:0] OP_PASS_CHECK = 8'h07;
localparam logic [7:0] OP_RESET = 8'h08;
localparam logic [7:0] OP_RACE = 8'h09;
localparam logic [7:0] OP_READ_RACE = 8'h0A;
localparam logic [7:0] OP_MEMTEST = 8'h0B;
localparam logic [7:0] OP_FIGURES = 8'h0C;
localparam logic [7:0] OP_SNAP_SWEEP = 8'h0D;
localparam logic [7:0] OP_END = 8'hFF;

localparam logic [8:0] REG_CTRL = 9'h000;
localparam logic [8:0] REG_STATUS = 9'h004;
localparam logic [8:0] REG_PASS_CYCLES = 9'h01C;
localparam logic [8:0] REG_SNAP_ADDR = 9'h180;
localparam logic [8:0] REG_SNAP_WDATA_LO = 9'h184;
localparam logic [8:0] REG_SNAP_WDATA_HI = 9'h188;
localparam logic [8:0] REG_SNAP_CMD = 9'h18C;
localparam logic [8:0] REG_SNAP_RDATA_LO = 9'h190;
localparam logic [8:0] REG_SNAP_RDATA_HI = 9'h194;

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

real period_ns = 7.272;
string test_name = DEFAULT_TEST;
logic [255:0] ops [OPS_MAX];
longint cycle = 0;
event tick;
int errors = 0;
int test_errors_base = 0;
logic test_aborted = 1'b0;

// frame driver
logic frame_armed = 1'b0;
longint frame_due = 0;
logic [7:0] frame_flags = '0;
logic [79:0] frame_adc = '0;
logic [127:0] frame_expect = '0;
longint last_sent = -1;
int frames_sent = 0;
int outputs_checked = 0;
logic chatter = 1'b0;
int valid_burst = 0;
longint spacing_max = 0;
int sustained_frames = 0;
longint latency_min = 1000;
longint latency_max = -1;

typedef struct packed {
  logic [63:0] sent;
  logic [31:0] index;
  logic [127:0] data;
} expect_t;
expect_t expect_q [$];

// register bus
logic cfg_outstanding = 1'b0;
longint last_ack = -10;
int cfg_accesses = 0;

// pass monitor
logic poll_enabled = 1'b0;
logic in_busy = 1'b0;
logic busy_measured = 1'b0;
longint idle_req = -1;
longint busy_first_ack = -1;
longint busy_last_req = -1;
longint busy_min = 0;
longint busy_max = 0;
logic index1_seen = 1'b0;
logic verbose = 1'b0;
logic [31:0] status_seen = '1;

// racing write
logic race_pending = 1'b0;
int race_offset = 0;
logic [8:0] race_addr = '0;
logic [31:0] race_data = '0;
logic race_read = 1'b0;
logic [31:0] race_expect = '0;
logic [31:0] race_mask = '0;
longint race_req = 0;
longint race_ack = 0;
longint race_sent = 0;

// idle clock check
logic run_shadow = 1'b0;
longint last_accepted = -1;
logic pass_quiet = 1'b1;
longint reset_release = 0;
longint snap_last_ack = -100;
int idle_violations_base = 0;
longint idle_frame_base = 0;
longint idle_adapt_base = 0;
longint idle_quiet_base = 0;

// snapshot shadow for the memory tests
logic [63:0] shadow [4][256];
logic [3:0] memtest_macros = 4'hF;
logic [9:0] snap_addr_now = '0;
logic [31:0] snap_lo_now = '0;
logic [31:0] snap_hi_now = '0;
logic snap_cached = 1'b0;

task automatic fail(input string message);
  errors++;
  if (errors - test_errors_base <= ERRORS_MAX) $display("ERROR cycle %0d: %s", cycle, message);
  if (errors - test_errors_base == ERRORS_MAX) begin
    $display("too many errors, the rest of test %s is left out", test_name);
    test_aborted = 1'b1;
  end
endtask

// failing case of the idle clock check: the enable of the gate that the build names held high
`ifdef IDLE_FORCE_OPEN
initial force `IDLE_FORCE_OPEN = 1'b1;
`endif

// clock and cycle count
initial begin
  void'($value$plusargs("period_ns=%f", period_ns));
  forever #(period_ns / 2.0) core_clk = ~core_clk;
end

always @(posedge core_clk) begin
  cycle <= cycle + 1;
end

// checks, frame driver and the sequencer's tick, once per falling edge
always @(negedge core_clk) begin
  check_outputs();
  drive_frame();
  idle_window();
  if (cycle > CYCLES_MAX) begin
    $display("watchdog: %0d cycles", cycle);
    $display("BENCH FAIL");
    $finish;
  end
  -> tick;
end

task automatic check_outputs();
  expect_t head;
  longint latency;
  if (!core_rst_n) begin
    if (filt_valid !== 1'b0) fail("filt_valid high during reset");
    if (cfg_ack !== 1'b0) fail("cfg_ack high during reset");
    return;
  end
  if (cfg_ack === 1'b1 && !cfg_outstanding) fail("cfg_ack without a request");
  if (cfg_ack === 1'b1 && last_ack == cycle - 1) fail("cfg_ack high for more than one cycle");
  if (filt_valid === 1'b1) begin
    if (expect_q.size() == 0) begin
      fail($sformatf("filt_valid with no frame expected, filt_data %h", filt_data));
    end else begin
      head = expect_q.pop_front();
      latency = cycle - longint'(head.sent);
      if (latency < latency_min) latency_min = latency;
      if (latency > latency_max) latency_max = latency;
      outputs_checked++;
      if (latency != LATENCY) fail($sformatf("frame %0d: latency %0d cycles, expected %0d", head.index, latency, LATENCY));
      if (filt_data !== head.data) begin
        for (int c = 0; c < CHANNELS; c++) begin
          if (filt_data[16*c +: 16] !== head.data[16*c +: 16]) begin
            fail($sformatf("frame %0d channel %0d: filt_data %0d, model %0d", head.index, c,
                           $signed(filt_data[16*c +: 16]), $signed(head.data[16*c +: 16])));
          end
        end
      end
    end
  end else if (filt_valid !== 1'b0) begin
    fail("filt_valid unknown");
  end else if (expect_q.size() > 0 && cycle - longint'(expect_q[0].sent) > LATENCY) begin
    head = expect_q.pop_front();
    fail($sformatf("frame %0d: no filt_valid %0d cycles after adc_valid", head.index, LATENCY));
  end
endtask

// Windows of the idle clock check. A pass can start at a bank swap after any accepted frame, so
// it is known to be over once STATUS shows PASS_BUSY low after the frame has settled, or once two
// passes have had time to end.
task automatic idle_window();
  logic frames_gone;
  logic accessing;
  if (!pass_quiet && cycle > last_accepted + 2 * PASS_CYCLES_MAX + IDLE_FRAME_SETTLE) pass_quiet = 1'b1;
  frames_gone = core_rst_n && !chatter && !run_shadow && cycle >= reset_release + IDLE_RESET_SETTLE &&
                (last_accepted < 0 || cycle >= last_accepted + IDLE_FRAME_SETTLE);
  accessing = cfg_req || cfg_outstanding || cycle < last_ack + IDLE_ACCESS_SETTLE;
  tcf_idle_pkg::frame_window = frames_gone;
  tcf_idle_pkg::adapt_window = frames_gone && pass_quiet && cycle >= snap_last_ack + IDLE_ACCESS_SETTLE &&
                               !(cfg_outstanding && cfg_write && cfg_addr == REG_SNAP_CMD);
  tcf_idle_pkg::quiet_window = tcf_idle_pkg::adapt_window && !accessing;
  if (tcf_idle_pkg::frame_window) tcf_idle_pkg::frame_cycles++;
  if (tcf_idle_pkg::adapt_window) tcf_idle_pkg::adapt_cycles++;
  if (tcf_idle_pkg::quiet_window) tcf_idle_pkg::quiet_cycles++;
endtask

task automatic drive_frame();
  adc_valid = 1'b0;
  adc_data = {$urandom, $urandom, $urandom};
  if (chatter && cycle % 3 == 0) begin
    adc_valid = 1'b1;
  end else if (valid_burst > 0) begin
    adc_valid = 1'b1;
    valid_burst--;
  end else if (frame_armed && cycle >= frame_due) begin
    if (frame_flags[1] && cycle != frame_due) begin
      fail($sformatf("frame %0d sent %0d cycles late, the register access before it was too slow",
                     frames_sent, cycle - frame_due));
    end
    adc_valid = 1'b1;
    adc_data = frame_adc;
    if (frame_flags[0]) begin
      expect_q.push_back({64'(cycle), 32'(frames_sent), frame_expect});
      last_accepted = cycle;
      pass_quiet = 1'b0;
    end
    if (frame_flags[2] && last_sent >= 0) begin
      sustained_frames++;
      if (cycle - last_sent > spacing_max) spacing_max = cycle - last_sent;
    end
    last_sent = cycle;
    frame_armed = 1'b0;
    frames_sent++;
  end
endtask

// one access on the cfg_ bus, started right after a tick
task automatic cfg_access(input logic write, input logic [8:0] addr, input logic [31:0] wdata,
                          output logic [31:0] rdata, output logic err,
                          output longint req_cycle, output longint ack_cycle);
  cfg_req = 1'b1;
  cfg_write = write;
  cfg_addr = addr;
  cfg_wdata = wdata;
  cfg_outstanding = 1'b1;
  req_cycle = cycle;
  if (write && addr == REG_CTRL && wdata[0]) run_shadow = 1'b1;
  @(tick);
  cfg_req = 1'b0;
  while (cfg_ack !== 1'b1) begin
    if (cycle - req_cycle > CFG_TIMEOUT) begin
      $display("ERROR cycle %0d: no cfg_ack for %s 0x%03h within %0d cycles", cycle, write ? "write" : "read",
               addr, CFG_TIMEOUT);
      $display("BENCH FAIL");
      $finish;
    end
    @(tick);
  end
  ack_cycle = cycle;
  last_ack = cycle;
  rdata = cfg_rdata;
  err = cfg_err;

  // what the idle clock check needs to know of the access
  if (write && addr == REG_CTRL && !err) run_shadow = wdata[0];
  if (write && addr == REG_SNAP_CMD) snap_last_ack = cycle;
  if (!write && addr == REG_STATUS && !err && !rdata[1] && (last_accepted < 0 || req_cycle >= last_accepted + STATUS_SETTLE))
    pass_quiet = 1'b1;

  // every access but an accepted snapshot command is answered at the register latency
  if (!(write && addr == REG_SNAP_CMD && !err) && ack_cycle - req_cycle != CFG_ANSWER) begin
    fail($sformatf("%s 0x%03h answered %0d cycles after cfg_req, expected %0d", write ? "write" : "read", addr,
                   ack_cycle - req_cycle, CFG_ANSWER));
  end
  cfg_outstanding = 1'b0;
  cfg_accesses++;
endtask

task automatic cfg_write_checked(input logic [8:0] addr, input logic [31:0] wdata, input logic expect_err);
  logic [31:0] rdata;
  logic err;
  longint rq;
  longint ak;
  cfg_access(1'b1, addr, wdata, rdata, err, rq, ak);
  if (err !== expect_err) fail($sformatf("write 0x%03h = %h: cfg_err %b, expected %b", addr, wdata, err, expect_err));
endtask

task automatic cfg_read_checked(input logic [8:0] addr, input logic [31:0] expect_data, input logic [31:0] mask,
                                input logic expect_err);
  logic [31:0] rdata;
  logic err;
  longint rq;
  longint ak;
  cfg_access(1'b0, addr, 32'h0, rdata, err, rq, ak);
  if (err !== expect_err) fail($sformatf("read 0x%03h: cfg_err %b, expected %b", addr, err, expect_err));
  else if (!expect_err && (rdata & mask) !== (expect_data & mask)) begin
    fail($sformatf("read 0x%03h: %h, model %h under mask %h", addr, rdata, expect_data, mask));
  end
endtask

// STATUS polling for the PASS_BUSY interval
task automatic poll_status();
  logic [31:0] rdata;
  logic err;
  longint rq;
  longint ak;
  cfg_access(1'b0, REG_STATUS, 32'h0, rdata, err, rq, ak);
  if (err) fail("STATUS read answered with cfg_err");
  if (verbose && rdata != status_seen) $display("cycle %0d: STATUS %h", ak, rdata);
  status_seen = rdata;
  if (rdata[1]) begin
    if (!in_busy) begin
      if (idle_req < 0) fail("PASS_BUSY already high at the first poll");
      in_busy = 1'b1;
      busy_first_ack = ak;
    end
    busy_last_req = rq;
    if (rdata[3]) index1_seen = 1'b1;
  end else begin
    if (in_busy) begin
      in_busy = 1'b0;
      busy_measured = 1'b1;
      busy_min = busy_last_req + 1 - busy_first_ack;
      busy_max = ak - (idle_req + 1);
    end
    idle_req = rq;
  end
endtask

// snapshot access helpers for the memory tests
task automatic snap_select(input int macro, input int address);
  logic [9:0] value;
  value = {2'(macro), 8'(address)};
  if (!snap_cached || value != snap_addr_now) begin
    cfg_write_checked(REG_SNAP_ADDR, {22'h0, value}, 1'b0);
    snap_addr_now = value;
  end
endtask

task automatic snap_write(input int macro, input int address, input logic [63:0] data, input logic [3:0] fields);
  snap_select(macro, address);
  if (!snap_cached || data[31:0] != snap_lo_now) cfg_write_checked(REG_SNAP_WDATA_LO, data[31:0], 1'b0);
  if (!snap_cached || data[63:32] != snap_hi_now) cfg_write_checked(REG_SNAP_WDATA_HI, data[63:32], 1'b0);
  snap_lo_now = data[31:0];
  snap_hi_now = data[63:32];
  snap_cached = 1'b1;
  cfg_write_checked(REG_SNAP_CMD, {24'h0, fields, 4'h1}, 1'b0);
  for (int f = 0; f < 4; f++) begin
    if (fields[f]) shadow[macro][address][16*f +: 16] = data[16*f +: 16];
  end
endtask

task automatic snap_check(input int macro, input int address, input string label);
  logic [31:0] low;
  logic [31:0] high;
  logic err;
  longint rq;
  longint ak;
  snap_select(macro, address);
  snap_cached = 1'b1;
  cfg_write_checked(REG_SNAP_CMD, 32'h0, 1'b0);
  cfg_access(1'b0, REG_SNAP_RDATA_LO, 32'h0, low, err, rq, ak);
  if (err) fail("SNAP_RDATA_LO read answered with cfg_err");
  cfg_access(1'b0, REG_SNAP_RDATA_HI, 32'h0, high, err, rq, ak);
  if (err) fail("SNAP_RDATA_HI read answered with cfg_err");
  if ({high, low} !== shadow[macro][address]) begin
    fail($sformatf("%s: macro %0d word %0d read %h, written %h", label, macro, address, {high, low},
                   shadow[macro][address]));
  end
endtask

function automatic logic [63:0] unique_word(input int macro, input int address);
  logic [7:0] a;
  a = 8'(address);
  return {~a, 6'(macro), 2'b01, a, 8'(macro * 37 + 11), a ^ 8'h5A, ~a ^ 8'h3C, 8'(a * 3), a};
endfunction

task automatic memtest_unique();
  for (int m = 0; m < 4; m++) begin
    if (!memtest_macros[m]) continue;
    for (int a = 0; a < 256; a++) snap_write(m, a, unique_word(m, a), 4'hF);
  end
  for (int m = 0; m < 4; m++) begin
    if (!memtest_macros[m]) continue;
    for (int a = 0; a < 256; a++) snap_check(m, a, "address-unique");
  end
endtask

// address-unique words left behind for a later replay, written and read back
task automatic memtest_fill();
  for (int m = 0; m < 4; m++) begin
    if (!memtest_macros[m]) continue;
    for (int a = 0; a < 256; a++) begin
      snap_write(m, a, unique_word(m, a), 4'hF);
      snap_check(m, a, "fill");
    end
  end
endtask

task automatic memtest_walk();
  int addresses [2] = '{0, 255};
  for (int m = 0; m < 4; m++) begin
    if (!memtest_macros[m]) continue;
    foreach (addresses[i]) begin
      for (int b = 0; b < 64; b++) begin
        snap_write(m, addresses[i], 64'h1 << b, 4'hF);
        snap_check(m, addresses[i], "walking one");
        snap_write(m, addresses[i], ~(64'h1 << b), 4'hF);
        snap_check(m, addresses[i], "walking zero");
      end
    end
  end
endtask

task automatic memtest_mask();
  int addresses [3] = '{3, 128, 252};
  for (int m = 0; m < 4; m++) begin
    if (!memtest_macros[m]) continue;
    foreach (addresses[i]) begin
      for (int fields = 0; fields < 16; fields++) begin
        snap_write(m, addresses[i], 64'h0123_4567_89AB_CDEF, 4'hF);
        snap_write(m, addresses[i], 64'hFEDC_BA98_7654_3210 ^ {4{16'(fields * 4369)}}, 4'(fields));
        snap_check(m, addresses[i], $sformatf("field enables %b", 4'(fields)));
      end
    end
  end
endtask

task automatic memtest_checker();
  for (int pass = 0; pass < 2; pass++) begin
    for (int m = 0; m < 4; m++) begin
      if (!memtest_macros[m]) continue;
      for (int a = 0; a < 256; a++) begin
        snap_write(m, a, ((a + pass) % 2 == 0) ? 64'h5555_5555_5555_5555 : 64'hAAAA_AAAA_AAAA_AAAA, 4'hF);
      end
    end
    for (int m = 0; m < 4; m++) begin
      if (!memtest_macros[m]) continue;
      for (int a = 0; a < 256; a++) snap_check(m, a, "checkerboard");
    end
  end
endtask

// March C-: up(w0); up(r0,w1); up(r1,w0); down(r0,w1); down(r1,w0); up(r0)
task automatic memtest_march();
  logic [63:0] zero;
  logic [63:0] one;
  int a;
  zero = 64'h0;
  one = ~64'h0;
  for (int m = 0; m < 4; m++) begin
    if (!memtest_macros[m]) continue;
    for (a = 0; a < 256; a++) snap_write(m, a, zero, 4'hF);
    for (a = 0; a < 256; a++) begin
      snap_check(m, a, "march element 1");
      snap_write(m, a, one, 4'hF);
    end
    for (a = 0; a < 256; a++) begin
      snap_check(m, a, "march element 2");
      snap_write(m, a, zero, 4'hF);
    end
    for (a = 255; a >= 0; a--) begin
      snap_check(m, a, "march element 3");
      snap_write(m, a, one, 4'hF);
    end
    for (a = 255; a >= 0; a--) begin
      snap_check(m, a, "march element 4");
      snap_write(m, a, zero, 4'hF);
    end
    for (a = 0; a < 256; a++) snap_check(m, a, "march element 5");
  end
endtask

task automatic memtest(input logic [15:0] tests, input logic [3:0] macros);
  longint start;
  int accesses;
  int first;
  start = cycle;
  accesses = cfg_accesses;
  snap_cached = 1'b0;
  memtest_macros = (macros == 4'h0) ? 4'hF : macros;
  first = 0;
  while (!memtest_macros[first]) first++;
  if (tests[1]) memtest_unique();
  if (tests[2]) memtest_walk();
  if (tests[3]) memtest_mask();
  if (tests[4]) memtest_checker();
  if (tests[0]) memtest_march();
  if (tests[5]) memtest_fill();

  // leave the snapshot registers as the model expects them
  cfg_write_checked(REG_SNAP_WDATA_LO, 32'h0, 1'b0);
  cfg_write_checked(REG_SNAP_WDATA_HI, 32'h0, 1'b0);
  snap_cached = 1'b0;
  snap_check(first, 0, "final word");
  cfg_write_checked(REG_SNAP_ADDR, 32'h0, 1'b0);
  $display("memory tests %b on macros %b: %0d accesses in %0d cycles", tests[5:0], memtest_macros,
           cfg_accesses - accesses, cycle - start);
endtask

// back-to-back SNAP_CMD writes over a span of cycles after the last frame, alternately a write
// of all fields and a read, each answered with the expected cfg_err
task automatic snap_sweep(input logic [255:0] op);
  longint first;
  longint last;
  int attempts;
  logic [31:0] rdata;
  logic err;
  longint rq;
  longint ak;
  first = last_sent + longint'(op[239:224]);
  last = last_sent + longint'(op[223:208]);
  if (cycle > first) fail($sformatf("snapshot sweep due at cycle %0d could start only at %0d", first, cycle));
  while (cycle < first) @(tick);
  attempts = 0;
  while (cycle < last) begin
    cfg_access(1'b1, REG_SNAP_CMD, (attempts % 2 == 0) ? 32'hF1 : 32'h0, rdata, err, rq, ak);
    if (err !== op[240]) fail($sformatf("SNAP_CMD write of the sweep at cycle %0d: cfg_err %b, expected %b", rq, err, op[240]));
    attempts++;
  end
  $display("snapshot sweep: %0d SNAP_CMD writes from cycle %0d to %0d (%0d to %0d after the frame)", attempts, first,
           cycle, first - last_sent, cycle - last_sent);
endtask

// the sequencer
task automatic run_frame(input logic [255:0] op);
  int count;
  longint target;
  logic [31:0] rdata;
  logic err;
  frame_flags = op[247:240];
  frame_adc = op[207:128];
  frame_expect = op[127:0];
  frame_due = (last_sent < 0) ? cycle + 1 : last_sent + longint'(op[239:224]);
  frame_armed = 1'b1;
  count = frames_sent;
  if (race_pending) begin
    race_pending = 1'b0;
    target = frame_due + race_offset;
    if (cycle >= target) fail("racing write could not be placed before its frame");
    while (cycle < target) @(tick);
    if (race_read) begin
      cfg_access(1'b0, race_addr, 32'h0, rdata, err, race_req, race_ack);
      if (err !== 1'b0) fail($sformatf("read of 0x%03h at %0d cycles from a frame answered with cfg_err", race_addr,
                                       race_offset));
      if ((rdata & race_mask) !== (race_expect & race_mask)) begin
        fail($sformatf("read of 0x%03h at %0d cycles from a frame: %h, model %h under mask %h", race_addr, race_offset,
                       rdata, race_expect, race_mask));
      end
    end else begin
      cfg_access(1'b1, race_addr, race_data, rdata, err, race_req, race_ack);
      if (err) fail($sformatf("racing PENDING write 0x%03h answered with cfg_err", race_addr));
    end
  end
  while (frames_sent == count) begin
    if (poll_enabled && frame_due - cycle > 2) poll_status();
    else @(tick);
  end
  race_sent = last_sent;
endtask

task automatic run_reset(input logic [255:0] op);
  realtime start;
  realtime low_time;
  realtime phase;
  int dropped;
  logic [31:0] rdata;
  logic err;
  longint first_req;
  longint first_ack;
  realtime low_ns;
  low_time = real'(op[239:224]) * 0.1;
  phase = real'(op[31:0]) / 1000.0;
  while (last_sent >= 0 && cycle < last_sent + longint'(op[223:208])) @(tick);
  #(phase);
  core_rst_n = 1'b0;
  idle_reset();
  start = $realtime;
  dropped = expect_q.size();
  expect_q.delete();
  frame_armed = 1'b0;
  chatter = op[240];
  do @(tick); while ($realtime - start < low_time);
  chatter = 1'b0;
  core_rst_n = 1'b1;
  reset_release = cycle;
  low_ns = $realtime - start;

  // adc_valid at the first three edges after the release, which acquisition stopped by the reset
  // ignores; check_outputs fails on a filt_valid that the model does not expect
  if (op[241]) begin
    adc_valid = 1'b1;
    valid_burst = 2;
  end

  // a request at the second edge after the release finds the partition still in reset, so it must
  // go unanswered; check_outputs fails on a cfg_ack without an outstanding request
  @(tick);
  cfg_req = 1'b1;
  cfg_write = 1'b0;
  cfg_addr = REG_STATUS;
  @(tick);

  // the same request held to the third edge is the first that the partition takes
  if (op[241]) begin
    cfg_access(op[242], op[104:96], op[95:64], rdata, err, first_req, first_ack);
    if (err !== 1'b0) fail($sformatf("access to 0x%03h at the third edge after the reset ended with cfg_err", op[104:96]));
    if (!op[242] && rdata !== op[63:32]) fail($sformatf("read of 0x%03h at the third edge after the reset: %h, model %h",
                                                       op[104:96], rdata, op[63:32]));
    $display("access to 0x%03h at the third edge after the reset answered %0d cycles after its request", op[104:96],
             first_ack - first_req);
  end
  cfg_req = 1'b0;
  repeat (CFG_ANSWER + 1) @(tick);
  in_busy = 1'b0;
  idle_req = -1;
  $display("core_rst_n low for %0.1f ns, %0d frames inside the partition dropped", low_ns, dropped);
endtask

task automatic check_race(input logic [255:0] op);
  logic [31:0] rdata;
  logic err;
  longint rq;
  longint ak;
  logic [31:0] old_word;
  logic [31:0] new_word;
  logic may_old;
  logic may_new;
  old_word = op[95:64];
  new_word = op[63:32];

  // the write lands on an edge from race_req + 1 to race_ack, the swap on race_sent + 1
  may_new = race_req < race_sent;
  may_old = race_ack > race_sent;
  cfg_access(1'b0, op[104:96], 32'h0, rdata, err, rq, ak);
  if (err) fail("ACTIVE read answered with cfg_err");
  if (!((may_old && rdata == old_word) || (may_new && rdata == new_word))) begin
    fail($sformatf("PENDING write from cycle %0d to %0d against the swap edge %0d: ACTIVE %h, allowed %s%s",
                   race_req + 1, race_ack, race_sent + 1, rdata, may_old ? $sformatf("old %h ", old_word) : "",
                   may_new ? $sformatf("new %h", new_word) : ""));
  end else begin
    $display("race: write request edge %0d, ack %0d, swap edge %0d: active takes the %s value", race_req + 1,
             race_ack, race_sent + 1, rdata == new_word ? "new" : "old");
  end
endtask

task automatic check_pass(input logic [255:0] op);
  logic [31:0] rdata;
  logic err;
  longint rq;
  longint ak;
  int passes;
  passes = int'(op[239:224]);
  cfg_access(1'b0, REG_PASS_CYCLES, 32'h0, rdata, err, rq, ak);
  if (err) fail("PASS_CYCLES read answered with cfg_err");
  if (rdata !== op[95:64]) fail($sformatf("PASS_CYCLES %0d, model %0d", rdata, op[95:64]));
  if (!busy_measured) begin
    fail("no PASS_BUSY interval was observed");
  end else begin
    $display("PASS_BUSY high for %0d to %0d cycles over %0d passes, PASS_CYCLES %0d", busy_min, busy_max, passes, rdata);
    if (busy_max < longint'(passes) * longint'(rdata)) fail("PASS_BUSY interval shorter than the replay");
    if (busy_min > longint'(passes) * PASS_CYCLES_MAX) fail("PASS_BUSY interval longer than replay, load and store");
    if (passes > 1 && !index1_seen) fail("PASS_INDEX never read as 1 during the recalibration");
  end
  busy_measured = 1'b0;
  index1_seen = 1'b0;
  if (op[240]) $display("FIGURE adapt_pass_cycles %0d", rdata);
endtask

// polls until a whole PASS_BUSY interval has been seen
task automatic wait_pass();
  longint start;
  start = cycle;
  while (!busy_measured) begin
    poll_status();
    if (!in_busy && !busy_measured && cycle - start > PASS_RISE_MAX) begin
      $display("ERROR cycle %0d: PASS_BUSY did not rise within %0d cycles", cycle, PASS_RISE_MAX);
      $display("BENCH FAIL");
      $finish;
    end
    if (cycle - start > PASS_WAIT_MAX) begin
      $display("ERROR cycle %0d: PASS_BUSY still high after %0d cycles", cycle, PASS_WAIT_MAX);
      $display("BENCH FAIL");
      $finish;
    end
  end
endtask

// a run lists one test or several separated by commas, each from its own power-up reset
task automatic end_test(input int errors_before, input int frames_before, input int outputs_before);
  repeat (LATENCY + 4) @(tick);
  if (expect_q.size() != 0) fail($sformatf("%0d frames without filt_valid at the end", expect_q.size()));
  expect_q.delete();
  $display("%s: %0d frames sent, %0d outputs checked, %0d errors, cycle %0d", test_name, frames_sent - frames_before,
           outputs_checked - outputs_before, errors - errors_before, cycle);
  if (outputs_checked == outputs_before) fail($sformatf("%s checked no output", test_name));
  idle_check();
endtask

// The idle clock check builds the gate monitors in with IDLE_CHECK defined. The idle run must then
// spend most of its stopped time inside the windows, else the check did not run.
task automatic idle_check();
`ifdef IDLE_CHECK
  int violations;
  longint quiet;
  violations = tcf_idle_pkg::violations - idle_violations_base;
  quiet = tcf_idle_pkg::quiet_cycles - idle_quiet_base;
  $display("%s: idle clock check on %0d gates (%0d closing) over %0d, %0d and %0d cycles, %0d gate pulses", test_name,
           tcf_idle_pkg::gates, tcf_idle_pkg::closing_gates, tcf_idle_pkg::frame_cycles - idle_frame_base,
           tcf_idle_pkg::adapt_cycles - idle_adapt_base, quiet, violations);
  if (violations > 0) fail($sformatf("%0d clock-gate pulses while the partition was idle", violations));
  if (tcf_idle_pkg::gates == 0) fail("the idle clock check has no gate monitor");
  if (test_name == "idle" && (quiet < IDLE_CYCLES_MIN || tcf_idle_pkg::closing_gates == 0))
    fail("the idle clock check found no closing gate or no idle window");
`endif
  idle_violations_base = tcf_idle_pkg::violations;
  idle_frame_base = tcf_idle_pkg::frame_cycles;
  idle_adapt_base = tcf_idle_pkg::adapt_cycles;
  idle_quiet_base = tcf_idle_pkg::quiet_cycles;
endtask

task automatic finish_run();
  $display("%0d register accesses, %0d cycles", cfg_accesses, cycle);
  if (errors == 0) begin
    $display("BENCH PASS");
  end else begin
    $display("BENCH FAIL");
  end
  $finish;
endtask

// power-on reset at its minimum length. A first pulse brings the partition's reset synchronizer
// high wherever the simulator started it at 0, so that the second pulse gives the falling edge
// that registers behind a closed clock gate need.
task automatic power_up_reset();
  core_rst_n = 1'b0;
  idle_reset();
  @(tick);
  core_rst_n = 1'b1;
  repeat (RESET_RELEASE + 1) @(tick);
  core_rst_n = 1'b0;
  #(200.0 + period_ns);
  @(tick);
  core_rst_n = 1'b1;
  reset_release = cycle;
  repeat (RESET_RELEASE) @(tick);
  tcf_idle_pkg::tracking = 1'b1;
endtask

// a reset stops acquisition and any pass, and drops the frames inside the partition
task automatic idle_reset();
  run_shadow = 1'b0;
  last_accepted = -1;
  pass_quiet = 1'b1;
endtask

task automatic start_test();
  last_sent = -1;
  frame_armed = 1'b0;
  chatter = 1'b0;
  poll_enabled = 1'b0;
  in_busy = 1'b0;
  busy_measured = 1'b0;
  idle_req = -1;
  index1_seen = 1'b0;
  race_pending = 1'b0;
  race_read = 1'b0;
  snap_cached = 1'b0;
  power_up_reset();
endtask

initial begin
  string path;
  string test_list;
  string names [$];
  logic [255:0] op;
  int index;
  int first;
  logic running;
  int errors_before;
  int frames_before;
  int outputs_before;
  tcf_idle_pkg::partition_bench = 1'b1;
  test_list = DEFAULT_TEST;
  void'($value$plusargs("test=%s", test_list));
  verbose = $test$plusargs("verbose");
  first = 0;
  for (int i = 0; i <= test_list.len(); i++) begin
    if (i == test_list.len() || test_list[i] == ",") begin
      names.push_back(test_list.substr(first, i - 1));
      first = i + 1;
    end
  end
  #0.5;

  foreach (names[t]) begin
    test_name = names[t];
    for (int i = 0; i < OPS_MAX; i++) ops[i] = {OP_END, 248'h0};
    path = {VECTOR_DIR, test_name, ".hex"};
    $readmemh(path, ops);
    if (ops[0][255:248] == OP_END) begin
      $display("ERROR: no vectors in %s", path);
      $display("BENCH FAIL");
      $finish;
    end
    $display("%s: vectors from %s, clock period %0.3f ns", test_name, path, period_ns);
    start_test();
    errors_before = errors;
    test_errors_base = errors;
    test_aborted = 1'b0;
    frames_before = frames_sent;
    outputs_before = outputs_checked;

    index = 0;
    running = 1'b1;
    while (running) begin
      op = test_aborted ? {OP_END, 248'h0} : ops[index];
      index++;
      // a register access never starts on the accepting edge of a frame, where its order is free
      if (op[255:248] inside {OP_WRITE, OP_READ, OP_PASS_CHECK, OP_READ_RACE, OP_MEMTEST, OP_SNAP_SWEEP} && cycle == last_sent) @(tick);

      // the snapshot write, the freeze and the bank swap fall somewhere in the frame period, so
      // STATUS is read only once they are certainly done
      if (op[255:248] == OP_READ && op[104:96] == REG_STATUS) begin
        while (last_sent >= 0 && cycle < last_sent + STATUS_SETTLE) @(tick);
      end
      case (op[255:248])
        OP_FRAME: run_frame(op);
        OP_WRITE: cfg_write_checked(op[104:96], op[95:64], op[240]);
        OP_READ: cfg_read_checked(op[104:96], op[63:32], op[31:0], op[240]);
        OP_IDLE: repeat (int'(op[239:224])) @(tick);
        OP_POLL: poll_enabled = op[224];
        OP_WAIT_PASS: wait_pass();
        OP_PASS_CHECK: check_pass(op);
        OP_RESET: run_reset(op);
        OP_RACE: begin
          race_pending = 1'b1;
          race_offset = int'($signed(op[239:224]));
          race_addr = op[104:96];
          race_data = op[95:64];
          race_read = op[240];
          race_expect = op[63:32];
          race_mask = op[31:0];
        end
        OP_READ_RACE: check_race(op);
        OP_MEMTEST: memtest(op[239:224], op[211:208]);
        OP_SNAP_SWEEP: snap_sweep(op);
        OP_FIGURES: begin
          if (sustained_frames == 0) fail("no sustained frames for the frame figure");
          $display("FIGURE frame_cycles %0d", spacing_max);
          $display("FIGURE latency_min_cycles %0d", latency_min);
          $display("FIGURE latency_max_cycles %0d", latency_max);
        end
        OP_END: begin
          end_test(errors_before, frames_before, outputs_before);
          running = 1'b0;
        end
        default: begin
          $display("ERROR: unknown operation %h at %0d", op[255:248], index - 1);
          $display("BENCH FAIL");
          $finish;
        end
      endcase
    end
  end
  finish_run();
end
