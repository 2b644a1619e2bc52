// Activity dump around the top-level testbench

module orb_power_dump;

  string saif_path;
  real stop_ns;

  orb_tb bench ();

  // dump every net of the block from time zero
  initial begin
    if ($value$plusargs("saif=%s", saif_path)) begin
      $dumpfile(saif_path);
      $dumpvars(0, bench.dut);
    end
  end

  // End a prefix run at +stop_ns. The bench then reports an unfinished run,
  // which is expected here, since only the activity up to this time is used.
  initial begin
    if ($value$plusargs("stop_ns=%f", stop_ns)) begin
      #(stop_ns);
      $display("POWER prefix run stopped at %0.1f ns", $realtime);
      $finish;
    end
  end

endmodule
