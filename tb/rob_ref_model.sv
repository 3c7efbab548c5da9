// Reorder buffer reference model

`timescale 1ns/1ps

package rob_ref_pkg;

  // Time is read here in picoseconds, because a real time read in
  // nanoseconds comes back truncated to whole nanoseconds in Verilator.
  timeunit 1ps;
  timeprecision 1ps;

  typedef bit [39:0]  line_t;
  typedef bit [511:0] line_data_t;
  typedef bit [42:0]  word_key_t;

  localparam int OP_READ = 0;
  localparam int OP_ADD  = 1;
  localparam int OP_AND  = 2;
  localparam int OP_OR   = 3;
  localparam int OP_XOR  = 4;
  localparam int OP_SMIN = 5;
  localparam int OP_SMAX = 6;
  localparam int OP_UMIN = 7;
  localparam int OP_UMAX = 8;
  localparam int OP_SWAP = 9;
  localparam int OP_CAS  = 10;

  localparam longint MC_PERIOD_PS = 1250;

  // Requests to a channel accepted up to this many clk_port cycles after its
  // reset pin rises may still fail, and later ones must not.
  localparam longint CHANNEL_RESET_TAIL = 12;

  // Requests that may wait for a tag in the two input registers
  localparam int INPUT_REGISTERS = 2;

  // Port reset assertion reaches the top within three clk_port edges
  localparam longint PORT_RESET_SYNC = 4;

  // Clock placement, set by the testbench before the clocks start
  longint port_offset_ps = 100;
  longint port_period_ps = 941;
  longint mc_offset_ps [4] = '{110, 190, 270, 350};
  longint ring_offset_ps = 37;
  localparam longint RING_PERIOD_PS = 10000;

  bit bench_failed;

  function automatic longint now_ps();
    return longint'($time);
  endfunction

  function automatic void bench_fail(string message);
    if (bench_failed)
      return;
    bench_failed = 1;
    $display("[%0.3f ns] ERROR %s", real'(now_ps()) / 1000.0, message);
    $display("BENCH FAIL");
    $finish;
  endfunction

  function automatic void bench_note(string message);
    $display("[%0.3f ns] %s", real'(now_ps()) / 1000.0, message);
  endfunction

  // Clock edge arithmetic

  function automatic longint port_edge_time(longint index);
    return port_offset_ps + index * port_period_ps;
  endfunction

  // Index of the last clk_port edge at or before a time
  function automatic longint port_edge_at(longint time_ps);
    if (time_ps < port_offset_ps)
      return -1;
    return (time_ps - port_offset_ps) / port_period_ps;
  endfunction

  // An edge of clk_mcK that would fall on a clk_port edge is moved 3 ps later,
  // so that the return-path arithmetic of the interface page holds.
  function automatic longint mc_edge_time(int channel, longint index);
    longint t;
    t = mc_offset_ps[channel] + index * MC_PERIOD_PS;
    if (t >= port_offset_ps && (t - port_offset_ps) % port_period_ps == 0)
      t += 3;
    return t;
  endfunction

  function automatic longint mc_edge_at(int channel, longint time_ps);
    return (time_ps - mc_offset_ps[channel] + 200) / MC_PERIOD_PS;
  endfunction

  // clk_port edge at which a beat taken at a clk_mcK edge reaches the top
  function automatic longint top_arrival_edge(int channel, longint beat_ps);
    longint following;
    following = mc_edge_time(channel, mc_edge_at(channel, beat_ps) + 1);
    return port_edge_at(following) + 1 + 3;
  endfunction

  function automatic longint ring_edge_at(longint time_ps);
    if (time_ps < ring_offset_ps)
      return -1;
    return (time_ps - ring_offset_ps) / RING_PERIOD_PS;
  endfunction

  // Address and data functions

  function automatic int channel_of(line_t line);
    bit [1:0] fold;
    fold = 0;
    for (int i = 0; i < 20; i++)
      fold ^= line[2*i +: 2];
    return int'(fold);
  endfunction

  function automatic line_t line_on_channel(line_t line, int channel);
    line_t result;
    result = line;
    result[1:0] = result[1:0] ^ 2'(channel_of(line) ^ channel);
    return result;
  endfunction

  function automatic bit [63:0] mix64(bit [63:0] value);
    bit [63:0] x;
    x = value + 64'h9e3779b97f4a7c15;
    x = (x ^ (x >> 30)) * 64'hbf58476d1ce4e5b9;
    x = (x ^ (x >> 27)) * 64'h94d049bb133111eb;
    return x ^ (x >> 31);
  endfunction

  function automatic line_data_t initial_line(line_t line);
    line_data_t data;
    for (int w = 0; w < 8; w++)
      data[64*w +: 64] = mix64({line, 3'(w), 21'h15a5a5});
    return data;
  endfunction

  function automatic bit [63:0] atomic_result(int opcode, bit [63:0] old_value,
                                              bit [63:0] operand, bit [63:0] swap);
    case (opcode)
      OP_ADD:  return old_value + operand;
      OP_AND:  return old_value & operand;
      OP_OR:   return old_value | operand;
      OP_XOR:  return old_value ^ operand;
      OP_SMIN: return ($signed(old_value) < $signed(operand)) ? old_value : operand;
      OP_SMAX: return ($signed(old_value) > $signed(operand)) ? old_value : operand;
      OP_UMIN: return (old_value < operand) ? old_value : operand;
      OP_UMAX: return (old_value > operand) ? old_value : operand;
      OP_SWAP: return operand;
      OP_CAS:  return (old_value == operand) ? swap : old_value;
      default: return old_value;
    endcase
  endfunction

  function automatic string opcode_name(int opcode);
    case (opcode)
      OP_READ: return "READ";
      OP_ADD:  return "ADD";
      OP_AND:  return "AND";
      OP_OR:   return "OR";
      OP_XOR:  return "XOR";
      OP_SMIN: return "SMIN";
      OP_SMAX: return "SMAX";
      OP_UMIN: return "UMIN";
      OP_UMAX: return "UMAX";
      OP_SWAP: return "SWAP";
      OP_CAS:  return "CAS";
      default: return $sformatf("RSVD%0h", opcode);
    endcase
  endfunction

  function automatic bit is_atomic(int opcode);
    return opcode >= OP_ADD && opcode <= OP_CAS;
  endfunction

  typedef enum int {ERR_NEVER = 0, ERR_MAY = 1, ERR_MUST = 2} err_mode_t;

  class request_rec;
    int         seq;
    int         opcode;
    line_t      line;
    int         word;
    bit [15:0]  tag;
    int         stream;
    bit [63:0]  operand;
    bit [63:0]  swap;
    int         channel;
    longint     accept_edge;
    err_mode_t  err_mode;
    bit         wb_conflict;
    int         itag = -1;
    bit         answered;
    longint     top_edge = -1;
    longint     head_edge = -1;
    longint     first_valid_edge = -1;
    int         beats;
    bit [255:0] beat0;
    int         group;
    bit         done;
    bit         errored;
    bit         discarded;
    bit [63:0]  old_value;
    int         low_version;
    bit         claimed;
    bit         reset_seen;
    bit         settled;
    longint     finish_edge = -1;
    line_data_t data;

    function string describe();
      return $sformatf("request %0d (%s line %h word %0d tag %h stream %0d channel %0d accepted at edge %0d)",
                       seq, opcode_name(opcode), line, word, tag, stream, channel, accept_edge);
    endfunction
  endclass

  class wb_rec;
    int         seq;
    line_t      line;
    line_data_t data;
    int         channel;
    longint     accept_edge;
    int         version = -1;
    bit         risky;
    bit         skipped;
    bit         acked;
    bit         open;
    bit         discarded;
    longint     ack_ps;
  endclass

  class line_hist;
    line_data_t versions[$];
    longint     version_ps[$];
    wb_rec      writebacks[$];
  endclass

  class atomic_exec;
    line_t     line;
    int        word;
    bit [63:0] old_value;
    bit [63:0] new_value;
    int        version_before;
    int        channel;
    bit        claimed;
    bit        acked;
    bit        settled;
  endclass

  class rob_model;
    request_rec streams[8][$];
    request_rec itag_map[4][int];
    line_hist   lines[line_t];
    wb_rec      writebacks[$];
    request_rec atomics_by_word[word_key_t][$];
    atomic_exec executions[word_key_t][$];
    int         next_seq;
    int         next_wb_seq;
    int         outstanding;
    longint     finish_edge = -1;
    int         finished_at_edge;
    int         open_writebacks;

    bit         channel_in_reset[4];
    longint     channel_fall_edge[4];
    longint     channel_rise_ps[4] = '{-1000000, -1000000, -1000000, -1000000};
    int         channel_resets[4];

    // expected register values
    int         errors_taken;
    int         wb_dropped_low;
    int         wb_dropped_high;

    // completion port history for the latency figure
    longint     last_valid_sample = -1000;
    longint     last_ready_low_sample = -1000;
    bit         measure_latency;
    int         latency_max = -1;
    int         latency_count;
    int         latency_hist[32];
    int         phase_latency_max = -1;
    int         phase_latency_count;

    // throughput window
    int         group;
    longint     group_done_edges[$];

    // statistics
    int         completed_reads;
    int         completed_atomics;
    int         completed_errors;
    int         parked_reads;
    int         accepted_writebacks;

    function line_hist hist(line_t line);
      if (!lines.exists(line)) begin
        line_hist h;
        h = new;
        h.versions.push_back(initial_line(line));
        h.version_ps.push_back(0);
        lines[line] = h;
      end
      return lines[line];
    endfunction

    function err_mode_t window_mode(int channel, longint port_edge);
      if (channel_in_reset[channel])
        return (port_edge <= channel_fall_edge[channel] + PORT_RESET_SYNC) ? ERR_MAY : ERR_MUST;
      if (port_edge_time(port_edge) <= channel_rise_ps[channel] + CHANNEL_RESET_TAIL * port_period_ps)
        return ERR_MAY;
      return ERR_NEVER;
    endfunction

    function bit line_has_open_wb(line_t line, longint port_edge);
      line_hist h;
      h = hist(line);
      foreach (h.writebacks[i]) begin
        if (!h.writebacks[i].acked)
          return 1;
        if (port_edge_at(h.writebacks[i].ack_ps) + 16 >= port_edge)
          return 1;
      end
      return 0;
    endfunction

    // Host side

    function request_rec accept_request(int opcode, bit [45:0] addr, bit [15:0] tag, int stream,
                                        bit [63:0] operand, bit [63:0] swap, longint port_edge);
      request_rec r;
      int held;
      // Every outstanding request holds a tag until its last beat is taken, or
      // waits for one in an input register. A beat taken at this edge frees
      // its tag only after the edge.
      held = outstanding + ((finish_edge == port_edge) ? finished_at_edge : 0);
      if (held >= 128 + INPUT_REGISTERS)
        bench_fail($sformatf("request %0d (%s) accepted at edge %0d with %0d requests outstanding, while 128 held every internal tag and %0d filled the input registers",
                             next_seq, opcode_name(opcode), port_edge, held, INPUT_REGISTERS));
      r = new;
      r.seq = next_seq++;
      r.opcode = opcode;
      r.line = addr[45:6];
      r.word = int'(addr[5:3]);
      r.tag = tag;
      r.stream = stream;
      r.operand = operand;
      r.swap = swap;
      r.channel = channel_of(r.line);
      r.accept_edge = port_edge;
      r.group = group;
      if (opcode > OP_CAS)
        r.err_mode = ERR_MUST;
      else
        r.err_mode = window_mode(r.channel, port_edge);
      r.wb_conflict = line_has_open_wb(r.line, port_edge);
      if (r.wb_conflict && opcode == OP_READ)
        parked_reads++;
      if (streams[stream].size() == 0)
        r.head_edge = port_edge;
      streams[stream].push_back(r);
      outstanding++;
      if (is_atomic(opcode))
        atomics_by_word[{r.line, 3'(r.word)}].push_back(r);
      return r;
    endfunction

    function wb_rec accept_writeback(line_t line, line_data_t data, longint port_edge);
      wb_rec w;
      line_hist h;
      w = new;
      w.seq = next_wb_seq++;
      w.line = line;
      w.data = data;
      w.channel = channel_of(line);
      w.accept_edge = port_edge;
      if (window_mode(w.channel, port_edge) != ERR_NEVER) begin
        w.risky = 1;
        wb_dropped_high++;
      end else begin
        w.open = 1;
        open_writebacks++;
      end
      h = hist(line);
      h.writebacks.push_back(w);
      writebacks.push_back(w);
      accepted_writebacks++;
      return w;
    endfunction

    // Oldest version of its line that a request must see
    function int lower_version(request_rec r);
      line_hist h;
      h = hist(r.line);
      for (int i = h.writebacks.size() - 1; i >= 0; i--) begin
        wb_rec w;
        w = h.writebacks[i];
        if (w.accept_edge > r.accept_edge)
          continue;
        if (w.version >= 0)
          return w.version;
        if (w.risky)
          continue;
        bench_fail($sformatf("%s completed before writeback %0d to its line (accepted at edge %0d) was written",
                             r.describe(), w.seq, w.accept_edge));
        return 0;
      end
      return 0;
    endfunction

    function void check_read_data(request_rec r, line_data_t data);
      line_hist h;
      int low;
      h = hist(r.line);
      low = lower_version(r);
      for (int i = h.versions.size() - 1; i >= low; i--)
        if (h.versions[i] == data)
          return;
      for (int i = low - 1; i >= 0; i--)
        if (h.versions[i] == data) begin
          bench_fail($sformatf("%s returned version %0d of the line, older than version %0d of a writeback accepted before it",
                               r.describe(), i, low));
          return;
        end
      bench_fail($sformatf("%s returned data that the line never held (%s): got %h, newest %h",
                           r.describe(), find_source(data), data, h.versions[$]));
    endfunction

    // Name the line whose history holds some data, for failure messages
    function string find_source(line_data_t data);
      foreach (lines[line]) begin
        line_hist h;
        h = lines[line];
        foreach (h.versions[i])
          if (h.versions[i] == data)
            return $sformatf("it is version %0d of line %h", i, line);
      end
      for (int half = 0; half < 2; half++)
        foreach (lines[line]) begin
          line_hist h;
          h = lines[line];
          foreach (h.versions[i])
            if (h.versions[i][256*half +: 256] == data[256*half +: 256])
              return $sformatf("half %0d is from version %0d of line %h", half, i, line);
        end
      return "it matches no line seen";
    endfunction

    // Beat valid at a clk_port edge (sampled before the edge's updates)
    function void observe_completion(longint sample_edge, bit valid, bit ready, bit [255:0] data,
                                     bit [15:0] tag, int stream, bit last, bit error);
      request_rec r;
      if (valid) begin
        if (streams[stream].size() > 0) begin
          r = streams[stream][0];
          if (r.beats == 0 && r.first_valid_edge < 0) begin
            if (!error)
              claim_answer(r);
            r.first_valid_edge = sample_edge - 1;
            note_latency(r, sample_edge);
          end
        end
      end
      if (valid && ready)
        take_beat(sample_edge, data, tag, stream, last, error);
      if (valid)
        last_valid_sample = sample_edge;
      if (!ready)
        last_ready_low_sample = sample_edge;
    endfunction

    function void note_latency(request_rec r, longint sample_edge);
      int latency;
      if (!measure_latency || r.opcode != OP_READ || !r.answered || r.wb_conflict)
        return;
      if (r.err_mode != ERR_NEVER || r.head_edge < 0 || r.head_edge > r.top_edge)
        return;
      if (last_valid_sample > r.top_edge || last_ready_low_sample > r.top_edge)
        return;
      latency = int'(r.first_valid_edge - r.top_edge);
      latency_count++;
      if (latency > latency_max)
        latency_max = latency;
      phase_latency_count++;
      if (latency > phase_latency_max)
        phase_latency_max = latency;
      if (latency >= 0 && latency < 32)
        latency_hist[latency]++;
    endfunction

    function void take_beat(longint port_edge, bit [255:0] data, bit [15:0] tag, int stream,
                            bit last, bit error);
      request_rec r;
      if (streams[stream].size() == 0) begin
        bench_fail($sformatf("completion beat on stream %0d (tag %h) with no request outstanding on it", stream, tag));
        return;
      end
      r = streams[stream][0];
      if (tag != r.tag) begin
        bench_fail($sformatf("completion on stream %0d carries tag %h, expected %s", stream, tag, r.describe()));
        return;
      end
      if (r.beats == 0 && !error)
        claim_answer(r);
      if (error) begin
        if (r.err_mode == ERR_NEVER)
          bench_fail($sformatf("error completion for %s", r.describe()));
        else if (r.beats != 0)
          bench_fail($sformatf("error beat after a data beat for %s", r.describe()));
        else if (!last)
          bench_fail($sformatf("error completion without last for %s", r.describe()));
        else if (data != 0)
          bench_fail($sformatf("error completion with nonzero data for %s", r.describe()));
        r.errored = 1;
        errors_taken++;
        completed_errors++;
        if (is_atomic(r.opcode))
          r.done = 1;
        finish_request(r, port_edge);
        return;
      end
      if (r.err_mode == ERR_MUST) begin
        bench_fail($sformatf("%s completed without error, but it must fail", r.describe()));
        return;
      end
      if (r.opcode == OP_READ) begin
        if (r.beats == 0) begin
          if (last)
            bench_fail($sformatf("first beat of %s has last set", r.describe()));
          r.beat0 = data;
          r.beats = 1;
          return;
        end
        if (!last)
          bench_fail($sformatf("second beat of %s has last clear", r.describe()));
        r.data = {data, r.beat0};
        check_read_data(r, r.data);
        completed_reads++;
        if (r.group == 1)
          group_done_edges.push_back(port_edge);
        finish_request(r, port_edge);
        return;
      end
      if (!last)
        bench_fail($sformatf("atomic completion without last for %s", r.describe()));
      if (data[255:64] != 0)
        bench_fail($sformatf("atomic completion with nonzero upper bits for %s", r.describe()));
      r.old_value = data[63:0];
      r.low_version = lower_version(r);
      r.done = 1;
      completed_atomics++;
      finish_request(r, port_edge);
      if (r.reset_seen)
        settle_atomic(r);
    endfunction

    // Give an answered read of its line to a read that returns data
    // Reads of one line may be issued in any order, so the command that the
    // model bound to a request by its line may be another request's. A read
    // whose data reaches the port had its own command answered, so it takes
    // the answer from a read of the same line that holds one, which then
    // owns the unanswered command. The count of answered reads is kept.
    function void claim_answer(request_rec r);
      request_rec other;
      int         mine;
      longint     top_edge;
      if (r.opcode != OP_READ || r.answered)
        return;
      other = null;
      foreach (itag_map[r.channel][itag]) begin
        request_rec b;
        b = itag_map[r.channel][itag];
        if (b != r && b.opcode == OP_READ && b.line == r.line && b.answered && b.itag == itag) begin
          other = b;
          break;
        end
      end
      if (other == null)
        return;
      mine = r.itag;
      top_edge = r.top_edge;
      itag_map[r.channel][other.itag] = r;
      if (mine >= 0 && itag_map[r.channel].exists(mine) && itag_map[r.channel][mine] == r)
        itag_map[r.channel][mine] = other;
      r.itag = other.itag;
      r.top_edge = other.top_edge;
      r.answered = 1;
      other.itag = mine;
      other.top_edge = top_edge;
      other.answered = 0;
    endfunction

    function void finish_request(request_rec r, longint port_edge);
      r.finish_edge = port_edge;
      void'(streams[r.stream].pop_front());
      outstanding--;
      if (finish_edge != port_edge) begin
        finish_edge = port_edge;
        finished_at_edge = 0;
      end
      finished_at_edge++;
      if (r.itag >= 0 && itag_map[r.channel].exists(r.itag) && itag_map[r.channel][r.itag] == r)
        itag_map[r.channel].delete(r.itag);
      if (streams[r.stream].size() > 0)
        streams[r.stream][0].head_edge = port_edge;
    endfunction

    // Controller side

    function bit read_issued(int channel, int itag, line_t line, bit pre_reset);
      request_rec best;
      int same_line;

      // Leave a read from before the port reset unbound, because its request
      // was discarded and it may transfer after new requests to its line.
      if (pre_reset)
        return 0;
      best = null;
      same_line = 0;
      for (int s = 0; s < 8; s++)
        foreach (streams[s][i]) begin
          request_rec r;
          r = streams[s][i];
          if (r.channel != channel || r.opcode != OP_READ || r.line != line)
            continue;
          same_line++;
          if (r.itag >= 0 || r.err_mode == ERR_MUST)
            continue;
          if (best == null || r.seq < best.seq)
            best = r;
        end
      if (best == null) begin
        if (same_line == 0)
          bench_fail($sformatf("channel %0d got a read of line %h (tag %0d) that no outstanding request asked for",
                               channel, line, itag));
        return 0;
      end
      best.itag = itag;
      itag_map[channel][itag] = best;
      check_read_after_acks(best);
      return 1;
    endfunction

    // Fail a read that reaches its controller while a writeback to its line,
    // accepted in its cycle or earlier, is still unacknowledged. The oldest
    // unissued read of the line stands for the one issued, because any other
    // was accepted later and would have to wait for the same writebacks.
    function void check_read_after_acks(request_rec r);
      line_hist h;
      h = hist(r.line);
      foreach (h.writebacks[i]) begin
        wb_rec w;
        w = h.writebacks[i];
        if (w.accept_edge > r.accept_edge || w.acked || w.risky || w.discarded)
          continue;
        bench_fail($sformatf("%s reached channel %0d while writeback %0d to its line (accepted at edge %0d%s) was not acknowledged",
                             r.describe(), r.channel, w.seq, w.accept_edge,
                             w.version >= 0 ? ", written" : ""));
        return;
      end
    endfunction

    function void read_answered(int channel, int itag, longint beat_ps);
      request_rec r;
      if (!itag_map[channel].exists(itag))
        return;
      r = itag_map[channel][itag];
      r.answered = 1;
      r.top_edge = top_arrival_edge(channel, beat_ps);
    endfunction

    function request_rec request_of_itag(int channel, int itag);
      if (!itag_map[channel].exists(itag))
        return null;
      return itag_map[channel][itag];
    endfunction

    function wb_rec writeback_written(int channel, line_t line, line_data_t data, longint time_ps);
      line_hist h;
      int index;
      h = hist(line);
      index = -1;
      foreach (h.writebacks[i])
        if (h.writebacks[i].version < 0 && !h.writebacks[i].skipped && h.writebacks[i].data == data) begin
          index = i;
          break;
        end
      if (index < 0) begin
        bench_fail($sformatf("channel %0d wrote line %h with data of no pending writeback", channel, line));
        return null;
      end
      for (int i = 0; i < index; i++) begin
        wb_rec w;
        w = h.writebacks[i];
        if (w.version >= 0 || w.skipped)
          continue;
        if (!w.risky) begin
          bench_fail($sformatf("writeback %0d to line %h written before the earlier writeback %0d",
                               h.writebacks[index].seq, line, w.seq));
          return null;
        end
        w.skipped = 1;
      end
      h.versions.push_back(data);
      h.version_ps.push_back(time_ps);
      h.writebacks[index].version = h.versions.size() - 1;
      return h.writebacks[index];
    endfunction

    function int current_version(line_t line);
      return hist(line).versions.size() - 1;
    endfunction

    function line_data_t current_line(line_t line);
      return hist(line).versions[$];
    endfunction

    function atomic_exec atomic_written(int channel, line_t line, int word, bit [63:0] old_value,
                                        bit [63:0] new_value, int version_before, line_data_t new_line,
                                        longint time_ps);
      line_hist h;
      line_data_t expected;
      word_key_t key;
      atomic_exec e;
      bit possible;
      h = hist(line);
      key = {line, 3'(word)};
      expected = h.versions[$];
      expected[64*word +: 64] = new_value;
      if (new_line != expected) begin
        bench_fail($sformatf("channel %0d atomic write to line %h word %0d changed other bytes", channel, line, word));
        return null;
      end
      possible = 0;
      if (atomics_by_word.exists(key)) begin
        request_rec candidates[$];
        candidates = atomics_by_word[key];
        foreach (candidates[i]) begin
          request_rec r;
          r = candidates[i];
          if (atomic_result(r.opcode, old_value, r.operand, r.swap) == new_value)
            possible = 1;
        end
      end
      if (!possible) begin
        bench_fail($sformatf("channel %0d wrote %h over %h at line %h word %0d, which no accepted atomic computes",
                             channel, new_value, old_value, line, word));
        return null;
      end
      e = new;
      e.line = line;
      e.word = word;
      e.old_value = old_value;
      e.new_value = new_value;
      e.version_before = version_before;
      e.channel = channel;
      executions[key].push_back(e);
      h.versions.push_back(new_line);
      h.version_ps.push_back(time_ps);
      return e;
    endfunction

    function void atomic_write_acked(atomic_exec e);
      if (e != null)
        e.acked = 1;
    endfunction

    // Bind an atomic that completed without error to the acknowledged write
    // of its result. Once its channel is reset, no acknowledge can follow, so
    // a write that is missing or unacknowledged then is lost to the host.
    function void settle_atomic(request_rec r);
      word_key_t  key;
      atomic_exec unacked;
      atomic_exec done_here[$];
      key = {r.line, 3'(r.word)};
      unacked = null;
      if (r.settled)
        return;
      if (executions.exists(key))
        done_here = executions[key];
      foreach (done_here[j]) begin
        atomic_exec e;
        e = done_here[j];
        if (e.settled || e.old_value != r.old_value ||
            atomic_result(r.opcode, e.old_value, r.operand, r.swap) != e.new_value)
          continue;
        if (!e.acked) begin
          unacked = e;
          continue;
        end
        e.settled = 1;
        r.settled = 1;
        return;
      end
      if (unacked != null)
        bench_fail($sformatf("%s completed without error at edge %0d, but channel %0d had not acknowledged the write of its result when a reset of the channel took effect",
                             r.describe(), r.finish_edge, r.channel));
      else
        bench_fail($sformatf("%s completed without error at edge %0d with old value %h, but its result had not reached memory when a reset of the channel took effect",
                             r.describe(), r.finish_edge, r.old_value));
    endfunction

    function void close_writeback(wb_rec w);
      if (w.open) begin
        w.open = 0;
        open_writebacks--;
      end
    endfunction

    function void writeback_acked(wb_rec w, longint time_ps);
      w.acked = 1;
      w.ack_ps = time_ps;
      close_writeback(w);
    endfunction

    // Resets

    function void channel_reset_fall(int channel, longint time_ps);
      longint port_edge;
      port_edge = port_edge_at(time_ps);
      channel_in_reset[channel] = 1;
      channel_fall_edge[channel] = port_edge;
      channel_resets[channel]++;
      foreach (atomics_by_word[key]) begin
        request_rec candidates[$];
        candidates = atomics_by_word[key];
        foreach (candidates[i])
          if (candidates[i].channel == channel && candidates[i].done && !candidates[i].errored &&
              !candidates[i].discarded)
            settle_atomic(candidates[i]);
      end
      for (int s = 0; s < 8; s++)
        foreach (streams[s][i]) begin
          request_rec r;
          int twins;
          r = streams[s][i];
          if (r.channel != channel || r.err_mode == ERR_MUST)
            continue;
          twins = 0;
          for (int t = 0; t < 8; t++)
            foreach (streams[t][j])
              if (streams[t][j] != r && streams[t][j].line == r.line && streams[t][j].opcode == OP_READ)
                twins++;
          if (is_atomic(r.opcode))
            r.reset_seen = 1;
          if (r.opcode == OP_READ && r.answered && r.top_edge < port_edge - 1 && twins == 0)
            continue;
          if (r.opcode == OP_READ && !r.answered && twins == 0)
            r.err_mode = ERR_MUST;
          else
            r.err_mode = ERR_MAY;
        end
      foreach (writebacks[i]) begin
        wb_rec w;
        w = writebacks[i];
        if (w.channel != channel)
          continue;
        if (!w.acked) begin
          close_writeback(w);
          if (!w.risky) begin
            w.risky = 1;
            wb_dropped_low++;
            wb_dropped_high++;
          end
        end else if (w.ack_ps + 24 * port_period_ps >= time_ps) begin
          wb_dropped_high++;
        end
      end
      itag_map[channel].delete();
    endfunction

    function void channel_reset_rise(int channel, longint time_ps);
      channel_in_reset[channel] = 0;
      channel_rise_ps[channel] = time_ps;
    endfunction

    // Discard whatever is left, PORT_RESET_SYNC edges after the fall
    function void port_reset_effect();
      for (int s = 0; s < 8; s++) begin
        foreach (streams[s][i]) begin
          request_rec r;
          r = streams[s][i];
          r.discarded = 1;
          if (is_atomic(r.opcode))
            r.done = 1;
        end
        streams[s].delete();
      end
      outstanding = 0;
      foreach (writebacks[i]) begin
        if (writebacks[i].version < 0)
          writebacks[i].risky = 1;
        writebacks[i].discarded = 1;
        close_writeback(writebacks[i]);
      end
      for (int k = 0; k < 4; k++)
        itag_map[k].delete();
      errors_taken = 0;
      wb_dropped_low = 0;
      wb_dropped_high = 0;
    endfunction

    // End of run

    function void match_atomics();
      foreach (executions[key]) begin
        request_rec candidates[$];
        atomic_exec done_here[$];
        done_here = executions[key];
        if (atomics_by_word.exists(key))
          candidates = atomics_by_word[key];
        foreach (candidates[i]) begin
          request_rec r;
          bit found;
          r = candidates[i];
          if (!r.done || r.errored || r.discarded)
            continue;
          found = 0;
          foreach (done_here[j]) begin
            atomic_exec e;
            e = done_here[j];
            if (e.claimed || e.old_value != r.old_value || e.version_before < r.low_version)
              continue;
            if (atomic_result(r.opcode, e.old_value, r.operand, r.swap) != e.new_value)
              continue;
            e.claimed = 1;
            found = 1;
            break;
          end
          if (!found)
            bench_fail($sformatf("%s returned old value %h, which no execution on the channel read and updated that way",
                                 r.describe(), r.old_value));
        end
        foreach (done_here[j]) begin
          atomic_exec e;
          bit found;
          e = done_here[j];
          if (e.claimed)
            continue;
          found = 0;
          foreach (candidates[i]) begin
            request_rec r;
            r = candidates[i];
            if (!(r.errored || r.discarded) || r.claimed)
              continue;
            if (atomic_result(r.opcode, e.old_value, r.operand, r.swap) != e.new_value)
              continue;
            r.claimed = 1;
            e.claimed = 1;
            found = 1;
            break;
          end
          if (!found)
            bench_fail($sformatf("channel %0d executed an atomic on line %h word %0d (%h to %h) that no request accounts for",
                                 e.channel, e.line, e.word, e.old_value, e.new_value));
        end
      end
      // successful atomics with no execution at all
      foreach (atomics_by_word[key]) begin
        request_rec candidates[$];
        candidates = atomics_by_word[key];
        foreach (candidates[i])
          if (candidates[i].done && !candidates[i].errored && !candidates[i].discarded && !executions.exists(key))
            bench_fail($sformatf("%s completed but its channel never executed it", candidates[i].describe()));
      end
    endfunction

    function void final_check();
      for (int s = 0; s < 8; s++)
        if (streams[s].size() != 0)
          bench_fail($sformatf("stream %0d still holds %0d requests, oldest %s", s, streams[s].size(),
                               streams[s][0].describe()));
      foreach (writebacks[i])
        if (writebacks[i].version < 0 && !writebacks[i].risky)
          bench_fail($sformatf("writeback %0d to line %h was never written", writebacks[i].seq, writebacks[i].line));
      match_atomics();
    endfunction
  endclass

endpackage
