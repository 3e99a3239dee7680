`timescale 1ns/1ps

module rce_xcheck_tb;

  localparam real RESET_NS = 40.0;

  logic        clk = 0;
  logic        pclk = 0;
  logic        rst_n = 0;
  logic        presetn = 0;
  logic        s_orig_tvalid = 0;
  logic        s_orig_tready;
  logic        s_orig_tlast = 0;
  logic [63:0] s_orig_tdata = '0;
  logic        s_recon_tvalid = 0;
  logic        s_recon_tready;
  logic        s_recon_tlast = 0;
  logic [63:0] s_recon_tdata = '0;
  logic        m_color_tvalid;
  logic        m_color_tready = 1;
  logic        m_color_tlast;
  logic [31:0] m_color_tdata;
  logic [11:0] apb_paddr = '0;
  logic        apb_psel = 0;
  logic        apb_penable = 0;
  logic        apb_pwrite = 0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic [8:0]  scan_out;

  int errors = 0;
  int checked_cycles = 0;
  int color_beats = 0;
  bit core_checks = 0;
  bit apb_checks = 0;

  rce dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .s_orig_tvalid(s_orig_tvalid),
    .s_orig_tready(s_orig_tready),
    .s_orig_tlast(s_orig_tlast),
    .s_orig_tdata(s_orig_tdata),
    .s_recon_tvalid(s_recon_tvalid),
    .s_recon_tready(s_recon_tready),
    .s_recon_tlast(s_recon_tlast),
    .s_recon_tdata(s_recon_tdata),
    .m_color_tvalid(m_color_tvalid),
    .m_color_tready(m_color_tready),
    .m_color_tlast(m_color_tlast),
    .m_color_tdata(m_color_tdata),
    .apb_paddr(apb_paddr),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(1'b0),
    .scan_in(9'b0),
    .scan_out(scan_out)
  );

  initial begin
    forever begin
      #0.4;
      clk = 1;
      #0.4;
      clk = 0;
    end
  end

  initial begin
    #3.3137;
    forever begin
      pclk = 1;
      #5.0;
      pclk = 0;
      #5.0;
    end
  end

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("XCHECK FAIL at %0t: %s", $realtime, message);
    end
  endfunction

  // control outputs on clk
  always @(posedge clk) begin
    if (core_checks) begin
      checked_cycles++;
      if ($isunknown({s_orig_tready, s_recon_tready, m_color_tvalid})) begin
        fail($sformatf("stream handshake unknown: s_orig_tready %b s_recon_tready %b m_color_tvalid %b",
                       s_orig_tready, s_recon_tready, m_color_tvalid));
      end
      if (m_color_tvalid === 1'b1 && $isunknown({m_color_tlast, m_color_tdata})) begin
        fail($sformatf("m_color_tlast %b or m_color_tdata %h unknown with m_color_tvalid", m_color_tlast,
                       m_color_tdata));
      end
      if (m_color_tvalid === 1'b1 && m_color_tready) begin
        color_beats++;
      end
    end
  end

  // control outputs on pclk
  always @(posedge pclk) begin
    if (apb_checks) begin
      if ($isunknown({apb_pready, apb_pslverr})) begin
        fail($sformatf("apb_pready %b or apb_pslverr %b unknown", apb_pready, apb_pslverr));
      end
      if (apb_psel && apb_penable && apb_pready === 1'b1 && $isunknown(apb_prdata)) begin
        fail($sformatf("apb_prdata %h unknown in a completing access to %h", apb_prdata, apb_paddr));
      end
    end
  end

  task automatic apb_access(logic write, logic [11:0] address, logic [31:0] data);
    int waits;

    @(posedge pclk);
    #1;
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(posedge pclk);
    #1;
    apb_penable = 1;
    waits = 0;
    do begin
      @(posedge pclk);
      waits++;
    end while (apb_pready !== 1'b1 && waits < 64);
    if (waits >= 64) begin
      fail($sformatf("no apb_pready at %h", address));
    end
    #1;
    apb_psel = 0;
    apb_penable = 0;
  endtask

  task automatic send(bit orig, logic [63:0] data, logic last);
    @(posedge clk);
    #0.05;
    if (orig) begin
      s_orig_tvalid = 1;
      s_orig_tdata = data;
      s_orig_tlast = last;
    end else begin
      s_recon_tvalid = 1;
      s_recon_tdata = data;
      s_recon_tlast = last;
    end
    do begin
      @(posedge clk);
    end while ((orig ? s_orig_tready : s_recon_tready) !== 1'b1);
    #0.05;
    s_orig_tvalid = 0;
    s_recon_tvalid = 0;
  endtask

  initial begin
    $timeformat(-9, 3, " ns", 0);

    // both resets at the minimum length, from an unknown state
    #(RESET_NS);
    rst_n = 1;
    presetn = 1;
    core_checks = 1;
    apb_checks = 1;

    // every readable register, then a two-point chunk
    apb_access(0, 12'h020, 32'h0);
    apb_access(0, 12'h004, 32'h0);
    apb_access(0, 12'h000, 32'h0);
    apb_access(0, 12'h01C, 32'h0);
    apb_access(0, 12'h010, 32'h0);
    apb_access(0, 12'h014, 32'h0);
    apb_access(0, 12'h018, 32'h0);
    apb_access(0, 12'h00C, 32'h0);
    apb_access(1, 12'h000, 32'h1);
    repeat (10) @(posedge clk);
    send(1, 64'h003d_9014_0000_2100, 0);
    send(1, 64'h00b4_29f4_0000_2102, 1);
    send(0, 64'h0000_0000_0000_2101, 0);
    send(0, 64'h0000_0000_0000_2103, 1);
    repeat (300) @(posedge clk);
    if (color_beats != 2) begin
      fail($sformatf("%0d color beats, expected 2", color_beats));
    end
    apb_access(0, 12'h010, 32'h0);

    // the core reset alone, from a running state
    @(posedge clk);
    #0.3;
    rst_n = 0;
    #(RESET_NS);
    rst_n = 1;
    repeat (8) @(posedge pclk);
    apb_access(0, 12'h01C, 32'h0);

    $display("%0d clk cycles checked, %0d color beats", checked_cycles, color_beats);
    if (errors == 0 && checked_cycles > 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL");
      $fatal(1, "unknown control outputs after reset");
    end
    $finish;
  end

  initial begin
    #20000;
    $display("XCHECK FAIL: watchdog");
    $fatal(1, "watchdog");
  end

endmodule
