module rce_loader
  import rce_pkg::*;
#(
  parameter int USED_W = ORIG_USED_W,
  parameter int WORD_W = ORIG_WORD_W
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               rst_early,
  input  logic               scan_en,
  input  logic               enable,
  input  logic               chunk_active,
  input  logic               s_tvalid,
  output logic               s_tready,
  // bits above the word are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]        s_tdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic               s_tlast,
  output logic               accept,
  input  logic [1:0]         bank_read,
  output logic [1:0]         write_en,
  output logic [7:0]         write_addr,
  output logic [WORD_W-1:0]  write_data,
  output logic               loading,
  output logic [COUNT_W-1:0] written,
  output logic               complete,
  output logic [COUNT_W-1:0] length,
  output logic               overlength
);

  typedef enum logic [1:0] {
    IDLE = 2'd0,
    OPEN = 2'd1,
    DONE = 2'd2
  } state_t;

  state_t              state;
  state_t              state_next;
  logic                tready_q;
  logic                loading_q;
  logic [1:0]          skid_count;
  logic [1:0]          skid_count_next;
  logic                skid_write_ptr;
  logic                skid_read_ptr;
  logic [USED_W-1:0]   skid_data0;
  logic [USED_W-1:0]   skid_data1;
  logic                skid_last0;
  logic                skid_last1;
  logic [USED_W-1:0]   head_data;
  logic                head_last;
  logic                skid_pop;
  logic                drop;
  logic                stage_valid;
  logic                stage_valid_next;
  logic [INDEX_W-1:0]  stage_index;
  logic [USED_W-1:0]   stage_data;
  logic                stage_free;
  logic                stage_load;
  logic                write_done;
  logic [COUNT_W-1:0]  beat_count;
  logic                over_seen;
  logic                overlength_q;
  logic [COUNT_W-1:0]  written_q;
  logic                last_seen;
  logic                last_seen_next;
  logic                complete_q;
  logic [COUNT_W-1:0]  length_q;
  logic                restart;
  logic                skid0_clk;
  logic                skid1_clk;
  logic                stage_clk;
  logic                beat_clk;
  logic                written_clk;
  logic                length_clk;

  // handshake
  assign accept = s_tvalid & tready_q;
  assign s_tready = tready_q;
  assign restart = (state == DONE) & ~chunk_active;

  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (accept & s_tlast) begin
          state_next = DONE;
        end else if (accept | chunk_active) begin
          state_next = OPEN;
        end
      end
      OPEN: begin
        if (accept & s_tlast) begin
          state_next = DONE;
        end
      end
      DONE: begin
        if (~chunk_active) begin
          state_next = IDLE;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  // skid
  assign head_data = skid_read_ptr ? skid_data1 : skid_data0;
  assign head_last = skid_read_ptr ? skid_last1 : skid_last0;
  assign drop = beat_count[COUNT_W-1];
  assign skid_pop = (skid_count != 2'd0) & (drop | stage_free);
  assign skid_count_next = skid_count + {1'b0, accept} - {1'b0, skid_pop};

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      loading_q <= 1'b0;
      skid_count <= 2'd0;
      skid_write_ptr <= 1'b0;
      skid_read_ptr <= 1'b0;
      stage_valid <= 1'b0;
      last_seen <= 1'b0;
      complete_q <= 1'b0;
      overlength_q <= 1'b0;
    end else begin
      state <= state_next;
      loading_q <= state_next == OPEN;
      skid_count <= skid_count_next;
      skid_write_ptr <= skid_write_ptr ^ accept;
      skid_read_ptr <= skid_read_ptr ^ skid_pop;
      stage_valid <= stage_valid_next;
      last_seen <= last_seen_next;
      complete_q <= last_seen_next & ~stage_valid_next;
      overlength_q <= skid_pop & drop & ~over_seen;
    end
  end

  // TREADY leaves a flop straight for the port budget; it takes the reset one edge
  // ahead of the other registers, so that it is low from the third edge of rst_n low
  always_ff @(posedge clk) begin
    if (rst | rst_early) begin
      tready_q <= 1'b0;
    end else begin
      tready_q <= ((state_next == OPEN) | ((state_next == IDLE) & enable)) & (skid_count_next != 2'd2);
    end
  end

  rce_clock_gate u_skid0_gate (
    .clk(clk),
    .enable((accept & ~skid_write_ptr) | rst),
    .scan_en(scan_en),
    .gated_clk(skid0_clk)
  );

  rce_clock_gate u_skid1_gate (
    .clk(clk),
    .enable((accept & skid_write_ptr) | rst),
    .scan_en(scan_en),
    .gated_clk(skid1_clk)
  );

  always_ff @(posedge skid0_clk) begin
    skid_data0 <= s_tdata[USED_W-1:0];
    skid_last0 <= s_tlast;
  end

  always_ff @(posedge skid1_clk) begin
    skid_data1 <= s_tdata[USED_W-1:0];
    skid_last1 <= s_tlast;
  end

  // write stage
  // a walk read takes the bank first, so the stage holds its word for a cycle
  assign write_done = stage_valid & ~bank_read[stage_index[0]];
  assign stage_free = ~stage_valid | write_done;
  assign stage_load = skid_pop & ~drop;
  assign stage_valid_next = stage_load | (stage_valid & ~write_done);
  assign last_seen_next = ~restart & (last_seen | (skid_pop & head_last));

  rce_clock_gate u_stage_gate (
    .clk(clk),
    .enable(stage_load | rst),
    .scan_en(scan_en),
    .gated_clk(stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_index <= beat_count[INDEX_W-1:0];
    stage_data <= head_data;
  end

  assign write_en[0] = stage_valid & ~stage_index[0] & ~bank_read[0];
  assign write_en[1] = stage_valid & stage_index[0] & ~bank_read[1];
  assign write_addr = stage_index[INDEX_W-1:1];
  assign write_data = {{(WORD_W-USED_W){1'b0}}, stage_data};

  // beat count and overlength
  // after MAX_POINTS beats without tlast the rest of the list is popped and dropped
  rce_clock_gate u_beat_gate (
    .clk(clk),
    .enable(restart | skid_pop | rst),
    .scan_en(scan_en),
    .gated_clk(beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    if (rst | restart) begin
      beat_count <= '0;
      over_seen <= 1'b0;
    end else begin
      beat_count <= beat_count + {{(COUNT_W-1){1'b0}}, ~drop};
      over_seen <= over_seen | drop;
    end
  end

  rce_clock_gate u_length_gate (
    .clk(clk),
    .enable((skid_pop & head_last) | rst),
    .scan_en(scan_en),
    .gated_clk(length_clk)
  );

  always_ff @(posedge length_clk) begin
    if (drop) begin
      length_q <= COUNT_W'(MAX_POINTS);
    end else begin
      length_q <= beat_count + 1'b1;
    end
  end

  // written count
  rce_clock_gate u_written_gate (
    .clk(clk),
    .enable(restart | write_done | rst),
    .scan_en(scan_en),
    .gated_clk(written_clk)
  );

  always_ff @(posedge written_clk) begin
    if (rst | restart) begin
      written_q <= '0;
    end else begin
      written_q <= {1'b0, stage_index} + 1'b1;
    end
  end

  assign loading = loading_q;
  assign written = written_q;
  assign complete = complete_q;
  assign length = length_q;
  assign overlength = overlength_q;

endmodule
