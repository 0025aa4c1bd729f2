module tcf_packer
  import tcf_pkg::*;
#(
  parameter int GROUPS = 4
) (
  input  logic                                        clk,
  input  logic                                        always_on_clk,
  input  logic                                        clock_enable,
  input  logic                                        rst_n,
  input  logic [GROUPS-1:0]                           column_rst_n,
  input  logic                                        scan_mode,
  output logic                                        busy,

  input  logic                                        run_next,
  input  logic                                        plan_strobe,
  input  logic [GROUPS-1:0]                           group_strobe,
  input  logic [15:0]                                 frame_number,
  input  logic                                        write_ready,
  input  logic [9:0]                                  fifo_level,

  input  logic [GROUPS*CHANNELS-1:0]                  plan_open_word,
  input  logic [GROUPS*CHANNELS-1:0]                  plan_new_cluster,
  input  logic [GROUPS*CHANNELS-1:0]                  item_last,
  input  logic [GROUPS*CHANNELS-1:0][1:0]             item_pre_count,
  input  logic [GROUPS*CHANNELS-1:0][4:0]             item_release,
  input  logic [GROUPS*CHANNELS-1:0][SAMPLE_BITS-1:0] sample,
  input  logic [GROUPS*CHANNELS-1:0][SAMPLE_BITS-1:0] history1,
  input  logic [GROUPS*CHANNELS-1:0][SAMPLE_BITS-1:0] history2,
  input  logic [GROUPS*CHANNELS-1:0]                  admitted,

  output logic [GROUPS*CHANNELS-1:0]                  admit_set,
  output logic [GROUPS*CHANNELS-1:0]                  admit_clear,
  output logic                                        hold_clear,
  output logic                                        restart_next,
  output logic [GROUPS*CHANNELS-1:0]                  drop_event,

  output logic [31:0]                                 word,
  output logic                                        word_valid
);

  localparam int TOTAL = GROUPS * CHANNELS;
  localparam int CHANNEL_BITS = $clog2(TOTAL);
  localparam int INDEX_BITS = $clog2(CHANNELS);
  localparam int SLOT_BITS = $clog2(FRAME_CYCLES + 1);
  localparam int RESERVE_WORDS = CLUSTER_MAX_SAMPLES + 1;
  localparam int ADMIT_LIMIT = FIFO_DEPTH - RESERVE_WORDS;
  localparam logic [31:0] RESTART_WORD = 32'h8200_0000;

  // The stop acts at the 63rd edge after the bridge's RUN copy falls: the partitions take a last
  // frame up to two edges later, it leaves them at most 31 cycles after its ADC sample, and its
  // plan and 28-cycle window follow. Until edge 34 a frame may still be inside a partition, out
  // of the packer's sight, so the count runs on regardless; after that only while there is work.
  localparam int STOP_CYCLES = 63;
  localparam int STOP_FLIGHT_CYCLES = 34;

  // window and central state
  logic                   window_active;
  logic [SLOT_BITS-1:0]   slots_left;
  logic                   window_last;
  logic                   fits2;
  logic                   fits3;
  logic                   fits4;
  logic [9:0]             reserved;
  logic                   headroom_ok;
  logic                   ready_q;
  logic                   hold;
  logic                   hold_seen;
  logic                   hold_rise;
  logic [2:0][15:0]       time_stamp;
  logic                   drop_pending;
  logic                   activity;

  // stop
  logic                   run;
  logic                   run_change;
  logic                   run_clk;
  logic [5:0]             stop_count;
  logic                   stop_live;
  logic                   stop_expired;
  logic                   start_early;
  logic                   stop_act;
  logic                   stop_write;
  logic                   stop_work;
  logic                   stopped;
  logic                   stopped_load;
  logic                   stopped_next;
  logic                   cut;

  // cluster sequencer for the words after a header
  logic [1:0]             sequence_count;
  logic [2:0][15:0]       sequence_word;
  logic [CHANNEL_BITS-1:0] sequence_channel;
  logic                   sequence_last;
  logic [4:0]             sequence_release;
  logic                   sequence_busy;
  logic                   sequence_final;
  logic                   sequence_emit;

  // group heads
  logic [GROUPS-1:0]                  head_valid;
  logic [GROUPS-1:0]                  head_new;
  logic [GROUPS-1:0][CHANNELS-1:0]    head_select;
  logic [GROUPS-1:0][INDEX_BITS-1:0]  head_index;
  logic [GROUPS-1:0][SAMPLE_BITS-1:0] head_sample;
  logic [GROUPS-1:0][SAMPLE_BITS-1:0] head_history1;
  logic [GROUPS-1:0][SAMPLE_BITS-1:0] head_history2;
  logic [GROUPS-1:0]                  head_last;
  logic [GROUPS-1:0][1:0]             head_pre_count;
  logic [GROUPS-1:0][4:0]             head_release;
  logic [GROUPS-1:0]                  head_admissible;
  logic [GROUPS-1:0]                  consume;
  logic [GROUPS-1:0][CHANNELS-1:0]    group_admit_set;
  logic [GROUPS-1:0][CHANNELS-1:0]    group_admit_clear;
  logic [GROUPS-1:0][CHANNELS-1:0]    group_drop;

  // central selection
  logic [GROUPS-1:0]       head_valid_next;
  logic [GROUPS-1:0]       head_new_next;
  logic [GROUPS-1:0]       open_next;
  logic [GROUPS-1:0]       new_head_next;
  logic [GROUPS-1:0]       candidates;
  logic [GROUPS-1:0]       select_next;
  logic [GROUPS-1:0]       select;
  logic                    take;
  logic                    picked;
  logic                    picked_new;
  logic                    picked_admissible;
  logic [CHANNEL_BITS-1:0] picked_channel;
  logic [SAMPLE_BITS-1:0]  picked_sample;
  logic [SAMPLE_BITS-1:0]  picked_history1;
  logic [SAMPLE_BITS-1:0]  picked_history2;
  logic                    picked_last;
  logic [1:0]              picked_pre_count;
  logic [4:0]              picked_release;
  logic                    admit;
  logic                    emit_open;
  logic                    emit;
  logic [31:0]             word_next;
  logic [9:0]              reserved_current;
  logic                    admit_pending;
  logic [4:0]              release_pending;
  logic [4:0]              release_next;
  logic                    sequence_start;
  logic [10:0]             committed;
  logic [TOTAL-1:0]        sequence_clear;
  logic [TOTAL-1:0]        drop_next;

  logic                    ready_change;
  logic                    ready_clk;
  logic                    packer_enable;
  logic                    packer_clk;
  logic                    time_enable;
  logic                    time_clk;
  logic                    sequence_enable;
  logic                    sequence_clk;
  logic                    word_enable;
  logic                    word_clk;
  logic                    stop_enable;
  logic                    stop_clk;

  // The hold copies are in the stream group, which stays open while the
  // synchronizer output differs from ready_q. The column copies load at the same
  // edges and leave reset while the hold is still set, so they equal ready_q.
  assign ready_change = write_ready != ready_q;

  tcf_clock_gate u_ready_gate (
    .clk(clk),
    .enable(clock_enable),
    .test_enable(scan_mode),
    .gated_clk(ready_clk)
  );

  // The hold is registered once more here and once in every group, all from the
  // same synchronizer output, so every part of the packer sees it in the same cycle.
  (* keep *)
  always_ff @(posedge ready_clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= write_ready;
    end
  end

  assign hold = !ready_q;

  // gate for the whole packer, open while a frame is in work
  // Every load gate below takes packer_enable into its enable, so each register
  // sees the same edges as under the packer's gate.
  assign hold_rise = hold && !hold_seen;
  assign activity = plan_strobe || window_active || word_valid || drop_pending || (hold != hold_seen) || stop_live;
  assign packer_enable = clock_enable && activity;
  assign busy = activity || ready_change;

  tcf_clock_gate u_packer_gate (
    .clk(clk),
    .enable(packer_enable),
    .test_enable(scan_mode),
    .gated_clk(packer_clk)
  );

  // write window, starting in the cycle after the plan
  assign window_last = window_active && (slots_left == SLOT_BITS'(1));
  assign fits2 = slots_left >= SLOT_BITS'(2);
  assign fits3 = slots_left >= SLOT_BITS'(3);
  assign fits4 = slots_left >= SLOT_BITS'(4);

  always_ff @(posedge packer_clk or negedge rst_n) begin
    if (!rst_n) begin
      window_active <= 1'b0;
      slots_left <= '0;
    end else if (plan_strobe) begin
      window_active <= 1'b1;
      slots_left <= SLOT_BITS'(FRAME_CYCLES);
    end else if (window_active) begin
      window_active <= !window_last;
      slots_left <= slots_left - SLOT_BITS'(1);
    end
  end

  // own copy of the bridge's RUN
  // It loads on the always-on branch whenever RUN changes, because a start is written while the
  // core root gate may still be closed, and it is kept apart from the bridge's copy.
  assign run_change = run_next != run;

  tcf_clock_gate u_run_gate (
    .clk(always_on_clk),
    .enable(run_change),
    .test_enable(scan_mode),
    .gated_clk(run_clk)
  );

  (* keep *)
  always_ff @(posedge run_clk or negedge rst_n) begin
    if (!rst_n) begin
      run <= 1'b0;
    end else begin
      run <= run_next;
    end
  end

  // stop count, loaded while running
  // A start before the count ends acts at once, because the first frame of the new run must find
  // no cluster of the old one. The stop's frames have long left the packer by then.
  assign stop_live = (stop_count != 6'd0)
    && ((stop_count > 6'(STOP_CYCLES - STOP_FLIGHT_CYCLES)) || plan_strobe || window_active || (|admitted));
  assign stop_expired = !run && stop_live && (stop_count == 6'd1);
  assign start_early = run && (stop_count != 6'd0) && (stop_count != 6'(STOP_CYCLES));
  assign stop_act = stop_expired || start_early;
  assign stop_write = stop_act && (|admitted);
  assign cut = hold_rise || stop_act;
  assign stop_work = (run && (stopped || (stop_count != 6'(STOP_CYCLES)))) || stop_live;
  assign stop_enable = clock_enable && stop_work;

  tcf_clock_gate u_stop_gate (
    .clk(clk),
    .enable(stop_enable),
    .test_enable(scan_mode),
    .gated_clk(stop_clk)
  );

  always_ff @(posedge stop_clk or negedge rst_n) begin
    if (!rst_n) begin
      stop_count <= '0;
    end else if (run) begin
      stop_count <= 6'(STOP_CYCLES);
    end else begin
      stop_count <= stop_count - 6'd1;
    end
  end

  // stopped from the fall of RUN until the first frame of the next start is planned
  assign stopped_load = !run || (stopped && !plan_strobe);

  always_ff @(posedge stop_clk or negedge rst_n) begin
    if (!rst_n) begin
      stopped <= 1'b0;
    end else begin
      stopped <= stopped_load;
    end
  end

  // restart flag after the edge, registered in every column
  // stopped loads where the stop gate's enable is set. RUN and stop_live each raise the stream
  // enable, so the stop terms alone decide it, and the stream enable's long path stays out of
  // the flag. Wherever they are set and stopped would change, RUN, the stop count or a plan
  // holds the core root gate open as well.
  assign stopped_next = stop_work ? stopped_load : stopped;
  assign restart_next = stopped_next && run_next;

  // time stamps of a cluster with zero, one or two pre-samples
  assign time_enable = packer_enable && plan_strobe;

  tcf_clock_gate u_time_gate (
    .clk(clk),
    .enable(time_enable),
    .test_enable(scan_mode),
    .gated_clk(time_clk)
  );

  always_ff @(posedge time_clk or negedge rst_n) begin
    if (!rst_n) begin
      time_stamp <= '0;
    end else begin
      time_stamp[0] <= frame_number;
      time_stamp[1] <= frame_number - 16'd1;
      time_stamp[2] <= frame_number - 16'd2;
    end
  end

  // lowest channel of a request vector, as a one-hot vector
  function automatic logic [CHANNELS-1:0] first_of(logic [CHANNELS-1:0] requests);
    first_of = '0;
    for (int index = CHANNELS - 1; index >= 0; index--) begin
      if (requests[index]) begin
        first_of = '0;
        first_of[index] = 1'b1;
      end
    end
  endfunction

  // group selection, one head per partition's eight channels
  for (genvar group = 0; group < GROUPS; group++) begin : gen_group
    localparam int BASE = group * CHANNELS;
    localparam int ITEM_BITS = INDEX_BITS + 3 * SAMPLE_BITS + 8;

    logic                   group_ready;
    logic                   group_hold;
    logic [CHANNELS-1:0]    mask_open;
    logic [CHANNELS-1:0]    mask_new;
    logic [CHANNELS-1:0]    plan_open;
    logic [CHANNELS-1:0]    window_open;
    logic [CHANNELS-1:0]    source_open;
    logic [CHANNELS-1:0]    source_new;
    logic [CHANNELS-1:0]    pick_open;
    logic [CHANNELS-1:0]    pick_new;
    logic [CHANNELS-1:0]    pick;
    logic                   any_open;
    logic                   any_new;
    logic                   reload;
    logic                   head_clk;
    logic                   head_enable;
    logic                   head_load;
    logic [CHANNELS-1:0][ITEM_BITS-1:0] items;
    logic [ITEM_BITS-1:0]   open_item;
    logic [ITEM_BITS-1:0]   new_item;
    logic [ITEM_BITS-1:0]   pick_item;
    logic [INDEX_BITS-1:0]  pick_index;
    logic [SAMPLE_BITS-1:0] pick_sample;
    logic [SAMPLE_BITS-1:0] pick_history1;
    logic [SAMPLE_BITS-1:0] pick_history2;
    logic                   pick_last;
    logic [1:0]             pick_pre_count;
    logic [4:0]             pick_release;
    logic                   fits;
    logic                   valid_q;
    logic                   new_q;
    logic                   valid_next;
    logic                   new_next;
    logic [CHANNELS-1:0]    mask_open_next;
    logic [CHANNELS-1:0]    mask_new_next;
    logic [CHANNELS-1:0]    select_q;
    logic [INDEX_BITS-1:0]  index_q;
    logic [SAMPLE_BITS-1:0] sample_q;
    logic [SAMPLE_BITS-1:0] history1_q;
    logic [SAMPLE_BITS-1:0] history2_q;
    logic                   last_q;
    logic [1:0]             pre_count_q;
    logic [4:0]             release_q;

    // this column's copy of the hold
    (* keep *)
    always_ff @(posedge ready_clk or negedge column_rst_n[group]) begin
      if (!column_rst_n[group]) begin
        group_ready <= 1'b0;
      end else begin
        group_ready <= write_ready;
      end
    end

    assign group_hold = !group_ready;

    // The plan cycle and the window cycles pick their first channel separately,
    // and the strobe chooses between the results, so it is not in front of the
    // priority chain.
    assign plan_open = group_hold ? '0 : plan_open_word[BASE +: CHANNELS];
    assign window_open = group_hold ? '0 : (mask_open & admitted[BASE +: CHANNELS]);
    assign source_open = group_strobe[group] ? plan_open : window_open;
    assign source_new = group_strobe[group] ? plan_new_cluster[BASE +: CHANNELS] : mask_new;
    assign pick_open = group_strobe[group] ? first_of(plan_open) : first_of(window_open);
    assign pick_new = group_strobe[group] ? first_of(plan_new_cluster[BASE +: CHANNELS]) : first_of(mask_new);
    assign any_open = |source_open;
    assign any_new = |source_new;
    assign pick = any_open ? pick_open : pick_new;

    // head items
    // Open and new clusters have their own multiplexers and any_open selects
    // between the two results, so it drives one row of selectors only.
    for (genvar index = 0; index < CHANNELS; index++) begin : gen_item
      assign items[index] = {INDEX_BITS'(index), sample[BASE + index], history1[BASE + index], history2[BASE + index],
                             item_last[BASE + index], item_pre_count[BASE + index], item_release[BASE + index]};
    end

    always_comb begin
      open_item = '0;
      new_item = '0;
      for (int index = 0; index < CHANNELS; index++) begin
        open_item = open_item | (pick_open[index] ? items[index] : '0);
        new_item = new_item | (pick_new[index] ? items[index] : '0);
      end
    end

    assign pick_item = any_open ? open_item : new_item;
    assign {pick_index, pick_sample, pick_history1, pick_history2, pick_last, pick_pre_count, pick_release} = pick_item;

    assign reload = group_strobe[group] || consume[group] || !valid_q;

    // next head state, also used for the central choice
    // A link hold retires the heads of open clusters, because the hold drops them.
    always_comb begin
      mask_open_next = mask_open;
      mask_new_next = mask_new;
      valid_next = valid_q;
      new_next = new_q;
      if (window_last && !group_strobe[group]) begin
        mask_open_next = '0;
        mask_new_next = '0;
        valid_next = 1'b0;
      end else if (hold_rise && !group_strobe[group]) begin
        mask_open_next = '0;
        valid_next = valid_q && new_q && !consume[group];
      end else if (reload) begin
        mask_open_next = source_open & ~pick_open;
        mask_new_next = any_open ? source_new : (source_new & ~pick_new);
        valid_next = any_open || any_new;
        new_next = !any_open;
      end
    end

    always_ff @(posedge packer_clk or negedge column_rst_n[group]) begin
      if (!column_rst_n[group]) begin
        mask_open <= '0;
        mask_new <= '0;
        valid_q <= 1'b0;
        new_q <= 1'b0;
        select_q <= '0;
      end else begin
        mask_open <= mask_open_next;
        mask_new <= mask_new_next;
        valid_q <= valid_next;
        new_q <= new_next;
        if (reload) begin
          select_q <= pick;
        end
      end
    end

    assign head_valid_next[group] = valid_next;
    assign head_new_next[group] = new_next;

    assign head_valid[group] = valid_q;
    assign head_new[group] = new_q;
    assign head_select[group] = select_q;

    assign head_enable = reload && (any_open || any_new);
    assign head_load = packer_enable && head_enable;

    tcf_clock_gate u_head_gate (
      .clk(clk),
      .enable(head_load),
      .test_enable(scan_mode),
      .gated_clk(head_clk)
    );

    always_ff @(posedge head_clk or negedge column_rst_n[group]) begin
      if (!column_rst_n[group]) begin
        index_q <= '0;
        sample_q <= '0;
        history1_q <= '0;
        history2_q <= '0;
        last_q <= 1'b0;
        pre_count_q <= '0;
        release_q <= '0;
      end else begin
        index_q <= pick_index;
        sample_q <= pick_sample;
        history1_q <= pick_history1;
        history2_q <= pick_history2;
        last_q <= pick_last;
        pre_count_q <= pick_pre_count;
        release_q <= pick_release;
      end
    end

    assign head_index[group] = index_q;
    assign head_sample[group] = sample_q;
    assign head_history1[group] = history1_q;
    assign head_history2[group] = history2_q;
    assign head_last[group] = last_q;
    assign head_pre_count[group] = pre_count_q;
    assign head_release[group] = release_q;

    // admission rule
    always_comb begin
      case (head_pre_count[group])
        2'd0: fits = fits2;
        2'd1: fits = fits3;
        default: fits = fits4;
      endcase
    end

    assign head_admissible[group] = head_new[group] && fits && headroom_ok && !group_hold;

    assign group_admit_set[group] = (consume[group] && head_new[group] && head_admissible[group]) ? head_select[group] : '0;
    assign group_admit_clear[group] = (consume[group] && !head_new[group] && head_last[group]) ? head_select[group] : '0;

    // refused at its turn, or still waiting when the window closes
    always_comb begin
      group_drop[group] = '0;
      if (consume[group] && head_new[group] && !head_admissible[group]) begin
        group_drop[group] = head_select[group];
      end
      if (window_last) begin
        group_drop[group] = group_drop[group] | mask_new;
        if (head_valid[group] && head_new[group] && !consume[group]) begin
          group_drop[group] = group_drop[group] | head_select[group];
        end
      end
    end
  end

  // central choice: open clusters before new ones, lower group first
  // The choice is made from the heads' next state and registered, so the wide
  // head multiplexer starts the cycle from a flop.
  assign open_next = head_valid_next & ~head_new_next;
  assign new_head_next = head_valid_next & head_new_next;
  assign candidates = (|open_next) ? open_next : new_head_next;

  always_comb begin
    select_next = '0;
    for (int group = GROUPS - 1; group >= 0; group--) begin
      if (candidates[group]) begin
        select_next = '0;
        select_next[group] = 1'b1;
      end
    end
  end

  always_ff @(posedge packer_clk or negedge rst_n) begin
    if (!rst_n) begin
      select <= '0;
    end else begin
      select <= select_next;
    end
  end

  assign sequence_busy = sequence_count != 2'd0;
  assign take = window_active && !sequence_busy;
  assign consume = take ? select : '0;
  assign picked = take && (|select);

  always_comb begin
    picked_new = 1'b0;
    picked_admissible = 1'b0;
    picked_channel = '0;
    picked_sample = '0;
    picked_history1 = '0;
    picked_history2 = '0;
    picked_last = 1'b0;
    picked_pre_count = '0;
    picked_release = '0;
    for (int group = 0; group < GROUPS; group++) begin
      if (select[group]) begin
        picked_new = picked_new | head_new[group];
        picked_admissible = picked_admissible | head_admissible[group];
        picked_channel = picked_channel | CHANNEL_BITS'({group[1:0], head_index[group]});
        picked_sample = picked_sample | head_sample[group];
        picked_history1 = picked_history1 | head_history1[group];
        picked_history2 = picked_history2 | head_history2[group];
        picked_last = picked_last | head_last[group];
        picked_pre_count = picked_pre_count | head_pre_count[group];
        picked_release = picked_release | head_release[group];
      end
    end
  end

  assign admit = picked && picked_new && picked_admissible;
  assign emit_open = picked && !picked_new;
  assign sequence_emit = sequence_busy;
  assign sequence_final = sequence_count == 2'd1;
  assign emit = sequence_emit || admit || emit_open || stop_write;

  // The word register loads whatever is chosen, and word_valid alone says
  // whether it is written, so the admission decision drives one flop only.
  always_comb begin
    if (stop_write) begin
      word_next = RESTART_WORD;
    end else if (sequence_emit) begin
      word_next = {1'b0, sequence_channel, sequence_final && sequence_last, 9'd0, sequence_word[0]};
    end else if (picked_new) begin
      word_next = {1'b1, picked_channel, 1'b0, 9'd0, time_stamp[picked_pre_count]};
    end else begin
      word_next = {1'b0, picked_channel, picked_last, 9'd0, picked_sample};
    end
  end

  assign word_enable = packer_enable && (sequence_emit || picked || stop_write);

  tcf_clock_gate u_word_gate (
    .clk(clk),
    .enable(word_enable),
    .test_enable(scan_mode),
    .gated_clk(word_clk)
  );

  always_ff @(posedge word_clk or negedge rst_n) begin
    if (!rst_n) begin
      word <= '0;
    end else begin
      word <= word_next;
    end
  end

  // words are not written while the link side holds the write pointer
  always_ff @(posedge packer_clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= emit && !hold;
    end
  end

  // sequencer for pre-samples and the first sample after a header
  assign sequence_start = picked && picked_new;

  assign sequence_enable = packer_enable && (sequence_start || sequence_busy);

  tcf_clock_gate u_sequence_gate (
    .clk(clk),
    .enable(sequence_enable),
    .test_enable(scan_mode),
    .gated_clk(sequence_clk)
  );

  always_ff @(posedge sequence_clk or negedge rst_n) begin
    if (!rst_n) begin
      sequence_word <= '0;
      sequence_channel <= '0;
      sequence_last <= 1'b0;
      sequence_release <= '0;
    end else if (sequence_start) begin
      sequence_channel <= picked_channel;
      sequence_last <= picked_last;
      sequence_release <= picked_release;
      case (picked_pre_count)
        2'd0: sequence_word[0] <= picked_sample;
        2'd1: sequence_word[0] <= picked_history1;
        default: sequence_word[0] <= picked_history2;
      endcase
      sequence_word[1] <= (picked_pre_count == 2'd2) ? picked_history1 : picked_sample;
      sequence_word[2] <= picked_sample;
    end else begin
      sequence_word[0] <= sequence_word[1];
      sequence_word[1] <= sequence_word[2];
    end
  end

  always_ff @(posedge packer_clk or negedge rst_n) begin
    if (!rst_n) begin
      sequence_count <= '0;
    end else if (hold_rise) begin
      sequence_count <= '0;
    end else if (admit) begin
      sequence_count <= picked_pre_count + 2'd1;
    end else if (sequence_busy) begin
      sequence_count <= sequence_count - 2'd1;
    end
  end

  // reservation of admitted clusters
  // An admitted cluster holds 17 words from its header on and gives them back
  // word by word and the rest at its end. Each cycle's change is registered and
  // added one cycle later, so the sum never waits for the admission decision.
  always_comb begin
    release_next = '0;
    if (sequence_emit) begin
      release_next = sequence_final ? sequence_release : 5'd1;
    end else if (emit_open) begin
      release_next = picked_release;
    end
  end

  assign reserved_current = reserved + (admit_pending ? 10'(RESERVE_WORDS - 1) : 10'd0) - 10'(release_pending);

  // the word in the output register is not yet in the write pointer
  assign committed = 11'(fifo_level) + 11'(word_valid) + 11'(reserved_current);

  always_ff @(posedge packer_clk or negedge rst_n) begin
    if (!rst_n) begin
      reserved <= '0;
      admit_pending <= 1'b0;
      release_pending <= '0;
      headroom_ok <= 1'b0;
      hold_seen <= 1'b0;
    end else begin
      reserved <= cut ? 10'd0 : reserved_current;
      admit_pending <= admit && !cut;
      release_pending <= cut ? 5'd0 : release_next;
      headroom_ok <= committed <= 11'(ADMIT_LIMIT);
      hold_seen <= hold;
    end
  end

  // admitted flags of the channels
  always_comb begin
    sequence_clear = '0;
    if (sequence_emit && sequence_final && sequence_last) begin
      sequence_clear[sequence_channel] = 1'b1;
    end
  end

  assign admit_set = group_admit_set;
  assign admit_clear = group_admit_clear | sequence_clear;
  assign hold_clear = cut;

  // drops: refusals, window leftovers, and admitted clusters lost to a link hold or a stop
  assign drop_next = group_drop | (cut ? admitted : '0);

  always_ff @(posedge packer_clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_event <= '0;
    end else begin
      drop_event <= drop_next;
    end
  end

  assign drop_pending = |drop_event;

  // frames are at least FRAME_CYCLES apart, and admitted words fit the window
  always_ff @(posedge clk) begin
    assert (!(rst_n && plan_strobe && window_active && !window_last));
    assert (!(rst_n && window_last && sequence_count > 2'd1));
    assert (!(rst_n && stop_act && (plan_strobe || window_active)));
  end

endmodule
