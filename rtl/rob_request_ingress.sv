// Host request ingress

module rob_request_ingress (
  input  logic         clk,
  input  logic         reset,
  input  logic         checks,
  input  logic         scan_enable,
  input  logic [3:0]   chan_flush,

  // Host requests
  input  logic         host_req_valid,
  output logic         host_req_ready,
  input  logic [3:0]   host_req_opcode,
  input  logic [45:0]  host_req_addr,
  input  logic [15:0]  host_req_tag,
  input  logic [2:0]   host_req_stream,
  input  logic [63:0]  host_req_operand,

  // Tag pool
  input  logic         pool_valid,
  input  logic [6:0]   pool_tag,
  input  logic [7:0]   pool_group,
  input  logic [15:0]  pool_member,
  output logic         pool_take,

  // Acceptance record
  output logic         accept_valid,
  output logic [6:0]   accept_tag,
  output logic [2:0]   accept_stream,
  output logic [1:0]   accept_channel,
  output logic [7:0]   accept_group,
  output logic [7:0]   accept_single_group,
  output logic [7:0]   accept_error_group,
  output logic [7:0]   accept_held_group,
  output logic [15:0]  accept_member,
  output logic [1:0]   offer_channel,

  // Tag-table row
  output logic [63:0]  accept_row,

  // Requests toward S1
  output logic         new_valid,
  output logic [6:0]   new_tag,
  output logic [39:0]  new_line,
  output logic [1:0]   new_channel,
  output logic         new_atomic,
  input  logic         new_take,
  input  logic         search_atomic,

  // Atomic operand
  output logic [3:0]   atomic_op,
  output logic [2:0]   atomic_word,
  output logic [127:0] atomic_operand
);

  localparam logic [3:0] OpcodeRead = 4'h0;
  localparam logic [3:0] OpcodeCas  = 4'hA;

  typedef struct packed {
    logic [3:0]  opcode;
    logic [45:0] addr;
    logic [15:0] tag;
    logic [2:0]  stream;
    logic [63:0] operand;
    logic [1:0][1:0] fold;
    logic        cas;
    logic        reserved;
    logic        atomic;
  } request_t;

  typedef struct packed {
    logic [6:0]  tag;
    logic [39:0] line;
    logic [1:0]  channel;
    logic        atomic;
  } accepted_t;

  logic       skid_clk;
  logic       main_clk;
  logic       compare_clk;
  logic       accept_clk;
  logic       atomic_clk;
  logic       slot0_clk;
  logic       slot1_clk;

  request_t   incoming;
  request_t   main_q;
  request_t   skid_q;
  logic       main_valid;
  logic       skid_valid;
  logic       ready_q;

  logic       cas_pending;
  logic [63:0] cas_compare;

  logic       main_cas_first;
  logic       main_failed;
  logic       main_atomic;
  logic [1:0] main_channel;
  logic       take;
  logic       main_free;
  logic       main_pop;
  logic       accept;
  logic       skid_valid_next;
  logic       atomic_busy;
  logic [1:0][1:0] host_fold;
  logic       accept_flush;
  logic [1:0] skid_channel;
  logic       skid_flushed;
  logic       main_flushed;
  logic       skid_flush_seen;
  logic       main_flush_seen;

  accepted_t  slot0_q;
  accepted_t  slot1_q;
  logic [1:0] slot_valid;
  logic [1:0] slot_dead;
  logic       slot1_live;
  accepted_t  pushed;
  logic       push;
  logic       keep0;
  logic       keep1;
  logic       slot_ready;

  // Classify and hash at the port
  // The opcode is decoded and the line hash folded in two halves from the inputs,
  // and both are registered with the request, because the acceptance decision
  // and its fan-out leave no time for them behind main_q.
  always_comb begin
    for (int f = 0; f < 2; f++) begin
      host_fold[f] = '0;
      for (int i = 0; i < 10; i++) begin
        host_fold[f] = host_fold[f] ^ host_req_addr[6 + 20 * f + 2 * i +: 2];
      end
    end
  end

  assign incoming = '{
    opcode:   host_req_opcode,
    addr:     host_req_addr,
    tag:      host_req_tag,
    stream:   host_req_stream,
    operand:  host_req_operand,
    fold:     host_fold,
    cas:      host_req_opcode == OpcodeCas,
    reserved: host_req_opcode > OpcodeCas,
    atomic:   host_req_opcode != OpcodeRead && host_req_opcode <= OpcodeCas
  };

  assign main_channel   = main_q.fold[0] ^ main_q.fold[1];
  assign offer_channel  = main_channel;
  assign main_cas_first = main_q.cas && !cas_pending;
  assign main_failed    = main_q.reserved || main_flushed;
  assign main_atomic    = main_q.atomic;
  assign atomic_busy    = search_atomic || (slot_valid[0] && slot0_q.atomic) || (slot_valid[1] && slot1_q.atomic);

  // Accept from registers only
  assign accept = main_valid && !main_cas_first && pool_valid
               && (main_failed || (slot_ready && !(main_atomic && atomic_busy)));
  assign main_pop  = main_valid && (main_cas_first || accept);
  assign pool_take = accept;

  // Capture the port
  // The skid register takes a transfer that arrives while the main register is
  // held, so that ready comes from a register and not from this cycle's inputs.
  assign host_req_ready = ready_q;
  assign take           = host_req_valid && ready_q;
  assign main_free      = !main_valid || main_pop;

  always_comb begin
    if (skid_valid) begin
      skid_valid_next = !main_pop;
    end else begin
      skid_valid_next = take && !main_free;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
      ready_q    <= 1'b0;
    end else begin
      main_valid <= skid_valid || (main_valid && !main_pop) || take;
      skid_valid <= skid_valid_next;
      ready_q    <= !skid_valid_next;
    end
  end

  rob_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (ready_q),
    .test_enable (scan_enable),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_q <= incoming;
  end

  rob_clock_gate u_main_gate (
    .clk         (clk),
    .enable      (main_free),
    .test_enable (scan_enable),
    .gated_clk   (main_clk)
  );

  always_ff @(posedge main_clk) begin
    main_q <= skid_valid ? skid_q : incoming;
  end

  // Mark requests that wait through a flush
  // A request that sits in the input registers in a cycle in which its channel
  // is flushed fails at acceptance like a reserved opcode, so that no request
  // accepted during a channel reset reaches the channel, whatever held it.
  assign skid_channel    = skid_q.fold[0] ^ skid_q.fold[1];
  assign skid_flush_seen = skid_valid && (skid_flushed || chan_flush[skid_channel]);
  assign main_flush_seen = main_flushed || chan_flush[main_channel];

  always_ff @(posedge clk) begin
    if (reset) begin
      skid_flushed <= 1'b0;
      main_flushed <= 1'b0;
    end else begin
      skid_flushed <= skid_flush_seen;
      main_flushed <= main_free ? skid_flush_seen : main_flush_seen;
    end
  end

  // Hold the CAS compare value
  always_ff @(posedge clk) begin
    if (reset) begin
      cas_pending <= 1'b0;
    end else if (main_pop) begin
      cas_pending <= main_cas_first;
    end
  end

  rob_clock_gate u_compare_gate (
    .clk         (clk),
    .enable      (main_pop && main_cas_first),
    .test_enable (scan_enable),
    .gated_clk   (compare_clk)
  );

  always_ff @(posedge compare_clk) begin
    cas_compare <= main_q.operand;
  end

  // Record the acceptance
  // The tag is also kept decoded in two parts, with the group part once for
  // every request and once for each kind of completion, so that the per-tag
  // writes that follow need no wide fan-out of accept_tag or kind. A request
  // accepted while its channel is flushed fails, because the slots drop it.
  assign accept_flush = chan_flush[main_channel];

  always_ff @(posedge clk) begin
    if (reset) begin
      accept_valid        <= 1'b0;
      accept_group        <= '0;
      accept_single_group <= '0;
      accept_error_group  <= '0;
      accept_held_group   <= '0;
    end else begin
      accept_valid        <= accept;
      accept_group        <= accept ? pool_group : '0;
      accept_single_group <= accept && (main_failed || main_atomic || accept_flush) ? pool_group : '0;
      accept_error_group  <= accept && (main_failed || accept_flush) ? pool_group : '0;
      accept_held_group   <= accept && !main_failed && accept_flush ? pool_group : '0;
    end
  end

  rob_clock_gate u_accept_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_enable),
    .gated_clk   (accept_clk)
  );

  always_ff @(posedge accept_clk) begin
    accept_tag      <= pool_tag;
    accept_member   <= pool_member;
    accept_stream   <= main_q.stream;
    accept_channel  <= main_channel;
    accept_row      <= {1'b0, main_q.opcode, main_q.addr[5:3], main_q.tag, main_q.addr[45:6]};
  end

  // Hold the atomic operand
  // Only one atomic may be between acceptance and its command queue, because its
  // operand waits here and not in the search pipeline. The upper half always
  // takes the operand, which only a compare-and-swap reads, as its swap value.
  // An atomic failed by a flush is accepted without that wait, so it leaves the
  // registers alone.
  rob_clock_gate u_atomic_gate (
    .clk         (clk),
    .enable      (accept && main_atomic && !main_flushed),
    .test_enable (scan_enable),
    .gated_clk   (atomic_clk)
  );

  always_ff @(posedge atomic_clk) begin
    atomic_op              <= main_q.opcode;
    atomic_word            <= main_q.addr[5:3];
    atomic_operand[127:64] <= main_q.operand;
    if (main_q.opcode == OpcodeCas) begin
      atomic_operand[63:0] <= cas_compare;
    end else begin
      atomic_operand[63:0] <= main_q.operand;
    end
  end

  // Queue requests for S1
  // A request of a flushing channel is marked dead in the slots at the next edge
  // and dropped from there, so that the drop decision starts at a register. Its
  // tag fails in the same cycles.
  assign push   = accept && !main_failed;
  assign pushed = '{tag: pool_tag, line: main_q.addr[45:6], channel: main_channel, atomic: main_atomic};

  assign new_valid   = slot_valid[0] && !slot_dead[0];
  assign new_tag     = slot0_q.tag;
  assign new_line    = slot0_q.line;
  assign new_channel = slot0_q.channel;
  assign new_atomic  = slot0_q.atomic;

  assign keep0 = slot_valid[0] && !slot_dead[0] && !new_take;
  assign keep1 = slot1_live;

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_valid <= '0;
      slot_ready <= 1'b0;
    end else begin
      slot_valid[0] <= keep0 || keep1 || push;
      slot_valid[1] <= (keep0 && keep1) || ((keep0 || keep1) && push);
      slot_ready    <= !((keep0 && keep1) || ((keep0 || keep1) && push));
    end
  end

  // Keep the second slot's live flag as a register of its own, because it selects
  // the data of the first slot across its whole width.
  always_ff @(posedge clk) begin
    if (reset) begin
      slot1_live <= 1'b0;
    end else if (keep0 && keep1) begin
      slot1_live <= !chan_flush[slot1_q.channel];
    end else begin
      slot1_live <= (keep0 || keep1) && push && !chan_flush[main_channel];
    end
  end

  always_ff @(posedge clk) begin
    if (keep0) begin
      slot_dead[0] <= chan_flush[slot0_q.channel];
    end else if (keep1) begin
      slot_dead[0] <= chan_flush[slot1_q.channel];
    end else begin
      slot_dead[0] <= chan_flush[main_channel];
    end
    if (keep0 && keep1) begin
      slot_dead[1] <= chan_flush[slot1_q.channel];
    end else begin
      slot_dead[1] <= chan_flush[main_channel];
    end
  end

  // Gate the slot registers
  // The late keep decision drives one clock gate for each slot.
  rob_clock_gate u_slot0_gate (
    .clk         (clk),
    .enable      (!keep0),
    .test_enable (scan_enable),
    .gated_clk   (slot0_clk)
  );

  rob_clock_gate u_slot1_gate (
    .clk         (clk),
    .enable      (!(keep0 && keep1)),
    .test_enable (scan_enable),
    .gated_clk   (slot1_clk)
  );

  always_ff @(posedge slot0_clk) begin
    slot0_q <= keep1 ? slot1_q : pushed;
  end

  always_ff @(posedge slot1_clk) begin
    slot1_q <= pushed;
  end

  // Check the queue and the pool
  always_ff @(posedge clk) begin
    if (checks && !reset) begin
      assert (!(keep0 && keep1 && push));
      assert (slot1_live == (slot_valid[1] && !slot_dead[1]));
      assert (!(new_take && !new_valid));
      if (accept) begin
        assert (pool_valid);
      end
    end
  end

endmodule
