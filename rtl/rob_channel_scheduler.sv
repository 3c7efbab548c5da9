// Channel scheduler, clk_mc half

module rob_channel_scheduler (
  input  logic              clk,
  input  logic              reset,
  input  logic              port_reset,
  input  logic              test_enable,
  input  logic              checks,
  output logic              discard,

  // Command and write-data crossings, read side
  input  logic              command_empty,
  input  logic [183:0]      command_data,
  output logic              command_pop,
  input  logic              wdata_empty,
  input  logic [127:0]      wdata_data,
  output logic              wdata_pop,

  // Controller commands and write data
  output logic              mc_cmd_valid,
  input  logic              mc_cmd_ready,
  output logic              mc_cmd_write,
  output logic [39:0]       mc_cmd_line,
  output logic [7:0]        mc_cmd_id,
  output logic              mc_wdata_valid,
  input  logic              mc_wdata_ready,
  output logic [127:0]      mc_wdata_data,
  output logic [15:0]       mc_wdata_mask,
  output logic              mc_wdata_last,

  // Atomic unit
  input  logic [3:0]        slot_busy,
  input  logic [3:0]        slot_write_issued,
  input  logic [3:0][39:0]  slot_line,
  input  logic [3:0][2:0]   slot_word,
  input  logic [3:0][127:0] slot_data,
  input  logic [3:0]        write_request,
  output logic              allocate,
  output logic [1:0]        allocate_slot,
  output logic [39:0]       allocate_line,
  output logic [6:0]        allocate_tag,
  output logic [3:0]        allocate_op,
  output logic [2:0]        allocate_word,
  output logic [127:0]      allocate_operand,
  output logic              write_issue,
  output logic [1:0]        write_issue_slot,

  // Answers
  input  logic              read_done,
  input  logic              writeback_done
);

  localparam logic [1:0] KindRead   = 2'd0;
  localparam logic [1:0] KindWrite  = 2'd1;
  localparam logic [1:0] KindAtomic = 2'd2;

  // Command crossing fields
  logic [1:0]   next_kind;
  logic [39:0]  next_line;
  logic [6:0]   next_tag;
  logic [3:0]   next_op;
  logic [2:0]   next_word;
  logic [127:0] next_operand;
  logic [3:0]   next_match;
  logic         next_matches_head;

  // Head command
  logic         head_valid;
  logic [1:0]   head_kind;
  logic [39:0]  head_line;
  logic [6:0]   head_tag;
  logic [3:0]   head_op;
  logic [2:0]   head_word;
  logic [127:0] head_operand;
  logic [3:0]   head_match;

  logic         head_waits_line;
  logic         head_waits_slot;
  logic         head_waits_buffer;
  logic         head_go;
  logic         atomic_write_go;
  logic [3:0]   free_slots;
  logic [1:0]   free_slot;
  logic [1:0]   request_slot;

  // Issue stage
  logic         issue_valid;
  logic         issue_write;
  logic [39:0]  issue_line;
  logic [7:0]   issue_id;
  logic         command_open;
  logic         command_skid_valid;
  logic         command_skid_write;
  logic [39:0]  command_skid_line;
  logic [7:0]   command_skid_id;

  // Write buffer and burst
  logic [2:0]   buffer_count;
  logic         buffer_issued;
  logic         buffer_full;
  logic [127:0] buffer_beat [4];
  logic         burst_busy;
  logic         burst_atomic;
  logic [1:0]   burst_slot;
  logic [2:0]   burst_word;
  logic         send_active;
  logic [1:0]   send_index;
  logic         send_go;
  logic [127:0] send_data;
  logic [15:0]  send_mask;
  logic         send_last;
  logic         wdata_open;
  logic         wdata_skid_valid;
  logic [127:0] wdata_skid_data;
  logic [15:0]  wdata_skid_mask;
  logic         wdata_skid_last;

  // Drain
  logic         drain;
  logic [7:0]   reads_outstanding;
  logic [4:0]   writebacks_outstanding;
  logic         issue_read_line;
  logic         issue_writeback;

  // Unpack the next command
  assign {next_kind, next_line, next_tag, next_op, next_word, next_operand} = command_data;

  // Compare the next command with the slots and the head
  for (genvar s = 0; s < 4; s++) begin : g_match
    assign next_match[s] = (slot_line[s] == next_line);
  end

  assign next_matches_head = (next_line == head_line);

  // Pick slots
  assign free_slots = ~slot_busy;

  always_comb begin
    free_slot    = 2'd0;
    request_slot = 2'd0;
    for (int s = 3; s >= 0; s--) begin
      if (free_slots[s]) begin
        free_slot = 2'(s);
      end
      if (write_request[s]) begin
        request_slot = 2'(s);
      end
    end
  end

  // Decide the issue
  // An atomic write goes ahead of the head command whenever it can go.
  assign head_waits_line   = |(head_match & slot_busy & ~slot_write_issued);
  assign head_waits_slot   = (head_kind == KindAtomic) && ((|(head_match & slot_busy)) || (free_slots == 4'd0));
  assign head_waits_buffer = (head_kind == KindWrite) && (!buffer_full || burst_busy);
  assign atomic_write_go   = (write_request != 4'd0) && !burst_busy && !command_skid_valid;
  assign head_go           = head_valid && !discard && !command_skid_valid && !atomic_write_go
                             && !head_waits_line && !head_waits_slot && !head_waits_buffer;

  assign issue_valid     = atomic_write_go || head_go;
  assign issue_read_line = head_go && (head_kind == KindRead);
  assign issue_writeback = head_go && (head_kind == KindWrite);

  always_comb begin
    if (atomic_write_go) begin
      issue_write = 1'b1;
      issue_line  = slot_line[request_slot];
      issue_id    = {6'b110100, request_slot};
    end else if (head_kind == KindWrite) begin
      issue_write = 1'b1;
      issue_line  = head_line;
      issue_id    = {4'b1000, head_tag[3:0]};
    end else if (head_kind == KindAtomic) begin
      issue_write = 1'b0;
      issue_line  = head_line;
      issue_id    = {6'b110000, free_slot};
    end else begin
      issue_write = 1'b0;
      issue_line  = head_line;
      issue_id    = {1'b0, head_tag};
    end
  end

  assign allocate         = head_go && (head_kind == KindAtomic);
  assign allocate_slot    = free_slot;
  assign allocate_line    = head_line;
  assign allocate_tag     = head_tag;
  assign allocate_op      = head_op;
  assign allocate_word    = head_word;
  assign allocate_operand = head_operand;
  assign write_issue      = atomic_write_go;
  assign write_issue_slot = request_slot;

  // Load the head from the command crossing
  assign command_pop = !command_empty && !port_reset && (!head_valid || head_go);

  always_ff @(posedge clk) begin
    if (reset || port_reset) begin
      head_valid <= 1'b0;
    end else if (command_pop) begin
      head_valid <= 1'b1;
    end else if (head_go) begin
      head_valid <= 1'b0;
    end
  end

  // Load the head
  // A slot taken by the leaving head at this edge still shows its old line, so
  // the new head takes the compare with the leaving head's line for that slot.
  always_ff @(posedge clk) begin
    if (command_pop) begin
      head_kind    <= next_kind;
      head_line    <= next_line;
      head_tag     <= next_tag;
      head_op      <= next_op;
      head_word    <= next_word;
      head_operand <= next_operand;
      head_match   <= next_match;
      if (allocate) begin
        head_match[free_slot] <= next_matches_head;
      end
    end
  end

  // Command output with a skid register
  // The skid register keeps mc_cmd_ready off the issue logic.
  assign command_open = !mc_cmd_valid || mc_cmd_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      mc_cmd_valid       <= 1'b0;
      command_skid_valid <= 1'b0;
    end else if (command_open) begin
      mc_cmd_valid       <= command_skid_valid || issue_valid;
      command_skid_valid <= 1'b0;
    end else if (issue_valid) begin
      command_skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (command_open) begin
      if (command_skid_valid) begin
        mc_cmd_write <= command_skid_write;
        mc_cmd_line  <= command_skid_line;
        mc_cmd_id    <= command_skid_id;
      end else begin
        mc_cmd_write <= issue_write;
        mc_cmd_line  <= issue_line;
        mc_cmd_id    <= issue_id;
      end
    end
    if (!command_skid_valid) begin
      command_skid_write <= issue_write;
      command_skid_line  <= issue_line;
      command_skid_id    <= issue_id;
    end
  end

  // Load the write buffer ahead of its command
  assign buffer_full = (buffer_count == 3'd4) && !buffer_issued;
  assign wdata_pop   = !wdata_empty && !port_reset && !buffer_issued && (buffer_count != 3'd4);

  for (genvar b = 0; b < 4; b++) begin : g_buffer
    logic         beat_clk;
    logic [127:0] value;

    rob_clock_gate u_gate (
      .clk         (clk),
      .enable      (wdata_pop && buffer_count == 3'(b)),
      .test_enable (test_enable),
      .gated_clk   (beat_clk)
    );

    always_ff @(posedge beat_clk) begin
      value <= wdata_data;
    end

    assign buffer_beat[b] = value;
  end

  // A port reset drops a load whose command has not been issued
  always_ff @(posedge clk) begin
    if (reset) begin
      buffer_count  <= 3'd0;
      buffer_issued <= 1'b0;
    end else if (send_go && send_last && !burst_atomic) begin
      buffer_count  <= 3'd0;
      buffer_issued <= 1'b0;
    end else if (port_reset && !buffer_issued) begin
      buffer_count <= 3'd0;
    end else if (issue_writeback) begin
      buffer_issued <= 1'b1;
    end else if (wdata_pop) begin
      buffer_count <= buffer_count + 3'd1;
    end
  end

  // Track the write burst
  always_ff @(posedge clk) begin
    if (reset) begin
      burst_busy  <= 1'b0;
      send_active <= 1'b0;
      send_index  <= 2'd0;
    end else begin
      if (issue_valid && issue_write) begin
        assert (!checks || !burst_busy);
        burst_busy <= 1'b1;
      end else if (send_go && send_last) begin
        burst_busy <= 1'b0;
      end
      if (mc_cmd_valid && mc_cmd_ready && mc_cmd_write) begin
        send_active <= 1'b1;
        send_index  <= 2'd0;
      end else if (send_go) begin
        send_active <= !send_last;
        send_index  <= send_index + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue_valid && issue_write) begin
      burst_atomic <= atomic_write_go;
      burst_slot   <= request_slot;
      burst_word   <= slot_word[request_slot];
    end
  end

  // Form the next beat
  assign send_go   = send_active && !wdata_skid_valid;
  assign send_last = (send_index == 2'd3);

  always_comb begin
    if (burst_atomic) begin
      send_data = slot_data[burst_slot];
      send_mask = 16'h0000;
      if (send_index == burst_word[2:1]) begin
        send_mask = burst_word[0] ? 16'hFF00 : 16'h00FF;
      end
    end else begin
      send_data = buffer_beat[send_index];
      send_mask = 16'hFFFF;
    end
  end

  // Write-data output with a skid register
  assign wdata_open = !mc_wdata_valid || mc_wdata_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      mc_wdata_valid   <= 1'b0;
      wdata_skid_valid <= 1'b0;
    end else if (wdata_open) begin
      mc_wdata_valid   <= wdata_skid_valid || send_go;
      wdata_skid_valid <= 1'b0;
    end else if (send_go) begin
      wdata_skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (wdata_open) begin
      if (wdata_skid_valid) begin
        mc_wdata_data <= wdata_skid_data;
        mc_wdata_mask <= wdata_skid_mask;
        mc_wdata_last <= wdata_skid_last;
      end else begin
        mc_wdata_data <= send_data;
        mc_wdata_mask <= send_mask;
        mc_wdata_last <= send_last;
      end
    end
    if (!wdata_skid_valid) begin
      wdata_skid_data <= send_data;
      wdata_skid_mask <= send_mask;
      wdata_skid_last <= send_last;
    end
  end

  // Count commands in the controller
  always_ff @(posedge clk) begin
    if (reset) begin
      reads_outstanding      <= '0;
      writebacks_outstanding <= '0;
    end else begin
      assert (!checks || !(read_done && reads_outstanding == '0));
      assert (!checks || !(writeback_done && writebacks_outstanding == '0));
      reads_outstanding      <= reads_outstanding + 8'(issue_read_line) - 8'(read_done);
      writebacks_outstanding <= writebacks_outstanding + 5'(issue_writeback) - 5'(writeback_done);
    end
  end

  // Drain after a port reset
  always_ff @(posedge clk) begin
    if (reset) begin
      drain <= 1'b0;
    end else begin
      drain <= port_reset
               || (drain && (reads_outstanding != '0 || writebacks_outstanding != '0 || slot_busy != 4'd0));
    end
  end

  assign discard = drain || port_reset;

endmodule
