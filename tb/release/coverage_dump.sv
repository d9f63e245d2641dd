// bound into the top so that the harness, which has no coverage call of its
// own, writes the counts when it calls final()
module coverage_dump;
  import "DPI-C" function void coverage_write();

  final coverage_write();
endmodule

bind deprec_top coverage_dump coverage_dump ();
