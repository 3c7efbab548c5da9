// Tag state and search pipeline

module rob_tag_state (
  input  logic              clk,
  input  logic              reset,
  input  logic              checks,
  input  logic              scan_enable,
  input  logic [3:0]        chan_flush,
  input  logic [3:0][3:0]   tag_flush,

  // Acceptance record
  input  logic              accept_valid,
  input  logic [6:0]        accept_tag,
  input  logic [7:0]        accept_group,
  input  logic [7:0]        accept_single_group,
  input  logic [7:0]        accept_error_group,
  input  logic [7:0]        accept_held_group,
  input  logic [15:0]       accept_member,
  input  logic [1:0]        accept_channel,
  input  logic [7:0]        offer_group,
  input  logic [3:0][15:0]  offer_member,
  input  logic [1:0]        offer_channel,

  // Return side
  input  logic [3:0]        line_done_valid,
  input  logic [3:0][6:0]   line_done_tag,
  input  logic              free_valid,
  input  logic [6:0]        free_tag,
  input  logic [3:0]        ret_path_empty,

  // Partition boundary registers
  input  logic [3:0]        wack_valid,
  input  logic [3:0][3:0]   wack_entry,
  input  logic [3:0]        ret_idle,

  // Release order of the tracker
  output logic [15:0]       ack_mask,
  input  logic [15:0]       entry_held,
  input  logic [15:0]       entry_due,

  // Per-tag flags
  output logic [127:0]      tag_complete,
  output logic [127:0]      tag_error,
  output logic [127:0]      tag_single,
  output logic [127:0]      tag_free,
  output logic [127:0]      tag_redispatch,
  output logic [15:0]       release_mask,
  output logic [3:0]        stage_flush,
  output logic              pick_failed,

  // New requests
  input  logic              new_valid,
  input  logic [6:0]        new_tag,
  input  logic [39:0]       new_line,
  input  logic [1:0]        new_channel,
  input  logic              new_atomic,
  output logic              new_take,

  // Re-dispatched reads
  input  logic              again_valid,
  input  logic              again_pending,
  input  logic              again_source,
  input  logic [6:0]        again_tag,
  input  logic [39:0]       again_line,
  input  logic [1:0]        again_channel,
  output logic              again_take,
  input  logic              pick_valid,
  input  logic [6:0]        pick_tag,
  input  logic [7:0]        pick_group,
  input  logic [15:0]       pick_member,

  // Tracker search
  output logic [39:0]       search_line,
  output logic              search_all,
  input  logic [15:0]       search_match,
  output logic              search_atomic,

  // Command queues
  input  logic [3:0]        command_room,
  input  logic [3:0]        write_claim,
  input  logic [3:0]        operand_busy,
  output logic              command_valid,
  output logic [1:0]        command_channel,
  output logic              command_atomic,
  output logic [39:0]       command_line,
  output logic [6:0]        command_tag
);

  typedef struct packed {
    logic [6:0]  tag;
    logic [39:0] line;
    logic [1:0]  channel;
    logic        atomic;
    logic        settled;
  } request_t;

  // Per-tag state
  logic [127:0]      allocated;
  logic [127:0][1:0] channel;
  logic [127:0]      single;
  logic [127:0]      complete;
  logic [127:0]      error;
  logic [127:0]      parked;
  logic [127:0][3:0] wait_entry;
  logic [127:0]      redispatch;
  logic [127:0]      held;

  logic [15:0]       release_q;
  logic [3:0][15:0]  release_tags;
  logic [15:0]       release_ack;
  logic [15:0]       release_raw;
  logic [15:0]       release_stage;
  logic [15:0]       release_next;
  logic [3:0]        held_release;

  // Search pipeline
  logic              s1_clk;
  logic              s2_clk;
  request_t          s1_q;
  logic              s1_valid;
  logic              s1_fresh;
  logic [15:0]       s1_found;
  logic [15:0]       s1_flags;
  logic [15:0]       s1_hold;
  logic              s1_out;
  logic              s1_load;
  request_t          s1_source;
  request_t          s2_q;
  logic              s2_valid;
  logic [15:0]       s2_flags;
  logic              s2_out;
  logic [15:0]       flags_now;
  logic              flagged;
  logic              park;
  logic [3:0]        park_entry;
  logic              park_valid;
  logic [6:0]        park_tag;
  logic [3:0]        park_wait;
  logic              park_release;
  logic              push;
  logic              s2_free;
  logic [3:0]        lane_open;
  logic [3:0]        atomic_open;
  logic              lane;

  logic [127:0]      free_hit;
  logic [127:0]      done_hit;
  logic [127:0]      parking;
  logic [127:0]      pick_hit;

  // Decode tags
  function automatic logic [127:0] decode(input logic [6:0] tag, input logic enable);
    logic [7:0]   high;
    logic [15:0]  low;
    logic [127:0] hit;
    // Apply the enable after the shift, so that an unknown tag register with the
    // enable low decodes to zero in a four-state simulation too.
    high = (8'd1 << tag[6:4]) & {8{enable}};
    low  = 16'd1 << tag[3:0];
    for (int t = 0; t < 128; t++) begin
      hit[t] = high[t / 16] & low[t % 16];
    end
    return hit;
  endfunction

  always_comb begin
    free_hit   = decode(free_tag, free_valid);
    parking     = decode(park_tag, park_valid);
    for (int t = 0; t < 128; t++) begin
      pick_hit[t] = pick_valid && pick_group[t / 16] && pick_member[t % 16];
    end
    done_hit   = '0;
    for (int k = 0; k < 4; k++) begin
      done_hit = done_hit | decode(line_done_tag[k], line_done_valid[k]);
    end
  end

  assign tag_complete   = complete;
  assign tag_error      = error;
  assign tag_single     = single;
  assign tag_free       = ~allocated & ~held;
  assign tag_redispatch = redispatch;
  // Check the picked tag from its decoded copy
  always_comb begin
    pick_failed = 1'b0;
    for (int t = 0; t < 128; t++) begin
      pick_failed = pick_failed || (complete[t] && pick_group[t / 16] && pick_member[t % 16]);
    end
  end
  assign release_mask   = release_q;

  // Form the release mask
  // Acknowledges of a flushing channel are dropped, because the flush releases
  // that channel's entries itself and an entry may be reused right after. The
  // tracker holds an acknowledged entry while an older entry of its line is
  // valid, and hands it back as due once that one is released.
  always_comb begin
    release_ack = '0;
    release_raw = '0;
    for (int k = 0; k < 4; k++) begin
      if (wack_valid[k] && !chan_flush[k]) begin
        release_ack[wack_entry[k]] = 1'b1;
      end
      if (wack_valid[k]) begin
        release_raw[wack_entry[k]] = 1'b1;
      end
    end
    release_next = (release_ack & ~entry_held) | entry_due;
    release_raw  = (release_raw & ~entry_held) | entry_due;
  end

  assign ack_mask = release_ack;

  // Equal copies of the mask serve S2 and each quarter of the tags' wake-up, so
  // that no copy drives more than 32 tags.
  always_ff @(posedge clk) begin
    if (reset) begin
      release_q     <= '0;
      release_stage <= '0;
      release_tags  <= '0;
    end else begin
      release_q     <= release_next;
      release_stage <= release_next;
      for (int q = 0; q < 4; q++) begin
        release_tags[q] <= release_next;
      end
    end
  end

  // Release held tags
  // The release is registered, one cycle after the return path is seen empty. A
  // channel reset that fails a tag in the same cycle wins over it.
  always_ff @(posedge clk) begin
    if (reset) begin
      held_release <= '0;
    end else begin
      held_release <= ~chan_flush & ret_idle & ret_path_empty;
    end
  end

  // Drop flushed requests from S1 and S2
  // The stages and the re-dispatch register drop a request one cycle into its
  // channel's flush, from a register. What they pass on in the first cycle is
  // lost anyway, because the command queues clear and the tag fails in that cycle.
  always_ff @(posedge clk) begin
    if (reset) begin
      stage_flush <= '0;
    end else begin
      stage_flush <= chan_flush;
    end
  end

  // Load stage S1
  assign s1_out     = s1_valid && !stage_flush[s1_q.channel];
  assign s1_load    = !s1_out || s2_free;
  assign again_take = again_valid && s1_load;
  assign new_take   = new_valid && !again_pending && s1_load;

  // The source is selected by the registered pending flag, so a new request waits
  // in a cycle in which a flushed re-dispatch read is dropped.
  // A re-dispatched read is settled: it was woken by the release of the youngest
  // entry of its line that it found, so every entry it waits for is released.
  always_comb begin
    if (again_source) begin
      s1_source = '{tag: again_tag, line: again_line, channel: again_channel, atomic: 1'b0, settled: 1'b1};
    end else begin
      s1_source = '{tag: new_tag, line: new_line, channel: new_channel, atomic: new_atomic, settled: 1'b0};
    end
  end

  assign search_line   = s1_q.line;
  assign search_all    = s1_q.atomic;
  assign search_atomic = (s1_valid && s1_q.atomic) || (s2_valid && s2_q.atomic);

  always_ff @(posedge clk) begin
    if (reset) begin
      s1_valid <= 1'b0;
    end else if (s1_load) begin
      s1_valid <= again_valid || (new_valid && !again_pending);
    end
  end

  // Gate the stage registers
  // The late load enables drive one clock gate each instead of every bit.
  rob_clock_gate u_s1_gate (
    .clk         (clk),
    .enable      (s1_load),
    .test_enable (scan_enable),
    .gated_clk   (s1_clk)
  );

  always_ff @(posedge s1_clk) begin
    s1_q <= s1_source;
  end

  // Keep the first search of S1
  // The tracker is searched in the first cycle of a request in S1, and the flags
  // are kept from there while S1 holds, so that writebacks taken while the
  // request waits in S1 are not waited for.
  always_ff @(posedge clk) begin
    if (reset) begin
      s1_fresh <= 1'b0;
    end else begin
      s1_fresh <= s1_load;
    end
  end

  assign s1_found = s1_q.settled ? '0 : search_match;
  assign s1_flags = s1_fresh ? s1_found : s1_hold;

  always_ff @(posedge clk) begin
    s1_hold <= s1_flags & ~release_stage;
  end

  // Decide in stage S2
  assign s2_out    = s2_valid && !stage_flush[s2_q.channel];
  assign flags_now = s2_flags & ~release_stage;
  assign flagged   = |flags_now;
  assign park      = s2_out && !s2_q.atomic && flagged;
  assign push      = s2_out && !flagged && lane;
  assign s2_free   = !s2_out || (flagged ? !s2_q.atomic : lane);

  // Open the command lanes
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      lane_open[k]   = command_room[k] && !write_claim[k];
      atomic_open[k] = lane_open[k] && !operand_busy[k];
    end
  end

  assign lane = s2_q.atomic ? atomic_open[s2_q.channel] : lane_open[s2_q.channel];

  always_comb begin
    park_entry = '0;
    for (int e = 15; e >= 0; e--) begin
      if (flags_now[e]) begin
        park_entry = 4'(e);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      s2_valid <= 1'b0;
    end else if (s2_free) begin
      s2_valid <= s1_out;
    end
  end

  rob_clock_gate u_s2_gate (
    .clk         (clk),
    .enable      (s2_free),
    .test_enable (scan_enable),
    .gated_clk   (s2_clk)
  );

  always_ff @(posedge s2_clk) begin
    s2_q <= s1_q;
  end

  always_ff @(posedge clk) begin
    if (s2_free) begin
      s2_flags <= s1_flags & ~release_stage;
    end else begin
      s2_flags <= flags_now;
    end
  end

  // Register the parked tag
  // A tag that parks joins the wait one cycle later, through these registers, and
  // is checked against that cycle's release like every parked tag, which is
  // looked up here a cycle ahead. Its wait index is written in that cycle too.
  // The lookup ignores flushes, because a parked read waits only on an entry of
  // its own channel and a flush clears its parked flag first.
  always_ff @(posedge clk) begin
    if (reset) begin
      park_valid <= 1'b0;
    end else begin
      park_valid <= park;
    end
  end

  always_ff @(posedge clk) begin
    park_tag     <= s2_q.tag;
    park_wait    <= park_entry;
    park_release <= release_raw[park_entry];
  end

  assign command_valid   = push;
  assign command_channel = s2_q.channel;
  assign command_atomic  = s2_q.atomic;
  assign command_line    = s2_q.line;
  assign command_tag     = s2_q.tag;

  // Update every tag
  // A channel reset selects the last level of each tag's update, because the
  // flush arrives late and reaches every tag. Each quarter of the tags reads its
  // own copy of the flush. The acceptance record carries the
  // flush of the acceptance cycle in its kind. A tag counts as allocated from the
  // cycle after the pool first offers it, so that the pool masks only its offers,
  // and whatever a flush writes into an offered tag is replaced at acceptance.
  for (genvar t = 0; t < 128; t++) begin : g_tag
    logic offered;
    logic hit;
    logic hit_single;
    logic hit_error;
    logic hit_held;
    logic flush;
    logic live;
    logic waiting;
    logic [3:0] quad;
    logic wake;
    logic unheld;

    assign offered    = offer_group[t / 16] && offer_member[t / 32][t % 16];
    assign hit        = accept_group[t / 16] && accept_member[t % 16];
    assign hit_single = accept_single_group[t / 16] && accept_member[t % 16];
    assign hit_error  = accept_error_group[t / 16] && accept_member[t % 16];
    assign hit_held   = accept_held_group[t / 16] && accept_member[t % 16];
    assign flush      = tag_flush[t / 32][channel[t]];
    assign live       = allocated[t] && !complete[t];
    assign waiting    = parked[t] || (parking[t] && !complete[t]);
    assign quad       = release_tags[t / 32][4 * wait_entry[t][3:2] +: 4];
    assign wake       = (parked[t] && quad[wait_entry[t][1:0]])
                     || (parking[t] && !complete[t] && park_release);
    assign unheld     = held[t] && !held_release[channel[t]];

    always_ff @(posedge clk) begin
      if (reset) begin
        allocated[t]  <= 1'b0;
        complete[t]   <= 1'b0;
        error[t]      <= 1'b0;
        single[t]     <= 1'b0;
        parked[t]     <= 1'b0;
        redispatch[t] <= 1'b0;
        held[t]       <= 1'b0;
      end else if (flush) begin
        allocated[t]  <= offered || hit || (allocated[t] && !free_hit[t]);
        complete[t]   <= hit || allocated[t] || complete[t] || done_hit[t];
        error[t]      <= hit || live || error[t];
        single[t]     <= hit || live || single[t];
        parked[t]     <= !hit && !live && waiting && !wake;
        redispatch[t] <= !hit && !live && (redispatch[t] || wake) && !pick_hit[t];
        held[t]       <= (hit && (hit_held || !hit_error)) || (!hit && (unheld || live));
      end else if (hit) begin
        allocated[t]  <= 1'b1;
        complete[t]   <= hit_error;
        error[t]      <= hit_error;
        single[t]     <= hit_single;
        parked[t]     <= 1'b0;
        redispatch[t] <= 1'b0;
        held[t]       <= hit_held;
      end else begin
        allocated[t]  <= offered || (allocated[t] && !free_hit[t]);
        complete[t]   <= complete[t] || done_hit[t];
        parked[t]     <= waiting && !wake;
        redispatch[t] <= (redispatch[t] || wake) && !pick_hit[t];
        held[t]       <= unheld;
      end
    end

    // Write the channel of the offered tags
    // A tag in one of the pool's offers is not in use, so its channel is written
    // in every cycle and holds the accepted request's channel by the acceptance
    // record.
    always_ff @(posedge clk) begin
      if (offered) begin
        channel[t] <= offer_channel;
      end
      if (parking[t]) begin
        wait_entry[t] <= park_wait;
      end
    end


  end

  // Check the tag updates
  always_ff @(posedge clk) begin
    if (checks && !reset) begin
      if (accept_valid) begin
        assert (allocated[accept_tag] && !parked[accept_tag] && !redispatch[accept_tag]);
        assert (channel[accept_tag] == accept_channel);
      end
      if (pick_valid) begin
        assert (pick_group == 8'd1 << pick_tag[6:4] && pick_member == 16'd1 << pick_tag[3:0]);
      end
      if (park) begin
        assert (allocated[s2_q.tag] && !complete[s2_q.tag] && !parked[s2_q.tag]);
      end
      if (free_valid) begin
        assert (allocated[free_tag] && complete[free_tag]);
      end
      assert (!(again_take && !again_valid));
    end
  end

endmodule
