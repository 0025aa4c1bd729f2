`timescale 1ns/1ps

module reset_xcheck_tb;

  localparam real CORE_PERIOD = 7.272;
  localparam real APB_PERIOD = 50.0;
  localparam real LINK_PERIOD = 12.5;
  localparam int FRAMES = 3;

  logic core_clk = 1'b0;
  logic apb_clk = 1'b0;
  logic link_clk = 1'b0;

  always #(CORE_PERIOD / 2) core_clk = !core_clk;

  initial begin
    #3.1;
    forever #(APB_PERIOD / 2) apb_clk = !apb_clk;
  end

  initial begin
    #1.7;
    forever #(LINK_PERIOD / 2) link_clk = !link_clk;
  end

  int errors = 0;
  int reports = 0;
  int answers = 0;
  int frames_out = 0;

  task automatic fail(input string text);
    errors++;
    if (reports < 20) begin
      $display("%0.3f ns: %s", $realtime, text);
    end
    reports++;
  endtask

`ifdef XCHECK_TOP

  // every input is X until the resets are asserted
  logic         core_rst_n;
  logic         apb_rst_n;
  logic         link_rst_n;
  logic [319:0] adc_data;
  logic [3:0]   adc_valid;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic [31:0]  link_data;
  logic         link_valid;
  logic         link_ready;
  logic         scan_mode;
  logic         scan_en;
  logic [38:0]  scan_in;
  logic [38:0]  scan_out;

  adare_tcf dut (.*);

  logic core_check = 1'b0;
  logic apb_check = 1'b0;
  logic link_check = 1'b0;
  int restart_words = 0;

  // control outputs by domain, data outputs only where qualified
  // Each signal gets its own $isunknown, because Icarus 13 reports a concatenation of known
  // bits as unknown.
  always @(negedge core_clk) begin
    if (core_check && $isunknown(scan_out)) begin
      fail($sformatf("scan_out = %b", scan_out));
    end
  end

  // the partitions' control outputs, as the top's strip sees them
  logic [3:0] partition_valid;
  logic [3:0] partition_ack;
  logic [3:0] partition_error;

  assign partition_valid = {dut.u_partition3.filt_valid, dut.u_partition2.filt_valid, dut.u_partition1.filt_valid, dut.u_partition0.filt_valid};
  assign partition_ack = {dut.u_partition3.cfg_ack, dut.u_partition2.cfg_ack, dut.u_partition1.cfg_ack, dut.u_partition0.cfg_ack};
  assign partition_error = {dut.u_partition3.cfg_err, dut.u_partition2.cfg_err, dut.u_partition1.cfg_err, dut.u_partition0.cfg_err};

  always @(negedge core_clk) begin
    if (core_check && ($isunknown(partition_valid) || $isunknown(partition_ack) || $isunknown(partition_error))) begin
      fail($sformatf("partitions 3 to 0: filt_valid = %b, cfg_ack = %b, cfg_err = %b", partition_valid, partition_ack, partition_error));
    end
  end

  always @(negedge apb_clk) begin
    if (apb_check && ($isunknown(apb_pready) || $isunknown(apb_pslverr))) begin
      fail($sformatf("apb_pready = %b, apb_pslverr = %b", apb_pready, apb_pslverr));
    end
  end

  always @(negedge link_clk) begin
    if (link_check && $isunknown(link_valid)) begin
      fail($sformatf("link_valid = %b", link_valid));
    end
    if (link_check && link_valid === 1'b1 && $isunknown(link_data)) begin
      fail($sformatf("link_data = %h while link_valid = 1", link_data));
    end
  end

  always @(posedge link_clk) begin
    if (link_check && link_valid === 1'b1 && link_ready === 1'b1 && link_data === 32'h8200_0000) begin
      restart_words++;
    end
  end

  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic error);
    int cycles;
    @(posedge apb_clk);
    #1;
    apb_psel = 1'b1;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(posedge apb_clk);
    #1;
    apb_penable = 1'b1;
    cycles = 0;
    do begin
      @(posedge apb_clk);
      cycles++;
    end while (apb_pready !== 1'b1 && cycles < 40);
    if (apb_pready === 1'b1) begin
      answers++;
    end else begin
      fail($sformatf("APB access to 0x%h got no apb_pready in 40 cycles", address));
    end
    if (!write && apb_pslverr === 1'b0 && $isunknown(apb_prdata)) begin
      fail($sformatf("apb_prdata = %h in the answer to a read of 0x%h", apb_prdata, address));
    end
    read_data = apb_prdata;
    error = apb_pslverr;
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  initial begin
    logic [31:0] read_data;
    logic        error;

    #17;
    core_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    link_rst_n = 1'b0;
    $display("resets asserted");
    adc_data = '0;
    adc_valid = '0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    link_ready = 1'b1;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;

    // each reset at its minimum low time
    #50;
    link_rst_n = 1'b1;
    link_check = 1'b1;
    #150;
    core_rst_n = 1'b1;
    core_check = 1'b1;
    #0.4;
    apb_rst_n = 1'b1;
    apb_check = 1'b1;

    // first access may end with an error, as the core side can still be in reset
    apb_access(1'b0, 12'hC00, '0, read_data, error);
    repeat (4) @(posedge apb_clk);
    apb_access(1'b0, 12'hC00, '0, read_data, error);
    if (error !== 1'b0 || read_data !== 32'h5443_4601) begin
      fail($sformatf("TOP_ID read gave %h with apb_pslverr = %b", read_data, error));
    end
    apb_access(1'b1, 12'h800, 32'h1, read_data, error);
    if (error !== 1'b0) begin
      fail($sformatf("broadcast write of RUN ended with apb_pslverr = %b", error));
    end

    repeat (FRAMES) begin
      @(posedge core_clk);
      #1;
      adc_data = {32{10'h155}};
      adc_valid = 4'hF;
      @(posedge core_clk);
      #1;
      adc_valid = '0;
      repeat (30) @(posedge core_clk);
    end
    apb_access(1'b0, 12'hC08, '0, read_data, error);
    if (error !== 1'b0 || read_data[15:0] !== FRAMES) begin
      fail($sformatf("FRAME_COUNT read gave %h with apb_pslverr = %b", read_data, error));
    end
    repeat (20) @(posedge link_clk);

    if (answers != 4) begin
      fail($sformatf("%0d of 4 APB accesses answered", answers));
    end
    if (restart_words != 1) begin
      fail($sformatf("%0d restart words on the link, 1 expected", restart_words));
    end
    if (errors == 0) begin
      $display("RESET XCHECK PASS adare_tcf: apb_pready, apb_pslverr, link_valid, scan_out and partition filt_valid, cfg_ack, cfg_err known after release");
    end else begin
      $display("RESET XCHECK FAIL adare_tcf: %0d errors", errors);
    end
    $finish;
  end

`else

  // every input is X until the reset is asserted
  logic         core_rst_n;
  logic [79:0]  adc_data;
  logic         adc_valid;
  logic [127:0] filt_data;
  logic         filt_valid;
  logic         cfg_req;
  logic         cfg_write;
  logic [8:0]   cfg_addr;
  logic [31:0]  cfg_wdata;
  logic         cfg_ack;
  logic         cfg_err;
  logic [31:0]  cfg_rdata;
  logic         scan_mode;
  logic         scan_en;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  tcf_partition dut (.*);

  logic core_check = 1'b0;

  // control outputs, and data outputs only where qualified
  always @(negedge core_clk) begin
    if (core_check && ($isunknown(cfg_ack) || $isunknown(cfg_err) || $isunknown(filt_valid) || $isunknown(scan_out))) begin
      fail($sformatf("cfg_ack = %b, cfg_err = %b, filt_valid = %b, scan_out = %b", cfg_ack, cfg_err, filt_valid, scan_out));
    end
    if (core_check && filt_valid === 1'b1 && $isunknown(filt_data)) begin
      fail($sformatf("filt_data = %h while filt_valid = 1", filt_data));
    end
    if (core_check && filt_valid === 1'b1) begin
      frames_out++;
    end
  end

  task automatic cfg_access(input logic write, input logic [8:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic error);
    int cycles;
    #1;
    cfg_req = 1'b1;
    cfg_write = write;
    cfg_addr = address;
    cfg_wdata = data;
    @(posedge core_clk);
    #1;
    cfg_req = 1'b0;
    cycles = 0;
    while (cfg_ack !== 1'b1 && cycles < 20) begin
      @(posedge core_clk);
      #1;
      cycles++;
    end
    if (cfg_ack === 1'b1) begin
      answers++;
    end else begin
      fail($sformatf("no cfg_ack in 20 cycles after a request to 0x%h", address));
    end
    if (!write && $isunknown(cfg_rdata)) begin
      fail($sformatf("cfg_rdata = %h in the answer to a read of 0x%h", cfg_rdata, address));
    end
    read_data = cfg_rdata;
    error = cfg_err;
    @(posedge core_clk);
  endtask

  initial begin
    logic [31:0] read_data;
    logic        error;

    #13;
    core_rst_n = 1'b0;
    $display("resets asserted");
    adc_data = '0;
    adc_valid = 1'b0;
    cfg_req = 1'b0;
    cfg_write = 1'b0;
    cfg_addr = '0;
    cfg_wdata = '0;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;

    // minimum low time, then a request taken at the third edge after release
    #200;
    core_rst_n = 1'b1;
    core_check = 1'b1;
    repeat (2) @(posedge core_clk);
    cfg_access(1'b0, 9'h000, '0, read_data, error);
    if (error !== 1'b0 || read_data !== '0) begin
      fail($sformatf("CTRL read gave %h with cfg_err = %b", read_data, error));
    end
    cfg_access(1'b1, 9'h000, 32'h1, read_data, error);
    if (error !== 1'b0) begin
      fail($sformatf("write of RUN ended with cfg_err = %b", error));
    end

    repeat (FRAMES) begin
      @(posedge core_clk);
      #1;
      adc_data = {8{10'h155}};
      adc_valid = 1'b1;
      @(posedge core_clk);
      #1;
      adc_valid = 1'b0;
      repeat (30) @(posedge core_clk);
    end
    repeat (20) @(posedge core_clk);

    if (answers != 2) begin
      fail($sformatf("%0d of 2 register accesses answered", answers));
    end
    if (frames_out != FRAMES) begin
      fail($sformatf("%0d of %0d frames left with filt_valid", frames_out, FRAMES));
    end
    if (errors == 0) begin
      $display("RESET XCHECK PASS tcf_partition: cfg_ack, cfg_err, filt_valid, scan_out known after release");
    end else begin
      $display("RESET XCHECK FAIL tcf_partition: %0d errors", errors);
    end
    $finish;
  end

`endif

endmodule
