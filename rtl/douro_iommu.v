// Douro-IOMMU top level: address translation agent behind one root port stack.
module douro_iommu #(
  parameter WALK_CONTEXTS = 6
) (
  // CLOCKS AND RESETS
  input  wire         core_clk,
  input  wire         core_rst_n,
  input  wire         cfg_clk,
  input  wire         cfg_rst_n,

  // ROOT PORT: TRANSLATION REQUESTS
  input  wire         rp_req_valid,
  output wire         rp_req_ready,
  input  wire [127:0] rp_req_data,
  output wire         rp_rsp_valid,
  output wire [95:0]  rp_rsp_data,

  // ROOT PORT: PAGE REQUESTS
  input  wire         rp_prq_valid,
  output wire         rp_prq_ready,
  input  wire [127:0] rp_prq_data,

  // ROOT PORT: DEVICE MESSAGES
  output wire         rp_ats_inv_valid,
  input  wire         rp_ats_inv_ready,
  output wire [95:0]  rp_ats_inv_data,
  input  wire         rp_ats_cpl_valid,
  output wire         rp_ats_cpl_ready,
  input  wire [31:0]  rp_ats_cpl_data,

  // ROOT PORT: TRANSLATED WRITES
  input  wire         rp_wr_issue_valid,
  input  wire [1:0]   rp_wr_issue_epoch,
  input  wire         rp_wr_retire_valid,
  input  wire [1:0]   rp_wr_retire_epoch,
  output wire [1:0]   rp_wr_epoch,

  // FABRIC: AXI4 MASTER
  output wire         axi_arvalid,
  input  wire         axi_arready,
  output wire [47:0]  axi_araddr,
  output wire [3:0]   axi_arid,
  input  wire         axi_rvalid,
  output wire         axi_rready,
  input  wire [511:0] axi_rdata,
  input  wire [3:0]   axi_rid,
  input  wire [1:0]   axi_rresp,
  output wire         axi_awvalid,
  input  wire         axi_awready,
  output wire [47:0]  axi_awaddr,
  output wire [0:0]   axi_awid,
  output wire         axi_wvalid,
  input  wire         axi_wready,
  output wire [255:0] axi_wdata,
  output wire [31:0]  axi_wstrb,
  input  wire         axi_bvalid,
  output wire         axi_bready,
  input  wire [0:0]   axi_bid,
  input  wire [1:0]   axi_bresp,

  // CONFIGURATION
  input  wire         cfg_req,
  input  wire         cfg_write,
  input  wire [15:0]  cfg_addr,
  input  wire [31:0]  cfg_wdata,
  output wire         cfg_ack,
  output wire [31:0]  cfg_rdata,

  // SCAN
  input  wire         scan_en,
  input  wire         scan_mode,
  input  wire [15:0]  scan_in,
  output wire [15:0]  scan_out
);

  // RESET SYNCHRONIZERS
  wire core_rst_sync_n;
  wire cfg_rst_sync_n;
  wire core_rst_in_cfg_n;

  reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_rst_sync_n)
  );

  reset_sync u_cfg_reset (
    .clk       (cfg_clk),
    .rst_n_in  (cfg_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (cfg_rst_sync_n)
  );

  // Core reset seen from the cfg domain, so that cfg_port can hold an access
  reset_sync u_core_reset_in_cfg (
    .clk       (cfg_clk),
    .rst_n_in  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_rst_in_cfg_n)
  );

  // Chains are stitched after synthesis
  assign scan_out = 16'd0;

  // REGISTER INTERFACE
  wire         ctrl_te;
  wire         ctrl_qie;
  wire         ctrl_pre;
  wire [35:0]  ctx_base;
  wire [35:0]  iq_base;
  wire [3:0]   iq_size;
  wire [15:0]  iq_tail;
  wire [35:0]  pq_base;
  wire [3:0]   pq_size;
  wire [15:0]  pq_head;
  wire [15:0]  iq_head;
  wire [15:0]  pq_tail;
  wire         qi_busy;
  wire         set_iqe;
  wire         set_pro;
  wire         set_wse;
  wire         set_pqe;
  wire         status_iqe;

  // CFG CROSSING
  wire         x_req;
  wire         x_write;
  wire [13:0]  x_addr;
  wire [31:0]  x_wdata;
  wire         x_ack;
  wire [31:0]  x_rdata;

  // MISS QUEUE AND COMPLETIONS
  wire         miss_valid;
  wire [127:0] miss_req;
  wire         miss_ctx_hit;
  wire [127:0] miss_ctx;
  wire [3:0]   miss_stamp;
  wire         mq_free;
  wire         cpl_valid;
  wire         cpl_ready;
  wire [127:0] cpl_req;
  wire [1:0]   cpl_status;
  wire [7:0]   cpl_reason;
  wire [35:0]  cpl_ppn;
  wire [1:0]   cpl_size;
  wire [3:0]   cpl_perm;
  wire [15:0]  cpl_domain;
  wire         cpl_fill;
  wire [3:0]   cpl_stamp;
  wire         cpl_stale;
  wire         ctxf_valid;
  wire         ctxf_ready;
  wire [15:0]  ctxf_rid;
  wire [127:0] ctxf_entry;

  // INVALIDATION STEPS
  wire         step_valid;
  wire         step_ready;
  wire [2:0]   step_kind;
  wire [7:0]   step_set;
  wire [15:0]  step_rid;
  wire [2:0]   step_match;
  wire [15:0]  step_domain;
  wire [19:0]  step_pasid;
  wire         step_pasid_valid;
  wire [35:0]  step_page;
  wire [5:0]   step_order;
  wire [3:0]   inv_count;
  wire         wc_flush;
  wire         pipe_old_busy;
  wire         walk_stale_busy;

  // WRITE EPOCHS
  wire         lookup_write;
  wire [1:0]   cur_epoch;
  wire         close_req;
  wire         close_ok;
  wire         old_drained;

  // FABRIC REQUESTS
  wire         wk_ar_valid;
  wire         wk_ar_ready;
  wire [47:0]  wk_ar_addr;
  wire [3:0]   wk_ar_id;
  wire         iq_ar_valid;
  wire         iq_ar_ready;
  wire [47:0]  iq_ar_addr;
  wire         rd_valid;
  wire [3:0]   rd_id;
  wire [1:0]   rd_resp;
  wire [127:0] rd_data;
  wire         pw_valid;
  wire         pw_ready;
  wire [47:0]  pw_addr;
  wire [127:0] pw_data;
  wire         sw_valid;
  wire         sw_ready;
  wire [47:0]  sw_addr;
  wire [31:0]  sw_data;
  wire         b_valid;
  wire [0:0]   b_id;
  wire [1:0]   b_resp;

  // AUTOMATIC PAGE GROUP RESPONSES
  wire         pgr_valid;
  wire         pgr_ready;
  wire [15:0]  pgr_rid;
  wire [19:0]  pgr_pasid;
  wire         pgr_pasid_valid;
  wire [8:0]   pgr_prgi;

  // CONFIGURATION PORT (cfg_clk)
  cfg_port u_cfg_port (
    .clk             (cfg_clk),
    .rst_n           (cfg_rst_sync_n),
    .core_rst_n_sync (core_rst_in_cfg_n),
    .cfg_req         (cfg_req),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_ack         (cfg_ack),
    .cfg_rdata       (cfg_rdata),
    .x_req           (x_req),
    .x_write         (x_write),
    .x_addr          (x_addr),
    .x_wdata         (x_wdata),
    .x_ack           (x_ack),
    .x_rdata         (x_rdata)
  );

  // REGISTER FILE
  cfg_regs #(
    .WALK_CONTEXTS (WALK_CONTEXTS)
  ) u_cfg_regs (
    .clk      (core_clk),
    .rst_n    (core_rst_sync_n),
    .x_req    (x_req),
    .x_write  (x_write),
    .x_addr   (x_addr),
    .x_wdata  (x_wdata),
    .x_ack    (x_ack),
    .x_rdata  (x_rdata),
    .ctrl_te  (ctrl_te),
    .ctrl_qie (ctrl_qie),
    .ctrl_pre (ctrl_pre),
    .ctx_base (ctx_base),
    .iq_base  (iq_base),
    .iq_size  (iq_size),
    .iq_tail  (iq_tail),
    .pq_base  (pq_base),
    .pq_size  (pq_size),
    .pq_head  (pq_head),
    .iq_head  (iq_head),
    .pq_tail  (pq_tail),
    .qi_busy  (qi_busy),
    .set_iqe  (set_iqe),
    .set_pro  (set_pro),
    .set_wse  (set_wse),
    .set_pqe  (set_pqe),
    .status_iqe (status_iqe)
  );

  // LOOKUP PIPELINE
  lookup_pipe u_lookup_pipe (
    .clk              (core_clk),
    .rst_n            (core_rst_sync_n),
    .rp_req_valid     (rp_req_valid),
    .rp_req_ready     (rp_req_ready),
    .rp_req_data      (rp_req_data),
    .rp_rsp_valid     (rp_rsp_valid),
    .rp_rsp_data      (rp_rsp_data),
    .ctrl_te          (ctrl_te),
    .cur_epoch        (cur_epoch),
    .lookup_write     (lookup_write),
    .miss_valid       (miss_valid),
    .miss_req         (miss_req),
    .miss_ctx_hit     (miss_ctx_hit),
    .miss_ctx         (miss_ctx),
    .miss_stamp       (miss_stamp),
    .mq_free          (mq_free),
    .cpl_valid        (cpl_valid),
    .cpl_ready        (cpl_ready),
    .cpl_req          (cpl_req),
    .cpl_status       (cpl_status),
    .cpl_reason       (cpl_reason),
    .cpl_ppn          (cpl_ppn),
    .cpl_size         (cpl_size),
    .cpl_perm         (cpl_perm),
    .cpl_domain       (cpl_domain),
    .cpl_fill         (cpl_fill),
    .cpl_stamp        (cpl_stamp),
    .cpl_stale        (cpl_stale),
    .ctxf_valid       (ctxf_valid),
    .ctxf_ready       (ctxf_ready),
    .ctxf_rid         (ctxf_rid),
    .ctxf_entry       (ctxf_entry),
    .step_valid       (step_valid),
    .step_ready       (step_ready),
    .step_kind        (step_kind),
    .step_set         (step_set),
    .step_rid         (step_rid),
    .step_match       (step_match),
    .step_domain      (step_domain),
    .step_pasid       (step_pasid),
    .step_pasid_valid (step_pasid_valid),
    .step_page        (step_page),
    .step_order       (step_order),
    .inv_count        (inv_count),
    .pipe_old_busy    (pipe_old_busy)
  );

  // PAGE TABLE WALKER
  walker #(
    .WALK_CONTEXTS (WALK_CONTEXTS)
  ) u_walker (
    .clk             (core_clk),
    .rst_n           (core_rst_sync_n),
    .ctx_base        (ctx_base),
    .miss_valid      (miss_valid),
    .miss_req        (miss_req),
    .miss_ctx_hit    (miss_ctx_hit),
    .miss_ctx        (miss_ctx),
    .miss_stamp      (miss_stamp),
    .mq_free         (mq_free),
    .cpl_valid       (cpl_valid),
    .cpl_ready       (cpl_ready),
    .cpl_req         (cpl_req),
    .cpl_status      (cpl_status),
    .cpl_reason      (cpl_reason),
    .cpl_ppn         (cpl_ppn),
    .cpl_size        (cpl_size),
    .cpl_perm        (cpl_perm),
    .cpl_domain      (cpl_domain),
    .cpl_fill        (cpl_fill),
    .cpl_stamp       (cpl_stamp),
    .cpl_stale       (cpl_stale),
    .ctxf_valid      (ctxf_valid),
    .ctxf_ready      (ctxf_ready),
    .ctxf_rid        (ctxf_rid),
    .ctxf_entry      (ctxf_entry),
    .inv_count       (inv_count),
    .wc_flush        (wc_flush),
    .walk_stale_busy (walk_stale_busy),
    .wk_ar_valid     (wk_ar_valid),
    .wk_ar_ready     (wk_ar_ready),
    .wk_ar_addr      (wk_ar_addr),
    .wk_ar_id        (wk_ar_id),
    .rd_valid        (rd_valid),
    .rd_id           (rd_id),
    .rd_resp         (rd_resp),
    .rd_data         (rd_data)
  );

  // FABRIC PORT
  fabric_port #(
    .WALK_CONTEXTS (WALK_CONTEXTS)
  ) u_fabric_port (
    .clk         (core_clk),
    .rst_n       (core_rst_sync_n),
    .scan_en     (scan_en),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_araddr  (axi_araddr),
    .axi_arid    (axi_arid),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .axi_rdata   (axi_rdata),
    .axi_rid     (axi_rid),
    .axi_rresp   (axi_rresp),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_awaddr  (axi_awaddr),
    .axi_awid    (axi_awid),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_bid     (axi_bid),
    .axi_bresp   (axi_bresp),
    .wk_ar_valid (wk_ar_valid),
    .wk_ar_ready (wk_ar_ready),
    .wk_ar_addr  (wk_ar_addr),
    .wk_ar_id    (wk_ar_id),
    .iq_ar_valid (iq_ar_valid),
    .iq_ar_ready (iq_ar_ready),
    .iq_ar_addr  (iq_ar_addr),
    .rd_valid    (rd_valid),
    .rd_id       (rd_id),
    .rd_resp     (rd_resp),
    .rd_data     (rd_data),
    .pw_valid    (pw_valid),
    .pw_ready    (pw_ready),
    .pw_addr     (pw_addr),
    .pw_data     (pw_data),
    .sw_valid    (sw_valid),
    .sw_ready    (sw_ready),
    .sw_addr     (sw_addr),
    .sw_data     (sw_data),
    .b_valid     (b_valid),
    .b_id        (b_id),
    .b_resp      (b_resp)
  );

  // PAGE REQUEST QUEUE
  prq u_prq (
    .clk             (core_clk),
    .rst_n           (core_rst_sync_n),
    .rp_prq_valid    (rp_prq_valid),
    .rp_prq_ready    (rp_prq_ready),
    .rp_prq_data     (rp_prq_data),
    .ctrl_pre        (ctrl_pre),
    .pq_base         (pq_base),
    .pq_size         (pq_size),
    .pq_head         (pq_head),
    .pq_tail         (pq_tail),
    .set_pro         (set_pro),
    .set_pqe         (set_pqe),
    .pw_valid        (pw_valid),
    .pw_ready        (pw_ready),
    .pw_addr         (pw_addr),
    .pw_data         (pw_data),
    .b_valid         (b_valid),
    .b_id            (b_id),
    .b_resp          (b_resp),
    .pgr_valid       (pgr_valid),
    .pgr_ready       (pgr_ready),
    .pgr_rid         (pgr_rid),
    .pgr_pasid       (pgr_pasid),
    .pgr_pasid_valid (pgr_pasid_valid),
    .pgr_prgi        (pgr_prgi)
  );

  // INVALIDATION SEQUENCER
  inv_seq u_inv_seq (
    .clk              (core_clk),
    .rst_n            (core_rst_sync_n),
    .ctrl_qie         (ctrl_qie),
    .status_iqe       (status_iqe),
    .iq_base          (iq_base),
    .iq_size          (iq_size),
    .iq_tail          (iq_tail),
    .iq_head          (iq_head),
    .qi_busy          (qi_busy),
    .set_iqe          (set_iqe),
    .set_wse          (set_wse),
    .iq_ar_valid      (iq_ar_valid),
    .iq_ar_ready      (iq_ar_ready),
    .iq_ar_addr       (iq_ar_addr),
    .rd_valid         (rd_valid),
    .rd_id            (rd_id),
    .rd_resp          (rd_resp),
    .rd_data          (rd_data),
    .sw_valid         (sw_valid),
    .sw_ready         (sw_ready),
    .sw_addr          (sw_addr),
    .sw_data          (sw_data),
    .b_valid          (b_valid),
    .b_id             (b_id),
    .b_resp           (b_resp),
    .step_valid       (step_valid),
    .step_ready       (step_ready),
    .step_kind        (step_kind),
    .step_set         (step_set),
    .step_rid         (step_rid),
    .step_match       (step_match),
    .step_domain      (step_domain),
    .step_pasid       (step_pasid),
    .step_pasid_valid (step_pasid_valid),
    .step_page        (step_page),
    .step_order       (step_order),
    .inv_count        (inv_count),
    .wc_flush         (wc_flush),
    .pipe_old_busy    (pipe_old_busy),
    .walk_stale_busy  (walk_stale_busy),
    .close_req        (close_req),
    .close_ok         (close_ok),
    .old_drained      (old_drained),
    .pgr_valid        (pgr_valid),
    .pgr_ready        (pgr_ready),
    .pgr_rid          (pgr_rid),
    .pgr_pasid        (pgr_pasid),
    .pgr_pasid_valid  (pgr_pasid_valid),
    .pgr_prgi         (pgr_prgi),
    .rp_ats_inv_valid (rp_ats_inv_valid),
    .rp_ats_inv_ready (rp_ats_inv_ready),
    .rp_ats_inv_data  (rp_ats_inv_data),
    .rp_ats_cpl_valid (rp_ats_cpl_valid),
    .rp_ats_cpl_ready (rp_ats_cpl_ready),
    .rp_ats_cpl_data  (rp_ats_cpl_data)
  );

  // WRITE-ORDER TRACKER
  wr_order u_wr_order (
    .clk                (core_clk),
    .rst_n              (core_rst_sync_n),
    .rp_wr_issue_valid  (rp_wr_issue_valid),
    .rp_wr_issue_epoch  (rp_wr_issue_epoch),
    .rp_wr_retire_valid (rp_wr_retire_valid),
    .rp_wr_retire_epoch (rp_wr_retire_epoch),
    .rp_wr_epoch        (rp_wr_epoch),
    .lookup_write       (lookup_write),
    .cur_epoch          (cur_epoch),
    .close_req          (close_req),
    .close_ok           (close_ok),
    .old_drained        (old_drained)
  );

endmodule
