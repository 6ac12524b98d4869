`timescale 1ns/1ps

`include "iommu_model.sv"
`include "axi_memory.sv"
`include "cfg_master.sv"

module douro_iommu_tb;
  import iommu_model::*;

  // CLOCKS AND RESETS
  real  core_period_ns = 1.0;
  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;

  initial begin
    if ($value$plusargs("period_ns=%f", core_period_ns))
      $display("core_clk period %0.3f ns", core_period_ns);
    forever #(core_period_ns / 2.0) core_clk = ~core_clk;
  end

  initial forever #2.5 cfg_clk = ~cfg_clk;

  // DUT PORTS
  logic         rp_req_valid;
  logic         rp_req_ready;
  logic [127:0] rp_req_data;
  logic         rp_rsp_valid;
  logic [95:0]  rp_rsp_data;
  logic         rp_prq_valid;
  logic         rp_prq_ready;
  logic [127:0] rp_prq_data;
  logic         rp_ats_inv_valid;
  logic         rp_ats_inv_ready;
  logic [95:0]  rp_ats_inv_data;
  logic         rp_ats_cpl_valid;
  logic         rp_ats_cpl_ready;
  logic [31:0]  rp_ats_cpl_data;
  logic         rp_wr_issue_valid;
  logic [1:0]   rp_wr_issue_epoch;
  logic         rp_wr_retire_valid;
  logic [1:0]   rp_wr_retire_epoch;
  logic [1:0]   rp_wr_epoch;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [47:0]  axi_araddr;
  logic [3:0]   axi_arid;
  logic         axi_rvalid;
  logic         axi_rready;
  logic [511:0] axi_rdata;
  logic [3:0]   axi_rid;
  logic [1:0]   axi_rresp;
  logic         axi_awvalid;
  logic         axi_awready;
  logic [47:0]  axi_awaddr;
  logic         axi_awid;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [255:0] axi_wdata;
  logic [31:0]  axi_wstrb;
  logic         axi_bvalid;
  logic         axi_bready;
  logic         axi_bid;
  logic [1:0]   axi_bresp;
  logic         cfg_req;
  logic         cfg_write;
  logic [15:0]  cfg_addr;
  logic [31:0]  cfg_wdata;
  logic         cfg_ack;
  logic [31:0]  cfg_rdata;
  logic [15:0]  scan_out;

  douro_iommu dut (
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n),
    .cfg_clk            (cfg_clk),
    .cfg_rst_n          (cfg_rst_n),
    .rp_req_valid       (rp_req_valid),
    .rp_req_ready       (rp_req_ready),
    .rp_req_data        (rp_req_data),
    .rp_rsp_valid       (rp_rsp_valid),
    .rp_rsp_data        (rp_rsp_data),
    .rp_prq_valid       (rp_prq_valid),
    .rp_prq_ready       (rp_prq_ready),
    .rp_prq_data        (rp_prq_data),
    .rp_ats_inv_valid   (rp_ats_inv_valid),
    .rp_ats_inv_ready   (rp_ats_inv_ready),
    .rp_ats_inv_data    (rp_ats_inv_data),
    .rp_ats_cpl_valid   (rp_ats_cpl_valid),
    .rp_ats_cpl_ready   (rp_ats_cpl_ready),
    .rp_ats_cpl_data    (rp_ats_cpl_data),
    .rp_wr_issue_valid  (rp_wr_issue_valid),
    .rp_wr_issue_epoch  (rp_wr_issue_epoch),
    .rp_wr_retire_valid (rp_wr_retire_valid),
    .rp_wr_retire_epoch (rp_wr_retire_epoch),
    .rp_wr_epoch        (rp_wr_epoch),
    .axi_arvalid        (axi_arvalid),
    .axi_arready        (axi_arready),
    .axi_araddr         (axi_araddr),
    .axi_arid           (axi_arid),
    .axi_rvalid         (axi_rvalid),
    .axi_rready         (axi_rready),
    .axi_rdata          (axi_rdata),
    .axi_rid            (axi_rid),
    .axi_rresp          (axi_rresp),
    .axi_awvalid        (axi_awvalid),
    .axi_awready        (axi_awready),
    .axi_awaddr         (axi_awaddr),
    .axi_awid           (axi_awid),
    .axi_wvalid         (axi_wvalid),
    .axi_wready         (axi_wready),
    .axi_wdata          (axi_wdata),
    .axi_wstrb          (axi_wstrb),
    .axi_bvalid         (axi_bvalid),
    .axi_bready         (axi_bready),
    .axi_bid            (axi_bid),
    .axi_bresp          (axi_bresp),
    .cfg_req            (cfg_req),
    .cfg_write          (cfg_write),
    .cfg_addr           (cfg_addr),
    .cfg_wdata          (cfg_wdata),
    .cfg_ack            (cfg_ack),
    .cfg_rdata          (cfg_rdata),
    .scan_en            (1'b0),
    .scan_mode          (1'b0),
    .scan_in            (16'd0),
    .scan_out           (scan_out)
  );

  axi_memory fabric (
    .clk     (core_clk),
    .rst_n   (core_rst_n),
    .arvalid (axi_arvalid),
    .arready (axi_arready),
    .araddr  (axi_araddr),
    .arid    (axi_arid),
    .rvalid  (axi_rvalid),
    .rready  (axi_rready),
    .rdata   (axi_rdata),
    .rid     (axi_rid),
    .rresp   (axi_rresp),
    .awvalid (axi_awvalid),
    .awready (axi_awready),
    .awaddr  (axi_awaddr),
    .awid    (axi_awid),
    .wvalid  (axi_wvalid),
    .wready  (axi_wready),
    .wdata   (axi_wdata),
    .wstrb   (axi_wstrb),
    .bvalid  (axi_bvalid),
    .bready  (axi_bready),
    .bid     (axi_bid),
    .bresp   (axi_bresp)
  );

  cfg_master cfg (
    .cfg_clk   (cfg_clk),
    .cfg_rst_n (cfg_rst_n),
    .cfg_req   (cfg_req),
    .cfg_write (cfg_write),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .cfg_ack   (cfg_ack),
    .cfg_rdata (cfg_rdata)
  );

  // RUN CONTROL
  string  test_name = "workload";
  int     seed = 1;
  int     walk_contexts = 0;
  bit     core_in_reset = 1'b1;
  longint core_release_cycle = 0;

  // Counted on the falling edge so that every block sees the same value at the rising edge.
  always @(negedge core_clk) begin
    model::cycle_now++;
  end

  task automatic finish_run();
    $display("%s: %0d lookups answered, %0d page requests, %0d waits, %0d cycles", test_name, responses_seen,
             prq_accepted, model::waits_done, model::cycle_now);
    if (model::error_count > 0) begin
      $display("BENCH FAIL %s (%0d mismatches)", model::first_error, model::error_count);
      $error("bench failed: %s", model::first_error);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  task automatic fail_now(string message);
    model::report_error(message);
    finish_run();
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic check_errors();
    if (model::error_count >= 20)
      finish_run();
  endtask

  // REGISTER SHADOW
  bit        shadow_te = 0;
  bit        shadow_qie = 0;
  bit        shadow_pre = 0;
  bit [35:0] shadow_ctx_page = CTX_TABLE_PAGE;

  int        pq_size_code = 2;
  int        pq_head = 0;
  int        pq_tail = 0;

  // One process owns the cfg master; every register access queues behind it.
  typedef struct {
    bit        write;
    bit [15:0] addr;
    bit [31:0] data;
  } cfg_op_t;

  cfg_op_t   cfg_ops[$];
  bit [31:0] cfg_results[$];
  bit        cfg_oks[$];
  int        cfg_issued = 0;

  initial forever begin
    bit [31:0] value;
    bit ok;
    while (cfg_ops.size() == 0)
      @(posedge cfg_clk);
    cfg.access(cfg_ops[0].write, cfg_ops[0].addr, cfg_ops[0].data, value, ok);
    cfg_results.push_back(value);
    cfg_oks.push_back(ok);
    void'(cfg_ops.pop_front());
  end

  task automatic reg_access(bit write, bit [15:0] addr, bit [31:0] data, output bit [31:0] value);
    int ticket = cfg_issued;
    cfg_issued++;
    cfg_ops.push_back('{write: write, addr: addr, data: data});
    while (cfg_results.size() <= ticket)
      @(posedge cfg_clk);
    value = cfg_results[ticket];
    if (!cfg_oks[ticket])
      model::report_error($sformatf("cfg %s of %04h not acknowledged", write ? "write" : "read", addr));
  endtask

  task automatic reg_write(bit [15:0] addr, bit [31:0] value);
    bit [31:0] unused;
    if (addr == REG_PQ_HEAD)
      pq_head = int'(value[15:0]);
    reg_access(1, addr, value, unused);
    case (addr)
      REG_CONTROL: begin
        shadow_te = value[0];
        shadow_qie = value[1];
        shadow_pre = value[2];
      end
      REG_CTX_BASE_LO: shadow_ctx_page[19:0] = value[31:12];
      REG_CTX_BASE_HI: shadow_ctx_page[35:20] = value[15:0];
      default: ;
    endcase
  endtask

  task automatic reg_read(bit [15:0] addr, output bit [31:0] value);
    reg_access(0, addr, 32'd0, value);
  endtask

  task automatic reg_expect(bit [15:0] addr, bit [31:0] expected, bit [31:0] mask = 32'hffff_ffff);
    bit [31:0] value;
    reg_read(addr, value);
    if ((value & mask) != (expected & mask))
      model::report_error($sformatf("register %04h reads %08h, expected %08h (mask %08h)", addr, value, expected, mask));
  endtask

  task automatic program_queues();
    reg_write(REG_CTX_BASE_LO, {CTX_TABLE_PAGE[19:0], 12'd0});
    reg_write(REG_CTX_BASE_HI, {16'd0, CTX_TABLE_PAGE[35:20]});
    reg_write(REG_IQ_BASE_LO, {IQ_PAGE[19:0], 12'd0});
    reg_write(REG_IQ_BASE_HI, {16'd0, IQ_PAGE[35:20]});
    reg_write(REG_IQ_SIZE, model::iq_size_code);
    reg_write(REG_PQ_BASE_LO, {PQ_PAGE[19:0], 12'd0});
    reg_write(REG_PQ_BASE_HI, {16'd0, PQ_PAGE[35:20]});
    reg_write(REG_PQ_SIZE, pq_size_code);
  endtask

  task automatic enable(bit te, bit qie, bit pre);
    reg_write(REG_CONTROL, {29'd0, pre, qie, te});
  endtask

  // ROOT PORT REQUESTS
  typedef struct {
    bit [127:0] req;
    longint     accept_cycle;
    bit         te;
    bit         expect_hit;
    int         submits;
  } request_record_t;

  request_record_t outstanding[bit [23:0]];

  int              request_gap_percent = 0;
  longint          requests_accepted = 0;
  longint          responses_seen = 0;

  // figures
  bit     measure_hits = 0;
  longint hit_stall_cycles = 0;
  longint hit_response_gaps = 0;
  longint hit_first_response = -1;
  longint hit_last_response = -1;
  longint hit_phase_responses = 0;
  int     hit_latency_max = 0;
  bit     hit_latency_is_error = 0;
  int     hit_latency_limit = 8;

  // answers kept for the directed cases
  typedef struct {
    longint     cycle;
    longint     accept_cycle;
    bit [95:0]  rsp;
  } answer_t;

  bit      keep_answers = 0;
  answer_t answers[bit [23:0]];
  int      hit_latency_by_accept[longint];

  // model::warm translations, keyed by requester, PASID and page

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      rp_req_valid <= 1'b0;
      rp_req_data <= '0;
      model::request_queue.delete();
    end else begin
      if (rp_req_valid && rp_req_ready) begin
        request_record_t record;
        record.req = rp_req_data;
        record.accept_cycle = model::cycle_now;
        record.te = shadow_te;
        record.expect_hit = shadow_te && model::warm.exists(model::warm_key(rp_req_data));
        record.submits = model::inv_submits;
        if (outstanding.exists(rp_req_data[23:0]))
          model::report_error($sformatf("tag %06h reused while outstanding", rp_req_data[23:0]));
        outstanding[rp_req_data[23:0]] = record;
        requests_accepted++;
        void'(model::request_queue.pop_front());
      end
      if (measure_hits && rp_req_valid && !rp_req_ready)
        hit_stall_cycles++;
      if (!rp_req_valid || rp_req_ready) begin
        if (model::request_queue.size() > 0 && ($urandom % 100) >= request_gap_percent) begin
          rp_req_valid <= 1'b1;
          rp_req_data <= model::request_queue[0];
        end else begin
          rp_req_valid <= 1'b0;
        end
      end
    end
  end

  // RESPONSE SCOREBOARD
  logic [1:0] epoch_previous;

  task automatic check_response(bit [95:0] rsp);
    bit [23:0] tag = rsp[23:0];
    request_record_t record;
    xlate_t expected;
    bit matched = 0;
    int latency;
    if (!outstanding.exists(tag)) begin
      model::report_error($sformatf("response for tag %06h that is not outstanding: %s", tag, model::describe_rsp(rsp)));
      return;
    end
    record = outstanding[tag];
    outstanding.delete(tag);
    responses_seen++;

    if (rsp[39:24] != record.req[39:24] || rsp[95] != record.req[65])
      model::report_error($sformatf("tag %06h echoes rid %04h ats %b, request had rid %04h ats %b", tag, rsp[39:24], rsp[95],
                             record.req[39:24], record.req[65]));
    if (rsp[86:85] != rp_wr_epoch && rsp[86:85] != epoch_previous && rsp[86:85] != rp_wr_epoch + 2'd1)
      model::report_error($sformatf("tag %06h carries epoch %0d while rp_wr_epoch is %0d", tag, rsp[86:85], rp_wr_epoch));

    expected = model::translate(record.req, model::mem_version, record.te, shadow_ctx_page);
    if (model::response_matches(expected, rsp) && model::mem_version >= model::version_floor(record.req, expected, record.accept_cycle))
      matched = 1;
    for (int v = model::mem_version - 1; v >= 0 && !matched; v--) begin
      xlate_t candidate = model::translate(record.req, v, record.te, shadow_ctx_page);
      if (model::response_matches(candidate, rsp) && v >= model::version_floor(record.req, candidate, record.accept_cycle))
        matched = 1;
    end
    if (!matched)
      model::report_error($sformatf("tag %06h rid %04h pasid %b/%05h page %013h acc r%b w%b x%b p%b ats%b accepted at %0d: seen %s, expected %s",
                             tag, record.req[39:24], record.req[60], record.req[59:40], record.req[117:66],
                             record.req[64], record.req[63], record.req[62], record.req[61], record.req[65],
                             record.accept_cycle, model::describe_rsp(rsp), model::describe(expected)));
    if (!matched && model::error_count <= 5) begin
      model::explain = 1;
      void'(model::translate(record.req, model::mem_version, record.te, shadow_ctx_page));
      model::explain = 0;
    end

    latency = int'(model::cycle_now - 1 - record.accept_cycle);
    if (record.expect_hit) begin
      if (latency > hit_latency_max)
        hit_latency_max = latency;
      if (hit_latency_is_error && latency > hit_latency_limit)
        model::report_error($sformatf("hit tag %06h answered %0d cycles after acceptance at %0d, limit %0d", tag, latency,
                               record.accept_cycle, hit_latency_limit));
    end
    if (keep_answers) begin
      answers[tag] = '{cycle: model::cycle_now, accept_cycle: record.accept_cycle, rsp: rsp};
      if (record.expect_hit)
        hit_latency_by_accept[record.accept_cycle] = latency;
    end

    // a fresh success warms the key
    if (matched && expected.cached && rsp[42:40] == ST_SUCCESS && model::inv_open == 0 && record.submits == model::inv_submits)
      model::warm[model::warm_key(record.req)] = '{req: record.req, result: expected};

    // untranslated writes are counted by the block and must be retired by the root port
    if (rsp[42:40] == ST_SUCCESS && !record.req[65] && record.req[63])
      open_write(rsp[86:85]);
  endtask

  always @(posedge core_clk) begin
    if (core_rst_n) begin
      if (rp_rsp_valid) begin
        check_response(rp_rsp_data);
        if (measure_hits) begin
          if (hit_last_response >= 0)
            hit_response_gaps += model::cycle_now - hit_last_response - 1;
          if (hit_first_response < 0)
            hit_first_response = model::cycle_now;
          hit_last_response = model::cycle_now;
          hit_phase_responses++;
        end
      end
      epoch_previous <= rp_wr_epoch;
    end
  end

  task automatic wait_responses(int timeout = 20000);
    int waited = 0;
    while ((outstanding.size() > 0 || model::request_queue.size() > 0) && waited < timeout) begin
      @(posedge core_clk);
      waited++;
    end
    if (waited >= timeout) begin
      foreach (outstanding[tag]) begin
        model::report_error($sformatf("no response for tag %06h (rid %04h page %013h) accepted at %0d", tag,
                               outstanding[tag].req[39:24], outstanding[tag].req[117:66], outstanding[tag].accept_cycle));
        break;
      end
      finish_run();
    end
  endtask

  // WRITE EPOCHS
  typedef struct {
    bit [1:0] epoch;
    longint   opened;
    longint   due;
  } open_write_t;

  int          writes_open[4];
  open_write_t retire_queue[$];
  int          retire_latency_min = 2;
  int          retire_latency_max = 20;
  int          device_write_percent = 0;
  int          epoch_advances = 0;
  longint      epoch_advance_cycle = -1;
  logic [1:0]  epoch_seen;
  bit          epoch_seen_valid = 0;
  longint      device_writes = 0;

  function automatic void open_write(bit [1:0] epoch);
    int span = retire_latency_max - retire_latency_min + 1;
    writes_open[epoch]++;
    retire_queue.push_back('{epoch: epoch, opened: model::cycle_now, due: model::cycle_now + retire_latency_min + ($urandom % span)});
  endfunction

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      rp_wr_issue_valid <= 1'b0;
      rp_wr_issue_epoch <= 2'd0;
      rp_wr_retire_valid <= 1'b0;
      rp_wr_retire_epoch <= 2'd0;
      retire_queue.delete();
      for (int e = 0; e < 4; e++)
        writes_open[e] = 0;
      epoch_seen_valid = 0;
    end else begin
      // A device write names the epoch seen in the cycle before it is presented, the latest the root port may be.
      // Strobes have no ready, so none is sent before rp_prq_ready shows the block out of reset.
      if (rp_prq_ready && ($urandom % 100) < device_write_percent) begin
        rp_wr_issue_valid <= 1'b1;
        rp_wr_issue_epoch <= rp_wr_epoch;
        open_write(rp_wr_epoch);
        device_writes++;
      end else begin
        rp_wr_issue_valid <= 1'b0;
      end

      begin
        automatic int pick = -1;
        for (int i = 0; i < retire_queue.size() && pick < 0; i++)
          if (retire_queue[i].due <= model::cycle_now)
            pick = i;
        if (pick >= 0 && rp_prq_ready) begin
          rp_wr_retire_valid <= 1'b1;
          rp_wr_retire_epoch <= retire_queue[pick].epoch;
          writes_open[retire_queue[pick].epoch]--;
          retire_queue.delete(pick);
        end else begin
          rp_wr_retire_valid <= 1'b0;
        end
      end

      // epoch advances by one, and only into an empty epoch
      if (epoch_seen_valid && rp_wr_epoch != epoch_seen) begin
        if (rp_wr_epoch != epoch_seen + 2'd1)
          model::report_error($sformatf("rp_wr_epoch jumped from %0d to %0d", epoch_seen, rp_wr_epoch));
        // writes counted in the new epoch during the last two cycles belong to its new use
        begin
          automatic int leftover = 0;
          foreach (retire_queue[i])
            if (retire_queue[i].epoch == rp_wr_epoch && retire_queue[i].opened < model::cycle_now - 2)
              leftover++;
          if (leftover != 0)
            model::report_error($sformatf("epoch %0d reopened with %0d writes unretired", rp_wr_epoch, leftover));
        end
        epoch_advances++;
        epoch_advance_cycle = model::cycle_now;
        if (epoch_advances > model::waits_submitted)
          model::report_error($sformatf("epoch advanced %0d times for %0d waits", epoch_advances, model::waits_submitted));
      end
      epoch_seen = rp_wr_epoch;
      epoch_seen_valid = 1;
    end
  end

  task automatic drain_writes(int timeout = 5000);
    int waited = 0;
    while (retire_queue.size() > 0 && waited < timeout) begin
      @(posedge core_clk);
      waited++;
    end
  endtask

  // INVALIDATION QUEUE

  task automatic ring();
    reg_write(REG_IQ_TAIL, model::iq_tail);
  endtask

  task automatic wait_for_waits(int timeout = 30000);
    int waited = 0;
    while (model::waits_done < model::waits_submitted && waited < timeout) begin
      @(posedge core_clk);
      waited++;
    end
    if (model::waits_done < model::waits_submitted)
      fail_now($sformatf("wait descriptor %0d of %0d never wrote its status", model::waits_done + 1, model::waits_submitted));
  endtask

  // WAIT STATUS WRITE ORDERING
  bit status_aw_seen = 0;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      status_aw_seen = 0;
    end else if (axi_awvalid && axi_awid == 1'b1) begin
      if (!status_aw_seen) begin
        for (int e = 0; e < 4; e++)
          if (e != rp_wr_epoch && writes_open[e] != 0)
            model::report_error($sformatf("wait status write presented with %0d writes of closed epoch %0d unretired (current %0d)",
                                   writes_open[e], e, rp_wr_epoch));
        if (model::waits_done < model::waits.size()) begin
          foreach (model::device_messages[i])
            if (model::device_messages[i].seq < model::waits[model::waits_done].seq && model::device_messages[i].message[0] == 1'b0 &&
                !model::device_messages[i].completed)
              model::report_error($sformatf("wait status write before the completion of device invalidation (descriptor %0d)",
                                     model::device_messages[i].seq));
          if (epoch_advances < model::waits_done + 1)
            model::report_error("wait status write without an epoch close");
        end
      end
      status_aw_seen = !axi_awready;
    end
  end

  // FABRIC WRITES: status writes and page request drain
  bit [127:0] prq_pending[$];
  int         prq_dropped = 0;
  int         prq_stored = 0;
  int         prq_write_errors = 0;
  bit [127:0] prq_in_memory[$];

  always @(posedge core_clk) begin
    while (model::fabric_writes.size() > 0) begin
      automatic fabric_write_t write = model::fabric_writes.pop_front();
      if (write.id == 1'b1)
        check_status_write(write);
      else
        check_queue_write(write);
    end
  end

  function automatic void check_status_write(fabric_write_t write);
    wait_record_t record;
    bit [31:0] strobe;
    bit [255:0] data;
    if (model::waits_done >= model::waits.size()) begin
      model::report_error($sformatf("status write to %012h with no wait pending", write.addr));
      return;
    end
    record = model::waits[model::waits_done];
    strobe = 32'hf << record.addr[4:0];
    data = 256'(record.data) << (8 * record.addr[4:0]);
    if (!record.status_write)
      model::report_error("status write for a wait that asked for none");
    if (write.addr != {record.addr[47:5], 5'd0} || write.strobe != strobe ||
        ((write.data ^ data) & expand_strobe(strobe)) != 0)
      model::report_error($sformatf("status write addr %012h strobe %08h data %064h, expected addr %012h data %08h",
                             write.addr, write.strobe, write.data, record.addr, record.data));
    model::waits[model::waits_done].done = 1;
    model::waits[model::waits_done].done_cycle = write.cycle;
    model::waits[model::waits_done].write_error = write.resp != 0;
    foreach (model::inv_records[i])
      if (model::inv_records[i].seq < record.seq && model::inv_records[i].done_cycle == NEVER) begin
        model::inv_records[i].done_cycle = write.cycle;
        model::inv_open--;
      end
    model::waits_done++;
  endfunction

  function automatic bit [255:0] expand_strobe(bit [31:0] strobe);
    bit [255:0] mask;
    for (int b = 0; b < 32; b++)
      mask[8*b +: 8] = {8{strobe[b]}};
    return mask;
  endfunction

  function automatic void check_queue_write(fabric_write_t write);
    int pq_entries = 4 << pq_size_code;
    bit [47:0] slot = {PQ_PAGE, 12'd0} + 48'(pq_tail) * 16;
    bit [127:0] entry = slot[4] ? write.data[255:128] : write.data[127:0];
    bit [31:0] strobe = slot[4] ? 32'hffff_0000 : 32'h0000_ffff;
    int found = -1;
    if (write.addr != {slot[47:5], 5'd0} || write.strobe != strobe)
      model::report_error($sformatf("page request write to %012h strobe %08h, expected slot %012h", write.addr, write.strobe, slot));
    if ((pq_tail + 1) % pq_entries == pq_head)
      model::report_error($sformatf("page request written at tail %0d while the in-memory queue is full (head %0d)", pq_tail, pq_head));
    for (int i = 0; i < prq_pending.size() && found < 0; i++)
      if (prq_pending[i] == entry)
        found = i;
    if (found < 0) begin
      model::report_error($sformatf("page request write of an entry never sent or out of order: %032h", entry));
      return;
    end
    prq_dropped += found;
    for (int i = 0; i <= found; i++)
      void'(prq_pending.pop_front());
    if (write.resp == 0) begin
      pq_tail = (pq_tail + 1) % pq_entries;
      prq_stored++;
      prq_in_memory.push_back(entry);
    end else begin
      prq_write_errors++;
    end
  endfunction

  // PAGE REQUESTS IN
  bit [127:0] prq_queue[$];
  int         prq_gap_percent = 0;
  longint     prq_accepted = 0;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      rp_prq_valid <= 1'b0;
      rp_prq_data <= '0;
      prq_queue.delete();
    end else begin
      if (rp_prq_valid && rp_prq_ready) begin
        prq_pending.push_back(rp_prq_data);
        prq_accepted++;
        void'(prq_queue.pop_front());
      end
      if (!rp_prq_valid || rp_prq_ready) begin
        if (prq_queue.size() > 0 && ($urandom % 100) >= prq_gap_percent) begin
          rp_prq_valid <= 1'b1;
          rp_prq_data <= prq_queue[0];
        end else begin
          rp_prq_valid <= 1'b0;
        end
      end
    end
  end

  // rp_prq_ready never falls out of reset; the sync and one flop give it three edges after release.
  always @(posedge core_clk) begin
    if (core_rst_n && model::cycle_now > core_release_cycle + 3 && !rp_prq_ready)
      model::report_error("rp_prq_ready low outside reset");
  end

  // DEVICE MESSAGES AND COMPLETIONS
  int     ats_ready_percent = 100;
  int     completion_latency_min = 2;
  int     completion_latency_max = 30;
  longint itag_due[bit [4:0]];
  bit     itag_busy[bit [4:0]];
  int     auto_responses = 0;
  logic         ats_waiting;
  logic [95:0]  ats_held;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      rp_ats_inv_ready <= 1'b0;
      rp_ats_cpl_valid <= 1'b0;
      rp_ats_cpl_data <= '0;
      itag_due.delete();
      itag_busy.delete();
      ats_waiting <= 1'b0;
    end else begin
      if (ats_waiting && (!rp_ats_inv_valid || rp_ats_inv_data != ats_held))
        model::report_error("rp_ats_inv changed before ready");
      ats_waiting <= rp_ats_inv_valid && !rp_ats_inv_ready;
      ats_held <= rp_ats_inv_data;
      if (rp_ats_inv_valid && rp_ats_inv_ready)
        check_device_message(rp_ats_inv_data);
      rp_ats_inv_ready <= ($urandom % 100) < ats_ready_percent;

      // completions, several ITAGs at once when they fall due together
      if (rp_ats_cpl_valid && rp_ats_cpl_ready) begin
        for (int t = 0; t < 32; t++)
          if (rp_ats_cpl_data[t]) begin
            itag_busy.delete(5'(t));
            foreach (model::device_messages[i])
              if (model::device_messages[i].received && !model::device_messages[i].completed && model::device_messages[i].itag == 5'(t) &&
                  model::device_messages[i].message[0] == 1'b0)
                model::device_messages[i].completed = 1;
          end
        rp_ats_cpl_valid <= 1'b0;
      end
      if (!rp_ats_cpl_valid || rp_ats_cpl_ready) begin
        automatic bit [31:0] vector = '0;
        automatic bit [4:0] sent[$];
        foreach (itag_due[t])
          if (itag_due[t] <= model::cycle_now) begin
            vector[t] = 1'b1;
            sent.push_back(t);
          end
        foreach (sent[i])
          itag_due.delete(sent[i]);
        if (vector != 0) begin
          rp_ats_cpl_valid <= 1'b1;
          rp_ats_cpl_data <= vector;
        end else begin
          rp_ats_cpl_valid <= 1'b0;
        end
      end
    end
  end

  function automatic void check_device_message(bit [95:0] message);
    bit [95:0] compare = message;
    compare[42:38] = 5'd0;
    // descriptor messages come in queue order
    if (model::message_next < model::device_messages.size() && model::device_messages[model::message_next].message == compare &&
        (message[0] == 1'b0 || message[42:38] == 5'd0)) begin
      model::device_messages[model::message_next].received = 1;
      model::device_messages[model::message_next].itag = message[42:38];
      if (message[0] == 1'b0) begin
        if (itag_busy.exists(message[42:38]))
          model::report_error($sformatf("ITAG %0d reused while outstanding", message[42:38]));
        itag_busy[message[42:38]] = 1;
        itag_due[message[42:38]] = model::cycle_now + completion_latency_min +
                                   ($urandom % (completion_latency_max - completion_latency_min + 1));
      end
      model::message_next++;
      return;
    end
    // otherwise an automatic page group response for a dropped last-in-group request
    if (message[0] == 1'b1 && message[95:53] == 0 && message[42:38] == 0) begin
      int found = -1;
      for (int i = 0; i < prq_pending.size() && found < 0; i++)
        if (prq_pending[i][37] && model::auto_response(prq_pending[i]) == {message[95:44], 1'b0, message[42:0]})
          found = i;
      if (found >= 0) begin
        prq_pending.delete(found);
        prq_dropped++;
        auto_responses++;
        return;
      end
    end
    model::report_error($sformatf("unexpected device message %024h (next expected %024h)", message,
                           model::message_next < model::device_messages.size() ? model::device_messages[model::message_next].message : 96'd0));
  endfunction

  // CORE RESET
  task automatic core_reset(int hold_cycles);
    @(posedge core_clk);
    #(core_period_ns * 0.25);
    core_rst_n = 1'b0;
    core_in_reset = 1'b1;
    repeat (hold_cycles) @(posedge core_clk);
    #(core_period_ns * 0.25);
    core_rst_n = 1'b1;
    core_release_cycle = model::cycle_now;
    core_in_reset = 1'b0;
  endtask

  // Model state that a core reset clears: requests in flight, register shadows and queue indexes.
  function automatic void forget_core_state();
    outstanding.delete();
    model::request_queue.delete();
    prq_pending.delete();
    prq_queue.delete();
    model::device_messages.delete();
    model::message_next = 0;
    model::waits.delete();
    model::waits_submitted = 0;
    model::waits_done = 0;
    epoch_advances = 0;
    foreach (model::inv_records[i])
      if (model::inv_records[i].done_cycle == NEVER)
        model::inv_records[i].done_cycle = model::cycle_now;
    model::inv_open = 0;
    model::warm.delete();
    shadow_te = 0;
    shadow_qie = 0;
    shadow_pre = 0;
    shadow_ctx_page = 0;
    model::iq_tail = 0;
    pq_head = 0;
    pq_tail = 0;
    model::fabric_writes.delete();
    prq_in_memory.delete();
  endfunction

  task automatic start_run();
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    repeat (12) @(posedge core_clk);
    #(core_period_ns * 0.25);
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    core_release_cycle = model::cycle_now;
    core_in_reset = 1'b0;
    repeat (8) @(posedge core_clk);
    begin
      bit [31:0] cap;
      reg_read(REG_CAP, cap);
      walk_contexts = int'(cap[3:0]);
      if (walk_contexts < 6 || walk_contexts > 12)
        model::report_error($sformatf("CAP reports %0d walk contexts", walk_contexts));
    end
  endtask

  // TEST WORLD

  // WATCHDOG
  longint watchdog_cycles = 200000;

  initial begin
    while (model::cycle_now < watchdog_cycles)
      @(posedge core_clk);
    fail_now($sformatf("watchdog expired in test %s after %0d cycles", test_name, model::cycle_now));
  end

  // TESTS
  // SHARED STEPS
  task automatic settle(int timeout = 20000);
    wait_responses(timeout);
    check_errors();
  endtask

  // Send every mapped page of every device once, then wait, so that later requests to them hit.
  task automatic warm_pages(int pages_per_device, bit with_pasid);
    for (int i = 0; i < model::devices.size(); i++)
      for (int p = 0; p < pages_per_device && p < model::device_pages[i].size(); p++) begin
        void'(model::send_request(model::devices[i].rid, 0, 0, {16'd0, model::device_pages[i][p]}, ACC_READ, 1));
        if (with_pasid && model::devices[i].mode >= 2 && model::devices[i].pasid_enable)
          void'(model::send_request(model::devices[i].rid, 1, model::devices[i].pasid1, {16'd0, model::device_pages[i][p]}, ACC_READ, 1));
      end
    settle();
  endtask

  // Background traffic while an invalidation runs.
  bit background_on = 0;
  int background_gap = 3;

  task automatic background_traffic();
    while (background_on) begin
      if (model::request_queue.size() < 4)
        void'(model::random_request($urandom % model::devices.size(), 5, 20));
      repeat (1 + ($urandom % background_gap)) @(posedge core_clk);
    end
  endtask

  task automatic prq_consume_all(int timeout = 4000);
    int waited = 0;
    while ((prq_in_memory.size() > 0 || prq_pending.size() > 0) && waited < timeout) begin
      if (prq_in_memory.size() > 0) begin
        int pq_entries = 4 << pq_size_code;
        bit [127:0] entry = model::mem_read128({PQ_PAGE, 12'd0} + 48'(pq_head) * 16);
        bit [127:0] expected = prq_in_memory.pop_front();
        if (entry != expected)
          model::report_error($sformatf("page request queue slot %0d holds %032h, expected %032h", pq_head, entry, expected));
        reg_write(REG_PQ_HEAD, (pq_head + 1) % pq_entries);
      end else begin
        @(posedge core_clk);
        waited++;
      end
    end
  endtask

  // Leftover requests after a full drain are drops, which the overflow bit must report.
  task automatic prq_settle(bit drops_allowed);
    bit [31:0] status;
    prq_consume_all();
    wait_cycles(200);
    prq_consume_all();
    prq_dropped += prq_pending.size();
    if (!drops_allowed && prq_dropped > 0)
      model::report_error($sformatf("%0d page requests dropped where none may be", prq_dropped));
    reg_read(REG_STATUS, status);
    if (prq_dropped > 0 && !status[1])
      model::report_error($sformatf("%0d page requests dropped but STATUS.PRO is clear", prq_dropped));
    if (prq_dropped == 0 && status[1])
      model::report_error("STATUS.PRO set with no page request dropped");
    prq_pending.delete();
  endtask

  // WORKLOAD
  task automatic test_workload();
    longint start_cycle;
    longint mixed_start;
    watchdog_cycles = 80000;
    start_run();
    program_queues();
    enable(1, 1, 1);
    model::build_world(8, 14);
    fabric.read_latency_min = 4;
    fabric.read_latency_max = 10;
    retire_latency_min = 4;
    retire_latency_max = 40;
    start_cycle = model::cycle_now;

    // model::warm
    warm_pages(6, 1);
    warm_pages(6, 1);

    // all hits, one request a cycle
    measure_hits = 1;
    for (int n = 0; n < 3000; n++)
      void'(model::hit_request(6, 1));
    settle();
    measure_hits = 0;

    // hits mixed with misses against a slow fabric
    fabric.read_latency_min = 100;
    fabric.read_latency_max = 200;
    fabric.walks_in_flight_max = 0;
    mixed_start = model::cycle_now;
    for (int p = 6; p < 14; p++)
      for (int i = 0; i < model::devices.size(); i++) begin
        void'(model::send_request(model::devices[i].rid, 0, 0, {16'd0, model::device_pages[i][p]}, ACC_READ, 1));
        for (int h = 0; h < 4; h++)
          void'(model::hit_request(6, 1));
      end
    settle(60000);
    drain_writes();

    $display("FIGURE hit_stall_cycles %0d", hit_stall_cycles);
    $display("FIGURE hit_response_gaps %0d", hit_response_gaps);
    $display("FIGURE hit_latency_max_cycles %0d", hit_latency_max);
    $display("FIGURE walks_in_flight_max %0d", fabric.walks_in_flight_max);
    $display("FIGURE walk_contexts %0d", walk_contexts);
    if (fabric.walks_in_flight_max < walk_contexts)
      model::report_error($sformatf("%0d walks in flight at most against a slow fabric, with %0d walk contexts",
                                    fabric.walks_in_flight_max, walk_contexts));
    $display("FIGURE cycles %0d", model::cycle_now - start_cycle);
    $display("workload: %0d requests, %0d hit-phase responses, mixed phase %0d cycles", requests_accepted,
             hit_phase_responses, model::cycle_now - mixed_start);
  endtask

  // NESTED WALKS AND FAULTS
  task automatic test_walks();
    int index;
    bit [35:0] base;
    watchdog_cycles = 60000;
    start_run();
    program_queues();
    enable(1, 1, 1);
    model::build_world(9, 10);
    fabric.read_latency_min = 2;
    fabric.read_latency_max = 30;
    fabric.ar_ready_percent = 70;
    retire_latency_max = 30;

    // pass-through context, absent context, absent PASID entry
    index = model::add_device(16'h0600, 0, 1, 16'h0060);
    model::device_pages[index].push_back(36'h0_1234_5);
    model::write_context(CTX_TABLE_PAGE, 16'h0601, 1, 0, 0, 16'h0061, 0, 0);

    // path permissions above the leaf
    for (int level = 2; level <= 4; level++)
      for (int kind = 0; kind < 3; kind++) begin
        bit [35:0] iova = 36'h0_5000_0000 + 36'(level) * 36'h100_0000 + 36'(kind) * 36'h1_0000;
        model::map_page(model::host_space(), model::devices[0].ss_root, iova, 1, model::next_output_page(), 1, 1, 0, level,
                 kind != 0, kind != 1, kind == 2);
        model::device_pages[0].push_back(iova);
      end

    // nested first-stage root outside the second-stage map
    index = model::add_device(16'h0700, 3, 1, 16'h0070);
    model::write_pasid_entry(model::devices[index].pasid_base, 20'h00042, 1, 36'h0_3fff_0000);
    // nested leaf whose guest page has no second-stage map
    model::map_page(model::fs_space(model::devices[index]), model::devices[index].fs_root0, 36'h0_0090_0000, 1, 36'h0_0aaa_0000, 1, 1, 0, 0, 1, 1, 0);
    model::map_device(index, 36'h0_0091_0000, 1, 1);

    // random traffic over every device
    for (int n = 0; n < 700; n++)
      void'(model::random_request($urandom % model::devices.size(), 8, 25));
    settle(40000);

    // absent entries at each level, next to mapped pages
    for (int i = 0; i < model::devices.size(); i++) begin
      if (model::device_pages[i].size() == 0)
        continue;
      base = model::device_pages[i][0];
      for (int level = 1; level <= 4; level++) begin
        bit [35:0] probe = base ^ (36'd1 << (9 * (level - 1)));
        void'(model::send_request(model::devices[i].rid, 0, 0, {16'd0, probe}, ACC_READ, 1));
        if (model::devices[i].mode >= 2 && model::devices[i].pasid_enable)
          void'(model::send_request(model::devices[i].rid, 1, model::devices[i].pasid1, {16'd0, probe}, ACC_WRITE, 0));
      end
      void'(model::send_request(model::devices[i].rid, 1, 20'h00777, {16'd0, base}, ACC_READ, 1));
      void'(model::send_request(model::devices[i].rid, 1, 20'h00042, {16'd0, base}, ACC_ATS, 1));
      void'(model::send_request(model::devices[i].rid, 0, 0, {16'h0001, base}, ACC_READ, 1));
      void'(model::send_request(model::devices[i].rid, 0, 0, {16'hffff, 1'b1, base[34:0]}, ACC_READ, 1));
      void'(model::send_request(model::devices[i].rid, 0, 0, {16'h7fff, 1'b1, base[34:0]}, ACC_ATS, 1));
      for (int a = 0; a < 4; a++)
        for (int priv = 0; priv < 2; priv++)
          void'(model::send_request(model::devices[i].rid, 0, 0, {16'd0, base}, access_t'(a), priv[0]));
    end
    void'(model::send_request(16'h0601, 0, 0, 52'h0_0000_1234_5, ACC_WRITE, 0));
    void'(model::send_request(16'h0601, 1, 20'h1, 52'h0_0000_1234_5, ACC_READ, 0));
    void'(model::send_request(16'h0602, 0, 0, 52'h0_0000_1234_5, ACC_READ, 0));
    void'(model::send_request(16'h0700, 1, 20'h00042, 52'h0_0000_0090_0000, ACC_READ, 1));
    void'(model::send_request(16'h0700, 0, 0, 52'h0_0000_0090_0000, ACC_READ, 1));
    for (int r = 0; r < 10; r++) begin
      bit [127:0] req = model::make_request(0, model::devices[r % model::devices.size()].rid, 0, 0, {16'd0, model::device_pages[0][0]}, 1, 0, 0, 1, r[0]);
      req[127:118] = 10'd1 << r;
      model::send_raw(req);
    end
    settle(40000);

    // Misses to two unmapped pages are never cached, so new misses keep arriving while the walk that
    // they could join releases its context. Each must still get exactly one response.
    request_gap_percent = 40;
    for (int n = 0; n < 600; n++)
      void'(model::send_request(model::devices[n % 3].rid, 0, 0, {16'd0, 36'h0_7000_0100 + 36'(n % 2)},
                                n % 4 == 0 ? ACC_ATS : ACC_READ, 1));
    settle();
    request_gap_percent = 0;

    // every page walked again after a flush, so that each walk context sees large leaves at both stages
    for (int round = 0; round < 4; round++) begin
      flush_all();
      for (int i = 0; i < model::devices.size(); i++)
        foreach (model::device_pages[i][p]) begin
          void'(model::send_request(model::devices[i].rid, 0, 0, {16'd0, model::device_pages[i][p]}, ACC_ATS, 1));
          if (model::devices[i].mode >= 2 && model::devices[i].pasid_enable)
            void'(model::send_request(model::devices[i].rid, 1, model::devices[i].pasid1, {16'd0, model::device_pages[i][p]},
                                      ACC_READ, 1));
        end
      settle();
    end

    // translation disabled: every request passes through
    enable(0, 1, 1);
    for (int n = 0; n < 100; n++)
      void'(model::random_request($urandom % model::devices.size(), 20, 20));
    settle();
    enable(1, 1, 1);
    for (int n = 0; n < 100; n++)
      void'(model::random_request($urandom % model::devices.size(), 8, 25));
    settle();

    // every leader starts within one turn of the rotation, however the walks end
    case_leader_rotation(300);
    drain_writes();
  endtask

  // LEADER ROTATION
  // A walk for an absent context reads only its context entry, so holding that line keeps the walk busy
  // and the test chooses which walk ends next. With every context busy and all 16 miss-queue entries in
  // use, each release lets exactly one waiting leader start, and its context read gives the start order.
  localparam int MISS_QUEUE_ENTRIES = 16;

  bit        rotation_watch = 0;
  bit [41:0] rotation_starts[$];

  always @(posedge core_clk) begin
    if (core_rst_n && rotation_watch && axi_arvalid && axi_arready && axi_arid != 4'd15)
      rotation_starts.push_back(axi_araddr[47:6]);
  end

  task automatic case_leader_rotation(int releases);
    bit [41:0] lines[$];
    int        arrival_of[bit [41:0]];
    bit [23:0] tags[$];
    int        started[$];
    int        walking[$];
    int        start_position[int];
    int        next_start = 0;
    int        worst = 0;
    int        saved_ready = fabric.ar_ready_percent;

    // every context line is held before its leader is sent
    for (int a = 0; a < MISS_QUEUE_ENTRIES + releases; a++) begin
      bit [15:0] rid = 16'h2000 + 16'(4 * a);
      lines.push_back(line_of({CTX_TABLE_PAGE, 12'd0} + 48'(rid) * 16));
      arrival_of[lines[a]] = a;
      fabric.hold_until[lines[a]] = NEVER;
    end
    fabric.ar_ready_percent = 100;
    rotation_starts.delete();
    rotation_watch = 1;

    for (int a = 0; a < MISS_QUEUE_ENTRIES; a++)
      tags.push_back(model::send_request(16'h2000 + 16'(4 * a), 0, 0, 52'h0_0000_0066_6000, ACC_READ, 1));
    begin
      int waited = 0;
      while ((rotation_starts.size() < walk_contexts || model::request_queue.size() > 0) && waited < 2000) begin
        @(posedge core_clk);
        waited++;
      end
      if (waited >= 2000)
        fail_now($sformatf("leader rotation: %0d walks started and %0d leaders not accepted after 2000 cycles",
                           rotation_starts.size(), model::request_queue.size()));
    end
    wait_cycles(10);

    // release one started walk at random, then wait for the next start and the next leader
    for (int step = 0; step < releases; step++) begin
      int pick;
      int arrival;
      int waited = 0;
      while (next_start < rotation_starts.size()) begin
        if (!arrival_of.exists(rotation_starts[next_start]))
          fail_now($sformatf("leader rotation: read of line %011h belongs to no leader", rotation_starts[next_start]));
        started.push_back(arrival_of[rotation_starts[next_start]]);
        walking.push_back(arrival_of[rotation_starts[next_start]]);
        next_start++;
      end
      pick = $urandom % walking.size();
      arrival = walking[pick];
      walking.delete(pick);
      fabric.hold_until[lines[arrival]] = model::cycle_now;
      tags.push_back(model::send_request(16'h2000 + 16'(4 * (MISS_QUEUE_ENTRIES + step)), 0, 0, 52'h0_0000_0066_6000,
                                         ACC_READ, 1));
      while ((outstanding.exists(tags[arrival]) || rotation_starts.size() <= next_start || model::request_queue.size() > 0)
             && waited < 1000) begin
        @(posedge core_clk);
        waited++;
      end
      if (waited >= 1000)
        fail_now($sformatf("leader rotation: release %0d of leader %0d gave no start within 1000 cycles", step, arrival));
      wait_cycles(8);
    end
    while (next_start < rotation_starts.size()) begin
      started.push_back(arrival_of[rotation_starts[next_start]]);
      next_start++;
    end

    // Waiting leaders are taken in rotation over the 16 entries, so no entry starts twice while one
    // leader waits, and at most 15 leaders that arrived after it start ahead of it.
    foreach (started[i])
      start_position[started[i]] = i;
    for (int a = 0; a < lines.size(); a++) begin
      int ahead = 0;
      int limit = start_position.exists(a) ? start_position[a] : started.size();
      for (int i = 0; i < limit; i++)
        if (started[i] > a)
          ahead++;
      if (ahead > worst)
        worst = ahead;
      if (ahead > MISS_QUEUE_ENTRIES - 1)
        model::report_error($sformatf("leader rotation: %0d leaders that arrived after leader %0d (rid %04h) started ahead of it",
                                      ahead, a, 16'h2000 + 16'(4 * a)));
    end
    $display("leader rotation: %0d releases, %0d starts, at most %0d later leaders started ahead of one", releases,
             started.size(), worst);

    rotation_watch = 0;
    foreach (lines[a])
      fabric.hold_until.delete(lines[a]);
    fabric.ar_ready_percent = saved_ready;
    settle();
  endtask

  // INVALIDATION
  // One round: change one word under some translations, queue the invalidation that covers it with device
  // messages around it, and end with a wait while traffic and translated writes keep flowing.
  task automatic invalidation_round(int kind);
    int i = $urandom % model::devices.size();
    device_t d;
    bit [35:0] iova;
    int slot;
    bit [47:0] leaf;
    while (model::devices[i].mode == 0 || model::device_pages[i].size() == 0)
      i = (i + 1) % model::devices.size();
    d = model::devices[i];
    iova = model::device_pages[i][$urandom % model::device_pages[i].size()];
    slot = (d.mode >= 2 && kind == 2) ? 1 : 0;

    model::mem_begin_change();
    case (kind)
      0, 1, 2, 3: begin
        leaf = model::device_leaf(i, iova, slot);
        model::change_word(leaf, $urandom % 3);
      end
      4: begin
        // the context moves to another domain with new second-stage tables
        bit [15:0] new_domain = d.domain ^ 16'h0800;
        model::write_context(CTX_TABLE_PAGE, d.rid, 1, d.mode, d.pasid_enable, new_domain, d.ss_root, d.pasid_base);
        model::devices[i].domain = new_domain;
      end
      default: begin
        // a PASID entry loses its table
        if (d.mode >= 2)
          model::write_pasid_entry(d.pasid_base, d.pasid1, 0, 0);
        else
          model::change_word(model::device_leaf(i, iova, 0), 2);
      end
    endcase

    void'(model::submit(model::desc_device(d.rid, 1, d.pasid1, 0, {16'd0, iova})));
    case (kind)
      0: void'(model::submit(model::desc_iotlb(0, 0, 0, 0, 0, 0)));
      1: void'(model::submit(model::desc_iotlb(1, d.domain, 0, 0, 0, 0)));
      2: void'(model::submit(model::desc_iotlb(2, d.domain, d.mode >= 2, d.mode >= 2 ? d.pasid1 : 20'd0, 0, 0)));
      3: void'(model::submit(model::desc_iotlb(3, d.domain, 0, 0, ($urandom % 2) ? 6'd9 : 6'd0, {16'd0, iova})));
      4: begin
        void'(model::submit(model::desc_context(1, d.rid)));
        void'(model::submit(model::desc_iotlb(1, d.domain ^ 16'h0800, 0, 0, 0, 0)));
      end
      default: begin
        void'(model::submit(model::desc_context(0, 0)));
        void'(model::submit(model::desc_iotlb(1, d.domain, 0, 0, 0, 0)));
      end
    endcase
    void'(model::submit(model::desc_device(d.rid, 0, 0, 1, {16'd0, iova[35:1], 1'b0})));
    void'(model::submit(model::desc_group_response(d.rid, 1, d.pasid1, 9'(kind + 3), 4'd1)));
    void'(model::submit_wait());
    ring();
    wait_for_waits();

    // after the status write every new lookup must see the change
    for (int n = 0; n < 6; n++) begin
      void'(model::send_request(d.rid, 0, 0, {16'd0, iova}, access_t'(n % 4), n[0]));
      if (d.mode >= 2 && d.pasid_enable)
        void'(model::send_request(d.rid, 1, d.pasid1, {16'd0, iova}, access_t'(n % 4), 1));
    end
  endtask

  // IOTLB SWEEP
  // The sweep device maps 1,024 consecutive pages in four groups of 256. The set index is page bits 7:0
  // XOR page bits 15:8, so a group puts one page in every set, and a block of 16 pages of one group
  // puts one page in each of the 16 sets of one set group (index bits 7:4).
  localparam bit [35:0] SWEEP_BASE = 36'h0_0123_5c00;

  int        sweep_device = -1;
  int        sweep_others[$];
  bit [35:0] sweep_other_base[2] = '{36'h0_0246_8a00, 36'h0_0357_9b00};

  function automatic bit [35:0] sweep_page(int group, int block, int offset);
    return SWEEP_BASE + 36'(256 * group + 16 * block + offset);
  endfunction

  // Every sweep page once, in a scattered order. With hits_required, every page that is still cached
  // must be answered within the hit latency.
  task automatic sweep_lookups(bit hits_required);
    hit_latency_is_error = hits_required;
    for (int k = 0; k < 1024; k++) begin
      int n = (k * 389) % 1024;
      access_t access = k % 5 == 4 ? ACC_WRITE : k % 3 == 2 ? ACC_ATS : ACC_READ;
      void'(model::send_request(model::devices[sweep_device].rid, 0, 0, {16'd0, SWEEP_BASE + 36'(n)}, access, 1));
    end
    settle();
    hit_latency_is_error = 0;
  endtask

  // Each page of the other devices without a PASID, with PASID 0 and with the second PASID.
  task automatic sweep_other_lookups();
    foreach (sweep_others[d]) begin
      device_t other = model::devices[sweep_others[d]];
      bit [35:0] pages[$] = model::device_pages[sweep_others[d]];
      foreach (pages[p]) begin
        bit [51:0] page = {16'd0, pages[p]};
        void'(model::send_request(other.rid, 0, 0, page, ACC_READ, 1));
        void'(model::send_request(other.rid, 1, 20'd0, page, ACC_ATS, 1));
        void'(model::send_request(other.rid, 1, other.pasid1, page, p % 2 ? ACC_WRITE : ACC_READ, 1));
      end
    end
    settle();
  endtask

  task automatic iotlb_sweep();
    bit [15:0] sweep_rid = 16'h4000;
    bit [15:0] sweep_domain = 16'h0400;
    longint start_cycle = model::cycle_now;
    $display("IOTLB sweep: 1,024 pages in every set and way, then moved and invalidated set group by set group");

    sweep_device = model::add_device(sweep_rid, 1, 0, sweep_domain);
    for (int n = 0; n < 1024; n++)
      model::map_device(sweep_device, SWEEP_BASE + 36'(n), 1);
    flush_all();
    fabric.read_latency_min = 3;
    fabric.read_latency_max = 12;

    // fill way g with group g
    for (int group = 0; group < 4; group++) begin
      for (int n = 0; n < 256; n++)
        void'(model::send_request(sweep_rid, 0, 0, {16'd0, sweep_page(group, 0, n)}, ACC_READ, 1));
      settle();
    end
    for (int n = 0; n < 1024; n++)
      if (!model::warm.exists(model::warm_key(model::make_request(0, sweep_rid, 0, 0, {16'd0, SWEEP_BASE + 36'(n)}, 1, 0, 0, 1, 0))))
        model::report_error($sformatf("sweep page %09h not answered with a translation", SWEEP_BASE + 36'(n)));

    // a full IOTLB answers every page from its own entry
    sweep_lookups(1);
    check_errors();

    // Each round moves one block in each of four set groups, with the four blocks in different ways.
    // A clear that also reaches a set of another group then meets no entry that the round moved, so
    // a clear that misses its own set leaves a stale entry behind.
    for (int round = 0; round < 16; round++) begin
      model::mem_begin_change();
      for (int i = 0; i < 4; i++) begin
        int set_group = round % 4 + 4 * i;
        int group = (i + round / 4) % 4;
        int block = set_group ^ int'(SWEEP_BASE[15:12]);
        bit [35:0] first = sweep_page(group, block, 0);
        for (int n = 0; n < 16; n++)
          model::change_word(model::device_leaf(sweep_device, first + 36'(n), 0), (round + n) % 2);
        if ((round + i) % 2 == 0)
          void'(model::submit(model::desc_iotlb(3, sweep_domain, 0, 0, 6'd4, {16'd0, first})));
        else
          for (int half = 0; half < 2; half++)
            void'(model::submit(model::desc_iotlb(3, sweep_domain, 0, 0, 6'd3, {16'd0, first + 36'(8 * half)})));
      end
      void'(model::submit_wait());
      ring();
      wait_for_waits();
      sweep_lookups(1);
      check_errors();
    end

    // two more devices with PASIDs, pages one set-index bit apart, past the capacity
    sweep_others.push_back(model::add_device(16'h4108, 2, 1, 16'h0410));
    sweep_others.push_back(model::add_device(16'h4210, 3, 1, 16'h0420));
    foreach (sweep_others[d]) begin
      model::map_device(sweep_others[d], sweep_other_base[d], 1);
      for (int b = 0; b < 16; b++)
        model::map_device(sweep_others[d], sweep_other_base[d] ^ (36'd1 << b), 1);
    end
    sweep_other_lookups();
    sweep_other_lookups();
    sweep_lookups(0);

    // Everything moves, then domain, PASID and range invalidations run while the other devices walk.
    // Lookups accepted before the wait may return either translation, later ones only the new one.
    for (int round = 0; round < 3; round++) begin
      device_t second = model::devices[sweep_others[1]];
      model::mem_begin_change();
      for (int n = 0; n < 1024; n++)
        model::change_word(model::device_leaf(sweep_device, SWEEP_BASE + 36'(n), 0), (round + n) % 2);
      foreach (sweep_others[d]) begin
        bit [35:0] pages[$] = model::device_pages[sweep_others[d]];
        foreach (pages[p])
          for (int slot = 0; slot < 2; slot++)
            model::change_word(model::device_leaf(sweep_others[d], pages[p], slot), (round + d) % 2);
      end
      void'(model::submit(model::desc_iotlb(1, sweep_domain, 0, 0, 0, 0)));
      void'(model::submit(model::desc_iotlb(1, model::devices[sweep_others[0]].domain, 0, 0, 0, 0)));
      void'(model::submit(model::desc_iotlb(2, second.domain, 1, second.pasid1, 0, 0)));
      void'(model::submit(model::desc_iotlb(3, second.domain, 0, 0, 6'd16, {16'd0, sweep_other_base[1][35:16], 16'd0})));
      void'(model::submit_wait());
      fork
        ring();
      join_none
      sweep_other_lookups();
      wait_for_waits();
      sweep_other_lookups();
      sweep_lookups(0);
      check_errors();
    end
    $display("IOTLB sweep: %0d cycles", model::cycle_now - start_cycle);
  endtask

  task automatic test_invalidation();
    watchdog_cycles = 200000;
    start_run();
    program_queues();
    enable(1, 1, 1);
    model::build_world(6, 6);
    fabric.read_latency_min = 3;
    fabric.read_latency_max = 40;
    ats_ready_percent = 60;
    retire_latency_min = 5;
    retire_latency_max = 150;
    device_write_percent = 20;
    warm_pages(6, 1);

    background_on = 1;
    fork
      background_traffic();
    join_none
    for (int round = 0; round < 12; round++) begin
      invalidation_round(round % 6);
      check_errors();
    end
    background_on = 0;
    device_write_percent = 0;
    settle(40000);
    drain_writes();

    // the queue must be idle with head at the software tail
    begin
      bit [31:0] value;
      reg_read(REG_IQ_HEAD, value);
      if (value[15:0] != model::iq_tail)
        model::report_error($sformatf("IQ_HEAD %0d after all waits, tail %0d", value[15:0], model::iq_tail));
      reg_expect(REG_STATUS, 32'd0);
    end
    if (model::message_next != model::device_messages.size())
      model::report_error($sformatf("%0d of %0d device messages sent", model::message_next, model::device_messages.size()));
    $display("invalidation: %0d waits, %0d epoch closes, %0d device writes", model::waits_done, epoch_advances, device_writes);

    iotlb_sweep();
    drain_writes();
  endtask

  // PAGE REQUESTS
  task automatic test_page_requests();
    bit [31:0] status;
    watchdog_cycles = 90000;
    pq_size_code = 2;
    start_run();
    program_queues();
    enable(1, 1, 1);
    model::build_world(2, 2);

    // normal flow with software consuming as it goes
    for (int n = 0; n < 60; n++)
      prq_queue.push_back(model::page_request(n, n % 3 == 2));
    prq_gap_percent = 50;
    prq_settle(0);
    prq_gap_percent = 0;

    // in-memory queue full: 15 entries in memory, 128 on chip, the rest dropped and answered when last in group
    for (int n = 0; n < (4 << pq_size_code) - 1; n++)
      prq_queue.push_back(model::page_request(100 + n, 0));
    wait_cycles(400);
    for (int n = 0; n < 128; n++)
      prq_queue.push_back(model::page_request(120 + n, 0));
    wait_cycles(300);
    auto_responses = 0;
    for (int n = 0; n < 24; n++) begin
      prq_queue.push_back(model::page_request(300 + n, n % 2));
      wait_cycles(10);
    end
    wait_cycles(100);
    if (auto_responses != 12)
      model::report_error($sformatf("%0d automatic group responses for 12 dropped last-in-group requests", auto_responses));
    reg_read(REG_STATUS, status);
    if (!status[1])
      model::report_error("STATUS.PRO clear after overflow");
    if (prq_stored != 60 + (4 << pq_size_code) - 1)
      model::report_error($sformatf("%0d page requests written with the in-memory queue full", prq_stored - 60));

    // a burst of dropped last requests against a stalled device port keeps at least the four queued responses
    ats_ready_percent = 0;
    wait_cycles(4);
    auto_responses = 0;
    for (int n = 0; n < 12; n++)
      prq_queue.push_back(model::page_request(400 + n, 1));
    wait_cycles(60);
    ats_ready_percent = 100;
    wait_cycles(60);
    if (auto_responses < 4 || auto_responses > 12)
      model::report_error($sformatf("%0d automatic responses after a stalled burst of 12 drops", auto_responses));

    // drain everything, PRO stays set until cleared
    prq_settle(1);
    reg_write(REG_STATUS, 32'h2);
    reg_expect(REG_STATUS, 32'h0, 32'h0000_000f);
    prq_dropped = 0;

    // page requests disabled: all dropped
    enable(1, 1, 0);
    auto_responses = 0;
    for (int n = 0; n < 8; n++) begin
      prq_queue.push_back(model::page_request(500 + n, n >= 4));
      wait_cycles(8);
    end
    wait_cycles(50);
    if (auto_responses != 4)
      model::report_error($sformatf("%0d automatic responses with page requests disabled, expected 4", auto_responses));
    prq_settle(1);
    reg_write(REG_STATUS, 32'h2);
    prq_dropped = 0;

    // enabled again with a slow consumer, wrapping the in-memory queue several times
    enable(1, 1, 1);
    fabric.write_latency_min = 5;
    fabric.write_latency_max = 60;
    for (int n = 0; n < 100; n++)
      prq_queue.push_back(model::page_request(600 + n, n % 5 == 4));
    prq_settle(0);
    reg_read(REG_PQ_TAIL, status);
    if (status[15:0] != pq_tail)
      model::report_error($sformatf("PQ_TAIL reads %0d, model %0d", status[15:0], pq_tail));

    // every field random, the high page address bits and the private data included
    begin
      int stored_before = prq_stored;
      prq_queue.push_back('1);
      prq_queue.push_back({64{2'b01}});
      prq_queue.push_back({64{2'b10}});
      for (int batch = 0; batch < 3; batch++) begin
        for (int n = 0; n < 64; n++)
          prq_queue.push_back({$urandom, $urandom, $urandom, $urandom});
        prq_settle(0);
      end
      if (prq_stored - stored_before != 3 + 3 * 64)
        model::report_error($sformatf("%0d of %0d random page requests reached the queue in memory", prq_stored - stored_before,
                                      3 + 3 * 64));
    end
  endtask

  // REGISTERS
  typedef struct {
    bit [15:0] addr;
    bit [31:0] reset;
    bit [31:0] writable;
  } register_t;

  task automatic test_registers();
    register_t registers[$];
    bit [31:0] value;
    watchdog_cycles = 60000;
    start_run();
    registers = '{
      '{REG_ID, ID_VALUE, 32'h0},
      '{REG_CAP, 32'h0, 32'h0},
      '{REG_CONTROL, 32'h0, 32'h0000_0007},
      '{REG_STATUS, 32'h0, 32'h0},
      '{REG_CTX_BASE_LO, 32'h0, 32'hffff_f000},
      '{REG_CTX_BASE_HI, 32'h0, 32'h0000_ffff},
      '{REG_IQ_BASE_LO, 32'h0, 32'hffff_f000},
      '{REG_IQ_BASE_HI, 32'h0, 32'h0000_ffff},
      '{REG_IQ_SIZE, 32'h0, 32'h0000_000f},
      '{REG_IQ_TAIL, 32'h0, 32'h0000_ffff},
      '{REG_IQ_HEAD, 32'h0, 32'h0},
      '{REG_PQ_BASE_LO, 32'h0, 32'hffff_f000},
      '{REG_PQ_BASE_HI, 32'h0, 32'h0000_ffff},
      '{REG_PQ_SIZE, 32'h0, 32'h0000_000f},
      '{REG_PQ_HEAD, 32'h0, 32'h0000_ffff},
      '{REG_PQ_TAIL, 32'h0, 32'h0}
    };

    // reset values
    foreach (registers[i])
      if (registers[i].addr == REG_CAP) begin
        reg_read(REG_CAP, value);
        if (value[3:0] != walk_contexts || value[8:4] != 5'd16 || value[9] != 1'b1 || value[31:10] != 0)
          model::report_error($sformatf("CAP reads %08h", value));
      end else begin
        reg_expect(registers[i].addr, registers[i].reset);
      end

    // writable bits, with the queues disabled so that tail writes start nothing
    foreach (registers[i]) begin
      bit [31:0] pattern = 32'ha5c3_5a3c ^ 32'(i * 32'h0101_0101);
      bit [31:0] second = ~pattern;
      if (registers[i].addr == REG_STATUS || registers[i].addr == REG_CAP)
        continue;
      // CONTROL.QIE stays clear while the queue registers take patterns
      if (registers[i].addr == REG_CONTROL) begin
        pattern = 32'hffff_fff9;
        second = 32'h0000_0004;
      end
      reg_write(registers[i].addr, pattern);
      reg_expect(registers[i].addr, registers[i].writable == 0 ? registers[i].reset : pattern & registers[i].writable);
      reg_write(registers[i].addr, second);
      reg_expect(registers[i].addr, registers[i].writable == 0 ? registers[i].reset : second & registers[i].writable);
    end
    reg_expect(REG_CAP, {22'd0, 1'b1, 5'd16, 4'(walk_contexts)});

    // unmapped addresses read zero and writes to them change nothing
    foreach (registers[i])
      if (registers[i].writable != 0)
        reg_write(registers[i].addr, 32'h0);
    for (int a = 0; a < 10; a++) begin
      bit [15:0] addr = a < 6 ? 16'h0018 + 16'(a * 4) : a == 6 ? 16'h0054 : a == 7 ? 16'h0100 : a == 8 ? 16'h8000 : 16'hfffc;
      if (addr == 16'h0020 || addr == 16'h0024 || addr == 16'h0028 || addr == 16'h002c)
        addr = addr + 16'h0100;
      reg_write(addr, 32'hffff_ffff);
      reg_expect(addr, 32'h0);
    end
    foreach (registers[i])
      if (registers[i].addr != REG_CAP)
        reg_expect(registers[i].addr, registers[i].reset);

    // address bits 1:0 are ignored
    reg_write(REG_CTX_BASE_HI | 16'h3, 32'h0000_1234);
    reg_expect(REG_CTX_BASE_HI, 32'h0000_1234);
    reg_expect(REG_CTX_BASE_HI | 16'h1, 32'h0000_1234);
    reg_expect(REG_ID | 16'h2, ID_VALUE);
    reg_write(REG_CTX_BASE_HI, 32'h0);

    // each status bit set by its event, then cleared alone
    program_queues();
    enable(1, 1, 0);
    prq_queue.push_back(model::page_request(1, 0));
    wait_cycles(40);
    reg_expect(REG_STATUS, 32'h2, 32'h0000_000f);
    prq_pending.delete();
    enable(1, 1, 1);

    model::write_error_once[{PQ_PAGE, 7'd0}] = 2'd2;
    prq_queue.push_back(model::page_request(2, 0));
    wait_cycles(60);
    reg_expect(REG_STATUS, 32'ha, 32'h0000_000f);

    begin
      int seq;
      model::wait_token++;
      model::write_error_once[{STATUS_PAGE, 7'd0}] = 2'd3;
      seq = model::submit(model::desc_wait(1, model::wait_token, {STATUS_PAGE, 12'd0}));
      ring();
      wait_for_waits();
      wait_cycles(60);
      reg_expect(REG_STATUS, 32'he, 32'h0000_000f);
    end

    model::mem_write128({IQ_PAGE, 12'd0} + 48'(model::iq_tail) * 16, 128'h7);
    model::iq_tail = (model::iq_tail + 1) % model::iq_entries();
    ring();
    wait_cycles(100);
    reg_expect(REG_STATUS, 32'hf, 32'h0000_000f);
    reg_read(REG_IQ_HEAD, value);
    if (value[15:0] != (model::iq_tail + model::iq_entries() - 1) % model::iq_entries())
      model::report_error($sformatf("IQ_HEAD %0d after a bad descriptor, expected it to stop at %0d", value[15:0],
                             (model::iq_tail + model::iq_entries() - 1) % model::iq_entries()));
    reg_write(REG_STATUS, 32'h4);
    reg_expect(REG_STATUS, 32'hb, 32'h0000_000f);
    reg_write(REG_STATUS, 32'h8);
    reg_expect(REG_STATUS, 32'h3, 32'h0000_000f);
    reg_write(REG_STATUS, 32'h2);
    reg_expect(REG_STATUS, 32'h1, 32'h0000_000f);

    // a good descriptor in place of the bad one runs once IQE is cleared
    model::mem_write128({IQ_PAGE, 12'd0} + 48'((model::iq_tail + model::iq_entries() - 1) % model::iq_entries()) * 16,
                 model::desc_group_response(16'h0123, 0, 0, 9'h55, 4'd1));
    model::device_messages.push_back('{seq: model::desc_seq, message: model::expected_message(model::desc_group_response(16'h0123, 0, 0, 9'h55, 4'd1)),
                                received: 0, itag: 0, completed: 0});
    model::desc_seq++;
    reg_write(REG_STATUS, 32'h1);
    wait_cycles(100);
    reg_expect(REG_STATUS, 32'h0);
    reg_expect(REG_IQ_HEAD, model::iq_tail);
    if (model::message_next != model::device_messages.size())
      model::report_error("descriptor after a cleared IQE did not run");
  endtask

  // PORT STATE DURING CORE RESET
  longint core_assert_cycle = 0;

  // Edge R, the first to sample core_rst_n high, comes at core_release_cycle + 1. The readies come up
  // after edge R + 2 and not before, so a check at edge R + k sees the value set at edge R + k - 1.
  always @(posedge core_clk) begin
    if (!core_rst_n && model::cycle_now > core_assert_cycle + 1 || core_rst_n && model::cycle_now <= core_release_cycle + 3 && model::cycle_now > 2) begin
      if (rp_req_ready || rp_rsp_valid || rp_prq_ready || rp_ats_inv_valid || rp_ats_cpl_ready || axi_arvalid || axi_awvalid ||
          axi_wvalid || axi_rready || axi_bready)
        model::report_error($sformatf("port active in core reset: req_ready %b rsp_valid %b prq_ready %b ats_inv_valid %b cpl_ready %b ar %b aw %b w %b rready %b bready %b (%0d cycles after release)",
                               rp_req_ready, rp_rsp_valid, rp_prq_ready, rp_ats_inv_valid, rp_ats_cpl_ready,
                               axi_arvalid, axi_awvalid, axi_wvalid, axi_rready, axi_bready,
                               core_rst_n ? model::cycle_now - core_release_cycle : 0));
    end
    if (core_rst_n && model::cycle_now == core_release_cycle + 4)
      if (!rp_req_ready || !rp_prq_ready || !rp_ats_cpl_ready || !axi_rready || !axi_bready)
        model::report_error($sformatf("ready low after edge R + 2 of a core reset: req_ready %b prq_ready %b cpl_ready %b rready %b bready %b",
                               rp_req_ready, rp_prq_ready, rp_ats_cpl_ready, axi_rready, axi_bready));
  end

  // cfg_ack may still rise at the first two cfg_clk edges after core_rst_n falls (C1, C2), for an access that
  // the core performed before its reset. From C3 it stays low while the core is in reset, and it rises no
  // earlier than edge F + 4, F being the first edge that samples core_rst_n high. A rise is seen here one
  // edge after the edge that made it, so each edge keeps the view of the one before.
  int   cfg_since_fall = 0;       // 1 at C1, 0 until a fall is seen
  int   cfg_since_rise = 100;     // 1 at F
  int   cfg_ack_phase = -1;       // edge of the last rise: 0 before the fall, 1 at C1 or C2, 2 later
  int   early_acks = 0;           // rises before F + 4, reported once
  int   made_since_fall = 0;
  int   made_since_rise = 100;
  bit   made_low = 0;
  logic cfg_ack_previous = 1'b0;

  always @(posedge cfg_clk) begin
    if (!core_rst_n && !made_low)
      cfg_since_fall = 1;
    else if (cfg_since_fall > 0 && cfg_since_fall < 1000)
      cfg_since_fall++;
    if (core_rst_n && made_low)
      cfg_since_rise = 1;
    else if (cfg_since_rise < 1000)
      cfg_since_rise++;
    if (cfg_ack && !cfg_ack_previous) begin
      cfg_ack_phase = made_since_fall == 0 ? 0 : made_since_fall <= 2 ? 1 : 2;
      if (made_low && made_since_fall >= 3)
        model::report_error("cfg_ack raised while the core domain is in reset");
      else if (!made_low && made_since_fall >= 3 && made_since_rise <= 4) begin
        if (early_acks == 0)
          model::report_error($sformatf("cfg_ack raised at cfg_clk edge F + %0d after a core reset", made_since_rise - 1));
        early_acks++;
      end
    end
    cfg_ack_previous = cfg_ack;
    made_since_fall = cfg_since_fall;
    made_since_rise = cfg_since_rise;
    made_low = !core_rst_n;
  end

  task automatic assert_core_reset(int hold_cycles);
    @(posedge core_clk);
    #(core_period_ns * 0.3);
    core_rst_n = 1'b0;
    core_in_reset = 1'b1;
    core_assert_cycle = model::cycle_now;
    forget_core_state();
    repeat (hold_cycles) @(posedge core_clk);
    #(core_period_ns * 0.3);
    core_rst_n = 1'b1;
    core_release_cycle = model::cycle_now;
    core_in_reset = 1'b0;
  endtask

  // CORE RESET
  task automatic test_core_reset();
    bit [31:0] held_value;
    bit held_ok;
    watchdog_cycles = 60000;
    start_run();
    program_queues();
    enable(1, 1, 1);
    model::build_world(6, 8);
    fabric.read_latency_min = 20;
    fabric.read_latency_max = 80;
    device_write_percent = 20;
    retire_latency_max = 100;
    ats_ready_percent = 50;
    warm_pages(4, 1);

    for (int round = 0; round < 2; round++) begin
      // mid-traffic: lookups, page requests, an invalidation with its wait, translated writes
      background_on = 1;
      fork
        background_traffic();
      join_none
      for (int n = 0; n < 40; n++)
        prq_queue.push_back(model::page_request(700 + n, n % 4 == 3));
      void'(model::submit(model::desc_device(model::devices[0].rid, 0, 0, 0, 52'h1234)));
      void'(model::submit(model::desc_iotlb(1, model::devices[1].domain, 0, 0, 0, 0)));
      void'(model::submit_wait());
      ring();
      wait_cycles(150 + $urandom % 300);
      background_on = 0;

      // reset with a register read held across it
      fork
        begin
          wait (!core_rst_n);
          #7;
          cfg.access(0, REG_CTX_BASE_LO, 0, held_value, held_ok);
        end
        begin
          assert_core_reset(40);
        end
      join_any

      // every port in the first cycle after release
      void'(model::send_request(model::devices[0].rid, 0, 0, {16'd0, model::device_pages[0][0]}, ACC_WRITE, 1));
      void'(model::send_request(model::devices[1].rid, 0, 0, 52'h0_0000_1234_5, ACC_READ, 1));
      prq_queue.push_back(model::page_request(800 + round, 1));
      prq_queue.push_back(model::page_request(810 + round, 0));
      device_write_percent = 100;
      wait_cycles(2);
      device_write_percent = 20;
      while (cfg.busy)
        @(posedge cfg_clk);
      if (!held_ok)
        model::report_error("register read held across core reset never completed");
      else if (held_value != 32'h0)
        model::report_error($sformatf("register read across core reset returned %08h, expected the reset value", held_value));
      settle();

      // registers are back at reset values
      reg_expect(REG_CONTROL, 32'h0);
      reg_expect(REG_CTX_BASE_LO, 32'h0);
      reg_expect(REG_IQ_TAIL, 32'h0);
      reg_expect(REG_IQ_HEAD, 32'h0);
      reg_expect(REG_PQ_TAIL, 32'h0);
      reg_expect(REG_PQ_HEAD, 32'h0);
      reg_expect(REG_STATUS, 32'h2);
      prq_pending.delete();
      prq_dropped = 0;
      if (rp_wr_epoch != 0)
        model::report_error($sformatf("rp_wr_epoch %0d after core reset", rp_wr_epoch));

      // the block works again after reprogramming
      program_queues();
      reg_write(REG_STATUS, 32'hf);
      enable(1, 1, 1);
      for (int n = 0; n < 150; n++)
        void'(model::random_request($urandom % model::devices.size(), 5, 20));
      for (int n = 0; n < 10; n++)
        prq_queue.push_back(model::page_request(900 + n + 20 * round, n == 9));
      void'(model::submit(model::desc_device(model::devices[2].rid, 0, 0, 0, 52'h4321)));
      void'(model::submit_wait());
      ring();
      wait_for_waits();
      settle();
      prq_settle(0);
    end
    drain_writes();
  endtask

  // CFG RESET
  task automatic test_cfg_reset();
    bit [31:0] value;
    bit ok;
    watchdog_cycles = 60000;
    start_run();
    program_queues();
    enable(1, 1, 1);
    model::build_world(4, 6);
    fabric.read_latency_min = 5;
    fabric.read_latency_max = 40;
    device_write_percent = 10;
    background_on = 1;
    fork
      background_traffic();
    join_none

    for (int round = 0; round < 6; round++) begin
      bit [31:0] scratch = 32'h0000_1000 + 32'(round * 32'h111);
      // a write in flight when the cfg domain resets is applied once or not at all
      fork
        begin
          cfg.access(1, REG_PQ_BASE_HI, scratch, value, ok);
        end
        begin
          repeat (round) @(posedge cfg_clk);
          #1.3;
          cfg_rst_n = 1'b0;
          cfg.abort = 1;
        end
      join
      repeat (2) @(posedge cfg_clk);
      if (cfg_ack)
        model::report_error("cfg_ack high during cfg reset");
      repeat (3) @(posedge cfg_clk);
      #1.3;
      cfg_rst_n = 1'b1;
      cfg.abort = 0;

      // access in the first cfg cycle after release
      cfg.access(0, REG_PQ_BASE_HI, 0, value, ok);
      if (!ok)
        model::report_error("register read after cfg reset not acknowledged");
      else if (value != scratch && value != (round == 0 ? 32'h0 : 32'h0000_1000 + 32'((round - 1) * 32'h111)))
        model::report_error($sformatf("PQ_BASE_HI reads %08h after cfg reset, expected %08h or the previous value", value, scratch));
      reg_write(REG_PQ_BASE_HI, scratch);
      reg_expect(REG_PQ_BASE_HI, scratch);
      reg_expect(REG_CONTROL, 32'h7);
      reg_expect(REG_CTX_BASE_LO, {CTX_TABLE_PAGE[19:0], 12'd0});
      check_errors();
      wait_cycles(100 + $urandom % 200);
    end
    reg_write(REG_PQ_BASE_HI, {16'd0, PQ_PAGE[35:20]});
    background_on = 0;
    settle();
    drain_writes();
    $display("cfg_reset: %0d lookups answered through 6 cfg resets", responses_seen);
  endtask

  // FABRIC ERRORS
  task automatic flush_all();
    void'(model::submit(model::desc_context(0, 0)));
    void'(model::submit(model::desc_iotlb(0, 0, 0, 0, 0, 0)));
    void'(model::submit_wait());
    ring();
    wait_for_waits();
  endtask

  task automatic error_case(bit [47:0] line_addr, bit [1:0] resp, int index, bit [35:0] iova, bit use_pasid);
    device_t d = model::devices[index];
    flush_all();
    model::read_error_line[line_addr[47:6]] = resp;
    void'(model::send_request(d.rid, use_pasid, use_pasid ? d.pasid1 : 20'd0, {16'd0, iova}, ACC_READ, 1));
    void'(model::send_request(d.rid, use_pasid, use_pasid ? d.pasid1 : 20'd0, {16'd0, iova}, ACC_ATS, 1));
    settle();
    model::read_error_line.delete(line_addr[47:6]);
    // nothing was cached from the failed read
    void'(model::send_request(d.rid, use_pasid, use_pasid ? d.pasid1 : 20'd0, {16'd0, iova}, ACC_READ, 1));
    settle();
  endtask

  task automatic align_queue();
    while (model::iq_tail % 4 != 0)
      void'(model::submit(model::desc_group_response(16'h0042, 0, 0, 9'(model::iq_tail), 4'd1)));
    ring();
    wait_cycles(60);
  endtask

  task automatic test_fabric_errors();
    bit [31:0] value;
    int round = 0;
    watchdog_cycles = 80000;
    start_run();
    program_queues();
    enable(1, 1, 1);
    model::build_world(3, 3);
    fabric.read_latency_min = 3;
    fabric.read_latency_max = 20;

    // walk reads at each level, context fetch and PASID fetch, in every mode
    for (int i = 0; i < model::devices.size(); i++) begin
      device_t d = model::devices[i];
      bit [35:0] iova = model::device_pages[i][0];
      bit use_pasid = d.mode >= 2 && d.pasid_enable;
      table_space_t space = d.mode == 3 ? model::fs_space(d) : model::host_space();
      bit [35:0] root = d.mode == 1 ? d.ss_root : use_pasid ? d.fs_root1 : d.fs_root0;
      for (int level = 4; level >= 1; level--) begin
        bit [47:0] entry = model::leaf_entry_addr(space, root, iova, level);
        error_case(entry, 2'(2 + round % 2), i, iova, use_pasid);
        round++;
      end
      error_case({CTX_TABLE_PAGE, 12'd0} + 48'(d.rid) * 16, 2'd3, i, iova, use_pasid);
      if (d.mode >= 2)
        error_case({d.pasid_base, 12'd0} + 48'(use_pasid ? d.pasid1 : 20'd0) * 16, 2'd2, i, iova, use_pasid);
      if (d.mode == 3)
        error_case(model::leaf_entry_addr(model::host_space(), d.ss_root, use_pasid ? d.fs_root1 : d.fs_root0, 0), 2'd3, i, iova,
                   use_pasid);
      check_errors();
    end

    // descriptor fetch: IQE, the queue stops, then resumes once IQE is cleared
    align_queue();
    model::read_error_line[{IQ_PAGE, 6'd0} + 42'(model::iq_tail / 4)] = 2'd2;
    begin
      int stopped_at = model::iq_tail;
      void'(model::submit(model::desc_group_response(16'h0077, 0, 0, 9'h077, 4'd1)));
      ring();
      wait_cycles(150);
      reg_expect(REG_STATUS, 32'h1, 32'h0000_000f);
      reg_expect(REG_IQ_HEAD, stopped_at);
      if (model::message_next != model::device_messages.size() - 1)
        model::report_error("a descriptor ran from a failed fetch");
      model::read_error_line.delete({IQ_PAGE, 6'd0} + 42'(stopped_at / 4));
      reg_write(REG_STATUS, 32'h1);
      wait_cycles(150);
      reg_expect(REG_STATUS, 32'h0, 32'h0000_000f);
      reg_expect(REG_IQ_HEAD, model::iq_tail);
      if (model::message_next != model::device_messages.size())
        model::report_error("queue did not resume after IQE was cleared");
    end

    // page request write error: the entry is dropped and the tail stays
    model::write_error_once[{PQ_PAGE, 12'd0} + 48'(pq_tail) * 16 >> 5] = 2'd2;
    for (int n = 0; n < 6; n++)
      prq_queue.push_back(model::page_request(40 + n, 0));
    wait_cycles(200);
    reg_expect(REG_STATUS, 32'h8, 32'h0000_000f);
    prq_consume_all();
    if (prq_write_errors != 1 || prq_stored != 5)
      model::report_error($sformatf("%0d page requests stored and %0d write errors, expected 5 and 1", prq_stored,
                             prq_write_errors));
    prq_pending.delete();
    reg_write(REG_STATUS, 32'h8);

    // wait status write error: WSE, and the queue goes on
    model::wait_token++;
    model::write_error_once[model::wait_status_addr[47:5]] = 2'd3;
    void'(model::submit(model::desc_wait(1, model::wait_token, model::wait_status_addr)));
    void'(model::submit(model::desc_group_response(16'h0078, 0, 0, 9'h078, 4'd1)));
    ring();
    wait_for_waits();
    wait_cycles(100);
    reg_expect(REG_STATUS, 32'h4, 32'h0000_000f);
    if (model::message_next != model::device_messages.size())
      model::report_error("descriptor after a failed status write did not run");
    reg_write(REG_STATUS, 32'h4);
    reg_expect(REG_STATUS, 32'h0);
    settle();
  endtask

  // RANDOM READY
  task automatic test_random_ready();
    watchdog_cycles = 90000;
    start_run();
    program_queues();
    enable(1, 1, 1);
    model::build_world(8, 6);
    fabric.ar_ready_percent = 40;
    fabric.aw_ready_percent = 35;
    fabric.w_ready_percent = 45;
    fabric.r_valid_percent = 60;
    fabric.b_valid_percent = 50;
    fabric.read_latency_min = 1;
    fabric.read_latency_max = 60;
    ats_ready_percent = 30;
    device_write_percent = 15;
    retire_latency_max = 80;
    request_gap_percent = 30;

    background_on = 1;
    fork
      background_traffic();
    join_none
    for (int n = 0; n < 80; n++)
      prq_queue.push_back(model::page_request(1000 + n, n % 3 == 0));
    prq_gap_percent = 60;
    for (int round = 0; round < 4; round++)
      invalidation_round(round);
    for (int n = 0; n < 300; n++)
      void'(model::random_request($urandom % model::devices.size(), 5, 20));
    background_on = 0;
    settle(60000);
    prq_settle(0);
    drain_writes();
  endtask

  // DESIGN REVIEW CASES
  task automatic review_skid_latency();
    int hot = 4;
    int far = model::devices.size() - 1;
    $display("DR-1: hits under walk completions and a domain scan");
    warm_pages(4, 0);
    hit_latency_is_error = 1;
    fabric.read_latency_min = 2;
    fabric.read_latency_max = 6;
    for (int n = 0; n < 1200; n++) begin
      int i = $urandom % hot;
      void'(model::send_request(model::devices[i].rid, 0, 0, {16'd0, model::device_pages[i][$urandom % 4]}, ACC_READ, 1));
      if (n % 40 == 5)
        void'(model::random_request(hot + ($urandom % (model::devices.size() - hot)), 0, 0));
      if (n == 100) begin
        void'(model::submit(model::desc_iotlb(1, model::devices[far].domain, 0, 0, 0, 0)));
        void'(model::submit(model::desc_iotlb(3, model::devices[far].domain, 0, 0, 6'd9, {16'd0, model::device_pages[far][0]})));
        void'(model::submit_wait());
        fork
          ring();
        join_none
      end
    end
    settle();
    wait_for_waits();
    hit_latency_is_error = 0;
  endtask

  task automatic review_epoch_race();
    $display("DR-2: translated writes against epoch closes");
    device_write_percent = 70;
    retire_latency_min = 20;
    retire_latency_max = 200;
    for (int round = 0; round < 8; round++) begin
      for (int n = 0; n < 30; n++)
        void'(model::send_request(model::devices[0].rid, 0, 0, {16'd0, model::device_pages[0][n % 4]}, ACC_WRITE, 1));
      void'(model::submit_wait());
      if (round % 2 == 1)
        void'(model::submit_wait());
      ring();
      wait_for_waits();
    end
    device_write_percent = 0;
    settle();
    drain_writes();
    retire_latency_min = 2;
    retire_latency_max = 20;
  endtask

  task automatic review_context_sets();
    int first = model::devices.size();
    bit [35:0] iova = 36'h0_0033_3000;
    $display("DR-3: devices sharing context sets");
    for (int k = 0; k < 80; k++) begin
      int index = model::add_device(16'h2000 + 16'(k), 1, 0, 16'h0200 + 16'(k));
      model::map_device(index, iova, 1);
    end
    for (int pass = 0; pass < 3; pass++)
      for (int k = 0; k < 80; k++)
        void'(model::send_request(model::devices[first + k].rid, 0, 0, {16'd0, iova}, ACC_READ, 1));
    settle();

    // every third device gets new tables; the others keep filling the same sets meanwhile
    model::mem_begin_change();
    for (int k = 0; k < 80; k += 3) begin
      device_t d = model::devices[first + k];
      bit [35:0] root = model::alloc_table();
      model::map_page(model::host_space(), root, iova, 1, model::next_output_page(), 1, 1, 0, 0, 1, 1, 0);
      model::write_context(CTX_TABLE_PAGE, d.rid, 1, 1, 0, d.domain, root, 0);
      model::devices[first + k].ss_root = root;
      void'(model::submit(model::desc_context(1, d.rid)));
      void'(model::submit(model::desc_iotlb(1, d.domain, 0, 0, 0, 0)));
    end
    void'(model::submit_wait());
    fork
      ring();
    join_none
    for (int n = 0; n < 400; n++) begin
      void'(model::send_request(model::devices[first + ($urandom % 80)].rid, 0, 0, {16'd0, iova}, ACC_READ, 1));
      wait_cycles(2);
    end
    wait_for_waits();
    for (int k = 0; k < 80; k++)
      void'(model::send_request(model::devices[first + k].rid, 0, 0, {16'd0, iova}, ACC_READ, 1));
    settle();
  endtask

  task automatic review_lookups_in_flight();
    $display("DR-4: invalidation against lookups in flight");
    device_write_percent = 20;
    retire_latency_min = 10;
    retire_latency_max = 80;
    for (int round = 0; round < 6; round++) begin
      int i = round % 3;
      bit [35:0] iova = model::device_pages[i][round % model::device_pages[i].size()];
      void'(model::send_request(model::devices[i].rid, 0, 0, {16'd0, iova}, ACC_READ, 1));
      settle();
      model::mem_begin_change();
      model::change_word(model::device_leaf(i, iova, 0), round % 3);
      void'(model::submit(model::desc_iotlb(3, model::devices[i].domain, 0, 0, 0, {16'd0, iova})));
      void'(model::submit_wait());
      fork
        ring();
      join_none
      // a stream to the page across the whole invalidation
      for (int n = 0; n < 300 && (n < 40 || model::waits_done < model::waits_submitted); n++)
        void'(model::send_request(model::devices[i].rid, 0, 0, {16'd0, iova}, n % 2 ? ACC_WRITE : ACC_READ, 1));
      wait_for_waits();
      for (int n = 0; n < 20; n++)
        void'(model::send_request(model::devices[i].rid, 0, 0, {16'd0, iova}, n % 2 ? ACC_WRITE : ACC_READ, 1));
      settle();
    end
    device_write_percent = 0;
    drain_writes();
  endtask

  task automatic review_joined_misses();
    int index;
    longint reads_before;
    bit [35:0] iova = 36'h0_0044_4000;
    $display("DR-5: misses to one page join one walk, hits keep flowing");
    index = model::add_device(16'h3000, 1, 0, 16'h0300);
    model::map_device(index, iova, 1);
    fabric.read_latency_min = 60;
    fabric.read_latency_max = 60;
    reads_before = fabric.walk_reads_accepted;
    for (int n = 0; n < 12; n++)
      void'(model::send_request(16'h3000, 0, 0, {16'd0, iova}, n % 3 == 0 ? ACC_ATS : ACC_READ, 1));
    settle();
    if (fabric.walk_reads_accepted - reads_before > 5)
      model::report_error($sformatf("12 misses to one page took %0d walk reads, one walk needs at most 5",
                             fabric.walk_reads_accepted - reads_before));

    // a full set of walks queued does not stop hits
    // The devices added for DR-3 share context sets with devices 0 to 3 and evict them from the
    // two-way context cache during the general warm-up, so those four are warmed again last.
    warm_pages(4, 0);
    for (int i = 0; i < 4; i++)
      for (int p = 0; p < 4 && p < model::device_pages[i].size(); p++)
        void'(model::send_request(model::devices[i].rid, 0, 0, {16'd0, model::device_pages[i][p]}, ACC_READ, 1));
    settle();
    fabric.read_latency_min = 150;
    fabric.read_latency_max = 200;
    hit_latency_is_error = 1;
    for (int k = 0; k < walk_contexts; k++) begin
      int i = k % model::devices.size();
      void'(model::send_request(model::devices[i].rid, 0, 0, {16'd0, 36'h0_0060_0000 + 36'(k) * 36'h1000 + 36'(i)}, ACC_READ, 1));
    end
    for (int n = 0; n < 600; n++) begin
      int i = $urandom % 4;
      void'(model::send_request(model::devices[i].rid, 0, 0, {16'd0, model::device_pages[i][$urandom % 4]}, ACC_READ, 1));
    end
    settle(30000);
    hit_latency_is_error = 0;
    fabric.read_latency_min = 3;
    fabric.read_latency_max = 20;
  endtask

  task automatic review_page_requests();
    $display("DR-7: page requests never wait, completions still flow");
    for (int n = 0; n < 160; n++)
      prq_queue.push_back(model::page_request(2000 + n, n % 2));
    wait_cycles(100);
    void'(model::submit(model::desc_device(model::devices[0].rid, 0, 0, 0, 52'h5555)));
    void'(model::submit(model::desc_device(model::devices[1].rid, 0, 0, 0, 52'h6666)));
    void'(model::submit_wait());
    ring();
    for (int n = 0; n < 40; n++)
      prq_queue.push_back(model::page_request(2200 + n, 1));
    wait_for_waits();
    prq_settle(1);
    reg_write(REG_STATUS, 32'h2);
    prq_dropped = 0;
  endtask

  task automatic review_reset_during_read();
    bit [31:0] value;
    bit ok;
    $display("DR-8: core reset during a register read");
    for (int offset = 0; offset < 16; offset++) begin
      bit [31:0] programmed = {CTX_TABLE_PAGE[19:0], 12'd0};
      settle();
      drain_writes();
      fork
        cfg.access(0, REG_CTX_BASE_LO, 0, value, ok);
        begin
          #(1.7 * offset + 0.4);
          assert_core_reset(6 + offset % 5);
        end
      join
      if (!ok)
        model::report_error($sformatf("read with core reset at offset %0d not completed", offset));
      else if (value != programmed && value != 32'h0)
        model::report_error($sformatf("read with core reset at offset %0d returned %08h", offset, value));
      wait_cycles(8);
      program_queues();
      enable(1, 1, 1);
      reg_expect(REG_CTX_BASE_LO, programmed);
    end
    // the contexts are refetched after the reset
    for (int n = 0; n < 60; n++)
      void'(model::random_request($urandom % 8, 5, 20));
    settle();
  endtask

  task automatic review_ready_patterns();
    bit [7:0] patterns[4] = '{8'hff, 8'b0101_0101, 8'b1101_1011, 8'b0110_0110};
    int lengths[4] = '{1, 2, 3, 4};
    $display("DR-9: back-to-back transfers at the AXI ready inputs");
    for (int p = 0; p < 4; p++) begin
      fabric.ready_pattern = patterns[p];
      fabric.pattern_length = lengths[p];
      flush_all();
      for (int n = 0; n < 40; n++)
        void'(model::random_request($urandom % 8, 5, 20));
      for (int n = 0; n < 12; n++)
        prq_queue.push_back(model::page_request(3000 + 20 * p + n, 0));
      void'(model::submit_wait());
      void'(model::submit_wait());
      ring();
      wait_for_waits();
      settle();
      prq_settle(0);
    end
    fabric.pattern_length = 0;
  endtask

  task automatic review_descriptor_line();
    $display("DR-12: one descriptor line with an invalidation, a device invalidation and a wait");
    align_queue();
    void'(model::submit(model::desc_iotlb(1, model::devices[0].domain, 0, 0, 0, 0)));
    void'(model::submit(model::desc_device(model::devices[0].rid, 1, 20'h00abc, 1, 52'h0_0000_7777_7)));
    void'(model::submit_wait());
    void'(model::submit(model::desc_group_response(model::devices[1].rid, 0, 0, 9'h1aa, 4'd0)));
    ring();
    wait_for_waits();
    wait_cycles(100);
    reg_expect(REG_IQ_HEAD, model::iq_tail);
    if (model::message_next != model::device_messages.size())
      model::report_error($sformatf("%0d of %0d device messages from one descriptor line", model::message_next, model::device_messages.size()));
  endtask

  task automatic test_design_review();
    watchdog_cycles = 150000;
    start_run();
    program_queues();
    enable(1, 1, 1);
    model::build_world(8, 6);
    fabric.read_latency_min = 3;
    fabric.read_latency_max = 20;
    review_skid_latency();
    review_epoch_race();
    review_context_sets();
    review_lookups_in_flight();
    review_joined_misses();
    review_page_requests();
    review_ready_patterns();
    review_descriptor_line();
    review_reset_during_read();
    drain_writes();
  endtask

  // PROTOCOL MODEL CASES

  // fabric reads by line
  bit        watch_reads = 0;
  bit [41:0] read_line_of_id[16];
  int        line_requests[bit [41:0]];
  longint    line_returns[bit [41:0]][$];

  always @(posedge core_clk) begin
    if (core_rst_n && watch_reads) begin
      if (axi_arvalid && axi_arready) begin
        read_line_of_id[axi_arid] = axi_araddr[47:6];
        if (!line_requests.exists(axi_araddr[47:6]))
          line_requests[axi_araddr[47:6]] = 0;
        line_requests[axi_araddr[47:6]]++;
      end
      if (axi_rvalid && axi_rready)
        line_returns[read_line_of_id[axi_rid]].push_back(model::cycle_now);
    end
  end

  // intake ready windows
  typedef struct {
    longint start;
    int     length;
    bit     after_accept;      // a request was accepted at the edge before ready fell
  } ready_window_t;

  bit            watch_ready = 0;
  ready_window_t ready_windows[$];
  longint        ready_low_start = 0;
  int            ready_low_length = 0;
  bit            ready_low_after_accept = 0;
  bit            accepted_previous = 0;

  always @(posedge core_clk) begin
    if (core_rst_n && watch_ready) begin
      if (!rp_req_ready) begin
        if (ready_low_length == 0) begin
          ready_low_start = model::cycle_now;
          ready_low_after_accept = accepted_previous;
        end
        ready_low_length++;
      end else if (ready_low_length > 0) begin
        ready_windows.push_back('{start: ready_low_start, length: ready_low_length, after_accept: ready_low_after_accept});
        ready_low_length = 0;
      end
      accepted_previous = rp_req_valid && rp_req_ready;
    end
  end

  function automatic bit [41:0] line_of(bit [47:0] addr);
    return addr[47:6];
  endfunction

  function automatic void forget_line(bit [41:0] line);
    line_requests.delete(line);
    line_returns.delete(line);
  endfunction

  function automatic void tally(ref int counts[int], input int value);
    counts[value] = counts.exists(value) ? counts[value] + 1 : 1;
  endfunction

  function automatic string histogram(int counts[int]);
    string text = "";
    foreach (counts[value])
      text = {text, $sformatf(" %0d:%0d", value, counts[value])};
    return text == "" ? " none" : text;
  endfunction

  task automatic wait_line_requests(bit [41:0] line, int count, int timeout);
    int waited = 0;
    while ((!line_requests.exists(line) || line_requests[line] < count) && waited < timeout) begin
      @(posedge core_clk);
      waited++;
    end
  endtask

  task automatic wait_for_tags(bit [23:0] tags[$], int timeout = 4000);
    int waited = 0;
    bit pending = 1;
    while (pending) begin
      pending = 0;
      foreach (tags[i])
        if (!answers.exists(tags[i]))
          pending = 1;
      if (pending) begin
        if (waited >= timeout)
          fail_now($sformatf("no response within %0d cycles for one of %0d tags from %06h", timeout, tags.size(), tags[0]));
        @(posedge core_clk);
        waited++;
      end
    end
  endtask

  // Hits to one warm device, offered in every cycle while the stream is on.
  bit hit_stream_on = 0;

  task automatic hit_stream(int index);
    while (hit_stream_on) begin
      while (model::request_queue.size() < 8) begin
        int p = $urandom % model::device_pages[index].size();
        void'(model::send_request(model::devices[index].rid, 0, 0, {16'd0, model::device_pages[index][p]},
                                  ($urandom % 4) == 0 ? ACC_ATS : ACC_READ, 1));
      end
      @(posedge core_clk);
    end
  endtask

  task automatic start_hit_stream(int index);
    hit_stream_on = 1;
    fork
      hit_stream(index);
    join_none
  endtask

  int hot_device = -1;

  // F1: a context fill becomes due in the cycle in which a hit is accepted
  task automatic case_fill_priority();
    int cold[$];
    bit [41:0] cold_line[$];
    int fills_found = 0;
    int coincident = 0;
    int at_fill[int];
    int near_fill[int];
    int window_lengths[int];
    longint start_cycle = model::cycle_now;
    $display("F1: context fills against a stream of hits");

    hot_device = model::add_device(16'h0800, 1, 0, 16'h0080);
    for (int p = 0; p < 8; p++)
      model::map_device(hot_device, 36'h0_0050_0000 + 36'(p) * 36'h11, 1);
    for (int k = 0; k < 40; k++) begin
      bit [15:0] rid = 16'h4000 + 16'(k * 8);
      int index = model::add_device(rid, 1, 0, 16'h0400 + 16'(k));
      model::map_device(index, 36'h0_0060_0000 + 36'(k) * 36'h13, 1);
      cold.push_back(index);
      cold_line.push_back(line_of({CTX_TABLE_PAGE, 12'd0} + 48'(rid) * 16));
    end
    for (int pass = 0; pass < 2; pass++) begin
      for (int p = 0; p < 8; p++)
        void'(model::send_request(16'h0800, 0, 0, {16'd0, model::device_pages[hot_device][p]}, ACC_READ, 1));
      settle();
    end

    watch_reads = 1;
    watch_ready = 1;
    keep_answers = 1;
    ready_windows.delete();
    hit_latency_limit = 7;
    hit_latency_is_error = 1;
    start_hit_stream(hot_device);
    wait_cycles(20);

    // context read returns 0 to 39 cycles after its AR
    for (int delay = 0; delay < 40; delay++) begin
      bit [23:0] tags[$];
      forget_line(cold_line[delay]);
      fabric.hold_until[cold_line[delay]] = NEVER;
      tags.push_back(model::send_request(model::devices[cold[delay]].rid, 0, 0, {16'd0, model::device_pages[cold[delay]][0]},
                                         ACC_READ, 1));
      wait_line_requests(cold_line[delay], 1, 400);
      fabric.hold_until[cold_line[delay]] = model::cycle_now + delay;
      wait_for_tags(tags);
      fabric.hold_until.delete(cold_line[delay]);
      wait_cycles(4);
      check_errors();
    end
    hit_stream_on = 0;
    settle();
    hit_latency_is_error = 0;
    hit_latency_limit = 8;
    watch_ready = 0;

    // the first ready window after each context read is its fill
    foreach (cold_line[k]) begin
      longint returned;
      int found = -1;
      if (!line_returns.exists(cold_line[k])) begin
        model::report_error($sformatf("F1: context read for requester %04h never returned", model::devices[cold[k]].rid));
        continue;
      end
      returned = line_returns[cold_line[k]][0];
      foreach (ready_windows[w])
        if (found < 0 && ready_windows[w].start > returned && ready_windows[w].start <= returned + 16)
          found = w;
      if (found < 0)
        continue;
      fills_found++;
      tally(window_lengths, ready_windows[found].length);
      if (ready_windows[found].after_accept && hit_latency_by_accept.exists(ready_windows[found].start - 1)) begin
        coincident++;
        tally(at_fill, hit_latency_by_accept[ready_windows[found].start - 1]);
      end
      for (longint c = ready_windows[found].start - 3; c < ready_windows[found].start + ready_windows[found].length + 3; c++)
        if (hit_latency_by_accept.exists(c))
          tally(near_fill, hit_latency_by_accept[c]);
    end
    $display("F1: %0d context reads, %0d fill windows at the intake, %0d with a hit accepted at the edge before ready fell",
             cold_line.size(), fills_found, coincident);
    $display("F1: rp_req_ready low for (cycles:count)%s", histogram(window_lengths));
    $display("F1: latency of that hit (cycles:count)%s", histogram(at_fill));
    $display("F1: latency of hits accepted within 3 cycles of a fill window%s", histogram(near_fill));
    $display("F1: %0d cycles", model::cycle_now - start_cycle);
    if (coincident == 0)
      model::report_error("F1: no hit was accepted in the cycle a context fill became due");
  endtask

  // F2: a walk-cache fill from an old entry lands in the flush cycle
  task automatic case_walk_cache_flush();
    int stage_device[2];
    bit [35:0] region = 36'h0_0123_4000;
    bit [35:0] pages[2][$];
    int offsets[int];
    int near = 0;
    int rounds = 40;
    longint start_cycle = model::cycle_now;
    $display("F2: walk-cache fills around the flush of an IOTLB invalidation");

    // a mapped 2 MiB region, a sibling region and one pair of miss pages a round, for each stage
    stage_device[0] = model::add_device(16'h0900, 1, 0, 16'h0090);
    stage_device[1] = model::add_device(16'h0908, 2, 1, 16'h0091);
    for (int s = 0; s < 2; s++) begin
      device_t d = model::devices[stage_device[s]];
      bit [35:0] root = d.mode == 1 ? d.ss_root : d.fs_root0;
      for (int k = 0; k < 4; k++)
        pages[s].push_back(region + 36'(k));
      for (int k = 0; k < 2; k++)
        pages[s].push_back(region + 36'h200 + 36'(k));
      for (int k = 0; k < 2 * rounds; k++)
        pages[s].push_back(region + 36'h40 + 36'(k));
      foreach (pages[s][i])
        model::map_page(model::host_space(), root, pages[s][i], 1, model::next_output_page(), 1, 1, 0, 0, 1, 1, 0);
      void'(model::send_request(d.rid, 0, 0, {16'd0, pages[s][4]}, ACC_READ, 1));
    end
    settle();
    watch_reads = 1;

    for (int round = 0; round < rounds; round++) begin
      int position = round % 4;
      int offset = round / 4 - 4;
      int s = (round + round / 4) % 2;
      int level = 2 + (round / 4) % 3;
      device_t d = model::devices[stage_device[s]];
      bit [35:0] root = d.mode == 1 ? d.ss_root : d.fs_root0;
      bit [35:0] miss_page = region + 36'h40 + 36'(2 * round);
      bit [47:0] entry = model::leaf_entry_addr(model::host_space(), root, miss_page, level);
      bit [41:0] iq_line;
      bit [35:0] new_root;
      bit [23:0] tags[$];
      longint release_cycle;

      // empty walk cache, then the invalidation at its place in a descriptor line
      void'(model::submit(model::desc_iotlb(0, 0, 0, 0, 0, 0)));
      align_queue();
      for (int p = 0; p < position; p++)
        void'(model::submit(model::desc_group_response(16'h0042, 0, 0, 9'(p), 4'd1)));

      // misses held on the entry's line, each with the old entry
      iq_line = line_of({IQ_PAGE, 12'd0} + 48'(model::iq_tail) * 16);
      forget_line(line_of(entry));
      forget_line(iq_line);
      fabric.hold_until[line_of(entry)] = NEVER;
      fabric.hold_until[iq_line] = NEVER;
      fabric.capture_on_address = 1;
      for (int k = 0; k < 2; k++)
        tags.push_back(model::send_request(d.rid, 0, 0, {16'd0, miss_page + 36'(k)}, ACC_READ, 1));
      tags.push_back(model::send_request(d.rid, 0, 0, {16'd0, pages[s][4]}, ACC_READ, 1));
      wait_line_requests(line_of(entry), 2, 400);

      // software moves the subtree below the entry, then invalidates
      model::mem_begin_change();
      new_root = model::alloc_table();
      foreach (pages[s][i])
        model::map_page(model::host_space(), new_root, pages[s][i], 1, model::next_output_page(), 1, 1, 0, 0, 1, 1, 0);
      model::mem_write64(entry, model::mem_read64(model::leaf_entry_addr(model::host_space(), new_root, miss_page, level)));
      case ((round / 2) % 3)
        0: void'(model::submit(model::desc_iotlb(0, 0, 0, 0, 0, 0)));
        1: void'(model::submit(model::desc_iotlb(1, d.domain, 0, 0, 0, 0)));
        default: void'(model::submit(model::desc_iotlb(3, d.domain, 0, 0, 6'(9 * (level - 1)), {16'd0, miss_page})));
      endcase
      void'(model::submit_wait());
      ring();

      // descriptor line first, the entry reads offset cycles later
      wait_line_requests(iq_line, 1, 2000);
      if (!line_requests.exists(iq_line))
        fail_now("F2: descriptor line never fetched");
      release_cycle = model::cycle_now + 8;
      fabric.hold_until[iq_line] = release_cycle;
      fabric.hold_until[line_of(entry)] = release_cycle + offset;
      wait_for_waits();
      wait_for_tags(tags);
      fabric.hold_until.delete(line_of(entry));
      fabric.hold_until.delete(iq_line);
      fabric.capture_on_address = 0;
      if (line_returns.exists(line_of(entry)) && line_returns.exists(iq_line)) begin
        foreach (line_returns[line_of(entry)][i]) begin
          int seen = int'(line_returns[line_of(entry)][i] - line_returns[iq_line][0]);
          tally(offsets, seen);
          if (seen >= -4 && seen <= 8)
            near++;
        end
      end

      // the page, its neighbours and the sibling region see the new tables
      for (int k = 0; k < 2; k++)
        void'(model::send_request(d.rid, 0, 0, {16'd0, miss_page + 36'(k)}, ACC_READ, 1));
      for (int i = 0; i < 6; i++)
        void'(model::send_request(d.rid, 0, 0, {16'd0, pages[s][i]}, i % 2 ? ACC_ATS : ACC_READ, 1));
      settle();
    end
    $display("F2: entry reads by cycle from the descriptor line's return (offset:count)%s", histogram(offsets));
    $display("F2: %0d rounds with the invalidation at places 0 to 3 of its line, %0d entry reads from 4 cycles before to 8 after, %0d cycles",
             rounds, near, model::cycle_now - start_cycle);
    if (near < rounds)
      model::report_error($sformatf("F2: only %0d entry reads returned near the descriptor line", near));
  endtask

  // F3: a completion waits for its slot behind a domain scan
  task automatic case_held_completion();
    int target;
    bit [35:0] region = 36'h0_0234_0000;
    int rounds = 32;
    longint start_cycle = model::cycle_now;
    int reached = 0;
    int scans_seen = 0;
    $display("F3: write miss completions held behind a domain scan");
    target = model::add_device(16'h0a00, 1, 0, 16'h00a0);
    for (int k = 0; k < 4 * rounds + 1; k++)
      model::map_device(target, region + 36'(k), 1);
    void'(model::send_request(16'h0a00, 0, 0, {16'd0, region + 36'(4 * rounds)}, ACC_READ, 1));
    settle();
    watch_reads = 1;
    watch_ready = 1;
    keep_answers = 1;
    start_hit_stream(hot_device);

    for (int round = 0; round < rounds; round++) begin
      int position = round % 4;
      int offset = round / 4 - 3;
      bit [35:0] first_page = region + 36'(4 * round);
      bit [41:0] leaf_line = line_of(model::device_leaf(target, first_page, 0));
      bit [41:0] iq_line;
      bit [1:0] epoch_before;
      bit [23:0] tags[$];
      bit [23:0] checks[$];
      longint status_cycle;
      longint scan_start = -1;
      longint scan_end = -1;
      int answered_after_end = 0;
      int returned_after_start = 0;

      align_queue();
      for (int p = 0; p < position; p++)
        void'(model::submit(model::desc_group_response(16'h0042, 0, 0, 9'(p), 4'd1)));
      iq_line = line_of({IQ_PAGE, 12'd0} + 48'(model::iq_tail) * 16);
      forget_line(leaf_line);
      forget_line(iq_line);
      fabric.hold_until[leaf_line] = NEVER;
      fabric.hold_until[iq_line] = NEVER;
      fabric.capture_on_address = 1;
      for (int k = 0; k < 4; k++)
        tags.push_back(model::send_request(16'h0a00, 0, 0, {16'd0, first_page + 36'(k)}, ACC_WRITE, 1));
      wait_line_requests(leaf_line, 4, 400);

      // the leaves move, then the domain is invalidated and waited for
      model::mem_begin_change();
      for (int k = 0; k < 4; k++)
        model::change_word(model::device_leaf(target, first_page + 36'(k), 0), 1);
      epoch_before = rp_wr_epoch;
      void'(model::submit(model::desc_iotlb(1, 16'h00a0, 0, 0, 0, 0)));
      void'(model::submit_wait());
      ready_windows.delete();
      ring();
      wait_line_requests(iq_line, 1, 2000);
      if (!line_requests.exists(iq_line))
        fail_now("F3: descriptor line never fetched");
      fabric.hold_until[iq_line] = model::cycle_now + 10;
      fabric.hold_until[leaf_line] = model::cycle_now + 10 + offset;
      wait_for_waits();
      status_cycle = model::waits[model::waits_done - 1].done_cycle;
      fabric.hold_until.delete(leaf_line);
      fabric.hold_until.delete(iq_line);
      fabric.capture_on_address = 0;

      // responses before the status write, in the closed epoch
      foreach (tags[i]) begin
        if (!answers.exists(tags[i])) begin
          model::report_error($sformatf("F3: wait status write at %0d before the response of write miss %06h", status_cycle,
                                 tags[i]));
          continue;
        end
        if (answers[tags[i]].cycle >= status_cycle)
          model::report_error($sformatf("F3: write miss %06h answered at %0d, status write reached memory at %0d", tags[i],
                                 answers[tags[i]].cycle, status_cycle));
        if (answers[tags[i]].rsp[42:40] != ST_SUCCESS)
          model::report_error($sformatf("F3: write miss %06h answered %s", tags[i], model::describe_rsp(answers[tags[i]].rsp)));
        else if (answers[tags[i]].rsp[86:85] != epoch_before)
          model::report_error($sformatf("F3: write miss %06h answered at %0d in epoch %0d, the wait closed epoch %0d", tags[i],
                                 answers[tags[i]].cycle, answers[tags[i]].rsp[86:85], epoch_before));
      end

      // the scan is the long ready window
      foreach (ready_windows[w])
        if (scan_start < 0 && ready_windows[w].length >= 200) begin
          scan_start = ready_windows[w].start;
          scan_end = ready_windows[w].start + ready_windows[w].length;
        end
      if (scan_start >= 0) begin
        scans_seen++;
        foreach (tags[i])
          if (answers.exists(tags[i]) && answers[tags[i]].cycle >= scan_end)
            answered_after_end++;
        if (line_returns.exists(leaf_line))
          foreach (line_returns[leaf_line][i])
            if (line_returns[leaf_line][i] >= scan_start)
              returned_after_start++;
        // more answers after the scan than reads returned during it means a completion was held
        if (answered_after_end > returned_after_start)
          reached++;
        begin
          string returns = "";
          string responses = "";
          if (line_returns.exists(leaf_line))
            foreach (line_returns[leaf_line][i])
              returns = {returns, $sformatf(" %0d", line_returns[leaf_line][i] - scan_start)};
          foreach (tags[i])
            if (answers.exists(tags[i]))
              responses = {responses, $sformatf(" %0d", answers[tags[i]].cycle - scan_end)};
          $display("F3: place %0d offset %0d: leaf reads at%s from the scan start, responses at%s from its end (scan %0d cycles)",
                   position, offset, returns, responses, scan_end - scan_start);
        end
      end

      // no stale hit on the moved pages
      for (int k = 0; k < 4; k++)
        for (int n = 0; n < 2; n++)
          checks.push_back(model::send_request(16'h0a00, 0, 0, {16'd0, first_page + 36'(k)}, ACC_READ, 1));
      wait_for_tags(checks);
      check_errors();
    end
    hit_stream_on = 0;
    settle();
    watch_ready = 0;
    $display("F3: %0d rounds, %0d scans seen at the intake, %0d with a completion that returned before the scan and was answered after it, %0d cycles",
             rounds, scans_seen, reached, model::cycle_now - start_cycle);
    if (reached == 0)
      model::report_error("F3: no completion was held behind a scan");
  endtask

  task automatic test_model_cases();
    watchdog_cycles = 90000;
    start_run();
    program_queues();
    enable(1, 1, 1);
    fabric.read_latency_min = 3;
    fabric.read_latency_max = 6;
    case_fill_priority();
    case_walk_cache_flush();
    case_held_completion();
    drain_writes();
  endtask


  // SECOND REVIEW CASES
  bit [127:0] tracked[bit [23:0]];
  int         case_errors_before = 0;

  task automatic case_begin(string name);
    $display("%s", name);
    case_errors_before = model::error_count;
  endtask

  task automatic case_end(string name);
    if (model::error_count == case_errors_before)
      $display("%s: held", name);
    else
      $display("%s: FAILED, %0d mismatches", name, model::error_count - case_errors_before);
  endtask

  function automatic bit [23:0] send_tracked(bit [15:0] rid, bit pasid_valid, bit [19:0] pasid, bit [35:0] page, access_t access);
    bit [23:0] tag = model::send_request(rid, pasid_valid, pasid, {16'd0, page}, access, 1);
    tracked[tag] = model::request_queue[model::request_queue.size() - 1];
    return tag;
  endfunction

  // The answer must come from the image as it stands now, with no older version allowed.
  function automatic void expect_current(bit [23:0] tag, string label);
    xlate_t expected = model::translate(tracked[tag], model::mem_version, 1, shadow_ctx_page);
    if (!answers.exists(tag))
      model::report_error($sformatf("%s: no answer for tag %06h", label, tag));
    else if (!model::response_matches(expected, answers[tag].rsp))
      model::report_error($sformatf("%s: tag %06h page %09h accepted at %0d answered %s, the current tables give %s", label, tag,
                                    tracked[tag][101:66], answers[tag].accept_cycle, model::describe_rsp(answers[tag].rsp),
                                    model::describe(expected)));
  endfunction

  // The entry at level (4 to 1) on the path of a page, or its leaf when level is 0.
  function automatic bit [47:0] path_entry(int index, bit [35:0] page, int level);
    device_t d = model::devices[index];
    return model::leaf_entry_addr(model::host_space(), d.mode == 1 ? d.ss_root : d.fs_root0, page, level);
  endfunction

  // Software replaces the subtree below the level-3 entry of a 1 GiB region: every page is mapped again
  // in new tables, and the one entry is rewritten. The old tables stay in memory unchanged.
  function automatic void move_region(int index, bit [35:0] pages[$]);
    bit [35:0] new_root = model::alloc_table();
    foreach (pages[i])
      model::map_page(model::host_space(), new_root, pages[i], 1, model::next_output_page(), 1, 1, 0, 0, 1, 1, 0);
    model::mem_write64(path_entry(index, pages[0], 3),
                       model::mem_read64(model::leaf_entry_addr(model::host_space(), new_root, pages[0], 3)));
  endfunction

  task automatic wait_message_completed(int message, int timeout = 4000);
    int waited = 0;
    while (!model::device_messages[message].completed && waited < timeout) begin
      @(posedge core_clk);
      waited++;
    end
    if (!model::device_messages[message].completed)
      fail_now($sformatf("device invalidation (descriptor %0d) never completed", model::device_messages[message].seq));
  endtask

  // Case 1: a walk for page P has read its top entries when software changes the table and queues an IOTLB
  // invalidation, a device-TLB invalidation of P and a wait. The device completes the invalidation and asks
  // for P again while the old walk is still held. Every answer to a request made after the completion must
  // come from the changed table.
  task automatic stale_join_round(int round);
    bit [1:0]  mode = round % 2 ? 2'd2 : 2'd1;
    bit        move_subtree = round < 2;
    bit [35:0] page = 36'h0_0a80_0123 + 36'(round) * 36'h4_0000;
    int        index = model::add_device(16'h5000 + 16'(round * 8), mode, 0, 16'h0500 + 16'(round));
    device_t   d;
    bit [47:0] held_entry;
    bit [41:0] held_line;
    int        message;
    longint    completed_cycle;
    bit [23:0] late_tags[$];
    bit [35:0] pages[$];

    model::map_device(index, page, 1);
    d = model::devices[index];
    flush_all();
    fabric.read_latency_min = 15;
    fabric.read_latency_max = 25;

    // The walk has read the level-3 entry and waits below it, or it waits on the leaf line taken as at AR.
    held_entry = move_subtree ? path_entry(index, page, 2) : model::device_leaf(index, page, 0);
    held_line = line_of(held_entry);
    forget_line(held_line);
    fabric.hold_until[held_line] = NEVER;
    fabric.capture_on_address = !move_subtree;
    void'(send_tracked(d.rid, 0, 0, page, ACC_ATS));
    wait_line_requests(held_line, 1, 3000);
    if (!line_requests.exists(held_line))
      fail_now($sformatf("case 1 round %0d: the walk never read line %011h", round, held_line));

    model::mem_begin_change();
    if (move_subtree) begin
      pages.push_back(page);
      move_region(index, pages);
    end else begin
      model::change_word(held_entry, 1);
    end
    void'(model::submit(model::desc_iotlb(round % 2 ? 2'd1 : 2'd3, d.domain, 0, 0, 0, {16'd0, page})));
    message = model::device_messages.size();
    void'(model::submit(model::desc_device(d.rid, 0, 0, 0, {16'd0, page})));
    void'(model::submit_wait());
    ring();

    wait_message_completed(message);
    completed_cycle = model::cycle_now;
    for (int n = 0; n < 4; n++) begin
      late_tags.push_back(send_tracked(d.rid, 0, 0, page, n == 2 ? ACC_READ : ACC_ATS));
      wait_cycles(n == 0 ? 1 : 7);
    end
    wait_cycles(40);
    fabric.hold_until.delete(held_line);
    fabric.capture_on_address = 0;
    wait_for_waits();
    settle();
    late_tags.push_back(send_tracked(d.rid, 0, 0, page, ACC_ATS));
    settle();
    foreach (late_tags[i]) begin
      if (answers.exists(late_tags[i]) && answers[late_tags[i]].accept_cycle <= completed_cycle)
        model::report_error($sformatf("case 1: request %06h accepted at %0d, not after the completion at %0d", late_tags[i],
                                      answers[late_tags[i]].accept_cycle, completed_cycle));
      expect_current(late_tags[i], $sformatf("case 1 round %0d", round));
    end
    fabric.read_latency_min = 3;
    fabric.read_latency_max = 8;
  endtask

  // Case 2: a domain invalidation scans 256 sets. (a) Requests arrive as the scan starts, for pages in sets
  // near the end of the scan whose walks could use cached upper entries of the old table; the context may
  // also move. (b) Walks that started before the invalidation read the changed entry as it was and return
  // during or after the scan, past the sets of their pages. After the wait, every page of the region and its
  // neighbours must translate from the new tables, twice in a row.
  typedef struct {
    int        index;
    bit [35:0] warm[$];        // sets 0xf0 to 0xf7
    bit [35:0] late[$];        // sets 0xf8 to 0xff, never requested before the change
    bit [35:0] early[$];       // sets 0 to 3, in another 2 MiB block
    bit [35:0] neighbours[$];  // a third block, under the same 1 GiB entry
  } scan_region_t;

  function automatic scan_region_t make_scan_region(int round, bit [1:0] mode);
    scan_region_t r;
    bit [35:0] base = 36'h0_0b00_0000 + 36'(round) * 36'h4_0000;
    bit [35:0] all[$];
    r.index = model::add_device(16'h5800 + 16'(round * 8), mode, 0, 16'h0580 + 16'(round));
    for (int k = 0; k < 8; k++) begin
      r.warm.push_back(base + 36'h0f0 + 36'(k));
      r.late.push_back(base + 36'h0f8 + 36'(k));
    end
    for (int k = 0; k < 4; k++) begin
      r.early.push_back(base + 36'h2020 + 36'(k));
      r.neighbours.push_back(base + 36'h4000 + 36'(k));
    end
    all = {r.warm, r.late, r.early, r.neighbours};
    foreach (all[i])
      model::map_device(r.index, all[i], 1);
    return r;
  endfunction

  task automatic request_pages(int index, bit [35:0] pages[$], access_t access);
    foreach (pages[i])
      void'(send_tracked(model::devices[index].rid, 0, 0, pages[i], access));
  endtask

  task automatic check_region_after_wait(scan_region_t r, string label);
    bit [35:0] all[$] = {r.warm, r.late, r.early, r.neighbours};
    for (int pass = 0; pass < 2; pass++) begin
      bit [23:0] tags[$];
      foreach (all[i])
        tags.push_back(send_tracked(model::devices[r.index].rid, 0, 0, all[i], i % 3 == 1 ? ACC_READ : ACC_ATS));
      settle();
      foreach (tags[i])
        expect_current(tags[i], $sformatf("%s pass %0d", label, pass));
    end
  endtask

  task automatic scan_round_a(int round);
    bit [1:0]     mode = round % 3 == 2 ? 2'd2 : 2'd1;
    bit           move_context = round % 3 == 1;
    int           offset = 2 * (round / 3) + round % 2;
    scan_region_t r = make_scan_region(round, mode);
    device_t      d = model::devices[r.index];
    bit [41:0]    iq_line;
    bit [35:0]    all[$];
    longint       release_cycle;
    bit [23:0]    first_tag;

    flush_all();
    request_pages(r.index, r.warm, ACC_READ);
    settle();

    model::mem_begin_change();
    all = {r.warm, r.late, r.early, r.neighbours};
    if (move_context) begin
      bit [35:0] new_root = model::alloc_table();
      foreach (all[i])
        model::map_page(model::host_space(), new_root, all[i], 1, model::next_output_page(), 1, 1, 0, 0, 1, 1, 0);
      model::write_context(CTX_TABLE_PAGE, d.rid, 1, d.mode, d.pasid_enable, d.domain, new_root, d.pasid_base);
      model::devices[r.index].ss_root = new_root;
    end else begin
      move_region(r.index, all);
    end
    align_queue();
    iq_line = line_of({IQ_PAGE, 12'd0} + 48'(model::iq_tail) * 16);
    forget_line(iq_line);
    fabric.hold_until[iq_line] = NEVER;
    if (move_context)
      void'(model::submit(model::desc_context(1, d.rid)));
    void'(model::submit(model::desc_iotlb(1, d.domain, 0, 0, 0, 0)));
    void'(model::submit_wait());
    ring();
    wait_line_requests(iq_line, 1, 2000);
    if (!line_requests.exists(iq_line))
      fail_now("case 2a: descriptor line never fetched");

    // the line returns at release_cycle and the scan starts a few cycles later
    release_cycle = model::cycle_now + 6;
    fabric.hold_until[iq_line] = release_cycle;
    while (model::cycle_now < release_cycle + offset)
      @(posedge core_clk);
    first_tag = model::next_tag;
    request_pages(r.index, r.late, ACC_ATS);
    request_pages(r.index, r.warm, ACC_READ);
    wait_for_waits();
    fabric.hold_until.delete(iq_line);
    settle();
    if (line_returns.exists(iq_line)) begin
      string accepted = "";
      for (bit [23:0] tag = first_tag; tag < first_tag + 16; tag++)
        if (answers.exists(tag))
          accepted = {accepted, $sformatf(" %0d", answers[tag].accept_cycle - line_returns[iq_line][0])};
      $display("case 2a round %0d: requests accepted at%s cycles from the descriptor line", round, accepted);
    end
    check_region_after_wait(r, $sformatf("case 2a round %0d (offset %0d, context moved %0d)", round, offset, move_context));
  endtask

  task automatic scan_round_b(int round, int offset);
    bit [1:0]     mode = round % 2 ? 2'd2 : 2'd1;
    scan_region_t r = make_scan_region(16 + round, mode);
    device_t      d = model::devices[r.index];
    bit [41:0]    iq_line;
    bit [41:0]    entry_line;
    bit [35:0]    all[$];
    longint       release_cycle;

    flush_all();
    fabric.read_latency_min = 3;
    fabric.read_latency_max = 8;

    // old walks hold on the line of the entry that changes, and take it as it was at AR
    entry_line = line_of(path_entry(r.index, r.early[0], 3));
    forget_line(entry_line);
    fabric.hold_until[entry_line] = NEVER;
    fabric.capture_on_address = 1;
    request_pages(r.index, r.early, round % 2 ? ACC_WRITE : ACC_ATS);
    wait_line_requests(entry_line, 1, 2000);
    wait_cycles(30);
    fabric.capture_on_address = 0;
    if (!line_requests.exists(entry_line))
      fail_now("case 2b: the walks never read the level-3 entry");

    model::mem_begin_change();
    all = {r.warm, r.late, r.early, r.neighbours};
    move_region(r.index, all);
    align_queue();
    iq_line = line_of({IQ_PAGE, 12'd0} + 48'(model::iq_tail) * 16);
    forget_line(iq_line);
    fabric.hold_until[iq_line] = NEVER;
    void'(model::submit(model::desc_iotlb(1, d.domain, 0, 0, 0, 0)));
    void'(model::submit_wait());
    ring();
    wait_line_requests(iq_line, 1, 2000);
    if (!line_requests.exists(iq_line))
      fail_now("case 2b: descriptor line never fetched");
    release_cycle = model::cycle_now + 6;
    fabric.hold_until[iq_line] = release_cycle;
    fabric.hold_until[entry_line] = release_cycle + offset;
    wait_for_waits();
    fabric.hold_until.delete(iq_line);
    fabric.hold_until.delete(entry_line);
    settle();
    if (line_returns.exists(entry_line) && line_returns.exists(iq_line))
      $display("case 2b round %0d: old entry returned %0d cycles after the descriptor line", round,
               line_returns[entry_line][0] - line_returns[iq_line][0]);
    check_region_after_wait(r, $sformatf("case 2b round %0d (entry returned at +%0d)", round, offset));
  endtask

  // Case 3: a descriptor line and a walk read come back on R in consecutive cycles, in either order.
  // Every descriptor of the line must run as queued and the walk must translate correctly.
  task automatic case_back_to_back();
    int gaps[int];
    int adjacent = 0;
    int walker = model::add_device(16'h6000, 1, 0, 16'h0600);
    for (int round = 0; round < 18; round++) begin
      int        offset = round % 9 - 3;
      int        layout = round / 9;
      int        target = round % 4;
      device_t   t = model::devices[target];
      bit [35:0] moved = model::device_pages[target][round % 2];
      bit [35:0] fresh = 36'h0_0c00_0100 + 36'(round) * 36'h201;
      bit [41:0] iq_line;
      bit [41:0] leaf_line;
      bit [23:0] walk_tag;
      longint    release_cycle;
      int        first_message;

      model::map_device(walker, fresh, 1);
      for (int i = 0; i < 4; i++)
        for (int p = 0; p < 4; p++)
          void'(model::send_request(model::devices[i].rid, 0, 0, {16'd0, model::device_pages[i][p]}, ACC_READ, 1));
      settle();

      // the walk waits on its leaf line
      leaf_line = line_of(model::device_leaf(walker, fresh, 0));
      forget_line(leaf_line);
      fabric.hold_until[leaf_line] = NEVER;
      walk_tag = send_tracked(16'h6000, 0, 0, fresh, ACC_ATS);
      wait_line_requests(leaf_line, 1, 2000);

      // one line of four descriptors, held until the walk read is due as well
      model::mem_begin_change();
      model::change_word(model::device_leaf(target, moved, 0), 1);
      align_queue();
      iq_line = line_of({IQ_PAGE, 12'd0} + 48'(model::iq_tail) * 16);
      forget_line(iq_line);
      fabric.hold_until[iq_line] = NEVER;
      first_message = model::device_messages.size();
      if (layout == 0) begin
        void'(model::submit(model::desc_iotlb(3, t.domain, 0, 0, 0, {16'd0, moved})));
        void'(model::submit(model::desc_device(t.rid, 1, 20'(round), round % 2, {16'd0, moved})));
        void'(model::submit(model::desc_group_response(t.rid, 0, 0, 9'(round), 4'(round % 2))));
        void'(model::submit_wait());
      end else begin
        void'(model::submit(model::desc_context(1, model::devices[(target + 1) % 4].rid)));
        void'(model::submit(model::desc_iotlb(3, t.domain, 0, 0, 0, {16'd0, moved})));
        void'(model::submit_wait());
        void'(model::submit(model::desc_device(t.rid, 0, 0, 1, {16'd0, moved[35:1], 1'b0})));
        void'(model::submit_wait());
      end
      ring();
      wait_line_requests(iq_line, 1, 2000);
      release_cycle = model::cycle_now + 10;
      fabric.hold_until[iq_line] = release_cycle;
      fabric.hold_until[leaf_line] = release_cycle + offset;
      wait_for_waits();
      settle();
      fabric.hold_until.delete(iq_line);
      fabric.hold_until.delete(leaf_line);

      if (line_returns.exists(iq_line) && line_returns.exists(leaf_line)) begin
        int gap = int'(line_returns[leaf_line][0] - line_returns[iq_line][0]);
        tally(gaps, gap);
        if (gap == -1 || gap == 4)
          adjacent++;
      end
      expect_current(walk_tag, $sformatf("case 3 round %0d walk", round));
      if (model::message_next != model::device_messages.size())
        model::report_error($sformatf("case 3 round %0d: %0d of %0d device messages sent", round, model::message_next,
                                      model::device_messages.size()));

      // the changed page is new and every page the line did not cover still hits
      begin
        bit [23:0] tags[$];
        tags.push_back(send_tracked(t.rid, 0, 0, moved, ACC_ATS));
        settle();
        expect_current(tags[0], $sformatf("case 3 round %0d invalidated page", round));
        hit_latency_is_error = 1;
        for (int i = 0; i < 4; i++)
          for (int p = 0; p < 4; p++)
            if (!(i == target && p == round % 2))
              void'(model::send_request(model::devices[i].rid, 0, 0, {16'd0, model::device_pages[i][p]}, ACC_READ, 1));
        settle();
        hit_latency_is_error = 0;
      end
    end
    $display("case 3: walk beat from the descriptor line's beat (cycles:count)%s", histogram(gaps));
    if (adjacent < 4)
      model::report_error($sformatf("case 3: only %0d rounds with the two beats in consecutive transfers", adjacent));
  endtask

  // Case 4: a reset of one domain during a register access, at every cycle offset around the acknowledge.
  longint cfg_req_rise = 0;
  longint cfg_ack_rise = 0;
  logic   cfg_req_seen = 1'b0;
  logic   cfg_ack_seen = 1'b0;

  always @(posedge core_clk) begin
    if (cfg_req && !cfg_req_seen)
      cfg_req_rise = model::cycle_now;
    if (cfg_ack && !cfg_ack_seen)
      cfg_ack_rise = model::cycle_now;
    cfg_req_seen <= cfg_req;
    cfg_ack_seen <= cfg_ack;
  end

  task automatic core_reset_at(real phase, int hold_cycles);
    #(core_period_ns * phase);
    core_rst_n = 1'b0;
    core_in_reset = 1'b1;
    core_assert_cycle = model::cycle_now;
    forget_core_state();
    repeat (hold_cycles) @(posedge core_clk);
    #(core_period_ns * 0.3);
    core_rst_n = 1'b1;
    core_release_cycle = model::cycle_now;
    core_in_reset = 1'b0;
  endtask

  // Registers that a misdirected write could reach, with the values they must hold.
  task automatic expect_others(bit [15:0] target, bit programmed, string label);
    bit [15:0] addresses[4] = '{REG_CTX_BASE_LO, REG_CTX_BASE_HI, REG_PQ_BASE_LO, REG_IQ_TAIL};
    bit [31:0] values[4] = '{programmed ? {CTX_TABLE_PAGE[19:0], 12'd0} : 32'h0, 32'h0,
                             programmed ? {PQ_PAGE[19:0], 12'd0} : 32'h0, 32'h0};
    bit [31:0] value;
    foreach (addresses[i])
      if (addresses[i] != target) begin
        reg_read(addresses[i], value);
        if (value != values[i])
          model::report_error($sformatf("%s: register %04h reads %08h, expected %08h", label, addresses[i], value, values[i]));
      end
  endtask

  // A late second copy of the interrupted write would overwrite the value written after it.
  task automatic expect_no_replay(bit [15:0] target, bit [31:0] after, string label);
    bit [31:0] value;
    reg_write(target, after);
    reg_read(target, value);
    wait_cycles(80);
    reg_read(target, value);
    if (value != after)
      model::report_error($sformatf("%s: register %04h reads %08h after a later write of %08h", label, target, value, after));
  endtask

  task automatic core_reset_sweep();
    int ack_delay;
    bit [31:0] value;
    bit ok;
    bit [31:0] programmed = {CTX_TABLE_PAGE[19:0], 12'd0};
    reg_write(REG_PQ_BASE_HI, 32'h0);
    ack_delay = int'(cfg_ack_rise - cfg_req_rise);
    $display("case 4: cfg_ack rises %0d core cycles after cfg_req", ack_delay);
    for (int write = 0; write < 2; write++)
      for (int offset = 0; offset <= ack_delay + 8; offset++) begin
        bit [31:0] pattern = 32'h0000_5a00 + 32'(offset);
        string label = $sformatf("case 4 core reset %0d cycles into an access, write %0d", offset, write);
        int phase;
        settle();
        drain_writes();
        cfg_since_fall = 0;
        cfg_ack_phase = -1;
        fork
          cfg.access(write[0], write ? REG_PQ_BASE_HI : REG_CTX_BASE_LO, pattern, value, ok);
          begin
            wait (cfg_req);
            repeat (offset) @(posedge core_clk);
            core_reset_at(offset % 2 ? 0.2 : 0.7, 5);
          end
        join
        phase = cfg_ack_phase;
        if (!ok) begin
          model::report_error($sformatf("%s: the access never completed", label));
          continue;
        end
        // Phase 0 or 1 (cfg_ack before C3): the access was performed on the old values, before the reset.
        // Phase 2: it was held and performed on the reset values. A write acknowledged at C1 or C2 may
        // also be performed again just after the reset, which leaves the same value as performing it once.
        if (!write && value != (phase < 2 ? programmed : 32'h0))
          model::report_error($sformatf("%s: read returned %08h with cfg_ack raised in phase %0d", label, value, phase));
        wait_cycles(8);
        if (write) begin
          expect_others(REG_PQ_BASE_HI, 0, label);
          reg_read(REG_PQ_BASE_HI, value);
          if (phase == 0 && value != 32'h0 || phase == 1 && value != 32'h0 && value != pattern || phase == 2 && value != pattern)
            model::report_error($sformatf("%s: PQ_BASE_HI reads %08h after the reset with cfg_ack raised in phase %0d", label, value,
                                          phase));
          expect_no_replay(REG_PQ_BASE_HI, 32'h0000_00a5 + 32'(offset), label);
        end
        program_queues();
        enable(1, 1, 1);
        reg_write(REG_PQ_BASE_HI, 32'h0);
        check_errors();
      end
  endtask

  task automatic cfg_reset_sweep();
    bit [31:0] value;
    bit ok;
    bit [31:0] previous = 32'h0;
    bit [31:0] programmed = {CTX_TABLE_PAGE[19:0], 12'd0};
    int ack_cycles = int'(cfg_ack_rise - cfg_req_rise + 4) / 5 + 2;
    for (int held = 0; held < 2; held++)
      for (int offset = 0; offset <= ack_cycles; offset++)
        for (int phase = 0; phase < 2; phase++) begin
          bit [31:0] pattern = 32'h0000_3c00 + 32'(16 * offset + 4 * held + phase);
          string label = $sformatf("case 4 cfg reset %0d cfg cycles into a write, phase %0d, master holding cfg_req %0d",
                                   offset, phase, held);
          fork
            cfg.access(1, REG_PQ_BASE_HI, pattern, value, ok);
            begin
              wait (cfg_req);
              repeat (offset) @(posedge cfg_clk);
              #(phase ? 3.7 : 1.3);
              cfg_rst_n = 1'b0;
              cfg.abort = !held;
              repeat (4) @(posedge cfg_clk);
              #1.1;
              cfg_rst_n = 1'b1;
              cfg.abort = 0;
            end
          join
          if (held && !ok)
            model::report_error($sformatf("%s: the held write was never acknowledged", label));
          // other registers first, so that a stale acknowledge cannot pass for the target's value
          expect_others(REG_PQ_BASE_HI, 1, label);
          reg_read(REG_PQ_BASE_HI, value);
          if (value != pattern && (held || value != previous))
            model::report_error($sformatf("%s: PQ_BASE_HI reads %08h, expected %08h%s", label, value, pattern,
                                          held ? "" : $sformatf(" or %08h", previous)));
          expect_no_replay(REG_PQ_BASE_HI, pattern ^ 32'h0000_ffff, label);
          previous = pattern ^ 32'h0000_ffff;
          check_errors();
        end
    reg_write(REG_PQ_BASE_HI, {16'd0, PQ_PAGE[35:20]});
  endtask

  // Case 5: rp_ats_inv_ready is low while dropped last-in-group requests arrive one a cycle, with the
  // queue in memory empty or full, up to the total page request allocation of 128 outstanding requests.
  // Each must be answered exactly once when the port opens.
  localparam int PRQ_ALLOCATION = 128;

  task automatic auto_response_burst(int size, int first, bit consume, string label);
    bit [127:0] burst[$];
    int missing = 0;
    ats_ready_percent = 0;
    wait_cycles(6);
    auto_responses = 0;
    for (int k = 0; k < size; k++) begin
      bit [127:0] request = model::make_page_request(16'h0200 + 16'(first + k), k % 2, 20'(5 * (first + k)), 1,
                                                     9'(first + k), 52'(36'h0_0050_0000 + first + k), 25'(k));
      burst.push_back(request);
      prq_queue.push_back(request);
    end
    while (prq_queue.size() > 0)
      @(posedge core_clk);
    wait_cycles(40);
    if (auto_responses != 0)
      model::report_error($sformatf("%s: %0d responses sent with rp_ats_inv_ready low", label, auto_responses));
    ats_ready_percent = 100;
    if (consume)
      prq_consume_all();
    wait_cycles(60 + 4 * size);
    foreach (burst[k])
      foreach (prq_pending[i])
        if (prq_pending[i] == burst[k]) begin
          missing++;
          if (missing <= 3)
            model::report_error($sformatf("%s: no page group response for requester %04h PASID %b/%05h PRGI %03h", label,
                                          burst[k][15:0], burst[k][36], burst[k][35:16], burst[k][46:38]));
        end
    if (auto_responses != size)
      model::report_error($sformatf("%s: %0d automatic responses for %0d dropped last requests (%0d missing)", label,
                                    auto_responses, size, missing));
  endtask

  task automatic case_auto_responses();
    int sizes[5] = '{5, 8, 16, 32, PRQ_ALLOCATION};
    int in_memory = (4 << pq_size_code) - 1;
    int stored = 40;

    // page requests disabled, nothing else outstanding
    enable(1, 1, 0);
    foreach (sizes[s])
      auto_response_burst(sizes[s], 40 * s, 0, $sformatf("case 5 PRE clear, burst of %0d", sizes[s]));

    // the queue in memory full and requests stored on chip; the burst takes the rest of the allocation
    enable(1, 1, 1);
    for (int n = 0; n < in_memory; n++)
      prq_queue.push_back(model::page_request(4000 + n, 0));
    wait_cycles(300);
    for (int n = 0; n < stored; n++)
      prq_queue.push_back(model::page_request(4100 + n, 0));
    wait_cycles(200);
    enable(1, 1, 0);
    auto_response_burst(PRQ_ALLOCATION - in_memory - stored, 300, 1,
                        $sformatf("case 5 queue in memory full, %0d stored, burst of %0d", stored,
                                  PRQ_ALLOCATION - in_memory - stored));
    enable(1, 1, 1);
    prq_settle(1);
    reg_write(REG_STATUS, 32'h2);
    prq_dropped = 0;
  endtask

  // Directed cases for mutants that the other runs let through.
  // Three requesters share one context-cache set from separate context lines. A fill takes the lowest
  // invalid way, so the second requester must not evict the first.
  task automatic case_context_ways();
    bit [15:0] rids[3] = '{16'h7000, 16'h7041, 16'h7082};
    int        indexes[3];
    bit [35:0] page = 36'h0_0d00_0042;
    bit [41:0] lines[3];
    int        reads_before[3];
    int        refetched = 0;
    foreach (rids[k]) begin
      indexes[k] = model::add_device(rids[k], 1, 0, 16'h0700 + 16'(k));
      model::map_device(indexes[k], page, 1);
      lines[k] = line_of({CTX_TABLE_PAGE, 12'd0} + 48'(rids[k]) * 16);
    end
    for (int round = 0; round < 4; round++) begin
      flush_all();
      for (int k = 0; k < 2; k++) begin
        void'(model::send_request(rids[k], 0, 0, {16'd0, page}, ACC_READ, 1));
        settle();
      end

      // both stay cached and hit
      foreach (lines[k])
        reads_before[k] = line_requests.exists(lines[k]) ? line_requests[lines[k]] : 0;
      hit_latency_is_error = 1;
      for (int n = 0; n < 4; n++)
        void'(model::send_request(rids[(n + round) % 2], 0, 0, {16'd0, page}, n % 2 ? ACC_ATS : ACC_READ, 1));
      settle();
      hit_latency_is_error = 0;
      for (int k = 0; k < 2; k++)
        if ((line_requests.exists(lines[k]) ? line_requests[lines[k]] : 0) != reads_before[k])
          model::report_error($sformatf("context ways: requester %04h context read again with a free way in its set", rids[k]));

      // a third requester replaces exactly one of them
      void'(model::send_request(rids[2], 0, 0, {16'd0, page}, ACC_READ, 1));
      settle();
      foreach (lines[k])
        reads_before[k] = line_requests.exists(lines[k]) ? line_requests[lines[k]] : 0;
      void'(model::send_request(rids[2], 0, 0, {16'd0, page}, ACC_READ, 1));
      settle();
      void'(model::send_request(rids[round % 2], 0, 0, {16'd0, page}, ACC_READ, 1));
      void'(model::send_request(rids[1 - round % 2], 0, 0, {16'd0, page}, ACC_ATS, 1));
      settle();
      if ((line_requests.exists(lines[2]) ? line_requests[lines[2]] : 0) != reads_before[2])
        model::report_error("context ways: the requester filled last was not kept");
      refetched = 0;
      for (int k = 0; k < 2; k++)
        if ((line_requests.exists(lines[k]) ? line_requests[lines[k]] : 0) != reads_before[k])
          refetched++;
      if (refetched != 1)
        model::report_error($sformatf("context ways: %0d of the two older requesters refetched after one replacement", refetched));
    end
  endtask

  // Nested and first-stage leaves of every size at both stages, walked on every context.
  task automatic case_leaf_sizes();
    int nested = model::add_device(16'h7100, 3, 1, 16'h0710);
    int first = model::add_device(16'h7108, 2, 1, 16'h0711);
    bit [35:0] pages[$];
    int owners[$];
    for (int fs = 1; fs <= 3; fs++)
      for (int ss = 1; ss <= 3; ss++) begin
        bit [35:0] iova = 36'h0_0e00_0000 + 36'(3 * (fs - 1) + ss - 1) * 36'h4_0000 + 36'h123;
        model::map_device(nested, iova, fs, ss);
        pages.push_back(iova);
        owners.push_back(nested);
      end
    for (int fs = 1; fs <= 3; fs++) begin
      bit [35:0] iova = 36'h0_0f00_0000 + 36'(fs) * 36'h4_0000 + 36'h321;
      model::map_device(first, iova, fs);
      pages.push_back(iova);
      owners.push_back(first);
    end
    fabric.read_latency_min = 20;
    fabric.read_latency_max = 40;
    for (int round = 0; round < 8; round++) begin
      flush_all();
      foreach (pages[i]) begin
        int k = (i + round * 5) % pages.size();
        device_t d = model::devices[owners[k]];
        void'(model::send_request(d.rid, round % 2, round % 2 ? d.pasid1 : 20'd0, {16'd0, pages[k]},
                                  round % 3 == 0 ? ACC_READ : ACC_ATS, 1));
      end
      settle();
    end
    fabric.read_latency_min = 3;
    fabric.read_latency_max = 8;
  endtask

  // After a failed descriptor fetch or a bad descriptor type the queue stops until software clears IQE:
  // the line is read once, and again only after the clear.
  task automatic case_fetch_stop();
    for (int kind = 0; kind < 4; kind++) begin
      bit [41:0] iq_line;
      int        reads;
      int        stopped_at;
      align_queue();
      stopped_at = model::iq_tail;
      iq_line = line_of({IQ_PAGE, 12'd0} + 48'(model::iq_tail) * 16);
      forget_line(iq_line);
      if (kind % 2 == 0) begin
        model::read_error_line[iq_line] = kind == 0 ? 2'd2 : 2'd3;
        void'(model::submit(model::desc_group_response(16'h0079, 0, 0, 9'(kind), 4'd1)));
      end else begin
        model::mem_write128({IQ_PAGE, 12'd0} + 48'(model::iq_tail) * 16, 128'(kind + 5));
        model::iq_tail = (model::iq_tail + 1) % model::iq_entries();
      end
      ring();
      wait_cycles(200);
      reads = line_requests.exists(iq_line) ? line_requests[iq_line] : 0;
      if (reads != 1)
        model::report_error($sformatf("fetch stop: line read %0d times before IQE was cleared (round %0d, %0d fetch error, %0d bad type)",
                                      reads, kind, 1 - kind % 2, kind % 2));
      reg_expect(REG_STATUS, 32'h1, 32'h0000_000f);
      reg_expect(REG_IQ_HEAD, stopped_at);

      // software repairs the queue, then clears IQE
      if (kind % 2 == 0) begin
        model::read_error_line.delete(iq_line);
      end else begin
        bit [127:0] repaired = model::desc_group_response(16'h0079, 0, 0, 9'(kind), 4'd1);
        model::mem_write128({IQ_PAGE, 12'd0} + 48'(stopped_at) * 16, repaired);
        model::device_messages.push_back('{seq: model::desc_seq, message: model::expected_message(repaired), received: 0, itag: 0,
                                           completed: 0});
        model::desc_seq++;
      end
      reg_write(REG_STATUS, 32'h1);
      wait_cycles(150);
      reg_expect(REG_STATUS, 32'h0, 32'h0000_000f);
      reg_expect(REG_IQ_HEAD, model::iq_tail);
      if (model::message_next != model::device_messages.size())
        model::report_error("fetch stop: the queue did not resume after IQE was cleared");
    end
  endtask

  // Case 9: a walk is held on its leaf read while software moves the page and queues cache invalidations
  // and a wait. Every type 1 or 2 descriptor bumps the 4-bit invalidation count twice, so after 8, 16 or 24
  // of them the count reads the walk's stamp again. The completions of that stale walk, a read and a write
  // joined to it, must still keep the wait from closing the epoch until they have left, and the write's
  // retire, which the root port holds, must come before the wait's status write. Counts of 7 and 9 leave the
  // count elsewhere and are the controls.
  task automatic stale_completion_round(int descriptors);
    int        index = model::add_device(16'h7200 + 16'(descriptors * 8), 1, 0, 16'h0720 + 16'(descriptors));
    bit [35:0] page = 36'h0_0d80_0000 + 36'(descriptors) * 36'h4_0000 + 36'h0123;
    string     label = $sformatf("case 9 (%0d descriptors, %0d bumps)", descriptors, 2 * descriptors);
    device_t   d;
    bit [41:0] leaf_line;
    bit [23:0] read_tag;
    bit [23:0] write_tag;
    bit [23:0] tags[$];
    string     kinds[2] = '{"read", "write"};
    bit [1:0]  epoch_before;
    int        wait_index;
    int        wait_number;
    int        advances_before;
    longint    leaf_sent;
    longint    retire_cycle;
    longint    waited;
    bit [31:0] head;

    model::map_device(index, page, 1);
    d = model::devices[index];
    settle();
    drain_writes();
    flush_all();
    fabric.read_latency_min = 2;
    fabric.read_latency_max = 2;

    // retires held by the root port
    retire_latency_min = 1_000_000;
    retire_latency_max = 1_000_000;

    // read miss waits on its leaf line, taken as at AR
    leaf_line = line_of(model::device_leaf(index, page, 0));
    forget_line(leaf_line);
    fabric.hold_until[leaf_line] = NEVER;
    fabric.capture_on_address = 1;
    read_tag = send_tracked(d.rid, 0, 0, page, ACC_READ);
    wait_line_requests(leaf_line, 1, 2000);
    if (!line_requests.exists(leaf_line))
      fail_now($sformatf("%s: the walk never read its leaf line", label));
    leaf_sent = model::cycle_now;

    // write joins the walk
    write_tag = send_tracked(d.rid, 0, 0, page, ACC_WRITE);
    while (!outstanding.exists(write_tag) && model::cycle_now < leaf_sent + 100)
      @(posedge core_clk);
    wait_cycles(12);
    fabric.capture_on_address = 0;
    if (!outstanding.exists(write_tag))
      fail_now($sformatf("%s: the write was never accepted", label));

    // page moved, then invalidated
    model::mem_begin_change();
    model::change_word(model::device_leaf(index, page, 0), 1);
    epoch_before = rp_wr_epoch;
    advances_before = epoch_advances;
    wait_number = model::waits_submitted;
    void'(model::submit(model::desc_iotlb(1, d.domain, 0, 0, 0, 0)));
    for (int k = 1; k < descriptors; k++)
      if (k % 2 == 1)
        void'(model::submit(model::desc_iotlb(0, 0, 0, 0, 0, 0)));
      else
        void'(model::submit(model::desc_context(0, 0)));
    wait_index = model::iq_tail;
    void'(model::submit_wait());
    ring();

    // wait held by the stale walk
    waited = model::cycle_now;
    do begin
      reg_read(REG_IQ_HEAD, head);
    end while (head[15:0] != wait_index && model::cycle_now < waited + 6000);
    if (head[15:0] != wait_index)
      fail_now($sformatf("%s: IQ_HEAD reads %0d, expected the wait's index %0d with its stale walk held", label, head[15:0],
                         wait_index));
    wait_cycles(100);
    if (line_requests[leaf_line] != 1)
      model::report_error($sformatf("%s: leaf line read %0d times, the write did not join the read's walk", label,
                                    line_requests[leaf_line]));
    if (model::waits_done > wait_number || rp_wr_epoch != epoch_before)
      model::report_error($sformatf("%s: epoch %0d to %0d and %0d of %0d waits done while the stale walk is held", label,
                                    epoch_before, rp_wr_epoch, model::waits_done, wait_number + 1));

    // both answered in the closing epoch
    fabric.hold_until.delete(leaf_line);
    tags.push_back(read_tag);
    tags.push_back(write_tag);
    wait_for_tags(tags);
    foreach (tags[i])
      if (answers[tags[i]].rsp[42:40] != ST_SUCCESS)
        model::report_error($sformatf("%s: tag %06h answered %s", label, tags[i], model::describe_rsp(answers[tags[i]].rsp)));
      else if (answers[tags[i]].rsp[86:85] != epoch_before)
        model::report_error($sformatf("%s: %s %06h answered at %0d in epoch %0d, the wait closes epoch %0d (closed at %0d)", label,
                                      kinds[i], tags[i], answers[tags[i]].cycle, answers[tags[i]].rsp[86:85],
                                      epoch_before, epoch_advance_cycle));

    // no status write before the retire
    wait_cycles(150);
    if (model::waits_done > wait_number)
      model::report_error($sformatf("%s: wait status write at %0d while the write answered at %0d is not retired", label,
                                    model::waits[wait_number].done_cycle, answers[write_tag].cycle));
    if (epoch_advances != advances_before + 1)
      model::report_error($sformatf("%s: %0d epoch closes after both responses, expected one", label,
                                    epoch_advances - advances_before));

    // retire, then the status write
    foreach (retire_queue[i])
      retire_queue[i].due = model::cycle_now;
    retire_latency_min = 2;
    retire_latency_max = 20;
    while (retire_queue.size() > 0)
      @(posedge core_clk);
    retire_cycle = model::cycle_now;
    wait_for_waits();
    if (model::waits[wait_number].done_cycle <= retire_cycle)
      model::report_error($sformatf("%s: wait status write at %0d, the write was retired at %0d", label,
                                    model::waits[wait_number].done_cycle, retire_cycle));
    $display("%s: leaf held %0d cycles, read and write answered at +%0d +%0d, epoch closed at +%0d, retire at +%0d, status write at +%0d",
             label, line_returns[leaf_line][0] - leaf_sent, answers[read_tag].cycle - leaf_sent, answers[write_tag].cycle - leaf_sent,
             epoch_advance_cycle - leaf_sent, retire_cycle - leaf_sent, model::waits[wait_number].done_cycle - leaf_sent);

    // new request sees the moved page
    tags.delete();
    tags.push_back(send_tracked(d.rid, 0, 0, page, ACC_WRITE));
    settle();
    expect_current(tags[0], label);
    fabric.read_latency_min = 3;
    fabric.read_latency_max = 8;
  endtask

  task automatic test_review_cases();
    int only = -1;
    void'($value$plusargs("case=%d", only));
    watchdog_cycles = 400000;
    pq_size_code = 2;
    start_run();
    program_queues();
    enable(1, 1, 1);
    model::build_world(4, 4);
    fabric.read_latency_min = 3;
    fabric.read_latency_max = 8;
    warm_pages(4, 0);
    watch_reads = 1;
    keep_answers = 1;

    // +case=N runs one case alone
    if (only < 0 || only == 1) begin
      case_begin("case 1: a request after a device invalidation joins no stale walk");
      for (int round = 0; round < 4; round++)
        stale_join_round(round);
      case_end("case 1");
    end
    if (only < 0 || only == 2) begin
      int offsets[10] = '{0, 4, 12, 40, 120, 200, 250, 262, 270, 320};
      case_begin("case 2: nothing from the old table outlives a 256-set scan");
      for (int round = 0; round < 9; round++)
        scan_round_a(round);
      foreach (offsets[i])
        scan_round_b(i, offsets[i]);
      case_end("case 2");
    end
    if (only < 0 || only == 3) begin
      case_begin("case 3: a descriptor line and a walk read in consecutive R transfers");
      case_back_to_back();
      case_end("case 3");
    end
    if (only < 0 || only == 6) begin
      case_begin("context-cache fill way");
      case_context_ways();
      case_end("context-cache fill way");
    end
    if (only < 0 || only == 7) begin
      case_begin("leaf sizes at both stages on every walk context");
      case_leaf_sizes();
      case_end("leaf sizes");
    end
    if (only < 0 || only == 8) begin
      case_begin("descriptor queue stop after an error");
      case_fetch_stop();
      case_end("descriptor queue stop");
    end
    if (only < 0 || only == 9) begin
      int counts[5] = '{8, 16, 24, 7, 9};
      case_begin("case 9: a stale completion holds the wait after the invalidation count wraps");
      foreach (counts[i])
        stale_completion_round(counts[i]);
      case_end("case 9");
    end
    if (only < 0 || only == 4) begin
      case_begin("case 4: a reset of one domain during a register access");
      core_reset_sweep();
      cfg_reset_sweep();
      if (early_acks > 0)
        $display("case 4: cfg_ack raised before edge F + 4 after %0d core resets", early_acks);
      case_end("case 4");
    end
    if (only < 0 || only == 5) begin
      case_begin("case 5: dropped last requests against a stalled device port");
      case_auto_responses();
      case_end("case 5");
    end
    drain_writes();
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    rp_req_valid = 1'b0;
    rp_prq_valid = 1'b0;
    rp_ats_inv_ready = 1'b0;
    rp_ats_cpl_valid = 1'b0;
    rp_wr_issue_valid = 1'b0;
    rp_wr_retire_valid = 1'b0;
    case (test_name)
      "workload":       test_workload();
      "walks":          test_walks();
      "invalidation":   test_invalidation();
      "page_requests":  test_page_requests();
      "registers":      test_registers();
      "core_reset":     test_core_reset();
      "cfg_reset":      test_cfg_reset();
      "fabric_errors":  test_fabric_errors();
      "random_ready":   test_random_ready();
      "design_review":  test_design_review();
      "model_cases":    test_model_cases();
      "review_cases":   test_review_cases();
      default:          fail_now($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
