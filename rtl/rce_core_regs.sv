module rce_core_regs (
  input  logic        clk,
  input  logic        rst,
  input  logic        apb_rst,
  input  logic        scan_en,
  input  logic        req,
  input  logic        req_write,
  input  logic [3:0]  req_addr,
  input  logic [31:0] req_wdata,
  output logic        ack,
  output logic [31:0] ack_rdata,
  input  logic        enable_in,
  output logic        enable_core,
  input  logic        chunk_done,
  input  logic        overlength,
  input  logic        orig_overlength,
  input  logic [15:0] latency,
  input  logic        latency_valid,
  input  logic        busy
);

  localparam logic [3:0] COMMAND = 4'h2;
  localparam logic [3:0] CHUNKS = 4'h4;
  localparam logic [3:0] ERRORS = 4'h5;
  localparam logic [3:0] LATENCY = 4'h6;
  localparam logic [3:0] CORE = 4'h7;

  logic any_rst;
  logic req_sync;
  logic enable_sync;

  assign any_rst = rst | apb_rst;

  rce_sync #(.WIDTH(1)) u_req_sync (
    .clk(clk),
    .d(req),
    .q(req_sync)
  );

  rce_sync #(.WIDTH(1)) u_enable_sync (
    .clk(clk),
    .d(enable_in),
    .q(enable_sync)
  );

  assign enable_core = enable_sync & ~apb_rst;

  // handshake
  // The core takes a request at the first clk edge that sees req high through both
  // synchronizer stages, and registers its clear decode there. It raises ack one edge later,
  // at the edge at which a clear takes effect, so the payload reaches only registers.
  logic take;
  logic taken;
  logic clear_command;
  logic act;
  logic clear;
  logic handshake_clk;
  logic armed;
  logic armed_clk;

  // a request still high from before a core reset was already failed on the pclk side,
  // so only a request that has been seen low since the reset ended is acted on
  rce_clock_gate #(.DRIVE(1)) u_armed_gate (
    .clk(clk),
    .enable((~armed & ~req_sync) | any_rst),
    .scan_en(scan_en),
    .gated_clk(armed_clk)
  );

  always_ff @(posedge armed_clk) begin
    if (any_rst) begin
      armed <= 1'b0;
    end else begin
      armed <= 1'b1;
    end
  end

  assign take = req_sync & ~ack & ~taken & armed & ~any_rst;

  always_ff @(posedge clk) begin
    taken <= take;
    clear_command <= take & req_write & (req_addr == COMMAND) & req_wdata[0];
  end

  // a reset or a dropped req between the two edges cancels both the ack and the clear
  assign act = taken & req_sync & ~any_rst;
  assign clear = act & clear_command;

  rce_clock_gate #(.DRIVE(1)) u_handshake_gate (
    .clk(clk),
    .enable(act | (ack & ~req_sync) | any_rst),
    .scan_en(scan_en),
    .gated_clk(handshake_clk)
  );

  always_ff @(posedge handshake_clk) begin
    if (any_rst) begin
      ack <= 1'b0;
    end else begin
      ack <= req_sync;
    end
  end

  // read data, held while ack is high
  // The reset is left out of this gate on purpose. A core reset drops ack, but the pclk
  // side can still see the old ack for two cycles and take this data, so it must not
  // change until the next read.
  logic [15:0] chunks;
  logic [15:0] errors;
  logic [15:0] last_latency;
  logic        orig_over;
  logic        recon_over;
  logic        rdata_clk;

  rce_clock_gate #(.DRIVE(1)) u_rdata_gate (
    .clk(clk),
    .enable(act & ~req_write),
    .scan_en(scan_en),
    .gated_clk(rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    case (req_addr)
      CHUNKS: ack_rdata <= {16'd0, chunks};
      ERRORS: ack_rdata <= {16'd0, errors};
      LATENCY: ack_rdata <= {16'd0, last_latency};
      CORE: ack_rdata <= {28'd0, recon_over, orig_over, enable_core, busy};
      default: ack_rdata <= '0;
    endcase
  end

  // counters
  // An event in the cycle of a clear counts after it. The counters belong to the core, so
  // only the core reset clears them.
  logic counter_clk;
  logic errors_full;

  rce_clock_gate #(.DRIVE(1)) u_counter_gate (
    .clk(clk),
    .enable(chunk_done | overlength | latency_valid | clear | rst),
    .scan_en(scan_en),
    .gated_clk(counter_clk)
  );

  // ERRORS saturates at 65,535. errors_full is its all-ones detect, set with the count that
  // reaches 65,535, so that neither the detect nor the clear lies ahead of the increment.
  always_ff @(posedge counter_clk) begin
    if (rst) begin
      chunks <= '0;
      errors <= '0;
      errors_full <= 1'b0;
      last_latency <= '0;
    end else if (clear) begin
      chunks <= {15'd0, chunk_done};
      errors <= {15'd0, overlength};
      errors_full <= 1'b0;
      last_latency <= latency_valid ? latency : 16'd0;
    end else begin
      chunks <= chunks + {15'd0, chunk_done};
      errors <= errors + {15'd0, overlength & ~errors_full};
      errors_full <= errors_full | (overlength & (errors == 16'hfffe));
      if (latency_valid) begin
        last_latency <= latency;
      end
    end
  end

  // overlength source
  // Each flag is set with the count of ERRORS, from the sequencer's overlength pulse. The
  // originals loader's pulse, one cycle late, tells the streams apart: the sequencer takes an
  // originals list one cycle after its loader's pulse, and a reconstructed list that meets it
  // one cycle later still. The copy needs no reset, since it acts only with the count.
  logic orig_taken;

  always_ff @(posedge clk) begin
    orig_taken <= orig_overlength;
    if (rst) begin
      orig_over <= 1'b0;
      recon_over <= 1'b0;
    end else begin
      orig_over <= (orig_over & ~clear) | (overlength & orig_taken);
      recon_over <= (recon_over & ~clear) | (overlength & ~orig_taken);
    end
  end

endmodule
