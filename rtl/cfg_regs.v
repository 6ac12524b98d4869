// Register file in the core domain, reached through the four-phase crossing from cfg_port.
module cfg_regs #(
  parameter WALK_CONTEXTS = 6
) (
  input  wire        clk,
  input  wire        rst_n,

  // CROSSING
  input  wire        x_req,
  input  wire        x_write,
  input  wire [13:0] x_addr,
  input  wire [31:0] x_wdata,
  output reg         x_ack,
  output reg  [31:0] x_rdata,

  // REGISTER OUTPUTS
  output reg         ctrl_te,
  output reg         ctrl_qie,
  output reg         ctrl_pre,
  output reg  [35:0] ctx_base,
  output reg  [35:0] iq_base,
  output reg  [3:0]  iq_size,
  output reg  [15:0] iq_tail,
  output reg  [35:0] pq_base,
  output reg  [3:0]  pq_size,
  output reg  [15:0] pq_head,
  output wire        status_iqe,

  // STATUS INPUTS
  input  wire [15:0] iq_head,
  input  wire [15:0] pq_tail,
  input  wire        qi_busy,
  input  wire        set_iqe,
  input  wire        set_pro,
  input  wire        set_wse,
  input  wire        set_pqe
);

  // WORD ADDRESSES
  localparam [13:0] ADDR_ID          = 14'h0000;
  localparam [13:0] ADDR_CAP         = 14'h0001;
  localparam [13:0] ADDR_CONTROL     = 14'h0002;
  localparam [13:0] ADDR_STATUS      = 14'h0003;
  localparam [13:0] ADDR_CTX_BASE_LO = 14'h0004;
  localparam [13:0] ADDR_CTX_BASE_HI = 14'h0005;
  localparam [13:0] ADDR_IQ_BASE_LO  = 14'h0008;
  localparam [13:0] ADDR_IQ_BASE_HI  = 14'h0009;
  localparam [13:0] ADDR_IQ_SIZE     = 14'h000a;
  localparam [13:0] ADDR_IQ_TAIL     = 14'h000b;
  localparam [13:0] ADDR_IQ_HEAD     = 14'h000c;
  localparam [13:0] ADDR_PQ_BASE_LO  = 14'h0010;
  localparam [13:0] ADDR_PQ_BASE_HI  = 14'h0011;
  localparam [13:0] ADDR_PQ_SIZE     = 14'h0012;
  localparam [13:0] ADDR_PQ_HEAD     = 14'h0013;
  localparam [13:0] ADDR_PQ_TAIL     = 14'h0014;

  localparam [31:0] ID_VALUE  = 32'h444f_0100;
  localparam [3:0]  CONTEXTS  = WALK_CONTEXTS;
  localparam [31:0] CAP_VALUE = {22'd0, 1'b1, 5'd16, CONTEXTS};

  // REGISTER FILE RESET
  // x_ack and x_rdata are read from the cfg domain, so the register file enters reset at one edge,
  // two edges after the rest of the core. An asynchronous fall taken straight could clear x_ack at
  // one edge while the synchronized request survives, and x_rdata would then reload under a read
  // that the cfg side may still be taking.
  wire regs_rst_n;

  sync_bit u_regs_reset (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (rst_n),
    .q     (regs_rst_n)
  );

  // REQUEST SYNCHRONIZER
  wire req_sync;

  sync_bit u_req_sync (
    .clk   (clk),
    .rst_n (regs_rst_n),
    .d     (x_req),
    .q     (req_sync)
  );

  // The access runs once on the synchronized request, and x_ack falls when the request does.
  wire access = req_sync & ~x_ack;
  wire write  = access & x_write;

  always @(posedge clk) begin
    if (!regs_rst_n)
      x_ack <= 1'b0;
    else if (access)
      x_ack <= 1'b1;
    else if (!req_sync)
      x_ack <= 1'b0;
  end

  // CONTROL AND BASES
  always @(posedge clk) begin
    if (!regs_rst_n) begin
      ctrl_te  <= 1'b0;
      ctrl_qie <= 1'b0;
      ctrl_pre <= 1'b0;
      ctx_base <= 36'd0;
      iq_base  <= 36'd0;
      iq_size  <= 4'd0;
      iq_tail  <= 16'd0;
      pq_base  <= 36'd0;
      pq_size  <= 4'd0;
      pq_head  <= 16'd0;
    end else if (write) begin
      case (x_addr)
        ADDR_CONTROL: begin
          ctrl_te  <= x_wdata[0];
          ctrl_qie <= x_wdata[1];
          ctrl_pre <= x_wdata[2];
        end
        ADDR_CTX_BASE_LO: ctx_base[19:0]  <= x_wdata[31:12];
        ADDR_CTX_BASE_HI: ctx_base[35:20] <= x_wdata[15:0];
        ADDR_IQ_BASE_LO:  iq_base[19:0]   <= x_wdata[31:12];
        ADDR_IQ_BASE_HI:  iq_base[35:20]  <= x_wdata[15:0];
        ADDR_IQ_SIZE:     iq_size         <= x_wdata[3:0];
        ADDR_IQ_TAIL:     iq_tail         <= x_wdata[15:0];
        ADDR_PQ_BASE_LO:  pq_base[19:0]   <= x_wdata[31:12];
        ADDR_PQ_BASE_HI:  pq_base[35:20]  <= x_wdata[15:0];
        ADDR_PQ_SIZE:     pq_size         <= x_wdata[3:0];
        ADDR_PQ_HEAD:     pq_head         <= x_wdata[15:0];
        default: ;
      endcase
    end
  end

  // STATUS
  // A set pulse in the same cycle as a write of one to its bit wins, so no event is lost.
  reg [3:0] status;                         // PQE, WSE, PRO, IQE

  wire [3:0] status_clear = (write & (x_addr == ADDR_STATUS)) ? x_wdata[3:0] : 4'd0;
  wire [3:0] status_set   = {set_pqe, set_wse, set_pro, set_iqe};

  always @(posedge clk) begin
    if (!regs_rst_n)
      status <= 4'd0;
    else
      status <= (status & ~status_clear) | status_set;
  end

  assign status_iqe = status[0];

  // READ DATA
  reg [31:0] read_value;

  always @(*) begin
    case (x_addr)
      ADDR_ID:          read_value = ID_VALUE;
      ADDR_CAP:         read_value = CAP_VALUE;
      ADDR_CONTROL:     read_value = {29'd0, ctrl_pre, ctrl_qie, ctrl_te};
      ADDR_STATUS:      read_value = {23'd0, qi_busy, 4'd0, status};
      ADDR_CTX_BASE_LO: read_value = {ctx_base[19:0], 12'd0};
      ADDR_CTX_BASE_HI: read_value = {16'd0, ctx_base[35:20]};
      ADDR_IQ_BASE_LO:  read_value = {iq_base[19:0], 12'd0};
      ADDR_IQ_BASE_HI:  read_value = {16'd0, iq_base[35:20]};
      ADDR_IQ_SIZE:     read_value = {28'd0, iq_size};
      ADDR_IQ_TAIL:     read_value = {16'd0, iq_tail};
      ADDR_IQ_HEAD:     read_value = {16'd0, iq_head};
      ADDR_PQ_BASE_LO:  read_value = {pq_base[19:0], 12'd0};
      ADDR_PQ_BASE_HI:  read_value = {16'd0, pq_base[35:20]};
      ADDR_PQ_SIZE:     read_value = {28'd0, pq_size};
      ADDR_PQ_HEAD:     read_value = {16'd0, pq_head};
      ADDR_PQ_TAIL:     read_value = {16'd0, pq_tail};
      default:          read_value = 32'd0;
    endcase
  end

  // Read data is loaded on every access, so a write answers with the old register value.
  always @(posedge clk) begin
    if (access)
      x_rdata <= read_value;
  end

endmodule
