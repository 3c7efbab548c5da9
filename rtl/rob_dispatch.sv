// Channel dispatch and re-dispatch

module rob_dispatch #(
  parameter int COMMAND_DEPTH = 2,
  // One writeback per channel
  // A whole writeback leaves the tracker's path while its channel waits for
  // write-data credit, so writebacks to other channels pass it. No throughput
  // target asks for more.
  parameter int BEAT_DEPTH    = 4
) (
  input  logic                clk,
  input  logic                reset,
  input  logic                checks,
  input  logic                scan_enable,
  input  logic [3:0]          chan_flush,
  input  logic [3:0]          stage_flush,

  // Reads and atomics from S2
  input  logic                command_valid,
  input  logic [1:0]          command_channel,
  input  logic                command_atomic,
  input  logic [39:0]         command_line,
  input  logic [6:0]          command_tag,
  input  logic [3:0]          atomic_op,
  input  logic [2:0]          atomic_word,
  input  logic [127:0]        atomic_operand,
  output logic [3:0]          command_room,
  output logic [3:0]          operand_busy,

  // Writebacks from the tracker
  input  logic                beat_valid,
  input  logic [1:0]          beat_channel,
  input  logic [127:0]        beat_data,
  input  logic [3:0]          write_command,
  input  logic [3:0]          write_claim,
  input  logic [3:0]          write_route,
  input  logic [39:0]         write_line,
  input  logic [3:0]          write_entry,
  output logic [3:0]          beat_room,

  // Credits, registered at the boundary
  input  logic [3:0]          cmd_credit,
  input  logic [3:0]          wdata_credit,

  // Partition command and write-beat registers
  output logic [3:0]          cmd_valid,
  output logic [3:0][1:0]     cmd_kind,
  output logic [3:0][39:0]    cmd_line,
  output logic [3:0][6:0]     cmd_tag,
  output logic [3:0][3:0]     cmd_op,
  output logic [3:0][2:0]     cmd_word,
  output logic [3:0][127:0]   cmd_operand,
  output logic [3:0]          wdata_valid,
  output logic [3:0][127:0]   wdata_data,

  // Re-dispatch of released reads
  input  logic [127:0]        tag_redispatch,
  input  logic                pick_failed,
  output logic                pick_valid,
  output logic [6:0]          pick_tag,
  output logic [7:0]          pick_group,
  output logic [15:0]         pick_member,
  input  logic                tt_cpl_read,
  output logic                tt_read,
  output logic [6:0]          tt_read_addr,
  input  logic [63:0]         tt_rdata,
  output logic                again_valid,
  output logic                again_pending,
  output logic                again_source,
  output logic [6:0]          again_tag,
  output logic [39:0]         again_line,
  output logic [1:0]          again_channel,
  input  logic                again_take
);

  localparam logic [1:0] KindRead   = 2'd0;
  localparam logic [1:0] KindWrite  = 2'd1;
  localparam logic [1:0] KindAtomic = 2'd2;

  localparam int CommandPointer = $clog2(COMMAND_DEPTH);
  localparam int BeatPointer    = $clog2(BEAT_DEPTH);

  typedef struct packed {
    logic [1:0]  kind;
    logic [39:0] line;
    logic [6:0]  tag;
  } command_t;

  // Channel queues and credits
  command_t [3:0][COMMAND_DEPTH-1:0] command_q;
  logic [3:0][CommandPointer-1:0] command_head;
  logic [3:0][CommandPointer-1:0] command_tail;
  logic [3:0][CommandPointer:0]   command_count;
  logic [3:0][BEAT_DEPTH-1:0][127:0] beat_q;
  logic [3:0][BeatPointer-1:0] beat_head;
  logic [3:0][BeatPointer-1:0] beat_tail;
  logic [3:0][BeatPointer:0]   beat_count;
  logic [3:0][3:0]           cmd_credits;
  logic [3:0][3:0]           wdata_credits;

  logic [3:0]                command_push;
  command_t [3:0]            command_in;
  logic [3:0]                command_pop;
  logic [3:0]                beat_push;
  logic [3:0]                beat_pop;
  command_t [3:0]            command_out;

  // Re-dispatch slot
  typedef enum logic [1:0] {
    SlotIdle,
    SlotWait,
    SlotRead
  } slot_state_t;

  slot_state_t               slot_state;
  logic                      slot_failed;
  logic                      candidate_valid;
  logic [6:0]                candidate;
  logic [1:0]                read_channel;

  // Select queue inputs
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      if (write_route[k]) begin
        command_in[k] = '{kind: KindWrite, line: write_line, tag: {3'd0, write_entry}};
      end else begin
        command_in[k] = '{kind: command_atomic ? KindAtomic : KindRead, line: command_line, tag: command_tag};
      end
      command_push[k] = write_command[k] || (command_valid && command_channel == 2'(k));
      beat_push[k]    = beat_valid && beat_channel == 2'(k);
      command_room[k] = command_count[k] != (CommandPointer + 1)'(COMMAND_DEPTH);
      beat_room[k]    = beat_count[k] != (BeatPointer + 1)'(BEAT_DEPTH);
      command_out[k]  = command_q[k][command_head[k]];
      command_pop[k]  = command_count[k] != '0 && cmd_credits[k] != '0;
      beat_pop[k]     = beat_count[k] != '0 && wdata_credits[k] != '0;
    end
  end

  // Move queue pointers
  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (reset || chan_flush[k]) begin
        command_head[k]  <= '0;
        command_tail[k]  <= '0;
        command_count[k] <= '0;
        beat_head[k]     <= '0;
        beat_tail[k]     <= '0;
        beat_count[k]    <= '0;
      end else begin
        command_head[k] <= command_head[k] + CommandPointer'(command_pop[k]);
        command_tail[k] <= command_tail[k] + CommandPointer'(command_push[k]);
        beat_head[k]    <= beat_head[k] + BeatPointer'(beat_pop[k]);
        beat_tail[k]    <= beat_tail[k] + BeatPointer'(beat_push[k]);
        if (command_push[k] && !command_pop[k]) begin
          command_count[k] <= command_count[k] + 1'b1;
        end else if (command_pop[k] && !command_push[k]) begin
          command_count[k] <= command_count[k] - 1'b1;
        end
        if (beat_push[k] && !beat_pop[k]) begin
          beat_count[k] <= beat_count[k] + 1'b1;
        end else if (beat_pop[k] && !beat_push[k]) begin
          beat_count[k] <= beat_count[k] - 1'b1;
        end
      end
    end
  end

  // Gate queue entries
  for (genvar k = 0; k < 4; k++) begin : g_queue
    for (genvar i = 0; i < COMMAND_DEPTH; i++) begin : g_command
      logic     entry_clk;
      command_t entry_q;

      rob_clock_gate u_gate (
        .clk         (clk),
        .enable      (command_push[k] && command_tail[k] == CommandPointer'(i)),
        .test_enable (scan_enable),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry_q <= command_in[k];
      end

      assign command_q[k][i] = entry_q;
    end

    for (genvar i = 0; i < BEAT_DEPTH; i++) begin : g_beat
      logic         entry_clk;
      logic [127:0] entry_q;

      rob_clock_gate u_gate (
        .clk         (clk),
        .enable      (beat_push[k] && beat_tail[k] == BeatPointer'(i)),
        .test_enable (scan_enable),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry_q <= beat_data;
      end

      assign beat_q[k][i] = entry_q;
    end
  end

  // Count credits
  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (reset || chan_flush[k]) begin
        cmd_credits[k]   <= '0;
        wdata_credits[k] <= '0;
      end else begin
        cmd_credits[k]   <= cmd_credits[k] + 4'(cmd_credit[k]) - 4'(command_pop[k]);
        wdata_credits[k] <= wdata_credits[k] + 4'(wdata_credit[k]) - 4'(beat_pop[k]);
      end
    end
  end

  // Load the partition registers
  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (reset || chan_flush[k]) begin
        cmd_valid[k]    <= 1'b0;
        wdata_valid[k]  <= 1'b0;
        operand_busy[k] <= 1'b0;
      end else begin
        cmd_valid[k]   <= command_pop[k];
        wdata_valid[k] <= beat_pop[k];
        if (command_valid && command_atomic && command_channel == 2'(k)) begin
          operand_busy[k] <= 1'b1;
        end else if (command_pop[k] && command_out[k].kind == KindAtomic) begin
          operand_busy[k] <= 1'b0;
        end
      end
    end
  end

  // Load the command fields every cycle
  // The partition reads them only with cmd_valid, so they need no enable.
  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      cmd_kind[k] <= command_out[k].kind;
      cmd_line[k] <= command_out[k].line;
      cmd_tag[k]  <= command_out[k].tag;
    end
  end

  // Gate wide partition registers
  for (genvar k = 0; k < 4; k++) begin : g_output
    logic         operand_clk;
    logic         wdata_clk;
    logic [3:0]   op_q;
    logic [2:0]   word_q;
    logic [127:0] operand_q;
    logic [127:0] wdata_q;

    // Hold the atomic operand
    // The operand is loaded when S2 queues the atomic and kept until the command
    // is sent, so the queue entries carry no operand.
    rob_clock_gate u_operand_gate (
      .clk         (clk),
      .enable      (command_valid && command_atomic && command_channel == 2'(k)),
      .test_enable (scan_enable),
      .gated_clk   (operand_clk)
    );

    always_ff @(posedge operand_clk) begin
      op_q      <= atomic_op;
      word_q    <= atomic_word;
      operand_q <= atomic_operand;
    end

    assign cmd_op[k]      = op_q;
    assign cmd_word[k]    = word_q;
    assign cmd_operand[k] = operand_q;

    rob_clock_gate u_wdata_gate (
      .clk         (clk),
      .enable      (beat_pop[k]),
      .test_enable (scan_enable),
      .gated_clk   (wdata_clk)
    );

    always_ff @(posedge wdata_clk) begin
      wdata_q <= beat_q[k][beat_head[k]];
    end

    assign wdata_data[k] = wdata_q;
  end

  // Pick the lowest released read
  always_comb begin
    logic [127:0]      valid;
    logic [127:0][6:0] index;
    valid = tag_redispatch;
    index = '0;
    for (int level = 0; level < 7; level++) begin
      for (int i = 0; i < (64 >> level); i++) begin
        if (valid[2 * i]) begin
          index[i] = index[2 * i];
        end else begin
          index[i] = index[2 * i + 1] | 7'(1 << level);
        end
        valid[i] = valid[2 * i] | valid[2 * i + 1];
      end
    end
    candidate_valid = valid[0];
    candidate       = index[0];
  end

  // Read the line
  assign pick_valid   = slot_state != SlotIdle;
  assign slot_failed  = pick_failed;
  assign tt_read      = slot_state == SlotWait && !tt_cpl_read && !again_pending;
  assign tt_read_addr = pick_tag;

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_state <= SlotIdle;
    end else begin
      case (slot_state)
        SlotIdle: begin
          if (candidate_valid) begin
            slot_state <= SlotWait;
          end
        end
        SlotWait: begin
          if (slot_failed) begin
            slot_state <= SlotIdle;
          end else if (tt_read) begin
            slot_state <= SlotRead;
          end
        end
        default: begin
          slot_state <= SlotIdle;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (slot_state == SlotIdle) begin
      pick_tag    <= candidate;
      pick_group  <= 8'd1 << candidate[6:4];
      pick_member <= 16'd1 << candidate[3:0];
    end
  end

  // Hold the read for S1
  always_comb begin
    read_channel = '0;
    for (int i = 0; i < 20; i++) begin
      read_channel = read_channel ^ tt_rdata[2 * i +: 2];
    end
  end

  assign again_valid = again_pending && !stage_flush[again_channel];

  // Keep the pending flag twice
  // The copy selects the source of stage S1 across its whole width, and the flag
  // itself serves the handshake.
  always_ff @(posedge clk) begin
    if (reset) begin
      again_pending <= 1'b0;
      again_source  <= 1'b0;
    end else if (slot_state == SlotRead) begin
      again_pending <= !slot_failed;
      again_source  <= !slot_failed;
    end else if (again_take || stage_flush[again_channel]) begin
      again_pending <= 1'b0;
      again_source  <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (slot_state == SlotRead) begin
      again_tag     <= pick_tag;
      again_line    <= tt_rdata[39:0];
      again_channel <= read_channel;
    end
  end

  // Check queue levels and credits
  always_ff @(posedge clk) begin
    if (checks && !reset) begin
      for (int k = 0; k < 4; k++) begin
        assert (!(command_push[k] && !command_room[k] && !command_pop[k]));
        assert (!(beat_push[k] && !beat_room[k] && !beat_pop[k]));
        assert (!(command_pop[k] && cmd_credits[k] == '0));
        assert (!(beat_pop[k] && wdata_credits[k] == '0));
        assert (!(cmd_credit[k] && cmd_credits[k] == 4'hF));
        assert (!(wdata_credit[k] && wdata_credits[k] == 4'hF));
      end
      assert (!(command_valid && write_claim[command_channel]));
      assert (!(slot_state == SlotRead && again_pending));
    end
  end

endmodule
