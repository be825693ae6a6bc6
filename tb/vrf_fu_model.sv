// Pipe A and pipe B functional units and their credit sources
package vrf_fu_model;
  import vrf_pkg::*;
  import vrf_ref_model::*;

  typedef enum int {
    CREDIT_ALWAYS,
    CREDIT_NONE,
    CREDIT_BUDGET,
    CREDIT_RETURN,
    CREDIT_RANDOM
  } credit_mode_t;

  // xorshift generator, so that runs do not depend on the simulator's seed
  class prng;
    logic [63:0] state;

    function new(logic [63:0] seed);
      state = seed | 64'h1;
    endfunction

    function int unsigned next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state[31:0];
    endfunction

    function int range(int low, int high);
      if (high <= low)
        return low;
      return low + int'(next() % (high - low + 1));
    endfunction

    function bit chance(int percent);
      return (next() % 100) < percent;
    endfunction
  endclass

  // Credits of one receiver. Granted counts only credits given out of reset, and the block may
  // never have issued more bundles than that.
  class credit_source;
    string name;
    credit_mode_t mode;
    int budget;
    int percent;
    int returns;
    longint granted;
    longint spent;
    prng random;

    function new(string name, logic [63:0] seed);
      this.name = name;
      mode = CREDIT_ALWAYS;
      budget = 0;
      percent = 50;
      returns = 0;
      granted = 0;
      spent = 0;
      random = new(seed);
    endfunction

    function void set(credit_mode_t mode, int amount = 0);
      this.mode = mode;
      case (mode)
        CREDIT_BUDGET: budget = amount;
        CREDIT_RETURN: returns = amount;
        CREDIT_RANDOM: percent = amount;
        default: ;
      endcase
    endfunction

    function bit next();
      case (mode)
        CREDIT_ALWAYS: return 1;
        CREDIT_NONE: return 0;
        CREDIT_BUDGET: begin
          if (budget > 0) begin
            budget--;
            return 1;
          end
          return 0;
        end
        CREDIT_RETURN: begin
          if (returns > 0) begin
            returns--;
            return 1;
          end
          return 0;
        end
        default: return random.chance(percent);
      endcase
    endfunction

    function void given();
      granted++;
    endfunction

    function void spend(string what);
      spent++;
      if (mode == CREDIT_RETURN)
        returns++;
      if (spent > granted)
        fail("credits", $sformatf("%s: %s issued with no %s credit left (granted %0d)", name, what, name, granted));
    endfunction

    function void core_reset();
      granted = 0;
      spent = 0;
      returns = 0;
    endfunction
  endclass

  // names of the read ports in messages, kept apart so that no check formats a string
  string port_names[6] = '{"R0", "R1", "R2", "R3", "R4", "R5"};

  class pipe_unit;
    ref_model model;
    int pipe;
    int lat_min;
    int lat_max;
    bit hold_wb;
    credit_source credit;
    prng random;
    wb_job jobs[$];
    int hold_ids[$];

    // one lane's writeback of an operation's last group held back a cycle (lockstep case)
    int skew_lane;
    int skew_op;
    wb_job skewed;

    // The last two groups of one operation reach one lane in the opposite order (lockstep case).
    // The lane then frees its buffer entries in another order than lane 0, so only a core reset
    // brings the lanes back into lockstep.
    int swap_lane;
    int swap_op;
    wb_job swap_first;
    wb_job swap_second;

    // writebacks of one operation with half the strobes low (lane error case)
    int partial_op;

    // one group of one operation written back late, so its buffer entry waits for it
    int late_op;
    int late_group;
    int late_cycles;

    function new(ref_model model, int pipe, logic [63:0] seed);
      this.model = model;
      this.pipe = pipe;
      lat_min = 2;
      lat_max = 2;
      hold_wb = 0;
      credit = new(pipe == 0 ? "pipe A" : "pipe B", seed);
      random = new(seed ^ 64'h1234_5678);
      skew_lane = -1;
      skew_op = -1;
      skewed = null;
      swap_lane = -1;
      swap_op = -1;
      partial_op = -1;
      late_op = -1;
      late_group = 0;
      late_cycles = 0;
      swap_first = null;
      swap_second = null;
    endfunction

    function string label();
      return pipe == 0 ? "pipe A" : "pipe B";
    endfunction

    function void core_reset();
      jobs.delete();
      hold_ids.delete();
      skewed = null;
      swap_first = null;
      swap_second = null;
      credit.core_reset();
    endfunction

    function bit slot_busy(int slot);
      foreach (jobs[i])
        if (jobs[i].slot == slot)
          return 1;
      if (skewed != null && skewed.slot == slot)
        return 1;
      if (swap_second != null && (swap_first.slot == slot || swap_second.slot == slot))
        return 1;
      return 0;
    endfunction

    function void schedule(op_rec op, int eg, longint now);
      wb_job job;
      job = new();
      job.op = op;
      job.eg = eg;
      job.slot = op.slot[eg];
      job.due = now + random.range(lat_min, lat_max);
      if (op.id == late_op && op.main_count == late_group + 1)
        job.due = now + late_cycles;
      // the last group of an operation on the hold list waits for release_held
      foreach (hold_ids[i])
        if (hold_ids[i] == op.id && op.main_count == GROUPS)
          job.due = HELD;
      jobs.push_back(job);
    endfunction

    function void release_held(longint now);
      foreach (jobs[i])
        if (jobs[i].due == HELD)
          jobs[i].due = now;
      hold_ids.delete();
    endfunction

    function int held();
      int n;
      n = 0;
      foreach (jobs[i])
        n += jobs[i].due == HELD;
      return n;
    endfunction

    function void observe(port_sample sample, longint now);
      logic [TAG_W-1:0] tag;
      int eg;
      int slot;
      op_rec op;
      if (!(pipe == 0 ? sample.a_valid[0] : sample.b_valid[0]))
        return;
      tag = pipe == 0 ? sample.a_tag[0] : sample.b_tag[0];
      eg = tag[EG_W-1:0];
      slot = tag[TAG_W-1:EG_W];
      credit.spend("bundle");
      op = model.main_head(pipe);
      if (op == null) begin
        fail("bundle order", $sformatf("%s bundle (group %0d) with no operation waiting", label(), eg));
        return;
      end

      // groups ascending modulo 16 from any start
      if (op.main_count == 0)
        op.first_cycle = now;
      else if (eg != (op.last_eg + 1) % GROUPS)
        fail("bundle order", $sformatf("%s group %0d after group %0d", op.name(), eg, op.last_eg));
      if (op.main_seen[eg]) begin
        fail("bundle order", $sformatf("%s group %0d issued twice", op.name(), eg));
        return;
      end
      if (slot_busy(slot))
        fail("writeback slot", $sformatf("%s group %0d reuses slot %0d before its writeback", op.name(), eg, slot));

      // ports and data of every lane
      for (int lane = 0; lane < lane_count; lane++) begin
        logic [2:0] ports;
        ports = sample.valid[lane][3 * pipe +: 3];
        if (ports !== op.in.src_en)
          fail("operand valid", $sformatf("%s group %0d lane %0d: ports %b, expected %b", op.name(), eg, lane, ports, op.in.src_en));
        for (int k = 0; k < 3; k++)
          if (op.in.src_en[k]) begin
            op.rx[k][lane][eg] = sample.data[lane][3 * pipe + k];
            model.check_source(op, k, lane, eg, op.rx[k][lane][eg], port_names[3 * pipe + k], now);
          end
      end

      op.main_seen[eg] = 1;
      op.main_count++;
      op.last_eg = eg;
      op.main_cycle[eg] = now;
      op.last_cycle = now;
      op.slot[eg] = slot;
      if (!op.in.masked || op.mask_seen[eg])
        schedule(op, eg, now);
      if (op.main_count == GROUPS) begin
        for (int k = 0; k < 3; k++)
          if (op.in.src_en[k])
            model.operand_done(op, k, now);
        model.main_pop(pipe);
      end
    endfunction

    // an R6 mask bundle of kind 0 (pipe A) or 1 (pipe B)
    function void observe_mask(port_sample sample, longint now);
      int eg;
      op_rec op;
      eg = sample.ls_tag[0][EG_W-1:0];
      op = model.mask_for(pipe, eg);
      if (op == null) begin
        fail("bundle order", $sformatf("%s mask bundle (group %0d) with no masked operation waiting", label(), eg));
        return;
      end
      for (int lane = 0; lane < lane_count; lane++) begin
        if (sample.valid[lane][6] !== 1'b1)
          fail("operand valid", $sformatf("%s mask group %0d lane %0d without R6 data", op.name(), eg, lane));
        op.rx_mask[lane][eg] = sample.data[lane][6];
        model.check_source(op, 3, lane, eg, op.rx_mask[lane][eg], "R6 mask", now);
      end
      op.mask_seen[eg] = 1;
      op.mask_count++;
      op.mask_cycle[eg] = now;
      if (op.main_seen[eg])
        schedule(op, eg, now);
      if (op.mask_count == GROUPS) begin
        model.operand_done(op, 3, now);
        model.mask_drop(pipe, op);
      end
    endfunction

    function void drive(wb_drive wb, longint now);
      wb_job job;
      int port;
      port = pipe;
      if (hold_wb)
        return;

      // the held-back lane goes alone, one cycle late
      if (skewed != null) begin
        fill(wb, skewed, skew_lane, skew_lane);
        skewed = null;
        return;
      end

      // second cycle of a swap: the other lanes get the second group, the swap lane the first
      if (swap_second != null) begin
        fill(wb, swap_second, 0, LANES - 1);
        fill(wb, swap_first, swap_lane, swap_lane);
        model.writeback_sent(swap_second.op, swap_second.eg, now);
        swap_first = null;
        swap_second = null;
        return;
      end

      job = null;
      foreach (jobs[i])
        if (job == null && jobs[i].due <= now) begin
          job = jobs[i];
          jobs.delete(i);
          break;
        end
      if (job == null)
        return;
      if (swap_lane >= 0 && job.op.id == swap_op && job.op.main_count == GROUPS) begin
        wb_job second;
        second = null;
        foreach (jobs[i])
          if (second == null && jobs[i].op == job.op) begin
            second = jobs[i];
            jobs.delete(i);
            break;
          end
        if (second != null) begin
          fill(wb, job, 0, LANES - 1);
          fill(wb, second, swap_lane, swap_lane);
          model.writeback_sent(job.op, job.eg, now);
          swap_first = job;
          swap_second = second;
          swap_op = -1;
          return;
        end
      end
      if (skew_lane >= 0 && job.op.id == skew_op && job.op.main_count == GROUPS && job.eg == job.op.last_eg) begin
        fill(wb, job, 0, LANES - 1);
        wb.valid[skew_lane][port] = 0;
        skewed = job;
      end else
        fill(wb, job, 0, LANES - 1);
      model.writeback_sent(job.op, job.eg, now);
    endfunction

    function void fill(wb_drive wb, wb_job job, int first, int last);
      op_rec op;
      op = job.op;
      for (int lane = first; lane <= last; lane++) begin
        word_t a;
        word_t b;
        word_t c;
        a = op.in.src_en[0] ? op.rx[0][lane][job.eg] : '0;
        b = op.in.src_en[1] ? op.rx[1][lane][job.eg] : '0;
        c = op.in.src_en[2] ? op.rx[2][lane][job.eg] : '0;
        wb.valid[lane][pipe] = 1;
        wb.tag[lane][pipe] = {3'(job.slot), 4'(job.eg)};
        wb.data[lane][pipe] = result_fn(op.id, lane, job.eg, a, b, c);
        wb.strb[lane][pipe] = strobe_fn(op.in.masked, op.in.vl, lane, job.eg, op.rx_mask[lane][job.eg]);
        if (op.id == partial_op)
          wb.strb[lane][pipe] = 8'h0F;
      end
    endfunction

    function int pending();
      return jobs.size() + (skewed != null) + 2 * (swap_second != null);
    endfunction
  endclass

endpackage
