module rce_clock_gate #(
  parameter int DRIVE = 1
) (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic gated_clk
);

  // the SRAM and region gates drive 25 fF macro pins or a whole region, so they take a
  // stronger cell; leaf gates stay small and let the tree builder buffer below them
  if (DRIVE >= 4) begin : g_x4
    ICGx4_ASAP7_75t_L u_icg (
      .CLK(clk),
      .ENA(enable),
      .SE(scan_en),
      .GCLK(gated_clk)
    );
  end else if (DRIVE >= 2) begin : g_x2
    ICGx2_ASAP7_75t_L u_icg (
      .CLK(clk),
      .ENA(enable),
      .SE(scan_en),
      .GCLK(gated_clk)
    );
  end else begin : g_x1
    ICGx1_ASAP7_75t_L u_icg (
      .CLK(clk),
      .ENA(enable),
      .SE(scan_en),
      .GCLK(gated_clk)
    );
  end

endmodule
