module rce_search_array #(
  parameter int W = 12,
  parameter int TAG_W = 9,
  parameter int PAYLOAD_W = 24,
  // query to result in unfrozen cycles
  parameter int LATENCY = rce_pkg::SEARCH_LATENCY
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 stall,
  input  logic                 scan_en,
  input  logic                 clear,
  input  logic                 shift_en,
  input  logic                 shift_in_valid,
  input  logic [32:0]          shift_in_pos,
  input  logic [TAG_W-1:0]     shift_in_tag,
  input  logic                 query_valid,
  input  logic [32:0]          query_pos,
  input  logic [PAYLOAD_W-1:0] query_payload,
  output logic                 result_valid,
  output logic [TAG_W-1:0]     result_tag,
  output logic [11:0]          result_dist,
  output logic [PAYLOAD_W-1:0] result_payload,
  output logic                 next_head_valid,
  output logic [32:0]          next_head_pos
);

  localparam int HALF = W / 2;

  // stages of the query copy, the lanes and the min-tree
  // the tree takes what the copy and the lanes leave of LATENCY, and the retire tokens
  // are timed by LATENCY, so a lane stage must be counted in SEARCH_LANE_STAGES
  localparam int BROADCAST_STAGES = rce_pkg::SEARCH_BROADCAST_STAGES;
  localparam int LANE_STAGES = rce_pkg::SEARCH_LANE_STAGES;
  localparam int TREE_STAGES = LATENCY - BROADCAST_STAGES - LANE_STAGES;

  // the halves and the head tap need an even W of at least 6
  if (W % 2 != 0 || W < 6) begin : g_width_unsupported
    rce_search_array_width_unsupported u_error ();
  end

  // the query copies below are the one broadcast stage
  if (BROADCAST_STAGES != 1) begin : g_stages_unsupported
    rce_search_array_stages_unsupported u_error ();
  end

  logic                    pending_shift;
  logic                    pending_clear;
  logic                    pending_valid;
  logic [32:0]             pending_pos;
  logic [TAG_W-1:0]        pending_tag;
  logic                    pending_clk;
  logic                    pending_data_clk;

  logic [W-1:0]            entry_valid;
  logic [W-1:0][32:0]      entry_pos;
  logic [W-1:0][TAG_W-1:0] entry_tag;
  logic [W-1:0]            kept_valid;
  logic [W-1:0]            above_valid;
  logic [W-1:0][32:0]      above_pos;
  logic [W-1:0][TAG_W-1:0] above_tag;
  logic [W-1:0]            next_valid;
  logic [W-1:0][32:0]      next_pos;

  logic [1:0][32:0]        query_copy;
  logic [1:0]              query_clk;
  logic [1:0]              valid_clk;
  logic [1:0]              data_clk;

  logic                                control_clk;
  logic [LANE_STAGES:1]                stage_valid;
  logic                                tree_valid;
  logic [LANE_STAGES:1][PAYLOAD_W-1:0] stage_payload;
  logic                                tree_payload_clk;
  logic [PAYLOAD_W-1:0]                tree_payload;

  logic [W-1:0]            lane_valid;
  logic [W-1:0][11:0]      lane_dist;
  logic [W-1:0][TAG_W-1:0] lane_tag;

  // pending window update
  // the window registers take a shift or clear one cycle late, so that the lanes, which
  // see the query one cycle late, compare it with the window of the query's own cycle
  rce_clock_gate u_pending_gate (
    .clk(clk),
    .enable(((shift_en | clear | pending_shift | pending_clear) & ~stall) | rst),
    .scan_en(scan_en),
    .gated_clk(pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    if (rst) begin
      pending_shift <= 1'b0;
      pending_clear <= 1'b0;
    end else begin
      pending_shift <= shift_en;
      pending_clear <= clear;
    end
  end

  rce_clock_gate u_pending_data_gate (
    .clk(clk),
    .enable((shift_en & ~stall) | rst),
    .scan_en(scan_en),
    .gated_clk(pending_data_clk)
  );

  always_ff @(posedge pending_data_clk) begin
    pending_valid <= shift_in_valid;
    pending_pos   <= shift_in_pos;
    pending_tag   <= shift_in_tag;
  end

  // window as seen by the caller
  // a clear and a shift in one cycle empty the window and then shift in one entry
  assign kept_valid  = entry_valid & ~{W{pending_clear}};
  assign above_valid = {pending_valid, kept_valid[W-1:1]};
  assign above_pos   = {pending_pos, entry_pos[W-1:1]};
  assign above_tag   = {pending_tag, entry_tag[W-1:1]};
  assign next_valid  = pending_shift ? above_valid : kept_valid;
  assign next_pos    = pending_shift ? above_pos : entry_pos;

  assign next_head_valid = next_valid[HALF + 2];
  assign next_head_pos   = next_pos[HALF + 2];

  // window registers and query copies, one gate set for each half of the array
  for (genvar h = 0; h < 2; h++) begin : g_half
    rce_clock_gate u_valid_gate (
      .clk(clk),
      .enable(((pending_shift | pending_clear) & ~stall) | rst),
      .scan_en(scan_en),
      .gated_clk(valid_clk[h])
    );

    rce_clock_gate u_data_gate (
      .clk(clk),
      .enable((pending_shift & ~stall) | rst),
      .scan_en(scan_en),
      .gated_clk(data_clk[h])
    );

    rce_clock_gate u_query_gate (
      .clk(clk),
      .enable((query_valid & ~stall) | rst),
      .scan_en(scan_en),
      .gated_clk(query_clk[h])
    );

    logic [32:0] query_q;

    always_ff @(posedge query_clk[h]) begin
      query_q <= query_pos;
    end

    assign query_copy[h] = query_q;

    for (genvar i = h * HALF; i < (h + 1) * HALF; i++) begin : g_entry
      logic             valid_q;
      logic [32:0]      pos_q;
      logic [TAG_W-1:0] tag_q;

      always_ff @(posedge valid_clk[h]) begin
        if (rst) begin
          valid_q <= 1'b0;
        end else begin
          valid_q <= next_valid[i];
        end
      end

      always_ff @(posedge data_clk[h]) begin
        pos_q <= above_pos[i];
        tag_q <= above_tag[i];
      end

      assign entry_valid[i] = valid_q;
      assign entry_pos[i]   = pos_q;
      assign entry_tag[i]   = tag_q;
    end
  end

  // stage valids
  // stage_valid[s] marks the query in lane stage s, and tree_valid the query entering the tree
  rce_clock_gate u_control_gate (
    .clk(clk),
    .enable(((query_valid | (|stage_valid) | tree_valid) & ~stall) | rst),
    .scan_en(scan_en),
    .gated_clk(control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (rst) begin
      stage_valid <= '0;
      tree_valid  <= 1'b0;
    end else begin
      stage_valid <= {stage_valid[LANE_STAGES-1:1], query_valid};
      tree_valid  <= stage_valid[LANE_STAGES];
    end
  end

  // payload alongside the lanes
  for (genvar s = 1; s <= LANE_STAGES; s++) begin : g_payload
    logic [PAYLOAD_W-1:0] payload_q;

    if (s == 1) begin : g_query
      always_ff @(posedge query_clk[0]) begin
        payload_q <= query_payload;
      end
    end else begin : g_stage
      logic payload_clk;

      rce_clock_gate u_payload_gate (
        .clk(clk),
        .enable((stage_valid[s-1] & ~stall) | rst),
        .scan_en(scan_en),
        .gated_clk(payload_clk)
      );

      always_ff @(posedge payload_clk) begin
        payload_q <= stage_payload[s-1];
      end
    end

    assign stage_payload[s] = payload_q;
  end

  rce_clock_gate u_tree_payload_gate (
    .clk(clk),
    .enable((stage_valid[LANE_STAGES] & ~stall) | rst),
    .scan_en(scan_en),
    .gated_clk(tree_payload_clk)
  );

  always_ff @(posedge tree_payload_clk) begin
    tree_payload <= stage_payload[LANE_STAGES];
  end

  // lanes
  for (genvar i = 0; i < W; i++) begin : g_lane
    rce_distance_lane #(
      .TAG_W(TAG_W),
      .STAGES(LANE_STAGES)
    ) u_lane (
      .clk(clk),
      .rst(rst),
      .stall(stall),
      .scan_en(scan_en),
      .stage_load(stage_valid),
      .entry_valid(entry_valid[i]),
      .entry_pos(entry_pos[i]),
      .entry_tag(entry_tag[i]),
      .query_pos(query_copy[i / HALF]),
      .lane_valid(lane_valid[i]),
      .lane_dist(lane_dist[i]),
      .lane_tag(lane_tag[i])
    );
  end

  rce_min_tree #(
    .W(W),
    .TAG_W(TAG_W),
    .PAYLOAD_W(PAYLOAD_W),
    .STAGES(TREE_STAGES)
  ) u_tree (
    .clk(clk),
    .rst(rst),
    .stall(stall),
    .scan_en(scan_en),
    .in_valid(tree_valid),
    .lane_valid(lane_valid),
    .lane_dist(lane_dist),
    .lane_tag(lane_tag),
    .in_payload(tree_payload),
    .out_valid(result_valid),
    .out_dist(result_dist),
    .out_tag(result_tag),
    .out_payload(result_payload)
  );

endmodule
