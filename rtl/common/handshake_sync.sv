module handshake_sync #(
  parameter int WIDTH = 32
) (
  input  logic             src_clk,
  input  logic             src_rst_n,
  input  logic             src_valid,
  input  logic [WIDTH-1:0] src_data,
  output logic             src_ready,
  input  logic             dst_clk,
  input  logic             dst_rst_n,
  output logic             dst_valid,
  output logic [WIDTH-1:0] dst_data
);

  // request and acknowledge are toggles outside both resets, so a reset on
  // either side neither invents a transfer nor forgets one in flight. The
  // held word has no reset for the same reason, and dst_data has none
  // because it is only read with dst_valid.
  // verilator lint_off PROCASSINIT
  logic request = 1'b0;
  logic acknowledge = 1'b0;
  // verilator lint_on PROCASSINIT
  logic [WIDTH-1:0] held;
  logic ack_sync, req_sync;
  logic [2:0] src_primed, dst_primed;

  // source side
  sync_bit #(.STAGES(2)) ack_sync_bit (
    .clk(src_clk), .rst_n(src_rst_n), .d(acknowledge), .q(ack_sync)
  );

  always_ff @(posedge src_clk or negedge src_rst_n)
    if (!src_rst_n) src_primed <= '0;
    else            src_primed <= {src_primed[1:0], 1'b1};

  assign src_ready = src_primed[2] && (request == ack_sync);

  always_ff @(posedge src_clk)
    if (src_valid && src_ready) begin
      held    <= src_data;
      request <= !request;
    end

  // destination side
  sync_bit #(.STAGES(2)) req_sync_bit (
    .clk(dst_clk), .rst_n(dst_rst_n), .d(request), .q(req_sync)
  );

  always_ff @(posedge dst_clk or negedge dst_rst_n)
    if (!dst_rst_n) dst_primed <= '0;
    else            dst_primed <= {dst_primed[1:0], 1'b1};

  always_ff @(posedge dst_clk)
    if (dst_primed[2] && req_sync != acknowledge) acknowledge <= req_sync;

  always_ff @(posedge dst_clk or negedge dst_rst_n)
    if (!dst_rst_n) dst_valid <= 1'b0;
    else            dst_valid <= dst_primed[2] && req_sync != acknowledge;

  always_ff @(posedge dst_clk)
    if (dst_primed[2] && req_sync != acknowledge) dst_data <= held;

endmodule
