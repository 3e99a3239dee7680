module rce_sequencer
  import rce_pkg::*;
(
  input  logic                      clk,
  input  logic                      walk_clk,
  input  logic                      rst,
  input  logic                      stall,
  input  logic                      scan_en,
  // assertions only, so that they stay quiet before the first reset has acted
  input  logic                      checks_on,

  input  logic                      enable,
  input  logic                      orig_accept,
  input  logic                      recon_accept,
  output logic                      chunk_active,
  output logic                      load_wake,
  output logic                      walk_wake,
  output logic                      blend_wake,

  input  logic [COUNT_W-1:0]        orig_written,
  input  logic                      orig_complete,
  input  logic [COUNT_W-1:0]        orig_length,
  input  logic                      orig_overlength,
  input  logic [COUNT_W-1:0]        recon_written,
  input  logic                      recon_complete,
  input  logic [COUNT_W-1:0]        recon_length,
  input  logic                      recon_overlength,

  output logic [1:0]                orig_read_en,
  output logic [7:0]                orig_read_addr,
  input  logic [ORIG_WORD_W-1:0]    orig_rdata0,
  input  logic [ORIG_WORD_W-1:0]    orig_rdata1,
  output logic [1:0]                recon_read_en,
  output logic [7:0]                recon_read_addr,
  input  logic [RECON_WORD_W-1:0]   recon_rdata0,
  input  logic [RECON_WORD_W-1:0]   recon_rdata1,

  output logic                      fwd_clear,
  output logic                      fwd_shift_en,
  output logic                      fwd_shift_in_valid,
  output logic [KEY_W-1:0]          fwd_shift_in_pos,
  output logic [INDEX_W-1:0]        fwd_shift_in_tag,
  output logic                      fwd_query_valid,
  output logic [KEY_W-1:0]          fwd_query_pos,
  output logic [SLOT_W-1:0]         fwd_query_payload,
  input  logic                      fwd_next_head_valid,
  input  logic [KEY_W-1:0]          fwd_next_head_pos,

  output logic                      bwd_clear,
  output logic                      bwd_shift_en,
  output logic                      bwd_shift_in_valid,
  output logic [KEY_W-1:0]          bwd_shift_in_pos,
  output logic [SLOT_W-1:0]         bwd_shift_in_tag,
  output logic                      bwd_query_valid,
  output logic [KEY_W-1:0]          bwd_query_pos,
  output logic [COLOR_W-1:0]        bwd_query_payload,
  input  logic                      bwd_next_head_valid,
  input  logic [KEY_W-1:0]          bwd_next_head_pos,

  output logic                      slot_clear,
  output logic                      retire_valid,
  output logic [SLOT_W-1:0]         retire_slot,
  input  logic [RESULT_W-1:0]       retire_data,
  input  logic                      retire_data_valid,

  output logic [1:0]                result_write_en,
  output logic [7:0]                result_write_addr,
  output logic [RESULT_WORD_W-1:0]  result_write_data,

  output logic                      blend_start,
  input  logic                      blend_busy,

  input  logic                      out_last_accept,
  output logic                      chunk_done,
  output logic                      overlength,
  output logic [15:0]               latency,
  output logic                      latency_valid,
  output logic                      busy
);

  localparam int QUEUE_DEPTH = 4;
  localparam int TAKEN_W = $clog2(HALF + 1);

  typedef enum logic [2:0] {
    IDLE = 3'd0,
    FILL = 3'd1,
    WALK = 3'd2,
    DRAIN = 3'd3,
    FLUSH = 3'd4
  } phase_t;

  function automatic logic [SLOT_W-1:0] next_slot(input logic [SLOT_W-1:0] slot);
    if (slot == SLOT_W'(S - 1)) begin
      return '0;
    end
    return slot + 1'b1;
  endfunction

  // chunk control and region wake
  // these flops run on the raw clock and are not frozen, so that a region gate opens one
  // cycle before its region has work and the latency counts wall-clock cycles
  phase_t              phase;
  logic                start_q;
  logic                chunk_active_q;
  logic                chunk_start;
  logic                walk_go;
  logic                load_wake_q;
  logic                walk_wake_q;
  logic                blend_wake_q;
  logic                over_pending;
  logic                overlength_q;
  logic [15:0]         latency_count;
  logic                chunk_done_q;
  logic                latency_clk;

  // a chunk runs from its first accepted input beat to its last accepted output beat,
  // and the loaders take no beat of the next chunk before that
  assign chunk_start = ~chunk_active_q & (orig_accept | recon_accept);

  always_ff @(posedge clk) begin
    if (rst) begin
      chunk_active_q <= 1'b0;
      walk_go <= 1'b0;
      load_wake_q <= 1'b0;
      walk_wake_q <= 1'b0;
      blend_wake_q <= 1'b0;
      over_pending <= 1'b0;
      overlength_q <= 1'b0;
      chunk_done_q <= 1'b0;
    end else begin
      chunk_active_q <= chunk_start | (chunk_active_q & ~out_last_accept);
      walk_go <= chunk_start | (walk_go & (phase == IDLE));
      load_wake_q <= enable | chunk_active_q | chunk_start;
      walk_wake_q <= chunk_start | walk_go | (phase != IDLE) | start_q;
      blend_wake_q <= (phase == FLUSH) | start_q | blend_busy;
      over_pending <= orig_overlength & recon_overlength;
      overlength_q <= orig_overlength | recon_overlength | over_pending;
      chunk_done_q <= out_last_accept;
    end
  end

  // latency
  // The counter starts from the registered chunk flag and is taken with the registered
  // done flag, so that no stream port reaches it or its gate. Both ends move one cycle
  // later, which leaves the count unchanged. It holds its value in the done cycle and
  // clears at the end of it.
  rce_clock_gate u_latency_gate (
    .clk(clk),
    .enable(chunk_active_q | chunk_done_q | rst),
    .scan_en(scan_en),
    .gated_clk(latency_clk)
  );

  always_ff @(posedge latency_clk) begin
    if (rst | ~chunk_active_q) begin
      latency_count <= '0;
    end else if (latency_count != 16'hffff) begin
      latency_count <= latency_count + 1'b1;
    end
  end

  assign chunk_active = chunk_active_q;
  assign load_wake = load_wake_q;
  assign walk_wake = walk_wake_q;
  assign blend_wake = blend_wake_q;
  assign overlength = overlength_q;
  assign chunk_done = chunk_done_q;
  assign latency = latency_count;
  assign latency_valid = chunk_done_q;
  assign busy = chunk_active_q;

  // walk state
  logic                      start;
  logic                      ctl_clk;
  logic                      filling;
  logic                      walking;

  assign start = (phase == IDLE) & walk_go;
  assign filling = (phase == FILL) | (phase == WALK);
  assign walking = phase == WALK;

  // originals fill queue
  logic [COUNT_W-1:0]        orig_fill_n;
  logic [COUNT_W-1:0]        orig_fill_n_next;
  logic                      orig_fill_req;
  logic                      orig_return1;
  logic                      orig_return1_bank;
  logic                      orig_return2;
  logic                      orig_return2_bank;
  logic [2:0]                orig_queue_count;
  logic [2:0]                orig_occupancy_next;
  logic [1:0]                orig_queue_wptr;
  logic [1:0]                orig_queue_rptr;
  logic [KEY_W-1:0]          orig_queue_key [QUEUE_DEPTH];
  logic [COLOR_W-1:0]        orig_queue_color [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0]    orig_queue_clk;
  logic                      orig_exhausted;
  logic                      orig_queue_ready;
  logic                      orig_can_shift;
  logic                      orig_shift;
  logic                      orig_pop;
  logic [ORIG_WORD_W-1:0]    orig_push_word;
  logic [COUNT_W-1:0]        orig_shift_index;
  logic [TAKEN_W-1:0]        orig_prefill_count;
  logic                      orig_prefill_shift;

  // reconstructed fill queue
  logic [COUNT_W-1:0]        recon_fill_n;
  logic [COUNT_W-1:0]        recon_fill_n_next;
  logic                      recon_fill_req;
  logic                      recon_return1;
  logic                      recon_return1_bank;
  logic                      recon_return2;
  logic                      recon_return2_bank;
  logic [2:0]                recon_queue_count;
  logic [2:0]                recon_occupancy_next;
  logic [1:0]                recon_queue_wptr;
  logic [1:0]                recon_queue_rptr;
  logic [KEY_W-1:0]          recon_queue_key [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0]    recon_queue_clk;
  logic                      recon_exhausted;
  logic                      recon_queue_ready;
  logic                      recon_can_shift;
  logic                      recon_shift;
  logic                      recon_pop;
  logic [RECON_WORD_W-1:0]   recon_push_word;
  logic [SLOT_W-1:0]         recon_shift_slot;
  logic [TAKEN_W-1:0]        recon_prefill_count;
  logic                      recon_prefill_shift;

  // heads and step decision
  logic [KEY_W-1:0]          head_a_key;
  logic                      head_a_valid;
  logic [KEY_W-1:0]          head_a1_key;
  logic                      head_a1_valid;
  logic [KEY_W-1:0]          head_b_key;
  logic                      head_b_valid;
  logic [KEY_W-1:0]          head_b1_key;
  logic                      head_b1_valid;
  logic [COLOR_W-1:0]        orig_color_window [HALF];
  logic                      orig_le_recon;
  logic                      recon_lt_orig1;
  logic                      orig_le_recon1;
  logic                      take_orig;
  logic                      take_recon;
  logic                      go;
  logic                      step_orig;
  logic                      step_recon;
  logic [SLOT_W-1:0]         b_slot;
  logic [TAKEN_W-1:0]        recon_taken;
  logic                      head_a_clk;
  logic                      head_a1_clk;
  logic                      head_b_clk;
  logic                      head_b1_clk;
  logic                      color_clk;
  logic                      orig_pointer_clk;
  logic                      recon_pointer_clk;

  // retirement
  logic                      token;
  logic [COUNT_W-1:0]        retire_index;
  logic [SLOT_W-1:0]         retire_index_slot;
  logic [RETIRE_DELAY-1:0]   token_valid;
  logic [SLOT_W-1:0]         token_slot [RETIRE_DELAY];
  logic [INDEX_W-1:0]        token_index [RETIRE_DELAY];
  logic                      read_valid;
  logic [INDEX_W-1:0]        read_index;
  logic                      write_valid;
  logic [INDEX_W-1:0]        write_index;
  logic                      retire_clk;

  rce_clock_gate u_ctl_gate (
    .clk(walk_clk),
    .enable(~stall | rst),
    .scan_en(scan_en),
    .gated_clk(ctl_clk)
  );

  // phase
  always_ff @(posedge ctl_clk) begin
    if (rst) begin
      phase <= IDLE;
      start_q <= 1'b0;
    end else begin
      start_q <= 1'b0;
      case (phase)
        IDLE: begin
          if (walk_go) begin
            phase <= FILL;
          end
        end
        FILL: begin
          if ((orig_prefill_count == TAKEN_W'(HALF)) & (recon_prefill_count == TAKEN_W'(HALF))) begin
            phase <= WALK;
          end
        end
        WALK: begin
          if (~head_a_valid & ~head_b_valid) begin
            phase <= DRAIN;
          end
        end
        DRAIN: begin
          if (retire_index == recon_length) begin
            phase <= FLUSH;
          end
        end
        FLUSH: begin
          if (~|token_valid & ~read_valid & ~write_valid) begin
            phase <= IDLE;
            start_q <= 1'b1;
          end
        end
        default: begin
          phase <= IDLE;
        end
      endcase
    end
  end

  assign fwd_clear = start;
  assign bwd_clear = start;
  assign slot_clear = start;

  // originals fill
  // element n is read only once n + 2 elements are written, or the list is complete;
  // reads of one list alternate banks, so a capture register is never reloaded before
  // its word has been taken, frozen or not
  assign orig_read_en[0] = orig_fill_req & ~orig_fill_n[0] & ~stall;
  assign orig_read_en[1] = orig_fill_req & orig_fill_n[0] & ~stall;
  assign orig_read_addr = orig_fill_n[INDEX_W-1:1];
  assign orig_fill_n_next = orig_fill_n + {{(COUNT_W-1){1'b0}}, orig_fill_req};
  assign orig_queue_ready = orig_queue_count != 3'd0;
  assign orig_can_shift = orig_queue_ready | orig_exhausted;
  assign orig_pop = orig_shift & orig_queue_ready;
  assign orig_occupancy_next = orig_queue_count + {2'b00, orig_return1} + {2'b00, orig_return2}
                             + {2'b00, orig_fill_req} - {2'b00, orig_pop};
  assign orig_push_word = orig_return2_bank ? orig_rdata1 : orig_rdata0;

  always_ff @(posedge ctl_clk) begin
    if (rst | start) begin
      orig_fill_n <= '0;
      orig_fill_req <= 1'b0;
      orig_return1 <= 1'b0;
      orig_return2 <= 1'b0;
      orig_queue_count <= 3'd0;
      orig_queue_wptr <= 2'd0;
      orig_queue_rptr <= 2'd0;
      orig_exhausted <= 1'b0;
    end else begin
      orig_fill_n <= orig_fill_n_next;
      orig_fill_req <= filling & (orig_occupancy_next < 3'(QUEUE_DEPTH))
                     & ((orig_fill_n_next + COUNT_W'(2) <= orig_written)
                     | (orig_complete & (orig_fill_n_next < orig_length)));
      orig_return1 <= orig_fill_req;
      orig_return2 <= orig_return1;
      orig_queue_count <= orig_queue_count + {2'b00, orig_return2} - {2'b00, orig_pop};
      orig_queue_wptr <= orig_queue_wptr + {1'b0, orig_return2};
      orig_queue_rptr <= orig_queue_rptr + {1'b0, orig_pop};
      orig_exhausted <= orig_complete & (orig_fill_n_next == orig_length) & ~orig_fill_req & ~orig_return1;
    end
  end

  always_ff @(posedge ctl_clk) begin
    orig_return1_bank <= orig_fill_n[0];
    orig_return2_bank <= orig_return1_bank;
  end

  for (genvar k = 0; k < QUEUE_DEPTH; k++) begin : g_orig_queue
    rce_clock_gate u_gate (
      .clk(walk_clk),
      .enable((orig_return2 & (orig_queue_wptr == k) & ~stall) | rst),
      .scan_en(scan_en),
      .gated_clk(orig_queue_clk[k])
    );

    logic [KEY_W-1:0]   key_q;
    logic [COLOR_W-1:0] color_q;

    always_ff @(posedge orig_queue_clk[k]) begin
      key_q <= orig_key(orig_push_word);
      color_q <= orig_color(orig_push_word);
    end

    assign orig_queue_key[k] = key_q;
    assign orig_queue_color[k] = color_q;
  end

  // reconstructed fill
  assign recon_read_en[0] = recon_fill_req & ~recon_fill_n[0] & ~stall;
  assign recon_read_en[1] = recon_fill_req & recon_fill_n[0] & ~stall;
  assign recon_read_addr = recon_fill_n[INDEX_W-1:1];
  assign recon_fill_n_next = recon_fill_n + {{(COUNT_W-1){1'b0}}, recon_fill_req};
  assign recon_queue_ready = recon_queue_count != 3'd0;
  assign recon_can_shift = recon_queue_ready | recon_exhausted;
  assign recon_pop = recon_shift & recon_queue_ready;
  assign recon_occupancy_next = recon_queue_count + {2'b00, recon_return1} + {2'b00, recon_return2}
                              + {2'b00, recon_fill_req} - {2'b00, recon_pop};
  assign recon_push_word = recon_return2_bank ? recon_rdata1 : recon_rdata0;

  always_ff @(posedge ctl_clk) begin
    if (rst | start) begin
      recon_fill_n <= '0;
      recon_fill_req <= 1'b0;
      recon_return1 <= 1'b0;
      recon_return2 <= 1'b0;
      recon_queue_count <= 3'd0;
      recon_queue_wptr <= 2'd0;
      recon_queue_rptr <= 2'd0;
      recon_exhausted <= 1'b0;
    end else begin
      recon_fill_n <= recon_fill_n_next;
      recon_fill_req <= filling & (recon_occupancy_next < 3'(QUEUE_DEPTH))
                      & ((recon_fill_n_next + COUNT_W'(2) <= recon_written)
                      | (recon_complete & (recon_fill_n_next < recon_length)));
      recon_return1 <= recon_fill_req;
      recon_return2 <= recon_return1;
      recon_queue_count <= recon_queue_count + {2'b00, recon_return2} - {2'b00, recon_pop};
      recon_queue_wptr <= recon_queue_wptr + {1'b0, recon_return2};
      recon_queue_rptr <= recon_queue_rptr + {1'b0, recon_pop};
      recon_exhausted <= recon_complete & (recon_fill_n_next == recon_length) & ~recon_fill_req & ~recon_return1;
    end
  end

  always_ff @(posedge ctl_clk) begin
    recon_return1_bank <= recon_fill_n[0];
    recon_return2_bank <= recon_return1_bank;
  end

  for (genvar k = 0; k < QUEUE_DEPTH; k++) begin : g_recon_queue
    rce_clock_gate u_gate (
      .clk(walk_clk),
      .enable((recon_return2 & (recon_queue_wptr == k) & ~stall) | rst),
      .scan_en(scan_en),
      .gated_clk(recon_queue_clk[k])
    );

    logic [KEY_W-1:0] key_q;

    always_ff @(posedge recon_queue_clk[k]) begin
      key_q <= recon_key(recon_push_word);
    end

    assign recon_queue_key[k] = key_q;
  end

  // window shift inputs
  // past the end of a complete list the queue runs dry and empty entries shift in
  assign fwd_shift_en = orig_shift;
  assign fwd_shift_in_valid = orig_queue_ready;
  assign fwd_shift_in_pos = orig_queue_key[orig_queue_rptr];
  assign fwd_shift_in_tag = orig_shift_index[INDEX_W-1:0];

  assign bwd_shift_en = recon_shift;
  assign bwd_shift_in_valid = recon_queue_ready;
  assign bwd_shift_in_pos = recon_queue_key[recon_queue_rptr];
  assign bwd_shift_in_tag = recon_shift_slot;

  // prefill
  // HALF entries enter each window before the first step; the first two also load the heads
  assign orig_prefill_shift = (phase == FILL) & (orig_prefill_count != TAKEN_W'(HALF)) & orig_can_shift;
  assign recon_prefill_shift = (phase == FILL) & (recon_prefill_count != TAKEN_W'(HALF)) & recon_can_shift;

  always_ff @(posedge ctl_clk) begin
    if (rst | start) begin
      orig_prefill_count <= '0;
      recon_prefill_count <= '0;
    end else begin
      orig_prefill_count <= orig_prefill_count + {{(TAKEN_W-1){1'b0}}, orig_prefill_shift};
      recon_prefill_count <= recon_prefill_count + {{(TAKEN_W-1){1'b0}}, recon_prefill_shift};
    end
  end

  // step decision
  // heads a, a+1, b and b+1 sit in their own registers so that the three compares start
  // at flops; the result only drives shift, pointer and head enables
  assign orig_le_recon = head_a_key <= head_b_key;
  assign recon_lt_orig1 = head_b_key < head_a1_key;
  assign orig_le_recon1 = head_a_key <= head_b1_key;

  assign take_orig = head_a_valid & (~head_b_valid | orig_le_recon | ~head_b1_valid | orig_le_recon1);
  assign take_recon = head_b_valid & (~head_a_valid | ~orig_le_recon | ~head_a1_valid | recon_lt_orig1);

  assign go = walking & orig_can_shift & recon_can_shift;
  assign step_orig = go & take_orig;
  assign step_recon = go & take_recon;

  assign orig_shift = orig_prefill_shift | step_orig;
  assign recon_shift = recon_prefill_shift | step_recon;

  // queries use the windows as they stand at the start of the step
  assign bwd_query_valid = step_orig;
  assign bwd_query_pos = head_a_key;
  assign bwd_query_payload = orig_color_window[0];

  assign fwd_query_valid = step_recon;
  assign fwd_query_pos = head_b_key;
  assign fwd_query_payload = b_slot;

  // heads
  rce_clock_gate u_head_a_gate (
    .clk(walk_clk),
    .enable((((orig_prefill_shift & (orig_prefill_count == '0)) | step_orig) & ~stall) | rst),
    .scan_en(scan_en),
    .gated_clk(head_a_clk)
  );

  rce_clock_gate u_head_a1_gate (
    .clk(walk_clk),
    .enable((((orig_prefill_shift & (orig_prefill_count == TAKEN_W'(1))) | step_orig) & ~stall) | rst),
    .scan_en(scan_en),
    .gated_clk(head_a1_clk)
  );

  rce_clock_gate u_head_b_gate (
    .clk(walk_clk),
    .enable((((recon_prefill_shift & (recon_prefill_count == '0)) | step_recon) & ~stall) | rst),
    .scan_en(scan_en),
    .gated_clk(head_b_clk)
  );

  rce_clock_gate u_head_b1_gate (
    .clk(walk_clk),
    .enable((((recon_prefill_shift & (recon_prefill_count == TAKEN_W'(1))) | step_recon) & ~stall) | rst),
    .scan_en(scan_en),
    .gated_clk(head_b1_clk)
  );

  always_ff @(posedge head_a_clk) begin
    if (rst) begin
      head_a_valid <= 1'b0;
    end else if (phase == FILL) begin
      head_a_valid <= orig_queue_ready;
    end else begin
      head_a_valid <= head_a1_valid;
    end
  end

  always_ff @(posedge head_a_clk) begin
    if (phase == FILL) begin
      head_a_key <= fwd_shift_in_pos;
    end else begin
      head_a_key <= head_a1_key;
    end
  end

  always_ff @(posedge head_a1_clk) begin
    if (rst) begin
      head_a1_valid <= 1'b0;
    end else if (phase == FILL) begin
      head_a1_valid <= orig_queue_ready;
    end else begin
      head_a1_valid <= fwd_next_head_valid;
    end
  end

  always_ff @(posedge head_a1_clk) begin
    if (phase == FILL) begin
      head_a1_key <= fwd_shift_in_pos;
    end else begin
      head_a1_key <= fwd_next_head_pos;
    end
  end

  always_ff @(posedge head_b_clk) begin
    if (rst) begin
      head_b_valid <= 1'b0;
    end else if (phase == FILL) begin
      head_b_valid <= recon_queue_ready;
    end else begin
      head_b_valid <= head_b1_valid;
    end
  end

  always_ff @(posedge head_b_clk) begin
    if (phase == FILL) begin
      head_b_key <= bwd_shift_in_pos;
    end else begin
      head_b_key <= head_b1_key;
    end
  end

  always_ff @(posedge head_b1_clk) begin
    if (rst) begin
      head_b1_valid <= 1'b0;
    end else if (phase == FILL) begin
      head_b1_valid <= recon_queue_ready;
    end else begin
      head_b1_valid <= bwd_next_head_valid;
    end
  end

  always_ff @(posedge head_b1_clk) begin
    if (phase == FILL) begin
      head_b1_key <= bwd_shift_in_pos;
    end else begin
      head_b1_key <= bwd_next_head_pos;
    end
  end

  // colors of originals a to a + HALF - 1
  // the forward array keeps positions only, so the backward query's color rides here
  rce_clock_gate u_color_gate (
    .clk(walk_clk),
    .enable((orig_shift & ~stall) | rst),
    .scan_en(scan_en),
    .gated_clk(color_clk)
  );

  always_ff @(posedge color_clk) begin
    for (int k = 0; k < HALF - 1; k++) begin
      orig_color_window[k] <= orig_color_window[k+1];
    end
    orig_color_window[HALF-1] <= orig_queue_color[orig_queue_rptr];
  end

  // pointers
  rce_clock_gate u_orig_pointer_gate (
    .clk(walk_clk),
    .enable(((start | orig_shift) & ~stall) | rst),
    .scan_en(scan_en),
    .gated_clk(orig_pointer_clk)
  );

  always_ff @(posedge orig_pointer_clk) begin
    if (rst | start) begin
      orig_shift_index <= '0;
    end else begin
      orig_shift_index <= orig_shift_index + 1'b1;
    end
  end

  rce_clock_gate u_recon_pointer_gate (
    .clk(walk_clk),
    .enable(((start | recon_shift) & ~stall) | rst),
    .scan_en(scan_en),
    .gated_clk(recon_pointer_clk)
  );

  always_ff @(posedge recon_pointer_clk) begin
    if (rst | start) begin
      recon_shift_slot <= '0;
      b_slot <= '0;
      recon_taken <= '0;
    end else begin
      recon_shift_slot <= next_slot(recon_shift_slot);
      if (step_recon) begin
        b_slot <= next_slot(b_slot);
      end
      if (step_recon & (recon_taken != TAKEN_W'(HALF))) begin
        recon_taken <= recon_taken + 1'b1;
      end
    end
  end

  // retirement
  // slot j retires once b has passed j + HALF, after the last backward result that can
  // reach it; the drain then pushes out the last min(HALF, Nr) slots
  assign token = (step_recon & (recon_taken == TAKEN_W'(HALF)))
               | ((phase == DRAIN) & (retire_index != recon_length));

  rce_clock_gate u_retire_gate (
    .clk(walk_clk),
    .enable(((start | token) & ~stall) | rst),
    .scan_en(scan_en),
    .gated_clk(retire_clk)
  );

  always_ff @(posedge retire_clk) begin
    if (rst | start) begin
      retire_index <= '0;
      retire_index_slot <= '0;
    end else begin
      retire_index <= retire_index + 1'b1;
      retire_index_slot <= next_slot(retire_index_slot);
    end
  end

  // the slot ring reads the slot in the cycle after the retire, and the result write
  // follows the read
  always_ff @(posedge ctl_clk) begin
    if (rst) begin
      token_valid <= '0;
      read_valid <= 1'b0;
      write_valid <= 1'b0;
    end else begin
      token_valid <= {token_valid[RETIRE_DELAY-2:0], token};
      read_valid <= token_valid[RETIRE_DELAY-1];
      write_valid <= read_valid;
    end
  end

  always_ff @(posedge ctl_clk) begin
    token_slot[0] <= retire_index_slot;
    token_index[0] <= retire_index[INDEX_W-1:0];
    for (int k = 1; k < RETIRE_DELAY; k++) begin
      token_slot[k] <= token_slot[k-1];
      token_index[k] <= token_index[k-1];
    end
    read_index <= token_index[RETIRE_DELAY-1];
    write_index <= read_index;
  end

  assign retire_valid = token_valid[RETIRE_DELAY-1];
  assign retire_slot = token_slot[RETIRE_DELAY-1];

  // result write
  assign result_write_en[0] = write_valid & ~write_index[0] & ~stall;
  assign result_write_en[1] = write_valid & write_index[0] & ~stall;
  assign result_write_addr = write_index[INDEX_W-1:1];
  assign result_write_data = {{(RESULT_WORD_W-RESULT_W){1'b0}}, retire_data};

  assign blend_start = start_q;

  // checks
  always_ff @(posedge walk_clk) begin
    if (checks_on & ~rst & ~stall) begin
      assert (write_valid == retire_data_valid)
        else $error("retire data out of step with its index");
      assert (~(orig_fill_req & ~orig_complete & (orig_fill_n + COUNT_W'(2) > orig_written)))
        else $error("originals read ahead of the written count");
      assert (~(recon_fill_req & ~recon_complete & (recon_fill_n + COUNT_W'(2) > recon_written)))
        else $error("reconstructed read ahead of the written count");
      assert (~(orig_return2 & (orig_queue_count == 3'(QUEUE_DEPTH)) & ~orig_pop))
        else $error("originals fill queue overflow");
      assert (~(recon_return2 & (recon_queue_count == 3'(QUEUE_DEPTH)) & ~recon_pop))
        else $error("reconstructed fill queue overflow");
    end
  end

endmodule
