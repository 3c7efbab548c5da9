// Parked tags at reuse

module tag_park (
  input  logic             clk,
  input  logic             reset,
  input  logic [3:0]       channel_reset,

  // Host requests
  input  logic             host_req_valid,
  input  logic [3:0]       host_req_opcode,
  input  logic [45:0]      host_req_addr,
  input  logic [15:0]      host_req_tag,
  input  logic [2:0]       host_req_stream,
  input  logic [63:0]      host_req_operand,

  // Return side and completion
  input  logic [3:0]       line_done_valid,
  input  logic [3:0][6:0]  line_done_tag,
  input  logic [3:0]       ret_path_empty,
  input  logic             free_valid,
  input  logic [6:0]       free_tag,
  input  logic             tt_cpl_read,

  // Tracker and partitions
  input  logic [15:0]      search_match,
  input  logic [3:0]       wack_valid,
  input  logic [3:0][3:0]  wack_entry,
  input  logic [15:0]      entry_held,
  input  logic [15:0]      entry_due,
  input  logic [3:0]       ret_idle,
  input  logic [3:0]       write_command,
  input  logic [3:0]       write_claim,
  input  logic [3:0]       write_route,
  input  logic [3:0]       write_entry,
  input  logic             beat_valid,
  input  logic [1:0]       beat_channel,
  input  logic [3:0]       cmd_credit,
  input  logic [3:0]       wdata_credit
);

  // Mutated tag, which PARK_TAG overrides
`ifdef PARK_TAG
  localparam int Tag = `PARK_TAG;
