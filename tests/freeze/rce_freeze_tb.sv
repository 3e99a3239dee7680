`timescale 1ns/1ps

module rce_freeze_tb;

  rce_tb u_bench ();

  initial begin
    string path;

    if (!$value$plusargs("vcd=%s", path)) begin
      $display("FREEZE FAIL: no +vcd= file given");
      $finish;
    end
    $dumpfile(path);
    $dumpvars(0, u_bench.dut);
  end

endmodule
