// Page request queue: 128 requests on chip, drained to the in-memory queue.
module prq (
  input  wire         clk,
  input  wire         rst_n,

  // ROOT PORT
  input  wire         rp_prq_valid,
  output reg          rp_prq_ready,
  input  wire [127:0] rp_prq_data,

  // REGISTERS
  input  wire         ctrl_pre,
  input  wire [35:0]  pq_base,
  input  wire [3:0]   pq_size,
  input  wire [15:0]  pq_head,
  output reg  [15:0]  pq_tail,
  output reg          set_pro,
  output reg          set_pqe,

  // FABRIC PORT
  output reg          pw_valid,
  input  wire         pw_ready,
  output reg  [47:0]  pw_addr,
  output reg  [127:0] pw_data,
  input  wire         b_valid,
  input  wire         b_id,
  input  wire [1:0]   b_resp,

  // AUTOMATIC PAGE GROUP RESPONSES
  output wire         pgr_valid,
  input  wire         pgr_ready,
  output wire [15:0]  pgr_rid,
  output wire [19:0]  pgr_pasid,
  output wire         pgr_pasid_valid,
  output wire [8:0]   pgr_prgi
);

  // PORT REGISTERS
  reg         in_valid;
  reg [127:0] in_data;

  always @(posedge clk) begin
    if (!rst_n) begin
      rp_prq_ready <= 1'b0;
      in_valid     <= 1'b0;
    end else begin
      rp_prq_ready <= 1'b1;
      in_valid     <= rp_prq_valid & rp_prq_ready;
    end
  end

  always @(posedge clk) begin
    in_data <= rp_prq_data;
  end

  // ON-CHIP QUEUE POINTERS
  reg  [7:0] write_ptr;
  reg  [7:0] read_ptr;

  wire queue_full  = (write_ptr[6:0] == read_ptr[6:0]) & (write_ptr[7] != read_ptr[7]);
  wire queue_empty = (write_ptr == read_ptr);
  wire store       = in_valid & ctrl_pre & ~queue_full;
  wire drop        = in_valid & ~store;

  // A last request dropped with page requests disabled keeps its place in the queue as an
  // automatic response. Under the total allocation the queue then never overflows.
  wire held_response = drop & in_data[37] & ~queue_full;
  wire push_entry    = store | held_response;

  // DRAIN STATE
  localparam [1:0] DRAIN_IDLE = 2'd0;
  localparam [1:0] DRAIN_READ = 2'd1;
  localparam [1:0] DRAIN_SEND = 2'd2;
  localparam [1:0] DRAIN_RESP = 2'd3;

  reg [1:0] drain_state;

  // ENTRY KIND
  // One flag an entry marks a held automatic response. Flags need no reset, the pointers qualify them.
  reg  [127:0] held_flag;
  reg          head_held;                   // entry being drained is a held response
  wire         head_flag = held_flag[read_ptr[6:0]];
  integer      entry;

  always @(posedge clk) begin
    for (entry = 0; entry < 128; entry = entry + 1)
      if (push_entry && write_ptr[6:0] == entry[6:0])
        held_flag[entry] <= held_response;
  end

  // In-memory queue full when tail + 1 meets head within 4 << PQ_SIZE entries.
  wire [15:0] index_mask = ~(16'hffff << ({1'b0, pq_size} + 5'd2));
  wire [15:0] tail_plus  = (pq_tail + 16'd1) & index_mask;
  wire        memory_room = (tail_plus != (pq_head & index_mask));

  // The write port has the macros whenever a request arrives, so a drain read waits for a free cycle.
  // A held response needs no room in memory.
  wire start_read = (drain_state == DRAIN_IDLE) & ~queue_empty & (memory_room | head_flag) & ~push_entry;
  wire b_done     = (drain_state == DRAIN_RESP) & b_valid & ~b_id;
  wire b_okay     = (b_resp == 2'd0) | (b_resp == 2'd1);
  wire held_pop;

  always @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= 8'd0;
      read_ptr  <= 8'd0;
    end else begin
      if (push_entry)
        write_ptr <= write_ptr + 8'd1;
      if (b_done | held_pop)
        read_ptr <= read_ptr + 8'd1;
    end
  end

  // QUEUE MACROS
  wire        ram_ce   = push_entry | start_read;
  wire [6:0]  ram_addr = push_entry ? write_ptr[6:0] : read_ptr[6:0];
  wire [63:0] ram_low;
  wire [63:0] ram_high;

  sram_128x64 u_ram_low (
    .clk   (clk),
    .ce    (ram_ce),
    .we    (push_entry),
    .addr  (ram_addr),
    .wdata (in_data[63:0]),
    .rdata (ram_low)
  );

  sram_128x64 u_ram_high (
    .clk   (clk),
    .ce    (ram_ce),
    .we    (push_entry),
    .addr  (ram_addr),
    .wdata (in_data[127:64]),
    .rdata (ram_high)
  );

  // DRAIN TO MEMORY
  always @(posedge clk) begin
    if (!rst_n) begin
      drain_state <= DRAIN_IDLE;
      pw_valid    <= 1'b0;
      pq_tail     <= 16'd0;
    end else begin
      case (drain_state)
        DRAIN_IDLE: begin
          if (start_read)
            drain_state <= DRAIN_READ;
        end
        DRAIN_READ: begin
          pw_valid    <= ~head_held;
          drain_state <= DRAIN_SEND;
        end
        DRAIN_SEND: begin
          if (held_pop)
            drain_state <= DRAIN_IDLE;
          if (pw_ready) begin
            pw_valid    <= 1'b0;
            drain_state <= DRAIN_RESP;
          end
        end
        default: begin
          if (b_done) begin
            if (b_okay)
              pq_tail <= tail_plus;
            drain_state <= DRAIN_IDLE;
          end
        end
      endcase
    end
  end

  always @(posedge clk) begin
    if (drain_state == DRAIN_READ)
      pw_data <= {ram_high, ram_low};
    if (start_read) begin
      pw_addr   <= {pq_base + {28'd0, pq_tail[15:8]}, pq_tail[7:0], 4'd0};
      head_held <= head_flag;
    end
  end

  // STATUS PULSES
  always @(posedge clk) begin
    if (!rst_n) begin
      set_pro <= 1'b0;
      set_pqe <= 1'b0;
    end else begin
      set_pro <= drop;
      set_pqe <= b_done & ~b_okay;
    end
  end

  // OVERFLOW RESPONSE QUEUE
  // Four entries of requester ID, PASID, PASID valid and group index, for last requests that find
  // the on-chip queue full. Only devices beyond their allocation get here, and a response that
  // finds these four full is lost.
  reg [45:0] response [0:3];
  reg [2:0]  response_write;
  reg [2:0]  response_read;

  wire response_full = (response_write[1:0] == response_read[1:0]) & (response_write[2] != response_read[2]);
  wire response_push = drop & in_data[37] & queue_full & ~response_full;
  wire response_pop;

  always @(posedge clk) begin
    if (!rst_n) begin
      response_write <= 3'd0;
      response_read  <= 3'd0;
    end else begin
      if (response_push)
        response_write <= response_write + 3'd1;
      if (response_pop)
        response_read <= response_read + 3'd1;
    end
  end

  always @(posedge clk) begin
    if (response_push)
      response[response_write[1:0]] <= {in_data[46:38], in_data[36], in_data[35:16], in_data[15:0]};
  end

  // AUTOMATIC RESPONSES OUT
  // A held response at the drain goes first, so that the drain to memory moves on.
  wire        held_ready     = (drain_state == DRAIN_SEND) & head_held;
  wire        response_ready = (response_write != response_read);
  wire [45:0] response_head  = response[response_read[1:0]];

  assign held_pop     = held_ready & pgr_ready;
  assign response_pop = response_ready & ~held_ready & pgr_ready;

  assign pgr_valid       = held_ready | response_ready;
  assign pgr_rid         = held_ready ? pw_data[15:0]  : response_head[15:0];
  assign pgr_pasid       = held_ready ? pw_data[35:16] : response_head[35:16];
  assign pgr_pasid_valid = held_ready ? pw_data[36]    : response_head[36];
  assign pgr_prgi        = held_ready ? pw_data[46:38] : response_head[45:37];

endmodule
