// Kaersutite-HA reference model

`timescale 1ns/1ps

package ha_reference_pkg;

  typedef struct {
    bit [45:0]  addr;
    bit [63:0]  mask;
    bit [4:0]   stream;
    bit [15:0]  seq;
    bit [27:0]  attr;
    bit         poison;
    bit [511:0] data;
    int         beats;
    int         ecc0;
    int         ecc1;
    longint     hdr_cycle;
    longint     beat0_cycle;
    longint     beat1_cycle;
    longint     present_cycle;
    longint     east_cycle;
    int         entry;
    bit         idle_at_header;
    bit         conflict_maybe;
    bit         conflict_sure;
    int         issued;
    bit         acked;
    longint     ack_cycle;
    longint     ack_busy;
    bit         overdue;
    bit         completed;
    longint     cpl_cycle;
  } write_t;

  class ha_reference;

    localparam int STREAMS = 32;
    localparam int LATENCY_CPL_LIMIT = 8;
    localparam int LATENCY_DATA_MIN = 8;
    localparam int LATENCY_DATA_LIMIT = 10;

    int entries;
    write_t pool[$];

    int unissued[$];
    int beat_wait[$];
    int stream_queue[STREAMS][$];
    int entry_owner[256];
    int line_live[bit [45:0]];
    int east_open;
    int presenting;
    int live;
    int overdraw;

    int limit[STREAMS];
    bit limit_known;
    bit ingress_off;
    bit issue_off;
    int inject_pending;

    // Expected memory image, in arrival order per line
    bit [511:0] image_data[bit [45:0]];
    bit [63:0]  image_written[bit [45:0]];
    bit [1:0]   image_poison[bit [45:0]];

    // Expected counters
    int corrected;
    int uncorrectable;
    int conflict_min;
    int conflict_max;
    int dropped;

    // Figures
    int header_to_data_max;
    int header_to_data_min;
    int header_to_data_checked;
    int ack_to_completion_max;
    int ack_to_completion_checked;
    bit east_ready_always;

    // Totals
    int taken_total;
    int completed_total;
    int completions_total;
    int acks_applied;
    int east_writes;

    int errors;
    string first_error;
    longint now;

    function new(int entry_count);
      entries = entry_count;
      errors = 0;
      first_error = "";
      east_ready_always = 0;
      limit_known = 1;
      header_to_data_max = 0;
      header_to_data_min = 1000;
      header_to_data_checked = 0;
      ack_to_completion_max = 0;
      ack_to_completion_checked = 0;
      taken_total = 0;
      completed_total = 0;
      completions_total = 0;
      acks_applied = 0;
      east_writes = 0;
      now = 0;
      ingress_off = 0;
      issue_off = 0;
      for (int s = 0; s < STREAMS; s++)
        limit[s] = 255;
      clear();
    endfunction

    function void error(string text);
      errors++;
      if (errors == 1)
        first_error = text;
      if (errors <= 20)
        $display("ERROR [%0t ns, cycle %0d] %s", $realtime, now, text);
    endfunction

    // Discard every tracked write, as rst_n does
    function void clear();
      pool.delete();
      unissued.delete();
      beat_wait.delete();
      for (int s = 0; s < STREAMS; s++)
        stream_queue[s].delete();
      for (int e = 0; e < 256; e++)
        entry_owner[e] = -1;
      line_live.delete();
      image_data.delete();
      image_written.delete();
      image_poison.delete();
      east_open = -1;
      presenting = -1;
      live = 0;
      overdraw = 0;
      inject_pending = 0;
      corrected = 0;
      uncorrectable = 0;
      conflict_min = 0;
      conflict_max = 0;
      dropped = 0;
    endfunction

    function void set_entries(int entry_count);
      entries = entry_count;
    endfunction

    function int stream_live(int s);
      return stream_queue[s].size();
    endfunction

    function int stream_issued_live(int s);
      int count = 0;
      for (int i = 0; i < stream_queue[s].size(); i++)
        if (pool[stream_queue[s][i]].issued > 0)
          count++;
      return count;
    endfunction

    function int unissued_count();
      return unissued.size();
    endfunction

    function int beats_owed();
      int count = 0;
      foreach (beat_wait[i])
        count += 2 - pool[beat_wait[i]].beats;
      return count;
    endfunction

    // West header taken
    function int header(bit [159:0] hdr, longint cycle);
      write_t w;
      int id;
      bit [45:0] line;
      now = cycle;
      line = hdr[45:0];
      w.addr = line;
      w.mask = hdr[109:46];
      w.stream = hdr[114:110];
      w.seq = hdr[130:115];
      w.attr = hdr[158:131];
      w.poison = hdr[159];
      w.data = '0;
      w.beats = 0;
      w.ecc0 = 0;
      w.ecc1 = 0;
      w.hdr_cycle = cycle;
      w.beat0_cycle = -1;
      w.beat1_cycle = -1;
      w.present_cycle = -1;
      w.east_cycle = -1;
      w.entry = -1;
      w.issued = 0;
      w.acked = 0;
      w.ack_cycle = -1;
      w.ack_busy = 0;
      w.overdue = 0;
      w.completed = 0;
      w.cpl_cycle = -1;
      w.conflict_sure = 0;
      w.conflict_maybe = line_live.exists(line) && line_live[line] > 0;
      w.idle_at_header = !w.conflict_maybe && unissued.size() == 0 && east_open < 0 && presenting < 0 && !issue_off;
      if (w.conflict_maybe)
        conflict_max++;
      id = pool.size();
      pool.push_back(w);

      if (ingress_off)
        error($sformatf("header of stream %0d taken while INGRESS_EN is 0", w.stream));
      if (live >= entries + overdraw)
        error($sformatf("header taken with %0d writes live and %0d entries", live, entries));
      // The input stage holds two headers beyond the stream's limit
      if (limit_known && stream_queue[w.stream].size() > limit[w.stream] + 1)
        error($sformatf("stream %0d has %0d writes past the port with limit %0d",
                        w.stream, stream_queue[w.stream].size() + 1, limit[w.stream]));

      unissued.push_back(id);
      beat_wait.push_back(id);
      stream_queue[w.stream].push_back(id);
      if (line_live.exists(line))
        line_live[line] = line_live[line] + 1;
      else
        line_live[line] = 1;
      live++;
      taken_total++;
      return id;
    endfunction

    // West beat taken
    function void beat(bit [255:0] data, longint cycle);
      int id;
      now = cycle;
      if (beat_wait.size() == 0) begin
        error("beat taken with no header waiting for it");
        return;
      end
      id = beat_wait[0];
      if (pool[id].beats == 0) begin
        pool[id].data[255:0] = data;
        pool[id].ecc0 = inject_pending;
        pool[id].beat0_cycle = cycle;
      end else begin
        pool[id].data[511:256] = data;
        pool[id].ecc1 = inject_pending;
        pool[id].beat1_cycle = cycle;
      end
      if (inject_pending == 1)
        corrected++;
      else if (inject_pending == 2)
        uncorrectable++;
      inject_pending = 0;
      pool[id].beats++;
      if (pool[id].beats == 2)
        void'(beat_wait.pop_front());
    endfunction

    // Oldest write of the line that has not gone east yet
    function int find_unissued(bit [45:0] line);
      foreach (unissued[i])
        if (pool[unissued[i]].addr == line)
          return i;
      return -1;
    endfunction

    function string describe(int id);
      return $sformatf("write %0d (line %h stream %0d seq %h)", id, pool[id].addr, pool[id].stream, pool[id].seq);
    endfunction

    // East beat 0 presented for the first time
    function void east_present(bit [95:0] hdr, longint cycle);
      int index;
      int id;
      now = cycle;
      index = find_unissued(hdr[45:0]);
      if (index < 0) begin
        error($sformatf("east beat 0 for line %h with no write of that line waiting", hdr[45:0]));
        return;
      end
      id = unissued[index];
      presenting = id;
      pool[id].present_cycle = cycle;
      if (cycle - pool[id].hdr_cycle < LATENCY_DATA_MIN)
        error($sformatf("%s reached east %0d cycles after its header, at least %0d expected",
                        describe(id), cycle - pool[id].hdr_cycle, LATENCY_DATA_MIN));
      if (pool[id].idle_at_header && east_ready_always &&
          pool[id].beat0_cycle >= 0 && pool[id].beat0_cycle <= pool[id].hdr_cycle + 1 &&
          pool[id].beat1_cycle >= 0 && pool[id].beat1_cycle <= pool[id].hdr_cycle + 2) begin
        int latency = cycle - pool[id].hdr_cycle;
        header_to_data_checked++;
        if (latency > header_to_data_max)
          header_to_data_max = latency;
        if (latency < header_to_data_min)
          header_to_data_min = latency;
        if (latency > LATENCY_DATA_LIMIT)
          error($sformatf("%s reached east %0d cycles after its header with an idle scheduler, limit %0d",
                          describe(id), latency, LATENCY_DATA_LIMIT));
      end
    endfunction

    // Expected beat of a write as stored in memory
    function void apply_image(int id, int half, bit poisoned);
      bit [45:0] line;
      bit [31:0] enables;
      line = pool[id].addr;
      enables = half ? pool[id].mask[63:32] : pool[id].mask[31:0];
      if (!image_data.exists(line)) begin
        image_data[line] = '0;
        image_written[line] = '0;
        image_poison[line] = '0;
      end
      for (int b = 0; b < 32; b++)
        if (enables[b]) begin
          image_data[line][(half * 32 + b) * 8 +: 8] = pool[id].data[(half * 32 + b) * 8 +: 8];
          image_written[line][half * 32 + b] = 1'b1;
        end
      if (poisoned && enables != 0)
        image_poison[line][half] = 1'b1;
      else if (!poisoned && enables == 32'hFFFF_FFFF)
        image_poison[line][half] = 1'b0;
    endfunction

    // East beat transferred
    function void east(bit [95:0] hdr, bit [255:0] data, bit [31:0] be, bit last, longint cycle);
      int id;
      int index;
      int half;
      int ecc;
      bit poison_expected;
      bit [255:0] expected;
      now = cycle;
      if (!last) begin
        if (east_open >= 0)
          error($sformatf("east beat 0 while %s still owes beat 1", describe(east_open)));
        if (issue_off)
          error("east beat 0 while ISSUE_EN is 0");
        index = find_unissued(hdr[45:0]);
        if (index < 0) begin
          error($sformatf("east beat 0 for line %h with no write of that line waiting", hdr[45:0]));
          return;
        end
        id = unissued[index];
        if (presenting >= 0 && presenting != id)
          error($sformatf("east beat 0 changed from %s to %s while presented", describe(presenting), describe(id)));
        presenting = -1;
        unissued.delete(index);
        if (hdr[53:46] >= entries)
          error($sformatf("%s went east with entry %0d, only %0d entries", describe(id), hdr[53:46], entries));
        else if (entry_owner[hdr[53:46]] >= 0)
          error($sformatf("%s went east with entry %0d, still held by live %s",
                          describe(id), hdr[53:46], describe(entry_owner[hdr[53:46]])));
        else
          entry_owner[hdr[53:46]] = id;
        pool[id].entry = hdr[53:46];
        pool[id].east_cycle = cycle;
        pool[id].issued = 1;
        east_open = id;
        half = 0;
        if (pool[id].conflict_maybe && !pool[id].conflict_sure) begin
          if (earlier_live_same_line(id)) begin
            pool[id].conflict_sure = 1;
            conflict_min++;
          end
        end
        if (limit_known && stream_issued_live(pool[id].stream) > limit[pool[id].stream])
          error($sformatf("stream %0d has %0d writes issued and live with limit %0d",
                          pool[id].stream, stream_issued_live(pool[id].stream), limit[pool[id].stream]));
      end else begin
        if (east_open < 0) begin
          error("east beat 1 with no beat 0 before it");
          return;
        end
        id = east_open;
        east_open = -1;
        if (hdr[53:46] != pool[id].entry)
          error($sformatf("%s beat 1 carries entry %0d, beat 0 had %0d", describe(id), hdr[53:46], pool[id].entry));
        pool[id].issued = 2;
        half = 1;
        east_writes++;
      end

      if (pool[id].beats <= half) begin
        error($sformatf("%s beat %0d went east before it arrived from the west", describe(id), half));
        return;
      end
      if (hdr[45:0] != pool[id].addr)
        error($sformatf("%s beat %0d addr %h", describe(id), half, hdr[45:0]));
      if (hdr[61:54] != pool[id].seq[7:0])
        error($sformatf("%s beat %0d check byte %h, expected %h", describe(id), half, hdr[61:54], pool[id].seq[7:0]));
      if (hdr[89:62] != pool[id].attr)
        error($sformatf("%s beat %0d attr %h, expected %h", describe(id), half, hdr[89:62], pool[id].attr));
      if (hdr[95:91] != pool[id].stream)
        error($sformatf("%s beat %0d stream %0d", describe(id), half, hdr[95:91]));
      ecc = half ? pool[id].ecc1 : pool[id].ecc0;
      poison_expected = pool[id].poison || ecc == 2;
      if (hdr[90] != poison_expected)
        error($sformatf("%s beat %0d poison %0d, expected %0d", describe(id), half, hdr[90], poison_expected));
      if (be != (half ? pool[id].mask[63:32] : pool[id].mask[31:0]))
        error($sformatf("%s beat %0d byte enables %h, expected %h", describe(id), half, be,
                        half ? pool[id].mask[63:32] : pool[id].mask[31:0]));
      expected = half ? pool[id].data[511:256] : pool[id].data[255:0];
      if (ecc != 2)
        for (int b = 0; b < 32; b++)
          if (be[b] && data[b * 8 +: 8] != expected[b * 8 +: 8]) begin
            error($sformatf("%s beat %0d byte %0d is %h, expected %h", describe(id), half, b,
                            data[b * 8 +: 8], expected[b * 8 +: 8]));
            break;
          end
      apply_image(id, half, poison_expected);
    endfunction

    function bit earlier_live_same_line(int id);
      for (int s = 0; s < STREAMS; s++)
        for (int i = 0; i < stream_queue[s].size(); i++) begin
          int other = stream_queue[s][i];
          if (other < id && pool[other].addr == pool[id].addr)
            return 1;
        end
      return 0;
    endfunction

    // Commit ack; returns 1 when the ack applies
    function bit ack(bit [15:0] tag, longint cycle, longint busy);
      int entry;
      int id;
      now = cycle;
      entry = tag[7:0];
      if (entry >= entries || entry_owner[entry] < 0) begin
        dropped++;
        return 0;
      end
      id = entry_owner[entry];
      if (pool[id].issued < 2 || pool[id].acked || pool[id].seq[7:0] != tag[15:8]) begin
        dropped++;
        return 0;
      end
      pool[id].acked = 1;
      pool[id].ack_cycle = cycle;
      pool[id].ack_busy = busy;
      acks_applied++;
      return 1;
    endfunction

    // Completion presented for the first time; busy counts the cycles up to
    // the one before, in which the channel was taken or not ready
    function int completion(bit [31:0] cpl, longint cycle, longint busy);
      int s;
      int count;
      bit poisoned;
      bit uncorrected;
      bit fixed;
      longint ready_cycle;
      longint ready_busy;
      now = cycle;
      s = cpl[4:0];
      count = cpl[15:8];
      if (count == 0) begin
        error($sformatf("completion of stream %0d with count 0", s));
        return 0;
      end
      if (count > stream_queue[s].size()) begin
        error($sformatf("completion of stream %0d with count %0d, only %0d writes live",
                        s, count, stream_queue[s].size()));
        return 0;
      end
      poisoned = 0;
      uncorrected = 0;
      fixed = 0;
      ready_cycle = -1;
      ready_busy = 0;
      for (int i = 0; i < count; i++) begin
        int id = stream_queue[s][i];
        int latency;
        if (!pool[id].acked || pool[id].ack_cycle >= cycle) begin
          error($sformatf("completion of stream %0d count %0d covers %s before its ack", s, count, describe(id)));
          return count;
        end
        poisoned |= pool[id].poison;
        uncorrected |= pool[id].ecc0 == 2 || pool[id].ecc1 == 2;
        fixed |= pool[id].ecc0 == 1 || pool[id].ecc1 == 1;
        if (pool[id].ack_cycle > ready_cycle) begin
          ready_cycle = pool[id].ack_cycle;
          ready_busy = pool[id].ack_busy;
        end
        latency = cycle - ready_cycle;
        if (latency > LATENCY_CPL_LIMIT + (busy - ready_busy) && !pool[id].overdue)
          error($sformatf("%s completed %0d cycles after it and its elders were acked, limit %0d with %0d busy cycles",
                          describe(id), latency, LATENCY_CPL_LIMIT, busy - ready_busy));
        if (busy == ready_busy) begin
          ack_to_completion_checked++;
          if (latency > ack_to_completion_max)
            ack_to_completion_max = latency;
        end
      end
      if (cpl[31:16] != pool[stream_queue[s][count - 1]].seq)
        error($sformatf("completion of stream %0d count %0d seq %h, newest is %s",
                        s, count, cpl[31:16], describe(stream_queue[s][count - 1])));
      if (cpl[5] != poisoned || cpl[6] != uncorrected || cpl[7] != fixed)
        error($sformatf("completion of stream %0d count %0d status %b%b%b, expected %b%b%b", s, count,
                        cpl[7], cpl[6], cpl[5], fixed, uncorrected, poisoned));
      for (int i = 0; i < count; i++) begin
        int id = stream_queue[s].pop_front();
        pool[id].completed = 1;
        pool[id].cpl_cycle = cycle;
        if (pool[id].entry >= 0 && entry_owner[pool[id].entry] == id)
          entry_owner[pool[id].entry] = -1;
        line_live[pool[id].addr] = line_live[pool[id].addr] - 1;
        live--;
        completed_total++;
      end
      completions_total++;
      if (live < entries)
        overdraw = 0;
      return count;
    endfunction

    // Completions that are due must not wait longer than the limit
    function void tick(longint cycle, longint busy);
      now = cycle;
      for (int s = 0; s < STREAMS; s++)
        if (stream_queue[s].size() > 0) begin
          int id = stream_queue[s][0];
          if (pool[id].acked && !pool[id].overdue &&
              cycle + 1 - pool[id].ack_cycle > LATENCY_CPL_LIMIT + (busy - pool[id].ack_busy)) begin
            error($sformatf("%s acked in cycle %0d has no completion by cycle %0d", describe(id), pool[id].ack_cycle, cycle));
            pool[id].overdue = 1;
          end
        end
    endfunction

    function void clear_counters(bit [3:0] which);
      if (which[0])
        corrected = 0;
      if (which[1])
        uncorrectable = 0;
      if (which[2]) begin
        conflict_min = 0;
        conflict_max = 0;
      end
      if (which[3])
        dropped = 0;
    endfunction

  endclass

endpackage
