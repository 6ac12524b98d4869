// Register port that reads the core reset straight from its synchronizer, a bad input for the reset-use check.
module cfg_port (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        core_rst_n_sync,      // core reset seen in this domain

  // CONFIGURATION PORT
  input  wire        cfg_req,
  input  wire        cfg_write,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [15:0] cfg_addr,             // bits 1:0 ignored, word access
  /* verilator lint_on UNUSEDSIGNAL */
  input  wire [31:0] cfg_wdata,
  output reg         cfg_ack,
  output reg  [31:0] cfg_rdata,

  // CROSSING
  output reg         x_req,
  output reg         x_write,
  output reg  [13:0] x_addr,
  output reg  [31:0] x_wdata,
  input  wire        x_ack,
  input  wire [31:0] x_rdata
);

  // PORT REGISTERS
  reg        req;
  reg        write;
  reg [13:0] addr;
  reg [31:0] wdata;

  always @(posedge clk) begin
    if (!rst_n)
      req <= 1'b0;
    else
      req <= cfg_req;
  end

  always @(posedge clk) begin
    write <= cfg_write;
    addr  <= cfg_addr[15:2];
    wdata <= cfg_wdata;
  end

  // ACKNOWLEDGE SYNCHRONIZER
  wire ack_sync;

  sync_bit u_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (x_ack),
    .q     (ack_sync)
  );

  // HANDSHAKE
  // An acknowledge is taken only while the core domain is out of reset, because its read data
  // may already be cleared. The request stays raised, so the core answers it after its reset.
  localparam [1:0] PORT_IDLE = 2'd0;
  localparam [1:0] PORT_WAIT = 2'd1;
  localparam [1:0] PORT_DONE = 2'd2;

  reg [1:0] state;

  wire start  = (state == PORT_IDLE) & req & ~ack_sync;
  wire answer = (state == PORT_WAIT) & ack_sync & core_rst_n_sync;

  always @(posedge clk) begin
    if (!rst_n) begin
      state   <= PORT_IDLE;
      x_req   <= 1'b0;
      cfg_ack <= 1'b0;
    end else begin
      case (state)
        PORT_IDLE: begin
          if (start) begin
            x_req <= 1'b1;
            state <= PORT_WAIT;
          end
        end
        PORT_WAIT: begin
          if (answer) begin
            x_req   <= 1'b0;
            cfg_ack <= 1'b1;
            state   <= PORT_DONE;
          end
        end
        default: begin
          if (!req) begin
            cfg_ack <= 1'b0;
            state   <= PORT_IDLE;
          end
        end
      endcase
    end
  end

  // HELD ACCESS AND READ DATA
  always @(posedge clk) begin
    if (start) begin
      x_write <= write;
      x_addr  <= addr;
      x_wdata <= wdata;
    end
    if (answer)
      cfg_rdata <= x_rdata;
  end

endmodule
