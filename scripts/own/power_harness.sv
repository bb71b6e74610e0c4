`timescale 1ns / 1ps

module power_harness;

  dbf_tb bench ();

  real   from_ns;
  real   to_ns;
  string file;

  initial begin
    if ($value$plusargs("dump_from_ns=%f", from_ns) && $value$plusargs("dump_to_ns=%f", to_ns) &&
        $value$plusargs("dump_file=%s", file)) begin
      #(from_ns);
      $dumpfile(file);
      $dumpvars(0, bench.dut);
      #(to_ns - from_ns);
      $dumpflush;
      $display("POWER dumped %0.0f to %0.0f ns into %0s", from_ns, to_ns, file);
      $finish;
    end
  end

endmodule
