// Page walker: miss queue, nested walk contexts, walk-step scheduler and completions.
module walker #(
  parameter WALK_CONTEXTS = 6
) (
  input  wire         clk,
  input  wire         rst_n,

  input  wire         miss_valid,
  input  wire [127:0] miss_req,
  input  wire         miss_ctx_hit,
  input  wire [127:0] miss_ctx,
  input  wire [3:0]   miss_stamp,
  output reg          mq_free,

  output reg          cpl_valid,
  input  wire         cpl_ready,
  output wire [127:0] cpl_req,
  output reg  [1:0]   cpl_status,
  output reg  [7:0]   cpl_reason,
  output reg  [35:0]  cpl_ppn,
  output reg  [1:0]   cpl_size,
  output reg  [3:0]   cpl_perm,
  output reg  [15:0]  cpl_domain,
  output reg          cpl_fill,
  output reg  [3:0]   cpl_stamp,
  output reg          cpl_stale,         // a bump has passed since the miss took cpl_stamp

  output reg          ctxf_valid,
  input  wire         ctxf_ready,
  output reg  [15:0]  ctxf_rid,
  output reg  [127:0] ctxf_entry,

  input  wire [3:0]   inv_count,
  input  wire         wc_flush,
  output wire         walk_stale_busy,

  input  wire [35:0]  ctx_base,

  output reg          wk_ar_valid,
  input  wire         wk_ar_ready,
  output reg  [47:0]  wk_ar_addr,
  output reg  [3:0]   wk_ar_id,

  input  wire         rd_valid,
  input  wire [3:0]   rd_id,
  input  wire [1:0]   rd_resp,
  input  wire [127:0] rd_data
);

  localparam NC = WALK_CONTEXTS;
  localparam NQ = 16;
  localparam NS = NQ + 1 - NC;   // field slots, enough for every waiting leader
  localparam RW = 102;           // stored request bits 101:0
  localparam FW = 102;           // first entry address, context-cache fields, hit

  // Context states
  localparam [2:0] S_IDLE    = 3'd0;
  localparam [2:0] S_READ    = 3'd1;
  localparam [2:0] S_WAIT    = 3'd2;
  localparam [2:0] S_PROBE   = 3'd3;
  localparam [2:0] S_PROBING = 3'd4;
  localparam [2:0] S_DONE    = 3'd5;
  localparam [2:0] S_FOLLOW  = 3'd6;
  localparam [2:0] S_START   = 3'd7;

  // Entry kinds, the first three also key the walk cache
  localparam [1:0] K_SS    = 2'd0;
  localparam [1:0] K_FS    = 2'd1;
  localparam [1:0] K_PASID = 2'd2;
  localparam [1:0] K_CTX   = 2'd3;

  // Walk results
  localparam [2:0] C_OK        = 3'd0;
  localparam [2:0] C_CTX_NP    = 3'd1;
  localparam [2:0] C_PASID_OFF = 3'd2;
  localparam [2:0] C_PASID_NP  = 3'd3;
  localparam [2:0] C_FS_NP     = 3'd4;
  localparam [2:0] C_SS_NP     = 3'd5;
  localparam [2:0] C_FABRIC    = 3'd6;
  localparam [2:0] C_PASS      = 3'd7;

  // HELPERS
  function [15:0] lowest_one;
    input [15:0] request;
    integer k;
    reg taken;
    begin
      lowest_one = 16'b0;
      taken = 1'b0;
      for (k = 0; k < 16; k = k + 1) begin
        lowest_one[k] = request[k] & ~taken;
        taken = taken | request[k];
      end
    end
  endfunction

  function [15:0] round_robin;
    input [15:0] request;
    input [3:0]  last;
    integer k;
    reg [15:0] upper;
    begin
      for (k = 0; k < 16; k = k + 1)
        upper[k] = (k > last);
      if (|(request & upper))
        round_robin = lowest_one(request & upper);
      else
        round_robin = lowest_one(request);
    end
  endfunction

  function [3:0] index_of;
    input [15:0] onehot;
    integer k;
    begin
      index_of = 4'd0;
      for (k = 0; k < 16; k = k + 1)
        if (onehot[k])
          index_of = index_of | k[3:0];
    end
  endfunction

  function [8:0] table_index;
    input [35:0] page;
    input [1:0]  level;
    begin
      case (level)
        2'd0: table_index = page[8:0];
        2'd1: table_index = page[17:9];
        2'd2: table_index = page[26:18];
        default: table_index = page[35:27];
      endcase
    end
  endfunction

  // Level 1 is code 0. A large leaf keeps the low page bits of the input.
  function [35:0] leaf_page;
    input [35:0] frame;
    input [17:0] page;
    input [1:0]  level;
    begin
      case (level)
        2'd1: leaf_page = {frame[35:9], page[8:0]};
        2'd2: leaf_page = {frame[35:18], page[17:0]};
        default: leaf_page = frame;
      endcase
    end
  endfunction

  // Address over 8 of a 16-byte table entry: base * 512 + index * 2
  function [44:0] entry_address;
    input [35:0] base;
    input [19:0] index;
    begin
      entry_address = {base, 9'd0} + {24'd0, index, 1'b0};
    end
  endfunction

  // Walk-cache index: the key folded into 10 bits, bank in bits 1:0
  function [9:0] walk_hash;
    input [46:0] key;
    begin
      walk_hash = key[9:0] ^ key[19:10] ^ key[29:20] ^ key[39:30] ^ {3'b000, key[46:40]};
    end
  endfunction

  // Context checks and the first walk step: {done, code, kind, final, address, page}.
  function [87:0] context_start;
    input        present;
    input [1:0]  mode;
    input        pasid_enable;
    input        pasid_valid;
    input [35:0] iova;
    input [35:0] ss_root;
    input [44:0] pasid_entry;
    reg          done;
    reg   [2:0]  code;
    begin
      done = 1'b1;
      if (!present)
        code = C_CTX_NP;
      else if (pasid_valid && !pasid_enable)
        code = C_PASID_OFF;
      else if (mode == 2'd0)
        code = C_PASS;
      else begin
        code = C_OK;
        done = 1'b0;
      end
      if (mode == 2'd1)
        context_start = {done, code, K_SS, 1'b1, ss_root, iova[35:27], iova};
      else
        context_start = {done, code, K_PASID, 1'b0, pasid_entry, iova};
    end
  endfunction

  // INVALIDATION TRACKING
  reg  [3:0] inv_seen;
  wire       bump;

  always @(posedge clk) begin
    if (!rst_n)
      inv_seen <= 4'd0;
    else
      inv_seen <= inv_count;
  end

  assign bump = (inv_count != inv_seen);

  // CONTEXT VIEWS
  wire [3*NC-1:0]  ctx_state_all;
  wire [2*NC-1:0]  ctx_kind_all;
  wire [45*NC-1:0] ctx_addr_all;
  wire [NC-1:0]    ctx_stale_all;
  wire [3*NC-1:0]  ctx_code_all;
  wire [36*NC-1:0] ctx_gpa_all;
  wire [3*NC-1:0]  ctx_perm_all;
  wire [2*NC-1:0]  ctx_size_all;
  wire [16*NC-1:0] ctx_domain_all;
  wire [21*NC-1:0] ctx_pasid_all;
  wire [36*NC-1:0] ctx_iova_all;
  wire [16*NC-1:0] ctx_rid_all;
  wire [10*NC-1:0] ctx_hash_all;

  reg  [15:0] ctx_idle;
  reg  [15:0] ctx_probe_wanted;
  reg  [15:0] ctx_read_wanted;
  reg  [15:0] ctx_done;
  reg  [15:0] ctx_follow;
  reg  [15:0] ctx_stale;
  integer     n;

  always @(*) begin
    ctx_idle = 16'b0;
    ctx_probe_wanted = 16'b0;
    ctx_read_wanted = 16'b0;
    ctx_done = 16'b0;
    ctx_follow = 16'b0;
    ctx_stale = 16'b0;
    for (n = 0; n < NC; n = n + 1) begin
      ctx_idle[n] = (ctx_state_all[3*n +: 3] == S_IDLE);
      ctx_probe_wanted[n] = (ctx_state_all[3*n +: 3] == S_PROBE);
      ctx_read_wanted[n] = (ctx_state_all[3*n +: 3] == S_READ);
      ctx_done[n] = (ctx_state_all[3*n +: 3] == S_DONE);
      ctx_follow[n] = (ctx_state_all[3*n +: 3] == S_FOLLOW);
      ctx_stale[n] = ctx_stale_all[n];
    end
  end

  // QUEUE VIEWS
  // A leader keeps its entry from arrival until its context is released, so
  // later misses can still join the walk after the leader has responded.
  wire [NQ-1:0]    queue_valid;
  wire [NQ-1:0]    queue_leader;
  wire [NQ-1:0]    queue_bound;
  wire [4*NQ-1:0]  queue_ctx_all;
  wire [NQ-1:0]    queue_stale;
  wire [4*NQ-1:0]  queue_stamp_all;
  wire [RW*NQ-1:0] queue_req_all;
  wire [4*NQ-1:0]  queue_slot_all;

  // MISS INTAKE
  // Page bits above 35 are not stored. A miss has a canonical address, so
  // they are copies of bit 35 and are rebuilt for the completion.
  // A miss joins a fresh leader with the same requester, PASID and page,
  // waiting or walking. No join is made in a bump cycle, because the leader
  // turns stale at that edge.
  // A new leader is made only when no fresh leader matches or in a bump
  // cycle, which turns every older leader stale. At most one entry can match,
  // so join_match is used as a one-hot pick without a priority chain.
  wire [72:0] new_key;
  wire        new_fresh;
  reg  [15:0] join_match;

  assign new_key = {miss_req[101:66], miss_req[60:24]};
  assign new_fresh = (miss_stamp == inv_count);

  always @(*) begin
    join_match = 16'b0;
    for (n = 0; n < NQ; n = n + 1)
      join_match[n] = miss_valid & ~bump & queue_valid[n] & queue_leader[n] & ~queue_stale[n]
                      & ({queue_req_all[RW*n+66 +: 36], queue_req_all[RW*n+24 +: 37]} == new_key);
  end

  // First entry address, worked out here to keep the add off the dispatch
  // path: the PASID entry on a context hit, else the context entry.
  wire [35:0] new_base;
  wire [19:0] new_index;
  wire [44:0] new_first_addr;

  assign new_base = miss_ctx_hit ? miss_ctx[95:60] : ctx_base;
  assign new_index = miss_ctx_hit ? (miss_req[60] ? miss_req[59:40] : 20'd0) : {4'd0, miss_req[39:24]};
  assign new_first_addr = entry_address(new_base, new_index);

  wire        join_found;
  wire [3:0]  join_entry;
  wire [15:0] alloc_pick;

  assign join_found = |join_match;
  assign join_entry = index_of(join_match);
  assign alloc_pick = miss_valid ? lowest_one(~queue_valid) : 16'b0;

  // FIELD SLOTS
  // Context fields matter only to a leader that waits for a context, so
  // they are kept in slots taken on arrival and given back on dispatch.
  // Every miss writes the lowest free slot, and only a new leader marks it
  // busy. This keeps the join compare off the write enables of the fields.
  wire [15:0]      slot_busy;
  wire [15:0]      slot_free;
  wire [NS-1:0]    slot_write;
  wire             slot_take;
  wire [3:0]       slot_index;
  wire [FW*NS-1:0] slot_fields_all;
  wire [3:0]       dispatch_slot;

  assign slot_free = lowest_one(~slot_busy);
  assign slot_write = miss_valid ? slot_free[NS-1:0] : {NS{1'b0}};
  assign slot_take = ~join_found & ~(&queue_valid);
  assign slot_index = index_of(slot_free);

  // DISPATCH
  // Waiting leaders are taken in rotation, which bounds the wait of each.
  wire [15:0] dispatch_waiting;
  wire [15:0] dispatch_free;
  wire [15:0] dispatch_pick;
  wire        dispatch_valid;
  wire [3:0]  dispatch_ctx;
  wire [3:0]  dispatch_entry;
  reg  [3:0]  dispatch_last;

  assign dispatch_waiting = queue_valid & queue_leader & ~queue_bound;
  assign dispatch_free = lowest_one(ctx_idle);
  assign dispatch_pick = round_robin(dispatch_waiting, dispatch_last);
  assign dispatch_valid = (|dispatch_free) & (|dispatch_waiting);
  assign dispatch_ctx = index_of(dispatch_free);
  assign dispatch_entry = index_of(dispatch_pick);

  always @(posedge clk) begin
    if (!rst_n)
      dispatch_last <= 4'd0;
    else if (dispatch_valid)
      dispatch_last <= dispatch_entry;
  end

  // A miss that joins a leader dispatched in the same cycle is bound at once.
  reg        join_bound;
  reg  [3:0] join_ctx;
  wire       new_bound;
  wire [3:0] new_ctx;

  always @(*) begin
    join_bound = 1'b0;
    join_ctx = 4'd0;
    for (n = 0; n < NQ; n = n + 1)
      if (join_match[n] & queue_bound[n]) begin
        join_bound = 1'b1;
        join_ctx = join_ctx | queue_ctx_all[4*n +: 4];
      end
  end

  assign new_bound = join_bound | (dispatch_valid & (|(join_match & dispatch_pick)));
  assign new_ctx = join_bound ? join_ctx : dispatch_ctx;

  assign dispatch_slot = queue_slot_all[4*dispatch_entry +: 4];

  // CONTEXT START
  // Dispatch binds the leader and moves the context to S_START. The entry
  // and slot indexes are registered, and the context loads its first step
  // from them in the next cycle. The slot is freed at dispatch, so a miss
  // may take it in the start cycle and overwrite it only at the end.
  reg  [3:0]    start_entry;
  reg  [3:0]    start_slot;

  always @(posedge clk) begin
    if (dispatch_valid) begin
      start_entry <= dispatch_entry;
      start_slot <= dispatch_slot;
    end
  end

  wire [35:0]   start_iova;
  wire [20:0]   start_pasid;
  wire [15:0]   start_rid;
  wire [FW-1:0] start_fields;
  wire          start_ctx_hit;
  wire [35:0]   start_ss_root;
  wire [15:0]   start_domain;
  wire [1:0]    start_mode;
  wire [44:0]   start_first_addr;
  wire          start_stale;
  wire [87:0]   start_step;

  assign start_iova = queue_req_all[RW*start_entry+66 +: 36];
  assign start_pasid = queue_req_all[RW*start_entry+40 +: 21];
  assign start_rid = queue_req_all[RW*start_entry+24 +: 16];
  assign start_fields = slot_fields_all[FW*start_slot +: FW];
  assign start_first_addr = start_fields[101:57];
  assign start_ss_root = start_fields[56:21];
  assign start_domain = start_fields[20:5];
  assign start_mode = start_fields[3:2];
  assign start_ctx_hit = start_fields[0];
  assign start_stale = queue_stale[start_entry] | bump;
  assign start_step = context_start(start_fields[1], start_mode, start_fields[4], start_pasid[20], start_iova, start_ss_root, start_first_addr);

  wire [2:0]  start_state;
  wire [1:0]  start_kind;
  wire [44:0] start_addr;

  assign start_state = !start_ctx_hit ? S_READ : (start_step[87] ? S_DONE : S_PROBE);
  assign start_kind = start_ctx_hit ? start_step[83:82] : K_CTX;
  assign start_addr = start_ctx_hit ? start_step[80:36] : start_first_addr;

  // Slot storage
  genvar f;
  generate
    for (f = 0; f < NS; f = f + 1) begin : gen_slot
      reg          busy;
      reg [FW-1:0] fields;
      reg          owner_picked;   // the dispatched leader holds this slot
      integer      k;

      always @(*) begin
        owner_picked = 1'b0;
        for (k = 0; k < NQ; k = k + 1)
          owner_picked = owner_picked | (dispatch_pick[k] & (queue_slot_all[4*k +: 4] == f));
      end

      always @(posedge clk) begin
        if (!rst_n)
          busy <= 1'b0;
        else if (slot_write[f] && slot_take)
          busy <= 1'b1;
        else if (dispatch_valid && owner_picked)
          busy <= 1'b0;
      end

      // Fields are qualified by busy and need no reset.
      always @(posedge clk) begin
        if (slot_write[f])
          fields <= {new_first_addr, miss_ctx[59:8], miss_ctx[3:0], miss_ctx_hit};
      end

      assign slot_busy[f] = busy;
      assign slot_fields_all[FW*f +: FW] = fields;
    end
    for (f = NS; f < 16; f = f + 1) begin : gen_no_slot
      assign slot_busy[f] = 1'b1;
    end
  endgenerate

  // COMPLETION PICK
  // A leader answers when its walk is done and its followers after that, so
  // the fill always rides on the first completion of a walk.
  // The pick is registered and loads the completion register in the next
  // cycle. The entry held in the pick register stays valid and bound until
  // it is loaded, and is left out of the next pick.
  reg  [15:0] cpl_ready_entries;
  reg  [15:0] ctx_followers;
  reg  [3:0]  cpl_last;

  always @(*) begin
    cpl_ready_entries = 16'b0;
    ctx_followers = 16'b0;
    for (n = 0; n < NQ; n = n + 1) begin
      if (queue_leader[n])
        cpl_ready_entries[n] = queue_valid[n] & queue_bound[n] & ctx_done[queue_ctx_all[4*n +: 4]];
      else
        cpl_ready_entries[n] = queue_valid[n] & queue_bound[n] & ctx_follow[queue_ctx_all[4*n +: 4]];
      if (queue_valid[n] & ~queue_leader[n] & queue_bound[n])
        ctx_followers[queue_ctx_all[4*n +: 4]] = 1'b1;
    end
  end

  reg         pick_valid;
  reg  [15:0] pick_onehot;
  reg  [3:0]  pick_entry;
  reg  [3:0]  pick_ctx;
  reg         pick_leader;
  wire [15:0] pick_candidates;
  wire [15:0] pick_next;
  wire [3:0]  pick_next_entry;
  wire        pick_advance;
  wire        cpl_load;
  wire        follower_load;

  assign cpl_load = pick_valid & (~cpl_valid | cpl_ready);
  assign follower_load = cpl_load & ~pick_leader;
  assign pick_advance = ~pick_valid | cpl_load;
  assign pick_candidates = cpl_ready_entries & ~pick_onehot;
  assign pick_next = round_robin(pick_candidates, cpl_last);
  assign pick_next_entry = index_of(pick_next);

  always @(posedge clk) begin
    if (!rst_n) begin
      pick_valid <= 1'b0;
      pick_onehot <= 16'b0;
      cpl_last <= 4'd0;
    end else if (pick_advance) begin
      pick_valid <= |pick_candidates;
      pick_onehot <= pick_next;
      if (|pick_candidates)
        cpl_last <= pick_next_entry;
    end
  end

  // Qualified by pick_valid, no reset needed
  always @(posedge clk) begin
    if (pick_advance) begin
      pick_entry <= pick_next_entry;
      pick_ctx <= queue_ctx_all[4*pick_next_entry +: 4];
      pick_leader <= queue_leader[pick_next_entry];
    end
  end

  // CONTEXT RELEASE
  // A context is released once its followers have answered. Only one
  // context is released per cycle, and none in a cycle that loads a follower,
  // so that at most one entry is freed per cycle, as mq_free carries one.
  // This also keeps at most one context idle while leaders wait, which is
  // what sizes the field slots.
  // The candidate is picked from registers alone. A miss joining its leader
  // in the same cycle holds the release back for a cycle, which keeps the
  // join compare off the pick.
  reg  [15:0] release_ready;
  reg  [15:0] ctx_joined;
  wire [15:0] release_pick;
  wire [15:0] ctx_release;

  always @(*) begin
    release_ready = 16'b0;
    ctx_joined = 16'b0;
    for (n = 0; n < NC; n = n + 1)
      release_ready[n] = ctx_follow[n] & ~ctx_followers[n];
    for (n = 0; n < NQ; n = n + 1)
      if (join_match[n] & queue_bound[n])
        ctx_joined[queue_ctx_all[4*n +: 4]] = 1'b1;
  end

  assign release_pick = follower_load ? 16'b0 : lowest_one(release_ready);
  assign ctx_release = release_pick & ~ctx_joined;

  // QUEUE ENTRIES
  genvar q;
  generate
    for (q = 0; q < NQ; q = q + 1) begin : gen_entry
      reg          valid;
      reg          leader;
      reg          bound;
      reg [3:0]    ctx;
      reg [3:0]    link;
      reg          stale;
      reg [3:0]    stamp;
      reg [RW-1:0] req;
      reg [3:0]    slot;
      wire         freed;
      wire         take_ctx;

      // Only the bound leader of a context can be matched by a join, so its
      // own match bit stands for the context's join.
      assign freed = (follower_load & pick_onehot[q]) | (leader & bound & release_pick[ctx] & ~join_match[q]);
      assign take_ctx = dispatch_valid & (dispatch_pick[q] | (~leader & ~bound & dispatch_pick[link]));

      always @(posedge clk) begin
        if (!rst_n)
          valid <= 1'b0;
        else if (alloc_pick[q])
          valid <= 1'b1;
        else if (freed)
          valid <= 1'b0;
      end

      // Everything below is qualified by valid and needs no reset.
      always @(posedge clk) begin
        if (alloc_pick[q]) begin
          leader <= ~join_found;
          bound <= new_bound;
          ctx <= new_ctx;
          link <= join_entry;
          stale <= ~new_fresh;
          stamp <= miss_stamp;
          req <= miss_req[RW-1:0];
          slot <= slot_index;
        end else begin
          if (take_ctx) begin
            bound <= 1'b1;
            ctx <= dispatch_ctx;
          end
          if (bump)
            stale <= 1'b1;
        end
      end

      assign queue_valid[q] = valid;
      assign queue_leader[q] = leader;
      assign queue_bound[q] = bound;
      assign queue_ctx_all[4*q +: 4] = ctx;
      assign queue_stale[q] = stale;
      assign queue_stamp_all[4*q +: 4] = stamp;
      assign queue_req_all[RW*q +: RW] = req;
      assign queue_slot_all[4*q +: 4] = slot;
    end
  endgenerate

  // WALK STEP SCHEDULER
  // One probe a cycle. The result comes back three edges after the pick.
  reg  [3:0]  probe_last;
  reg         probe_valid;
  reg  [3:0]  probe_ctx;
  reg  [46:0] probe_key;
  reg  [9:0]  probe_hash;
  reg  [31:0] probe_row;
  reg  [31:0] probe_column;
  reg         compare_valid;
  reg  [3:0]  compare_ctx;
  reg         result_valid;
  reg  [3:0]  result_ctx;
  wire [15:0] probe_grant;
  wire [3:0]  probe_index;
  wire        probe_any;
  wire [9:0]  probe_next_hash;

  assign probe_grant = round_robin(ctx_probe_wanted, probe_last);
  assign probe_index = index_of(probe_grant);
  assign probe_any = |ctx_probe_wanted;
  assign probe_next_hash = ctx_hash_all[10*probe_index +: 10];

  always @(posedge clk) begin
    if (!rst_n) begin
      probe_last <= 4'd0;
      probe_valid <= 1'b0;
      compare_valid <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      if (probe_any)
        probe_last <= probe_index;
      probe_valid <= probe_any;
      compare_valid <= probe_valid;
      result_valid <= compare_valid;
    end
  end

  always @(posedge clk) begin
    probe_ctx <= probe_index;
    probe_key <= {ctx_kind_all[2*probe_index +: 2], ctx_addr_all[45*probe_index +: 45]};
    probe_hash <= probe_next_hash;
    probe_row <= 32'd1 << probe_next_hash[9:5];
    probe_column <= 32'd1 << probe_next_hash[4:0];
    compare_ctx <= probe_ctx;
    result_ctx <= compare_ctx;
  end

  // WALK CACHE
  wire        result_hit;
  wire [39:0] result_entry;
  reg         fill_valid;
  reg  [46:0] fill_key;
  reg  [9:0]  fill_hash;
  reg  [39:0] fill_entry;
  wire        fill_ready;

  walk_cache u_walk_cache (
    .clk          (clk),
    .rst_n        (rst_n),
    .wc_flush     (wc_flush),
    .probe_valid  (probe_valid),
    .probe_key    (probe_key),
    .probe_hash   (probe_hash),
    .probe_row    (probe_row),
    .probe_column (probe_column),
    .probe_hit    (result_hit),
    .probe_entry  (result_entry),
    .fill_valid   (fill_valid),
    .fill_key     (fill_key),
    .fill_hash    (fill_hash),
    .fill_entry   (fill_entry),
    .fill_ready   (fill_ready)
  );

  // READ ISSUE
  reg  [3:0]  read_last;
  wire [15:0] read_grant;
  wire [3:0]  read_index;
  wire        read_load;

  assign read_grant = round_robin(ctx_read_wanted, read_last);
  assign read_index = index_of(read_grant);
  assign read_load = (|ctx_read_wanted) & (~wk_ar_valid | wk_ar_ready);

  always @(posedge clk) begin
    if (!rst_n) begin
      read_last <= 4'd0;
      wk_ar_valid <= 1'b0;
    end else begin
      if (read_load)
        read_last <= read_index;
      if (read_load)
        wk_ar_valid <= 1'b1;
      else if (wk_ar_ready)
        wk_ar_valid <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (read_load) begin
      wk_ar_addr <= {ctx_addr_all[45*read_index + 1 +: 44], 4'd0};
      wk_ar_id <= read_index;
    end
  end

  // READ RETURN
  // IDs at or above WALK_CONTEXTS belong to the invalidation queue.
  wire          rd_walk;
  wire [1:0]    rd_kind;
  wire [44:0]   rd_addr;
  wire [20:0]   rd_pasid;
  wire [35:0]   rd_iova;
  wire          rd_ctx_stale;
  wire          rd_error;
  wire          rd_present;
  wire [39:0]   rd_entry;
  wire [39:0]   rd_entry_low;
  wire [39:0]   rd_entry_high;

  assign rd_walk = rd_valid & (rd_id < NC) & (ctx_state_all[3*rd_id +: 3] == S_WAIT);
  assign rd_kind = ctx_kind_all[2*rd_id +: 2];
  assign rd_addr = ctx_addr_all[45*rd_id +: 45];
  assign rd_pasid = ctx_pasid_all[21*rd_id +: 21];
  assign rd_iova = ctx_iova_all[36*rd_id +: 36];
  assign rd_ctx_stale = ctx_stale[rd_id];
  assign rd_error = rd_resp[1];
  assign rd_entry_low = {rd_data[63], rd_data[7], rd_data[2], rd_data[1], rd_data[47:12]};
  assign rd_entry_high = {rd_data[127], rd_data[71], rd_data[66], rd_data[65], rd_data[111:76]};
  assign rd_present = rd_addr[0] ? rd_data[64] : rd_data[0];
  assign rd_entry = rd_addr[0] ? rd_entry_high : rd_entry_low;

  // Context entry read
  wire [44:0] rd_pasid_entry;
  wire [87:0] rd_start;

  assign rd_pasid_entry = entry_address(rd_data[95:60], rd_pasid[20] ? rd_pasid[19:0] : 20'd0);
  assign rd_start = context_start(rd_data[0], rd_data[2:1], rd_data[3], rd_pasid[20], rd_iova, rd_data[59:24], rd_pasid_entry);

  // WALK CACHE FILL
  // One pending fill. A new one is dropped while it waits, and a bump clears it.
  wire fill_load;

  assign fill_load = rd_walk & (rd_kind != K_CTX) & ~rd_error & rd_present & ~rd_ctx_stale & ~bump;

  always @(posedge clk) begin
    if (!rst_n || bump)
      fill_valid <= 1'b0;
    else if (fill_load & (~fill_valid | fill_ready))
      fill_valid <= 1'b1;
    else if (fill_ready)
      fill_valid <= 1'b0;
  end

  always @(posedge clk) begin
    if (fill_load & (~fill_valid | fill_ready)) begin
      fill_key <= {rd_kind, rd_addr};
      fill_hash <= ctx_hash_all[10*rd_id +: 10];
      fill_entry <= (rd_kind == K_PASID) ? {4'd0, rd_entry[35:0]} : rd_entry;
    end
  end

  // CONTEXT FILL
  // Only present entries of fresh walks are offered. A second fill arriving
  // while one waits is dropped, and a bump withdraws the waiting one.
  wire ctxf_load;

  assign ctxf_load = rd_walk & (rd_kind == K_CTX) & ~rd_error & rd_data[0] & ~rd_ctx_stale & ~bump & (~ctxf_valid | ctxf_ready);

  always @(posedge clk) begin
    if (!rst_n || bump)
      ctxf_valid <= 1'b0;
    else if (ctxf_load)
      ctxf_valid <= 1'b1;
    else if (ctxf_ready)
      ctxf_valid <= 1'b0;
  end

  always @(posedge clk) begin
    if (ctxf_load) begin
      ctxf_rid <= ctx_rid_all[16*rd_id +: 16];
      ctxf_entry <= rd_data;
    end
  end

  // WALK CONTEXTS
  genvar c;
  generate
    for (c = 0; c < NC; c = c + 1) begin : gen_context
      reg [2:0]    state;
      reg [1:0]    kind;
      reg [1:0]    level;          // code 0 is level 1
      reg [1:0]    fs_level;
      reg          final_stage;    // second stage maps the output page, not a table pointer
      reg [2:0]    code;
      reg [44:0]   addr;           // entry address bits 47:3
      reg [35:0]   gpa;            // page under second-stage translation, then the result
      reg          perm_w;
      reg          perm_x;
      reg          perm_p;
      reg [1:0]    size;
      reg [35:0]   iova;           // address bits 47:12 of the request
      reg [20:0]   pasid;          // {PASID valid, PASID}
      reg [15:0]   rid;
      reg [1:0]    mode;
      reg [15:0]   domain;
      reg [35:0]   ss_root;
      reg          stale;

      wire         dispatch_here;
      wire         start_here;
      wire         rd_here;
      wire         result_here;
      wire         step_here;
      wire         ctx_read_here;
      wire         leader_loaded;

      assign dispatch_here = dispatch_valid & (dispatch_ctx == c);
      assign start_here = (state == S_START);
      // Matched on the context's own state, to keep the read ID off the state select.
      assign rd_here = rd_valid & (rd_id == c) & (state == S_WAIT);
      assign result_here = result_valid & (result_ctx == c) & (state == S_PROBING);
      assign ctx_read_here = rd_here & (kind == K_CTX);
      assign step_here = (rd_here & (kind != K_CTX)) | (result_here & result_hit);
      assign leader_loaded = cpl_load & pick_leader & (pick_ctx == c);

      // Entry under decode
      wire        entry_present;
      wire        entry_xd;
      wire        entry_ps;
      wire        entry_u;
      wire        entry_w;
      wire [35:0] entry_frame;
      wire        entry_leaf;
      wire [35:0] fs_leaf;
      wire [35:0] ss_leaf;

      // The half of the read data is chosen by the context's own address for the same reason.
      assign entry_present = rd_here ? (addr[0] ? rd_data[64] : rd_data[0]) : 1'b1;
      assign {entry_xd, entry_ps, entry_u, entry_w, entry_frame} = rd_here ? (addr[0] ? rd_entry_high : rd_entry_low) : result_entry;
      assign entry_leaf = (level == 2'd0) | (entry_ps & ((level == 2'd1) | (level == 2'd2)));
      assign fs_leaf = leaf_page(entry_frame, iova[17:0], level);
      assign ss_leaf = leaf_page(entry_frame, gpa[17:0], level);

      // NEXT STEP
      reg [2:0]  next_state;
      reg [1:0]  next_kind;
      reg [1:0]  next_level;
      reg [1:0]  next_fs_level;
      reg        next_final;
      reg [2:0]  next_code;
      reg [44:0] next_addr;
      reg [35:0] next_gpa;
      reg        next_w;
      reg        next_x;
      reg        next_p;
      reg [1:0]  next_size;

      always @(*) begin
        next_state = S_PROBE;
        next_kind = kind;
        next_level = level;
        next_fs_level = fs_level;
        next_final = final_stage;
        next_code = code;
        next_addr = addr;
        next_gpa = gpa;
        next_w = perm_w;
        next_x = perm_x;
        next_p = perm_p;
        next_size = size;
        if (rd_here && rd_error) begin
          next_state = S_DONE;
          next_code = C_FABRIC;
        end else if (!entry_present) begin
          next_state = S_DONE;
          if (kind == K_PASID)
            next_code = C_PASID_NP;
          else if (kind == K_FS)
            next_code = C_FS_NP;
          else
            next_code = C_SS_NP;
        end else if (kind == K_PASID) begin
          next_fs_level = 2'd3;
          next_level = 2'd3;
          next_gpa = entry_frame;
          if (mode == 2'd3) begin
            next_kind = K_SS;
            next_final = 1'b0;
            next_addr = {ss_root, entry_frame[35:27]};
          end else begin
            next_kind = K_FS;
            next_addr = {entry_frame, iova[35:27]};
          end
        end else if (kind == K_FS) begin
          next_w = perm_w & entry_w;
          next_x = perm_x & ~entry_xd;
          next_p = perm_p | ~entry_u;
          if (entry_leaf) begin
            next_size = (level < size) ? level : size;
            next_gpa = fs_leaf;
            if (mode == 2'd3) begin
              next_kind = K_SS;
              next_level = 2'd3;
              next_final = 1'b1;
              next_addr = {ss_root, fs_leaf[35:27]};
            end else begin
              next_state = S_DONE;
              next_code = C_OK;
            end
          end else begin
            next_fs_level = level - 2'd1;
            next_gpa = entry_frame;
            if (mode == 2'd3) begin
              next_kind = K_SS;
              next_level = 2'd3;
              next_final = 1'b0;
              next_addr = {ss_root, entry_frame[35:27]};
            end else begin
              next_level = level - 2'd1;
              next_addr = {entry_frame, table_index(iova, level - 2'd1)};
            end
          end
        end else begin
          // Only the translation of the output page counts for permissions and size.
          if (final_stage) begin
            next_w = perm_w & entry_w;
            next_x = perm_x & ~entry_xd;
            next_p = perm_p | ~entry_u;
          end
          if (entry_leaf && final_stage) begin
            next_size = (level < size) ? level : size;
            next_gpa = ss_leaf;
            next_state = S_DONE;
            next_code = C_OK;
          end else if (entry_leaf) begin
            next_kind = K_FS;
            next_level = fs_level;
            next_addr = {ss_leaf, table_index(iova, fs_level)};
          end else begin
            next_level = level - 2'd1;
            next_addr = {entry_frame, table_index(gpa, level - 2'd1)};
          end
        end
      end

      // STATE
      always @(posedge clk) begin
        if (!rst_n)
          state <= S_IDLE;
        else if (dispatch_here)
          state <= S_START;
        else if (start_here)
          state <= start_state;
        else if (probe_grant[c])
          state <= S_PROBING;
        else if (read_load && read_grant[c])
          state <= S_WAIT;
        else if (ctx_read_here)
          state <= (rd_error | rd_start[87]) ? S_DONE : S_PROBE;
        else if (step_here)
          state <= next_state;
        else if (result_here)
          state <= S_READ;
        else if (leader_loaded)
          state <= S_FOLLOW;
        else if (ctx_release[c])
          state <= S_IDLE;
      end

      // Walk registers are qualified by state and need no reset.
      always @(posedge clk) begin
        if (start_here) begin
          iova <= start_iova;
          pasid <= start_pasid;
          rid <= start_rid;
          mode <= start_mode;
          domain <= start_domain;
          ss_root <= start_ss_root;
          kind <= start_kind;
          addr <= start_addr;
          gpa <= start_step[35:0];
          level <= 2'd3;
          final_stage <= start_step[81];
          code <= start_step[86:84];
          perm_w <= 1'b1;
          perm_x <= 1'b1;
          perm_p <= 1'b0;
          size <= 2'd2;
        end else if (ctx_read_here) begin
          mode <= rd_data[2:1];
          domain <= rd_data[23:8];
          ss_root <= rd_data[59:24];
          kind <= rd_start[83:82];
          addr <= rd_start[80:36];
          gpa <= rd_start[35:0];
          final_stage <= rd_start[81];
          code <= rd_error ? C_FABRIC : rd_start[86:84];
        end else if (step_here) begin
          kind <= next_kind;
          level <= next_level;
          fs_level <= next_fs_level;
          final_stage <= next_final;
          code <= next_code;
          addr <= next_addr;
          gpa <= next_gpa;
          perm_w <= next_w;
          perm_x <= next_x;
          perm_p <= next_p;
          size <= next_size;
        end
      end

      always @(posedge clk) begin
        if (start_here)
          stale <= start_stale;
        else if (bump)
          stale <= 1'b1;
      end

      assign ctx_state_all[3*c +: 3] = state;
      assign ctx_kind_all[2*c +: 2] = kind;
      assign ctx_addr_all[45*c +: 45] = addr;
      assign ctx_pasid_all[21*c +: 21] = pasid;
      assign ctx_iova_all[36*c +: 36] = iova;
      assign ctx_rid_all[16*c +: 16] = rid;
      assign ctx_hash_all[10*c +: 10] = walk_hash({kind, addr});
      assign ctx_stale_all[c] = stale;
      assign ctx_code_all[3*c +: 3] = code;
      assign ctx_gpa_all[36*c +: 36] = gpa;
      assign ctx_perm_all[3*c +: 3] = {perm_p, perm_x, perm_w};
      assign ctx_size_all[2*c +: 2] = size;
      assign ctx_domain_all[16*c +: 16] = domain;
    end
  endgenerate

  // COMPLETION REGISTER
  wire [RW-1:0] src_req;
  wire [3:0]    src_stamp;
  wire          src_stale;
  wire [2:0]    src_code;
  wire [2:0]    src_perm;

  assign src_req = queue_req_all[RW*pick_entry +: RW];
  assign src_stamp = queue_stamp_all[4*pick_entry +: 4];
  assign src_stale = queue_stale[pick_entry];
  assign src_code = ctx_code_all[3*pick_ctx +: 3];
  assign src_perm = ctx_perm_all[3*pick_ctx +: 3];

  reg [1:0]  src_status;
  reg [7:0]  src_reason;

  always @(*) begin
    case (src_code)
      // The access itself is checked at L4 of the lookup pipeline, so a denied access still
      // fills the IOTLB with the translation that the walk found.
      C_OK: begin
        src_status = 2'd0;
        src_reason = 8'h00;
      end
      C_CTX_NP: begin
        src_status = 2'd1;
        src_reason = 8'h10;
      end
      C_PASID_OFF: begin
        src_status = 2'd2;
        src_reason = 8'h11;
      end
      C_PASID_NP: begin
        src_status = 2'd1;
        src_reason = 8'h12;
      end
      C_FS_NP: begin
        src_status = 2'd1;
        src_reason = 8'h13;
      end
      C_SS_NP: begin
        src_status = 2'd1;
        src_reason = 8'h14;
      end
      C_FABRIC: begin
        src_status = 2'd3;
        src_reason = 8'h20;
      end
      default: begin
        src_status = 2'd0;
        src_reason = 8'h00;
      end
    endcase
  end

  wire src_success;
  wire src_pass;

  assign src_success = (src_status == 2'd0);
  assign src_pass = (src_code == C_PASS);

  reg [RW-1:0] cpl_req_bits;

  assign cpl_req = {10'd0, {16{cpl_req_bits[101]}}, cpl_req_bits};

  always @(posedge clk) begin
    if (!rst_n)
      cpl_valid <= 1'b0;
    else if (cpl_load)
      cpl_valid <= 1'b1;
    else if (cpl_ready)
      cpl_valid <= 1'b0;
  end

  // A bump while the completion waits withdraws its fill.
  always @(posedge clk) begin
    if (!rst_n) begin
      cpl_fill <= 1'b0;
      cpl_stale <= 1'b0;
    end else if (cpl_load) begin
      cpl_fill <= pick_leader & (src_code == C_OK) & ~src_stale & ~bump;
      cpl_stale <= src_stale | bump;
    end else if (bump) begin
      cpl_fill <= 1'b0;
      cpl_stale <= 1'b1;
    end
  end

  // Result fields are qualified by cpl_valid and need no reset.
  always @(posedge clk) begin
    if (cpl_load) begin
      cpl_req_bits <= src_req;
      cpl_stamp <= src_stamp;
      cpl_status <= src_status;
      cpl_reason <= src_reason;
      cpl_domain <= ctx_domain_all[16*pick_ctx +: 16];
      cpl_ppn <= src_success ? ctx_gpa_all[36*pick_ctx +: 36] : 36'd0;
      cpl_size <= (src_success & ~src_pass) ? ctx_size_all[2*pick_ctx +: 2] : 2'd0;
      if (!src_success)
        cpl_perm <= 4'b0000;
      else if (src_pass)
        cpl_perm <= 4'b0111;
      else
        cpl_perm <= {src_perm[2], src_perm[1], src_perm[0], 1'b1};
    end
  end

  // CREDIT RETURN
  always @(posedge clk) begin
    if (!rst_n)
      mq_free <= 1'b0;
    else
      mq_free <= follower_load | (|ctx_release);
  end

  // STALE WORK
  // A stale leader keeps its entry until its context is released, one
  // cycle after the last follower is loaded, which errs on the safe side.
  assign walk_stale_busy = (|(queue_valid & queue_stale)) | (cpl_valid & cpl_stale) | (bump & ((|queue_valid) | cpl_valid));

endmodule
