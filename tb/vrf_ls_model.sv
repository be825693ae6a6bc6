// Load/store unit: takes R6 masks, load grants and store data, and returns loads on W2
package vrf_ls_model;
  import vrf_pkg::*;
  import vrf_ref_model::*;
  import vrf_fu_model::*;

  class ls_unit;
    ref_model model;
    int lat_min;
    int lat_max;
    bit hold_wb;
    credit_source credit;
    prng random;
    wb_job jobs[$];
    int hold_ids[$];
    longint stores_seen;

    function new(ref_model model, logic [63:0] seed);
      this.model = model;
      lat_min = 2;
      lat_max = 2;
      hold_wb = 0;
      credit = new("load/store", seed);
      random = new(seed ^ 64'h8765_4321);
      stores_seen = 0;
    endfunction

    function void core_reset();
      jobs.delete();
      hold_ids.delete();
      credit.core_reset();
    endfunction

    function bit slot_busy(int slot);
      foreach (jobs[i])
        if (jobs[i].slot == slot)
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

    function void check_r6_valid(op_rec op, port_sample sample, int eg, logic expected, string what);
      for (int lane = 0; lane < lane_count; lane++)
        if (sample.valid[lane][6] !== expected)
          fail("operand valid", $sformatf("%s %s group %0d lane %0d: R6 valid %b, expected %b",
                                          op.name(), what, eg, lane, sample.valid[lane][6], expected));
    endfunction

    // kinds 2 to 4 of an R6 bundle
    function void observe(port_sample sample, longint now);
      logic [2:0] kind;
      int eg;
      int slot;
      op_rec op;
      kind = sample.ls_kind[0];
      eg = sample.ls_tag[0][EG_W-1:0];
      slot = sample.ls_tag[0][TAG_W-1:EG_W];
      if (kind > LS_STORE) begin
        fail("bundle kind", $sformatf("R6 bundle of kind %0d", kind));
        return;
      end
      credit.spend(kind == LS_LOAD ? "load grant" : kind == LS_STORE ? "store data bundle" : "load/store mask bundle");

      if (kind == LS_MASK_LS) begin
        op = model.mask_for(2, eg);
        if (op == null) begin
          fail("bundle order", $sformatf("load/store mask (group %0d) with no masked load or store waiting", eg));
          return;
        end
        check_r6_valid(op, sample, eg, 1'b1, "mask");
        for (int lane = 0; lane < lane_count; lane++) begin
          op.rx_mask[lane][eg] = sample.data[lane][6];
          model.check_source(op, 3, lane, eg, op.rx_mask[lane][eg], "R6 mask", now);
        end
        op.mask_seen[eg] = 1;
        op.mask_count++;
        op.mask_cycle[eg] = now;
        if (op.in.pipe == PIPE_LOAD && op.main_seen[eg])
          schedule(op, eg, now);
        if (op.mask_count == GROUPS) begin
          model.operand_done(op, 3, now);
          model.mask_drop(2, op);
        end
        return;
      end

      // load grant or store data: the oldest load or store still streaming
      op = model.main_head(2);
      if (op == null) begin
        fail("bundle order", $sformatf("R6 bundle of kind %0d (group %0d) with no load or store waiting", kind, eg));
        return;
      end
      if ((kind == LS_LOAD) != (op.in.pipe == PIPE_LOAD)) begin
        fail("bundle kind", $sformatf("R6 bundle of kind %0d for %s", kind, op.name()));
        return;
      end
      if (op.main_count == 0)
        op.first_cycle = now;
      else if (eg != (op.last_eg + 1) % GROUPS)
        fail("bundle order", $sformatf("%s group %0d after group %0d", op.name(), eg, op.last_eg));
      if (op.main_seen[eg]) begin
        fail("bundle order", $sformatf("%s group %0d issued twice", op.name(), eg));
        return;
      end

      if (kind == LS_LOAD) begin
        check_r6_valid(op, sample, eg, op.in.src_en[2], "load grant");
        if (slot_busy(slot))
          fail("writeback slot", $sformatf("%s group %0d reuses W2 slot %0d before its writeback", op.name(), eg, slot));
        if (op.in.src_en[2])
          for (int lane = 0; lane < lane_count; lane++) begin
            op.rx[2][lane][eg] = sample.data[lane][6];
            model.check_source(op, 2, lane, eg, op.rx[2][lane][eg], "R6 old destination", now);
          end
        op.slot[eg] = slot;
      end else begin
        check_r6_valid(op, sample, eg, 1'b1, "store data");
        for (int lane = 0; lane < lane_count; lane++) begin
          op.rx[2][lane][eg] = sample.data[lane][6];
          model.check_source(op, 2, lane, eg, op.rx[2][lane][eg], "R6 store data", now);
        end
        stores_seen++;
      end

      op.main_seen[eg] = 1;
      op.main_count++;
      op.last_eg = eg;
      op.main_cycle[eg] = now;
      op.last_cycle = now;
      if (kind == LS_LOAD && (!op.in.masked || op.mask_seen[eg]))
        schedule(op, eg, now);
      if (op.main_count == GROUPS) begin
        if (op.in.pipe == PIPE_STORE || op.in.src_en[2])
          model.operand_done(op, 2, now);
        model.main_pop(2);
      end
    endfunction

    function void drive(wb_drive wb, longint now);
      wb_job job;
      if (hold_wb)
        return;
      job = null;
      foreach (jobs[i])
        if (job == null && jobs[i].due <= now) begin
          job = jobs[i];
          jobs.delete(i);
          break;
        end
      if (job == null)
        return;
      for (int lane = 0; lane < lane_count; lane++) begin
        wb.valid[lane][2] = 1;
        wb.tag[lane][2] = {3'(job.slot), 4'(job.eg)};
        wb.data[lane][2] = load_fn(job.op.id, lane, job.eg);
        wb.strb[lane][2] = strobe_fn(job.op.in.masked, job.op.in.vl, lane, job.eg, job.op.rx_mask[lane][job.eg]);
      end
      model.writeback_sent(job.op, job.eg, now);
    endfunction

    function int pending();
      return jobs.size();
    endfunction
  endclass

endpackage
