`timescale 1ns/1ps

module power_window;

  real   from_ns;
  real   to_ns;
  string activity_file;

  initial begin
    if ($value$plusargs("window_from_ns=%f", from_ns)) begin
      if (!$value$plusargs("window_to_ns=%f", to_ns) || !$value$plusargs("activity=%s", activity_file) ||
          to_ns <= from_ns) begin
        $fatal(1, "power_window needs +window_from_ns, a later +window_to_ns and +activity=FILE");
      end
      #(from_ns);
      $dumpfile(activity_file);
      $dumpvars(0, rce_tb.dut);
      #(to_ns - from_ns);
      $display("POWER WINDOW %0.3f %0.3f", from_ns, $realtime);
      $finish;
    end
  end

endmodule
