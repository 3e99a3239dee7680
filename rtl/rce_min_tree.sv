module rce_min_tree #(
  parameter int W = 12,
  parameter int TAG_W = 9,
  parameter int PAYLOAD_W = 24,
  // pipeline stages from 1 to $clog2(W), with the compare levels spread evenly over them
  parameter int STAGES = 2
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    stall,
  input  logic                    scan_en,
  input  logic                    in_valid,
  input  logic [W-1:0]            lane_valid,
  input  logic [W-1:0][11:0]      lane_dist,
  input  logic [W-1:0][TAG_W-1:0] lane_tag,
  input  logic [PAYLOAD_W-1:0]    in_payload,
  output logic                    out_valid,
  output logic [11:0]             out_dist,
  output logic [TAG_W-1:0]        out_tag,
  output logic [PAYLOAD_W-1:0]    out_payload
);

  localparam int LEVELS = $clog2(W);
  localparam int LEAVES = 1 << LEVELS;

  // a stage count outside 1 to LEVELS would misalign payload and tags, so it stops
  // elaboration on a module that does not exist
  if (STAGES < 1 || STAGES > LEVELS) begin : g_stages_out_of_range
    rce_min_tree_stages_out_of_range u_error ();
  end

  // nodes in heap order: root at 1, children of n at 2n and 2n + 1, lanes from LEAVES on
  // key = {empty, dist}, so an empty lane loses to every valid one
  logic [12:0]      node_key [1:2*LEAVES-1];
  logic [TAG_W-1:0] node_tag [1:2*LEAVES-1];

  logic [STAGES:0]                stage_valid;
  logic [STAGES:1]                valid_q;
  logic [STAGES:0][PAYLOAD_W-1:0] stage_payload;
  logic [STAGES:1]                stage_clk;
  logic                           control_clk;

  // leaves, padded with empty lanes up to a power of two
  for (genvar i = 0; i < LEAVES; i++) begin : g_leaf
    if (i < W) begin : g_lane
      assign node_key[LEAVES + i] = {~lane_valid[i], lane_dist[i]};
      assign node_tag[LEAVES + i] = lane_tag[i];
    end else begin : g_pad
      assign node_key[LEAVES + i] = 13'h1fff;
      assign node_tag[LEAVES + i] = '0;
    end
  end

  // stage valids and payload
  assign stage_valid[0]   = in_valid;
  assign stage_payload[0] = in_payload;

  rce_clock_gate u_control_gate (
    .clk(clk),
    .enable(((|stage_valid) & ~stall) | rst),
    .scan_en(scan_en),
    .gated_clk(control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (rst) begin
      valid_q <= '0;
    end else begin
      valid_q <= stage_valid[STAGES-1:0];
    end
  end

  assign stage_valid[STAGES:1] = valid_q;

  for (genvar s = 1; s <= STAGES; s++) begin : g_stage
    rce_clock_gate u_stage_gate (
      .clk(clk),
      .enable((stage_valid[s-1] & ~stall) | rst),
      .scan_en(scan_en),
      .gated_clk(stage_clk[s])
    );

    logic [PAYLOAD_W-1:0] payload_q;

    always_ff @(posedge stage_clk[s]) begin
      payload_q <= stage_payload[s-1];
    end

    assign stage_payload[s] = payload_q;
  end

  // compare nodes
  // the lower child (lower window position) wins a tie; a level is registered where
  // it closes one of the STAGES equal shares of the tree
  for (genvar n = 1; n < LEAVES; n++) begin : g_node
    localparam int LEVEL = LEVELS - ($clog2(n + 1) - 1);
    localparam int STAGE = (LEVEL * STAGES) / LEVELS;
    localparam bit REGISTERED = STAGE > ((LEVEL - 1) * STAGES) / LEVELS;

    logic             pick_low;
    logic [12:0]      key;
    logic [TAG_W-1:0] tag;

    assign pick_low = node_key[2*n] <= node_key[2*n + 1];
    assign key = pick_low ? node_key[2*n] : node_key[2*n + 1];
    assign tag = pick_low ? node_tag[2*n] : node_tag[2*n + 1];

    if (REGISTERED) begin : g_register
      logic [12:0]      key_q;
      logic [TAG_W-1:0] tag_q;

      always_ff @(posedge stage_clk[STAGE]) begin
        key_q <= key;
        tag_q <= tag;
      end

      assign node_key[n] = key_q;
      assign node_tag[n] = tag_q;
    end else begin : g_pass
      assign node_key[n] = key;
      assign node_tag[n] = tag;
    end
  end

  assign out_valid   = stage_valid[STAGES];
  assign out_dist    = node_key[1][11:0];
  assign out_tag     = node_tag[1];
  assign out_payload = stage_payload[STAGES];

endmodule
