// Reference model of the resequencer's ordering, credits and losses
`timescale 1ns/1ps

package rob_ref_pkg;

  int unsigned fail_count;

  function automatic void tb_fail(string msg);
    fail_count++;
    $display("BENCH FAIL at %0.3f ns: %s", $realtime, msg);
    if (fail_count == 25) begin
      $display("BENCH FAIL: stopped after %0d failures", fail_count);
      $finish;
    end
  endfunction

  // classification of a descriptor
  localparam int ORDER_NO    = 0;
  localparam int ORDER_YES   = 1;
  localparam int ORDER_MAYBE = 2;

  // what a presented response may do
  localparam int RSP_REQUIRED = 0;
  localparam int RSP_DROPPED  = 1;
  localparam int RSP_LOST     = 2;

  typedef struct {
    bit [15:0] tag;
    bit [3:0]  cls;
    bit [23:0] hash;
    int        order;
    bit        dup;
    bit        free;
    int        epoch;
    realtime   accepted;
    int        prev;
    int        rsp;
    bit        delivered;
    realtime   delivered_at;
    bit        slot;
    int        next;
    int        answer;
    bit        stuck;
  } read_t;

  typedef struct {
    int         read_id;
    bit [15:0]  tag;
    bit [3:0]   status;
    bit [511:0] data;
    realtime    presented;
    int         kind;
    bit         ordered;
    int         count;
    realtime    delivered_at;
  } rsp_t;

  typedef struct {
    realtime   from_t;
    realtime   to_t;
    bit [15:0] map;
  } map_change_t;

  typedef struct {
    realtime from_t;
    realtime to_t;
    int      limit;
  } limit_change_t;

  // CREDIT_LIMIT keeps bits 5:0 of a write, and 0 becomes 1
  function automatic int credit_limit_of(bit [31:0] value);
    return (value[5:0] == 6'd0) ? 1 : int'(value[5:0]);
  endfunction

  class rob_ref;

    real lclk_ns;
    int  order_cycles;
    int  slots;

    read_t         reads[$];
    rsp_t          rsps[$];
    int            line_tail[bit [23:0]];
    int            tag_open[bit [15:0]];
    map_change_t   maps[$];
    limit_change_t limits[$];

    int      epoch;
    bit      link_in_reset;
    realtime link_release_t;

    // counters since the last lrst_n, as ranges where classification is open
    int desc_ordered_min;
    int desc_ordered_max;
    int desc_unordered_min;
    int desc_unordered_max;
    int dup_tags;
    int rsp_taken;
    int credit_errors_min;
    int credit_errors_max;

    // SLOTS_PEAK as a range. The low end is the greatest number of slot
    // holders without a response at any time, counting only descriptors that
    // are 32 lclk cycles old. The high end counts every read that may still
    // hold a slot when a descriptor is taken.
    int      slots_peak_min;
    int      slots_peak_max;
    realtime peak_min_t[$];
    int      peak_min_value[$];
    bit      slot_waiting[int];
    int      slot_holder[bit [15:0]];
    bit      slot_open[int];

    // delivery statistics
    int      delivered;
    int      required_open;
    realtime wait_bound;
    realtime max_wait;
    int      max_wait_rsp;

    function new(real lclk_period_ns, int slot_count);
      lclk_ns = lclk_period_ns;
      order_cycles = 32;
      slots = slot_count;
      epoch = 0;
      link_in_reset = 0;
      link_release_t = 0;
      wait_bound = 0;
      max_wait = 0;
      max_wait_rsp = -1;
      delivered = 0;
      required_open = 0;
      clear_counters();
    endfunction

    function void clear_counters();
      desc_ordered_min = 0;
      desc_ordered_max = 0;
      desc_unordered_min = 0;
      desc_unordered_max = 0;
      dup_tags = 0;
      rsp_taken = 0;
      credit_errors_min = 0;
      credit_errors_max = 0;
      slots_peak_min = 0;
      slots_peak_max = 0;
      peak_min_t.delete();
      peak_min_value.delete();
      slot_waiting.delete();
      slot_holder.delete();
      slot_open.delete();
    endfunction

    // register copies in force

    function void map_write(realtime from_t, realtime to_t, bit [15:0] map);
      map_change_t change;
      change.from_t = from_t;
      change.to_t = to_t;
      change.map = map;
      maps.push_back(change);
    endfunction

    function void limit_write(realtime from_t, realtime to_t, int limit);
      limit_change_t change;
      change.from_t = from_t;
      change.to_t = to_t;
      change.limit = limit;
      limits.push_back(change);
    endfunction

    // Every change whose window has opened adds its value, and a change whose
    // window has closed replaces all that came before it.
    function int class_order(int cls, realtime t);
      bit can_be_0 = 0;
      bit can_be_1 = 1;
      foreach (maps[i]) begin
        if (t < maps[i].from_t)
          continue;
        if (t >= maps[i].to_t) begin
          can_be_0 = !maps[i].map[cls];
          can_be_1 = maps[i].map[cls];
        end else begin
          can_be_0 |= !maps[i].map[cls];
          can_be_1 |= maps[i].map[cls];
        end
      end
      if (can_be_0 && can_be_1)
        return ORDER_MAYBE;
      return can_be_1 ? ORDER_YES : ORDER_NO;
    endfunction

    function int limit_max(realtime t);
      int now_max = 48;
      foreach (limits[i]) begin
        if (t < limits[i].from_t)
          continue;
        if (t >= limits[i].to_t)
          now_max = limits[i].limit;
        else if (limits[i].limit > now_max)
          now_max = limits[i].limit;
      end
      return now_max;
    endfunction

    function int limit_min(realtime t);
      int now_min = 48;
      foreach (limits[i]) begin
        if (t < limits[i].from_t)
          continue;
        if (t >= limits[i].to_t)
          now_min = limits[i].limit;
        else if (limits[i].limit < now_min)
          now_min = limits[i].limit;
      end
      return now_min;
    endfunction

    function bit limit_settled(realtime t);
      foreach (limits[i])
        if (t >= limits[i].from_t && t < limits[i].to_t)
          return 0;
      return 1;
    endfunction

    // descriptors

    function int accept(bit [15:0] tag, bit [3:0] cls, bit [23:0] hash, realtime t);
      read_t r;
      int id = reads.size();
      r.tag = tag;
      r.cls = cls;
      r.hash = hash;
      r.order = class_order(cls, t);
      r.dup = 0;
      r.free = 0;
      r.epoch = link_in_reset ? -1 : epoch;
      r.accepted = t;
      r.prev = -1;
      r.rsp = -1;
      r.delivered = 0;
      r.delivered_at = 0;
      r.slot = 0;
      r.next = -1;
      r.answer = -1;
      r.stuck = 0;

      if (r.epoch == epoch) begin
        if (r.order == ORDER_NO) begin
          desc_unordered_min++;
          desc_unordered_max++;
        end else if (tag_open.exists(tag)) begin
          // A tag that a slot still holds: no slot, and neither read is ordered.
          r.dup = 1;
          r.free = 1;
          reads[tag_open[tag]].free = 1;
          if (r.order == ORDER_YES)
            dup_tags++;
          else
            tb_fail($sformatf("bench: tag %h reused while the class map is changing", tag));
        end else begin
          if (r.order == ORDER_YES) begin
            desc_ordered_min++;
            desc_ordered_max++;
          end else begin
            desc_ordered_max++;
            desc_unordered_max++;
          end
          if (line_tail.exists(hash)) begin
            r.prev = line_tail[hash];
            reads[r.prev].next = id;
          end
          line_tail[hash] = id;
          tag_open[tag] = id;
          r.slot = 1;
          slot_holder[tag] = id;
          if (r.order == ORDER_YES)
            slot_waiting[id] = 1;
        end
      end
      reads.push_back(r);
      if (r.slot)
        slot_taken(id, t);
      return id;
    endfunction

    // slots in use

    // A slot is surely free once its response has been delivered, unless a
    // younger read on its line may have linked behind it. That read was
    // presented before the delivery, and then its own delivery frees the
    // slot, because its record is read before it is released. Reads of an
    // open class may or may not be in the chain, so the walk passes them.
    function bit slot_freed(int id, realtime t);
      realtime gone;
      int next_id;
      if (reads[id].answer < 0 || reads[id].stuck)
        return 0;
      if (rsps[reads[id].answer].count == 0)
        return 0;
      gone = rsps[reads[id].answer].delivered_at;
      if (gone > t - 2.0 * lclk_ns)
        return 0;
      next_id = reads[id].next;
      while (next_id >= 0) begin
        int answer = reads[next_id].answer;
        if (answer >= 0 && rsps[answer].presented < gone)
          if (rsps[answer].count == 0 || rsps[answer].delivered_at > t - 2.0 * lclk_ns)
            return 0;
        if (reads[next_id].order == ORDER_YES)
          break;
        next_id = reads[next_id].next;
      end
      return 1;
    endfunction

    function void slot_taken(int id, realtime t);
      int freed[$];
      int in_use;
      // freeing only lowers the count, so it is worked out only when the
      // count could pass the high end
      slot_open[id] = 1;
      if (slot_open.size() <= slots_peak_max)
        return;
      foreach (slot_open[i])
        if (slot_freed(i, t))
          freed.push_back(i);
      foreach (freed[i])
        slot_open.delete(freed[i]);
      in_use = (slot_open.size() < slots) ? slot_open.size() : slots;
      if (in_use > slots_peak_max)
        slots_peak_max = in_use;
    endfunction

    function void sample_slots(realtime t);
      int held = 0;
      if (slot_waiting.size() <= slots_peak_min)
        return;
      foreach (slot_waiting[i])
        if (reads[i].accepted + order_cycles * lclk_ns <= t)
          held++;
      if (held > slots)
        held = slots;
      if (held > slots_peak_min) begin
        slots_peak_min = held;
        peak_min_t.push_back(t);
        peak_min_value.push_back(held);
      end
    endfunction

    // the low end for a snapshot taken at t or later
    function int slots_peak_min_at(realtime t);
      int value = 0;
      foreach (peak_min_t[i])
        if (peak_min_t[i] <= t)
          value = peak_min_value[i];
      return value;
    endfunction

    // A read binds its younger neighbours on the line while its own
    // response will be delivered as ordered.
    function bit binding(int id);
      if (reads[id].order != ORDER_YES || reads[id].dup || reads[id].free)
        return 0;
      if (reads[id].epoch != epoch)
        return 0;
      if (reads[id].rsp >= 0 && !rsps[reads[id].rsp].ordered)
        return 0;
      return 1;
    endfunction

    // responses at lnk_rsp

    function int present(int read_id, bit [15:0] tag, bit [3:0] status, bit [511:0] data,
                         realtime t, bit credit_ok);
      rsp_t r;
      int idx = rsps.size();
      r.read_id = read_id;
      r.tag = tag;
      r.status = status;
      r.data = data;
      r.presented = t;
      r.kind = credit_ok ? RSP_REQUIRED : RSP_DROPPED;
      r.ordered = 0;
      r.count = 0;
      r.delivered_at = 0;
      if ((data[31:0] ^ data[63:32]) != idx)
        tb_fail($sformatf("bench: response %0d carries serial %0d", idx, data[31:0] ^ data[63:32]));
      if (credit_ok) begin
        rsp_taken++;
        required_open++;
      end
      else begin
        credit_errors_min++;
        credit_errors_max++;
      end

      // the first response with a holder's tag answers its slot
      if (credit_ok && slot_holder.exists(tag)) begin
        int holder = slot_holder[tag];
        sample_slots(t);
        slot_holder.delete(tag);
        slot_waiting.delete(holder);
        reads[holder].answer = idx;
        // A response that may have come before the slot was taken leaves
        // the slot pending until lrst_n.
        if (t - reads[holder].accepted < order_cycles * lclk_ns)
          reads[holder].stuck = 1;
      end

      if (read_id >= 0 && credit_ok) begin
        if (reads[read_id].rsp < 0) begin
          reads[read_id].rsp = idx;
          r.ordered = reads[read_id].order == ORDER_YES && !reads[read_id].dup
                      && !reads[read_id].free && reads[read_id].epoch == epoch
                      && (t - reads[read_id].accepted) >= order_cycles * lclk_ns;
        end
        if (tag_open.exists(tag) && tag_open[tag] == read_id)
          tag_open.delete(tag);
      end
      rsps.push_back(r);
      return idx;
    endfunction

    // a response without a credit in the first cycles after lrst_n, which
    // the counter may miss while the lclk side is still in reset
    function void credit_error_open();
      credit_errors_min--;
    endfunction

    // responses at noc_rsp

    function int deliver(bit [15:0] tag, bit [3:0] status, bit [511:0] data, realtime t);
      int idx = int'(data[31:0] ^ data[63:32]);
      int id;
      int older;
      realtime ready_t;
      realtime waited;

      if ((data[31:0] ^ data[63:32]) >= rsps.size()) begin
        tb_fail($sformatf("delivered a response that was never presented (tag %h, serial %0d)",
                          tag, data[31:0] ^ data[63:32]));
        return -1;
      end
      if (rsps[idx].tag != tag || rsps[idx].status != status || rsps[idx].data != data) begin
        tb_fail($sformatf("response %0d changed: tag %h/%h status %h/%h data %s",
                          idx, tag, rsps[idx].tag, status, rsps[idx].status,
                          (rsps[idx].data == data) ? "equal" : "differs"));
        return -1;
      end
      if (rsps[idx].count > 0)
        tb_fail($sformatf("response %0d (tag %h) delivered twice", idx, tag));
      if (rsps[idx].kind == RSP_DROPPED)
        tb_fail($sformatf("response %0d (tag %h) was presented without a credit and must be dropped",
                          idx, tag));
      if (rsps[idx].kind == RSP_LOST && !link_in_reset && t > link_release_t)
        tb_fail($sformatf("response %0d (tag %h) from before lrst_n delivered after the flush",
                          idx, tag));
      if (rsps[idx].kind == RSP_REQUIRED && rsps[idx].count == 0)
        required_open--;
      rsps[idx].count++;
      rsps[idx].delivered_at = t;
      delivered++;

      id = rsps[idx].read_id;
      ready_t = rsps[idx].presented;
      if (id >= 0) begin
        reads[id].delivered = 1;
        reads[id].delivered_at = t;
        if (rsps[idx].ordered) begin
          older = reads[id].prev;
          while (older >= 0) begin
            if (binding(older)) begin
              if (!reads[older].delivered)
                tb_fail($sformatf("order: tag %h on line %h delivered before older tag %h",
                                  reads[id].tag, reads[id].hash, reads[older].tag));
              else if (reads[older].delivered_at > ready_t)
                ready_t = reads[older].delivered_at;
              break;
            end
            older = reads[older].prev;
          end
        end
      end

      waited = t - ready_t;
      if (waited > max_wait) begin
        max_wait = waited;
        max_wait_rsp = idx;
      end
      if (wait_bound > 0 && waited > wait_bound)
        tb_fail($sformatf("response %0d (tag %h) waited %0.1f lclk cycles, bound %0.1f",
                          idx, tag, waited / lclk_ns, wait_bound / lclk_ns));
      return idx;
    endfunction

    // lrst_n

    function void link_reset(realtime t);
      epoch++;
      link_in_reset = 1;
      foreach (rsps[i])
        if (rsps[i].kind == RSP_REQUIRED && rsps[i].count == 0)
          rsps[i].kind = RSP_LOST;
      required_open = 0;
      line_tail.delete();
      tag_open.delete();
      clear_counters();
    endfunction

    function void link_release(realtime t);
      link_in_reset = 0;
      link_release_t = t;
    endfunction

    // queries

    function int missing();
      return required_open;
    endfunction

    function void report_missing(int limit);
      int n = 0;
      foreach (rsps[i])
        if (rsps[i].kind == RSP_REQUIRED && rsps[i].count == 0) begin
          if (n < limit)
            tb_fail($sformatf("response %0d (tag %h, presented at %0.3f ns) never delivered",
                              i, rsps[i].tag, rsps[i].presented));
          n++;
        end
      if (n > limit)
        tb_fail($sformatf("%0d more responses never delivered", n - limit));
    endfunction

  endclass

endpackage
