module rce_slot_ring #(
  parameter int  S = 16,
  localparam int SLOT_W = $clog2(S)
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              stall,
  input  logic              scan_en,
  input  logic              clear,
  input  logic              match_valid,
  input  logic [SLOT_W-1:0] match_slot,
  input  logic [23:0]       match_color,
  input  logic [11:0]       match_dist,
  input  logic              forward_valid,
  input  logic [SLOT_W-1:0] forward_slot,
  input  logic [8:0]        forward_index,
  input  logic [11:0]       forward_dist,
  input  logic              retire_valid,
  input  logic [SLOT_W-1:0] retire_slot,
  output logic              retire_data_valid,
  output logic [102:0]      retire_data
);

  logic              control_clk;
  logic              busy;
  logic [S-1:0]      match_select;
  logic [S-1:0]      forward_select;
  logic [S-1:0]      wipe_select;

  logic              match_clk;
  logic [7:0]        match_red;
  logic [7:0]        match_green;
  logic [7:0]        match_blue;
  logic [11:0]       match_dist_q;

  logic              forward_clk;
  logic [8:0]        forward_index_q;
  logic [11:0]       forward_dist_q;

  logic [S-1:0]        read_select;
  logic                read_valid;
  logic [S-1:0][102:0] slot_word;
  logic [102:0]        retire_word;
  logic                retire_clk;

  // registered one-hot selects
  // reset leaves every wipe select set, so that the slots are emptied during reset
  // without resetting the accumulators themselves
  rce_clock_gate u_control_gate (
    .clk(clk),
    .enable(((match_valid | forward_valid | retire_valid | clear | busy) & ~stall) | rst),
    .scan_en(scan_en),
    .gated_clk(control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (rst) begin
      busy              <= 1'b1;
      match_select      <= '0;
      forward_select    <= '0;
      wipe_select       <= '1;
      read_select       <= '0;
      read_valid        <= 1'b0;
      retire_data_valid <= 1'b0;
    end else begin
      // busy keeps the gate open for one more edge, which returns every select and valid
      // to zero, retire_data_valid included
      busy              <= match_valid | forward_valid | retire_valid | clear | read_valid;
      for (int k = 0; k < S; k++) begin
        match_select[k]   <= match_valid & (match_slot == SLOT_W'(k));
        forward_select[k] <= forward_valid & (forward_slot == SLOT_W'(k));
        wipe_select[k]    <= clear | (retire_valid & (retire_slot == SLOT_W'(k)));
        read_select[k]    <= retire_valid & (retire_slot == SLOT_W'(k));
      end
      read_valid        <= retire_valid;
      retire_data_valid <= read_valid;
    end
  end

  // match and forward data, broadcast to every slot
  rce_clock_gate u_match_gate (
    .clk(clk),
    .enable((match_valid & ~stall) | rst),
    .scan_en(scan_en),
    .gated_clk(match_clk)
  );

  always_ff @(posedge match_clk) begin
    match_red    <= match_color[7:0];
    match_green  <= match_color[15:8];
    match_blue   <= match_color[23:16];
    match_dist_q <= match_dist;
  end

  rce_clock_gate u_forward_gate (
    .clk(clk),
    .enable((forward_valid & ~stall) | rst),
    .scan_en(scan_en),
    .gated_clk(forward_clk)
  );

  always_ff @(posedge forward_clk) begin
    forward_index_q <= forward_index;
    forward_dist_q  <= forward_dist;
  end

  // slots
  // a wipe (retire or clear) comes before a match or forward that was issued in the
  // same cycle as the retire, so such a match lands in the slot's next occupant
  for (genvar k = 0; k < S; k++) begin : g_slot
    logic        add;
    logic        keep;
    logic [16:0] sum_red;
    logic [16:0] sum_green;
    logic [16:0] sum_blue;
    logic [9:0]  count;
    logic [20:0] dist_sum;
    logic [16:0] sum_red_next;
    logic [16:0] sum_green_next;
    logic [16:0] sum_blue_next;
    logic [9:0]  count_next;
    logic [20:0] dist_sum_next;
    logic        sum_clk;

    logic [8:0]  forward_index_r;
    logic [11:0] forward_dist_r;
    logic        forward_slot_clk;

    assign add  = match_select[k];
    assign keep = ~wipe_select[k];

    assign sum_red_next   = (sum_red & {17{keep}}) + {9'd0, match_red & {8{add}}};
    assign sum_green_next = (sum_green & {17{keep}}) + {9'd0, match_green & {8{add}}};
    assign sum_blue_next  = (sum_blue & {17{keep}}) + {9'd0, match_blue & {8{add}}};
    assign count_next     = (count & {10{keep}}) + {9'd0, add};
    assign dist_sum_next  = (dist_sum & {21{keep}}) + {9'd0, match_dist_q & {12{add}}};

    rce_clock_gate u_sum_gate (
      .clk(clk),
      .enable(((match_select[k] | wipe_select[k]) & ~stall) | rst),
      .scan_en(scan_en),
      .gated_clk(sum_clk)
    );

    always_ff @(posedge sum_clk) begin
      sum_red   <= sum_red_next;
      sum_green <= sum_green_next;
      sum_blue  <= sum_blue_next;
      count     <= count_next;
      dist_sum  <= dist_sum_next;
    end

    rce_clock_gate u_forward_slot_gate (
      .clk(clk),
      .enable(((forward_select[k] | wipe_select[k]) & ~stall) | rst),
      .scan_en(scan_en),
      .gated_clk(forward_slot_clk)
    );

    always_ff @(posedge forward_slot_clk) begin
      forward_index_r <= forward_index_q & {9{forward_select[k]}};
      forward_dist_r  <= forward_dist_q & {12{forward_select[k]}};
    end

    assign slot_word[k] = {forward_dist_r, forward_index_r, dist_sum, count,
                           sum_blue, sum_green, sum_red};
  end

  // retire read
  // The slot registers are read in the cycle after the retire, through a select registered
  // with the wipe select. The wipe acts at the end of that cycle, so the read still sees the
  // slot's last match and none of its next occupant.
  always_comb begin
    retire_word = '0;
    for (int k = 0; k < S; k++) begin
      retire_word = retire_word | (slot_word[k] & {103{read_select[k]}});
    end
  end

  rce_clock_gate u_retire_gate (
    .clk(clk),
    .enable((read_valid & ~stall) | rst),
    .scan_en(scan_en),
    .gated_clk(retire_clk)
  );

  always_ff @(posedge retire_clk) begin
    retire_data <= retire_word;
  end

endmodule
