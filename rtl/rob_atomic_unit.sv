// Atomic unit

module rob_atomic_unit (
  input  logic              clk,
  input  logic              reset,
  input  logic              discard,
  input  logic              port_reset,
  input  logic              checks,

  // Slot allocation
  input  logic              allocate,
  input  logic [1:0]        allocate_slot,
  input  logic [39:0]       allocate_line,
  input  logic [6:0]        allocate_tag,
  input  logic [3:0]        allocate_op,
  input  logic [2:0]        allocate_word,
  input  logic [127:0]      allocate_operand,

  // Slot state for the scheduler
  output logic [3:0]        slot_busy,
  output logic [3:0]        slot_write_issued,
  output logic [3:0][39:0]  slot_line,
  output logic [3:0][2:0]   slot_word,
  output logic [3:0][127:0] slot_data,
  output logic [3:0]        write_request,
  input  logic              write_issue,
  input  logic [1:0]        write_issue_slot,

  // Read beats and acknowledges
  input  logic              beat_valid,
  input  logic [1:0]        beat_slot,
  input  logic [1:0]        beat_index,
  input  logic              beat_last,
  input  logic [127:0]      beat_data,
  input  logic              ack_valid,
  input  logic [1:0]        ack_slot,
  output logic              ack_dropped,

  // Old value
  output logic              return_valid,
  output logic [6:0]        return_tag,
  output logic [63:0]       return_old,
  input  logic              return_taken,

  // Executed atomics, Gray count
  output logic [7:0]        atomics_gray
);

  localparam logic [3:0] OpAdd  = 4'h1;
  localparam logic [3:0] OpAnd  = 4'h2;
  localparam logic [3:0] OpOr   = 4'h3;
  localparam logic [3:0] OpXor  = 4'h4;
  localparam logic [3:0] OpSmin = 4'h5;
  localparam logic [3:0] OpSmax = 4'h6;
  localparam logic [3:0] OpUmin = 4'h7;
  localparam logic [3:0] OpUmax = 4'h8;
  localparam logic [3:0] OpSwap = 4'h9;
  localparam logic [3:0] OpCas  = 4'hA;

  logic [3:0][6:0]   slot_tag;
  logic [3:0][3:0]   slot_op;
  logic [3:0][127:0] slot_operand;
  logic [3:0][63:0]  slot_old;
  logic [3:0]        slot_acked;
  logic [3:0]        write_before_reset;
  logic [3:0]        return_pending;

  logic              capture;
  logic              alu_valid;
  logic [1:0]        alu_slot;
  logic              alu_half;
  logic [3:0]        alu_op;
  logic [63:0]       alu_old;
  logic [63:0]       alu_operand;
  logic [63:0]       alu_swap;
  logic [63:0]       alu_sum;
  logic              alu_unsigned_less;
  logic              alu_signed_less;
  logic [63:0]       alu_result;

  logic [1:0]        return_slot;
  logic [7:0]        atomics_count;
  logic [7:0]        atomics_next;

  // Capture the beat that holds the word
  assign capture = beat_valid && (beat_index == slot_word[beat_slot][2:1]);

  always_ff @(posedge clk) begin
    if (reset) begin
      alu_valid <= 1'b0;
    end else begin
      alu_valid <= capture;
    end
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      alu_slot    <= beat_slot;
      alu_half    <= slot_word[beat_slot][0];
      alu_op      <= slot_op[beat_slot];
      alu_old     <= slot_word[beat_slot][0] ? beat_data[127:64] : beat_data[63:0];
      alu_operand <= slot_operand[beat_slot][63:0];
      alu_swap    <= slot_operand[beat_slot][127:64];
    end
  end

  // Compute the new word
  assign alu_sum           = alu_old + alu_operand;
  assign alu_unsigned_less = (alu_old < alu_operand);
  assign alu_signed_less   = (alu_old[63] != alu_operand[63]) ? alu_old[63] : alu_unsigned_less;

  always_comb begin
    case (alu_op)
      OpAdd:   alu_result = alu_sum;
      OpAnd:   alu_result = alu_old & alu_operand;
      OpOr:    alu_result = alu_old | alu_operand;
      OpXor:   alu_result = alu_old ^ alu_operand;
      OpSmin:  alu_result = alu_signed_less ? alu_old : alu_operand;
      OpSmax:  alu_result = alu_signed_less ? alu_operand : alu_old;
      OpUmin:  alu_result = alu_unsigned_less ? alu_old : alu_operand;
      OpUmax:  alu_result = alu_unsigned_less ? alu_operand : alu_old;
      OpSwap:  alu_result = alu_operand;
      OpCas:   alu_result = (alu_old == alu_operand) ? alu_swap : alu_old;
      default: alu_result = alu_old;
    endcase
  end

  // Slot registers
  for (genvar s = 0; s < 4; s++) begin : g_slot
    logic allocate_here;
    logic capture_here;
    logic result_here;
    logic answer_here;
    logic ack_here;
    logic word_in_last_beat;
    logic write_ready;

    assign allocate_here = allocate && (allocate_slot == 2'(s));
    assign capture_here  = capture && (beat_slot == 2'(s));
    assign result_here   = alu_valid && (alu_slot == 2'(s));
    assign answer_here   = beat_valid && beat_last && (beat_slot == 2'(s));
    assign ack_here      = ack_valid && (ack_slot == 2'(s));

    // Request the write after the read's last beat
    // A word found in an earlier beat waits for the last one, because the
    // write may only follow a read that has been answered in full.
    assign word_in_last_beat = (slot_word[s][2:1] == 2'd3);
    assign write_ready       = word_in_last_beat ? result_here : answer_here;

    // Track the slot state
    always_ff @(posedge clk) begin
      if (reset) begin
        slot_busy[s]          <= 1'b0;
        slot_write_issued[s]  <= 1'b0;
        slot_acked[s]         <= 1'b0;
        write_before_reset[s] <= 1'b0;
        write_request[s]      <= 1'b0;
        return_pending[s]     <= 1'b0;
      end else if (allocate_here) begin
        assert (!checks || !slot_busy[s]);
        slot_busy[s]          <= 1'b1;
        slot_write_issued[s]  <= 1'b0;
        slot_acked[s]         <= 1'b0;
        write_before_reset[s] <= 1'b0;
        write_request[s]      <= 1'b0;
        return_pending[s]     <= 1'b0;
      end else begin
        // Offer the old value only once the write is acknowledged
        // A channel reset clears the slot before then, so an atomic whose
        // write can still be lost fails at the top instead of completing.
        if (ack_here) begin
          return_pending[s] <= !discard;
        end else if (discard || (return_taken && return_slot == 2'(s))) begin
          return_pending[s] <= 1'b0;
        end
        if (write_ready) begin
          write_request[s] <= 1'b1;
        end
        if (write_issue && write_issue_slot == 2'(s)) begin
          assert (!checks || write_request[s]);
          write_request[s]     <= 1'b0;
          slot_write_issued[s] <= 1'b1;
        end
        if (port_reset && slot_write_issued[s] && !slot_acked[s]) begin
          write_before_reset[s] <= 1'b1;
        end
        if (ack_here) begin
          assert (!checks || slot_write_issued[s]);
          slot_acked[s] <= 1'b1;
        end
        if (slot_acked[s] && !return_pending[s]) begin
          slot_busy[s]  <= 1'b0;
          slot_acked[s] <= 1'b0;
        end
      end
    end

    // Hold the access
    always_ff @(posedge clk) begin
      if (allocate_here) begin
        slot_line[s]    <= allocate_line;
        slot_tag[s]     <= allocate_tag;
        slot_op[s]      <= allocate_op;
        slot_word[s]    <= allocate_word;
        slot_operand[s] <= allocate_operand;
      end
    end

    // Hold the beat, then merge the new word
    always_ff @(posedge clk) begin
      if (capture_here) begin
        slot_data[s] <= beat_data;
      end else if (result_here) begin
        if (alu_half) begin
          slot_data[s][127:64] <= alu_result;
        end else begin
          slot_data[s][63:0] <= alu_result;
        end
        slot_old[s] <= alu_old;
      end
    end
  end

  // Acknowledges of writes issued before a port reset count as discarded
  assign ack_dropped = ack_valid && write_before_reset[ack_slot];

  // Offer one old value at a time
  always_comb begin
    return_slot = 2'd0;
    for (int s = 3; s >= 0; s--) begin
      if (return_pending[s]) begin
        return_slot = 2'(s);
      end
    end
  end

  assign return_valid = |return_pending;
  assign return_tag   = slot_tag[return_slot];
  assign return_old   = slot_old[return_slot];

  // Count executed atomics
  assign atomics_next = atomics_count + 8'd1;

  always_ff @(posedge clk) begin
    if (reset) begin
      atomics_count <= '0;
      atomics_gray  <= '0;
    end else if (alu_valid) begin
      atomics_count <= atomics_next;
      atomics_gray  <= atomics_next ^ (atomics_next >> 1);
    end
  end

endmodule
