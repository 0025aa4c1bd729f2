module tcf_fifo_read (
  input  logic        clk,
  input  logic        always_on_clk,
  input  logic        rst_n,
  input  logic        scan_mode,

  input  logic [9:0]  write_gray,
  output logic [9:0]  sent_gray,

  output logic        ram_read_lo,
  output logic        ram_read_hi,
  output logic [7:0]  ram_address,
  input  logic [31:0] ram_data_lo,
  input  logic [31:0] ram_data_hi,

  output logic [31:0] link_data,
  output logic        link_valid,
  input  logic        link_ready,

  output logic        root_enable
);

  localparam int LINK_HOLD_CYCLES = 2;

  logic [9:0]  write_gray_sync;
  logic [9:0]  write_decoded;
  logic [9:0]  write_binary;
  logic [9:0]  read_pointer;
  logic [9:0]  sent_binary;
  logic        empty;
  logic        issue;
  logic        held_valid;
  logic        held_select;
  logic [31:0] held_data;
  logic        held_taken;
  logic        skid_valid;
  logic [31:0] skid_data;
  logic        output_free;
  logic        move;
  logic        output_load;
  logic        skid_load;
  logic        free_running_clk;
  logic        pointer_clk;
  logic        read_clk;
  logic        output_clk;
  logic        skid_clk;

  // valid flags, below a gate held open
  tcf_clock_gate u_free_running_gate (
    .clk(clk),
    .enable(1'b1),
    .test_enable(scan_mode),
    .gated_clk(free_running_clk)
  );

  // write pointer from the core side, on the always-on branch
  tcf_sync #(
    .WIDTH(10)
  ) u_write_sync (
    .clk(always_on_clk),
    .clock_enable(1'b1),
    .rst_n(rst_n),
    .scan_mode(scan_mode),
    .async_in(write_gray),
    .sync_out(write_gray_sync)
  );

  always_comb begin
    for (int bit_index = 0; bit_index < 10; bit_index++) begin
      write_decoded[bit_index] = ^(write_gray_sync >> bit_index);
    end
  end

  tcf_clock_gate u_pointer_gate (
    .clk(always_on_clk),
    .enable(write_decoded != write_binary),
    .test_enable(scan_mode),
    .gated_clk(pointer_clk)
  );

  always_ff @(posedge pointer_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_binary <= '0;
    end else begin
      write_binary <= write_decoded;
    end
  end

  // macro reads
  // A read is issued only when its word is certain to find room, so link_ready
  // never reaches the macro pins. The macro holds B_DOUT until its next read,
  // which serves as the third buffer entry.
  assign empty = read_pointer == write_binary;
  assign issue = !empty && !(held_valid && skid_valid);
  assign ram_read_lo = issue && !read_pointer[8];
  assign ram_read_hi = issue && read_pointer[8];
  assign ram_address = read_pointer[7:0];

  tcf_clock_gate u_read_gate (
    .clk(clk),
    .enable(issue),
    .test_enable(scan_mode),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= '0;
    end else begin
      read_pointer <= read_pointer + 10'd1;
    end
  end

  assign held_data = held_select ? ram_data_hi : ram_data_lo;
  assign output_free = !link_valid || link_ready;
  assign held_taken = held_valid && (output_free || !skid_valid);

  always_ff @(posedge free_running_clk or negedge rst_n) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
      held_select <= 1'b0;
    end else begin
      if (issue) begin
        held_valid <= 1'b1;
        held_select <= read_pointer[8];
      end else if (held_taken) begin
        held_valid <= 1'b0;
      end
    end
  end

  // output register and skid register
  assign move = link_valid && link_ready;
  assign output_load = output_free && (skid_valid || held_valid);
  assign skid_load = held_valid && ((output_free && skid_valid) || (!output_free && !skid_valid));

  tcf_clock_gate u_output_gate (
    .clk(clk),
    .enable(output_load),
    .test_enable(scan_mode),
    .gated_clk(output_clk)
  );

  tcf_clock_gate u_skid_gate (
    .clk(clk),
    .enable(skid_load),
    .test_enable(scan_mode),
    .gated_clk(skid_clk)
  );

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      link_data <= '0;
    end else if (skid_valid) begin
      link_data <= skid_data;
    end else begin
      link_data <= held_data;
    end
  end

  always_ff @(posedge skid_clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_data <= '0;
    end else begin
      skid_data <= held_data;
    end
  end

  always_ff @(posedge free_running_clk or negedge rst_n) begin
    if (!rst_n) begin
      link_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (output_free) begin
        link_valid <= skid_valid || held_valid;
      end
      if (skid_load) begin
        skid_valid <= 1'b1;
      end else if (output_free) begin
        skid_valid <= 1'b0;
      end
    end
  end

  // words moved at the pins, back to the write side
  tcf_gray_counter #(
    .WIDTH(10)
  ) u_sent_pointer (
    .clk(clk),
    .clock_enable(1'b1),
    .rst_n(rst_n),
    .scan_mode(scan_mode),
    .increment(move),
    .binary(sent_binary),
    .gray(sent_gray)
  );

  // root enable
  // The decoded pointer is compared before it is registered, so the gate is open at the edge
  // after write_binary takes a new value, which is the first edge that can issue a read. A word
  // anywhere between port B and the pins keeps the pointers apart until it has moved.
  tcf_domain_enable #(
    .HOLD_CYCLES(LINK_HOLD_CYCLES)
  ) u_link_enable (
    .clk(always_on_clk),
    .rst_n(rst_n),
    .scan_mode(scan_mode),
    .released(1'b1),
    .run(1'b0),
    .work((write_decoded != sent_binary) || link_valid),
    .enable(root_enable)
  );

endmodule
