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
  // overwrites its capture register before it is taken here, frozen or not. The sum term
  // 2 * S + N gives Df * (2 * S + N) + dsum = 2 * Df * S + den, the part of each
  // dividend without Cf.
  logic         word_clk;
  logic [102:0] result_word;
  logic         word_valid;
  logic         word_last;
  logic [18:0]  word_sum_term [3];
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
    for (int c = 0; c < 3; c++) begin
      word_sum_term[c] <= {result_word[17*c +: 17], 1'b0} + 19'(result_word[60:51]);
    end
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
  // A point without backward matches takes dsum = 1 and a zero forward distance, so
  // that the divider sees Cf / 1 and no divide by zero. Df is taken two bits at a time,
  // each pair choosing 0, 1, 2 or 3 times the sum term or N, decoded one-hot here, with
  // the triples formed here too.
  logic            delay_clk;
  logic            no_match;
  logic            delay_valid;
  logic            delay_last;
  logic            delay_bank;
  logic [5:0][2:0] delay_fdist_select;
  logic [18:0]     delay_sum_term [3];
  logic [20:0]     delay_sum_term_triple [3];
  logic [9:0]      delay_count;
  logic [11:0]     delay_count_triple;
  logic [20:0]     delay_dsum;

  assign no_match = word_count == 10'd0;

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
    delay_count <= word_count;
    delay_count_triple <= {1'b0, word_count, 1'b0} + 12'(word_count);
    delay_dsum <= no_match ? 21'd1 : word_dsum;
    for (int k = 0; k < 6; k++) begin
      delay_fdist_select[k] <= {3{~no_match}} & {word_fdist[2*k +: 2] == 2'd3,
                                                 word_fdist[2*k +: 2] == 2'd2,
                                                 word_fdist[2*k +: 2] == 2'd1};
    end
    for (int c = 0; c < 3; c++) begin
      delay_sum_term[c] <= word_sum_term[c];
      delay_sum_term_triple[c] <= {1'b0, word_sum_term[c], 1'b0} + 21'(word_sum_term[c]);
    end
  end

  // partial products
  // The products with Df are split at Df bit 6 and summed in the next stage, so that
  // each half adds three rows.
  logic             partial_clk;
  logic             partial_valid;
  logic             partial_last;
  logic             partial_bank;
  logic [20:0]      partial_dsum;
  logic [24:0]      partial_term_low [3];
  logic [24:0]      partial_term_high [3];
  logic [21:0]      partial_den_low;
  logic [15:0]      partial_den_high;
  logic [5:0][20:0] term_rows [3];
  logic [5:0][11:0] count_rows;

  always_comb begin
    for (int k = 0; k < 6; k++) begin
      count_rows[k] = ({12{delay_fdist_select[k][0]}} & 12'(delay_count))
                    | ({12{delay_fdist_select[k][1]}} & {1'b0, delay_count, 1'b0})
                    | ({12{delay_fdist_select[k][2]}} & delay_count_triple);
      for (int c = 0; c < 3; c++) begin
        term_rows[c][k] = ({21{delay_fdist_select[k][0]}} & 21'(delay_sum_term[c]))
                        | ({21{delay_fdist_select[k][1]}} & {1'b0, delay_sum_term[c], 1'b0})
                        | ({21{delay_fdist_select[k][2]}} & delay_sum_term_triple[c]);
      end
    end
  end

  rce_clock_gate #(.DRIVE(1)) u_partial_gate (
    .clk(clk),
    .enable(((delay_valid | partial_valid) & ~stall) | rst),
    .scan_en(scan_en),
    .gated_clk(partial_clk)
  );

  always_ff @(posedge partial_clk) begin
    if (rst) begin
      partial_valid <= 1'b0;
    end else begin
      partial_valid <= delay_valid;
    end
  end

  always_ff @(posedge partial_clk) begin
    partial_last <= delay_last;
    partial_bank <= delay_bank;
    partial_dsum <= delay_dsum;
    partial_den_low <= 22'(count_rows[0]) + 22'({count_rows[1], 2'd0}) + 22'({count_rows[2], 4'd0})
                     + 22'(delay_dsum);
    partial_den_high <= 16'(count_rows[3]) + 16'({count_rows[4], 2'd0}) + {count_rows[5], 4'd0};
    for (int c = 0; c < 3; c++) begin
      partial_term_low[c] <= 25'(term_rows[c][0]) + 25'({term_rows[c][1], 2'd0})
                           + {term_rows[c][2], 4'd0};
      partial_term_high[c] <= 25'(term_rows[c][3]) + 25'({term_rows[c][4], 2'd0})
                            + {term_rows[c][5], 4'd0};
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

  assign use_hold = delay_valid & (delay_bank == partial_bank) & ~orig_read_done;

  always_comb begin
    if (use_hold) begin
      forward_color = color_hold;
    end else if (partial_bank) begin
      forward_color = orig_rdata1[56:33];
    end else begin
      forward_color = orig_rdata0[56:33];
    end
  end

  // products and the forward color
  logic            product_clk;
  logic            product_valid;
  logic            product_last;
  logic [3:0][2:0] product_color_select [3];
  logic [20:0]     product_dsum [3];
  logic [22:0]     product_dsum_triple;
  logic [22:0]     product_den;
  logic [30:0]     product_addend [3];

  rce_clock_gate #(.DRIVE(1)) u_product_gate (
    .clk(clk),
    .enable(((partial_valid | product_valid) & ~stall) | rst),
    .scan_en(scan_en),
    .gated_clk(product_clk)
  );

  always_ff @(posedge product_clk) begin
    if (rst) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= partial_valid;
    end
  end

  always_ff @(posedge product_clk) begin
    product_last <= partial_last;
    for (int c = 0; c < 3; c++) begin
      for (int k = 0; k < 4; k++) begin
        product_color_select[c][k] <= {forward_color[8*c + 2*k +: 2] == 2'd3,
                                       forward_color[8*c + 2*k +: 2] == 2'd2,
                                       forward_color[8*c + 2*k +: 2] == 2'd1};
      end
    end
    product_dsum_triple <= {partial_dsum, 1'b0} + 23'(partial_dsum);
    product_den <= {partial_den_high, 6'd0} + partial_den_low;
    for (int c = 0; c < 3; c++) begin
      product_dsum[c] <= partial_dsum;
      product_addend[c] <= {partial_term_high[c], 6'd0} + 31'(partial_term_low[c]) + 31'(partial_dsum);
    end
  end

  // dividends 2 * num + den, which round the quotient to nearest
  // Cf is taken two bits at a time, each pair choosing 0, 1, 2 or 3 times dsum, so that
  // each dividend adds four such rows to its addend. The choices are decoded one-hot
  // ahead of the register, to keep the decode off this stage, and each channel has its
  // own copy of dsum, to keep its fan-out low.
  logic             ratio_clk;
  logic             ratio_valid;
  logic             ratio_last;
  logic [3:0][22:0] color_rows [3];
  logic [2:0][31:0] ratio_dividend;
  logic [22:0]      ratio_den;

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      for (int k = 0; k < 4; k++) begin
        color_rows[c][k] = ({23{product_color_select[c][k][0]}} & 23'(product_dsum[c]))
                         | ({23{product_color_select[c][k][1]}} & {1'b0, product_dsum[c], 1'b0})
                         | ({23{product_color_select[c][k][2]}} & product_dsum_triple);
      end
    end
  end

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
      ratio_dividend[c] <= 32'({color_rows[c][3], 7'd0}) + 32'({color_rows[c][2], 5'd0})
                         + 32'({color_rows[c][1], 3'd0}) + 32'({color_rows[c][0], 1'b0})
                         + 32'(product_addend[c]);
    end
  end

  // dividers
  // The result is a weighted mean of 8-bit colors, so num <= 255 * den and eight
  // quotient bits hold it.
  logic            divide_valid;
  logic [2:0][7:0] divide_quotient;
  logic            divide_last;
  logic            divide_busy;

  rce_divider #(
    .CHANNELS(3),
    .DIVIDEND_W(32),
    .DENOMINATOR_W(23),
    .QUOTIENT_W(8),
    .TAG_W(1)
  ) u_divider (
    .clk(clk),
    .rst(rst),
    .stall(stall),
    .scan_en(scan_en),
    .in_valid(ratio_valid),
    .dividend(ratio_dividend),
    .denominator(ratio_den),
    .in_tag(ratio_last),
    .out_valid(divide_valid),
    .quotient(divide_quotient),
    .out_tag(divide_last),
    .busy(divide_busy)
  );

  // output beat
  assign out_valid = divide_valid & ~stall;
  assign out_data = {divide_quotient[2], divide_quotient[1], divide_quotient[0]};
  assign out_last = divide_last & divide_valid;

  assign busy = issue_active | read_valid | land_valid | word_valid | delay_valid
              | partial_valid | product_valid | ratio_valid | divide_busy;

endmodule
