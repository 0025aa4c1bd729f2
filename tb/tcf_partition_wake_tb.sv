module tcf_partition_wake_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHANNELS = 8;
  localparam int OPS_MAX = 8192;
  localparam int LATENCY = 7;
  localparam int CFG_ANSWER = 4;
  localparam int CFG_TIMEOUT = 64;
  localparam int ERRORS_MAX = 20;
  localparam longint CYCLES_MAX = 400_000;
  localparam int RESET_LOW_CYCLES = 30;
  localparam int RESET_RELEASE = 3;

  localparam logic [7:0] OP_FRAME = 8'h01;
  localparam logic [7:0] OP_WRITE = 8'h02;
  localparam logic [7:0] OP_READ = 8'h03;
  localparam logic [7:0] OP_IDLE = 8'h04;
  localparam logic [7:0] OP_AT = 8'h20;
  localparam logic [7:0] OP_END = 8'hFF;

  localparam int FRAME_ACCEPTED = 0;
  localparam int FRAME_EXACT = 1;
  localparam int FRAME_NEXT_REQUEST = 3;

  localparam int AT_FROM_FRAME = 0;

  localparam logic [8:0] REG_SNAP_CMD = 9'h18C;

  logic core_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic [CHANNELS*10-1:0] adc_data = '0;
  logic adc_valid = 1'b0;
  logic [CHANNELS*16-1:0] filt_data;
  logic filt_valid;
  logic cfg_req = 1'b0;
  logic cfg_write = 1'b0;
  logic [8:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic cfg_ack;
  logic cfg_err;
  logic [31:0] cfg_rdata;
  logic [7:0] scan_out;

  // forced port faults of the failing cases
  logic fault_valid_low = 1'b0;
  logic fault_read_instead = 1'b0;

  tcf_partition dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .adc_data(adc_data),
    .adc_valid(adc_valid && !fault_valid_low),
    .filt_data(filt_data),
    .filt_valid(filt_valid),
    .cfg_req(cfg_req),
    .cfg_write(cfg_write && !fault_read_instead),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_err(cfg_err),
    .cfg_rdata(cfg_rdata),
    .scan_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(8'h0),
    .scan_out(scan_out)
  );

  real period_ns = 7.272;
  string test_name = "stop_sweep";
  string vector_path;
  string fault = "";
  int fault_step = -1;
  logic [255:0] ops [OPS_MAX];
  longint cycle = 0;
  event tick;
  int errors = 0;

  // frames
  logic frame_armed = 1'b0;
  logic frame_waiting = 1'b0;
  longint frame_due = 0;
  int frame_offset = 0;
  logic [7:0] frame_flags = '0;
  logic [79:0] frame_adc = '0;
  logic [127:0] frame_expect = '0;
  longint last_sent = -1;
  int frames_sent = 0;
  int frames_accepted = 0;
  int outputs_checked = 0;
  int wake_frames = 0;

  typedef struct packed {
    logic [63:0] sent;
    logic [31:0] index;
    logic [127:0] data;
  } expect_t;
  expect_t expect_q [$];

  // register bus
  logic cfg_outstanding = 1'b0;
  longint last_req = -100;
  longint last_ack = -100;
  int cfg_accesses = 0;
  logic at_pending = 1'b0;
  longint at_cycle = 0;
  int timed_accesses = 0;
  int offset_min = 1 << 30;
  int offset_max = -1;

  task automatic fail(input string message);
    errors++;
    if (errors <= ERRORS_MAX) $display("ERROR cycle %0d: %s", cycle, message);
    if (errors == ERRORS_MAX) $display("too many errors, the rest are not printed");
  endtask

  task automatic finish_run();
    $display("%s: %0d frames sent, %0d accepted, %0d outputs checked, %0d frames after a start, %0d register accesses, %0d timed at %0d to %0d cycles, %0d cycles",
             test_name, frames_sent, frames_accepted, outputs_checked, wake_frames, cfg_accesses, timed_accesses,
             offset_min, offset_max, cycle);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  always @(posedge core_clk) cycle <= cycle + 1;

  always @(negedge core_clk) begin
    check_outputs();
    drive_frame();
    if (cycle > CYCLES_MAX) begin
      $display("watchdog: %0d cycles", cycle);
      $display("BENCH FAIL");
      $finish;
    end
    -> tick;
  end

  // every filt_valid exactly LATENCY cycles after an accepted frame, with the model's samples
  task automatic check_outputs();
    expect_t head;
    if (!core_rst_n) return;
    if (cfg_ack === 1'b1 && !cfg_outstanding) fail("cfg_ack without a request");
    if (cfg_ack === 1'b1 && last_ack == cycle - 1) fail("cfg_ack high for more than one cycle");
    if (filt_valid === 1'b1) begin
      if (expect_q.size() == 0) begin
        fail($sformatf("filt_valid with no frame accepted, filt_data %h", filt_data));
      end else begin
        head = expect_q.pop_front();
        outputs_checked++;
        if (cycle - longint'(head.sent) != LATENCY)
          fail($sformatf("frame %0d: filt_valid %0d cycles after adc_valid", head.index, cycle - longint'(head.sent)));
        for (int c = 0; c < CHANNELS; c++) begin
          if (filt_data[16*c +: 16] !== head.data[16*c +: 16])
            fail($sformatf("frame %0d channel %0d: filt_data %0d, model %0d", head.index, c,
                           $signed(filt_data[16*c +: 16]), $signed(head.data[16*c +: 16])));
        end
      end
    end else if (filt_valid !== 1'b0) begin
      fail("filt_valid unknown");
    end else if (expect_q.size() > 0 && cycle - longint'(expect_q[0].sent) > LATENCY) begin
      head = expect_q.pop_front();
      fail($sformatf("frame %0d: no filt_valid %0d cycles after adc_valid", head.index, LATENCY));
    end
  endtask

  task automatic drive_frame();
    adc_valid = 1'b0;
    fault_valid_low = 1'b0;
    adc_data = {$urandom, $urandom, $urandom};
    if (frame_armed && cycle >= frame_due) begin
      if (frame_flags[FRAME_EXACT] && cycle != frame_due)
        fail($sformatf("frame %0d sent %0d cycles late", frames_sent, cycle - frame_due));
      adc_valid = 1'b1;
      adc_data = frame_adc;
      if (frame_flags[FRAME_NEXT_REQUEST]) begin
        wake_frames++;
        $display("frame %0d: adc_valid %0d cycles after the request of the start", frames_sent, cycle - last_req);
        if (fault == "wake_frame_lost") fault_valid_low = 1'b1;
      end
      if (frame_flags[FRAME_ACCEPTED]) begin
        expect_q.push_back({64'(cycle), 32'(frames_sent), frame_expect});
        frames_accepted++;
      end
      last_sent = cycle;
      frame_armed = 1'b0;
      frames_sent++;
    end
  endtask

  // one access on the cfg_ bus, started right after a tick; a frame waiting for this request is
  // armed against its cycle
  task automatic cfg_access(input logic write, input logic [8:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic err);
    longint req_cycle;
    if (at_pending) begin
      if (cycle > at_cycle) fail($sformatf("access to 0x%03h due at cycle %0d could start only at %0d", addr, at_cycle, cycle));
      while (cycle < at_cycle) @(tick);
      at_pending = 1'b0;
      if (fault == "write_lost" && write && timed_accesses == fault_step) fault_read_instead = 1'b1;
      timed_accesses++;
    end
    cfg_req = 1'b1;
    cfg_write = write;
    cfg_addr = addr;
    cfg_wdata = wdata;
    cfg_outstanding = 1'b1;
    req_cycle = cycle;
    last_req = cycle;
    if (frame_waiting) begin
      frame_waiting = 1'b0;
      frame_due = req_cycle + frame_offset;
      frame_armed = 1'b1;
    end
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
    last_ack = cycle;
    rdata = cfg_rdata;
    err = cfg_err;
    // an accepted snapshot command is answered once the macro access has completed
    if (!(write && addr == REG_SNAP_CMD && !err) && cycle - req_cycle != CFG_ANSWER)
      fail($sformatf("%s 0x%03h answered %0d cycles after cfg_req, expected %0d", write ? "write" : "read", addr,
                     cycle - req_cycle, CFG_ANSWER));
    cfg_outstanding = 1'b0;
    fault_read_instead = 1'b0;
    cfg_accesses++;
  endtask

  task automatic run_write(input logic [255:0] op);
    logic [31:0] rdata;
    logic err;
    cfg_access(1'b1, op[104:96], op[95:64], rdata, err);
    if (err !== op[240]) fail($sformatf("write 0x%03h = %h: cfg_err %b, expected %b", op[104:96], op[95:64], err, op[240]));
  endtask

  task automatic run_read(input logic [255:0] op);
    logic [31:0] rdata;
    logic err;
    cfg_access(1'b0, op[104:96], 32'h0, rdata, err);
    if (err !== op[240]) fail($sformatf("read 0x%03h: cfg_err %b, expected %b", op[104:96], err, op[240]));
    else if (!op[240] && (rdata & op[31:0]) !== (op[63:32] & op[31:0]))
      fail($sformatf("read 0x%03h: %h, model %h under mask %h", op[104:96], rdata, op[63:32], op[31:0]));
  endtask

  // A frame is due a gap after the last frame, or at an offset from the request of the access
  // that follows it in the vectors. Registered accesses never start in a frame's adc_valid cycle.
  task automatic run_frame(input logic [255:0] op);
    int count;
    frame_flags = op[247:240];
    frame_adc = op[207:128];
    frame_expect = op[127:0];
    if (frame_flags[FRAME_NEXT_REQUEST]) begin
      frame_offset = int'(op[239:224]);
      frame_waiting = 1'b1;
      return;
    end
    frame_due = (last_sent < 0) ? cycle + 1 : last_sent + longint'(op[239:224]);
    frame_armed = 1'b1;
    count = frames_sent;
    while (frames_sent == count) @(tick);
  endtask

  task automatic run_at(input logic [255:0] op);
    int offset;
    offset = int'(op[239:224]);
    at_cycle = (op[240 + AT_FROM_FRAME] ? last_sent : last_req) + longint'(offset);
    at_pending = 1'b1;
    if (offset < offset_min) offset_min = offset;
    if (offset > offset_max) offset_max = offset;
  endtask

  // A first pulse brings the partition's reset synchronizer high wherever the simulator started
  // it, so that the second gives a falling edge to every register.
  task automatic power_up_reset();
    core_rst_n = 1'b0;
    @(tick);
    core_rst_n = 1'b1;
    repeat (RESET_RELEASE + 1) @(tick);
    core_rst_n = 1'b0;
    repeat (RESET_LOW_CYCLES) @(tick);
    core_rst_n = 1'b1;
    repeat (RESET_RELEASE + 1) @(tick);
  endtask

  initial begin
    logic [255:0] op;
    int index;
    void'($value$plusargs("test=%s", test_name));
    vector_path = {"tests/cases/wake/", test_name, ".hex"};
    void'($value$plusargs("vectors=%s", vector_path));
    void'($value$plusargs("fault=%s", fault));
    void'($value$plusargs("fault_step=%d", fault_step));
    for (int i = 0; i < OPS_MAX; i++) ops[i] = {OP_END, 248'h0};
    $readmemh(vector_path, ops);
    if (ops[0][255:248] == OP_END) begin
      $display("ERROR: no vectors in %s", vector_path);
      $display("BENCH FAIL");
      $finish;
    end
    $display("%s: vectors from %s%s", test_name, vector_path, fault == "" ? "" : {", port fault ", fault});
    #0.5;
    power_up_reset();

    index = 0;
    forever begin
      op = ops[index];
      index++;
      if (op[255:248] inside {OP_WRITE, OP_READ} && cycle == last_sent && !at_pending) @(tick);
      case (op[255:248])
        OP_FRAME: run_frame(op);
        OP_WRITE: run_write(op);
        OP_READ: run_read(op);
        OP_IDLE: repeat (int'(op[239:224])) @(tick);
        OP_AT: run_at(op);
        OP_END: begin
          if (frame_waiting || frame_armed) fail("a frame was never sent");
          repeat (LATENCY + 4) @(tick);
          if (expect_q.size() != 0) fail($sformatf("%0d frames without filt_valid at the end", expect_q.size()));
          if (outputs_checked == 0) fail("no output was checked");
          finish_run();
        end
        default: begin
          $display("ERROR: unknown operation %h at %0d", op[255:248], index - 1);
          $display("BENCH FAIL");
          $finish;
        end
      endcase
      if (frame_armed && !frame_waiting && op[255:248] inside {OP_WRITE, OP_READ}) begin
        while (frame_armed) @(tick);
      end
    end
  end

endmodule
