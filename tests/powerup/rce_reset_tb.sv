`timescale 1ns/1ps

module rce_reset_tb;

  localparam real RESET_NS = 40.0;
  localparam int RESET_CLK_EDGES = 50;
  localparam int RESET_PCLK_EDGES = 4;
  localparam real WATCHDOG_NS = 20000.0;
  localparam int MAX_WORDS = 2048;
  localparam int MAX_CHUNKS = 16;

  // rst_n must hold the stream handshakes low from its third clk edge and presetn the APB
  // side from its second pclk edge, so these are the first sampled edges that must be quiet
  localparam int CORE_QUIET_EDGE = 4;
  localparam int APB_QUIET_EDGE = 3;

  // offsets in clk cycles from the setup cycle of a core access, which reach past the
  // return of its handshake to idle
  localparam int ACCESS_OFFSETS = 112;

  localparam logic [11:0] CTRL    = 12'h000;
  localparam logic [11:0] STATUS  = 12'h004;
  localparam logic [11:0] COMMAND = 12'h008;
  localparam logic [11:0] CHUNKS  = 12'h010;
  localparam logic [11:0] ERRORS  = 12'h014;
  localparam logic [11:0] LATENCY = 12'h018;
  localparam logic [11:0] CORE    = 12'h01C;
  localparam logic [11:0] PARAMS  = 12'h020;
  localparam logic [31:0] PARAMS_VALUE = 32'h0000_1410;

  // clocks and resets
  real     period_ns;
  real     pclk_phase_ns;
  logic    clk = 0;
  logic    pclk = 0;
  logic    rst_n = 0;
  logic    presetn = 0;
  longint  cycle = 0;
  string   kind;
  int      seed = 1;
  bit      omit_reset = 0;

  // design ports; from the quiet edge of a core reset on, the bench offers a beat of its own
  // on each input
  logic        offer_in_reset = 0;
  logic [63:0] offer_data = '0;
  logic        orig_valid;
  logic [63:0] orig_data;
  logic        orig_last;
  logic        recon_valid;
  logic [63:0] recon_data;
  logic        recon_last;
  logic        s_orig_tvalid;
  logic        s_orig_tready;
  logic        s_orig_tlast;
  logic [63:0] s_orig_tdata;
  logic        s_recon_tvalid;
  logic        s_recon_tready;
  logic        s_recon_tlast;
  logic [63:0] s_recon_tdata;
  logic        m_color_tvalid;
  logic        m_color_tready;
  logic        m_color_tlast;
  logic [31:0] m_color_tdata;
  logic [11:0] apb_paddr;
  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic [8:0]  scan_out;

  assign s_orig_tvalid = offer_in_reset | orig_valid;
  assign s_orig_tdata = offer_in_reset ? offer_data : orig_data;
  assign s_orig_tlast = offer_in_reset ? 1'b0 : orig_last;
  assign s_recon_tvalid = offer_in_reset | recon_valid;
  assign s_recon_tdata = offer_in_reset ? ~offer_data : recon_data;
  assign s_recon_tlast = offer_in_reset ? 1'b0 : recon_last;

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

  rce_stream_source u_orig (
    .clk(clk),
    .rst_n(rst_n),
    .cycle(cycle),
    .tvalid(orig_valid),
    .tdata(orig_data),
    .tlast(orig_last),
    .tready(s_orig_tready)
  );

  rce_stream_source u_recon (
    .clk(clk),
    .rst_n(rst_n),
    .cycle(cycle),
    .tvalid(recon_valid),
    .tdata(recon_data),
    .tlast(recon_last),
    .tready(s_recon_tready)
  );

  rce_color_sink u_sink (
    .clk(clk),
    .rst_n(rst_n),
    .cycle(cycle),
    .tvalid(m_color_tvalid),
    .tdata(m_color_tdata),
    .tlast(m_color_tlast),
    .tready(m_color_tready)
  );

  rce_apb_master u_apb (
    .pclk(pclk),
    .paddr(apb_paddr),
    .psel(apb_psel),
    .penable(apb_penable),
    .pwrite(apb_pwrite),
    .pwdata(apb_pwdata),
    .prdata(apb_prdata),
    .pready(apb_pready),
    .pslverr(apb_pslverr)
  );

  // clocks
  // pclk edges fall 4 ps past a 10 ps grid and clk edges on a 400 ps grid, so no pclk
  // edge meets a clk edge or a reset edge placed by clk
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.8;
    end
    forever begin
      #(period_ns / 2.0);
      clk = 1;
      #(period_ns / 2.0);
      clk = 0;
    end
  end

  function automatic real pclk_phase(int start);
    return 1.0 + real'((start * 7919) % 800) / 100.0 + 0.004;
  endfunction

  initial begin
    int start;

    start = 1;
    void'($value$plusargs("seed=%d", start));
    pclk_phase_ns = pclk_phase(start);
    #(pclk_phase_ns);
    forever begin
      pclk = 1;
      #5.0;
      pclk = 0;
      #5.0;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // errors
  int errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40) begin
      $display("BENCH FAIL at %0t: %s", $realtime, message);
    end
  endfunction

  function automatic int total_errors();
    return errors + u_sink.errors + u_apb.errors;
  endfunction

  // random state
  function automatic logic [127:0] deposit_draw();
    return {$urandom(), $urandom(), $urandom(), $urandom()};
  endfunction

  `include "rce_deposit.svh"

  // resets at exactly the minimum length, each edge counted while it is low
  longint  chunk_start = -1;
  int      core_edges = 0;
  int      apb_edges = 0;
  realtime core_fall_ns = 0.0;
  realtime apb_fall_ns = 0.0;
  realtime core_rise_ns = -1.0;
  realtime apb_rise_ns = -1.0;

  task automatic core_reset_fall();
    core_edges = 0;
    chunk_start = -1;
    core_fall_ns = $realtime;
    if (!omit_reset) begin
      rst_n = 0;
    end
  endtask

  task automatic apb_reset_fall();
    apb_edges = 0;
    apb_fall_ns = $realtime;
    if (!omit_reset) begin
      presetn = 0;
    end
    u_apb.abort();
  endtask

  task automatic core_reset_rise();
    #(core_fall_ns + RESET_NS - $realtime);
    if (!omit_reset && core_edges != RESET_CLK_EDGES) begin
      fail($sformatf("rst_n was low for %0d clk edges, not %0d", core_edges, RESET_CLK_EDGES));
    end
    rst_n = 1;
    core_rise_ns = $realtime;
  endtask

  task automatic apb_reset_rise();
    #(apb_fall_ns + RESET_NS - $realtime);
    if (!omit_reset && apb_edges != RESET_PCLK_EDGES) begin
      fail($sformatf("presetn was low for %0d pclk edges, not %0d", apb_edges, RESET_PCLK_EDGES));
    end
    presetn = 1;
    apb_rise_ns = $realtime;
  endtask

  // Without the reset, a drawn 1 in its synchronizer or in a region's copy would still
  // reset the design for a cycle or two, so the run that leaves the reset out sets them idle.
  task automatic core_reset_chain_idle();
    force dut.u_rst_sync.stage1 = 1'b0;
    force dut.u_rst_sync.stage2 = 1'b0;
    force dut.rst_load = 1'b0;
    force dut.rst_walk = 1'b0;
    force dut.rst_search = 1'b0;
    force dut.rst_blend = 1'b0;
    force dut.rst_edge = 1'b0;
    force dut.rst_out = 1'b0;
    release dut.u_rst_sync.stage1;
    release dut.u_rst_sync.stage2;
    release dut.rst_load;
    release dut.rst_walk;
    release dut.rst_search;
    release dut.rst_blend;
    release dut.rst_edge;
    release dut.rst_out;
  endtask

  task automatic apb_reset_chain_idle();
    force dut.u_rst_p_sync.stage1 = 1'b0;
    force dut.u_rst_p_sync.stage2 = 1'b0;
    release dut.u_rst_p_sync.stage1;
    release dut.u_rst_p_sync.stage2;
  endtask

  // ports in reset
  // The bench offers its own beat on both inputs from the quiet edge on, so a high TREADY
  // there would be a transfer. It offers none before, because a beat taken in the edges
  // before would start a chunk in the random state and wake the load region early. Each
  // edge is counted in the block that checks it, so that the count and the check never race.
  always @(posedge clk) begin
    if (!rst_n) begin
      core_edges++;
    end
    if (!rst_n && core_edges == CORE_QUIET_EDGE - 1) begin
      offer_in_reset <= 1;
    end
    if (!rst_n && core_edges >= CORE_QUIET_EDGE) begin
      if (s_orig_tready !== 1'b0 || s_recon_tready !== 1'b0) begin
        fail($sformatf("s_orig_tready %b, s_recon_tready %b at clk edge %0d of rst_n low", s_orig_tready,
                       s_recon_tready, core_edges));
      end
      if (m_color_tvalid !== 1'b0) begin
        fail($sformatf("m_color_tvalid %b at clk edge %0d of rst_n low", m_color_tvalid, core_edges));
      end
    end
  end

  always @(posedge pclk) begin
    if (!presetn) begin
      apb_edges++;
    end
    if (!presetn && apb_edges >= APB_QUIET_EDGE) begin
      if (apb_pready !== 1'b0 || apb_pslverr !== 1'b0) begin
        fail($sformatf("apb_pready %b, apb_pslverr %b at pclk edge %0d of presetn low", apb_pready, apb_pslverr,
                       apb_edges));
      end
    end
  end

  // known control outputs once the resets have acted
  bit known_check = 0;

  always @(posedge clk) begin
    if (known_check && rst_n && $isunknown({s_orig_tready, s_recon_tready, m_color_tvalid})) begin
      fail("a stream handshake output is unknown");
    end
  end

  always @(posedge pclk) begin
    if (known_check && presetn && $isunknown({apb_pready, apb_pslverr})) begin
      fail("apb_pready or apb_pslverr is unknown");
    end
    if (known_check && presetn && apb_pready === 1'b1 && !(apb_psel && apb_penable)) begin
      fail("apb_pready high outside an access cycle");
    end
  end

  // the first input beat after a reset is offered in the first clk cycle after rst_n rises
  int rise_edges = -1;

  always @(posedge clk) begin
    if (rst_n && core_rise_ns >= 0.0 && rise_edges >= 0 && rise_edges < 2) begin
      rise_edges++;
      if (rise_edges == 2 && (orig_valid !== 1'b1 || recon_valid !== 1'b1)) begin
        fail("no input beat offered in the first clk cycle after rst_n rose");
      end
    end
  end

  // chunks seen at the ports: input beats only while loading is allowed, and the latency
  // from the first input beat to the last output beat
  bit     load_allowed = 1;
  longint measured_latency = 0;
  int     chunks_done = 0;
  int     beats_in = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      if ((s_orig_tvalid && s_orig_tready) || (s_recon_tvalid && s_recon_tready)) begin
        beats_in++;
        if (!load_allowed) begin
          fail("an input beat was taken with the engine disabled and no chunk in progress");
        end
        if (chunk_start < 0) begin
          chunk_start = cycle;
        end
      end
      if (m_color_tvalid && m_color_tready && m_color_tlast) begin
        chunks_done++;
        measured_latency = cycle - chunk_start;
        chunk_start = -1;
      end
    end
  end

  // case files
  logic [64:0] orig_words [0:MAX_WORDS-1];
  logic [64:0] recon_words [0:MAX_WORDS-1];
  logic [32:0] expect_words [0:MAX_WORDS-1];
  logic [31:0] count_words [0:3];
  logic [32:0] chunk_words [0:MAX_CHUNKS-1];
  int          orig_first [MAX_CHUNKS];
  int          recon_first [MAX_CHUNKS];
  int          expect_first [MAX_CHUNKS];
  string       case_name;

  function automatic bit readable(string path);
    int fd;

    fd = $fopen(path, "r");
    if (fd == 0) begin
      return 0;
    end
    $fclose(fd);
    return 1;
  endfunction

  task automatic read_case(string name);
    string directory;
    int    orig_total;
    int    recon_total;
    int    expect_total;

    case_name = name;
    directory = {"tests/cases/", name};
    foreach (count_words[i]) begin
      count_words[i] = '0;
    end
    foreach (chunk_words[i]) begin
      chunk_words[i] = '0;
    end
    foreach (orig_words[i]) begin
      orig_words[i] = 'x;
      recon_words[i] = 'x;
      expect_words[i] = 'x;
    end
    foreach (orig_first[i]) begin
      orig_first[i] = 0;
      recon_first[i] = 0;
      expect_first[i] = 0;
    end
    for (int i = 0; i < 5; i++) begin
      string file;

      file = {directory, "/", i == 0 ? "counts" : i == 1 ? "chunks" : i == 2 ? "orig" : i == 3 ? "recon" : "expect",
              ".hex"};
      if (!readable(file)) begin
        fail($sformatf("case file %s missing", file));
        finish_run();
      end
    end
    $readmemh({directory, "/counts.hex"}, count_words);
    if (count_words[0] == 0 || count_words[0] > MAX_WORDS || count_words[1] == 0 || count_words[1] > MAX_WORDS ||
        count_words[2] == 0 || count_words[2] > MAX_WORDS || count_words[3] == 0 ||
        count_words[3] > MAX_CHUNKS) begin
      fail($sformatf("case %s: counts.hex out of range", name));
      finish_run();
    end
    $readmemh({directory, "/chunks.hex"}, chunk_words, 0, count_words[3] - 1);
    $readmemh({directory, "/orig.hex"}, orig_words, 0, count_words[0] - 1);
    $readmemh({directory, "/recon.hex"}, recon_words, 0, count_words[1] - 1);
    $readmemh({directory, "/expect.hex"}, expect_words, 0, count_words[2] - 1);

    // each chunk's lists close with tlast, and its expected beats are its kept points
    orig_total = 0;
    recon_total = 0;
    expect_total = 0;
    for (int k = 0; k < count_words[3]; k++) begin
      int orig_beats;
      int recon_beats;
      int kept;

      orig_beats = chunk_words[k][31:16];
      recon_beats = chunk_words[k][15:0];
      kept = recon_beats > 512 ? 512 : recon_beats;
      orig_first[k] = orig_total;
      recon_first[k] = recon_total;
      expect_first[k] = expect_total;
      orig_total += orig_beats;
      recon_total += recon_beats;
      expect_total += kept;
      if (orig_total > count_words[0] || recon_total > count_words[1] || expect_total > count_words[2] ||
          orig_words[orig_total - 1][64] !== 1'b1 || recon_words[recon_total - 1][64] !== 1'b1 ||
          expect_words[expect_total - 1][32] !== 1'b1) begin
        fail($sformatf("case %s: chunk %0d does not match its lists", name, k));
        finish_run();
      end
    end
    if (orig_total != count_words[0] || recon_total != count_words[1] || expect_total != count_words[2]) begin
      fail($sformatf("case %s: chunks.hex does not cover the lists", name));
      finish_run();
    end
  endtask

  function automatic int orig_beats(int k);
    return chunk_words[k][31:16];
  endfunction

  function automatic int recon_beats(int k);
    return chunk_words[k][15:0];
  endfunction

  function automatic void queue_chunk(int k);
    for (int i = 0; i < orig_beats(k); i++) begin
      u_orig.push(orig_words[orig_first[k] + i][63:0], orig_words[orig_first[k] + i][64]);
    end
    for (int i = 0; i < recon_beats(k); i++) begin
      u_recon.push(recon_words[recon_first[k] + i][63:0], recon_words[recon_first[k] + i][64]);
    end
    for (int i = 0; i < (recon_beats(k) > 512 ? 512 : recon_beats(k)); i++) begin
      u_sink.expect_beat(expect_words[expect_first[k] + i][31:0], expect_words[expect_first[k] + i][32]);
    end
  endfunction

  function automatic void flush_streams();
    u_orig.flush();
    u_recon.flush();
    u_sink.flush();
  endfunction

  task automatic wait_drained(int limit);
    int waited;

    waited = 0;
    while ((u_sink.expected.size() != 0 || u_orig.pending() != 0 || u_recon.pending() != 0) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit) begin
      fail($sformatf("chunk of %s not done after %0d cycles: %0d beats to come, %0d and %0d to send", case_name,
                     limit, u_sink.expected.size(), u_orig.pending(), u_recon.pending()));
    end
    repeat (4) @(posedge clk);
  endtask

  // APB
  task automatic access_checked(logic write, logic [11:0] address, logic [31:0] wdata, logic [31:0] mask,
                                logic [31:0] value, string where);
    logic [31:0] rdata;
    logic        error;

    u_apb.access(write, address, wdata, rdata, error);
    if (error !== 1'b0) begin
      fail($sformatf("%s: %s of %h ended with apb_pslverr %b", where, write ? "write" : "read", address, error));
    end else if (!write && (rdata & mask) !== (value & mask)) begin
      fail($sformatf("%s: read of %h gave %h, expected %h under mask %h", where, address, rdata, value, mask));
    end
  endtask

  task automatic wait_apb_idle(int limit);
    int waited;

    waited = 0;
    while (u_apb.busy && waited < limit) begin
      @(posedge pclk);
      waited++;
    end
    if (u_apb.busy) begin
      fail("an APB access did not end");
    end
  endtask

  // STATUS.core_in_reset follows rst_n through two pclk flops, so it may still be set for
  // the first reads after a core reset
  task automatic wait_core_out_of_reset(string where);
    logic [31:0] rdata;
    logic        error;

    for (int i = 0; i < 8; i++) begin
      u_apb.access(0, STATUS, 32'h0, rdata, error);
      if (error !== 1'b0) begin
        fail($sformatf("%s: STATUS read ended with apb_pslverr %b", where, error));
        return;
      end
      if (rdata[0] === 1'b0) begin
        if (rdata !== 32'h0) begin
          fail($sformatf("%s: STATUS read %h, expected 0 with the handshake idle", where, rdata));
        end
        return;
      end
    end
    fail($sformatf("%s: STATUS.core_in_reset still set after 8 reads", where));
  endtask

  // the access whose setup cycle is the first pclk cycle after the reset, checked against
  // what that cycle allows
  task automatic first_access(logic write, logic [11:0] address, logic [31:0] wdata, bit core_may_fail,
                              logic [31:0] value_a, logic [31:0] value_b, string where);
    logic [31:0] rdata;
    logic        error;
    realtime     rise_ns;

    rise_ns = kind == "apb" ? apb_rise_ns : core_rise_ns;
    u_apb.access(write, address, wdata, rdata, error);
    if (u_apb.setup_edge_ns < rise_ns || u_apb.setup_edge_ns > rise_ns + 10.0) begin
      fail($sformatf("%s: the first access began at %0t, not in the first pclk cycle after %0t", where,
                     u_apb.setup_edge_ns, rise_ns));
    end
    if (error === 1'b1 && core_may_fail) begin
      if (rdata !== 32'h0) begin
        fail($sformatf("%s: failed access to %h returned %h", where, address, rdata));
      end
    end else if (error !== 1'b0) begin
      fail($sformatf("%s: access to %h ended with apb_pslverr %b", where, address, error));
    end else if (!write && rdata !== value_a && rdata !== value_b) begin
      fail($sformatf("%s: read of %h gave %h, expected %h", where, address, rdata, value_a));
    end
    $display("first access after the reset: %s %h, pslverr %b, data %h, %0d waits", write ? "write" : "read",
             address, error, rdata, u_apb.last_waits);
  endtask

  // an access that lies in the core reset from its setup cycle on fails without effect
  task automatic access_in_core_reset();
    logic [31:0] rdata;
    logic        error;

    u_apb.access(0, CHUNKS, 32'h0, rdata, error);
    if (error !== 1'b1 || rdata !== 32'h0) begin
      fail($sformatf("a core read inside the core reset ended with apb_pslverr %b, data %h", error, rdata));
    end
    $display("CHECKED core access inside rst_n: pslverr %b", error);
  endtask

  // a core access in flight when a reset comes, at the start's offset into it; what the
  // random state makes of it is not judged, but it must end
  int access_offset;

  task automatic access_in_flight(logic write, logic [11:0] address, logic [31:0] wdata);
    logic [31:0] rdata;
    logic        error;

    u_apb.access(write, address, wdata, rdata, error);
  endtask

  task automatic start_access_and_wait(logic write, logic [11:0] address, logic [31:0] wdata);
    realtime started;

    started = $realtime;
    fork
      access_in_flight(write, address, wdata);
    join_none
    wait (u_apb.setup_edge_ns > started);
    repeat (access_offset) @(posedge clk);
  endtask

  // a reset falls between clk edges, and at least 1.5 ns after a pclk edge, so that every
  // access in flight and the one inside the reset end before it rises
  realtime pclk_edge_ns = 0.0;

  always @(posedge pclk) begin
    pclk_edge_ns = $realtime;
  end

  task automatic reset_point();
    @(negedge clk);
    #0.1;
    while ($realtime - pclk_edge_ns < 1.5) begin
      @(negedge clk);
      #0.1;
    end
  endtask

  task automatic power_up_from_unknown();
    #(RESET_NS);
    if (core_edges != RESET_CLK_EDGES || apb_edges != RESET_PCLK_EDGES) begin
      fail($sformatf("power-up reset held for %0d clk and %0d pclk edges", core_edges, apb_edges));
    end
    rst_n = 1;
    presetn = 1;
    offer_in_reset = 0;
    repeat (6) @(posedge pclk);
    known_check = 1;
  endtask

  task automatic run_first_chunk();
    access_checked(1, CTRL, 32'h1, 32'h0, 32'h0, "enable");
    read_case("small");
    queue_chunk(0);
    wait_drained(2000);
    access_checked(0, CHUNKS, 32'h0, 32'hffff_ffff, 32'h1, "before the reset");
  endtask

  // together, from the simulator's random start of every register, latch and SRAM word
  task automatic run_together();
    realtime rise_ns;

    if (omit_reset) begin
      rst_n = 1;
      presetn = 1;
    end
    offer_data = deposit_draw();
    core_edges = 0;
    apb_edges = 0;

    // the first chunk waits at the inputs from the first clk cycle after the reset
    read_case("small");
    queue_chunk(0);
    load_allowed = 0;
    rise_edges = 0;
    #(RESET_NS - $realtime);
    if (!omit_reset && (core_edges != RESET_CLK_EDGES || apb_edges != RESET_PCLK_EDGES)) begin
      fail($sformatf("the resets were low for %0d clk and %0d pclk edges", core_edges, apb_edges));
    end
    rst_n = 1;
    presetn = 1;
    offer_in_reset = 0;
    rise_ns = $realtime;
    core_rise_ns = rise_ns;
    apb_rise_ns = rise_ns;

    if (seed % 2 == 0) begin
      first_access(0, CHUNKS, 32'h0, 1, 32'h0, 32'h0, "together");
    end else begin
      first_access(0, CTRL, 32'h0, 0, 32'h0, 32'h0, "together");
    end
    wait_core_out_of_reset("together");
    known_check = 1;

    // reset values, with the engine off and the chunk still waiting
    access_checked(0, CTRL, 32'h0, 32'hffff_ffff, 32'h0, "together");
    access_checked(0, CHUNKS, 32'h0, 32'hffff_ffff, 32'h0, "together");
    access_checked(0, ERRORS, 32'h0, 32'hffff_ffff, 32'h0, "together");
    access_checked(0, LATENCY, 32'h0, 32'hffff_ffff, 32'h0, "together");
    access_checked(0, CORE, 32'h0, 32'hffff_ffff, 32'h0, "together");
    access_checked(0, PARAMS, 32'h0, 32'hffff_ffff, PARAMS_VALUE, "together");
    if (beats_in != 0 || u_sink.beats != 0) begin
      fail($sformatf("%0d input and %0d output beats before the engine was enabled", beats_in, u_sink.beats));
    end

    // the engine takes the waiting chunk once enabled
    load_allowed = 1;
    access_checked(1, CTRL, 32'h1, 32'h0, 32'h0, "enable");
    wait_drained(2000);
    access_checked(0, CHUNKS, 32'h0, 32'hffff_ffff, 32'h1, "after the chunk");
    access_checked(0, ERRORS, 32'h0, 32'hffff_ffff, 32'h0, "after the chunk");
    access_checked(0, LATENCY, 32'h0, 32'hffff_ffff, 32'(measured_latency), "after the chunk");
    access_checked(0, CORE, 32'h0, 32'hffff_ffff, 32'h2, "after the chunk");
  endtask

  // rst_n alone on a running block, with every register and SRAM word of clk drawn anew
  task automatic run_core();
    int delay;

    power_up_from_unknown();
    run_first_chunk();

    // a longer chunk in progress, with backpressure, and a core access in flight
    read_case("medium");
    u_sink.mode = u_sink.READY_RANDOM;
    u_sink.ready_percent = 70;
    queue_chunk(1);
    delay = $urandom_range(500);
    repeat (delay) @(posedge clk);
    case (seed % 3)
      0: start_access_and_wait(0, CHUNKS, 32'h0);
      1: start_access_and_wait(1, COMMAND, 32'h0);
      default: start_access_and_wait(1, COMMAND, 32'h1);
    endcase
    $display("rst_n falls %0d clk cycles into a core access, %0d cycles into the chunk, %0d beats in",
             access_offset, delay, beats_in);

    // the sink takes nothing in the edges in which the random state may still show, and is
    // ready from the quiet edge on, so that a high TVALID there would be a transfer
    u_sink.hold = 1;
    @(posedge clk);
    reset_point();
    offer_data = deposit_draw();
    core_reset_fall();
    deposit_clk_domain();
    if (omit_reset) begin
      core_reset_chain_idle();
    end
    fork
      begin
        @(posedge pclk);
        #2.0;
        if (!u_apb.busy) begin
          access_in_core_reset();
        end
      end
    join_none
    while (core_edges < CORE_QUIET_EDGE - 1) begin
      @(posedge clk);
    end
    #0.2;
    flush_streams();
    u_sink.hold = 0;
    u_sink.mode = u_sink.READY_ALWAYS;

    // the next chunk waits at the inputs, with one reconstructed beat so that it cannot end
    // before the counters are read
    read_case("small");
    queue_chunk(0);
    u_recon.credits = 1;
    rise_edges = 0;
    core_reset_rise();
    offer_in_reset = 0;
    if (u_apb.busy) begin
      fail("an APB access was still running when rst_n rose");
      wait_apb_idle(8);
    end
    if (seed % 2 == 0) begin
      first_access(0, CHUNKS, 32'h0, 1, 32'h0, 32'h0, "rst_n");
    end else begin
      first_access(1, COMMAND, 32'h1, 1, 32'h0, 32'h0, "rst_n");
    end
    wait_core_out_of_reset("rst_n");

    // rst_n clears the core's registers and leaves CTRL
    access_checked(0, CTRL, 32'h0, 32'hffff_ffff, 32'h1, "rst_n");
    access_checked(0, CHUNKS, 32'h0, 32'hffff_ffff, 32'h0, "rst_n");
    access_checked(0, ERRORS, 32'h0, 32'hffff_ffff, 32'h0, "rst_n");
    access_checked(0, LATENCY, 32'h0, 32'hffff_ffff, 32'h0, "rst_n");
    access_checked(0, CORE, 32'h0, 32'hffff_fffe, 32'h2, "rst_n");
    access_checked(0, PARAMS, 32'h0, 32'hffff_ffff, PARAMS_VALUE, "rst_n");

    // and the chunk offered at once goes through
    u_recon.credits = -1;
    wait_drained(2000);
    access_checked(0, CHUNKS, 32'h0, 32'hffff_ffff, 32'h1, "after the chunk");
    access_checked(0, ERRORS, 32'h0, 32'hffff_ffff, 32'h0, "after the chunk");
    access_checked(0, LATENCY, 32'h0, 32'hffff_ffff, 32'(measured_latency), "after the chunk");
    access_checked(0, CORE, 32'h0, 32'hffff_ffff, 32'h2, "after the chunk");
  endtask

  // presetn alone on a running block, with every register of pclk drawn anew
  logic        held;
  logic        held_write;
  logic [3:0]  held_addr;
  logic [31:0] held_wdata;

  task automatic run_apb();
    int     delay;
    int     kept;
    longint kept_latency;

    power_up_from_unknown();
    run_first_chunk();

    read_case("medium");
    u_sink.mode = u_sink.READY_RANDOM;
    u_sink.ready_percent = 70;
    queue_chunk(1);
    while (chunk_start < 0) begin
      @(posedge clk);
    end
    delay = $urandom_range(500);
    repeat (delay) @(posedge clk);
    if (seed % 2 == 0) begin
      start_access_and_wait(0, CHUNKS, 32'h0);
    end else begin
      start_access_and_wait(0, CORE, 32'h0);
    end
    $display("presetn falls %0d clk cycles into a core access, %0d cycles into the chunk, %0d beats in",
             access_offset, delay, beats_in);

    // The core can take a request up to two clk edges after req falls and reads its payload
    // then, so a draw that finds req high keeps the payload, which never changes under a
    // request that the core may see.
    reset_point();
    held = dut.u_apb.req;
    held_write = dut.u_apb.req_write;
    held_addr = dut.u_apb.req_addr;
    held_wdata = dut.u_apb.req_wdata;
    apb_reset_fall();
    deposit_pclk_domain();
    if (omit_reset) begin
      apb_reset_chain_idle();
    end
    if (held === 1'b1) begin
      force dut.u_apb.req_write = held_write;
      force dut.u_apb.req_addr = held_addr;
      force dut.u_apb.req_wdata = held_wdata;
      release dut.u_apb.req_write;
      release dut.u_apb.req_addr;
      release dut.u_apb.req_wdata;
    end
    wait_apb_idle(3);
    apb_reset_rise();

    // the first access waits for the APB side to leave reset; the core is not in reset
    kept = chunks_done;
    if (seed % 2 == 0) begin
      first_access(0, CTRL, 32'h0, 0, 32'h0, 32'h0, "presetn");
    end else begin
      first_access(0, CHUNKS, 32'h0, 0, 32'(kept), 32'(kept + 1), "presetn");
    end
    access_checked(0, CTRL, 32'h0, 32'hffff_ffff, 32'h0, "presetn");
    access_checked(0, STATUS, 32'h0, 32'hffff_ffff, 32'h0, "presetn");

    // the chunk in progress ends, the counters keep their counts, and the next chunk waits
    // for the engine to be enabled
    wait_drained(4000);
    load_allowed = 0;
    kept_latency = measured_latency;
    read_case("small");
    queue_chunk(0);
    repeat (200) @(posedge clk);
    access_checked(0, CHUNKS, 32'h0, 32'hffff_ffff, 32'(chunks_done), "presetn");
    access_checked(0, ERRORS, 32'h0, 32'hffff_ffff, 32'h0, "presetn");
    access_checked(0, LATENCY, 32'h0, 32'hffff_ffff, 32'(kept_latency), "presetn");
    access_checked(0, CORE, 32'h0, 32'hffff_ffff, 32'h0, "presetn");
    access_checked(0, PARAMS, 32'h0, 32'hffff_ffff, PARAMS_VALUE, "presetn");
    if (chunks_done != 2) begin
      fail($sformatf("%0d chunks done, expected 2", chunks_done));
    end

    load_allowed = 1;
    access_checked(1, CTRL, 32'h1, 32'h0, 32'h0, "enable");
    wait_drained(2000);
    access_checked(0, CHUNKS, 32'h0, 32'hffff_ffff, 32'h3, "after the chunk");
    access_checked(0, LATENCY, 32'h0, 32'hffff_ffff, 32'(measured_latency), "after the chunk");
    access_checked(0, CORE, 32'h0, 32'hffff_ffff, 32'h2, "after the chunk");
  endtask

  // end of run
  bit finished = 0;

  task automatic finish_run();
    if (finished) begin
      wait (1'b0);
    end
    finished = 1;
    $display("%s start %0d: %0d chunks, %0d output beats, %0d APB accesses, %0d clk cycles", kind, seed,
             chunks_done, u_sink.beats, u_apb.accesses, cycle);
    if (total_errors() == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", total_errors());
      $display("BENCH FAIL");
    end
    $finish;
    wait (1'b0);
  endtask

  initial begin
    #(WATCHDOG_NS);
    fail("watchdog: the start did not finish");
    finish_run();
  end

  initial begin
    if (!$value$plusargs("kind=%s", kind)) begin
      kind = "";
    end
    void'($value$plusargs("seed=%d", seed));
    omit_reset = $test$plusargs("omit_reset");
    process::self().srandom(seed);
    access_offset = seed % ACCESS_OFFSETS;
    $timeformat(-9, 3, " ns", 0);
    $display("kind %s, seed %0d, pclk phase %0.3f ns%s", kind, seed, pclk_phase(seed),
             omit_reset ? ", reset omitted" : "");
    case (kind)
      "together": run_together();
      "core":     run_core();
      "apb":      run_apb();
      default: begin
        fail($sformatf("unknown kind '%s'", kind));
      end
    endcase
    finish_run();
  end

endmodule
