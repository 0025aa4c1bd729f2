// Stands in for the hardened partition in the stop retiming bench, with the partition's port
// timing as the interface specification gives it: RUN at the third edge after the bridge's
// request, a frame accepted only with RUN set and leaving after a fixed latency of at most 31
// cycles (+latency=N), and cfg_ack in the fourth cycle after cfg_req.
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

  localparam int DEPTH = 32;

  int latency = 31;
  logic [1:0] run_write;
  logic [1:0] run_value;
  logic run;
  logic [2:0] answer;
  logic [DEPTH-1:0] valid_line;
  logic [DEPTH-1:0][CHANNELS*SAMPLE_BITS-1:0] data_line;
  logic [CHANNELS*SAMPLE_BITS-1:0] samples;

  initial begin
    void'($value$plusargs("latency=%d", latency));
    if (latency < 2 || latency > 31) begin
      $display("ERROR: latency %0d outside 2 to 31 cycles", latency);
      $finish;
    end
  end

  // filtered sample of a channel: the ADC code less mid-scale, times four
  always_comb begin
    for (int channel = 0; channel < CHANNELS; channel++) begin
      samples[channel * SAMPLE_BITS +: SAMPLE_BITS] =
        SAMPLE_BITS'(($signed({1'b0, adc_data[channel * ADC_BITS +: ADC_BITS]}) - 512) * 4);
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      run_write <= '0;
      run_value <= '0;
      run <= 1'b0;
      answer <= '0;
      valid_line <= '0;
      data_line <= '0;
    end else begin
      run_write <= {run_write[0], cfg_req && cfg_write && (cfg_addr[8:2] == 7'd0)};
      run_value <= {run_value[0], cfg_wdata[0]};
      if (run_write[1]) begin
        run <= run_value[1];
      end
      answer <= {answer[1:0], cfg_req};
      valid_line <= {valid_line[DEPTH-2:0], adc_valid && run};
      data_line <= {data_line[DEPTH-2:0], samples};
    end
  end

  assign filt_valid = valid_line[latency - 1];
  assign filt_data = data_line[latency - 1];
  assign cfg_ack = answer[2];
  assign cfg_err = 1'b0;
  assign cfg_rdata = {31'd0, run};
  assign scan_out = '0;

endmodule
