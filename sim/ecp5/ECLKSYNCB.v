`timescale 1ns / 1ps

// behavioural model after "ECP5 and ECP5-5G High-Speed I/O Interface", section
// "Edge Clock Synchronization (ECLKSYNC)". STOP is retimed on falling edges of
// ECLKI, so the output stops and restarts without a runt pulse two ECLKI cycles
// after STOP changes.
//
// An instance whose hierarchical name contains the text given with
// +ECLKSYNCB_LATE=<text> restarts one ECLKI cycle later than the others. This
// stands for two banks that sample the release of STOP on different edges.
module ECLKSYNCB (
  input  ECLKI,
  input  STOP,
  output ECLKO
);

  reg [2:0] stop_sync = 3'b111;
  reg late = 1'b0;
  reg enable;

  initial begin : options
    string pattern, name;
    name = $sformatf("%m");
    if ($value$plusargs("ECLKSYNCB_LATE=%s", pattern))
      for (int i = 0; i + pattern.len() <= name.len(); i++)
        if (name.substr(i, i + pattern.len() - 1) == pattern) late = 1'b1;
  end

  always @(negedge ECLKI) stop_sync <= {stop_sync[1:0], STOP};

  // the late option delays only the release, never the stop
  always @* enable = late ? !(stop_sync[1] || stop_sync[2]) : !stop_sync[1];

  reg gate = 1'b0;
  always @(ECLKI or enable) if (!ECLKI) gate = enable;

  assign ECLKO = ECLKI && gate;

endmodule
