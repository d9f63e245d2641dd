// the synthesized netlist is flat, so the probes of tb/top/deprec_bench.sv
// have nothing to reach; this wrapper keeps its pins and writes an empty log
module deprec_bench (
  input  logic        ref_clk,
  input  logic        reset_n,

  input  logic        spi_sck,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        irq_n,

  input  logic        rx_clk,
  input  logic [11:0] rx_data,

  output logic        tx_clk,
  output logic [11:0] tx_data,

  input  logic [2:0]  bench_wait,
  output logic        bench_release
);

  deprec_top dut (.*);

  assign bench_release = 1'b0;

  int log_file = 0;
  string log_name;

  initial
    if ($value$plusargs("bench_log=%s", log_name)) begin
      log_file = $fopen(log_name, "w");
      if (log_file == 0) $fatal(1, "bench: cannot write %s", log_name);
      $fwrite(log_file, "netlist\n");
      $fflush(log_file);
    end

endmodule
