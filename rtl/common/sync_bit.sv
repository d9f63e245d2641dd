module sync_bit #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  // power-up value stated for the chains whose reset is tied off
  // verilator lint_off PROCASSINIT
  logic [STAGES-1:0] chain = '0;
  // verilator lint_on PROCASSINIT

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) chain <= '0;
    else        chain <= {chain[STAGES-2:0], d};

  assign q = chain[STAGES-1];

endmodule
