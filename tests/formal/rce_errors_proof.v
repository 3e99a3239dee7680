module rce_errors_proof;

  localparam [3:0] COMMAND = 4'h2;
  localparam [3:0] CHUNKS = 4'h4;
  localparam [3:0] ERRORS = 4'h5;
  localparam [3:0] LATENCY = 4'h6;
  localparam [15:0] FULL = 16'hffff;

  // core clock
  // one step is half a clk period, and clk rises on even steps
  reg clk = 1'b1;

  always @($global_clock) begin
    clk <= ~clk;
  end

  // inputs
  // every input may change at any step, the pclk side's request and payload included
  wire        rst = $anyseq;
  wire        apb_rst = $anyseq;
  wire        req = $anyseq;
  wire        req_write = $anyseq;
  wire [3:0]  req_addr = $anyseq;
  wire [31:0] req_wdata = $anyseq;
  wire        enable_in = $anyseq;
  wire        chunk_done = $anyseq;
  wire        overlength = $anyseq;
  wire [15:0] latency = $anyseq;
  wire        latency_valid = $anyseq;
  wire        busy = $anyseq;
  wire        ack;
  wire [31:0] ack_rdata;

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
    .enable_core(),
    .chunk_done(chunk_done),
    .overlength(overlength),
    .latency(latency),
    .latency_valid(latency_valid),
    .busy(busy)
  );

  // counters and the all-ones register of ERRORS, connected by the proof script after flattening
  wire [15:0] errors;
  wire        errors_full;
  wire [15:0] chunks;
  wire [15:0] last_latency;

  // the step before
  // a register takes the value that its input had in the step before the clk edge
  reg        stepped = 1'b0;
  reg        clk_before;
  reg        rst_before;
  reg        write_before;
  reg [3:0]  addr_before;
  reg        wdata_before;
  reg        chunk_done_before;
  reg        overlength_before;
  reg [15:0] latency_before;
  reg        latency_valid_before;
  reg        ack_before;
  reg [15:0] errors_before;
  reg        errors_full_before;
  reg [15:0] chunks_before;
  reg [15:0] last_latency_before;

  always @($global_clock) begin
    stepped <= 1'b1;
    clk_before <= clk;
    rst_before <= rst;
    write_before <= req_write;
    addr_before <= req_addr;
    wdata_before <= req_wdata[0];
    chunk_done_before <= chunk_done;
    overlength_before <= overlength;
    latency_before <= latency;
    latency_valid_before <= latency_valid;
    ack_before <= ack;
    errors_before <= errors;
    errors_full_before <= errors_full;
    chunks_before <= chunks;
    last_latency_before <= last_latency;
  end

  // core accesses
  // the core takes a request at one clk edge, with the payload of the cycle before it, and
  // acts on it at the next, the edge that raises ack
  wire clk_edge = stepped & clk & ~clk_before;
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

  // from the second clk edge on, when the payload of the edge before is known
  wire checked = clk_edge & taken_valid;
  wire acted = checked & ack & ~ack_before;
  wire clear = acted & taken_write & (taken_addr == COMMAND) & taken_wdata;
  wire read = acted & ~write_before;
  wire counting = checked & ~rst_before & ~clear;

  // ERRORS and its all-ones register agree from every start in which they agree and from
  // every core reset; the count and the saturation are checked from such a state
  wire agree = errors_full == (&errors);
  reg  agreed = 1'b0;
  wire consistent = agreed | (~stepped & agree) | (clk_edge & rst_before);

  always @($global_clock) begin
    agreed <= consistent;
  end

  always @* begin
    if (clk_edge && rst_before) begin
      errors_reset: assert (errors == 16'd0);
      chunks_reset: assert (chunks == 16'd0);
      latency_reset: assert (last_latency == 16'd0);
    end

    // ERRORS
    if (consistent) begin
      full_detect: assert (agree);
    end
    if (checked && !rst_before && clear) begin
      errors_clear: assert (errors == {15'd0, overlength_before});
    end
    if (counting && agreed && errors_before != FULL) begin
      errors_count: assert (errors == errors_before + {15'd0, overlength_before});
    end
    if (counting && agreed && errors_before == FULL) begin
      errors_saturate: assert (errors == FULL);
    end

    // CHUNKS, which wraps
    if (checked && !rst_before) begin
      chunks_count: assert (chunks == (clear ? 16'd0 : chunks_before) + {15'd0, chunk_done_before});
    end
    if (counting && chunks_before == FULL && chunk_done_before) begin
      chunks_wrap: assert (chunks == 16'd0);
    end

    // LATENCY, where a chunk done in the cycle of a clear still sets it
    if (checked && !rst_before && latency_valid_before) begin
      latency_load: assert (last_latency == latency_before);
    end
    if (checked && !rst_before && !latency_valid_before) begin
      latency_keep: assert (last_latency == (clear ? 16'd0 : last_latency_before));
    end

    // no counter moves between rising clk edges
    if (stepped && !clk_edge) begin
      counters_hold: assert ({errors, errors_full, chunks, last_latency} ==
                             {errors_before, errors_full_before, chunks_before, last_latency_before});
    end

    // a read gives the value from before the events of its own cycle
    if (read && addr_before == ERRORS) begin
      read_errors: assert (ack_rdata == {16'd0, errors_before});
    end
    if (read && addr_before == CHUNKS) begin
      read_chunks: assert (ack_rdata == {16'd0, chunks_before});
    end
    if (read && addr_before == LATENCY) begin
      read_latency: assert (ack_rdata == {16'd0, last_latency_before});
    end
  end

  // scenarios
  always @* begin
    if (counting && agreed) begin
      reach_full: cover (errors_before == FULL - 16'd1 && overlength_before && errors == FULL);
      overlength_at_full: cover (errors_before == FULL && overlength_before);
      chunk_at_full: cover (chunks_before == FULL && chunk_done_before);
    end
    clear_with_overlength: cover (clear && !rst_before && overlength_before && errors_before > 16'd1);
    clear_with_overlength_at_full: cover (clear && !rst_before && overlength_before && errors_before == FULL);
    clear_with_chunk_at_full: cover (clear && !rst_before && chunk_done_before && chunks_before == FULL);
    clear_with_latency: cover (clear && !rst_before && latency_valid_before && latency_before != last_latency_before);
    read_with_overlength: cover (read && addr_before == ERRORS && overlength_before && !rst_before && errors != errors_before);
  end

endmodule
