// Activity of one window of the workload run

`timescale 1ns/1ps

module power_window;

  real from_ns;
  real to_ns;
  string file_name;

  // Count from the window's start and end the run at its end
  initial begin
    if ($value$plusargs("power_from_ns=%f", from_ns) && $value$plusargs("power_to_ns=%f", to_ns)
        && $value$plusargs("power_file=%s", file_name)) begin
      #(from_ns);
      $display("POWER window opens at %0.1f ns", $realtime);
      $dumpfile(file_name);
      $dumpvars(0, tb_top.dut);
      #(to_ns - from_ns);
      $display("POWER window closes at %0.1f ns", $realtime);
      $dumpflush;
      $finish;
    end
  end

endmodule