`else
  localparam int Tag = 73;
`endif

  logic [3:0]      chan_flush;
  logic [3:0][3:0] flush_count;
  logic [3:0]      flush_tail;
  logic [3:0][3:0] tag_flush_tail;
  logic [3:0][3:0] tag_flush;

  logic            pool_valid;
  logic [6:0]      pool_tag;
  logic [7:0]      pool_group;
  logic [15:0]     pool_member;
  logic            pool_take;
  logic [7:0]      offer_group;
  logic [3:0][15:0] offer_member;
  logic            accept_valid;
  logic [6:0]      accept_tag;
  logic [1:0]      accept_channel;
  logic [7:0]      accept_group;
  logic [7:0]      accept_single_group;
  logic [7:0]      accept_error_group;
  logic [7:0]      accept_held_group;
  logic [15:0]     accept_member;
  logic [1:0]      offer_channel;
  logic            new_valid;
  logic [6:0]      new_tag;
  logic [39:0]     new_line;
  logic [1:0]      new_channel;
  logic            new_atomic;
  logic            new_take;
  logic            search_atomic;
  logic [3:0]      atomic_op;
  logic [2:0]      atomic_word;
  logic [127:0]    atomic_operand;

  logic [127:0]    tag_complete;
  logic [127:0]    tag_free;
  logic [127:0]    tag_redispatch;
  logic [15:0]     release_mask;
  logic [3:0]      stage_flush;
  logic            pick_failed;
  logic            again_valid;
  logic            again_pending;
  logic            again_source;
  logic [6:0]      again_tag;
  logic [39:0]     again_line;
  logic [1:0]      again_channel;
  logic            again_take;
  logic            pick_valid;
  logic [6:0]      pick_tag;
  logic [7:0]      pick_group;
  logic [15:0]     pick_member;
  logic [3:0]      command_room;
  logic [3:0]      operand_busy;
  logic            command_valid;
  logic [1:0]      command_channel;
  logic            command_atomic;
  logic [39:0]     command_line;
  logic [6:0]      command_tag;
  logic            tt_read;
  logic [6:0]      tt_read_addr;
  logic [63:0]     tt_rdata;

  // Stretch each channel flush as the top does
  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (channel_reset[k]) begin
        flush_count[k] <= 4'd8;
      end else if (flush_count[k] != 4'd0) begin
        flush_count[k] <= flush_count[k] - 4'd1;
      end
      flush_tail[k] <= channel_reset[k] || flush_count[k] > 4'd1;
      for (int q = 0; q < 4; q++) begin
        tag_flush_tail[q][k] <= channel_reset[k] || flush_count[k] > 4'd1;
      end
    end
  end

  assign chan_flush = channel_reset | flush_tail;

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      tag_flush[q] = channel_reset | tag_flush_tail[q];
    end
  end

  rob_request_ingress u_request_ingress (
    .clk                 (clk),
    .reset               (reset),
    .checks              (1'b0),
    .scan_enable         (1'b0),
    .chan_flush          (chan_flush),
    .host_req_valid      (host_req_valid),
    .host_req_ready      (),
    .host_req_opcode     (host_req_opcode),
    .host_req_addr       (host_req_addr),
    .host_req_tag        (host_req_tag),
    .host_req_stream     (host_req_stream),
    .host_req_operand    (host_req_operand),
    .pool_valid          (pool_valid),
    .pool_tag            (pool_tag),
    .pool_group          (pool_group),
    .pool_member         (pool_member),
    .pool_take           (pool_take),
    .accept_valid        (accept_valid),
    .accept_tag          (accept_tag),
    .accept_stream       (),
    .accept_channel      (accept_channel),
    .accept_group        (accept_group),
    .accept_single_group (accept_single_group),
    .accept_error_group  (accept_error_group),
    .accept_held_group   (accept_held_group),
    .accept_member       (accept_member),
    .offer_channel       (offer_channel),
    .accept_row          (),
    .new_valid           (new_valid),
    .new_tag             (new_tag),
    .new_line            (new_line),
    .new_channel         (new_channel),
    .new_atomic          (new_atomic),
    .new_take            (new_take),
    .search_atomic       (search_atomic),
    .atomic_op           (atomic_op),
    .atomic_word         (atomic_word),
    .atomic_operand      (atomic_operand)
  );

  rob_tag_pool u_tag_pool (
    .clk          (clk),
    .reset        (reset),
    .scan_enable  (1'b0),
    .tag_free     (tag_free),
    .take         (pool_take),
    .pool_valid   (pool_valid),
    .pool_tag     (pool_tag),
    .pool_group   (pool_group),
    .pool_member  (pool_member),
    .offer_group  (offer_group),
    .offer_member (offer_member)
  );

  rob_tag_state u_tag_state (
    .clk                 (clk),
    .reset               (reset),
    .checks              (1'b0),
    .scan_enable         (1'b0),
    .chan_flush          (chan_flush),
    .tag_flush           (tag_flush),
    .accept_valid        (accept_valid),
    .accept_tag          (accept_tag),
    .accept_group        (accept_group),
    .accept_single_group (accept_single_group),
    .accept_error_group  (accept_error_group),
    .accept_held_group   (accept_held_group),
    .accept_member       (accept_member),
    .accept_channel      (accept_channel),
    .offer_group         (offer_group),
    .offer_member        (offer_member),
    .offer_channel       (offer_channel),
    .line_done_valid     (line_done_valid),
    .line_done_tag       (line_done_tag),
    .free_valid          (free_valid),
    .free_tag            (free_tag),
    .ret_path_empty      (ret_path_empty),
    .wack_valid          (wack_valid),
    .wack_entry          (wack_entry),
    .ret_idle            (ret_idle),
    .ack_mask            (),
    .entry_held          (entry_held),
    .entry_due           (entry_due),
    .tag_complete        (tag_complete),
    .tag_error           (),
    .tag_single          (),
    .tag_free            (tag_free),
    .tag_redispatch      (tag_redispatch),
    .release_mask        (release_mask),
    .stage_flush         (stage_flush),
    .pick_failed         (pick_failed),
    .new_valid           (new_valid),
    .new_tag             (new_tag),
    .new_line            (new_line),
    .new_channel         (new_channel),
    .new_atomic          (new_atomic),
    .new_take            (new_take),
    .again_valid         (again_valid),
    .again_pending       (again_pending),
    .again_source        (again_source),
    .again_tag           (again_tag),
    .again_line          (again_line),
    .again_channel       (again_channel),
    .again_take          (again_take),
    .pick_valid          (pick_valid),
    .pick_tag            (pick_tag),
    .pick_group          (pick_group),
    .pick_member         (pick_member),
    .search_line         (),
    .search_all          (),
    .search_match        (search_match),
    .search_atomic       (search_atomic),
    .command_room        (command_room),
    .write_claim         (write_claim),
    .operand_busy        (operand_busy),
    .command_valid       (command_valid),
    .command_channel     (command_channel),
    .command_atomic      (command_atomic),
    .command_line        (command_line),
    .command_tag         (command_tag)
  );

  rob_dispatch u_dispatch (
    .clk             (clk),
    .reset           (reset),
    .checks          (1'b0),
    .scan_enable     (1'b0),
    .chan_flush      (chan_flush),
    .stage_flush     (stage_flush),
    .command_valid   (command_valid),
    .command_channel (command_channel),
    .command_atomic  (command_atomic),
    .command_line    (command_line),
    .command_tag     (command_tag),
    .atomic_op       (atomic_op),
    .atomic_word     (atomic_word),
    .atomic_operand  (atomic_operand),
    .command_room    (command_room),
    .operand_busy    (operand_busy),
    .beat_valid      (beat_valid),
    .beat_channel    (beat_channel),
    .beat_data       (128'd0),
    .write_command   (write_command),
    .write_claim     (write_claim),
    .write_route     (write_route),
    .write_line      (40'd0),
    .write_entry     (write_entry),
    .beat_room       (),
    .cmd_credit      (cmd_credit),
    .wdata_credit    (wdata_credit),
    .cmd_valid       (),
    .cmd_kind        (),
    .cmd_line        (),
    .cmd_tag         (),
    .cmd_op          (),
    .cmd_word        (),
    .cmd_operand     (),
    .wdata_valid     (),
    .wdata_data      (),
    .tag_redispatch  (tag_redispatch),
    .pick_failed     (pick_failed),
    .pick_valid      (pick_valid),
    .pick_tag        (pick_tag),
    .pick_group      (pick_group),
    .pick_member     (pick_member),
    .tt_cpl_read     (tt_cpl_read),
    .tt_read         (tt_read),
    .tt_read_addr    (tt_read_addr),
    .tt_rdata        (tt_rdata),
    .again_valid     (again_valid),
    .again_pending   (again_pending),
    .again_source    (again_source),
    .again_tag       (again_tag),
    .again_line      (again_line),
    .again_channel   (again_channel),
    .again_take      (again_take)
  );

  // Keep the tag table by channel alone
  // The re-dispatch read needs only the row's channel, which is the fold of its
  // line, so each row holds the accepted channel and returns it in bits 1:0.
  logic [127:0][1:0] table_channel;
  logic [1:0]        table_read;

  always_ff @(posedge clk) begin
    if (accept_valid) begin
      table_channel[accept_tag] <= accept_channel;
    end
    if (tt_read) begin
      table_read <= table_channel[tt_read_addr];
    end
  end

  assign tt_rdata = {62'd0, table_read};

  // Start from the reset
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (reset);
    end
  end

  // Track accepted tags and their issued reads
  // A tag is in use from acceptance until it is freed. Its read is outstanding
  // from the cycle S2 sends it until a line completion names it, and a new
  // acceptance or a port reset ends what was left of an older read.
  logic [127:0] in_use;
  logic [127:0] outstanding;

  always_ff @(posedge clk) begin
    if (reset) begin
      in_use      <= '0;
      outstanding <= '0;
    end else begin
      if (free_valid) begin
        in_use[free_tag] <= 1'b0;
      end
      for (int k = 0; k < 4; k++) begin
        if (line_done_valid[k]) begin
          outstanding[line_done_tag[k]] <= 1'b0;
        end
      end
      if (command_valid) begin
        outstanding[command_tag] <= 1'b1;
      end
      if (accept_valid) begin
        in_use[accept_tag]      <= 1'b1;
        outstanding[accept_tag] <= 1'b0;
      end
    end
  end

  // Free only tags in use and complete
  always_comb begin
    if (started && free_valid) begin
      assume (in_use[free_tag] && tag_complete[free_tag]);
    end
  end

  // Complete only outstanding reads (left out with NO_PROTOCOL)
`ifndef NO_PROTOCOL
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      if (started && line_done_valid[k]) begin
        assume (outstanding[line_done_tag[k]]);
      end
    end
  end
`endif

  // Check the invariants for k-induction (PARK_INVARIANTS)
  // A request of a tag stands in at most one place, and a request that is still
  // to be sent belongs to a tag in use, not complete, with no read outstanding,
  // neither parked nor marked for re-dispatch. A request in the request slots may
  // belong to the tag accepted in this cycle, which is marked in use at its end.
`ifdef PARK_INVARIANTS
  localparam int Places = 7;

  logic [Places-1:0]      place_valid;
  logic [Places-1:0][6:0] place_tag;
  logic [Places-1:0][1:0] place_channel;
  logic [3:0][6:0]        lane_tag;

  // Collect the places of a request
  always_comb begin
    place_valid[0]   = u_request_ingress.slot_valid[0] && !u_request_ingress.slot_dead[0];
    place_tag[0]     = u_request_ingress.slot0_q.tag;
    place_channel[0] = u_request_ingress.slot0_q.channel;
    place_valid[1]   = u_request_ingress.slot1_live;
    place_tag[1]     = u_request_ingress.slot1_q.tag;
    place_channel[1] = u_request_ingress.slot1_q.channel;
    place_valid[2]   = u_tag_state.s1_valid && !u_tag_state.stage_flush[u_tag_state.s1_q.channel];
    place_tag[2]     = u_tag_state.s1_q.tag;
    place_channel[2] = u_tag_state.s1_q.channel;
    place_valid[3]   = u_tag_state.s2_valid && !u_tag_state.stage_flush[u_tag_state.s2_q.channel];
    place_tag[3]     = u_tag_state.s2_q.tag;
    place_channel[3] = u_tag_state.s2_q.channel;
    place_valid[4]   = u_tag_state.park_valid && !u_tag_state.complete[u_tag_state.park_tag];
    place_tag[4]     = u_tag_state.park_tag;
    place_channel[4] = u_tag_state.channel[u_tag_state.park_tag];
    place_valid[5]   = u_dispatch.slot_state != 2'd0 && !u_tag_state.complete[u_dispatch.pick_tag];
    place_tag[5]     = u_dispatch.pick_tag;
    place_channel[5] = u_tag_state.channel[u_dispatch.pick_tag];
    place_valid[6]   = u_dispatch.again_pending && !u_tag_state.stage_flush[u_dispatch.again_channel];
    place_tag[6]     = u_dispatch.again_tag;
    place_channel[6] = u_dispatch.again_channel;
  end

  // Encode the offer of each pool lane
  always_comb begin
    for (int l = 0; l < 4; l++) begin
      lane_tag[l] = {2'(l), u_tag_pool.lane_group[l][1], 4'd0};
      for (int m = 0; m < 16; m++) begin
        if (u_tag_pool.lane_member[l][m]) begin
          lane_tag[l][3:0] = lane_tag[l][3:0] | 4'(m);
        end
      end
    end
  end

  always_comb begin
    if (started) begin
      // Check the flush copies and the control encodings
      for (int q = 0; q < 4; q++) begin
        assert (tag_flush_tail[q] == flush_tail);
      end
      assert (u_dispatch.slot_state != 2'd3);
      assert (u_dispatch.again_source == u_dispatch.again_pending);
      assert (!(u_dispatch.slot_state == 2'd2 && u_dispatch.again_pending));
      assert (u_request_ingress.slot1_live == (u_request_ingress.slot_valid[1] && !u_request_ingress.slot_dead[1]));

      // Check the pool's offers
      for (int l = 0; l < 4; l++) begin
        if (u_tag_pool.lane_valid[l]) begin
          assert ($countones(u_tag_pool.lane_group[l]) == 1 && $countones(u_tag_pool.lane_member[l]) == 1);
          assert (!in_use[lane_tag[l]] && !(accept_valid && accept_tag == lane_tag[l]));
          assert (u_tag_pool.lane_fresh[l] || u_tag_state.allocated[lane_tag[l]]);
        end else begin
          assert (!u_tag_pool.lane_fresh[l]);
        end
      end

      // Check the acceptance record
      if (accept_valid) begin
        assert (accept_group == 8'd1 << accept_tag[6:4] && accept_member == 16'd1 << accept_tag[3:0]);
        assert (!in_use[accept_tag] && u_tag_state.allocated[accept_tag]);
        assert (u_tag_state.channel[accept_tag] == accept_channel);
      end else begin
        assert (accept_group == 8'd0);
      end
      assert (accept_single_group == 8'd0 || accept_single_group == accept_group);
      assert (accept_error_group == 8'd0 || accept_error_group == accept_group);
      assert (accept_held_group == 8'd0 || accept_held_group == accept_group);

      // Check the re-dispatch slot
      if (u_dispatch.slot_state != 2'd0) begin
        assert (pick_group == 8'd1 << pick_tag[6:4] && pick_member == 16'd1 << pick_tag[3:0]);
      end
      if (u_dispatch.slot_state == 2'd2 && !u_tag_state.complete[pick_tag]) begin
        assert (table_read == table_channel[pick_tag]);
      end

      // Check every tag's flags
      for (int t = 0; t < 128; t++) begin
        if (in_use[t]) begin
          assert (u_tag_state.allocated[t] && u_tag_state.channel[t] == table_channel[t]);
        end
        if (u_tag_state.parked[t]) begin
          assert (in_use[t] && !u_tag_state.complete[t] && !outstanding[t] && !u_tag_state.redispatch[t]);
        end
        if (u_tag_state.redispatch[t]) begin
          assert (in_use[t] && !u_tag_state.complete[t] && !outstanding[t]);
        end
      end

      // Check every place of a request
      for (int p = 0; p < Places; p++) begin
        if (place_valid[p]) begin
          assert ((in_use[place_tag[p]] && !outstanding[place_tag[p]] && !u_tag_state.complete[place_tag[p]])
                  || (p <= 1 && accept_valid && accept_tag == place_tag[p] && accept_error_group == 8'd0));
          assert (!u_tag_state.parked[place_tag[p]]);
          assert (!u_tag_state.redispatch[place_tag[p]] || (p == 5 && u_dispatch.slot_state == 2'd1));
          assert (place_channel[p] == u_tag_state.channel[place_tag[p]]);
          for (int r = p + 1; r < Places; r++) begin
            if (place_valid[r]) begin
              assert (place_tag[p] != place_tag[r]);
            end
          end
        end
      end
    end
  end
`endif

  // Compare mutant 98 with the RTL
  // In the flush branch the RTL parks no accepted tag, and the mutant parks it
  // when it is not live, waits and is not woken.
  logic mutant_differs;

  assign mutant_differs = u_tag_state.g_tag[Tag].flush && u_tag_state.g_tag[Tag].hit
                       && !u_tag_state.g_tag[Tag].live && u_tag_state.g_tag[Tag].waiting
                       && !u_tag_state.g_tag[Tag].wake;

  always_ff @(posedge clk) begin
    if (started && !reset) begin
      assert (!mutant_differs);
    end
  end

  // Reach the cases around the mutant (PARK_COVER)
  // The tag parks, and a completed tag is accepted again while its channel
  // flushes, so the protocol leaves both to the proof.
`ifdef PARK_COVER
  always_ff @(posedge clk) begin
    if (started && !reset) begin
      cover (u_tag_state.parked[Tag]);
      cover (u_tag_state.g_tag[Tag].flush && u_tag_state.g_tag[Tag].hit && !u_tag_state.g_tag[Tag].live);
    end
  end
`endif

endmodule
