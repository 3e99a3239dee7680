module rce_distance_lane #(
  parameter int TAG_W = 9,
  parameter int STAGES = 3
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              stall,
  input  logic              scan_en,
  input  logic [STAGES-1:0] stage_load,
  input  logic              entry_valid,
  input  logic [32:0]       entry_pos,
  input  logic [TAG_W-1:0]  entry_tag,
  input  logic [32:0]       query_pos,
  output logic              lane_valid,
  output logic [11:0]       lane_dist,
  output logic [TAG_W-1:0]  lane_tag
);

  // the registers below form three stages, loaded by stage_load[0] to [2]; the search array
  // builds its valids and payload from STAGES, so another count would misalign them
  if (STAGES != 3) begin : g_stages_unsupported
    rce_distance_lane_stages_unsupported u_error ();
  end

  logic [2:0][10:0] entry_axis;
  logic [2:0][10:0] query_axis;
  logic [2:0][11:0] delta;
  logic [2:0][10:0] magnitude;
  logic [2:0]       near;

  logic             diff_clk;
  logic [2:0][5:0]  magnitude_q;
  logic             far_q;
  logic             valid_q;
  logic [TAG_W-1:0] tag_q;

  logic [2:0][11:0] square;
  logic             square_clk;
  logic [2:0][10:0] square_q;
  logic             square_far;
  logic             square_valid;
  logic [TAG_W-1:0] square_tag;

  logic [2:0][11:0] stored_square;
  logic [13:0]      sum;
  logic             saturate;
  logic             dist_clk;

  // morton code to axes (a = 0, 1, 2 for x, y, z)
  always_comb begin
    for (int i = 0; i < 11; i++) begin
      for (int a = 0; a < 3; a++) begin
        entry_axis[a][i] = entry_pos[3*i + 2 - a];
        query_axis[a][i] = query_pos[3*i + 2 - a];
      end
    end
  end

  // axis differences
  // only the low six bits of each magnitude go on, because any axis at 64 or more
  // already saturates the distance
  for (genvar a = 0; a < 3; a++) begin : g_axis
    assign delta[a] = {1'b0, query_axis[a]} - {1'b0, entry_axis[a]};
    assign magnitude[a] = delta[a][11] ? 11'(-delta[a]) : delta[a][10:0];
    assign near[a] = magnitude[a][10:6] == 5'd0;
  end

  rce_clock_gate u_diff_gate (
    .clk(clk),
    .enable((stage_load[0] & ~stall) | rst),
    .scan_en(scan_en),
    .gated_clk(diff_clk)
  );

  always_ff @(posedge diff_clk) begin
    magnitude_q[0] <= magnitude[0][5:0];
    magnitude_q[1] <= magnitude[1][5:0];
    magnitude_q[2] <= magnitude[2][5:0];
    far_q          <= ~&near;
    valid_q        <= entry_valid;
    tag_q          <= entry_tag;
  end

  // squares
  // bit 1 of a square is always zero, so it is not stored
  for (genvar a = 0; a < 3; a++) begin : g_square
    assign square[a] = {6'd0, magnitude_q[a]} * {6'd0, magnitude_q[a]};
  end

  rce_clock_gate u_square_gate (
    .clk(clk),
    .enable((stage_load[1] & ~stall) | rst),
    .scan_en(scan_en),
    .gated_clk(square_clk)
  );

  always_ff @(posedge square_clk) begin
    square_q[0]  <= {square[0][11:2], square[0][0]};
    square_q[1]  <= {square[1][11:2], square[1][0]};
    square_q[2]  <= {square[2][11:2], square[2][0]};
    square_far   <= far_q;
    square_valid <= valid_q;
    square_tag   <= tag_q;
  end

  // sum and saturation
  // an empty lane also reads 4095, so that a window with no valid entry returns 4095
  for (genvar a = 0; a < 3; a++) begin : g_stored
    assign stored_square[a] = {square_q[a][10:1], 1'b0, square_q[a][0]};
  end

  assign sum = {2'd0, stored_square[0]} + {2'd0, stored_square[1]} + {2'd0, stored_square[2]} + 14'd1;
  assign saturate = square_far | ~square_valid | (sum[13:12] != 2'd0);

  rce_clock_gate u_dist_gate (
    .clk(clk),
    .enable((stage_load[2] & ~stall) | rst),
    .scan_en(scan_en),
    .gated_clk(dist_clk)
  );

  always_ff @(posedge dist_clk) begin
    lane_valid <= square_valid;
    lane_dist  <= saturate ? 12'hfff : sum[11:0];
    lane_tag   <= square_tag;
  end

endmodule
