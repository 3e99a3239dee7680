`timescale 1ns/1ps

module scan_shift_tb;

  localparam int MAX_CYCLES = 65536;

  logic       clk = 0;
  logic       pclk = 0;
  logic [8:0] scan_in = '0;
  logic [8:0] scan_out;
  logic [8:0] pattern [0:MAX_CYCLES-1];
  int         cycles;
  int         result;
  string      pattern_file;
  string      result_file;

  // the functional inputs are held still, and both resets stay asserted as in a tester's shift
  rce dut (
    .clk(clk),
    .rst_n(1'b0),
    .pclk(pclk),
    .presetn(1'b0),
    .s_orig_tvalid(1'b0),
    .s_orig_tready(),
    .s_orig_tlast(1'b0),
    .s_orig_tdata(64'b0),
    .s_recon_tvalid(1'b0),
    .s_recon_tready(),
    .s_recon_tlast(1'b0),
    .s_recon_tdata(64'b0),
    .m_color_tvalid(),
    .m_color_tready(1'b0),
    .m_color_tlast(),
    .m_color_tdata(),
    .apb_paddr(12'b0),
    .apb_psel(1'b0),
    .apb_penable(1'b0),
    .apb_pwrite(1'b0),
    .apb_pwdata(32'b0),
    .apb_prdata(),
    .apb_pready(),
    .apb_pslverr(),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // both clocks at 10 ns and in phase; scan_in changes and scan_out is sampled at the falling edge
  initial begin
    if (!$value$plusargs("pattern=%s", pattern_file) || !$value$plusargs("result=%s", result_file) ||
        !$value$plusargs("cycles=%d", cycles)) begin
      $fatal(1, "scan_shift_tb needs +pattern=FILE +result=FILE +cycles=N");
    end
    if (cycles > MAX_CYCLES) begin
      $fatal(1, "at most %0d cycles", MAX_CYCLES);
    end
    $readmemb(pattern_file, pattern, 0, cycles - 1);
    result = $fopen(result_file, "w");
    for (int cycle = 0; cycle < cycles; cycle++) begin
      scan_in = pattern[cycle];
      #5.0;
      clk = 1;
      pclk = 1;
      #5.0;
      clk = 0;
      pclk = 0;
      $fwrite(result, "%b\n", scan_out);
    end
    $fclose(result);
    $finish;
  end

endmodule
