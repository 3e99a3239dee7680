// stands in for rtl/rce_sync.sv in the proof only
module rce_sync #(
  parameter WIDTH = 1,
  parameter META_TICKS = 2
) (
  input  wire             clk,
  input  wire [WIDTH-1:0] d,
  output wire [WIDTH-1:0] q
);

  reg [WIDTH-1:0] stage1;
  reg [WIDTH-1:0] stage2;

  // input history on the model's time step
  reg [WIDTH-1:0] past [0:META_TICKS-1];
  integer i;

  always @($global_clock) begin
    past[0] <= d;
    for (i = 1; i < META_TICKS; i = i + 1) begin
      past[i] <= past[i-1];
    end
  end

  reg [WIDTH-1:0] recent;

  always @* begin
    recent = d ^ past[0];
    for (i = 1; i < META_TICKS; i = i + 1) begin
      recent = recent | (past[i-1] ^ past[i]);
    end
  end

  // a bit whose input moved within META_TICKS steps of the edge may keep its old value
  // for one more edge, as a first stage that resolves late would
  wire [WIDTH-1:0] late = $anyseq;
  wire [WIDTH-1:0] hold = late & recent;

  always @(posedge clk) begin
    stage1 <= (stage1 & hold) | (d & ~hold);
    stage2 <= stage1;
  end

  assign q = stage2;

endmodule
