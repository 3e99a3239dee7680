module rce_sram_256x64 (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         read_en,
  input  logic         write_en,
  input  logic [7:0]   addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic            ram_clk;
  logic [63:0]     ram_rdata;
  logic            read_done;
  logic            capture_clk;

  // macro clock runs only for an access, so a frozen or idle cycle keeps the read data
  rce_clock_gate #(.DRIVE(4)) u_ram_gate (
    .clk(clk),
    .enable(read_en | write_en),
    .scan_en(scan_en),
    .gated_clk(ram_clk)
  );

  fakeram_256x64 u_ram (
    .clk(ram_clk),
    .ce_in(1'b1),
    .we_in(write_en),
    .addr_in(addr),
    .wd_in(wdata),
    .rd_out(ram_rdata)
  );

  // read capture
  // loads on the edge after every read, stall or not, so that a loader write to this
  // bank during a freeze cannot overwrite read data that is still in flight
  always_ff @(posedge clk) begin
    read_done <= read_en;
  end

  rce_clock_gate #(.DRIVE(1)) u_capture_gate (
    .clk(clk),
    .enable(read_done),
    .scan_en(scan_en),
    .gated_clk(capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    rdata <= ram_rdata;
  end

endmodule
