`timescale 1ns/1ps

module rce_tb;

  localparam int MAX_BEATS = 16384;
  localparam int MAX_CHUNKS = 64;
  localparam int MAX_POINTS = 512;
  localparam int LATENCY_BOUND = 1650;
  localparam int LONG_CHUNK = 1 << 14;
  localparam int SATURATED = 65535;

  // offsets in clk cycles from the setup cycle of a core access, which reach past the
  // return of its handshake to idle
  localparam int SWEEP_OFFSETS = 112;
  localparam real RESET_NS = 40.0;
  localparam real WATCHDOG_NS = 60000.0;
  localparam real LONG_WATCHDOG_NS = 120000.0;
  localparam real SWEEP_WATCHDOG_NS = 400000.0;

  // the stream handshakes must be low from the third clk edge after rst_n falls, so the
  // value sampled at the fourth edge is the first one checked
  localparam int RESET_GRACE = 4;

  localparam logic [11:0] CTRL    = 12'h000;
  localparam logic [11:0] STATUS  = 12'h004;
  localparam logic [11:0] COMMAND = 12'h008;
  localparam logic [11:0] CHUNKS  = 12'h010;
  localparam logic [11:0] ERRORS  = 12'h014;
  localparam logic [11:0] LATENCY = 12'h018;
  localparam logic [11:0] CORE    = 12'h01C;
  localparam logic [11:0] PARAMS  = 12'h020;

  // the cases are generated for this W, since the windows decide the expected beats
  localparam int W = 16;
  localparam int S = W + 4;
  localparam int HALF = W / 2;

  // clocks and resets
  real    period_ns;
  real    pclk_phase_ns;
  logic   clk = 0;
  logic   pclk = 0;
  logic   rst_n = 0;
  logic   presetn = 0;
  longint cycle = 0;
  string  test;
  string  case_root;
  int     seed = 1;

  // design ports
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
    .tvalid(s_orig_tvalid),
    .tdata(s_orig_tdata),
    .tlast(s_orig_tlast),
    .tready(s_orig_tready)
  );

  rce_stream_source u_recon (
    .clk(clk),
    .rst_n(rst_n),
    .cycle(cycle),
    .tvalid(s_recon_tvalid),
    .tdata(s_recon_tdata),
    .tlast(s_recon_tlast),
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

  // clock generation
  initial begin
    int period_ps;
    int high_ps;

    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.943;
    end
    period_ps = int'(period_ns * 1000.0);
    high_ps = period_ps / 2;
    forever begin
      #(real'(period_ps - high_ps) / 1000.0);
      clk = 1;
      #(real'(high_ps) / 1000.0);
      clk = 0;
    end
  end

  // pclk starts at an odd offset, so its edges walk across the clk cycle
  initial begin
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    pclk_phase_ns = 2.0 + real'((seed * 7919) % 7000) / 1000.0 + 0.0137;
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

  // the long runs get a longer watchdog
  initial begin
    string name;
    real   limit_ns;

    limit_ns = WATCHDOG_NS;
    if ($value$plusargs("test=%s", name)) begin
      if (name == "latency_saturation") begin
        limit_ns = LONG_WATCHDOG_NS;
      end else if (name == "reset_sweep") begin
        limit_ns = SWEEP_WATCHDOG_NS;
      end
    end
    #(limit_ns);
    fail("watchdog: the test did not finish");
    finish_run();
  end

  // case files
  logic [64:0] orig_words [0:MAX_BEATS-1];
  logic [64:0] recon_words [0:MAX_BEATS-1];
  logic [32:0] expect_words [0:MAX_BEATS-1];
  logic [31:0] count_words [0:3];
  logic [32:0] chunk_words [0:MAX_CHUNKS-1];
  int          orig_start [MAX_CHUNKS];
  int          orig_length [MAX_CHUNKS];
  int          recon_start [MAX_CHUNKS];
  int          recon_length [MAX_CHUNKS];
  int          expect_start [MAX_CHUNKS];
  int          expect_length [MAX_CHUNKS];
  bit          chunk_full [MAX_CHUNKS];
  int          case_chunks = 0;
  string       case_name;

  function automatic bit file_present(string path);
    int fd;

    fd = $fopen(path, "r");
    if (fd == 0) begin
      return 0;
    end
    $fclose(fd);
    return 1;
  endfunction

  task automatic split_packets(string file, int words, ref logic [64:0] stream [0:MAX_BEATS-1],
                               ref int starts [MAX_CHUNKS], ref int lengths [MAX_CHUNKS], output int packets);
    int begin_word;

    packets = 0;
    begin_word = 0;
    for (int i = 0; i < words; i++) begin
      if (stream[i][64]) begin
        if (packets < MAX_CHUNKS) begin
          starts[packets] = begin_word;
          lengths[packets] = i + 1 - begin_word;
        end
        packets++;
        begin_word = i + 1;
      end
    end
    if (begin_word != words) begin
      fail($sformatf("%s/%s ends without tlast", case_name, file));
    end
  endtask

  task automatic load_case(string name);
    string directory;
    int    orig_packets;
    int    recon_packets;
    int    packets;
    logic [64:0] widened [0:MAX_BEATS-1];

    case_name = name;
    directory = {case_root, "/", name};
    foreach (count_words[i]) begin
      count_words[i] = '0;
    end
    foreach (chunk_words[i]) begin
      chunk_words[i] = '0;
    end
    foreach (expect_words[i]) begin
      expect_words[i] = '0;
    end
    foreach (orig_words[i]) begin
      orig_words[i] = '0;
      recon_words[i] = '0;
    end
    foreach (orig_start[i]) begin
      orig_length[i] = 0;
      recon_length[i] = 0;
      expect_length[i] = 0;
    end
    foreach (widened[i]) begin
      widened[i] = '0;
    end
    case_chunks = 0;

    // every file must be there, since a missing one would only shorten the run
    if (!file_present({directory, "/orig.hex"}) || !file_present({directory, "/recon.hex"}) ||
        !file_present({directory, "/expect.hex"}) || !file_present({directory, "/counts.hex"}) ||
        !file_present({directory, "/chunks.hex"})) begin
      fail($sformatf("case %s: a case file is missing in %s", name, directory));
      finish_run();
    end
    $readmemh({directory, "/counts.hex"}, count_words);
    if (count_words[0] == 0 || count_words[0] > MAX_BEATS || count_words[1] == 0 ||
        count_words[1] > MAX_BEATS || count_words[2] == 0 || count_words[2] > MAX_BEATS ||
        count_words[3] == 0 || count_words[3] > MAX_CHUNKS) begin
      fail($sformatf("case %s: counts.hex out of range", name));
      finish_run();
    end
    $readmemh({directory, "/orig.hex"}, orig_words, 0, count_words[0] - 1);
    $readmemh({directory, "/recon.hex"}, recon_words, 0, count_words[1] - 1);
    $readmemh({directory, "/expect.hex"}, expect_words, 0, count_words[2] - 1);
    $readmemh({directory, "/chunks.hex"}, chunk_words, 0, count_words[3] - 1);

    split_packets("orig.hex", count_words[0], orig_words, orig_start, orig_length, orig_packets);
    split_packets("recon.hex", count_words[1], recon_words, recon_start, recon_length, recon_packets);
    for (int i = 0; i < count_words[2]; i++) begin
      widened[i] = {expect_words[i][32], 32'b0, expect_words[i][31:0]};
    end
    split_packets("expect.hex", count_words[2], widened, expect_start, expect_length, packets);
    case_chunks = count_words[3];
    if (orig_packets != case_chunks || recon_packets != case_chunks || packets != case_chunks) begin
      fail($sformatf("case %s: %0d chunks, but %0d, %0d and %0d packets", name, case_chunks,
                     orig_packets, recon_packets, packets));
      finish_run();
    end
    for (int k = 0; k < case_chunks; k++) begin
      int kept_recon;

      kept_recon = recon_length[k] > MAX_POINTS ? MAX_POINTS : recon_length[k];
      chunk_full[k] = chunk_words[k][32];
      if (chunk_words[k][31:16] != orig_length[k] || chunk_words[k][15:0] != recon_length[k] ||
          expect_length[k] != kept_recon ||
          chunk_full[k] != (orig_length[k] == MAX_POINTS && recon_length[k] == MAX_POINTS)) begin
        fail($sformatf("case %s: chunk %0d does not match chunks.hex", name, k));
        finish_run();
      end
    end
    $display("case %s: %0d chunks", name, case_chunks);
  endtask

  // chunk tracking
  bit     track_full [$];
  bit     track_timed [$];
  int     track_overlength [$];
  logic [1:0] track_sources [$];
  int     track_number [$];
  int     chunks_done = 0;
  int     expect_chunks = 0;
  int     expect_errors = 0;
  bit     expect_orig_over = 0;
  bit     expect_recon_over = 0;
  longint last_latency = -1;
  longint worst_full_latency = -1;
  int     timed_chunks = 0;
  bit     timing_on = 1;
  real    first_input_ns = -1.0;
  real    last_output_ns = -1.0;
  bit     engine_on = 0;
  bit     chunk_open = 0;
  bit     maybe_cleared = 0;

  task automatic queue_chunk(int k);
    for (int i = 0; i < orig_length[k]; i++) begin
      u_orig.push(orig_words[orig_start[k] + i][63:0], orig_words[orig_start[k] + i][64]);
    end
    for (int i = 0; i < recon_length[k]; i++) begin
      u_recon.push(recon_words[recon_start[k] + i][63:0], recon_words[recon_start[k] + i][64]);
    end
    for (int i = 0; i < expect_length[k]; i++) begin
      u_sink.expect_beat(expect_words[expect_start[k] + i][31:0], expect_words[expect_start[k] + i][32]);
    end
    track_full.push_back(chunk_full[k]);
    track_timed.push_back(chunk_full[k] && timing_on);
    track_overlength.push_back(int'(orig_length[k] > MAX_POINTS) + int'(recon_length[k] > MAX_POINTS));
    track_sources.push_back({recon_length[k] > MAX_POINTS, orig_length[k] > MAX_POINTS});
    track_number.push_back(k);
  endtask

  function automatic void flush_all();
    u_orig.flush();
    u_recon.flush();
    u_sink.flush();
    track_full.delete();
    track_timed.delete();
    track_overlength.delete();
    track_sources.delete();
    track_number.delete();
  endfunction

  // CORE[3:2] as expected, the overlength flags of the reconstructed and the originals stream
  function automatic logic [31:0] flag_bits();
    return {28'd0, expect_recon_over, expect_orig_over, 2'b00};
  endfunction

  // a clear_counters or a core reset, which also clears the flags
  function automatic void counters_cleared(longint latency);
    expect_chunks = 0;
    expect_errors = 0;
    expect_orig_over = 0;
    expect_recon_over = 0;
    last_latency = latency;
  endfunction

  // completed chunks and their latency
  always @(posedge clk) begin
    #0.2;
    if ((s_orig_tvalid && s_orig_tready) || (s_recon_tvalid && s_recon_tready)) begin
      if (first_input_ns < 0.0) begin
        first_input_ns = $realtime - 0.2;
      end
    end
    while (u_sink.last_cycles.size() != 0) begin
      longint     end_cycle;
      longint     start_cycle;
      logic [1:0] sources;

      end_cycle = u_sink.last_cycles.pop_front();
      last_output_ns = $realtime - 0.2;
      if (track_full.size() == 0 || u_orig.packet_starts.size() == 0 || u_recon.packet_starts.size() == 0) begin
        fail("a chunk ended that the bench had not started");
      end else begin
        start_cycle = u_orig.packet_starts.pop_front();
        if (u_recon.packet_starts[0] < start_cycle) begin
          start_cycle = u_recon.packet_starts[0];
        end
        void'(u_recon.packet_starts.pop_front());
        last_latency = end_cycle - start_cycle;
        chunks_done++;
        expect_chunks++;
        expect_errors += track_overlength.pop_front();
        if (expect_errors > SATURATED) begin
          expect_errors = SATURATED;
        end
        sources = track_sources.pop_front();
        expect_orig_over |= sources[0];
        expect_recon_over |= sources[1];
        $display("chunk %0d of %s done at %0t, %0d cycles", track_number.pop_front(), case_name, $realtime,
                 last_latency);
        if (track_full.pop_front()) begin
          if (track_timed.pop_front()) begin
            timed_chunks++;
            if (last_latency > worst_full_latency) begin
              worst_full_latency = last_latency;
            end
            if (last_latency > LATENCY_BOUND) begin
              fail($sformatf("full chunk took %0d cycles, over %0d", last_latency, LATENCY_BOUND));
            end
          end
        end else begin
          void'(track_timed.pop_front());
        end
      end
    end
  end

  // ports in reset
  int reset_edges = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_edges++;
      if (reset_edges >= RESET_GRACE) begin
        if (s_orig_tready !== 1'b0 || s_recon_tready !== 1'b0) begin
          fail("s_*_tready is not low in core reset");
        end
        if (m_color_tvalid !== 1'b0) begin
          fail("m_color_tvalid is not low in core reset");
        end
      end
    end else begin
      reset_edges = 0;
    end
  end

  // a list closed by its tlast keeps its TREADY low until the chunk is done, and the
  // next chunk takes no beat before that
  bit orig_closed = 0;
  bit recon_closed = 0;
  bit reopened = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      orig_closed = 0;
      recon_closed = 0;
      reopened = 0;
    end else begin
      if (((orig_closed && s_orig_tready !== 1'b0) || (recon_closed && s_recon_tready !== 1'b0)) && !reopened) begin
        fail($sformatf("s_orig_tready %b, s_recon_tready %b after tlast, before the chunk is done",
                       s_orig_tready, s_recon_tready));
        reopened = 1;
      end
      if (m_color_tvalid && m_color_tready && m_color_tlast) begin
        orig_closed = 0;
        recon_closed = 0;
        reopened = 0;
      end
      if (s_orig_tvalid && s_orig_tready && s_orig_tlast) begin
        orig_closed = 1;
      end
      if (s_recon_tvalid && s_recon_tready && s_recon_tlast) begin
        recon_closed = 1;
      end
    end
  end

  // cycle in which each stream's list had its 513th beat accepted, the first beat dropped
  int     orig_list_beats = 0;
  int     recon_list_beats = 0;
  longint orig_drop_cycle = -1;
  longint recon_drop_cycle = -1;

  always @(posedge clk) begin
    if (!rst_n) begin
      orig_list_beats = 0;
      recon_list_beats = 0;
    end else begin
      if (s_orig_tvalid && s_orig_tready) begin
        orig_list_beats++;
        if (orig_list_beats == MAX_POINTS + 1) begin
          orig_drop_cycle = cycle;
        end
        if (s_orig_tlast) begin
          orig_list_beats = 0;
        end
      end
      if (s_recon_tvalid && s_recon_tready) begin
        recon_list_beats++;
        if (recon_list_beats == MAX_POINTS + 1) begin
          recon_drop_cycle = cycle;
        end
        if (s_recon_tlast) begin
          recon_list_beats = 0;
        end
      end
    end
  end

  // known control outputs once both resets have acted
  bit x_check = 0;

  always @(posedge clk) begin
    if (x_check && rst_n) begin
      if ($isunknown({s_orig_tready, s_recon_tready, m_color_tvalid})) begin
        fail("a stream handshake output is unknown");
      end else if (m_color_tvalid && $isunknown({m_color_tdata, m_color_tlast})) begin
        fail("m_color_tdata or m_color_tlast is unknown with m_color_tvalid high");
      end
    end
  end

  // the APB side is in reset from the second pclk edge after presetn falls, and a slave
  // in reset completes no transfer
  int apb_reset_edges = 0;

  always @(posedge pclk) begin
    if (!presetn) begin
      apb_reset_edges++;
      if (x_check && apb_reset_edges >= 3 && apb_pready !== 1'b0) begin
        fail("apb_pready is not low in APB reset");
      end
    end else begin
      apb_reset_edges = 0;
    end
  end

  always @(posedge pclk) begin
    if (x_check && presetn && apb_psel && apb_penable) begin
      if ($isunknown({apb_pready, apb_pslverr})) begin
        fail("apb_pready or apb_pslverr is unknown in an access");
      end
    end
    // a master in reset has dropped its select and ignores the slave, whose own reset
    // follows through a synchronizer
    if (x_check && presetn && apb_pready === 1'b1 && !(apb_psel && apb_penable)) begin
      fail("apb_pready high outside an access cycle");
    end
    if (x_check && apb_pslverr === 1'b1 && apb_pready !== 1'b1) begin
      fail("apb_pslverr high with apb_pready low");
    end
    if (x_check && apb_psel && apb_penable && apb_pready === 1'b1 && apb_pslverr === 1'b1 &&
        apb_prdata !== 32'h0) begin
      fail($sformatf("apb_prdata %h with apb_pslverr, not zero", apb_prdata));
    end
  end

  // helpers
  task automatic clocks(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic apb_write(logic [11:0] address, logic [31:0] data, logic expect_error);
    logic [31:0] rdata;
    logic        error;

    u_apb.access(1, address, data, rdata, error);
    if (error !== expect_error) begin
      fail($sformatf("write %h to %h: pslverr %b, expected %b", data, address, error, expect_error));
    end
  endtask

  task automatic apb_read(logic [11:0] address, logic [31:0] mask, logic [31:0] value, logic expect_error);
    logic [31:0] rdata;
    logic        error;

    u_apb.access(0, address, 32'b0, rdata, error);
    if (error !== expect_error) begin
      fail($sformatf("read of %h: pslverr %b, expected %b", address, error, expect_error));
    end else if (!expect_error && (rdata & mask) !== (value & mask)) begin
      fail($sformatf("read of %h gave %h, expected %h under mask %h", address, rdata, value, mask));
    end
  endtask

  task automatic apb_read_data(logic [11:0] address, logic [31:0] mask, logic [31:0] value,
                               output logic [31:0] rdata);
    logic error;

    u_apb.access(0, address, 32'b0, rdata, error);
    if (error !== 1'b0) begin
      fail($sformatf("read of %h: pslverr %b, expected 0", address, error));
    end else if ((rdata & mask) !== (value & mask)) begin
      fail($sformatf("read of %h gave %h, expected %h under mask %h", address, rdata, value, mask));
    end
  endtask

  // from the first core reset on, CORE[3:2] is 0 exactly when ERRORS is 0
  function automatic void check_invariant(logic [31:0] errors_read, logic [31:0] core_read, string where);
    if ((errors_read[15:0] != 16'd0) !== (core_read[3:2] != 2'b00)) begin
      fail($sformatf("%s: ERRORS %0d with CORE[3:2] %b", where, errors_read[15:0], core_read[3:2]));
    end
  endfunction

  task automatic check_counters();
    logic [31:0] errors_read;
    logic [31:0] core_read;

    apb_read(CHUNKS, 32'hffff_ffff, expect_chunks, 0);
    apb_read_data(ERRORS, 32'hffff_ffff, expect_errors, errors_read);
    apb_read_data(CORE, 32'hc, flag_bits(), core_read);
    check_invariant(errors_read, core_read, "counters");
    if (last_latency >= 0) begin
      apb_read(LATENCY, 32'hffff_ffff, core_value(LATENCY), 0);
    end
  endtask

  task automatic wait_drained(int limit);
    int waited;

    waited = 0;
    while ((u_sink.expected.size() != 0 || u_orig.pending() != 0 || u_recon.pending() != 0 ||
            track_full.size() != 0) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit) begin
      fail($sformatf("chunks not done after %0d cycles: %0d beats to come, %0d and %0d to send",
                     limit, u_sink.expected.size(), u_orig.pending(), u_recon.pending()));
    end
    clocks(2);
  endtask

  task automatic run_chunk(int k, int limit);
    queue_chunk(k);
    wait_drained(limit);
  endtask

  task automatic wait_accepted(bit orig, int count, int limit);
    int waited;

    waited = 0;
    while ((orig ? u_orig.accepted : u_recon.accepted) < count && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit) begin
      fail($sformatf("%s stream stuck at %0d beats", orig ? "originals" : "reconstructed",
                     orig ? u_orig.accepted : u_recon.accepted));
    end
  endtask

  task automatic clear_gaps();
    for (int i = 0; i < 1024; i++) begin
      u_orig.gap_before[i] = 0;
      u_recon.gap_before[i] = 0;
    end
    u_orig.gap_percent = 0;
    u_recon.gap_percent = 0;
  endtask

  // resets, each at the minimum length and starting a little after a clock edge
  real reset_start_ns;

  task automatic core_reset_begin();
    @(posedge clk);
    #0.3;
    rst_n = 0;
    reset_start_ns = $realtime;
  endtask

  // once the ports have gone quiet, the aborted chunk leaves every queue, and the
  // counters start again from zero
  task automatic core_reset_flush();
    repeat (RESET_GRACE) @(posedge clk);
    #0.3;
    flush_all();
    counters_cleared(-1);
  endtask

  task automatic reset_end_wait();
    if (reset_start_ns + RESET_NS > $realtime) begin
      #(reset_start_ns + RESET_NS - $realtime);
    end
  endtask

  task automatic apb_reset_begin();
    @(posedge pclk);
    #3.3;
    presetn = 0;
    reset_start_ns = $realtime;
    u_apb.abort();
  endtask

  task automatic enable_engine();
    apb_write(CTRL, 32'h1, 0);
    apb_read(CTRL, 32'h1, 32'h1, 0);
    engine_on = 1;
  endtask

  task automatic power_up();
    rst_n = 0;
    presetn = 0;
    #(RESET_NS + 20.0);
    rst_n = 1;
    presetn = 1;
    clocks(4);
    x_check = 1;
    // the pclk view of the core reset needs a few pclk cycles to clear
    repeat (4) @(posedge pclk);
  endtask

  // runs
  task automatic test_workload();
    load_case("workload");
    for (int k = 0; k < case_chunks; k++) begin
      queue_chunk(k);
    end
    wait_drained(40000);
    if (timed_chunks == 0) begin
      fail("the workload holds no full chunk");
    end
    $display("FIGURE busy_start_ns %0.3f", first_input_ns);
    $display("FIGURE busy_end_ns %0.3f", last_output_ns);
    check_counters();
    apb_read(CORE, 32'hf, 32'h2 | flag_bits(), 0);
  endtask

  task automatic test_idle();
    real idle_start;

    load_case("small");
    apb_read(CORE, 32'hf, 32'h2 | flag_bits(), 0);
    repeat (20) @(posedge clk);
    idle_start = $realtime;
    repeat (1000) begin
      @(posedge clk);
      if (m_color_tvalid !== 1'b0) begin
        fail("m_color_tvalid rose with no chunk");
      end
      if (s_orig_tready !== 1'b1 || s_recon_tready !== 1'b1) begin
        fail("a loader is not ready between chunks with the engine enabled");
      end
    end
    $display("FIGURE idle_start_ns %0.3f", idle_start);
    $display("FIGURE idle_end_ns %0.3f", $realtime);
    run_chunk(0, 4000);
    check_counters();
  endtask

  task automatic test_backpressure();
    longint start_cycle;

    load_case("medium");

    // random ready
    u_sink.mode = u_sink.READY_RANDOM;
    u_sink.ready_percent = 40;
    run_chunk(0, 8000);

    // ready only after valid
    u_sink.mode = u_sink.READY_AFTER_VALID;
    run_chunk(1, 8000);

    // ready low through load and walk, and held until the chunk is LONG_CHUNK cycles old,
    // so that LATENCY needs its bit 14
    u_sink.mode = u_sink.READY_ALWAYS;
    u_sink.hold = 1;
    u_sink.first_valid_cycle = -1;
    queue_chunk(2);
    while (u_sink.first_valid_cycle < 0) begin
      @(posedge clk);
    end
    start_cycle = u_orig.packet_starts[0] < u_recon.packet_starts[0] ? u_orig.packet_starts[0] :
                  u_recon.packet_starts[0];
    while (cycle < start_cycle + LONG_CHUNK) begin
      @(posedge clk);
    end
    u_sink.hold = 0;
    wait_drained(8000);
    if (last_latency < LONG_CHUNK) begin
      fail($sformatf("the held chunk took %0d cycles, less than %0d", last_latency, LONG_CHUNK));
    end
    apb_read(LATENCY, 32'hffff_ffff, last_latency, 0);

    // random ready again, on short chunks back to back
    load_case("small");
    u_sink.mode = u_sink.READY_RANDOM;
    u_sink.ready_percent = 70;
    queue_chunk(0);
    queue_chunk(1);
    queue_chunk(0);
    wait_drained(4000);
    check_counters();
  endtask

  task automatic test_gaps();
    load_case("medium");

    // a gap after every beat
    for (int i = 1; i < 1024; i++) begin
      u_orig.gap_before[i] = 1;
      u_recon.gap_before[i] = 1;
    end
    run_chunk(1, 8000);

    // a gap every 32 beats
    clear_gaps();
    for (int i = 32; i < 1024; i += 32) begin
      u_orig.gap_before[i] = 3;
      u_recon.gap_before[i] = 3;
    end
    run_chunk(0, 8000);

    // gaps at the phase boundaries: the second beat, the walk start, the last beat of
    // each list and between chunks
    clear_gaps();
    u_orig.gap_before[0] = 5;
    u_recon.gap_before[0] = 7;
    u_orig.gap_before[1] = 2;
    for (int i = HALF; i <= HALF + 8; i++) begin
      u_orig.gap_before[i] = 1;
      u_recon.gap_before[i + 1] = 2;
    end
    u_orig.gap_before[orig_length[2] - 1] = 4;
    u_recon.gap_before[recon_length[2] - 1] = 6;
    u_orig.gap_before[orig_length[0] - 1] = 3;
    u_recon.gap_before[recon_length[0] - 1] = 3;
    queue_chunk(2);
    queue_chunk(0);
    wait_drained(12000);

    // random gaps on one list only
    clear_gaps();
    u_recon.gap_percent = 15;
    u_recon.gap_max = 6;
    run_chunk(1, 8000);
    clear_gaps();
    check_counters();
  endtask

  task automatic test_onesided();
    load_case("mixed");

    // all originals first, then the reconstructed points
    u_recon.pause = 1;
    queue_chunk(0);
    wait_accepted(1, orig_length[0], 4000);
    clocks(20);
    u_recon.pause = 0;
    wait_drained(4000);

    // the reverse, with a long reconstructed list
    u_orig.pause = 1;
    queue_chunk(3);
    wait_accepted(0, u_recon.accepted + recon_length[3], 4000);
    clocks(20);
    u_orig.pause = 0;
    wait_drained(4000);

    // single beats in turn, each held until taken
    load_case("small");
    for (int k = 0; k < 2; k++) begin
      int orig_target;
      int recon_target;
      int turns;

      u_orig.credits = 0;
      u_recon.credits = 0;
      orig_target = u_orig.accepted;
      recon_target = u_recon.accepted;
      queue_chunk(k);
      turns = orig_length[k] > recon_length[k] ? orig_length[k] : recon_length[k];
      for (int i = 0; i < turns; i++) begin
        if (k == 1 && i < recon_length[k]) begin
          recon_target++;
          u_recon.credits = 1;
          wait_accepted(0, recon_target, 200);
        end
        if (i < orig_length[k]) begin
          orig_target++;
          u_orig.credits = 1;
          wait_accepted(1, orig_target, 200);
        end
        if (k == 0 && i < recon_length[k]) begin
          recon_target++;
          u_recon.credits = 1;
          wait_accepted(0, recon_target, 200);
        end
      end
      u_orig.credits = -1;
      u_recon.credits = -1;
      wait_drained(4000);
    end
    check_counters();
  endtask

  // a core access in the first pclk cycle after a core reset may still see the reset and
  // fail, or it may complete, but it must end
  task automatic access_after_core_reset(bit write);
    logic [31:0] rdata;
    logic        error;

    u_apb.access(write, write ? COMMAND : CHUNKS, 32'h1, rdata, error);
    if (!write && error === 1'b0 && rdata[15:0] !== 16'h0) begin
      fail($sformatf("CHUNKS read %h right after a core reset", rdata));
    end
    $display("access after core reset: pslverr %b after %0d waits", error, u_apb.last_waits);
  endtask

  task automatic command_in_core_reset();
    logic [31:0] rdata;
    logic        error;

    u_apb.access(1, COMMAND, 32'h1, rdata, error);
    if (error !== 1'b1) begin
      fail("a command during core reset completed without pslverr");
    end
  endtask

  task automatic wait_apb_idle();
    while (u_apb.busy) begin
      @(posedge pclk);
    end
  endtask

  // mid-walk means both lists are in and no output beat has left, so the chunk must be
  // one whose lists do not interleave and whose walk runs on long after the load
  task automatic wait_mid_walk(int delay);
    int beats;

    beats = u_sink.beats;
    while (u_orig.pending() != 0 || u_recon.pending() != 0) begin
      @(posedge clk);
    end
    clocks(delay);
    if (u_sink.beats != beats || m_color_tvalid) begin
      fail("the mid-walk reset came after the first output beat");
    end
  endtask

  // mid-blend, with a beat waiting in the output skid
  task automatic wait_mid_blend(int k);
    while (u_sink.expected.size() > expect_length[k] - 40) begin
      @(posedge clk);
    end
    while (!(m_color_tvalid && !m_color_tready)) begin
      @(posedge clk);
    end
  endtask

  task automatic test_reset_core();
    load_case("medium");

    // mid-load, with a command inside the reset
    queue_chunk(0);
    wait_accepted(1, 100, 4000);
    core_reset_begin();
    fork
      command_in_core_reset();
    join_none
    core_reset_flush();
    queue_chunk(1);
    reset_end_wait();
    rst_n = 1;
    wait_apb_idle();
    wait_drained(8000);
    check_counters();

    // mid-walk, with a status read in the first pclk cycle after
    load_case("saturated");
    queue_chunk(1);
    wait_mid_walk(200);
    core_reset_begin();
    core_reset_flush();
    load_case("medium");
    queue_chunk(2);
    reset_end_wait();
    rst_n = 1;
    access_after_core_reset(0);
    wait_drained(8000);

    // mid-blend under backpressure, with a command in the first pclk cycle after
    u_sink.mode = u_sink.READY_RANDOM;
    u_sink.ready_percent = 50;
    queue_chunk(1);
    wait_mid_blend(1);
    core_reset_begin();
    core_reset_flush();
    u_sink.mode = u_sink.READY_ALWAYS;
    queue_chunk(0);
    reset_end_wait();
    rst_n = 1;
    access_after_core_reset(1);
    wait_drained(8000);
    check_counters();
  endtask

  task automatic check_no_load(int count);
    repeat (count) begin
      @(posedge clk);
      if (s_orig_tready !== 1'b0 || s_recon_tready !== 1'b0) begin
        fail("a loader is ready with the engine disabled");
        break;
      end
    end
  endtask

  task automatic test_reset_apb();
    logic [31:0] rdata;
    logic        error;
    int          previous;

    load_case("medium");

    // presetn alone in mid-load: the chunk finishes, the command in the first pclk cycle
    // after clears the counters, and no new chunk starts until the engine is enabled
    queue_chunk(0);
    wait_accepted(1, u_orig.accepted + 60, 4000);
    apb_reset_begin();
    #(RESET_NS);
    presetn = 1;
    previous = chunks_done;
    apb_write(COMMAND, 32'h1, 0);
    if (chunks_done != previous) begin
      fail("the chunk ended before the command, so the command cannot be told apart");
    end
    counters_cleared(last_latency);
    apb_read(CTRL, 32'h1, 32'h0, 0);
    wait_drained(8000);
    apb_read(CHUNKS, 32'hffff, 32'h1, 0);
    apb_read(CORE, 32'hf, flag_bits(), 0);
    queue_chunk(1);
    check_no_load(300);
    enable_engine();
    wait_drained(8000);
    check_counters();

    // presetn in each pclk cycle of a core read, then a read in the first cycle after
    for (int offset = 0; offset < 8; offset++) begin
      fork
        u_apb.access(0, CHUNKS, 32'h0, rdata, error);
      join_none
      repeat (offset) @(posedge pclk);
      #(0.7 + 1.1 * offset);
      presetn = 0;
      reset_start_ns = $realtime;
      u_apb.abort();
      wait_apb_idle();
      reset_end_wait();
      presetn = 1;
      apb_read(CHUNKS, 32'hffff, expect_chunks, 0);
      apb_read(CTRL, 32'h1, 32'h0, 0);
    end
    enable_engine();
    run_chunk(2, 8000);
    check_counters();
  endtask

  task automatic both_resets_begin();
    @(posedge clk);
    #0.3;
    rst_n = 0;
    presetn = 0;
    reset_start_ns = $realtime;
    u_apb.abort();
  endtask

  task automatic test_reset_both();
    logic [31:0] rdata;
    logic        error;

    // both in mid-load, then a command in the first pclk cycle after, and the engine
    // stays off until enabled again
    load_case("medium");
    queue_chunk(0);
    wait_accepted(0, 80, 4000);
    both_resets_begin();
    core_reset_flush();
    queue_chunk(1);
    reset_end_wait();
    rst_n = 1;
    presetn = 1;
    access_after_core_reset(1);
    apb_read(CTRL, 32'h1, 32'h0, 0);
    check_no_load(100);
    enable_engine();
    wait_drained(8000);
    check_counters();

    // both in mid-blend under backpressure
    u_sink.mode = u_sink.READY_AFTER_VALID;
    queue_chunk(2);
    wait_mid_blend(2);
    both_resets_begin();
    core_reset_flush();
    u_sink.mode = u_sink.READY_ALWAYS;
    queue_chunk(2);
    reset_end_wait();
    rst_n = 1;
    presetn = 1;
    access_after_core_reset(0);
    enable_engine();
    wait_drained(8000);
    check_counters();

    // both in every other pclk cycle of a core command
    for (int offset = 0; offset < 8; offset += 2) begin
      fork
        u_apb.access(1, COMMAND, 32'h1, rdata, error);
      join_none
      repeat (offset) @(posedge pclk);
      #(0.9 + 1.1 * offset);
      rst_n = 0;
      presetn = 0;
      reset_start_ns = $realtime;
      u_apb.abort();
      wait_apb_idle();
      core_reset_flush();
      reset_end_wait();
      rst_n = 1;
      presetn = 1;
      access_after_core_reset(offset % 2 == 0);
    end
    repeat (6) @(posedge pclk);
    apb_read(STATUS, 32'h1, 32'h0, 0);
    enable_engine();
    run_chunk(1, 8000);
    check_counters();
  endtask

  task automatic wait_core_reset_seen_low();
    logic [31:0] rdata;
    logic        error;

    for (int i = 0; i < 8; i++) begin
      u_apb.chain = i > 0;
      u_apb.access(0, STATUS, 32'h0, rdata, error);
      if (error === 1'b0 && rdata[0] === 1'b0) begin
        return;
      end
    end
    fail("STATUS.core_in_reset still set 8 reads after the core reset");
  endtask

  // a core read racing rst_n fails, or completes with the count from before the reset
  task automatic core_read_racing_reset(int offset);
    logic [31:0] rdata;
    logic        error;
    int          previous;

    previous = expect_chunks;
    fork
      u_apb.access(0, CHUNKS, 32'h0, rdata, error);
    join_none
    repeat (offset) @(posedge pclk);
    #(0.4 + 1.3 * offset);
    rst_n = 0;
    reset_start_ns = $realtime;
    core_reset_flush();
    reset_end_wait();
    rst_n = 1;
    wait_apb_idle();
    if (error === 1'b0 && rdata[15:0] !== previous[15:0]) begin
      fail($sformatf("CHUNKS read %0d racing a core reset, expected %0d", rdata[15:0], previous));
    end else if (error !== 1'b0 && error !== 1'b1) begin
      fail("a core read racing a core reset did not complete");
    end
    $display("core read racing reset at %0d: pslverr %b, data %0d, reset at %0t", offset, error, rdata[15:0],
             reset_start_ns);

    // the core must serve the next access afresh as soon as the pclk view of its reset
    // clears, with no acknowledge left over from the read that the reset failed
    wait_core_reset_seen_low();
    u_apb.chain = 1;
    apb_read(CORE, 32'hffff_ffff, 32'h2 | flag_bits(), 0);
  endtask

  task automatic test_apb();
    logic [11:0] unmapped [6] = '{12'h00C, 12'h024, 12'h800, 12'hFFC, 12'h001, 12'h013};
    logic [11:0] read_only [6] = '{STATUS, CHUNKS, ERRORS, LATENCY, CORE, PARAMS};
    logic [31:0] errors_read;
    logic [31:0] core_read;

    load_case("small");

    // local registers, whose reserved bits read as zero
    apb_read(PARAMS, 32'hffff_ffff, (S << 8) | W, 0);
    apb_read(STATUS, 32'hffff_ffff, 32'h0, 0);
    apb_read(CORE, 32'hffff_ffff, 32'h2 | flag_bits(), 0);
    apb_write(CTRL, 32'hffff_fffe, 0);
    apb_read(CTRL, 32'hffff_ffff, 32'h0, 0);
    clocks(20);
    apb_read(CORE, 32'hffff_ffff, flag_bits(), 0);
    apb_write(CTRL, 32'hffff_ffff, 0);
    apb_read(CTRL, 32'hffff_ffff, 32'h1, 0);
    apb_write(CTRL, 32'h0, 0);
    queue_chunk(0);
    check_no_load(200);
    enable_engine();
    wait_drained(4000);
    check_counters();

    // busy while a chunk waits on its output
    u_sink.hold = 1;
    queue_chunk(1);
    clocks(300);
    apb_read(CORE, 32'hf, 32'h3 | flag_bits(), 0);
    u_sink.hold = 0;
    wait_drained(4000);
    check_counters();
    apb_read(CORE, 32'hf, 32'h2 | flag_bits(), 0);

    // back to back, the handshake of a core access is still busy in the next cycle, and a
    // core access right behind another waits for it
    apb_read(CHUNKS, 32'hffff_ffff, expect_chunks, 0);
    u_apb.chain = 1;
    apb_read(STATUS, 32'hffff_ffff, 32'h2, 0);
    apb_read_data(ERRORS, 32'hffff_ffff, expect_errors, errors_read);
    u_apb.chain = 1;
    apb_read_data(CORE, 32'hffff_ffff, 32'h2 | flag_bits(), core_read);
    check_invariant(errors_read, core_read, "back to back");
    u_apb.chain = 1;
    apb_read(LATENCY, 32'hffff_ffff, last_latency, 0);
    u_apb.chain = 1;
    apb_read(CHUNKS, 32'hffff_ffff, expect_chunks, 0);
    repeat (4) @(posedge pclk);
    apb_read(STATUS, 32'hffff_ffff, 32'h0, 0);

    // clear_counters, and a command without it
    apb_write(COMMAND, 32'h0, 0);
    check_counters();
    apb_write(COMMAND, 32'h1, 0);
    counters_cleared(0);
    check_counters();
    run_chunk(0, 4000);
    check_counters();

    // errors: no effect
    foreach (unmapped[i]) begin
      apb_write(unmapped[i], 32'h0, 1);
      apb_read(unmapped[i], 32'h0, 32'h0, 1);
    end
    foreach (read_only[i]) begin
      apb_write(read_only[i], 32'h0, 1);
    end
    apb_read(COMMAND, 32'h0, 32'h0, 1);
    apb_read(CTRL, 32'h1, 32'h1, 0);
    check_counters();

    // core status in reset, and core reads racing it
    core_reset_begin();
    core_reset_flush();
    repeat (3) @(posedge pclk);
    apb_read(STATUS, 32'h1, 32'h1, 0);
    apb_read(CHUNKS, 32'h0, 32'h0, 1);
    reset_end_wait();
    rst_n = 1;
    repeat (6) @(posedge pclk);
    apb_read(STATUS, 32'h1, 32'h0, 0);
    for (int offset = 0; offset < 6; offset++) begin
      run_chunk(offset % 2, 4000);
      core_read_racing_reset(offset);
    end
    run_chunk(0, 4000);
    check_counters();
  endtask

  task automatic clear_counters();
    apb_write(COMMAND, 32'h1, 0);
    counters_cleared(0);
  endtask

  // Chunk 2 of the overlength case with both lists held at 512 beats, then released together,
  // so that their 513th beats are accepted in one clk cycle. In each step a clear_counters
  // lands one cycle earlier against them. The originals list is taken first and the
  // reconstructed list in the next cycle, so ERRORS reads 0 after the first steps, 1 with
  // CORE[3] alone set after exactly one step, and 2 after the rest. The bench sees only the
  // ports, so it covers the meeting beats and these outcomes, not the sequencer's pending list.
  localparam int MEETING_OFFSETS = 6;
  localparam int MEETING_LEAD = 6;
  int      meeting_outcomes [3] = '{0, 0, 0};
  int      meeting_last = 0;
  realtime clk_edge_ns = 0.0;

  always @(posedge clk) begin
    clk_edge_ns = $realtime;
  end

  task automatic meeting_step(int offset);
    logic [31:0] rdata;
    logic [31:0] errors_read;
    logic        error;
    int          orig_target;
    int          recon_target;
    int          request_edge;
    realtime     request_ns;
    realtime     phase_ns;

    orig_target = u_orig.accepted + MAX_POINTS;
    recon_target = u_recon.accepted + MAX_POINTS;
    u_orig.credits = MAX_POINTS;
    u_recon.credits = MAX_POINTS;
    queue_chunk(2);
    wait_accepted(1, orig_target, 4000);
    wait_accepted(0, recon_target, 4000);
    clocks(8);

    // The clear raises its request at the second pclk edge after its setup edge. The setup
    // edge is chosen so that this edge does not meet a clk edge, which would leave open the
    // clk edge that takes the request, and the 513th beats go out a fixed number of clk
    // edges before the first one after it, plus offset.
    do begin
      @(posedge pclk);
      request_ns = $realtime + 30.0;
      #1;
      phase_ns = request_ns - clk_edge_ns - period_ns * $floor((request_ns - clk_edge_ns) / period_ns);
    end while (phase_ns < 0.05 || phase_ns > period_ns - 0.05);
    fork
      u_apb.access(1, COMMAND, 32'h1, rdata, error);
    join_none
    @(posedge pclk);
    @(posedge clk);
    request_edge = int'($ceil((request_ns - $realtime) / period_ns));
    repeat (request_edge + offset - MEETING_LEAD) @(posedge clk);
    #0.2;
    u_orig.credits = -1;
    u_recon.credits = -1;
    wait (!u_apb.busy);
    if (error !== 1'b0) begin
      fail($sformatf("meeting sweep, offset %0d: the clear ended with pslverr %b", offset, error));
    end
    counters_cleared(0);
    wait_drained(4000);
    if (orig_drop_cycle != recon_drop_cycle) begin
      fail($sformatf("meeting sweep, offset %0d: 513th beats in cycles %0d and %0d", offset, orig_drop_cycle,
                     recon_drop_cycle));
    end

    // the clear came after both lists, between them or before both
    apb_read_data(ERRORS, 32'h0, 32'h0, errors_read);
    $display("meeting sweep, offset %0d: ERRORS %0d", offset, errors_read);
    if (errors_read > 32'd2 || errors_read < meeting_last) begin
      fail($sformatf("meeting sweep, offset %0d: ERRORS %0d after a clear and two lists, %0d in the step before",
                     offset, errors_read, meeting_last));
    end else begin
      meeting_outcomes[errors_read]++;
      meeting_last = errors_read;
      expect_errors = errors_read;
      expect_orig_over = errors_read == 32'd2;
      expect_recon_over = errors_read != 32'd0;
    end
    check_counters();
  endtask

  task automatic test_errors();
    string names [4] = '{"edges", "overlength", "saturated", "ties"};

    // of the saturated case, chunk 0 reaches every field's maximum and chunk 3 the
    // largest forward index, and the others repeat them in another order
    foreach (names[n]) begin
      load_case(names[n]);
      for (int k = 0; k < case_chunks; k++) begin
        if (names[n] != "saturated" || k == 0 || k == 3) begin
          queue_chunk(k);
        end
      end
      wait_drained(12000);
    end
    check_counters();

    // the flag of each stream alone
    load_case("overlength");
    clear_counters();
    run_chunk(0, 4000);
    check_counters();
    clear_counters();
    run_chunk(1, 4000);
    check_counters();

    for (int offset = 0; offset < MEETING_OFFSETS; offset++) begin
      meeting_step(offset);
    end
    $display("meeting sweep: ERRORS 0 after %0d steps, 1 after %0d, 2 after %0d", meeting_outcomes[0],
             meeting_outcomes[1], meeting_outcomes[2]);
    if (meeting_outcomes[0] == 0 || meeting_outcomes[1] != 1 || meeting_outcomes[2] == 0) begin
      fail("the meeting sweep did not land a clear after, in one step between, and before the two lists");
    end
  endtask

  // stalls in every phase, for the freeze check: random gaps on both inputs, random
  // output ready, and one list loading long after the other is complete
  task automatic test_freeze();
    load_case("medium");
    u_orig.gap_percent = 20;
    u_orig.gap_max = 3;
    u_recon.gap_percent = 20;
    u_recon.gap_max = 3;
    u_sink.mode = u_sink.READY_RANDOM;
    u_sink.ready_percent = 60;
    queue_chunk(1);
    queue_chunk(2);
    wait_drained(8000);
    load_case("mixed");
    u_orig.gap_percent = 0;
    queue_chunk(3);
    queue_chunk(0);
    wait_drained(8000);
    check_counters();
  endtask

  // reset sweep across a core access
  logic [11:0] sweep_registers [4] = '{CHUNKS, LATENCY, ERRORS, CORE};
  realtime     pclk_first_ns = -1.0;
  int          sweep_failed = 0;
  int          sweep_served = 0;
  int          sweep_abandoned = 0;
  int          sweep_first_failed = 0;
  int          sweep_late = 0;
  logic [31:0] sweep_errors_read;
  logic [31:0] sweep_core_read;
  bit          sweep_errors_seen = 0;
  bit          sweep_core_seen = 0;
  bit          sweep_core_due = 0;

  always @(posedge pclk) begin
    if (pclk_first_ns < 0.0) begin
      pclk_first_ns = $realtime;
    end
  end

  // number of the last pclk edge at or before a time
  function automatic longint pclk_index(realtime at_ns);
    return longint'($floor((at_ns - pclk_first_ns) / 10.0 + 0.0001));
  endfunction

  function automatic real pclk_offset_ns(realtime at_ns);
    return at_ns - pclk_first_ns - 10.0 * $floor((at_ns - pclk_first_ns) / 10.0);
  endfunction

  function automatic logic [31:0] core_value(logic [11:0] address);
    case (address)
      CHUNKS:  return 32'(expect_chunks);
      ERRORS:  return 32'(expect_errors);
      LATENCY: return last_latency < 0 ? 32'h0 : last_latency > SATURATED ? 32'(SATURATED) : 32'(last_latency);
      CORE:    return flag_bits() | {30'd0, engine_on, chunk_open};
      default: return 32'h0;
    endcase
  endfunction

  // a served core access: read data is the register's value, and clear_counters clears
  task automatic core_response(logic write, logic [11:0] address, logic [31:0] wdata, logic [31:0] rdata,
                               string where);
    logic [31:0] value;

    if (write) begin
      if (address == COMMAND && wdata[0]) begin
        counters_cleared(0);
        maybe_cleared = 0;
        sweep_errors_seen = 0;
        sweep_core_seen = 0;
      end
      return;
    end
    value = core_value(address);

    // a clear_counters abandoned in an APB reset may or may not have been carried out,
    // and the first counter read that can tell decides it, CORE by its flags
    if (maybe_cleared && address != CORE && value != 32'h0) begin
      if (rdata === 32'h0) begin
        counters_cleared(0);
        value = 32'h0;
        sweep_errors_seen = 0;
        sweep_core_seen = 0;
      end
      maybe_cleared = 0;
    end
    if (maybe_cleared && address == CORE && flag_bits() != 32'h0) begin
      if (rdata[3:2] === 2'b00) begin
        counters_cleared(0);
        value = core_value(CORE);
        sweep_errors_seen = 0;
        sweep_core_seen = 0;
      end
      maybe_cleared = 0;
    end
    if (rdata !== value) begin
      fail($sformatf("%s: read of %h gave %h, expected %h", where, address, rdata, value));
    end

    // both read since the reset, with no overlength list in between
    if (address == ERRORS) begin
      sweep_errors_read = rdata;
      sweep_errors_seen = 1;
      sweep_core_due = 1;
    end
    if (address == CORE) begin
      sweep_core_read = rdata;
      sweep_core_seen = 1;
      sweep_core_due = 0;
    end
    if (sweep_errors_seen && sweep_core_seen) begin
      check_invariant(sweep_errors_read, sweep_core_read, where);
    end
  endtask

  // one access with a reset of the minimum length starting offset clk cycles into it,
  // then core accesses from the first pclk cycle after the reset
  task automatic sweep_step(bit core_reset, int offset, bit write);
    logic [11:0] address;
    logic [31:0] wdata;
    logic [31:0] held_value;
    logic [31:0] rdata;
    logic        error;
    realtime     setup_ns;
    realtime     fall_ns;
    realtime     rise_ns;
    realtime     done_ns;
    int          served;
    string       reset_name;
    string       where;

    address = write ? COMMAND : sweep_registers[offset % 4];
    wdata = write ? 32'h1 : 32'h0;
    reset_name = core_reset ? "rst_n" : "presetn";
    where = write ? "command" : "read";
    where = $sformatf("%s sweep, %s at offset %0d", reset_name, where, offset);

    // counters away from their reset values, so that stale or reset data shows, and a chunk
    // held open for CORE.busy; an APB reset alone keeps the counters
    if (!write && address == ERRORS && expect_errors == 0) begin
      run_chunk(0, 4000);
    end else if (core_reset || write || expect_chunks == 0) begin
      run_chunk(3, 1000);
    end
    if (!write && address == CORE) begin
      u_sink.hold = 1;
      queue_chunk(3);
      while (u_orig.pending() != 0 || u_recon.pending() != 0) begin
        @(posedge clk);
      end
      chunk_open = 1;
    end
    held_value = core_value(address);

    // the reset falls 0.3 ns after a clk edge, offset cycles after the setup cycle begins
    fork
      u_apb.access(write, address, wdata, rdata, error);
    join_none
    @(posedge pclk);
    setup_ns = $realtime;
    @(posedge clk);
    repeat (offset) @(posedge clk);
    #0.3;

    // a reset edge at the instant of a pclk edge would race the synchronizer, so the
    // reset is moved 50 ps later
    if (pclk_offset_ns($realtime) < 0.002 || pclk_offset_ns($realtime) > 9.998) begin
      #0.05;
    end
    fall_ns = $realtime;
    reset_start_ns = fall_ns;
    if (core_reset) begin
      rst_n = 0;
      repeat (RESET_GRACE) @(posedge clk);
      #0.3;
      flush_all();
      u_sink.hold = 0;
      chunk_open = 0;
      counters_cleared(0);
    end else begin
      presetn = 0;
      u_apb.abort();
      engine_on = 0;
    end
    reset_end_wait();
    rise_ns = $realtime;
    rst_n = 1;
    presetn = 1;

    // the interrupted access fails only after the reset can have been seen, and read data
    // is the value from before the reset
    wait (!u_apb.busy);
    done_ns = u_apb.done_edge_ns;
    if (u_apb.setup_edge_ns != setup_ns) begin
      fail($sformatf("%s: the access began at %0t, not at %0t", where, u_apb.setup_edge_ns, setup_ns));
    end
    if (done_ns < 0.0) begin
      if (core_reset) begin
        fail($sformatf("%s: the interrupted access never completed", where));
      end
      sweep_abandoned++;
      if (write) begin
        maybe_cleared = 1;
      end
    end else if (error !== 1'b0 && error !== 1'b1) begin
      fail($sformatf("%s: the interrupted access ended without a response", where));
    end else if (error) begin
      sweep_failed++;
      if (!core_reset || done_ns <= fall_ns) begin
        fail($sformatf("%s: pslverr on an access that ended before the reset", where));
      end else if (pclk_index(done_ns) - pclk_index(fall_ns) < 3) begin
        fail($sformatf("%s: pslverr at the pclk edge %0d after rst_n fell", where,
                       pclk_index(done_ns) - pclk_index(fall_ns)));
      end
    end else begin
      sweep_served++;
      if (!write && rdata !== held_value) begin
        fail($sformatf("%s: read of %h gave %h, expected %h from before the reset", where, address, rdata,
                       held_value));
      end else if (write && !core_reset) begin
        core_response(write, address, wdata, rdata, where);
      end
    end

    // back to back until three core accesses are served; after rst_n they may fail only
    // while STATUS.core_in_reset can still be set, and after presetn they wait instead
    served = 0;
    sweep_errors_seen = 0;
    sweep_core_seen = 0;
    sweep_core_due = 0;
    for (int i = 0; i < 8 && served < 3; i++) begin
      logic        next_write;
      logic [11:0] next_address;
      longint      edge_number;

      next_write = i == 0 && offset % 2 == 0;
      next_address = next_write ? COMMAND : sweep_registers[(offset / 2 + i) % 4];
      u_apb.chain = i > 0;
      u_apb.access(next_write, next_address, 32'h1, rdata, error);
      edge_number = pclk_index(u_apb.setup_edge_ns) - pclk_index(rise_ns);
      if (i == 0 && done_ns > rise_ns) begin
        sweep_late++;
      end else if (i == 0 && edge_number != 1) begin
        fail($sformatf("%s: the first access after the reset began at pclk edge %0d", where, edge_number));
      end
      if (error !== 1'b0 && error !== 1'b1) begin
        fail($sformatf("%s: access %0d after the reset ended without a response", where, i));
      end else if (error) begin
        if (i == 0) begin
          sweep_first_failed++;
        end
        if (!core_reset) begin
          fail($sformatf("%s: pslverr on access %0d after the APB reset", where, i));
        end else if (edge_number >= 3) begin
          fail($sformatf("%s: pslverr on a core access begun at pclk edge %0d after rst_n rose", where,
                         edge_number));
        end
      end else begin
        core_response(next_write, next_address, 32'h1, rdata, where);
        served++;
      end
    end
    if (served < 3) begin
      fail($sformatf("%s: only %0d of 8 core accesses served after the reset", where, served));
    end
    apb_read(STATUS, 32'h1, 32'h0, 0);
    if (maybe_cleared) begin
      u_apb.access(0, CHUNKS, 32'h0, rdata, error);
      if (error !== 1'b0) begin
        fail($sformatf("%s: CHUNKS read failed after the reset", where));
      end else begin
        core_response(0, CHUNKS, 32'h0, rdata, where);
      end
    end

    // CORE for its flags, after an ERRORS read that no CORE read followed
    if (sweep_core_due) begin
      u_apb.access(0, CORE, 32'h0, rdata, error);
      if (error !== 1'b0) begin
        fail($sformatf("%s: CORE read failed after the reset", where));
      end else begin
        core_response(0, CORE, 32'h0, rdata, where);
      end
    end

    // after presetn the held chunk finishes, and the engine waits to be enabled again
    if (!core_reset) begin
      if (chunk_open) begin
        u_sink.hold = 0;
        wait_drained(2000);
        chunk_open = 0;
      end
      enable_engine();
    end
  endtask

  task automatic test_reset_sweep();
    load_case("overlength");
    for (int core_reset = 1; core_reset >= 0; core_reset--) begin
      for (int write = 0; write < 2; write++) begin
        for (int offset = 0; offset < SWEEP_OFFSETS; offset++) begin
          sweep_step(core_reset, offset, write);
        end
      end
    end
    run_chunk(3, 1000);
    check_counters();
    $display("reset sweep: %0d interrupted accesses served, %0d failed with pslverr, %0d abandoned",
             sweep_served, sweep_failed, sweep_abandoned);
    $display("reset sweep: %0d first accesses after rst_n failed with pslverr, %0d began late", sweep_first_failed,
             sweep_late);

    // the offsets must reach past the exchange and start inside it
    if (sweep_served == 0 || sweep_failed == 0 || sweep_abandoned == 0) begin
      fail("the sweep did not reach both ends of the exchange");
    end
  endtask

  // a chunk held on its output past the largest LATENCY, then a normal one
  task automatic test_latency_saturation();
    longint start_cycle;
    longint previous;

    load_case("small");
    run_chunk(0, 4000);
    check_counters();
    previous = last_latency;

    u_sink.hold = 1;
    u_sink.first_valid_cycle = -1;
    queue_chunk(1);
    while (u_sink.first_valid_cycle < 0) begin
      @(posedge clk);
    end
    start_cycle = u_orig.packet_starts[0] < u_recon.packet_starts[0] ? u_orig.packet_starts[0] :
                  u_recon.packet_starts[0];
    while (cycle < start_cycle + SATURATED / 2) begin
      @(posedge clk);
    end
    apb_read(CORE, 32'hf, 32'h3 | flag_bits(), 0);
    apb_read(LATENCY, 32'hffff_ffff, previous, 0);
    while (cycle < start_cycle + SATURATED + 100) begin
      @(posedge clk);
    end
    u_sink.hold = 0;
    wait_drained(4000);
    if (last_latency <= SATURATED) begin
      fail($sformatf("the held chunk took %0d cycles, not more than %0d", last_latency, SATURATED));
    end
    apb_read(LATENCY, 32'hffff_ffff, SATURATED, 0);
    check_counters();

    run_chunk(0, 4000);
    if (last_latency >= SATURATED) begin
      fail($sformatf("the chunk after the held one took %0d cycles", last_latency));
    end
    check_counters();
  endtask

  // end of run
  bit finished = 0;

  task automatic finish_run();
    if (finished) begin
      wait (1'b0);
    end
    finished = 1;
    if (worst_full_latency >= 0) begin
      $display("FIGURE chunk_cycles %0d", worst_full_latency);
    end
    $display("%0d chunks, %0d output beats, %0d APB accesses, %0d clk cycles", chunks_done, u_sink.beats,
             u_apb.accesses, cycle);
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
    if (!$value$plusargs("test=%s", test)) begin
      test = "workload";
    end
    if (!$value$plusargs("cases=%s", case_root)) begin
      case_root = "tests/cases";
    end
    $timeformat(-9, 3, " ns", 0);
    $display("test %s, seed %0d", test, seed);
    power_up();
    enable_engine();
    case (test)
      "workload":     test_workload();
      "idle":         test_idle();
      "backpressure": test_backpressure();
      "gaps":         test_gaps();
      "onesided":     test_onesided();
      "reset_core":   test_reset_core();
      "reset_apb":    test_reset_apb();
      "reset_both":   test_reset_both();
      "apb":          test_apb();
      "errors":       test_errors();
      "freeze":       test_freeze();
      "reset_sweep":  test_reset_sweep();
      "latency_saturation": test_latency_saturation();
      default:        fail($sformatf("unknown test %s", test));
    endcase
    finish_run();
  end

endmodule
