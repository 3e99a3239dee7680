module rce_stall_flags (
  input  logic clk,
  input  logic rst,
  input  logic m_color_tvalid,
  input  logic m_color_tready,
  input  logic s_orig_tvalid,
  input  logic s_recon_tvalid,
  input  logic orig_loading,
  input  logic recon_loading,
  output logic stall
);

  logic out_held_q;
  logic in_gap_q;

  // registered copies of the port handshakes, one set per region
  always_ff @(posedge clk) begin
    out_held_q <= m_color_tvalid & ~m_color_tready;
    in_gap_q   <= (orig_loading & ~s_orig_tvalid) | (recon_loading & ~s_recon_tvalid);
  end

  assign stall = (out_held_q | in_gap_q) & ~rst;

endmodule
