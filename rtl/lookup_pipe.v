// Lookup pipeline from the intake register to the response register.
module lookup_pipe (
  input  wire         clk,
  input  wire         rst_n,

  // root port
  input  wire         rp_req_valid,
  output wire         rp_req_ready,
  input  wire [127:0] rp_req_data,
  output wire         rp_rsp_valid,
  output wire [95:0]  rp_rsp_data,

  input  wire         ctrl_te,

  // miss queue
  output wire         miss_valid,
  output wire [127:0] miss_req,
  output wire         miss_ctx_hit,
  output wire [127:0] miss_ctx,
  output wire [3:0]   miss_stamp,
  input  wire         mq_free,

  // walk completion
  input  wire         cpl_valid,
  output wire         cpl_ready,
  // Bits 127:102 of a completion's request are its sign extension and reserved bits.
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [127:0] cpl_req,
  /* verilator lint_on UNUSEDSIGNAL */
  input  wire [1:0]   cpl_status,
  input  wire [7:0]   cpl_reason,
  input  wire [35:0]  cpl_ppn,
  input  wire [1:0]   cpl_size,
  input  wire [3:0]   cpl_perm,          // P, X, W, R
  input  wire [15:0]  cpl_domain,
  input  wire         cpl_fill,
  input  wire [3:0]   cpl_stamp,
  input  wire         cpl_stale,

  // context fill
  input  wire         ctxf_valid,
  output wire         ctxf_ready,
  input  wire [15:0]  ctxf_rid,
  // Bits 7:4 and 127:96 of a memory context entry are ignored.
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [127:0] ctxf_entry,
  /* verilator lint_on UNUSEDSIGNAL */

  // invalidation steps
  input  wire         step_valid,
  output wire         step_ready,
  input  wire [2:0]   step_kind,
  input  wire [7:0]   step_set,
  input  wire [15:0]  step_rid,
  input  wire [2:0]   step_match,
  input  wire [15:0]  step_domain,
  input  wire [19:0]  step_pasid,
  input  wire         step_pasid_valid,
  input  wire [35:0]  step_page,
  input  wire [5:0]   step_order,
  input  wire [3:0]   inv_count,
  output wire         pipe_old_busy,

  // write ordering
  output wire         lookup_write,
  input  wire [1:0]   cur_epoch
);

  // A request travels as bits 101:0 of the request layout: 23:0 tag, 39:24 requester ID,
  // 59:40 PASID, 60 PASID valid, 61 privileged, 62 execute, 63 write, 64 read,
  // 65 ATS translation, 101:66 page (address 47:12).
  // A result travels as 35:0 physical page, 37:36 page size, 41:38 permissions
  // (R, W, X, P from bit 38), 43:42 status, 51:44 fault reason.

  localparam [2:0] STEP_TLB_FLUSH = 3'd0;
  localparam [2:0] STEP_CTX_FLUSH = 3'd1;
  localparam [2:0] STEP_CTX_DEVICE = 3'd2;
  localparam [2:0] STEP_TLB_SCAN = 3'd3;

  // INTAKE
  // The port flops load every cycle, and a request counts only if ready was high with it.
  reg          req_valid_q;
  reg  [127:0] req_data_q;
  reg          ready_q;
  reg          accept_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      req_valid_q <= 1'b0;
      accept_q <= 1'b0;
    end else begin
      req_valid_q <= rp_req_valid;
      accept_q <= ready_q;
    end
  end

  always @(posedge clk) begin
    req_data_q <= rp_req_data;
  end

  assign rp_req_ready = ready_q;

  // L0 decode
  wire         in_valid;
  wire [101:0] in_req;
  wire         in_bad;
  wire         in_noncanon;

  assign in_valid = req_valid_q & accept_q;
  assign in_req = req_data_q[101:0];
  assign in_bad = |req_data_q[127:118];
  assign in_noncanon = req_data_q[117:101] != {17{req_data_q[101]}};

  // SKID REGISTER
  reg          skid_valid_q;
  reg  [101:0] skid_req;
  reg          skid_bad;
  reg          skid_noncanon;
  reg          skid_bypass;

  // SLOT ARBITER
  // The second slot of a context fill is forced. The first is granted only with the intake
  // and skid registers empty, so the skid register is never full in the second slot and a
  // request loses at most one slot.
  reg          l1_ctx_read;

  wire take_skid;
  wire take_step;
  wire take_cpl;
  wire take_new;
  wire take_ctxf;
  wire skid_load;

  assign take_skid = skid_valid_q;
  assign take_step = ~l1_ctx_read & ~skid_valid_q & step_valid;
  assign take_cpl = ~l1_ctx_read & ~skid_valid_q & ~step_valid & cpl_valid;
  assign take_new = ~l1_ctx_read & ~skid_valid_q & ~step_valid & ~cpl_valid & in_valid;
  assign take_ctxf = ~l1_ctx_read & ~skid_valid_q & ~step_valid & ~cpl_valid & ~in_valid & ctxf_valid;
  assign skid_load = in_valid & ~take_new;

  assign step_ready = take_step;
  assign cpl_ready = take_cpl;
  assign ctxf_ready = take_ctxf;

  always @(posedge clk) begin
    if (!rst_n)
      skid_valid_q <= 1'b0;
    else
      skid_valid_q <= skid_load;
  end

  always @(posedge clk) begin
    if (skid_load) begin
      skid_req <= in_req;
      skid_bad <= in_bad;
      skid_noncanon <= in_noncanon;
      skid_bypass <= ~ctrl_te;
    end
  end

  // CREDITS AND READY
  // Ready for the next cycle assumes that this cycle's ready brings a request, so the credit
  // check needs two free credits while ready is high.
  reg  [4:0] credit_q;
  reg        l4_answer;
  wire [4:0] credit_next;
  wire       ready_next;

  assign credit_next = credit_q - {4'd0, in_valid} + {4'd0, l4_answer} + {4'd0, mq_free};
  assign ready_next = (credit_next >= (ready_q ? 5'd2 : 5'd1)) & ~skid_load & ~step_valid & ~cpl_valid & ~ctxf_valid;

  always @(posedge clk) begin
    if (!rst_n) begin
      credit_q <= 5'd16;
      ready_q <= 1'b0;
    end else begin
      credit_q <= credit_next;
      ready_q <= ready_next;
    end
  end

  // IOTLB set source
  wire [15:0] slot_page;

  assign slot_page = take_skid ? skid_req[81:66] : (take_new ? in_req[81:66] : (take_cpl ? cpl_req[81:66] : step_page[15:0]));

  // A context fill takes the count of the cycle before its grant as its stamp, so that a bump
  // in the grant cycle itself, which the walker sees only at the end of that cycle, also
  // drops the fill.
  reg  [3:0] inv_count_q;

  always @(posedge clk) begin
    inv_count_q <= inv_count;
  end

  // L1 REGISTERS
  // Slot kinds and the cache operations of L1 are decoded here into one-hot flops, which
  // drive the wide valid, pseudo-LRU and macro enables directly.
  reg          l1_lookup;
  reg          l1_cpl;
  reg          l1_cache;                 // lookup that reads both caches
  reg          l1_tlb_read;              // lookup or scan step
  reg          l1_scan;
  reg          l1_tlb_flush;
  reg          l1_ctx_flush;
  reg          l1_ctx_clear;
  reg          l1_ctx_write;
  reg  [101:0] l1_req;
  reg          l1_bad;
  reg          l1_noncanon;
  reg          l1_bypass;
  reg  [51:0]  l1_result;
  reg  [15:0]  l1_domain;
  reg          l1_fill;
  reg  [3:0]   l1_stamp;
  reg          l1_old;
  reg  [2:0]   l1_step_match;
  reg  [5:0]   l1_step_order;
  reg          l1_ctx_present;
  reg  [1:0]   l1_ctx_mode;
  reg          l1_ctx_pasid_enable;
  reg  [35:0]  l1_ctx_ss_root;
  reg  [35:0]  l1_ctx_pasid_base;

  wire take_cache;
  wire take_scan;

  assign take_cache = (take_skid & ~skid_bad & ~skid_noncanon & ~skid_bypass) | (take_new & ~in_bad & ~in_noncanon & ctrl_te);
  assign take_scan = take_step & (step_kind == STEP_TLB_SCAN);

  always @(posedge clk) begin
    if (!rst_n) begin
      l1_lookup <= 1'b0;
      l1_cpl <= 1'b0;
      l1_cache <= 1'b0;
      l1_tlb_read <= 1'b0;
      l1_scan <= 1'b0;
      l1_tlb_flush <= 1'b0;
      l1_ctx_flush <= 1'b0;
      l1_ctx_clear <= 1'b0;
      l1_fill <= 1'b0;
      l1_ctx_read <= 1'b0;
      l1_ctx_write <= 1'b0;
    end else begin
      l1_lookup <= take_skid | take_new;
      l1_cpl <= take_cpl;
      l1_cache <= take_cache;
      l1_tlb_read <= take_cache | take_scan;
      l1_scan <= take_scan;
      l1_tlb_flush <= take_step & (step_kind == STEP_TLB_FLUSH);
      l1_ctx_flush <= take_step & (step_kind == STEP_CTX_FLUSH);
      l1_ctx_clear <= take_step & (step_kind == STEP_CTX_DEVICE);
      l1_fill <= take_cpl & cpl_fill;
      l1_ctx_read <= take_ctxf;
      l1_ctx_write <= l1_ctx_read;
    end
  end

  // The second fill slot keeps the data of the first.
  always @(posedge clk) begin
    if (take_skid) begin
      l1_req <= skid_req;
      l1_bad <= skid_bad;
      l1_noncanon <= skid_noncanon;
      l1_bypass <= skid_bypass;
    end else if (take_new) begin
      l1_req <= in_req;
      l1_bad <= in_bad;
      l1_noncanon <= in_noncanon;
      l1_bypass <= ~ctrl_te;
    end else if (take_cpl) begin
      l1_req <= cpl_req[101:0];
      l1_result <= {cpl_reason, cpl_status, cpl_perm, cpl_size, cpl_ppn};
      l1_domain <= cpl_domain;
      l1_stamp <= cpl_stamp;
      l1_old <= cpl_stale;
    end else if (take_step) begin
      l1_req <= {step_page, 5'd0, step_pasid_valid, step_pasid, step_rid, 24'd0};
      l1_domain <= step_domain;
      l1_step_match <= step_match;
      l1_step_order <= step_order;
    end else if (take_ctxf) begin
      l1_req[39:24] <= ctxf_rid;
      l1_domain <= ctxf_entry[23:8];
      l1_stamp <= inv_count_q;
      l1_old <= 1'b0;
      l1_ctx_present <= ctxf_entry[0];
      l1_ctx_mode <= ctxf_entry[2:1];
      l1_ctx_pasid_enable <= ctxf_entry[3];
      l1_ctx_ss_root <= ctxf_entry[59:24];
      l1_ctx_pasid_base <= ctxf_entry[95:60];
    end
  end

  // L1 STAMP CHECK
  // The 4-bit count wraps after 16 bumps, so a stamp alone can look current again. A completion
  // therefore comes with the walker's stale bit, and from L1 on each stage keeps an old bit that
  // is set once its stamp has differed from the count and stays set to L5.
  wire l1_stamp_current;

  assign l1_stamp_current = l1_stamp == inv_count;

  // L2 REGISTERS
  reg          l2_lookup;
  reg          l2_cpl;
  reg  [101:0] l2_req;
  reg          l2_bad;
  reg          l2_noncanon;
  reg          l2_bypass;
  reg  [51:0]  l2_result;
  reg  [15:0]  l2_domain;
  reg  [3:0]   l2_stamp;
  reg          l2_old;
  reg  [2:0]   l2_step_match;
  reg  [5:0]   l2_step_order;

  always @(posedge clk) begin
    if (!rst_n) begin
      l2_lookup <= 1'b0;
      l2_cpl <= 1'b0;
    end else begin
      l2_lookup <= l1_lookup;
      l2_cpl <= l1_cpl;
    end
  end

  // The invalidation stamp of a lookup is taken here, with its cache read.
  always @(posedge clk) begin
    if (l1_lookup | l1_cpl | l1_scan) begin
      l2_req <= l1_req;
      l2_bad <= l1_bad;
      l2_noncanon <= l1_noncanon;
      l2_bypass <= l1_bypass;
      l2_result <= l1_result;
      l2_domain <= l1_domain;
      l2_stamp <= l1_cpl ? l1_stamp : inv_count;
      l2_old <= l1_cpl & (l1_old | ~l1_stamp_current);
      l2_step_match <= l1_step_match;
      l2_step_order <= l1_step_order;
    end
  end

  // L3 REGISTERS
  reg          l3_lookup;
  reg          l3_cpl;
  reg  [101:0] l3_req;
  reg          l3_bad;
  reg          l3_noncanon;
  reg          l3_bypass;
  reg  [51:0]  l3_result;
  reg  [3:0]   l3_stamp;
  reg          l3_old;

  always @(posedge clk) begin
    if (!rst_n) begin
      l3_lookup <= 1'b0;
      l3_cpl <= 1'b0;
    end else begin
      l3_lookup <= l2_lookup;
      l3_cpl <= l2_cpl;
    end
  end

  always @(posedge clk) begin
    if (l2_lookup | l2_cpl) begin
      l3_req <= l2_req;
      l3_bad <= l2_bad;
      l3_noncanon <= l2_noncanon;
      l3_bypass <= l2_bypass;
      l3_result <= l2_result;
      l3_stamp <= l2_stamp;
      l3_old <= l2_old | (l2_stamp != inv_count);
    end
  end

  // CACHES
  wire         ctx_hit;
  wire [1:0]   ctx_mode;
  wire         ctx_pasid_enable;
  wire [15:0]  ctx_domain;
  wire [35:0]  ctx_ss_root;
  wire [35:0]  ctx_pasid_base;
  wire         tlb_use;
  wire         tlb_hit;
  wire [35:0]  tlb_ppn;
  wire [1:0]   tlb_size;
  wire [3:0]   tlb_perm;

  // A context fill is dropped if the invalidation count moved between the cycle before its
  // grant and its write, and a context that is not present is never cached.
  ctx_cache u_ctx_cache (
    .clk             (clk),
    .rst_n           (rst_n),
    .l1_read         (l1_cache),
    .l1_fill_read    (l1_ctx_read),
    .l1_fill_write   (l1_ctx_write & l1_ctx_present & l1_stamp_current),
    .l1_flush        (l1_ctx_flush),
    .l1_clear        (l1_ctx_clear),
    .l1_rid          (l1_req[39:24]),
    .l1_mode         (l1_ctx_mode),
    .l1_pasid_enable (l1_ctx_pasid_enable),
    .l1_domain       (l1_domain),
    .l1_ss_root      (l1_ctx_ss_root),
    .l1_pasid_base   (l1_ctx_pasid_base),
    .l2_rid          (l2_req[39:24]),
    .l3_hit          (ctx_hit),
    .l3_mode         (ctx_mode),
    .l3_pasid_enable (ctx_pasid_enable),
    .l3_domain       (ctx_domain),
    .l3_ss_root      (ctx_ss_root),
    .l3_pasid_base   (ctx_pasid_base)
  );

  iotlb u_iotlb (
    .clk            (clk),
    .rst_n          (rst_n),
    .l0_page        (slot_page),
    .l0_scan        (take_scan),
    .l0_scan_set    (step_set),
    .l1_read        (l1_tlb_read),
    .l1_scan        (l1_scan),
    .l1_fill        (l1_fill),
    .l1_fill_current (l1_stamp_current),
    .l1_flush       (l1_tlb_flush),
    .l1_tag         (l1_req[101:74]),
    .l1_domain      (l1_domain),
    .l1_pasid       (l1_req[59:40]),
    .l1_pasid_valid (l1_req[60]),
    .l1_ppn         (l1_result[35:0]),
    .l1_size        (l1_result[37:36]),
    .l1_perm        (l1_result[41:38]),
    .l2_page        (l2_req[101:66]),
    .l2_pasid       (l2_req[59:40]),
    .l2_pasid_valid (l2_req[60]),
    .l2_order       (l2_step_order),
    .l2_domain      (l2_domain),
    .l2_match       (l2_step_match),
    .l3_domain      (ctx_domain),
    .l3_use         (tlb_use),
    .l3_hit         (tlb_hit),
    .l3_ppn         (tlb_ppn),
    .l3_size        (tlb_size),
    .l3_perm        (tlb_perm)
  );

  // L3 DECISION
  // Checks in order: malformed, non-canonical, translation off, context miss,
  // PASID not enabled, pass-through context, IOTLB.
  wire l3_cache;
  wire l3_pasid_fault;
  wire l3_pass;
  wire l3_miss;
  wire l3_xlate;
  wire [1:0] l3_status;
  wire [7:0] l3_reason;

  assign l3_cache = l3_lookup & ~l3_bad & ~l3_noncanon & ~l3_bypass;
  assign l3_pasid_fault = l3_cache & ctx_hit & l3_req[60] & ~ctx_pasid_enable;
  assign l3_pass = (l3_bypass & ~l3_bad & ~l3_noncanon) | (l3_cache & ctx_hit & ~l3_pasid_fault & (ctx_mode == 2'd0));
  assign tlb_use = l3_cache & ctx_hit & ~l3_pasid_fault & (ctx_mode != 2'd0);
  assign l3_miss = l3_cache & (~ctx_hit | (tlb_use & ~tlb_hit));
  assign l3_xlate = (l3_lookup & (l3_pass | tlb_hit)) | (l3_cpl & (l3_result[43:42] == 2'd0));

  assign l3_status = l3_cpl ? l3_result[43:42] : ((l3_noncanon & ~l3_bad) ? 2'd1 : 2'd2);
  assign l3_reason = l3_cpl ? l3_result[51:44] : (l3_bad ? 8'h01 : (l3_noncanon ? 8'h02 : 8'h11));

  // L4 REGISTERS
  reg          l4_cpl;
  reg          l4_miss;
  reg  [101:0] l4_req;
  reg  [3:0]   l4_stamp;
  reg          l4_old;
  reg          l4_xlate;
  reg  [1:0]   l4_status;
  reg  [7:0]   l4_reason;
  reg  [35:0]  l4_ppn;
  reg  [1:0]   l4_size;
  reg  [3:0]   l4_perm;
  reg          l4_ctx_hit;
  reg  [1:0]   l4_ctx_mode;
  reg          l4_ctx_pasid_enable;
  reg  [15:0]  l4_ctx_domain;
  reg  [35:0]  l4_ctx_ss_root;
  reg  [35:0]  l4_ctx_pasid_base;

  always @(posedge clk) begin
    if (!rst_n) begin
      l4_answer <= 1'b0;
      l4_cpl <= 1'b0;
      l4_miss <= 1'b0;
    end else begin
      l4_answer <= l3_lookup & ~l3_miss;
      l4_cpl <= l3_cpl;
      l4_miss <= l3_miss;
    end
  end

  always @(posedge clk) begin
    if (l3_lookup | l3_cpl) begin
      l4_req <= l3_req;
      l4_stamp <= l3_stamp;
      l4_old <= l3_old | (l3_stamp != inv_count);
      l4_xlate <= l3_xlate;
      l4_status <= l3_status;
      l4_reason <= l3_reason;
      l4_ppn <= l3_cpl ? l3_result[35:0] : (l3_pass ? l3_req[101:66] : tlb_ppn);
      l4_size <= l3_cpl ? l3_result[37:36] : (l3_pass ? 2'd0 : tlb_size);
      l4_perm <= l3_cpl ? l3_result[41:38] : (l3_pass ? 4'b0111 : tlb_perm);
    end
  end

  // The context goes with a miss to the walker.
  always @(posedge clk) begin
    if (l3_lookup) begin
      l4_ctx_hit <= ctx_hit;
      l4_ctx_mode <= ctx_mode;
      l4_ctx_pasid_enable <= ctx_pasid_enable;
      l4_ctx_domain <= ctx_domain;
      l4_ctx_ss_root <= ctx_ss_root;
      l4_ctx_pasid_base <= ctx_pasid_base;
    end
  end

  // MISS QUEUE PUSH
  assign miss_valid = l4_miss;
  assign miss_req = {10'd0, {16{l4_req[101]}}, l4_req};
  assign miss_ctx_hit = l4_ctx_hit;
  assign miss_ctx = {16'd0, l4_req[39:24], l4_ctx_pasid_base, l4_ctx_ss_root, l4_ctx_domain, 4'd0, l4_ctx_pasid_enable, l4_ctx_mode, 1'b1};
  assign miss_stamp = l4_stamp;

  // L4 PERMISSION CHECK
  // Only an untranslated access is checked, in the order read, write, execute, privilege.
  wire deny_read;
  wire deny_write;
  wire deny_exec;
  wire deny_priv;
  wire deny;
  wire success;
  wire [1:0] l4_final_status;
  wire [7:0] l4_final_reason;

  assign deny_read = l4_req[64] & ~l4_perm[0];
  assign deny_write = l4_req[63] & ~l4_perm[1];
  assign deny_exec = l4_req[62] & ~l4_perm[2];
  assign deny_priv = ~l4_req[61] & l4_perm[3];
  assign deny = ~l4_req[65] & (deny_read | deny_write | deny_exec | deny_priv);
  assign success = l4_xlate & ~deny;

  assign l4_final_status = l4_xlate ? {1'b0, deny} : l4_status;
  assign l4_final_reason = l4_xlate ? (deny ? {6'b001100, deny_read ? 2'd0 : (deny_write ? 2'd1 : (deny_exec ? 2'd2 : 2'd3))} : 8'h00) : l4_reason;

  // L5 REGISTERS
  reg          l5_valid;
  reg          l5_write;
  reg  [23:0]  l5_tag;
  reg  [15:0]  l5_rid;
  reg          l5_ats;
  reg  [1:0]   l5_status;
  reg  [7:0]   l5_reason;
  reg  [35:0]  l5_ppn;
  reg  [1:0]   l5_size;
  reg  [3:0]   l5_perm;
  reg  [3:0]   l5_stamp;
  reg          l5_old;

  always @(posedge clk) begin
    if (!rst_n) begin
      l5_valid <= 1'b0;
      l5_write <= 1'b0;
    end else begin
      l5_valid <= l4_answer | l4_cpl;
      l5_write <= (l4_answer | l4_cpl) & success & ~l4_req[65] & l4_req[63];
    end
  end

  // A fault carries no translation, so page, size and permissions are zero.
  always @(posedge clk) begin
    if (l4_answer | l4_cpl) begin
      l5_tag <= l4_req[23:0];
      l5_rid <= l4_req[39:24];
      l5_ats <= l4_req[65];
      l5_status <= l4_final_status;
      l5_reason <= l4_final_reason;
      l5_ppn <= {36{success}} & l4_ppn;
      l5_size <= {2{success}} & l4_size;
      l5_perm <= {4{success}} & l4_perm;
      l5_stamp <= l4_stamp;
      l5_old <= l4_old | (l4_stamp != inv_count);
    end
  end

  // A successful untranslated write is counted in the epoch that its response carries.
  assign lookup_write = l5_write;

  // RESPONSE REGISTER
  reg         rsp_valid_q;
  reg  [95:0] rsp_data_q;

  always @(posedge clk) begin
    if (!rst_n)
      rsp_valid_q <= 1'b0;
    else
      rsp_valid_q <= l5_valid;
  end

  always @(posedge clk) begin
    if (l5_valid)
      rsp_data_q <= {l5_ats, l5_reason, cur_epoch, l5_perm[3], l5_perm[2], l5_perm[1], l5_perm[0], l5_size, l5_ppn, 1'b0, l5_status, l5_rid, l5_tag};
  end

  assign rp_rsp_valid = rsp_valid_q;
  assign rp_rsp_data = rsp_data_q;

  // OLD LOOKUPS IN FLIGHT
  // A lookup takes its stamp at L1, so only a completion can be old there.
  assign pipe_old_busy = (l1_cpl & (l1_old | ~l1_stamp_current))
                       | ((l2_lookup | l2_cpl) & (l2_old | (l2_stamp != inv_count)))
                       | ((l3_lookup | l3_cpl) & (l3_old | (l3_stamp != inv_count)))
                       | ((l4_answer | l4_cpl | l4_miss) & (l4_old | (l4_stamp != inv_count)))
                       | (l5_valid & (l5_old | (l5_stamp != inv_count)));

endmodule
