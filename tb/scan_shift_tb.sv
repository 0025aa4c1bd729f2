`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = `SCAN_CHAINS;
  localparam int MARGIN = 32;
  localparam int RESET_CYCLES = 4;
  localparam real PERIOD_NS = 40.0;

  logic clock;
  logic reset_n;
  logic test_mode;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;
  int lengths [CHAINS];
  int longest;
  int flops;
  int cycles;
  int errors;
  logic [CHAINS-1:0] failed;

  `SCAN_TOP dut (
    .core_clk(clock),
    .core_rst_n(reset_n),
`ifdef SCAN_TOP_LEVEL
    .apb_clk(clock),
    .apb_rst_n(reset_n),
    .link_clk(clock),
    .link_rst_n(reset_n),
`endif
    .scan_mode(test_mode),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  initial begin
    clock = 1'b0;
    forever begin
      #(PERIOD_NS / 2) clock = ~clock;
    end
  end

  // pattern bit of a chain in a cycle, from an integer hash
  function automatic logic pattern(int chain, int cycle);
    logic [31:0] value;
    value = 32'(chain) * 32'h9E37_79B9 + 32'(cycle) * 32'h85EB_CA6B + 32'h2545_F491;
    value = value ^ (value >> 15);
    value = value * 32'h2C1B_3C6D;
    value = value ^ (value >> 12);
    return value[7];
  endfunction

  // lengths of the chains, as the chain check traced them
  task automatic read_lengths();
    string name;
    int file;
    int chain;
    int length;
    if (!$value$plusargs("lengths=%s", name)) begin
      $fatal(1, "scan_shift_tb: no +lengths=FILE");
    end
    file = $fopen(name, "r");
    if (file == 0) begin
      $fatal(1, "scan_shift_tb: cannot read %s", name);
    end
    for (int k = 0; k < CHAINS; k++) begin
      lengths[k] = -1;
    end
    while ($fscanf(file, "%d %d", chain, length) == 2) begin
      if (chain < 0 || chain >= CHAINS || lengths[chain] != -1) begin
        $fatal(1, "scan_shift_tb: %s gives chain %0d out of range or twice", name, chain);
      end
      lengths[chain] = length;
    end
    $fclose(file);
    longest = 0;
    flops = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if (lengths[k] < 1) begin
        $fatal(1, "scan_shift_tb: %s gives chain %0d no length", name, k);
      end
      longest = lengths[k] > longest ? lengths[k] : longest;
      flops += lengths[k];
    end
  endtask

  initial begin
    read_lengths();
    test_mode = 1'b1;
    cycles = 2 * longest + MARGIN;
    scan_in = '0;
    reset_n = 1'b0;
    errors = 0;
    failed = '0;
    repeat (RESET_CYCLES) @(negedge clock);
    reset_n = 1'b1;
    @(negedge clock);

    // shift
    // Before rising edge t a chain's input gets pattern bit t, and its output must show
    // bit t - length. The flops start unknown, so a chain's first length bits go unchecked.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int k = 0; k < CHAINS; k++) begin
        if (cycle >= lengths[k] && scan_out[k] !== pattern(k, cycle - lengths[k])) begin
          if (errors < 10) begin
            $display("scan_shift_tb: chain %0d cycle %0d: scan_out %b, expected %b", k, cycle, scan_out[k],
                     pattern(k, cycle - lengths[k]));
          end
          errors++;
          failed[k] = 1'b1;
        end
        scan_in[k] = pattern(k, cycle);
      end
      @(negedge clock);
    end

`ifdef SCAN_TOP_LEVEL
    // mission mode
    // With scan_mode low the top holds every scan_out low, so that the ports are static in
    // mission mode, while the chains under free-running gates go on shifting.
    test_mode = 1'b0;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int k = 0; k < CHAINS; k++) begin
        scan_in[k] = pattern(k, cycle + cycles);
      end
      @(negedge clock);
      for (int k = 0; k < CHAINS; k++) begin
        if (scan_out[k] !== 1'b0) begin
          if (errors < 10) begin
            $display("scan_shift_tb: chain %0d mission cycle %0d: scan_out %b with scan_mode low", k, cycle, scan_out[k]);
          end
          errors++;
          failed[k] = 1'b1;
        end
      end
    end
`endif

    if (errors > 0) begin
      $display("SCAN SHIFT FAIL: %0d mismatches in %0d of %0d chains, %0d flops, %0d cycles", errors, $countones(failed),
               CHAINS, flops, cycles);
      $fatal(1);
    end
    $display("SCAN SHIFT PASS: %0d chains, %0d flops, longest %0d, %0d cycles", CHAINS, flops, longest, cycles);
    $finish;
  end

endmodule
