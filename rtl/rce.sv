module rce
  import rce_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pclk,
  input  logic        presetn,

  input  logic        s_orig_tvalid,
  output logic        s_orig_tready,
  input  logic [63:0] s_orig_tdata,
  input  logic        s_orig_tlast,

  input  logic        s_recon_tvalid,
  output logic        s_recon_tready,
  input  logic [63:0] s_recon_tdata,
  input  logic        s_recon_tlast,

  output logic        m_color_tvalid,
  input  logic        m_color_tready,
  output logic [31:0] m_color_tdata,
  output logic        m_color_tlast,

  input  logic [11:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  input  logic        scan_en,
  // the chains are stitched after placement
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [8:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [8:0]  scan_out
);

  assign scan_out = '0;

  // resets
  // each region takes its own registered copy of the synchronized core reset; the
  // output skid has one of its own because it masks m_color_tvalid on the port path
  logic rst_sync;
  logic rst_load;
  logic rst_walk;
  logic rst_search;
  logic rst_blend;
  logic rst_edge;
  logic rst_out;
  logic apb_rst;
  logic rst_p;
  logic core_in_reset_p;

  rce_sync u_rst_sync (
    .clk(clk),
    .d(~rst_n),
    .q(rst_sync)
  );

  always_ff @(posedge clk) begin
    rst_load <= rst_sync;
    rst_walk <= rst_sync;
    rst_search <= rst_sync;
    rst_blend <= rst_sync;
    rst_edge <= rst_sync;
    rst_out <= rst_sync;
  end

  rce_sync u_apb_rst_sync (
    .clk(clk),
    .d(~presetn),
    .q(apb_rst)
  );

  rce_sync u_rst_p_sync (
    .clk(pclk),
    .d(~presetn),
    .q(rst_p)
  );

  rce_sync u_core_in_reset_sync (
    .clk(pclk),
    .d(~rst_n),
    .q(core_in_reset_p)
  );

  // region gates
  logic load_wake;
  logic walk_wake;
  logic blend_wake;
  logic load_clk;
  logic walk_clk;
  logic blend_clk;

  // rst_sync opens the load gate one edge ahead of rst_load, so that TREADY, which takes
  // rst_sync as its early reset, is low from the third edge also from a power-up state in
  // which the gate was shut with TREADY high
  rce_clock_gate #(.DRIVE(4)) u_load_gate (
    .clk(clk),
    .enable(load_wake | rst_load | rst_sync),
    .scan_en(scan_en),
    .gated_clk(load_clk)
  );

  rce_clock_gate #(.DRIVE(4)) u_walk_gate (
    .clk(clk),
    .enable(walk_wake | rst_walk),
    .scan_en(scan_en),
    .gated_clk(walk_clk)
  );

  rce_clock_gate #(.DRIVE(4)) u_blend_gate (
    .clk(clk),
    .enable(blend_wake | rst_blend),
    .scan_en(scan_en),
    .gated_clk(blend_clk)
  );

  // stall flags, one copy per region
  logic orig_loading;
  logic recon_loading;
  logic walk_stall;
  logic forward_stall;
  logic backward_stall;
  logic slot_stall;
  logic blend_stall;

  rce_stall_flags u_walk_flags (
    .clk(clk),
    .rst(rst_walk),
    .m_color_tvalid(m_color_tvalid),
    .m_color_tready(m_color_tready),
    .s_orig_tvalid(s_orig_tvalid),
    .s_recon_tvalid(s_recon_tvalid),
    .orig_loading(orig_loading),
    .recon_loading(recon_loading),
    .stall(walk_stall)
  );

  rce_stall_flags u_forward_flags (
    .clk(clk),
    .rst(rst_search),
    .m_color_tvalid(m_color_tvalid),
    .m_color_tready(m_color_tready),
    .s_orig_tvalid(s_orig_tvalid),
    .s_recon_tvalid(s_recon_tvalid),
    .orig_loading(orig_loading),
    .recon_loading(recon_loading),
    .stall(forward_stall)
  );

  rce_stall_flags u_backward_flags (
    .clk(clk),
    .rst(rst_search),
    .m_color_tvalid(m_color_tvalid),
    .m_color_tready(m_color_tready),
    .s_orig_tvalid(s_orig_tvalid),
    .s_recon_tvalid(s_recon_tvalid),
    .orig_loading(orig_loading),
    .recon_loading(recon_loading),
    .stall(backward_stall)
  );

  rce_stall_flags u_slot_flags (
    .clk(clk),
    .rst(rst_search),
    .m_color_tvalid(m_color_tvalid),
    .m_color_tready(m_color_tready),
    .s_orig_tvalid(s_orig_tvalid),
    .s_recon_tvalid(s_recon_tvalid),
    .orig_loading(orig_loading),
    .recon_loading(recon_loading),
    .stall(slot_stall)
  );

  rce_stall_flags u_blend_flags (
    .clk(clk),
    .rst(rst_blend),
    .m_color_tvalid(m_color_tvalid),
    .m_color_tready(m_color_tready),
    .s_orig_tvalid(s_orig_tvalid),
    .s_recon_tvalid(s_recon_tvalid),
    .orig_loading(orig_loading),
    .recon_loading(recon_loading),
    .stall(blend_stall)
  );

  // loaders
  logic                     enable_core;
  logic                     chunk_active;
  logic                     orig_accept;
  logic [1:0]               orig_bank_read;
  logic [1:0]               orig_write_en;
  logic [7:0]               orig_write_addr;
  logic [ORIG_WORD_W-1:0]   orig_write_data;
  logic [COUNT_W-1:0]       orig_written;
  logic                     orig_complete;
  logic [COUNT_W-1:0]       orig_length;
  logic                     orig_overlength;
  logic                     recon_accept;
  logic [1:0]               recon_bank_read;
  logic [1:0]               recon_write_en;
  logic [7:0]               recon_write_addr;
  logic [RECON_WORD_W-1:0]  recon_write_data;
  logic [COUNT_W-1:0]       recon_written;
  logic                     recon_complete;
  logic [COUNT_W-1:0]       recon_length;
  logic                     recon_overlength;

  rce_loader #(
    .USED_W(ORIG_USED_W),
    .WORD_W(ORIG_WORD_W)
  ) u_orig_loader (
    .clk(load_clk),
    .rst(rst_load),
    .rst_early(rst_sync),
    .scan_en(scan_en),
    .enable(enable_core),
    .chunk_active(chunk_active),
    .s_tvalid(s_orig_tvalid),
    .s_tready(s_orig_tready),
    .s_tdata(s_orig_tdata),
    .s_tlast(s_orig_tlast),
    .accept(orig_accept),
    .bank_read(orig_bank_read),
    .write_en(orig_write_en),
    .write_addr(orig_write_addr),
    .write_data(orig_write_data),
    .loading(orig_loading),
    .written(orig_written),
    .complete(orig_complete),
    .length(orig_length),
    .overlength(orig_overlength)
  );

  rce_loader #(
    .USED_W(RECON_USED_W),
    .WORD_W(RECON_WORD_W)
  ) u_recon_loader (
    .clk(load_clk),
    .rst(rst_load),
    .rst_early(rst_sync),
    .scan_en(scan_en),
    .enable(enable_core),
    .chunk_active(chunk_active),
    .s_tvalid(s_recon_tvalid),
    .s_tready(s_recon_tready),
    .s_tdata(s_recon_tdata),
    .s_tlast(s_recon_tlast),
    .accept(recon_accept),
    .bank_read(recon_bank_read),
    .write_en(recon_write_en),
    .write_addr(recon_write_addr),
    .write_data(recon_write_data),
    .loading(recon_loading),
    .written(recon_written),
    .complete(recon_complete),
    .length(recon_length),
    .overlength(recon_overlength)
  );

  // sequencer
  logic [1:0]                walk_orig_read;
  logic [7:0]                walk_orig_addr;
  logic [1:0]                walk_recon_read;
  logic [7:0]                walk_recon_addr;
  logic [ORIG_WORD_W-1:0]    orig_rdata [2];
  logic [RECON_WORD_W-1:0]   recon_rdata [2];
  logic [RESULT_WORD_W-1:0]  result_rdata [2];

  logic                      fwd_clear;
  logic                      fwd_shift_en;
  logic                      fwd_shift_in_valid;
  logic [KEY_W-1:0]          fwd_shift_in_pos;
  logic [INDEX_W-1:0]        fwd_shift_in_tag;
  logic                      fwd_query_valid;
  logic [KEY_W-1:0]          fwd_query_pos;
  logic [SLOT_W-1:0]         fwd_query_payload;
  logic                      fwd_result_valid;
  logic [INDEX_W-1:0]        fwd_result_tag;
  logic [DIST_W-1:0]         fwd_result_dist;
  logic [SLOT_W-1:0]         fwd_result_payload;
  logic                      fwd_next_head_valid;
  logic [KEY_W-1:0]          fwd_next_head_pos;

  logic                      bwd_clear;
  logic                      bwd_shift_en;
  logic                      bwd_shift_in_valid;
  logic [KEY_W-1:0]          bwd_shift_in_pos;
  logic [SLOT_W-1:0]         bwd_shift_in_tag;
  logic                      bwd_query_valid;
  logic [KEY_W-1:0]          bwd_query_pos;
  logic [COLOR_W-1:0]        bwd_query_payload;
  logic                      bwd_result_valid;
  logic [SLOT_W-1:0]         bwd_result_tag;
  logic [DIST_W-1:0]         bwd_result_dist;
  logic [COLOR_W-1:0]        bwd_result_payload;
  logic                      bwd_next_head_valid;
  logic [KEY_W-1:0]          bwd_next_head_pos;

  logic                      slot_clear;
  logic                      retire_valid;
  logic [SLOT_W-1:0]         retire_slot;
  logic [RESULT_W-1:0]       retire_data;
  logic                      retire_data_valid;
  logic [1:0]                retire_write_en;
  logic [7:0]                retire_write_addr;
  logic [RESULT_WORD_W-1:0]  retire_write_data;

  logic                      blend_start;
  logic                      blend_busy;
  logic [1:0]                blend_result_read;
  logic [7:0]                blend_result_addr;
  logic [1:0]                blend_orig_read;
  logic [7:0]                blend_orig_addr;
  logic                      blend_out_valid;
  logic [23:0]               blend_out_data;
  logic                      blend_out_last;

  logic                      out_last_accept;
  logic                      chunk_done;
  logic                      overlength;
  logic [15:0]               latency;
  logic                      latency_valid;
  logic                      busy;

  assign out_last_accept = m_color_tvalid & m_color_tready & m_color_tlast;

  rce_sequencer u_sequencer (
    .clk(clk),
    .walk_clk(walk_clk),
    .rst(rst_walk),
    .stall(walk_stall),
    .scan_en(scan_en),
    .checks_on(rst_n),
    .enable(enable_core),
    .orig_accept(orig_accept),
    .recon_accept(recon_accept),
    .chunk_active(chunk_active),
    .load_wake(load_wake),
    .walk_wake(walk_wake),
    .blend_wake(blend_wake),
    .orig_written(orig_written),
    .orig_complete(orig_complete),
    .orig_length(orig_length),
    .orig_overlength(orig_overlength),
    .recon_written(recon_written),
    .recon_complete(recon_complete),
    .recon_length(recon_length),
    .recon_overlength(recon_overlength),
    .orig_read_en(walk_orig_read),
    .orig_read_addr(walk_orig_addr),
    .orig_rdata0(orig_rdata[0]),
    .orig_rdata1(orig_rdata[1]),
    .recon_read_en(walk_recon_read),
    .recon_read_addr(walk_recon_addr),
    .recon_rdata0(recon_rdata[0]),
    .recon_rdata1(recon_rdata[1]),
    .fwd_clear(fwd_clear),
    .fwd_shift_en(fwd_shift_en),
    .fwd_shift_in_valid(fwd_shift_in_valid),
    .fwd_shift_in_pos(fwd_shift_in_pos),
    .fwd_shift_in_tag(fwd_shift_in_tag),
    .fwd_query_valid(fwd_query_valid),
    .fwd_query_pos(fwd_query_pos),
    .fwd_query_payload(fwd_query_payload),
    .fwd_next_head_valid(fwd_next_head_valid),
    .fwd_next_head_pos(fwd_next_head_pos),
    .bwd_clear(bwd_clear),
    .bwd_shift_en(bwd_shift_en),
    .bwd_shift_in_valid(bwd_shift_in_valid),
    .bwd_shift_in_pos(bwd_shift_in_pos),
    .bwd_shift_in_tag(bwd_shift_in_tag),
    .bwd_query_valid(bwd_query_valid),
    .bwd_query_pos(bwd_query_pos),
    .bwd_query_payload(bwd_query_payload),
    .bwd_next_head_valid(bwd_next_head_valid),
    .bwd_next_head_pos(bwd_next_head_pos),
    .slot_clear(slot_clear),
    .retire_valid(retire_valid),
    .retire_slot(retire_slot),
    .retire_data(retire_data),
    .retire_data_valid(retire_data_valid),
    .result_write_en(retire_write_en),
    .result_write_addr(retire_write_addr),
    .result_write_data(retire_write_data),
    .blend_start(blend_start),
    .blend_busy(blend_busy),
    .out_last_accept(out_last_accept),
    .chunk_done(chunk_done),
    .overlength(overlength),
    .latency(latency),
    .latency_valid(latency_valid),
    .busy(busy)
  );

  // search arrays
  // forward: reconstructed point b against the originals window
  rce_search_array #(
    .W(W),
    .TAG_W(INDEX_W),
    .PAYLOAD_W(SLOT_W),
    .LATENCY(SEARCH_LATENCY)
  ) u_forward (
    .clk(walk_clk),
    .rst(rst_search),
    .stall(forward_stall),
    .scan_en(scan_en),
    .clear(fwd_clear),
    .shift_en(fwd_shift_en),
    .shift_in_valid(fwd_shift_in_valid),
    .shift_in_pos(fwd_shift_in_pos),
    .shift_in_tag(fwd_shift_in_tag),
    .query_valid(fwd_query_valid),
    .query_pos(fwd_query_pos),
    .query_payload(fwd_query_payload),
    .result_valid(fwd_result_valid),
    .result_tag(fwd_result_tag),
    .result_dist(fwd_result_dist),
    .result_payload(fwd_result_payload),
    .next_head_valid(fwd_next_head_valid),
    .next_head_pos(fwd_next_head_pos)
  );

  // backward: original a against the reconstructed window
  rce_search_array #(
    .W(W),
    .TAG_W(SLOT_W),
    .PAYLOAD_W(COLOR_W),
    .LATENCY(SEARCH_LATENCY)
  ) u_backward (
    .clk(walk_clk),
    .rst(rst_search),
    .stall(backward_stall),
    .scan_en(scan_en),
    .clear(bwd_clear),
    .shift_en(bwd_shift_en),
    .shift_in_valid(bwd_shift_in_valid),
    .shift_in_pos(bwd_shift_in_pos),
    .shift_in_tag(bwd_shift_in_tag),
    .query_valid(bwd_query_valid),
    .query_pos(bwd_query_pos),
    .query_payload(bwd_query_payload),
    .result_valid(bwd_result_valid),
    .result_tag(bwd_result_tag),
    .result_dist(bwd_result_dist),
    .result_payload(bwd_result_payload),
    .next_head_valid(bwd_next_head_valid),
    .next_head_pos(bwd_next_head_pos)
  );

  // slots
  rce_slot_ring #(
    .S(S)
  ) u_slots (
    .clk(walk_clk),
    .rst(rst_search),
    .stall(slot_stall),
    .scan_en(scan_en),
    .clear(slot_clear),
    .match_valid(bwd_result_valid),
    .match_slot(bwd_result_tag),
    .match_color(bwd_result_payload),
    .match_dist(bwd_result_dist),
    .forward_valid(fwd_result_valid),
    .forward_slot(fwd_result_payload),
    .forward_index(fwd_result_tag),
    .forward_dist(fwd_result_dist),
    .retire_valid(retire_valid),
    .retire_slot(retire_slot),
    .retire_data_valid(retire_data_valid),
    .retire_data(retire_data)
  );

  // blend
  rce_blend u_blend (
    .clk(blend_clk),
    .rst(rst_blend),
    .stall(blend_stall),
    .scan_en(scan_en),
    .start(blend_start),
    .recon_count(recon_length),
    .result_read_en(blend_result_read),
    .result_addr(blend_result_addr),
    .result_rdata0(result_rdata[0]),
    .result_rdata1(result_rdata[1]),
    .orig_read_en(blend_orig_read),
    .orig_addr(blend_orig_addr),
    .orig_rdata0(orig_rdata[0]),
    .orig_rdata1(orig_rdata[1]),
    // the chunk ends at its last output beat, so the end of the blend's reads is not used
    /* verilator lint_off PINCONNECTEMPTY */
    .reads_done(),
    /* verilator lint_on PINCONNECTEMPTY */
    .busy(blend_busy),
    .out_valid(blend_out_valid),
    .out_data(blend_out_data),
    .out_last(blend_out_last)
  );

  // the blend already drops out_valid in a frozen cycle; the mask keeps a held beat
  // from being pushed twice whatever the blend does
  rce_out_skid u_out_skid (
    .clk(clk),
    .rst(rst_out),
    .scan_en(scan_en),
    .push(blend_out_valid & ~blend_stall),
    .push_data(blend_out_data),
    .push_last(blend_out_last),
    .m_color_tvalid(m_color_tvalid),
    .m_color_tready(m_color_tready),
    .m_color_tdata(m_color_tdata),
    .m_color_tlast(m_color_tlast)
  );

  // memories
  // a read always wins its bank; the loader holds its write for a cycle and the walk,
  // the blend and the retirement never read or write one bank in the same phase
  for (genvar p = 0; p < 2; p++) begin : g_bank
    logic                     orig_read;
    logic [7:0]               orig_addr;
    logic                     recon_read;
    logic [7:0]               recon_addr;
    logic                     result_read;
    logic [7:0]               result_addr;

    assign orig_read = walk_orig_read[p] | blend_orig_read[p];
    assign orig_addr = walk_orig_read[p] ? walk_orig_addr
                     : blend_orig_read[p] ? blend_orig_addr
                     : orig_write_addr;
    assign orig_bank_read[p] = orig_read;

    rce_sram_256x64 u_orig_ram (
      .clk(clk),
      .scan_en(scan_en),
      .read_en(orig_read),
      .write_en(orig_write_en[p]),
      .addr(orig_addr),
      .wdata(orig_write_data),
      .rdata(orig_rdata[p])
    );

    assign recon_read = walk_recon_read[p];
    assign recon_addr = recon_read ? walk_recon_addr : recon_write_addr;
    assign recon_bank_read[p] = recon_read;

    rce_sram_256x34 u_recon_ram (
      .clk(clk),
      .scan_en(scan_en),
      .read_en(recon_read),
      .write_en(recon_write_en[p]),
      .addr(recon_addr),
      .wdata(recon_write_data),
      .rdata(recon_rdata[p])
    );

    assign result_read = blend_result_read[p];
    assign result_addr = result_read ? blend_result_addr : retire_write_addr;

    rce_sram_256x128 u_result_ram (
      .clk(clk),
      .scan_en(scan_en),
      .read_en(result_read),
      .write_en(retire_write_en[p]),
      .addr(result_addr),
      .wdata(retire_write_data),
      .rdata(result_rdata[p])
    );

    always_ff @(posedge clk) begin
      if (rst_n & ~rst_edge) begin
        assert (~(walk_orig_read[p] & blend_orig_read[p]))
          else $error("walk and blend read one originals bank");
        assert (~(orig_read & orig_write_en[p]))
          else $error("originals bank read and written together");
        assert (~(recon_read & recon_write_en[p]))
          else $error("reconstructed bank read and written together");
        assert (~(result_read & retire_write_en[p]))
          else $error("result bank read and written together");
      end
    end
  end

  // registers
  logic        enable_raw;
  logic        req;
  logic        req_write;
  logic [3:0]  req_addr;
  logic [31:0] req_wdata;
  logic        ack;
  logic [31:0] ack_rdata;

  rce_apb #(
    .W(W),
    .S(S)
  ) u_apb (
    .pclk(pclk),
    .rst_p(rst_p),
    .scan_en(scan_en),
    .core_in_reset_p(core_in_reset_p),
    .apb_paddr(apb_paddr),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .enable(enable_raw),
    .req(req),
    .req_write(req_write),
    .req_addr(req_addr),
    .req_wdata(req_wdata),
    .ack(ack),
    .ack_rdata(ack_rdata)
  );

  rce_core_regs u_core_regs (
    .clk(clk),
    .rst(rst_edge),
    .apb_rst(apb_rst),
    .scan_en(scan_en),
    .req(req),
    .req_write(req_write),
    .req_addr(req_addr),
    .req_wdata(req_wdata),
    .ack(ack),
    .ack_rdata(ack_rdata),
    .enable_in(enable_raw),
    .enable_core(enable_core),
    .chunk_done(chunk_done),
    .overlength(overlength),
    .orig_overlength(orig_overlength),
    .latency(latency),
    .latency_valid(latency_valid),
    .busy(busy)
  );

endmodule
