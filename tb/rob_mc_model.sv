// Memory channel controller model

`timescale 1ns/1ps

package rob_mc_pkg;

  import rob_ref_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam longint NEVER = 64'h7fff_ffff_ffff_ffff;

  typedef enum int {CMD_LINE_READ, CMD_WB_WRITE, CMD_ATOMIC_READ, CMD_ATOMIC_WRITE} cmd_kind_t;

  class mc_command;
    cmd_kind_t  kind = CMD_LINE_READ;
    bit         write = 0;
    line_t      line = '0;
    bit [7:0]   id = '0;
    int         beats = 0;
    line_data_t data = '0;
    bit [63:0]  mask = '0;
    line_data_t snapshot = '0;
    int         version = 0;
    int         word_writes[8] = '{default: 0};
    longint     ready_ps = NEVER;
    longint     issued_ps = 0;
    bit         pre_reset = 0;
    bit         near_reset = 0;
    bit         reset_started = 0;
    bit         reset_finish = 0;
    wb_rec      writeback = null;
    atomic_exec execution = null;
  endclass

  class mc_controller;
    int         channel = 0;
    rob_model   model = null;
    line_data_t memory[line_t];
    int         word_writes[word_key_t];

    // behaviour
    int         cmd_ready_pct = 100;
    int         wdata_ready_pct = 100;
    int         read_latency_min = 4;
    int         read_latency_max = 20;
    int         ack_latency_min = 2;
    int         ack_latency_max = 12;
    int         gap_pct = 0;
    bit         hold_reads = 0;
    bit         hold_acks = 0;
    bit         hold_odd_tags = 0;
    bit         oldest_first = 0;
    bit         cmd_stall = 0;
    bit         hold_wdata = 0;
    int         wdata_stall_after = -1;

    // state
    mc_command  pending[$];
    mc_command  write_wait[$];
    mc_command  read_pool[$];
    mc_command  ack_pool[$];
    mc_command  streaming = null;
    int         stream_beat = 0;
    mc_command  outstanding[bit [7:0]];
    mc_command  slot_read[4] = '{null, null, null, null};
    string      slot_log[4] = '{"", "", "", ""};
    longint     cmd_valid_since = -1;

    // offered command and write-data beat
    bit         cmd_offered = 0;
    bit         offered_write = 0;
    line_t      offered_line = '0;
    bit [7:0]   offered_id = '0;
    bit         offer_in_drain = 0;
    bit         beat_offered = 0;
    bit [127:0] offered_data = '0;
    bit [15:0]  offered_mask = '0;
    bit         offered_last = 0;

    // driven values, taken by the block at the next edge
    bit         cmd_ready = 0;
    bit         wdata_ready = 0;
    bit         rdata_valid = 0;
    bit [127:0] rdata_data = '0;
    bit [7:0]   rdata_id = '0;
    bit         rdata_last = 0;
    mc_command  rdata_cmd = null;
    bit         wack_valid = 0;
    bit [7:0]   wack_id = '0;
    mc_command  wack_cmd = null;

    // port reset drain
    bit         port_in_reset = 0;
    longint     drain_window_end_ps = -1;
    bit         idle_after_window = 0;
    int         taken_after_window = 0;
    bit         first_may_be_kept = 0;
    longint     recent_answer_ps[$];
    string      recent_answers[$];

    // register expectations (DROPPED and ATOMICS)
    int         dropped_low = 0;
    int         dropped_high = 0;
    int         atomic_reads = 0;
    int         atomic_writes = 0;
    int         atomic_acked = 0;

    // statistics
    int         reads_done = 0;
    int         writes_done = 0;
    int         line_reads = 0;
    int         atomic_writes_after_reset = 0;
    mc_command  atomic_log[$];

    function new(int channel_index, rob_model shared_model);
      channel = channel_index;
      model = shared_model;
    endfunction

    function line_data_t read_memory(line_t line);
      if (!memory.exists(line))
        return initial_line(line);
      return memory[line];
    endfunction

    function int latency(int low, int high);
      return (high > low) ? int'($urandom_range(high, low)) : low;
    endfunction

    function void fail(string message);
      bench_fail($sformatf("channel %0d controller: %s", channel, message));
    endfunction

    function void reset_state();
      pending.delete();
      write_wait.delete();
      read_pool.delete();
      ack_pool.delete();
      outstanding.delete();
      streaming = null;
      stream_beat = 0;
      for (int s = 0; s < 4; s++) begin
        slot_read[s] = null;
        slot_log[s] = "";
      end
      cmd_ready = 0;
      wdata_ready = 0;
      rdata_valid = 0;
      rdata_last = 0;
      rdata_cmd = null;
      wack_valid = 0;
      wack_cmd = null;
      drain_window_end_ps = -1;
      idle_after_window = 0;
      taken_after_window = 0;
      first_may_be_kept = 0;
      cmd_valid_since = -1;
      cmd_offered = 0;
      offer_in_drain = 0;
      beat_offered = 0;
      dropped_low = 0;
      dropped_high = 0;
      atomic_reads = 0;
      atomic_writes = 0;
      atomic_acked = 0;
    endfunction

    function bit idle();
      return outstanding.size() == 0 && pending.size() == 0 && write_wait.size() == 0 && streaming == null;
    endfunction

    function bit drain_pending();
      foreach (outstanding[id])
        if (outstanding[id].pre_reset)
          return 1;
      return 0;
    endfunction

    // Mark everything issued so far, which must be answered before any new command
    function void port_reset_fall(longint time_ps);
      port_in_reset = 1;
      drain_window_end_ps = time_ps + 4 * MC_PERIOD_PS;
      idle_after_window = 0;
      taken_after_window = 0;
      first_may_be_kept = 0;
      foreach (outstanding[id])
        outstanding[id].pre_reset = 1;
      for (int s = 0; s < 4; s++)
        if (slot_read[s] != null)
          slot_read[s].reset_started = 1;
      foreach (recent_answer_ps[i])
        if (recent_answer_ps[i] + 8 * MC_PERIOD_PS >= time_ps)
          dropped_high++;
    endfunction

    function void port_reset_rise(longint time_ps);
      port_in_reset = 0;
    endfunction

    function void note_answer(mc_command c, longint now);
      recent_answer_ps.push_back(now);
      if (recent_answer_ps.size() > 16)
        void'(recent_answer_ps.pop_front());
      // Answers to commands issued after the pin fell but before the
      // partition could see it may or may not be counted, and so may the
      // acknowledge of an atomic that finishes after the reset.
      if (c.pre_reset) begin
        dropped_high++;
        if (now >= drain_window_end_ps && !c.near_reset)
          dropped_low++;
      end else if (c.reset_finish) begin
        dropped_high++;
      end
    endfunction

    function void clock_edge(bit rst_n, bit cmd_valid, bit cmd_write, line_t cmd_line, bit [7:0] cmd_id,
                             bit wdata_valid, bit [127:0] wdata_data, bit [15:0] wdata_mask,
                             bit wdata_last);
      longint now;
      now = now_ps();
      if (!rst_n) begin
        reset_state();
        return;
      end
      check_offers(cmd_valid, cmd_write, cmd_line, cmd_id, wdata_valid, wdata_data, wdata_mask, wdata_last);
      if (drain_window_end_ps >= 0 && now >= drain_window_end_ps && !cmd_valid)
        idle_after_window = 1;
      if (cmd_valid && cmd_valid_since < 0) begin
        cmd_valid_since = now;
        offer_in_drain = port_in_reset || drain_pending();
      end
      if (cmd_valid && cmd_ready)
        take_command(cmd_write, cmd_line, cmd_id, now);
      if (!cmd_valid || cmd_ready)
        cmd_valid_since = -1;
      answers_taken(now);
      if (wdata_valid && wdata_ready)
        take_beat(wdata_data, wdata_mask, wdata_last);
      execute(now);
      drive_next(now);
    endfunction

    // Check that an offered command or beat keeps its value until it transfers
    function void check_offers(bit cmd_valid, bit cmd_write, line_t cmd_line, bit [7:0] cmd_id,
                               bit wdata_valid, bit [127:0] wdata_data, bit [15:0] wdata_mask, bit wdata_last);
      if (cmd_offered && !cmd_valid)
        fail($sformatf("command id %h withdrawn before it transferred", offered_id));
      else if (cmd_offered && {cmd_write, cmd_line, cmd_id} != {offered_write, offered_line, offered_id})
        fail($sformatf("offered command write %0d line %h id %h changed to write %0d line %h id %h before it transferred",
                       offered_write, offered_line, offered_id, cmd_write, cmd_line, cmd_id));
      cmd_offered = cmd_valid && !cmd_ready;
      offered_write = cmd_write;
      offered_line = cmd_line;
      offered_id = cmd_id;
      if (beat_offered && !wdata_valid)
        fail("write data beat withdrawn before it transferred");
      else if (beat_offered && {wdata_data, wdata_mask, wdata_last} != {offered_data, offered_mask, offered_last})
        fail($sformatf("offered write data beat (mask %h, last %0d) changed to mask %h, last %0d before it transferred",
                       offered_mask, offered_last, wdata_mask, wdata_last));
      beat_offered = wdata_valid && !wdata_ready;
      offered_data = wdata_data;
      offered_mask = wdata_mask;
      offered_last = wdata_last;
    endfunction

    // Tell whether a command after the drain window can be one that the
    // channel had issued before the port reset took effect. At most two of
    // them wait for mcK_cmd_ready then, ahead of any command issued later, so
    // only the first two after the window can be, and only while a command
    // has been offered at every edge since the window ended.
    function bit kept_command();
      if (drain_window_end_ps < 0 || idle_after_window)
        return 0;
      if (taken_after_window == 0)
        return offer_in_drain || cmd_valid_since <= drain_window_end_ps;
      return taken_after_window == 1 && first_may_be_kept && offer_in_drain;
    endfunction

    function void take_command(bit write, line_t line, bit [7:0] id, longint now);
      mc_command c;
      bit        kept;
      c = new;
      c.write = write;
      c.line = line;
      c.id = id;
      c.issued_ps = now;
      if (!write && id[7] == 1'b0)
        c.kind = CMD_LINE_READ;
      else if (!write && id[7:2] == 6'b110000)
        c.kind = CMD_ATOMIC_READ;
      else if (write && id[7:4] == 4'b1000)
        c.kind = CMD_WB_WRITE;
      else if (write && id[7:2] == 6'b110100)
        c.kind = CMD_ATOMIC_WRITE;
      else begin
        fail($sformatf("command id %h with write %0d fits no identifier class", id, write));
        return;
      end
      if (channel_of(line) != channel)
        fail($sformatf("command for line %h, which hashes to channel %0d", line, channel_of(line)));
      if (outstanding.exists(id))
        fail($sformatf("command id %h issued again before its answer", id));

      // Count the commands after the drain window, atomic writes included
      kept = kept_command();
      if (drain_window_end_ps >= 0 && now >= drain_window_end_ps) begin
        if (taken_after_window == 0)
          first_may_be_kept = kept;
        taken_after_window++;
      end

      // An atomic whose read the channel issued before the port reset still
      // writes its result, during the reset or the drain.
      if (c.kind == CMD_ATOMIC_WRITE && slot_read[id[1:0]] != null && slot_read[id[1:0]].line == line &&
          (slot_read[id[1:0]].pre_reset || slot_read[id[1:0]].reset_started)) begin
        c.reset_finish = 1;
        atomic_writes_after_reset++;
      end else if (now < drain_window_end_ps) begin
        c.pre_reset = 1;
        c.near_reset = 1;
      end else if (kept) begin
        c.pre_reset = 1;
      end else begin
        if (port_in_reset)
          fail($sformatf("command id %h issued at %0d ps while the port reset is asserted, and not one of the commands that waited when it took effect (command %0d after the drain window, valid since %0d ps, window ended %0d ps)%s",
                         id, now, taken_after_window, cmd_valid_since, drain_window_end_ps, slot_text(id)));
        else if (offer_in_drain)
          fail($sformatf("command id %h offered at %0d ps before every command from before the port reset was answered, and not one of the commands that waited when the reset took effect (command %0d after the drain window)%s",
                         id, cmd_valid_since, taken_after_window, slot_text(id)));
        else if (drain_pending())
          fail($sformatf("command id %h issued at %0d ps before every command from before the port reset was answered (valid since %0d ps)%s",
                         id, now, cmd_valid_since, slot_text(id)));
      end
      if (c.kind == CMD_ATOMIC_WRITE) begin
        mc_command r;
        r = slot_read[id[1:0]];
        if (r == null || r.line != line)
          fail($sformatf("atomic write of slot %0d to line %h at %0d ps without a matching atomic read; slot history: %s; last reads answered: %p",
                         id[1:0], line, now, slot_log[id[1:0]], recent_answers));
      end
      outstanding[id] = c;
      pending.push_back(c);
      if (write)
        write_wait.push_back(c);
      if (c.kind == CMD_LINE_READ) begin
        line_reads++;
        void'(model.read_issued(channel, int'(id[6:0]), line, c.pre_reset));
      end
      if (c.kind == CMD_ATOMIC_READ) begin
        atomic_reads++;
        slot_read[id[1:0]] = null;
      end
      if (c.kind == CMD_ATOMIC_READ || c.kind == CMD_ATOMIC_WRITE) begin
        atomic_log.push_back(c);
        slot_log[id[1:0]] = $sformatf("%s | %s line %h issued %0d ps", slot_log[id[1:0]],
                                      write ? "write" : "read", line, now);
      end
    endfunction

    function string slot_text(bit [7:0] id);
      if (id[7:6] != 2'b11)
        return "";
      return $sformatf("; slot history: %s", slot_log[id[1:0]]);
    endfunction

    function void answers_taken(longint now);
      if (rdata_valid) begin
        mc_command c;
        c = rdata_cmd;
        note_answer(c, now);
        if (rdata_last) begin
          recent_answers.push_back($sformatf("%h@%0d", c.id, now));
          if (recent_answers.size() > 6)
            void'(recent_answers.pop_front());
          outstanding.delete(c.id);
          reads_done++;
          if (c.kind == CMD_LINE_READ && !c.pre_reset)
            model.read_answered(channel, int'(c.id[6:0]), now);
          if (c.kind == CMD_ATOMIC_READ) begin
            slot_read[c.id[1:0]] = c;
            slot_log[c.id[1:0]] = $sformatf("%s, answered %0d ps", slot_log[c.id[1:0]], now);
          end
        end
      end
      if (wack_valid) begin
        mc_command c;
        c = wack_cmd;
        note_answer(c, now);
        outstanding.delete(c.id);
        writes_done++;
        if (c.kind == CMD_ATOMIC_WRITE && !c.pre_reset && !c.reset_finish)
          atomic_acked++;
        if (c.kind == CMD_ATOMIC_WRITE)
          model.atomic_write_acked(c.execution);
        if (c.writeback != null)
          model.writeback_acked(c.writeback, now);
      end
    endfunction

    function void take_beat(bit [127:0] data, bit [15:0] mask, bit last);
      mc_command c;
      if (write_wait.size() == 0) begin
        fail("write data beat with no write command waiting for it");
        return;
      end
      c = write_wait[0];
      if (last != (c.beats == 3))
        fail($sformatf("write id %h beat %0d has last %0d", c.id, c.beats, last));
      c.data[128*c.beats +: 128] = data;
      c.mask[16*c.beats +: 16] = mask;
      c.beats++;
      if (c.beats == 4)
        void'(write_wait.pop_front());
    endfunction

    // Commands to one line run in issue order; others may pass a write waiting for data
    function void execute(longint now);
      int i;
      i = 0;
      while (i < pending.size()) begin
        mc_command c;
        bit blocked;
        c = pending[i];
        blocked = 0;
        for (int j = 0; j < i; j++)
          if (pending[j].line == c.line)
            blocked = 1;
        if (!blocked && (!c.write || c.beats == 4)) begin
          if (c.write)
            apply_write(c, now);
          else
            start_read(c, now);
          pending.delete(i);
        end else begin
          i++;
        end
      end
    endfunction

    function void start_read(mc_command c, longint now);
      c.snapshot = read_memory(c.line);
      if (c.snapshot != model.current_line(c.line))
        fail($sformatf("memory of line %h differs from the reference history", c.line));
      c.version = model.current_version(c.line);
      for (int w = 0; w < 8; w++)
        c.word_writes[w] = word_writes.exists({c.line, 3'(w)}) ? word_writes[{c.line, 3'(w)}] : 0;
      if (hold_reads || (hold_odd_tags && c.kind == CMD_LINE_READ && c.id[0]))
        c.ready_ps = NEVER;
      else
        c.ready_ps = now + longint'(latency(read_latency_min, read_latency_max)) * MC_PERIOD_PS;
      read_pool.push_back(c);
    endfunction

    function void apply_write(mc_command c, longint now);
      line_data_t updated;
      updated = read_memory(c.line);
      if (c.kind == CMD_WB_WRITE) begin
        if (c.mask != '1)
          fail($sformatf("writeback write id %h to line %h has mask %h, not all bytes", c.id, c.line, c.mask));
        updated = c.data;
        c.writeback = model.writeback_written(channel, c.line, c.data, now);
        for (int w = 0; w < 8; w++)
          word_writes[{c.line, 3'(w)}]++;
      end else begin
        mc_command r;
        int word;
        bit [63:0] old_value;
        bit [63:0] new_value;
        word = -1;
        for (int w = 0; w < 8; w++)
          if (c.mask == (64'hff << (8 * w)))
            word = w;
        r = slot_read[c.id[1:0]];
        if (word < 0) begin
          fail($sformatf("atomic write id %h to line %h has mask %h, not one whole word", c.id, c.line, c.mask));
          return;
        end
        if (r == null)
          return;
        if (word_writes.exists({c.line, 3'(word)}) && word_writes[{c.line, 3'(word)}] != r.word_writes[word])
          fail($sformatf("word %0d of line %h was written between the read and the write of atomic slot %0d",
                         word, c.line, c.id[1:0]));
        old_value = r.snapshot[64*word +: 64];
        new_value = c.data[64*word +: 64];
        updated[64*word +: 64] = new_value;
        c.execution = model.atomic_written(channel, c.line, word, old_value, new_value, r.version, updated, now);
        word_writes[{c.line, 3'(word)}]++;
        slot_read[c.id[1:0]] = null;
        atomic_writes++;
      end
      memory[c.line] = updated;
      c.ready_ps = hold_acks ? NEVER : now + longint'(latency(ack_latency_min, ack_latency_max)) * MC_PERIOD_PS;
      ack_pool.push_back(c);
    endfunction

    function void drive_next(longint now);
      rdata_valid = 0;
      rdata_last = 0;
      if (streaming == null) begin
        int chosen;
        int ready_count;
        chosen = -1;
        ready_count = 0;
        foreach (read_pool[i])
          if (read_pool[i].ready_ps <= now) begin
            ready_count++;
            if (chosen < 0 || (!oldest_first && $urandom_range(ready_count - 1, 0) == 0))
              chosen = i;
          end
        if (chosen >= 0) begin
          streaming = read_pool[chosen];
          read_pool.delete(chosen);
          stream_beat = 0;
        end
      end
      if (streaming != null && !(stream_beat > 0 && gap_pct > 0 && $urandom_range(99, 0) < gap_pct)) begin
        rdata_valid = 1;
        rdata_data = streaming.snapshot[128*stream_beat +: 128];
        rdata_id = streaming.id;
        rdata_last = (stream_beat == 3);
        rdata_cmd = streaming;
        stream_beat++;
        if (stream_beat == 4)
          streaming = null;
      end
      wack_valid = 0;
      foreach (ack_pool[i])
        if (ack_pool[i].ready_ps <= now) begin
          wack_valid = 1;
          wack_id = ack_pool[i].id;
          wack_cmd = ack_pool[i];
          ack_pool.delete(i);
          break;
        end
      cmd_ready = !cmd_stall && ($urandom_range(99, 0) < cmd_ready_pct);
      wdata_ready = !hold_wdata && ($urandom_range(99, 0) < wdata_ready_pct);
      if (wdata_stall_after >= 0 && write_wait.size() > 0 && write_wait[0].beats >= wdata_stall_after)
        wdata_ready = 0;
    endfunction

    // Test controls

    function void release_reads(longint at_ps);
      foreach (read_pool[i])
        if (read_pool[i].ready_ps == NEVER)
          read_pool[i].ready_ps = at_ps;
    endfunction

    function void release_acks(longint at_ps);
      foreach (ack_pool[i])
        if (ack_pool[i].ready_ps == NEVER)
          ack_pool[i].ready_ps = at_ps;
    endfunction

    function mc_command find_read(line_t line);
      foreach (read_pool[i])
        if (read_pool[i].line == line)
          return read_pool[i];
      return null;
    endfunction

    function mc_command find_ack(line_t line, mc_command skip = null);
      foreach (ack_pool[i])
        if (ack_pool[i].line == line && ack_pool[i] != skip)
          return ack_pool[i];
      return null;
    endfunction

    function void final_check();
      if (write_wait.size() != 0)
        fail($sformatf("write id %h still waits for beats", write_wait[0].id));
      if (!idle())
        fail($sformatf("%0d commands still unanswered at the end", outstanding.size()));
    endfunction
  endclass

  mc_controller controllers[4] = '{null, null, null, null};

endpackage

module rob_mc_model #(
  parameter int CHANNEL = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  logic         cmd_write,
  input  logic [39:0]  cmd_line,
  input  logic [7:0]   cmd_id,
  input  logic         wdata_valid,
  output logic         wdata_ready,
  input  logic [127:0] wdata_data,
  input  logic [15:0]  wdata_mask,
  input  logic         wdata_last,
  output logic         rdata_valid,
  output logic [127:0] rdata_data,
  output logic [7:0]   rdata_id,
  output logic         rdata_last,
  output logic         wack_valid,
  output logic [7:0]   wack_id
);

  import rob_mc_pkg::*;

  initial begin
    cmd_ready = 0;
    wdata_ready = 0;
    rdata_valid = 0;
    rdata_data = '0;
    rdata_id = '0;
    rdata_last = 0;
    wack_valid = 0;
    wack_id = '0;
  end

  always @(posedge clk) begin
    if (controllers[CHANNEL] != null) begin
      controllers[CHANNEL].clock_edge(rst_n, cmd_valid, cmd_write, cmd_line, cmd_id, wdata_valid,
                                      wdata_data, wdata_mask, wdata_last);
      cmd_ready   <= controllers[CHANNEL].cmd_ready;
      wdata_ready <= controllers[CHANNEL].wdata_ready;
      rdata_valid <= controllers[CHANNEL].rdata_valid;
      rdata_data  <= controllers[CHANNEL].rdata_data;
      rdata_id    <= controllers[CHANNEL].rdata_id;
      rdata_last  <= controllers[CHANNEL].rdata_last;
      wack_valid  <= controllers[CHANNEL].wack_valid;
      wack_id     <= controllers[CHANNEL].wack_id;
    end
  end

endmodule
