module tcf_zero_suppress_reference
  import tcf_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 clock_enable,
  input  logic                                 rst_n,
  input  logic                                 scan_mode,

  input  logic [CHANNELS*SAMPLE_BITS-1:0]      filt_data,
  input  logic                                 filt_present,
  input  logic                                 frame_valid,

  input  logic [CHANNELS-1:0][SAMPLE_BITS-1:0] threshold,
  input  logic                                 zs_enable,
  input  logic                                 plan_strobe,

  input  logic [CHANNELS-1:0]                  admit_set,
  input  logic [CHANNELS-1:0]                  admit_clear,
  input  logic                                 hold_clear,
  input  logic                                 restarting,

  output logic [CHANNELS-1:0]                  plan_open_word,
  output logic [CHANNELS-1:0]                  plan_new_cluster,
  output logic [CHANNELS-1:0]                  item_last,
  output logic [CHANNELS-1:0][1:0]             item_pre_count,
  output logic [CHANNELS-1:0][4:0]             item_release,
  output logic [CHANNELS-1:0][SAMPLE_BITS-1:0] sample,
  output logic [CHANNELS-1:0][SAMPLE_BITS-1:0] history1,
  output logic [CHANNELS-1:0][SAMPLE_BITS-1:0] history2,
  output logic [CHANNELS-1:0]                  admitted
);

  localparam int COUNT_BITS = 5;

  logic capture_enable;
  logic capture_clk;
  logic plan_enable;
  logic plan_clk;
  logic admit_clk;

  // sample capture, on the frame's filt_valid
  assign capture_enable = clock_enable && frame_valid;

  tcf_clock_gate u_capture_gate (
    .clk(clk),
    .enable(capture_enable),
    .test_enable(scan_mode),
    .gated_clk(capture_clk)
  );

  // cluster plan, in the cycle after the frame
  assign plan_enable = clock_enable && plan_strobe;

  tcf_clock_gate u_plan_gate (
    .clk(clk),
    .enable(plan_enable),
    .test_enable(scan_mode),
    .gated_clk(plan_clk)
  );

  // admitted flags, which load only while the packer works
  tcf_clock_gate u_admit_gate (
    .clk(clk),
    .enable(clock_enable),
    .test_enable(scan_mode),
    .gated_clk(admit_clk)
  );

  for (genvar index = 0; index < CHANNELS; index++) begin : gen_channel
    logic                   above;
    logic                   free1;
    logic                   free2;
    logic                   open;
    logic                   open_now;
    logic [COUNT_BITS-1:0]  count;
    logic [1:0]             post_left;
    logic                   continuation;
    logic                   continuation_now;
    logic                   current_free;
    logic                   last_q;
    logic [1:0]             pre_count_q;
    logic [4:0]             release_planned;
    logic [SAMPLE_BITS-1:0] filt_sample;
    logic [SAMPLE_BITS-1:0] sample_q;
    logic [SAMPLE_BITS-1:0] history1_q;
    logic [SAMPLE_BITS-1:0] history2_q;
    logic                   admitted_q;

    logic                   starts;
    logic                   takes;
    logic [1:0]             pre_count;
    logic [COUNT_BITS-1:0]  samples_now;
    logic [1:0]             post_next;
    logic                   would_continue;
    logic                   full;
    logic                   ends;
    logic                   last;
    logic [4:0]             release_words;

    assign filt_sample = filt_data[index * SAMPLE_BITS +: SAMPLE_BITS];

    // sample and history
    // The threshold compare is made before the capture register, so the plan
    // cycle starts from a registered decision.
    always_ff @(posedge capture_clk or negedge rst_n) begin
      if (!rst_n) begin
        sample_q <= '0;
        above <= 1'b0;
        history1_q <= '0;
        history2_q <= '0;
        free1 <= 1'b0;
        free2 <= 1'b0;
      end else begin
        sample_q <= filt_present ? filt_sample : '0;
        above <= zs_enable && filt_present && ($signed(filt_sample) > $signed(threshold[index]));
        history1_q <= sample_q;
        history2_q <= history1_q;
        free1 <= current_free && !restarting;
        free2 <= free1 && !restarting;
      end
    end

    assign sample[index] = sample_q;
    assign history1[index] = history1_q;
    assign history2[index] = history2_q;

    // The first frame of a start sees the channel as after a reset, so no cluster, continuation
    // or pre-sample reaches back across the stop.
    assign open_now = open && !restarting;
    assign continuation_now = continuation && !restarting;

    // this frame's decision
    assign starts = !open_now && (continuation_now || above);
    assign takes = open_now || starts;
    assign pre_count = (starts && !continuation_now && free1) ? (free2 ? 2'd2 : 2'd1) : 2'd0;
    assign samples_now = open_now ? count + COUNT_BITS'(1) : COUNT_BITS'(pre_count) + COUNT_BITS'(1);
    assign post_next = above ? 2'(ZS_POST) : post_left - 2'd1;
    assign would_continue = above || (post_next != 2'd0);
    assign full = samples_now == COUNT_BITS'(CLUSTER_MAX_SAMPLES);
    assign ends = full || !would_continue;
    assign last = takes && ends;

    // reservation given back by the sample word, including the unused rest at the end
    assign release_words = last ? 5'(CLUSTER_MAX_SAMPLES + 1) - samples_now : 5'd1;
    assign release_planned = last_q ? 5'(CLUSTER_MAX_SAMPLES + 1) - count : 5'd1;

    always_ff @(posedge plan_clk or negedge rst_n) begin
      if (!rst_n) begin
        open <= 1'b0;
        count <= '0;
        post_left <= '0;
        continuation <= 1'b0;
        current_free <= 1'b0;
        last_q <= 1'b0;
        pre_count_q <= '0;
      end else begin
        open <= takes && !ends;
        count <= takes ? samples_now : '0;
        post_left <= takes ? post_next : 2'd0;
        continuation <= takes && ends && would_continue;
        current_free <= !takes;
        last_q <= last;
        pre_count_q <= pre_count;
      end
    end

    assign plan_open_word[index] = open_now && admitted_q;
    assign plan_new_cluster[index] = starts;

    // the packer loads its first item in the plan cycle itself
    assign item_last[index] = plan_strobe ? last : last_q;
    assign item_pre_count[index] = plan_strobe ? pre_count : pre_count_q;
    assign item_release[index] = plan_strobe ? release_words : release_planned;

    // admitted and not yet complete
    always_ff @(posedge admit_clk or negedge rst_n) begin
      if (!rst_n) begin
        admitted_q <= 1'b0;
      end else if (hold_clear) begin
        admitted_q <= 1'b0;
      end else if (admit_set[index]) begin
        admitted_q <= 1'b1;
      end else if (admit_clear[index]) begin
        admitted_q <= 1'b0;
      end else if (plan_strobe && starts) begin
        admitted_q <= 1'b0;
      end
    end

    assign admitted[index] = admitted_q;
  end

endmodule
