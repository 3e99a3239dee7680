module rce_blend (
  input  logic         clk,
  input  logic         rst,
  input  logic         stall,
  input  logic         scan_en,
  input  logic         start,
  input  logic [9:0]   recon_count,
  output logic [1:0]   result_read_en,
  output logic [7:0]   result_addr,
  input  logic [127:0] result_rdata0,
  input  logic [127:0] result_rdata1,
  output logic [1:0]   orig_read_en,
  output logic [7:0]   orig_addr,
  input  logic [63:0]  orig_rdata0,
  input  logic [63:0]  orig_rdata1,
  output logic         reads_done,
  output logic         busy,
  output logic         out_valid,
  output logic [23:0]  out_data,
  output logic         out_last
);

  // issue: result word j from bank j%2
  logic       issue_clk;
  logic       issue_active;
  logic [9:0] issue_index;
  logic [9:0] issue_final;
  logic       issue_last;

  rce_clock_gate #(.DRIVE(1)) u_issue_gate (
    .clk(clk),
    .enable(((issue_active | start) & ~stall) | rst),
    .scan_en(scan_en),
    .gated_clk(issue_clk)
  );

  assign issue_last = issue_index == issue_final;

  always_ff @(posedge issue_clk) begin
    if (rst) begin
      issue_active <= 1'b0;
      issue_index <= '0;
    end else if (start) begin
      issue_active <= 1'b1;
      issue_index <= '0;
    end else begin
      issue_active <= ~issue_last;
      issue_index <= issue_index + 10'd1;
    end
  end

  always_ff @(posedge issue_clk) begin
    if (start) begin
      issue_final <= recon_count - 10'd1;
    end
  end

  assign result_read_en[0] = issue_active & ~issue_index[0] & ~stall;
  assign result_read_en[1] = issue_active & issue_index[0] & ~stall;
  assign result_addr = issue_index[8:1];

  // result read in flight
  logic read_clk;
  logic read_valid;
  logic read_bank;
  logic read_last;

  rce_clock_gate #(.DRIVE(1)) u_read_gate (
    .clk(clk),
    .enable(((issue_active | read_valid) & ~stall) | rst),
    .scan_en(scan_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (rst) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= issue_active;
    end
  end

  always_ff @(posedge read_clk) begin
    read_bank <= issue_index[0];
    read_last <= issue_last;
  end

  // result word on the capture register
  logic land_clk;
  logic land_valid;
  logic land_bank;
  logic land_last;

  rce_clock_gate #(.DRIVE(1)) u_land_gate (
    .clk(clk),
    .enable(((read_valid | land_valid) & ~stall) | rst),
    .scan_en(scan_en),
    .gated_clk(land_clk)
  );

  always_ff @(posedge land_clk) begin
    if (rst) begin
      land_valid <= 1'b0;
    end else begin
      land_valid <= read_valid;
    end
  end

  always_ff @(posedge land_clk) begin
    land_bank <= read_bank;
    land_last <= read_last;
  end

  // result fields, forward color read
  // Consecutive items read alternate result banks, so the read behind this one never
  // overwrites its capture register before it is taken here, frozen or not.
  logic         word_clk;
  logic [102:0] result_word;
  logic         word_valid;
  logic         word_last;
  logic [16:0]  word_sum [3];
  logic [9:0]   word_count;
  logic [20:0]  word_dsum;
  logic [8:0]   word_fidx;
  logic [11:0]  word_fdist;

  assign result_word = land_bank ? result_rdata1[102:0] : result_rdata0[102:0];

  rce_clock_gate #(.DRIVE(1)) u_word_gate (
    .clk(clk),
    .enable(((land_valid | word_valid) & ~stall) | rst),
    .scan_en(scan_en),
    .gated_clk(word_clk)
  );

  always_ff @(posedge word_clk) begin
    if (rst) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= land_valid;
    end
  end

  always_ff @(posedge word_clk) begin
    word_last <= land_last;
    word_sum[0] <= result_word[16:0];
    word_sum[1] <= result_word[33:17];
    word_sum[2] <= result_word[50:34];
    word_count <= result_word[60:51];
    word_dsum <= result_word[81:61];
    word_fidx <= result_word[90:82];
    word_fdist <= result_word[102:91];
  end

  assign orig_read_en[0] = word_valid & ~word_fidx[0] & ~stall;
  assign orig_read_en[1] = word_valid & word_fidx[0] & ~stall;
  assign orig_addr = word_fidx[8:1] & {8{word_valid}};
  assign reads_done = word_valid & word_last & ~stall;

  // fields wait for the forward color
  logic        delay_clk;
  logic        delay_valid;
  logic        delay_last;
  logic        delay_bank;
  logic [16:0] delay_sum [3];
  logic [9:0]  delay_count;
  logic [20:0] delay_dsum;
  logic [11:0] delay_fdist;

  rce_clock_gate #(.DRIVE(1)) u_delay_gate (
    .clk(clk),
    .enable(((word_valid | delay_valid) & ~stall) | rst),
    .scan_en(scan_en),
    .gated_clk(delay_clk)
  );

  always_ff @(posedge delay_clk) begin
    if (rst) begin
      delay_valid <= 1'b0;
    end else begin
      delay_valid <= word_valid;
    end
  end

  always_ff @(posedge delay_clk) begin
    delay_last <= word_last;
    delay_bank <= word_fidx[0];
    delay_sum <= word_sum;
    delay_count <= word_count;
    delay_dsum <= word_dsum;
    delay_fdist <= word_fdist;
  end

  // products
  // A point without backward matches takes dsum = 1 and a zero forward distance, so
  // that the dividers see Cf / 1 and no divide by zero.
  logic        product_clk;
  logic        no_match;
  logic [20:0] effective_dsum;
  logic [11:0] effective_fdist;
  logic        product_valid;
  logic        product_last;
  logic        product_bank;
  logic [28:0] product_color [3];
  logic [22:0] product_den;
  logic [20:0] product_dsum;
  logic [21:0] fdist_count;

  assign no_match = delay_count == 10'd0;
  assign effective_dsum = no_match ? 21'd1 : delay_dsum;
  assign effective_fdist = no_match ? 12'd0 : delay_fdist;
  assign fdist_count = effective_fdist * delay_count;

  rce_clock_gate #(.DRIVE(1)) u_product_gate (
    .clk(clk),
    .enable(((delay_valid | product_valid) & ~stall) | rst),
    .scan_en(scan_en),
    .gated_clk(product_clk)
  );

  always_ff @(posedge product_clk) begin
    if (rst) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= delay_valid;
    end
  end

  always_ff @(posedge product_clk) begin
    product_last <= delay_last;
    product_bank <= delay_bank;
    product_dsum <= effective_dsum;
    product_den <= fdist_count + {1'b0, effective_dsum};
    for (int c = 0; c < 3; c++) begin
      product_color[c] <= effective_fdist * delay_sum[c];
    end
  end

  // forward color hold
  // The capture register is not frozen. When the item behind this one reads the same
  // originals bank and a freeze follows, that capture lands before this item is taken,
  // so the old color is kept here on that edge. These registers change in frozen
  // cycles, as part of the read access.
  logic        orig_read_done;
  logic        color_hold_clk;
  logic [23:0] color_hold;
  logic [23:0] hold_source;
  logic        use_hold;
  logic [23:0] forward_color;

  always_ff @(posedge clk) begin
    orig_read_done <= |orig_read_en;
  end

  rce_clock_gate #(.DRIVE(1)) u_color_hold_gate (
    .clk(clk),
    .enable((orig_read_done & stall) | rst),
    .scan_en(scan_en),
    .gated_clk(color_hold_clk)
  );

  assign hold_source = delay_bank ? orig_rdata1[56:33] : orig_rdata0[56:33];

  always_ff @(posedge color_hold_clk) begin
    color_hold <= hold_source;
  end

  assign use_hold = delay_valid & (delay_bank == product_bank) & ~orig_read_done;

  always_comb begin
    if (use_hold) begin
      forward_color = color_hold;
    end else if (product_bank) begin
      forward_color = orig_rdata1[56:33];
    end else begin
      forward_color = orig_rdata0[56:33];
    end
  end

  // numerators and denominator
  logic        ratio_clk;
  logic        ratio_valid;
  logic        ratio_last;
  logic [29:0] ratio_num [3];
  logic [22:0] ratio_den;

  rce_clock_gate #(.DRIVE(1)) u_ratio_gate (
    .clk(clk),
    .enable(((product_valid | ratio_valid) & ~stall) | rst),
    .scan_en(scan_en),
    .gated_clk(ratio_clk)
  );

  always_ff @(posedge ratio_clk) begin
    if (rst) begin
      ratio_valid <= 1'b0;
    end else begin
      ratio_valid <= product_valid;
    end
  end

  always_ff @(posedge ratio_clk) begin
    ratio_last <= product_last;
    ratio_den <= product_den;
    for (int c = 0; c < 3; c++) begin
      ratio_num[c] <= product_dsum * forward_color[8*c +: 8] + product_color[c];
    end
  end

  // dividers, red carries the last flag
  logic       divide_valid [3];
  logic [8:0] divide_quotient [3];
  logic       divide_last [3];
  logic       divide_busy [3];

  for (genvar c = 0; c < 3; c++) begin : g_divider
    rce_divider #(
      .NUMERATOR_W(30),
      .DENOMINATOR_W(23),
      .QUOTIENT_W(9),
      .TAG_W(1)
    ) u_divider (
      .clk(clk),
      .rst(rst),
      .stall(stall),
      .scan_en(scan_en),
      .in_valid(ratio_valid),
      .numerator(ratio_num[c]),
      .denominator(ratio_den),
      .in_tag(c == 0 ? ratio_last : 1'b0),
      .out_valid(divide_valid[c]),
      .quotient(divide_quotient[c]),
      .out_tag(divide_last[c]),
      .busy(divide_busy[c])
    );
  end

  // output beat
  assign out_valid = divide_valid[0] & ~stall;
  assign out_data = {divide_quotient[2][7:0], divide_quotient[1][7:0], divide_quotient[0][7:0]};
  assign out_last = divide_last[0] & divide_valid[0];

  assign busy = issue_active | read_valid | land_valid | word_valid | delay_valid
              | product_valid | ratio_valid | divide_busy[0];

endmodule
