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

  function automatic logic [A:0] from_gray(input logic [A:0] g);
    logic [A:0] b;
    b[A] = g[A];
    for (int i = A - 1; i >= 0; i--) b[i] = b[i+1] ^ g[i];
    return b;
  endfunction

  logic [WIDTH-1:0] memory [2**A];

  // pointers and their synchronizers take no reset. They are only cleared
  // by the close handshake, while the far side ignores them.
  // verilator lint_off PROCASSINIT
  logic [A:0] wr_bin = '0;
  logic [A:0] wr_gray = '0;
  logic [A:0] rd_bin = '0;
  logic [A:0] pop_bin = '0;
  logic [A:0] pop_gray = '0;
  logic [A:0] wr_gray_meta = '0, wr_gray_sync = '0;
  logic [A:0] pop_gray_meta = '0, pop_gray_sync = '0;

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

  logic [A:0] wr_used;
  logic       wr_push;

  assign wr_used  = wr_bin - from_gray(pop_gray_sync);
  assign wr_open  = (wr_state == W_OPEN);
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
    if (wr_state == W_CLOSING && ack_seen) begin
      wr_bin  <= '0;
      wr_gray <= '0;
    end else if (wr_push) begin
      wr_bin  <= wr_bin + 1'b1;
      wr_gray <= to_gray(wr_bin + 1'b1);
    end

  always_ff @(posedge wr_clk)
    if (wr_push) memory[wr_bin[A-1:0]] <= wr_data;

  // the close leaves one cycle after the state so that the final write
  // pointer is already on its way to the read side
  always_ff @(posedge wr_clk or negedge wr_rst_n)
    if (!wr_rst_n) close_request <= 1'b1;
    else           close_request <= (wr_state == W_CLOSING) || (wr_state == W_CLEARED);

  // read side
  always_ff @(posedge rd_clk) begin
    wr_gray_meta <= wr_gray;
    wr_gray_sync <= wr_gray_meta;
  end

  sync_bit #(.STAGES(2)) close_sync (
    .clk(rd_clk), .rst_n(1'b1), .d(close_request), .q(close_seen)
  );

  logic [A:0] wr_seen;
  logic       head_valid, fetch_enable, fetch, pop, drained;

  assign wr_seen      = from_gray(wr_gray_sync);
  assign fetch_enable = !rd_ack && !rd_request;
  assign pop          = head_valid && rd_ready;
  assign fetch        = fetch_enable && (rd_bin != wr_seen) && (!head_valid || pop);
  assign drained      = (rd_bin == wr_seen) && !head_valid && !rd_hold;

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
    if (fetch) rd_data <= memory[rd_bin[A-1:0]];

  always_ff @(posedge rd_clk or negedge rd_rst_n)
    if (!rd_rst_n) begin
      head_valid <= 1'b0;
      rd_open    <= 1'b0;
    end else begin
      if (rd_ack)     head_valid <= 1'b0;
      else if (fetch) head_valid <= 1'b1;
      else if (pop)   head_valid <= 1'b0;
      rd_open <= !close_seen && !rd_ack && !rd_request;
    end

  assign rd_valid = head_valid;
  assign rd_level = fetch_enable ? wr_seen - pop_bin : {{A{1'b0}}, head_valid};

endmodule
