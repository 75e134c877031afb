// Switching activity of the block's nets for power analysis.
module figures_activity;

  string file_name;

  initial
    if ($value$plusargs("activity=%s", file_name)) begin
      $dumpfile(file_name);
      $dumpvars(1, crepe_ilf_tb.dut);
    end

  final $dumpflush;

endmodule

bind crepe_ilf_tb figures_activity activity ();
