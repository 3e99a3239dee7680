module rce_divider #(
  parameter int CHANNELS      = 3,
  parameter int DIVIDEND_W    = 32,
  parameter int DENOMINATOR_W = 23,
  parameter int QUOTIENT_W    = 8,
  parameter int TAG_W         = 1
) (
  input  logic                                clk,
  input  logic                                rst,
  input  logic                                stall,
  input  logic                                scan_en,
  input  logic                                in_valid,
  input  logic [CHANNELS-1:0][DIVIDEND_W-1:0] dividend,
  input  logic [DENOMINATOR_W-1:0]            denominator,
  input  logic [TAG_W-1:0]                    in_tag,
  output logic                                out_valid,
  output logic [CHANNELS-1:0][QUOTIENT_W-1:0] quotient,
  output logic [TAG_W-1:0]                    out_tag,
  output logic                                busy
);

  // floor(dividend / (2 * denominator)) for every channel over one shared denominator,
  // one quotient bit a stage. The caller keeps each dividend below
  // 2^(QUOTIENT_W + 1) * denominator, so that the quotient fits.
  localparam int DIVISOR_W = DENOMINATOR_W + 1;
  localparam int REMAINDER_W = DIVISOR_W + 1;

  typedef struct packed {
    logic                   quotient_bit;
    logic [REMAINDER_W-1:0] remainder;
  } step_t;

  // one non-restoring step
  // The remainder is signed and stays between minus and plus the divisor, so it is taken
  // modulo 2^REMAINDER_W. Its sign, already in the register, chooses the add or the
  // subtract, and no restore follows. The quotient bits are those of restoring division.
  function automatic step_t divide_step(
    input logic [REMAINDER_W-1:0] remainder,
    input logic                   dividend_bit,
    input logic [DIVISOR_W-1:0]   divisor
  );
    logic [REMAINDER_W-1:0] partial;
    step_t                  result;
    partial = {remainder[REMAINDER_W-2:0], dividend_bit};
    if (remainder[REMAINDER_W-1]) begin
      result.remainder = partial + REMAINDER_W'(divisor);
    end else begin
      result.remainder = partial - REMAINDER_W'(divisor);
    end
    result.quotient_bit = ~result.remainder[REMAINDER_W-1];
    return result;
  endfunction

  for (genvar s = 0; s < QUOTIENT_W; s++) begin : g_stage
    logic                     previous_valid;
    logic [TAG_W-1:0]         previous_tag;
    logic [DENOMINATOR_W-1:0] previous_denominator;
    logic [DIVISOR_W-1:0]     divisor;
    logic                     stage_clk;
    logic                     stage_valid;
    logic [TAG_W-1:0]         stage_tag;

    if (s == 0) begin : g_input
      assign previous_valid = in_valid;
      assign previous_tag = in_tag;
      assign previous_denominator = denominator;
    end else begin : g_chain
      assign previous_valid = g_stage[s-1].stage_valid;
      assign previous_tag = g_stage[s-1].stage_tag;
      assign previous_denominator = g_stage[s-1].g_carry.stage_denominator;
    end

    assign divisor = {previous_denominator, 1'b0};

    // stage registers
    rce_clock_gate #(.DRIVE(1)) u_gate (
      .clk(clk),
      .enable(((previous_valid | stage_valid) & ~stall) | rst),
      .scan_en(scan_en),
      .gated_clk(stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      if (rst) begin
        stage_valid <= 1'b0;
      end else begin
        stage_valid <= previous_valid;
      end
    end

    always_ff @(posedge stage_clk) begin
      stage_tag <= previous_tag;
    end

    // the last stage keeps only the quotients
    if (s < QUOTIENT_W - 1) begin : g_carry
      logic [DENOMINATOR_W-1:0] stage_denominator;

      always_ff @(posedge stage_clk) begin
        stage_denominator <= previous_denominator;
      end
    end

    for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
      logic [REMAINDER_W-1:0] previous_remainder;
      logic [QUOTIENT_W-1:0]  previous_bits;
      step_t                  step;
      // dividend bits still to bring down on top, quotient bits at the bottom
      logic [QUOTIENT_W-1:0]  stage_bits;

      if (s == 0) begin : g_input
        assign previous_remainder = REMAINDER_W'(dividend[c][DIVIDEND_W-1:QUOTIENT_W]);
        assign previous_bits = dividend[c][QUOTIENT_W-1:0];
      end else begin : g_chain
        assign previous_remainder = g_stage[s-1].g_channel[c].g_carry.stage_remainder;
        assign previous_bits = g_stage[s-1].g_channel[c].stage_bits;
      end

      assign step = divide_step(previous_remainder, previous_bits[QUOTIENT_W-1], divisor);

      always_ff @(posedge stage_clk) begin
        stage_bits <= {previous_bits[QUOTIENT_W-2:0], step.quotient_bit};
      end

      if (s < QUOTIENT_W - 1) begin : g_carry
        logic [REMAINDER_W-1:0] stage_remainder;

        always_ff @(posedge stage_clk) begin
          stage_remainder <= step.remainder;
        end
      end
    end
  end

  // outputs
  logic [QUOTIENT_W-1:0] valid_bits;

  for (genvar s = 0; s < QUOTIENT_W; s++) begin : g_valid
    assign valid_bits[s] = g_stage[s].stage_valid;
  end

  for (genvar c = 0; c < CHANNELS; c++) begin : g_output
    assign quotient[c] = g_stage[QUOTIENT_W-1].g_channel[c].stage_bits;
  end

  assign out_valid = g_stage[QUOTIENT_W-1].stage_valid;
  assign out_tag = g_stage[QUOTIENT_W-1].stage_tag;
  assign busy = |valid_bits;

endmodule
