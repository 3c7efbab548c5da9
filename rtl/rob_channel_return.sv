// Channel return steering

module rob_channel_return (
  input  logic         clk,
  input  logic         reset,
  input  logic         discard,
  input  logic         checks,

  // Controller answers
  input  logic         mc_rdata_valid,
  input  logic [127:0] mc_rdata_data,
  input  logic [7:0]   mc_rdata_id,
  input  logic         mc_rdata_last,
  input  logic         mc_wack_valid,
  input  logic [7:0]   mc_wack_id,

  // Return and acknowledge crossings, write side
  output logic         return_push,
  output logic [137:0] return_data,
  output logic         ack_push,
  output logic [3:0]   ack_entry,

  // Atomic unit
  output logic         atomic_beat_valid,
  output logic [1:0]   atomic_beat_slot,
  output logic [1:0]   atomic_beat_index,
  output logic         atomic_beat_last,
  output logic [127:0] atomic_beat_data,
  output logic         atomic_ack_valid,
  output logic [1:0]   atomic_ack_slot,
  input  logic         atomic_ack_dropped,
  input  logic         atomic_return_valid,
  input  logic [6:0]   atomic_return_tag,
  input  logic [63:0]  atomic_return_old,
  output logic         atomic_return_taken,

  // Outstanding counts
  output logic         read_done,
  output logic         writeback_done,

  // Discarded answers, Gray count
  output logic [7:0]   dropped_gray
);

  logic         rdata_valid;
  logic [127:0] rdata_data;
  logic [7:0]   rdata_id;
  logic         rdata_last;
  logic         wack_valid;
  logic [7:0]   wack_id;
  logic [1:0]   beat_index;

  logic         line_beat;
  logic         writeback_ack;
  logic         line_push;

  logic [4:0]   dropped_pending;
  logic [5:0]   dropped_total;
  logic [7:0]   dropped_count;
  logic [7:0]   dropped_next;

  // Register the controller answers
  always_ff @(posedge clk) begin
    if (reset) begin
      rdata_valid <= 1'b0;
      wack_valid  <= 1'b0;
    end else begin
      rdata_valid <= mc_rdata_valid;
      wack_valid  <= mc_wack_valid;
    end
  end

  always_ff @(posedge clk) begin
    rdata_data <= mc_rdata_data;
    rdata_id   <= mc_rdata_id;
    rdata_last <= mc_rdata_last;
    wack_id    <= mc_wack_id;
  end

  // Count beats of the current read
  // Reads are never interleaved, so one counter serves line and atomic reads.
  always_ff @(posedge clk) begin
    if (reset) begin
      beat_index <= 2'd0;
    end else if (rdata_valid) begin
      assert (!checks || !rdata_last || beat_index == 2'd3);
      assert (!checks || !rdata_id[7] || rdata_id[7:2] == 6'b110000);
      beat_index <= rdata_last ? 2'd0 : beat_index + 2'd1;
    end
  end

  // Decode the identifiers
  assign line_beat         = rdata_valid && !rdata_id[7];
  assign writeback_ack     = wack_valid && (wack_id[7:4] == 4'b1000);
  assign atomic_beat_valid = rdata_valid && (rdata_id[7:2] == 6'b110000);
  assign atomic_beat_slot  = rdata_id[1:0];
  assign atomic_beat_index = beat_index;
  assign atomic_beat_last  = rdata_last;
  assign atomic_beat_data  = rdata_data;
  assign atomic_ack_valid  = wack_valid && (wack_id[7:2] == 6'b110100);
  assign atomic_ack_slot   = wack_id[1:0];

  assign read_done      = line_beat && rdata_last;
  assign writeback_done = writeback_ack;

  always_ff @(posedge clk) begin
    if (!reset && wack_valid) begin
      assert (!checks || wack_id[7:4] == 4'b1000 || wack_id[7:2] == 6'b110100);
    end
  end

  // Steer into the return crossing
  // An atomic's old value waits for a cycle without a line beat.
  assign line_push           = line_beat && !discard;
  assign atomic_return_taken = atomic_return_valid && !line_push;
  assign return_push         = line_push || atomic_return_taken;

  always_comb begin
    if (line_push) begin
      return_data = {rdata_id[6:0], beat_index, rdata_last, rdata_data};
    end else begin
      return_data = {atomic_return_tag, 2'd0, 1'b1, 64'd0, atomic_return_old};
    end
  end

  assign ack_push  = writeback_ack && !discard;
  assign ack_entry = wack_id[3:0];

  // Count discarded answers
  // The Gray count steps at most once per cycle so that the ring reads it
  // cleanly, and a second discard in one cycle waits in the pending count.
  // Atomic read beats count too: every atomic read answered in a drain was
  // issued before the reset, and only its old value is lost.
  assign dropped_total = {1'b0, dropped_pending}
                         + 6'(rdata_valid && discard)
                         + 6'(writeback_ack && discard)
                         + 6'(atomic_ack_dropped);
  assign dropped_next  = dropped_count + 8'd1;

  always_ff @(posedge clk) begin
    if (reset) begin
      dropped_pending <= '0;
      dropped_count   <= '0;
      dropped_gray    <= '0;
    end else if (dropped_total != '0) begin
      assert (!checks || dropped_total <= 6'd31);
      dropped_pending <= 5'(dropped_total - 6'd1);
      dropped_count   <= dropped_next;
      dropped_gray    <= dropped_next ^ (dropped_next >> 1);
    end
  end

endmodule
