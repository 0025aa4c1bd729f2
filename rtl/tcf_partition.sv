module tcf_partition
  import tcf_pkg::*;
#(
  parameter int ADAPT_LANES = 6
) (
  input  logic                        core_clk,
  input  logic                        core_rst_n,

  input  logic [CHANNELS*ADC_BITS-1:0] adc_data,
  input  logic                        adc_valid,

  output logic [CHANNELS*SAMPLE_BITS-1:0] filt_data,
  output logic                        filt_valid,

  input  logic                        cfg_req,
  input  logic                        cfg_write,
  input  logic [8:0]                  cfg_addr,
  input  logic [31:0]                 cfg_wdata,
  output logic                        cfg_ack,
  output logic                        cfg_err,
  output logic [31:0]                 cfg_rdata,

  input  logic                        scan_mode,
  input  logic                        scan_en,
  input  logic [PART_SCAN_CHAINS-1:0] scan_in,
  output logic [PART_SCAN_CHAINS-1:0] scan_out
);

  logic                                     always_on_clk;
  logic                                     main_clk;
  logic                                     main_enable;
  logic                                     core_reset_n;
  logic                                     access_busy;
  logic                                     datapath_enable;
  logic                                     adapt_clock_enable;

  logic                                     run;
  logic                                     acquisition_start;
  logic                                     adapt_enable;
  logic                                     auto_load;
  logic [10:0]                              det_threshold;
  logic [15:0]                              swap_timeout;
  logic [3:0]                               lms_step;
  logic [CHANNELS*ADC_BITS-1:0]             pedestals;

  logic [CHANNELS*ADC_BITS-1:0]             captured_data;
  logic                                     frame_accept;
  logic                                     frame_overrun;
  logic                                     capture_busy;
  logic [CHANNELS*SAMPLE_BITS-1:0]          samples;
  logic                                     samples_valid;
  logic [7:0]                               frame_number;
  logic [SECTIONS*CHANNELS*SAMPLE_BITS-1:0] section_outputs;
  logic                                     cascade_valid;
  logic [SECTIONS-1:0]                      section_reading;
  logic                                     cascade_busy;
  logic [SLOTS*HIST_BITS-1:0]               history;
  logic                                     engine_busy;
  logic                                     align_busy;
  logic                                     frame_busy;

  logic [SLOTS*2*COEF_BITS-1:0]             active_set;
  logic                                     register_coef_write;
  logic [SLOTS-1:0]                         register_coef_slot;
  logic                                     register_coef_pending;
  logic [31:0]                              register_coef_data;
  logic [31:0]                              register_coef_read_data;
  logic [CHANNELS-1:0]                      swap_write;
  logic [CHANNELS-1:0]                      swap_set;
  logic [CHANNELS-1:0]                      swap_request;

  logic                                     coef_read_enable;
  logic [5:0]                               coef_index;
  logic [COEF_BITS-1:0]                     coef_read_data;
  logic                                     coef_write_enable;
  logic [COEF_BITS-1:0]                     coef_write_data;
  logic                                     pass_done;
  logic [CHANNELS-1:0]                      bound_set;
  logic [CHANNELS-1:0]                      stored_set;
  logic [15:0]                              pass_cycles;
  logic                                     adapt_active;
  logic                                     pass_busy;
  logic                                     write_bank;
  logic                                     pass_index;
  logic [CHANNELS-1:0]                      frozen;
  logic [CHANNELS-1:0]                      window_valid;

  logic                                     snap_request;
  logic                                     snap_write;
  logic [1:0]                               snap_macro;
  logic [7:0]                               snap_address;
  logic [3:0]                               snap_fields;
  logic [63:0]                              snap_write_data;
  logic                                     snap_done;
  logic [63:0]                              snap_read_data;

  // root gates at the clock pin
  tcf_clock_gate u_always_on_gate (
    .clk(core_clk),
    .enable(1'b1),
    .test_enable(scan_mode),
    .gated_clk(always_on_clk)
  );

  tcf_clock_gate u_root_gate (
    .clk(core_clk),
    .enable(main_enable),
    .test_enable(scan_mode),
    .gated_clk(main_clk)
  );

  // The reset is released again by a flop at the clock pin, so that the partition's reset tree
  // has a whole cycle for recovery. The partition leaves reset two cycles after core_rst_n rises.
  tcf_reset_sync u_reset_sync (
    .clk(always_on_clk),
    .async_rst_n(core_rst_n),
    .scan_mode(scan_mode),
    .sync_rst_n(core_reset_n)
  );

  // main root enable, registered on the always-on branch
  tcf_root_enable u_root_enable (
    .clk(always_on_clk),
    .rst_n(core_reset_n),
    .scan_mode(scan_mode),
    .cfg_req(cfg_req),
    .run(run),
    .frame_busy(frame_busy),
    .adapt_active(adapt_active),
    .access_busy(access_busy),
    .main_enable(main_enable)
  );

  // Group enables, taken into every gate of their group. A gate's latch samples its enable
  // while its clock is low, so an enable must settle before the rising edge it opens.
  assign frame_busy = capture_busy || samples_valid || cascade_busy || engine_busy || align_busy;
  assign datapath_enable = run || frame_busy;
  assign adapt_clock_enable = run || frame_busy || adapt_active || snap_request;

  // filter datapath
  tcf_capture u_capture (
    .clk(main_clk),
    .clock_enable(datapath_enable),
    .rst_n(core_reset_n),
    .scan_mode(scan_mode),
    .adc_data(adc_data),
    .adc_valid(adc_valid),
    .run(run),
    .captured_data(captured_data),
    .frame_accept(frame_accept),
    .frame_overrun(frame_overrun),
    .busy(capture_busy)
  );

  tcf_pedestal u_pedestal (
    .clk(main_clk),
    .clock_enable(datapath_enable),
    .rst_n(core_reset_n),
    .scan_mode(scan_mode),
    .captured_data(captured_data),
    .frame_accept(frame_accept),
    .pedestals(pedestals),
    .samples(samples),
    .samples_valid(samples_valid),
    .frame_number(frame_number)
  );

  tcf_cascade u_cascade (
    .clk(main_clk),
    .clock_enable(datapath_enable),
    .rst_n(core_reset_n),
    .scan_mode(scan_mode),
    .samples(samples),
    .samples_valid(samples_valid),
    .history(history),
    .section_outputs(section_outputs),
    .output_valid(cascade_valid),
    .section_reading(section_reading),
    .busy(cascade_busy)
  );

  tcf_engine u_engine (
    .clk(main_clk),
    .clock_enable(datapath_enable),
    .rst_n(core_reset_n),
    .scan_mode(scan_mode),
    .start(samples_valid),
    .coefficients(active_set),
    .samples(samples),
    .section_outputs(section_outputs),
    .section_reading(section_reading),
    .history(history),
    .busy(engine_busy)
  );

  tcf_output_align u_output_align (
    .clk(main_clk),
    .clock_enable(datapath_enable),
    .rst_n(core_reset_n),
    .scan_mode(scan_mode),
    .filtered(section_outputs[(SECTIONS-1)*CHANNELS*SAMPLE_BITS +: CHANNELS*SAMPLE_BITS]),
    .filtered_valid(cascade_valid),
    .filt_data(filt_data),
    .filt_valid(filt_valid),
    .busy(align_busy)
  );

  // coefficient sets
  assign swap_set = swap_write | ((pass_done && auto_load) ? stored_set : '0);

  tcf_coef_store u_coef_store (
    .clk(main_clk),
    .rst_n(core_reset_n),
    .scan_mode(scan_mode),
    .frame_accept(frame_accept),
    .swap_set(swap_set),
    .swap_request(swap_request),
    .register_write(register_coef_write),
    .register_slot(register_coef_slot),
    .register_pending(register_coef_pending),
    .register_data(register_coef_data),
    .register_read_data(register_coef_read_data),
    .coef_read_enable(coef_read_enable),
    .coef_index(coef_index),
    .coef_read_data(coef_read_data),
    .coef_write_enable(coef_write_enable),
    .coef_write_data(coef_write_data),
    .active_set(active_set)
  );

  // register slave
  tcf_part_regs u_part_regs (
    .clk(main_clk),
    .always_on_clk(always_on_clk),
    .rst_n(core_reset_n),
    .scan_mode(scan_mode),
    .cfg_req(cfg_req),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_err(cfg_err),
    .cfg_rdata(cfg_rdata),
    .access_busy(access_busy),
    .run(run),
    .acquisition_start(acquisition_start),
    .adapt_enable(adapt_enable),
    .auto_load(auto_load),
    .det_threshold(det_threshold),
    .swap_timeout(swap_timeout),
    .lms_step(lms_step),
    .pedestals(pedestals),
    .frame_busy(frame_busy),
    .frame_overrun(frame_overrun),
    .pass_busy(pass_busy),
    .write_bank(write_bank),
    .pass_index(pass_index),
    .frozen(frozen),
    .window_valid(window_valid),
    .pass_done(pass_done),
    .bound_set(bound_set),
    .pass_cycles(pass_cycles),
    .coef_write(register_coef_write),
    .coef_slot(register_coef_slot),
    .coef_pending(register_coef_pending),
    .coef_data(register_coef_data),
    .coef_read_data(register_coef_read_data),
    .swap_write(swap_write),
    .swap_request(swap_request),
    .snap_request(snap_request),
    .snap_write(snap_write),
    .snap_macro(snap_macro),
    .snap_address(snap_address),
    .snap_fields(snap_fields),
    .snap_write_data(snap_write_data),
    .snap_done(snap_done),
    .snap_read_data(snap_read_data)
  );

  // detector, snapshot banks and adaptation lanes
  tcf_adapt #(
    .ADAPT_LANES(ADAPT_LANES)
  ) u_adapt (
    .clk(main_clk),
    .clock_enable(adapt_clock_enable),
    .rst_n(core_reset_n),
    .scan_mode(scan_mode),
    .frame_valid(samples_valid),
    .frame_number(frame_number),
    .frame_samples(samples),
    .acquisition_start(acquisition_start),
    .adapt_enable(adapt_enable),
    .det_threshold(det_threshold),
    .swap_timeout(swap_timeout),
    .lms_step(lms_step),
    .coef_read_enable(coef_read_enable),
    .coef_index(coef_index),
    .coef_read_data(coef_read_data),
    .coef_write_enable(coef_write_enable),
    .coef_write_data(coef_write_data),
    .pass_done(pass_done),
    .bound_set(bound_set),
    .stored_set(stored_set),
    .pass_cycles(pass_cycles),
    .adapt_active(adapt_active),
    .pass_busy(pass_busy),
    .write_bank(write_bank),
    .pass_index(pass_index),
    .frozen(frozen),
    .window_valid(window_valid),
    .snap_request(snap_request),
    .snap_write(snap_write),
    .snap_macro(snap_macro),
    .snap_address(snap_address),
    .snap_fields(snap_fields),
    .snap_write_data(snap_write_data),
    .snap_done(snap_done),
    .snap_read_data(snap_read_data)
  );

  // scan chains are stitched after synthesis
  assign scan_out = '0;

  // a closed main gate must never hide an edge that a register below it needs
  always_ff @(posedge core_clk) begin
    assert (!(core_reset_n && !scan_mode && !main_enable && (adapt_clock_enable || access_busy)));
  end

endmodule
