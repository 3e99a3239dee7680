module rce_divider #(
  parameter int NUMERATOR_W   = 30,
  parameter int DENOMINATOR_W = 23,
  parameter int QUOTIENT_W    = 9,
  parameter int TAG_W         = 1
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     stall,
  input  logic                     scan_en,
  input  logic                     in_valid,
  input  logic [NUMERATOR_W-1:0]   numerator,
  input  logic [DENOMINATOR_W-1:0] denominator,
  input  logic [TAG_W-1:0]         in_tag,
  output logic                     out_valid,
  output logic [QUOTIENT_W-1:0]    quotient,
  output logic [TAG_W-1:0]         out_tag,
  output logic                     busy
);

  // floor((2*numerator + denominator) / (2*denominator)), one quotient bit in the
  // first stage beside the dividend add, then two bits a stage
  localparam int DIVIDEND_W = NUMERATOR_W + 2;
  localparam int REMAINDER_W = DENOMINATOR_W + 1;
  localparam int STAGES = 1 + QUOTIENT_W / 2;

  typedef struct packed {
    logic                   quotient_bit;
    logic [REMAINDER_W-1:0] remainder;
  } step_t;

  // one restoring step
  // the remainder stays below the divisor, so the partial value fits one more bit
  function automatic step_t divide_step(
    input logic [REMAINDER_W-1:0] remainder,
    input logic                   dividend_bit,
    input logic [REMAINDER_W-1:0] divisor
  );
    logic [REMAINDER_W:0]   partial;
    logic [REMAINDER_W+1:0] difference;
    step_t                  result;
    partial = {remainder, dividend_bit};
    difference = {1'b0, partial} - {2'b00, divisor};
    result.quotient_bit = ~difference[REMAINDER_W+1];
    if (result.quotient_bit) begin
      result.remainder = difference[REMAINDER_W-1:0];
    end else begin
      result.remainder = partial[REMAINDER_W-1:0];
    end
    return result;
  endfunction

  for (genvar s = 0; s < STAGES; s++) begin : g_stage
    localparam int FIRST_STEP = (s == 0) ? 0 : 2 * s - 1;
    localparam int STEPS = (s == 0) ? 1 : ((QUOTIENT_W - FIRST_STEP) >= 2 ? 2 : 1);

    logic                     previous_valid;
    logic [TAG_W-1:0]         previous_tag;
    logic [REMAINDER_W-1:0]   previous_remainder;
    logic [DENOMINATOR_W-1:0] previous_denominator;
    logic [QUOTIENT_W-1:0]    previous_bits;
    logic [REMAINDER_W-1:0]   divisor;
    logic [REMAINDER_W-1:0]   next_remainder;
    logic [QUOTIENT_W-1:0]    next_bits;
    logic                     stage_clk;
    logic                     stage_valid;
    logic [TAG_W-1:0]         stage_tag;
    // dividend bits still to bring down on top, quotient bits at the bottom
    logic [QUOTIENT_W-1:0]    stage_bits;

    // stage input
    if (s == 0) begin : g_input
      logic [DIVIDEND_W-1:0] dividend;
      assign dividend = {numerator, 1'b0} + DIVIDEND_W'(denominator);
      assign previous_valid = in_valid;
      assign previous_tag = in_tag;
      assign previous_denominator = denominator;
      assign previous_remainder = REMAINDER_W'(dividend[DIVIDEND_W-1:QUOTIENT_W]);
      assign previous_bits = dividend[QUOTIENT_W-1:0];
    end else begin : g_chain
      assign previous_valid = g_stage[s-1].stage_valid;
      assign previous_tag = g_stage[s-1].stage_tag;
      assign previous_denominator = g_stage[s-1].g_carry.stage_denominator;
      assign previous_remainder = g_stage[s-1].g_carry.stage_remainder;
      assign previous_bits = g_stage[s-1].stage_bits;
    end

    // restoring steps
    assign divisor = {previous_denominator, 1'b0};
    for (genvar k = 0; k < STEPS; k++) begin : g_step
      logic [REMAINDER_W-1:0] remainder_in;
      logic [QUOTIENT_W-1:0]  bits_in;
      step_t                  step;
      logic [REMAINDER_W-1:0] remainder_out;
      logic [QUOTIENT_W-1:0]  bits_out;

      if (k == 0) begin : g_first
        assign remainder_in = previous_remainder;
        assign bits_in = previous_bits;
      end else begin : g_next
        assign remainder_in = g_step[k-1].remainder_out;
        assign bits_in = g_step[k-1].bits_out;
      end

      assign step = divide_step(remainder_in, bits_in[QUOTIENT_W-1], divisor);
      assign remainder_out = step.remainder;
      assign bits_out = {bits_in[QUOTIENT_W-2:0], step.quotient_bit};
    end

    assign next_remainder = g_step[STEPS-1].remainder_out;
    assign next_bits = g_step[STEPS-1].bits_out;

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
      stage_bits <= next_bits;
    end

    // the last stage keeps only the quotient
    if (s < STAGES - 1) begin : g_carry
      logic [REMAINDER_W-1:0]   stage_remainder;
      logic [DENOMINATOR_W-1:0] stage_denominator;

      always_ff @(posedge stage_clk) begin
        stage_remainder <= next_remainder;
        stage_denominator <= previous_denominator;
      end
    end
  end

  // outputs
  logic [STAGES-1:0] valid_bits;

  for (genvar s = 0; s < STAGES; s++) begin : g_valid
    assign valid_bits[s] = g_stage[s].stage_valid;
  end

  assign out_valid = g_stage[STAGES-1].stage_valid;
  assign quotient = g_stage[STAGES-1].stage_bits;
  assign out_tag = g_stage[STAGES-1].stage_tag;
  assign busy = |valid_bits;

endmodule
