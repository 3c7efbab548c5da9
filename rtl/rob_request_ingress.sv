// Host request ingress

module rob_request_ingress (
  input  logic         clk,
  input  logic         reset,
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
  output logic         pool_take,

  // Acceptance record
  output logic         accept_valid,
  output logic [6:0]   accept_tag,
  output logic [2:0]   accept_stream,
  output logic [1:0]   accept_channel,
  output logic         accept_reserved,
  output logic         accept_atomic,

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

  request_t   incoming;
  request_t   main_q;
  request_t   skid_q;
  logic       main_valid;
  logic       skid_valid;
  logic       ready_q;

  logic       cas_pending;
  logic [63:0] cas_compare;

  logic       main_cas_first;
  logic       main_reserved;
  logic       main_atomic;
  logic [1:0] main_channel;
  logic       take;
  logic       main_free;
  logic       main_pop;
  logic       accept;
  logic       skid_valid_next;
  logic       atomic_busy;

  accepted_t  slot_q [2];
  logic [1:0] slot_valid;
  accepted_t  pushed;
  logic       push;
  logic       keep0;
  logic       keep1;
  logic       slot_ready;

  assign incoming = '{
    opcode:  host_req_opcode,
    addr:    host_req_addr,
    tag:     host_req_tag,
    stream:  host_req_stream,
    operand: host_req_operand
  };

  // Hash the line
  always_comb begin
    main_channel = '0;
    for (int i = 0; i < 20; i++) begin
      main_channel = main_channel ^ main_q.addr[6 + 2 * i +: 2];
    end
  end

  // Classify the main request
  assign main_cas_first = main_q.opcode == OpcodeCas && !cas_pending;
  assign main_reserved  = main_q.opcode > OpcodeCas;
  assign main_atomic    = main_q.opcode != OpcodeRead && !main_reserved;
  assign atomic_busy    = search_atomic || (slot_valid[0] && slot_q[0].atomic) || (slot_valid[1] && slot_q[1].atomic);

  // Accept from registers only
  assign accept = main_valid && !main_cas_first && pool_valid
               && (main_reserved || (slot_ready && !(main_atomic && atomic_busy)));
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
  always_ff @(posedge clk) begin
    if (reset) begin
      accept_valid <= 1'b0;
    end else begin
      accept_valid <= accept;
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
    accept_stream   <= main_q.stream;
    accept_channel  <= main_channel;
    accept_reserved <= main_reserved;
    accept_atomic   <= main_atomic;
    accept_row      <= {1'b0, main_q.opcode, main_q.addr[5:3], main_q.tag, main_q.addr[45:6]};
  end

  // Hold the atomic operand
  // Only one atomic may be between acceptance and its command queue, because its
  // operand waits here and not in the search pipeline.
  rob_clock_gate u_atomic_gate (
    .clk         (clk),
    .enable      (accept && main_atomic),
    .test_enable (scan_enable),
    .gated_clk   (atomic_clk)
  );

  always_ff @(posedge atomic_clk) begin
    atomic_op   <= main_q.opcode;
    atomic_word <= main_q.addr[5:3];
    if (main_q.opcode == OpcodeCas) begin
      atomic_operand <= {main_q.operand, cas_compare};
    end else begin
      atomic_operand <= {64'd0, main_q.operand};
    end
  end

  // Queue requests for S1
  // A request of a flushing channel is dropped in the cycle in which the flush
  // fails its tag, so that no stage passes it on after the flush.
  assign push   = accept && !main_reserved;
  assign pushed = '{tag: pool_tag, line: main_q.addr[45:6], channel: main_channel, atomic: main_atomic};

  assign new_valid   = slot_valid[0] && !chan_flush[slot_q[0].channel];
  assign new_tag     = slot_q[0].tag;
  assign new_line    = slot_q[0].line;
  assign new_channel = slot_q[0].channel;
  assign new_atomic  = slot_q[0].atomic;

  assign keep0 = slot_valid[0] && !chan_flush[slot_q[0].channel] && !new_take;
  assign keep1 = slot_valid[1] && !chan_flush[slot_q[1].channel];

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

  always_ff @(posedge clk) begin
    if (!keep0) begin
      slot_q[0] <= keep1 ? slot_q[1] : pushed;
    end
    if (!(keep0 && keep1)) begin
      slot_q[1] <= pushed;
    end
  end

  // Check the queue and the pool
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(keep0 && keep1 && push));
      assert (!(new_take && !new_valid));
      if (accept) begin
        assert (pool_valid);
      end
    end
  end

endmodule
