module rce_color_sink (
  input  logic        clk,
  input  logic        rst_n,
  input  longint      cycle,
  input  logic        tvalid,
  input  logic [31:0] tdata,
  input  logic        tlast,
  output logic        tready
);

  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_AFTER_VALID = 2;

  // expected beats, {tlast, tdata}
  logic [32:0] expected [$];

  // receiver behaviour, set by the test
  int mode = READY_ALWAYS;
  int ready_percent = 100;
  bit hold = 0;

  // results
  int beats = 0;
  int errors = 0;
  longint last_cycles [$];
  longint first_valid_cycle = -1;

  logic        held;
  logic [31:0] held_data;
  logic        held_last;
  int          quiet_cycles = 0;
  int          wait_left = 0;
  int          reset_edges = 0;

  initial begin
    tready = 0;
    held = 0;
  end

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("BENCH FAIL at %0t, color sink: %s", $realtime, message);
    end
  endfunction

  function automatic void expect_beat(logic [31:0] data, logic last);
    expected.push_back({last, data});
  endfunction

  function automatic void flush();
    expected.delete();
    last_cycles.delete();
  endfunction

  always @(posedge clk) begin
    logic taken;
    logic next_ready;

    // outputs count only once the core reset has acted, since the design starts from any
    // state and takes three clk edges of rst_n low to hold its outputs; the value sampled at
    // the fourth edge is the first one that counts, as for the bench's other port checks
    if (!rst_n && reset_edges < 4) begin
      reset_edges++;
    end
    taken = tvalid && tready && reset_edges >= 4;

    // scoreboard
    if (taken) begin
      beats++;
      if (expected.size() == 0) begin
        fail($sformatf("unexpected beat %h last %b", tdata, tlast));
      end else begin
        if (tdata !== expected[0][31:0] || tlast !== expected[0][32]) begin
          fail($sformatf("beat %0d is %h last %b, expected %h last %b", beats - 1,
                         tdata, tlast, expected[0][31:0], expected[0][32]));
        end
        void'(expected.pop_front());
      end
      if (tlast) begin
        last_cycles.push_back(cycle);
      end
    end
    if (tvalid && reset_edges >= 4 && first_valid_cycle < 0) begin
      first_valid_cycle = cycle;
    end

    // a waiting beat stays put until taken, except through a reset
    if (!rst_n) begin
      quiet_cycles = 0;
    end else if (quiet_cycles < 16) begin
      quiet_cycles++;
    end
    if (held && quiet_cycles >= 16) begin
      if (tvalid !== 1'b1) begin
        fail("m_color_tvalid fell before the beat was taken");
      end else if (tdata !== held_data || tlast !== held_last) begin
        fail("m_color_tdata or m_color_tlast changed while the beat waited");
      end
    end
    held = tvalid && !tready;
    held_data = tdata;
    held_last = tlast;

    // next ready
    case (mode)
      READY_RANDOM: begin
        next_ready = $urandom_range(99) < ready_percent;
      end
      READY_AFTER_VALID: begin
        next_ready = 0;
        if (tvalid && !taken) begin
          if (wait_left > 0) begin
            wait_left--;
          end else begin
            next_ready = 1;
          end
        end else begin
          wait_left = $urandom_range(3);
        end
      end
      default: begin
        next_ready = 1;
      end
    endcase
    if (hold) begin
      next_ready = 0;
    end

    #0.05;
    tready <= next_ready;
  end

endmodule
