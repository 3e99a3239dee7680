`timescale 1ns/1ps

module stitched_faults_tb;

  localparam int MAX_CYCLES = 8192;

  logic        clk = 0;
  logic        pclk = 0;
  logic        scan_en = 1;
  logic [8:0]  scan_in = '0;
  logic [8:0]  scan_out;
  logic        s_orig_tready;
  logic        s_recon_tready;
  logic        m_color_tvalid;
  logic        m_color_tlast;
  logic [31:0] m_color_tdata;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic [11:0] vectors [0:MAX_CYCLES-1];
  int          cycles;
  int          site = 0;
  int          value = 0;
  int          result;
  string       vector_file;
  string       result_file;

  // the functional inputs are held still and both resets stay asserted, as in the scan check;
  // the flags take the core reset from rst_edge, a scan register, so the port does not decide them
  rce dut (
    .stuck_site(site[15:0]),
    .stuck_value(value[0]),
    .clk(clk),
    .rst_n(1'b0),
    .pclk(pclk),
    .presetn(1'b0),
    .s_orig_tvalid(1'b0),
    .s_orig_tready(s_orig_tready),
    .s_orig_tlast(1'b0),
    .s_orig_tdata(64'b0),
    .s_recon_tvalid(1'b0),
    .s_recon_tready(s_recon_tready),
    .s_recon_tlast(1'b0),
    .s_recon_tdata(64'b0),
    .m_color_tvalid(m_color_tvalid),
    .m_color_tready(1'b0),
    .m_color_tlast(m_color_tlast),
    .m_color_tdata(m_color_tdata),
    .apb_paddr(12'b0),
    .apb_psel(1'b0),
    .apb_penable(1'b0),
    .apb_pwrite(1'b0),
    .apb_pwdata(32'b0),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // a vector is {scan_en, clk pulse, pclk pulse, scan_in[8:0]}; inputs change and every output is
  // sampled while both clocks are low
  initial begin
    if (!$value$plusargs("vectors=%s", vector_file) || !$value$plusargs("result=%s", result_file) ||
        !$value$plusargs("cycles=%d", cycles)) begin
      $fatal(1, "stitched_faults_tb needs +vectors=FILE +result=FILE +cycles=N");
    end
    if (cycles > MAX_CYCLES) begin
      $fatal(1, "at most %0d cycles", MAX_CYCLES);
    end
    void'($value$plusargs("fault_site=%d", site));
    void'($value$plusargs("fault_value=%d", value));
    $readmemb(vector_file, vectors, 0, cycles - 1);
    result = $fopen(result_file, "w");
    for (int cycle = 0; cycle < cycles; cycle++) begin
      scan_en = vectors[cycle][11];
      scan_in = vectors[cycle][8:0];
      #5.0;
      clk = vectors[cycle][10];
      pclk = vectors[cycle][9];
      #5.0;
      clk = 0;
      pclk = 0;
      $fwrite(result, "%b\n", {scan_out, s_orig_tready, s_recon_tready, m_color_tvalid, m_color_tlast, m_color_tdata,
                               apb_prdata, apb_pready, apb_pslverr});
    end
    $fclose(result);
    $finish;
  end

endmodule
