module async_fifo #(
  parameter int WIDTH      = 36,
  parameter int DEPTH_LOG2 = 9
) (
  input  logic                  wr_clk,
  input  logic                  wr_rst_n,
  input  logic                  wr_valid,
  input  logic [WIDTH-1:0]      wr_data,
  output logic                  wr_ready,
  output logic                  wr_open,
  output logic                  wr_held,

  input  logic                  rd_clk,
  input  logic                  rd_rst_n,
  output logic                  rd_valid,
  output logic [WIDTH-1:0]      rd_data,
  input  logic                  rd_ready,
  output logic                  rd_open,
  output logic [DEPTH_LOG2:0]   rd_level,
  input  logic                  rd_hold
);

  localparam int A = DEPTH_LOG2;

  function automatic logic [A:0] to_gray(input logic [A:0] b);
    return b ^ (b >> 1);
  endfunction

  // a gray pointer is decoded in two registered halves, because the decode
  // maps to a chain of one LUT per bit
  localparam int H = (A + 1) / 2;

  function automatic logic [A:0] decode_upper(input logic [A:0] g);
    logic [A:0] x;
    x = g;
    for (int i = A - 1; i >= H; i--) x[i] = x[i+1] ^ g[i];
    return x;
  endfunction

  function automatic logic [A:0] decode_lower(input logic [A:0] x);
    logic [A:0] b;
    b = x;
    for (int i = H - 1; i >= 0; i--) b[i] = b[i+1] ^ x[i];
    return b;
  endfunction

  logic [WIDTH-1:0] memory [2**A];

  // pointers and their synchronizers take no reset. They are only cleared
  // by the close handshake, while the far side ignores them.
  // verilator lint_off PROCASSINIT
  logic [A:0] wr_bin = '0;
  logic [A:0] wr_gray = '0;
  logic [A:0] wr_done = '0;
  logic       write_enable = 1'b0;
  logic [A:0] rd_bin = '0;
  logic [A:0] pop_bin = '0;
  logic [A:0] pop_gray = '0;
  logic [A:0] wr_gray_meta = '0, wr_gray_sync = '0;
  logic [A:0] pop_gray_meta = '0, pop_gray_sync = '0;
  logic [A:0] wr_seen = '0, pop_seen = '0;
  logic [A:0] wr_half = '0, pop_half = '0;

  logic close_request;   // wr to rd
  logic rd_request;      // rd to wr
  logic rd_ack = 1'b0;   // rd to wr
  // verilator lint_on PROCASSINIT
  logic close_seen, rd_request_seen, ack_seen;

  // write side
  typedef enum logic [1:0] {W_OPEN, W_CLOSING, W_CLEARED, W_REOPEN} wr_state_t;
  wr_state_t wr_state;

  always_ff @(posedge wr_clk) begin
    pop_gray_meta <= pop_gray;
    pop_gray_sync <= pop_gray_meta;
  end

  sync_bit #(.STAGES(2)) rd_request_sync (
    .clk(wr_clk), .rst_n(1'b1), .d(rd_request), .q(rd_request_seen)
  );
  sync_bit #(.STAGES(2)) ack_sync (
    .clk(wr_clk), .rst_n(1'b1), .d(rd_ack), .q(ack_seen)
  );

  // the two decode cycles only make the fifo look fuller
  logic [A:0] wr_used;
  logic       wr_push;

  always_ff @(posedge wr_clk) begin
    pop_half <= decode_upper(pop_gray_sync);
    pop_seen <= decode_lower(pop_half);
  end

  assign wr_used  = wr_bin - pop_seen;
  assign wr_open  = (wr_state == W_OPEN);
  // a read reset holds the fifo closed for as long as it lasts
  assign wr_held  = rd_request_seen;
  assign wr_ready = wr_open && !rd_request_seen && (wr_used[A] == 1'b0);
  assign wr_push  = wr_valid && wr_ready;

  always_ff @(posedge wr_clk or negedge wr_rst_n)
    if (!wr_rst_n) wr_state <= W_CLOSING;
    else
      case (wr_state)
        W_OPEN:    if (rd_request_seen) wr_state <= W_CLOSING;
        W_CLOSING: if (ack_seen) wr_state <= W_CLEARED;
        W_CLEARED: if (!rd_request_seen) wr_state <= W_REOPEN;
        W_REOPEN:
          if (!ack_seen) begin
            if (rd_request_seen) wr_state <= W_CLOSING;
            else                 wr_state <= W_OPEN;
          end
      endcase

  // the pointer keeps running through a write reset, so it is frozen and
  // then cleared by the handshake rather than by the reset
  always_ff @(posedge wr_clk)
    if (wr_state == W_CLOSING && ack_seen) wr_bin <= '0;
    else if (wr_push)                      wr_bin <= wr_bin + 1'b1;

  // writes are registered once before the block RAM, which may sit far from the
  // writer. the gray pointer follows the registered write, so the reader never
  // sees an entry before it is in the memory. a write reset lets an accepted
  // write finish
  logic [A-1:0]     write_address;
  logic [WIDTH-1:0] write_data;

  always_ff @(posedge wr_clk) write_enable <= wr_push;

  always_ff @(posedge wr_clk) begin
    write_address <= wr_bin[A-1:0];
    write_data    <= wr_data;
  end

  always_ff @(posedge wr_clk)
    if (write_enable) memory[write_address] <= write_data;

  always_ff @(posedge wr_clk)
    if (wr_state == W_CLOSING && ack_seen) begin
      wr_done <= '0;
      wr_gray <= '0;
    end else if (write_enable) begin
      wr_done <= wr_done + 1'b1;
      wr_gray <= to_gray(wr_done + 1'b1);
    end

  // the close leaves two cycles after the state so that the final write
  // pointer is already on its way to the read side
  logic close_pending;

  always_ff @(posedge wr_clk or negedge wr_rst_n)
    if (!wr_rst_n) begin
      close_pending <= 1'b1;
      close_request <= 1'b1;
    end else begin
      close_pending <= (wr_state == W_CLOSING) || (wr_state == W_CLEARED);
      close_request <= close_pending;
    end

  // read side
  always_ff @(posedge rd_clk) begin
    wr_gray_meta <= wr_gray;
    wr_gray_sync <= wr_gray_meta;
  end

  // A write reset raises the close at once, up to one write cycle before the
  // last accepted write is stored and its pointer leaves. Nine stages, five
  // more than the pointer and its decode, keep that pointer ahead of the close
  // while the write period is at most three read periods.
  sync_bit #(.STAGES(9)) close_sync (
    .clk(rd_clk), .rst_n(1'b1), .d(close_request), .q(close_seen)
  );

  logic       memory_valid, head_valid, fetch_enable, fetch, move, pop, drained;
  logic [WIDTH-1:0] memory_data;

  always_ff @(posedge rd_clk) begin
    wr_half <= decode_upper(wr_gray_sync);
    wr_seen <= decode_lower(wr_half);
  end

  // two prefetch stages, the block RAM read and a fabric register, so the
  // reader never sees the block RAM's clock-to-output delay
  assign fetch_enable = !rd_ack && !rd_request;
  assign pop          = head_valid && rd_ready;
  assign move         = memory_valid && (!head_valid || pop);
  assign fetch        = fetch_enable && (rd_bin != wr_seen) && (!memory_valid || move);
  assign drained      = (rd_bin == wr_seen) && !memory_valid && !head_valid && !rd_hold;

  // a read reset requests the close at once and holds it until the write
  // side has answered, so a short reset is never missed
  always_ff @(posedge rd_clk or negedge rd_rst_n)
    if (!rd_rst_n)       rd_request <= 1'b1;
    else if (close_seen) rd_request <= 1'b0;

  always_ff @(posedge rd_clk)
    rd_ack <= close_seen && (rd_ack || rd_request || drained);

  always_ff @(posedge rd_clk)
    if (rd_ack) begin
      rd_bin   <= '0;
      pop_bin  <= '0;
      pop_gray <= '0;
    end else begin
      if (fetch) rd_bin <= rd_bin + 1'b1;
      if (pop) begin
        pop_bin  <= pop_bin + 1'b1;
        pop_gray <= to_gray(pop_bin + 1'b1);
      end
    end

  always_ff @(posedge rd_clk)
    if (fetch) memory_data <= memory[rd_bin[A-1:0]];

  always_ff @(posedge rd_clk)
    if (move) rd_data <= memory_data;

  always_ff @(posedge rd_clk or negedge rd_rst_n)
    if (!rd_rst_n) begin
      memory_valid <= 1'b0;
      head_valid   <= 1'b0;
      rd_open      <= 1'b0;
    end else begin
      if (rd_ack)     memory_valid <= 1'b0;
      else if (fetch) memory_valid <= 1'b1;
      else if (move)  memory_valid <= 1'b0;
      if (rd_ack)     head_valid <= 1'b0;
      else if (move)  head_valid <= 1'b1;
      else if (pop)   head_valid <= 1'b0;
      rd_open <= !close_seen && !rd_ack && !rd_request;
    end

  assign rd_valid = head_valid;
  assign rd_level = fetch_enable ? wr_seen - pop_bin
                                 : (A + 1)'(head_valid) + (A + 1)'(memory_valid);

endmodule
