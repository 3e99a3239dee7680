module rce_handshake_proof;

  // one step is half a clk period in the specified clocks; the bad-input jobs change
  // the step and the lengths below
  parameter CLK_HALF = 1;
  parameter PCLK_PERIOD_MIN = 22;
  parameter PCLK_PERIOD_MAX = 26;
  parameter PCLK_HIGH = 13;
  parameter RESET_CLK_EDGES = 50;
  parameter RESET_PCLK_EDGES = 4;

  // 0: power-up, both resets low from the first step and the design in any state
  // 1: the design in any state with a consistent APB side, and a reset that starts at
  //    the first step and ends at the earliest after its minimum length
  parameter START = 0;

  // 0 leaves out the handshake assertion, for the induction on the APB side alone
  parameter CHECK_HANDSHAKE = 1;

  // 1 or 2 asserts instead that a scenario is never completed, so that a failure shows it
  // within the depth: 1 a core access, a core reset inside the next one and a core access
  // after it, 2 a core access waiting as the core half leaves the watched reset
  parameter REACH = 0;

  // core clock
  // clk moves on even steps only, every CLK_HALF steps
  reg [7:0] clk_age = 8'd0;
  reg       clk = 1'b1;
  wire      clk_rise;

  assign clk_rise = (clk_age == CLK_HALF - 1) & ~clk;

  always @($global_clock) begin
    if (clk_age == CLK_HALF - 1) begin
      clk_age <= 8'd0;
      clk <= ~clk;
    end else begin
      clk_age <= clk_age + 8'd1;
    end
  end

  // APB clock
  // pclk rises on odd steps only, so it never shares a step with a rising clk edge, and
  // each period takes any even length from PCLK_PERIOD_MIN to PCLK_PERIOD_MAX steps
  reg [7:0] pclk_age;
  reg       pclk;
  wire      pclk_choice = $anyseq;
  wire      pclk_rise;

  always @* begin
    if ($initstate) begin
      assume (pclk_age[0] == 1'b1);
      assume (pclk_age < PCLK_PERIOD_MAX);
      assume (pclk == (pclk_age < PCLK_HIGH));
    end
  end

  assign pclk_rise = pclk_age[0] & ((pclk_age + 8'd1 >= PCLK_PERIOD_MAX) | ((pclk_age + 8'd1 >= PCLK_PERIOD_MIN) & pclk_choice));

  always @($global_clock) begin
    if (pclk_rise) begin
      pclk_age <= 8'd0;
      pclk <= 1'b1;
    end else begin
      pclk_age <= pclk_age + 8'd1;
      pclk <= pclk_age + 8'd1 < PCLK_HIGH;
    end
  end

  // resets
  // a reset may rise once RESET_CLK_EDGES rising clk edges and RESET_PCLK_EDGES rising
  // pclk edges have sampled it low, and may fall at any step
  reg       rst_n;
  reg       presetn;
  reg [6:0] rst_n_clk;
  reg [3:0] rst_n_pclk;
  reg [6:0] presetn_clk;
  reg [3:0] presetn_pclk;
  wire      rst_n_choice = $anyseq;
  wire      presetn_choice = $anyseq;
  wire [6:0] rst_n_clk_next;
  wire [3:0] rst_n_pclk_next;
  wire [6:0] presetn_clk_next;
  wire [3:0] presetn_pclk_next;

  assign rst_n_clk_next = rst_n_clk + ((clk_rise & (rst_n_clk < RESET_CLK_EDGES)) ? 7'd1 : 7'd0);
  assign rst_n_pclk_next = rst_n_pclk + ((pclk_rise & (rst_n_pclk < RESET_PCLK_EDGES)) ? 4'd1 : 4'd0);
  assign presetn_clk_next = presetn_clk + ((clk_rise & (presetn_clk < RESET_CLK_EDGES)) ? 7'd1 : 7'd0);
  assign presetn_pclk_next = presetn_pclk + ((pclk_rise & (presetn_pclk < RESET_PCLK_EDGES)) ? 4'd1 : 4'd0);

  always @($global_clock) begin
    if (rst_n) begin
      rst_n <= rst_n_choice;
      rst_n_clk <= 7'd0;
      rst_n_pclk <= 4'd0;
    end else begin
      rst_n <= rst_n_choice & (rst_n_clk_next >= RESET_CLK_EDGES) & (rst_n_pclk_next >= RESET_PCLK_EDGES);
      rst_n_clk <= rst_n_clk_next;
      rst_n_pclk <= rst_n_pclk_next;
    end

    if (presetn) begin
      presetn <= presetn_choice;
      presetn_clk <= 7'd0;
      presetn_pclk <= 4'd0;
    end else begin
      presetn <= presetn_choice & (presetn_clk_next >= RESET_CLK_EDGES) & (presetn_pclk_next >= RESET_PCLK_EDGES);
      presetn_clk <= presetn_clk_next;
      presetn_pclk <= presetn_pclk_next;
    end
  end

  // the reset whose end is watched: both at power-up, one of them otherwise
  wire watch_rst_n = $anyconst;
  wire watch_presetn = $anyconst;

  always @* begin
    if ($initstate) begin
      assume (rst_n_clk <= RESET_CLK_EDGES);
      assume (rst_n_pclk <= RESET_PCLK_EDGES);
      assume (presetn_clk <= RESET_CLK_EDGES);
      assume (presetn_pclk <= RESET_PCLK_EDGES);
      if (START == 0) begin
        assume (watch_rst_n & watch_presetn);
      end else begin
        assume (watch_rst_n ^ watch_presetn);
      end
      if (watch_rst_n) begin
        assume (!rst_n && rst_n_clk == 7'd0 && rst_n_pclk == 4'd0);
      end
      if (watch_presetn) begin
        assume (!presetn && presetn_clk == 7'd0 && presetn_pclk == 4'd0);
      end
    end
  end

  // APB master
  // free in address, direction, data and timing, but legal: setup, then access until
  // pready, with the request held still; while presetn is low it may also drop a
  // transfer
  reg        apb_psel;
  reg        apb_penable;
  reg        apb_pwrite;
  reg [11:0] apb_paddr;
  reg [31:0] apb_pwdata;
  wire       apb_pready;
  wire       apb_pslverr;
  wire [31:0] apb_prdata;
  wire       start_choice = $anyseq;
  wire       abort_choice = $anyseq;
  wire       write_choice = $anyseq;
  wire [11:0] addr_choice = $anyseq;
  wire [31:0] data_choice = $anyseq;

  always @(posedge pclk) begin
    if (!presetn & abort_choice) begin
      apb_psel <= 1'b0;
      apb_penable <= 1'b0;
    end else if (!apb_psel | (apb_penable & apb_pready)) begin
      apb_psel <= start_choice;
      apb_penable <= 1'b0;
      apb_pwrite <= write_choice;
      apb_paddr <= addr_choice;
      apb_pwdata <= data_choice;
    end else begin
      apb_penable <= 1'b1;
    end
  end

  rce dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .s_orig_tvalid(1'b0),
    .s_orig_tready(),
    .s_orig_tdata(64'd0),
    .s_orig_tlast(1'b0),
    .s_recon_tvalid(1'b0),
    .s_recon_tready(),
    .s_recon_tdata(64'd0),
    .s_recon_tlast(1'b0),
    .m_color_tvalid(),
    .m_color_tready(1'b1),
    .m_color_tdata(),
    .m_color_tlast(),
    .apb_paddr(apb_paddr),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(1'b0),
    .scan_in(9'd0),
    .scan_out()
  );

  // design signals, connected by the proof script after flattening
  wire       armed;
  wire       req_sync;
  wire       ack;
  wire       any_rst;
  wire       req;
  wire [1:0] state;
  wire       rst_p;

  localparam REQUEST = 2'd2;

  // the APB side holds req high exactly in REQUEST once it has been reset
  reg apb_was_reset = 1'b0;

  always @(posedge pclk) begin
    if (rst_p) begin
      apb_was_reset <= 1'b1;
    end
  end

  always @* begin
    if (apb_was_reset) begin
      assert (req == (state == REQUEST));
    end
    if ($initstate && START != 0) begin
      assume (req == (state == REQUEST));
    end
  end

  // the watched reset has risen since the first step
  reg rst_n_seen = 1'b0;
  reg presetn_seen = 1'b0;

  always @($global_clock) begin
    rst_n_seen <= rst_n_seen | rst_n;
    presetn_seen <= presetn_seen | presetn;
  end

  always @* begin
    if (REACH == 0 && CHECK_HANDSHAKE && (rst_n_seen | !watch_rst_n) && (presetn_seen | !watch_presetn)) begin
      assert (!(~armed & req_sync & ~ack & ~any_rst));
    end
  end

  // power-up resets the APB side before presetn first rises
  always @* begin
    if (REACH == 0 && CHECK_HANDSHAKE && START == 0 && presetn_seen) begin
      assert (apb_was_reset);
    end
  end

  // scenarios
  wire core_access;
  wire core_done;
  reg  access_done = 1'b0;
  reg  reset_in_access = 1'b0;
  reg  access_after = 1'b0;
  reg  any_rst_before;

  assign core_access = apb_psel & (apb_paddr[11:6] == 6'd0) & (apb_paddr[1:0] == 2'd0) &
                       ((apb_paddr[5:2] == 4'h2) | (apb_paddr[5:2] == 4'h4) | (apb_paddr[5:2] == 4'h5) |
                        (apb_paddr[5:2] == 4'h6) | (apb_paddr[5:2] == 4'h7));
  assign core_done = core_access & apb_penable & apb_pready & ~apb_pslverr;

  always @(posedge pclk) begin
    if (rst_n_seen & presetn_seen & core_done) begin
      access_done <= 1'b1;
      if (reset_in_access & rst_n) begin
        access_after <= 1'b1;
      end
    end
  end

  always @($global_clock) begin
    if (access_done & core_access & rst_n & ~rst_n_choice) begin
      reset_in_access <= 1'b1;
    end
    any_rst_before <= any_rst;
  end

  always @* begin
    if (REACH == 1) begin
      assert (!access_after);
    end
    if (REACH == 2 && (rst_n_seen | !watch_rst_n) && (presetn_seen | !watch_presetn)) begin
      assert (!(any_rst_before & ~any_rst & core_access));
    end
  end

endmodule
