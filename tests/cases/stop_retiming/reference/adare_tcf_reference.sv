module adare_tcf_reference
  import tcf_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   core_rst_n,

  input  logic [4*CHANNELS*ADC_BITS-1:0] adc_data,
  input  logic [3:0]             adc_valid,

  input  logic                   apb_clk,
  input  logic                   apb_rst_n,
  input  logic                   apb_psel,
  input  logic                   apb_penable,
  input  logic                   apb_pwrite,
  input  logic [11:0]            apb_paddr,
  input  logic [31:0]            apb_pwdata,
  output logic [31:0]            apb_prdata,
  output logic                   apb_pready,
  output logic                   apb_pslverr,

  input  logic                   link_clk,
  input  logic                   link_rst_n,
  output logic [31:0]            link_data,
  output logic                   link_valid,
  input  logic                   link_ready,

  input  logic                   scan_mode,
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  localparam int PARTITIONS = 4;
  localparam int TOTAL = PARTITIONS * CHANNELS;

  // core root gate, cycles open after the last core-domain reset and after RUN falls
  localparam int CORE_HOLD_CYCLES = 4;
  localparam int CORE_STOP_CYCLES = 34;

  logic                                     core_main_clk;
  logic                                     core_always_on_clk;
  logic                                     link_main_clk;
  logic                                     link_always_on_clk;
  logic                                     apb_main_clk;
  logic                                     apb_always_on_clk;
  logic                                     core_root_enable;
  logic                                     link_root_enable;
  logic                                     apb_root_enable;
  logic                                     core_domain_reset_n;
  logic                                     top_busy;

  logic                                     core_reset_n;
  logic [PARTITIONS-1:0]                    column_reset_n;
  logic                                     apb_reset_n;
  logic                                     stream_reset_request_n;
  logic                                     link_reset_n;
  logic                                     write_reset_n;
  logic                                     write_ready;
  logic                                     link_hold;

  logic [PARTITIONS-1:0][CHANNELS*SAMPLE_BITS-1:0] filt_data;
  logic [PARTITIONS-1:0]                    filt_valid;
  logic [PARTITIONS-1:0]                    cfg_req;
  logic                                     cfg_write;
  logic [8:0]                               cfg_addr;
  logic [31:0]                              cfg_wdata;
  logic [PARTITIONS-1:0]                    cfg_ack;
  logic [PARTITIONS-1:0]                    cfg_err;
  logic [PARTITIONS-1:0][31:0]              cfg_rdata;

  logic                                     top_req;
  logic [7:0]                               top_addr;
  logic                                     top_ack;
  logic                                     top_err;
  logic [31:0]                              top_rdata;

  logic                                     plan_strobe;
  logic [PARTITIONS-1:0]                    column_strobe;
  logic [PARTITIONS-1:0]                    head_strobe;
  logic [15:0]                              frame_number;
  logic [1:0]                               misaligned;
  logic [PARTITIONS-1:0]                    zs_enable;
  logic [TOTAL-1:0][SAMPLE_BITS-1:0]        zs_threshold;

  logic                                     acquisition_run;
  logic                                     frame_busy;
  logic                                     packer_busy;
  logic                                     write_busy;
  logic                                     stream_enable;

  logic [TOTAL-1:0]                         plan_open_word;
  logic [TOTAL-1:0]                         plan_new_cluster;
  logic [TOTAL-1:0]                         item_last;
  logic [TOTAL-1:0][1:0]                    item_pre_count;
  logic [TOTAL-1:0][4:0]                    item_release;
  logic [TOTAL-1:0][SAMPLE_BITS-1:0]        sample;
  logic [TOTAL-1:0][SAMPLE_BITS-1:0]        history1;
  logic [TOTAL-1:0][SAMPLE_BITS-1:0]        history2;
  logic [TOTAL-1:0]                         admitted;
  logic [TOTAL-1:0]                         admit_set;
  logic [TOTAL-1:0]                         admit_clear;
  logic                                     hold_clear;
  logic                                     restarting;
  logic [TOTAL-1:0]                         drop_event;

  logic [31:0]                              word;
  logic                                     word_valid;
  logic [9:0]                               fifo_level;
  logic [9:0]                               write_gray;
  logic [9:0]                               sent_gray;
  logic                                     ram_write_lo;
  logic                                     ram_write_hi;
  logic [7:0]                               ram_write_address;
  logic [31:0]                              ram_write_data;
  logic                                     ram_read_lo;
  logic                                     ram_read_hi;
  logic [7:0]                               ram_read_address;
  logic [31:0]                              ram_data_lo;
  logic [31:0]                              ram_data_hi;

  // root gates
  tcf_clock_gate u_core_root_gate (
    .clk(core_clk),
    .enable(core_root_enable),
    .test_enable(scan_mode),
    .gated_clk(core_main_clk)
  );

  tcf_clock_gate u_core_always_on_gate (
    .clk(core_clk),
    .enable(1'b1),
    .test_enable(scan_mode),
    .gated_clk(core_always_on_clk)
  );

  tcf_clock_gate u_link_root_gate (
    .clk(link_clk),
    .enable(link_root_enable),
    .test_enable(scan_mode),
    .gated_clk(link_main_clk)
  );

  tcf_clock_gate u_link_always_on_gate (
    .clk(link_clk),
    .enable(1'b1),
    .test_enable(scan_mode),
    .gated_clk(link_always_on_clk)
  );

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

  // resets, all on the always-on branches
  tcf_reset_sync u_core_reset_sync (
    .clk(core_always_on_clk),
    .async_rst_n(core_rst_n),
    .scan_mode(scan_mode),
    .sync_rst_n(core_reset_n)
  );

  // Every column above a partition has its own reset synchronizer, fed by the
  // synchronized core reset, so its reset tree starts next to its loads. All
  // columns leave reset at the same edge, two cycles after the central logic,
  // which is idle then because acquisition is stopped and the link hold is set.
  for (genvar column = 0; column < PARTITIONS; column++) begin : gen_column_reset
    tcf_reset_sync u_column_reset_sync (
      .clk(core_always_on_clk),
      .async_rst_n(core_reset_n),
      .scan_mode(scan_mode),
      .sync_rst_n(column_reset_n[column])
    );
  end

  tcf_reset_sync u_apb_reset_sync (
    .clk(apb_always_on_clk),
    .async_rst_n(apb_rst_n),
    .scan_mode(scan_mode),
    .sync_rst_n(apb_reset_n)
  );

  // Either pin resets the read side at once. The write side follows the read
  // side's own reset, so it leaves reset only after the link domain has left it.
  assign stream_reset_request_n = link_rst_n && core_rst_n;

  tcf_reset_sync u_link_reset_sync (
    .clk(link_always_on_clk),
    .async_rst_n(stream_reset_request_n),
    .scan_mode(scan_mode),
    .sync_rst_n(link_reset_n)
  );

  tcf_reset_sync u_write_reset_sync (
    .clk(core_always_on_clk),
    .async_rst_n(link_reset_n),
    .scan_mode(scan_mode),
    .sync_rst_n(write_reset_n)
  );

  // the packer sees the write side's hold through its own synchronizer and
  // registers it once more in each column
  tcf_sync #(
    .WIDTH(1)
  ) u_hold_sync (
    .clk(core_always_on_clk),
    .clock_enable(1'b1),
    .rst_n(core_reset_n),
    .scan_mode(scan_mode),
    .async_in(write_reset_n),
    .sync_out(write_ready)
  );

  assign link_hold = !write_ready;

  // partitions
  tcf_partition u_partition0 (
    .core_clk(core_clk),
    .core_rst_n(core_reset_n),
    .adc_data(adc_data[0 * CHANNELS * ADC_BITS +: CHANNELS * ADC_BITS]),
    .adc_valid(adc_valid[0]),
    .filt_data(filt_data[0]),
    .filt_valid(filt_valid[0]),
    .cfg_req(cfg_req[0]),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack[0]),
    .cfg_err(cfg_err[0]),
    .cfg_rdata(cfg_rdata[0]),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[0 * PART_SCAN_CHAINS +: PART_SCAN_CHAINS]),
    .scan_out(scan_out[0 * PART_SCAN_CHAINS +: PART_SCAN_CHAINS])
  );

  tcf_partition u_partition1 (
    .core_clk(core_clk),
    .core_rst_n(core_reset_n),
    .adc_data(adc_data[1 * CHANNELS * ADC_BITS +: CHANNELS * ADC_BITS]),
    .adc_valid(adc_valid[1]),
    .filt_data(filt_data[1]),
    .filt_valid(filt_valid[1]),
    .cfg_req(cfg_req[1]),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack[1]),
    .cfg_err(cfg_err[1]),
    .cfg_rdata(cfg_rdata[1]),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[1 * PART_SCAN_CHAINS +: PART_SCAN_CHAINS]),
    .scan_out(scan_out[1 * PART_SCAN_CHAINS +: PART_SCAN_CHAINS])
  );

  tcf_partition u_partition2 (
    .core_clk(core_clk),
    .core_rst_n(core_reset_n),
    .adc_data(adc_data[2 * CHANNELS * ADC_BITS +: CHANNELS * ADC_BITS]),
    .adc_valid(adc_valid[2]),
    .filt_data(filt_data[2]),
    .filt_valid(filt_valid[2]),
    .cfg_req(cfg_req[2]),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack[2]),
    .cfg_err(cfg_err[2]),
    .cfg_rdata(cfg_rdata[2]),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[2 * PART_SCAN_CHAINS +: PART_SCAN_CHAINS]),
    .scan_out(scan_out[2 * PART_SCAN_CHAINS +: PART_SCAN_CHAINS])
  );

  tcf_partition u_partition3 (
    .core_clk(core_clk),
    .core_rst_n(core_reset_n),
    .adc_data(adc_data[3 * CHANNELS * ADC_BITS +: CHANNELS * ADC_BITS]),
    .adc_valid(adc_valid[3]),
    .filt_data(filt_data[3]),
    .filt_valid(filt_valid[3]),
    .cfg_req(cfg_req[3]),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack[3]),
    .cfg_err(cfg_err[3]),
    .cfg_rdata(cfg_rdata[3]),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[3 * PART_SCAN_CHAINS +: PART_SCAN_CHAINS]),
    .scan_out(scan_out[3 * PART_SCAN_CHAINS +: PART_SCAN_CHAINS])
  );

  // top scan chains are stitched after synthesis
  assign scan_out[SCAN_CHAINS-1:PARTITIONS*PART_SCAN_CHAINS] = '0;

  // register bridge
  tcf_bridge_reference #(
    .PARTITIONS(PARTITIONS)
  ) u_bridge (
    .apb_clk(apb_main_clk),
    .apb_always_on_clk(apb_always_on_clk),
    .apb_rst_n(apb_reset_n),
    .core_clk(core_always_on_clk),
    .core_rst_n(core_reset_n),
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
    .acquisition_run(acquisition_run),
    .top_busy(top_busy),
    .apb_root_enable(apb_root_enable)
  );

  tcf_top_regs #(
    .TOTAL(TOTAL)
  ) u_top_regs (
    .clk(core_main_clk),
    .rst_n(core_reset_n),
    .column_rst_n(column_reset_n),
    .scan_mode(scan_mode),
    .request(top_req),
    .write(cfg_write),
    .address(top_addr),
    .write_data(cfg_wdata[15:0]),
    .acknowledge(top_ack),
    .error(top_err),
    .read_data(top_rdata),
    .link_hold(link_hold),
    .fifo_level(fifo_level),
    .frame_number(frame_number),
    .misaligned(misaligned),
    .drop_event(drop_event),
    .zs_enable(zs_enable),
    .zs_threshold(zs_threshold)
  );

  // stream clock enable
  // The zero suppression, packer and FIFO write side run while any partition's
  // RUN is set, and after a stop until the last frame has left the top. A frame
  // still in a partition after the stop opens the gates by its own filt_valid,
  // in the cycle in which it arrives, below a core root gate that the stop count
  // holds open until then.
  assign stream_enable = acquisition_run || (|filt_valid) || frame_busy || packer_busy || write_busy;

  // core root enable
  // Its reset combines the core-domain resets, so the gate is open while any of them is
  // asserted and opens as soon as one asserts, without waiting for an edge.
  assign core_domain_reset_n = core_reset_n && (&column_reset_n) && write_reset_n;

  tcf_domain_enable #(
    .HOLD_CYCLES(CORE_HOLD_CYCLES),
    .LINGER_CYCLES(CORE_STOP_CYCLES)
  ) u_core_enable (
    .clk(core_always_on_clk),
    .rst_n(core_domain_reset_n),
    .scan_mode(scan_mode),
    .released(1'b1),
    .run(acquisition_run),
    .work(stream_enable || top_busy),
    .enable(core_root_enable)
  );

  // frames
  tcf_frame_counter #(
    .GROUPS(PARTITIONS)
  ) u_frame_counter (
    .clk(core_main_clk),
    .clock_enable(stream_enable),
    .rst_n(core_reset_n),
    .column_rst_n(column_reset_n),
    .scan_mode(scan_mode),
    .filt_valid(filt_valid),
    .plan_strobe(plan_strobe),
    .column_strobe(column_strobe),
    .head_strobe(head_strobe),
    .frame_number(frame_number),
    .misaligned(misaligned),
    .busy(frame_busy)
  );

  // zero suppression, placed above each partition
  for (genvar partition = 0; partition < PARTITIONS; partition++) begin : gen_suppress
    localparam int BASE = partition * CHANNELS;

    tcf_zero_suppress_reference u_zero_suppress (
      .clk(core_main_clk),
      .clock_enable(stream_enable),
      .rst_n(column_reset_n[partition]),
      .scan_mode(scan_mode),
      .filt_data(filt_data[partition]),
      .filt_present(filt_valid[partition]),
      .frame_valid(filt_valid[0]),
      .threshold(zs_threshold[BASE +: CHANNELS]),
      .zs_enable(zs_enable[partition]),
      .plan_strobe(column_strobe[partition]),
      .admit_set(admit_set[BASE +: CHANNELS]),
      .admit_clear(admit_clear[BASE +: CHANNELS]),
      .hold_clear(hold_clear),
      .restarting(restarting),
      .plan_open_word(plan_open_word[BASE +: CHANNELS]),
      .plan_new_cluster(plan_new_cluster[BASE +: CHANNELS]),
      .item_last(item_last[BASE +: CHANNELS]),
      .item_pre_count(item_pre_count[BASE +: CHANNELS]),
      .item_release(item_release[BASE +: CHANNELS]),
      .sample(sample[BASE +: CHANNELS]),
      .history1(history1[BASE +: CHANNELS]),
      .history2(history2[BASE +: CHANNELS]),
      .admitted(admitted[BASE +: CHANNELS])
    );
  end

  // cluster packer
  tcf_packer_reference #(
    .GROUPS(PARTITIONS)
  ) u_packer (
    .clk(core_main_clk),
    .clock_enable(stream_enable),
    .rst_n(core_reset_n),
    .column_rst_n(column_reset_n),
    .scan_mode(scan_mode),
    .busy(packer_busy),
    .run(acquisition_run),
    .plan_strobe(plan_strobe),
    .group_strobe(head_strobe),
    .frame_number(frame_number),
    .write_ready(write_ready),
    .fifo_level(fifo_level),
    .plan_open_word(plan_open_word),
    .plan_new_cluster(plan_new_cluster),
    .item_last(item_last),
    .item_pre_count(item_pre_count),
    .item_release(item_release),
    .sample(sample),
    .history1(history1),
    .history2(history2),
    .admitted(admitted),
    .admit_set(admit_set),
    .admit_clear(admit_clear),
    .hold_clear(hold_clear),
    .restarting(restarting),
    .drop_event(drop_event),
    .word(word),
    .word_valid(word_valid)
  );

  // derandomizer
  tcf_fifo_write u_fifo_write (
    .clk(core_main_clk),
    .clock_enable(stream_enable),
    .rst_n(write_reset_n),
    .scan_mode(scan_mode),
    .word_valid(word_valid),
    .word(word),
    .ram_write_lo(ram_write_lo),
    .ram_write_hi(ram_write_hi),
    .ram_address(ram_write_address),
    .ram_data(ram_write_data),
    .write_gray(write_gray),
    .sent_gray(sent_gray),
    .level(fifo_level),
    .busy(write_busy)
  );

  tcf_derand_ram u_derand_lo (
    .write_clk(core_main_clk),
    .write_clock_enable(stream_enable),
    .write_enable(ram_write_lo),
    .write_address(ram_write_address),
    .write_data(ram_write_data),
    .read_clk(link_main_clk),
    .read_enable(ram_read_lo),
    .read_address(ram_read_address),
    .read_data(ram_data_lo),
    .scan_mode(scan_mode)
  );

  tcf_derand_ram u_derand_hi (
    .write_clk(core_main_clk),
    .write_clock_enable(stream_enable),
    .write_enable(ram_write_hi),
    .write_address(ram_write_address),
    .write_data(ram_write_data),
    .read_clk(link_main_clk),
    .read_enable(ram_read_hi),
    .read_address(ram_read_address),
    .read_data(ram_data_hi),
    .scan_mode(scan_mode)
  );

  tcf_fifo_read u_fifo_read (
    .clk(link_main_clk),
    .always_on_clk(link_always_on_clk),
    .rst_n(link_reset_n),
    .scan_mode(scan_mode),
    .write_gray(write_gray),
    .sent_gray(sent_gray),
    .ram_read_lo(ram_read_lo),
    .ram_read_hi(ram_read_hi),
    .ram_address(ram_read_address),
    .ram_data_lo(ram_data_lo),
    .ram_data_hi(ram_data_hi),
    .link_data(link_data),
    .link_valid(link_valid),
    .link_ready(link_ready),
    .root_enable(link_root_enable)
  );

endmodule
