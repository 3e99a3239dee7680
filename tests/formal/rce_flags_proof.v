module rce_flags_proof;

  localparam [3:0] COMMAND = 4'h2;
  localparam [3:0] CORE = 4'h7;
  localparam [15:0] FULL = 16'hffff;

  // 0 checks the next values of the flags and the CORE read, 1 the invariant alone
  parameter INVARIANT = 0;

  // core clock
  // one step is half a clk period, and clk rises on even steps
  reg clk = 1'b1;

  always @($global_clock) begin
    clk <= ~clk;
  end

  // inputs
  // every input may change at any step, the sequencer's overlength pulse and the originals
  // loader's pulse each on its own
  wire        rst = $anyseq;
  wire        apb_rst = $anyseq;
  wire        req = $anyseq;
  wire        req_write = $anyseq;
  wire [3:0]  req_addr = $anyseq;
  wire [31:0] req_wdata = $anyseq;
  wire        enable_in = $anyseq;
  wire        chunk_done = $anyseq;
  wire        overlength = $anyseq;
  wire        orig_overlength = $anyseq;
  wire [15:0] latency = $anyseq;
  wire        latency_valid = $anyseq;
  wire        busy = $anyseq;
  wire        ack;
  wire [31:0] ack_rdata;
  wire        enable_core;

  rce_core_regs dut (
    .clk(clk),
    .rst(rst),
    .apb_rst(apb_rst),
    .scan_en(1'b0),
    .req(req),
    .req_write(req_write),
    .req_addr(req_addr),
    .req_wdata(req_wdata),
    .ack(ack),
    .ack_rdata(ack_rdata),
    .enable_in(enable_in),
    .enable_core(enable_core),
    .chunk_done(chunk_done),
    .overlength(overlength),
    .orig_overlength(orig_overlength),
    .latency(latency),
    .latency_valid(latency_valid),
    .busy(busy)
  );

  // design registers, connected by the proof script after flattening
  wire [15:0] errors;
  wire        errors_full;
  wire        orig_over;
  wire        recon_over;

  // the step before
  reg        stepped = 1'b0;
  reg        clk_before;
  reg        rst_before;
  reg        write_before;
  reg [3:0]  addr_before;
  reg        wdata_before;
  reg        overlength_before;
  reg        orig_overlength_before;
  reg        enable_core_before;
  reg        busy_before;
  reg        ack_before;
  reg [15:0] errors_before;
  reg        orig_over_before;
  reg        recon_over_before;

  always @($global_clock) begin
    stepped <= 1'b1;
    clk_before <= clk;
    rst_before <= rst;
    write_before <= req_write;
    addr_before <= req_addr;
    wdata_before <= req_wdata[0];
    overlength_before <= overlength;
    orig_overlength_before <= orig_overlength;
    enable_core_before <= enable_core;
    busy_before <= busy;
    ack_before <= ack;
    errors_before <= errors;
    orig_over_before <= orig_over;
    recon_over_before <= recon_over;
  end

  // core accesses, as in the proof of the counters: the payload is taken at the clk edge
  // before the one that raises ack
  wire clk_edge = stepped & clk & ~clk_before;
  reg  taken_write;
  reg  [3:0] taken_addr;
  reg  taken_wdata;

  // the originals pulse of the cycle before the last edge, which tells the stream of a list
  // that ERRORS takes at the next edge
  reg pulse_copy;
  reg pulse_copy_valid = 1'b0;
  reg reset_seen = 1'b0;
  reg one_cycle_reset = 1'b0;

  always @($global_clock) begin
    if (clk_edge) begin
      taken_write <= write_before;
      taken_addr <= addr_before;
      taken_wdata <= wdata_before;
      pulse_copy <= orig_overlength_before;
      pulse_copy_valid <= 1'b1;
      one_cycle_reset <= rst_before;
      if (rst_before) begin
        reset_seen <= 1'b1;
      end
    end
  end

  wire acted = clk_edge & pulse_copy_valid & ack & ~ack_before;
  wire clear = acted & taken_write & (taken_addr == COMMAND) & taken_wdata;
  wire read = acted & ~write_before;

  wire orig_list = overlength_before & pulse_copy;
  wire recon_list = overlength_before & ~pulse_copy;

  always @* begin
    if (!INVARIANT) begin
      if (clk_edge && rst_before) begin
        flags_reset: assert (!orig_over && !recon_over);
      end

      // set only with the count, cleared by a clear before a list of the same cycle
      if (clk_edge && !rst_before && pulse_copy_valid) begin
        orig_set: assert (orig_over == ((orig_over_before & ~clear) | orig_list));
        recon_set: assert (recon_over == ((recon_over_before & ~clear) | recon_list));
      end

      if (stepped && !clk_edge) begin
        flags_hold: assert (orig_over == orig_over_before && recon_over == recon_over_before);
      end

      // a read gives the flags from before the events of its own cycle
      if (read && addr_before == CORE) begin
        read_core: assert (ack_rdata == {28'd0, recon_over_before, orig_over_before, enable_core_before, busy_before});
      end
    end

    // from the end of the first core reset, at every step; the all-ones register of ERRORS
    // agrees with it there, as the proof of the counters shows
    if (INVARIANT && reset_seen) begin
      invariant: assert ((errors != 16'd0) == (orig_over | recon_over));
      full_detect: assert (errors_full == (&errors));
    end
  end

  // scenarios
  wire counting = clk_edge & !rst_before & pulse_copy_valid;

  always @* begin
    if (counting) begin
      orig_first: cover (!clear && orig_list && errors_before == 16'd0 && !recon_over_before && orig_over);
      recon_first: cover (!clear && recon_list && errors_before == 16'd0 && !orig_over_before && recon_over);
      recon_after_orig: cover (!clear && recon_list && orig_over_before && !recon_over_before && recon_over);
      clear_with_orig_list: cover (clear && orig_list && orig_over_before && recon_over_before && errors == 16'd1);
      clear_with_recon_list: cover (clear && recon_list && orig_over_before && recon_over_before && errors == 16'd1);
      clear_alone: cover (clear && !overlength_before && orig_over_before && recon_over_before && errors == 16'd0);
      set_at_full: cover (!clear && recon_list && errors_before == FULL && orig_over_before && !recon_over_before);
      pulse_after_reset: cover (one_cycle_reset && !overlength_before && pulse_copy && !orig_over);
    end
    read_flags: cover (read && addr_before == CORE && ack_rdata[3:2] == 2'b10);
  end

endmodule

module rce_meeting_proof;

  localparam [3:0] COMMAND = 4'h2;

  // core clock
  reg clk = 1'b1;

  always @($global_clock) begin
    clk <= ~clk;
  end

  // inputs
  // each loader pulses once a list and a list runs for at least 513 beats, so neither pulses
  // in two clk cycles running; the pulses are otherwise free and change only at clk edges
  reg  orig_pulse = 1'b0;
  reg  recon_pulse = 1'b0;
  wire orig_choice = $anyseq;
  wire recon_choice = $anyseq;
  wire rst = $anyseq;
  wire apb_rst = $anyseq;
  wire req = $anyseq;
  wire req_write = $anyseq;
  wire [3:0] req_addr = $anyseq;
  wire [31:0] req_wdata = $anyseq;
  wire overlength;
  wire ack;

  reg  stepped = 1'b0;
  reg  clk_before;
  wire clk_edge = stepped & clk & ~clk_before;

  always @($global_clock) begin
    if (clk_edge) begin
      orig_pulse <= orig_choice & ~orig_pulse;
      recon_pulse <= recon_choice & ~recon_pulse;
    end
  end

  // the sequencer's walk and fill inputs are left open, which the proof takes as free
  rce_sequencer sequencer (
    .clk(clk),
    .walk_clk(clk),
    .rst(rst),
    .scan_en(1'b0),
    .checks_on(1'b0),
    .orig_overlength(orig_pulse),
    .recon_overlength(recon_pulse),
    .overlength(overlength)
  );

  rce_core_regs regs (
    .clk(clk),
    .rst(rst),
    .apb_rst(apb_rst),
    .scan_en(1'b0),
    .req(req),
    .req_write(req_write),
    .req_addr(req_addr),
    .req_wdata(req_wdata),
    .ack(ack),
    .ack_rdata(),
    .enable_in(1'b1),
    .enable_core(),
    .chunk_done(1'b0),
    .overlength(overlength),
    .orig_overlength(orig_pulse),
    .latency(16'd0),
    .latency_valid(1'b0),
    .busy(1'b0)
  );

  // design registers, connected by the proof script after flattening
  wire        over_pending;
  wire [15:0] errors;
  wire        errors_full;
  wire        orig_over;
  wire        recon_over;

  // the step before
  reg        rst_before;
  reg        write_before;
  reg [3:0]  addr_before;
  reg        wdata_before;
  reg        ack_before;
  reg [15:0] errors_before;

  always @($global_clock) begin
    stepped <= 1'b1;
    clk_before <= clk;
    rst_before <= rst;
    write_before <= req_write;
    addr_before <= req_addr;
    wdata_before <= req_wdata[0];
    ack_before <= ack;
    errors_before <= errors;
  end

  // the payload is taken at the clk edge before the one that raises ack
  reg  taken_write;
  reg  [3:0] taken_addr;
  reg  taken_wdata;
  reg  taken_valid = 1'b0;

  always @($global_clock) begin
    if (clk_edge) begin
      taken_write <= write_before;
      taken_addr <= addr_before;
      taken_wdata <= wdata_before;
      taken_valid <= 1'b1;
    end
  end

  wire acted = clk_edge & taken_valid & ack & ~ack_before;
  wire clear = acted & taken_write & (taken_addr == COMMAND) & taken_wdata;

  // lists taken by ERRORS, from the rule of the specification: a list in the cycle after its
  // loader's pulse, and a reconstructed list that meets an originals list one cycle later
  // still; a core reset loses the lists that it meets
  reg  orig_taken = 1'b0;
  reg  recon_taken = 1'b0;
  reg  recon_waiting = 1'b0;
  reg  expect_orig = 1'b0;
  reg  expect_recon = 1'b0;
  reg  reset_seen = 1'b0;
  reg  pulse_valid = 1'b0;
  reg [2:0] met_before = 3'd0;

  always @($global_clock) begin
    if (clk_edge) begin
      pulse_valid <= 1'b1;
      if (rst_before) begin
        reset_seen <= 1'b1;
        expect_orig <= 1'b0;
        expect_recon <= 1'b0;
        orig_taken <= 1'b0;
        recon_taken <= 1'b0;
        recon_waiting <= 1'b0;
      end else begin
        expect_orig <= (expect_orig & ~clear) | orig_taken;
        expect_recon <= (expect_recon & ~clear) | recon_taken;
        orig_taken <= orig_pulse;
        recon_taken <= (recon_pulse & ~orig_pulse) | recon_waiting;
        recon_waiting <= recon_pulse & orig_pulse;
      end
      met_before <= {met_before[1:0], orig_pulse & recon_pulse & ~rst_before};
    end
  end

  // the design takes its new values at the clk edge and the expectation in the step after
  // it, so the two are compared between edges, and the count at the edge
  always @* begin
    if (reset_seen && pulse_valid && stepped && !clk_edge) begin
      full_detect: assert (errors_full == (&errors));
      orig_flag: assert (orig_over == expect_orig);
      recon_flag: assert (recon_over == expect_recon);
      pending: assert (over_pending == recon_waiting);
    end
    if (reset_seen && pulse_valid && clk_edge && !rst_before && !clear && errors_before != 16'hffff) begin
      errors_count: assert (errors == errors_before + {15'd0, orig_taken | recon_taken});
    end
  end

  // scenarios: the meeting, and a clear in each cycle after it
  always @* begin
    if (reset_seen && clk_edge && !rst_before) begin
      pending_reached: cover (over_pending);
      meeting_both_set: cover (met_before[1] && !clear && orig_over && recon_over && errors == errors_before + 16'd1
                               && errors_before == 16'd1);
      clear_with_orig: cover (met_before[0] && clear && orig_over && !recon_over && errors == 16'd1);
      clear_with_recon: cover (met_before[1] && clear && !orig_over && recon_over && errors == 16'd1);
      clear_after_both: cover (met_before[2] && clear && !orig_over && !recon_over && errors == 16'd0);
    end
  end

endmodule
