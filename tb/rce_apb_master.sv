module rce_apb_master (
  input  logic        pclk,
  output logic [11:0] paddr,
  output logic        psel,
  output logic        penable,
  output logic        pwrite,
  output logic [31:0] pwdata,
  input  logic [31:0] prdata,
  input  logic        pready,
  input  logic        pslverr
);

  // a core access waits for two synchronizers each way, so 64 pclk cycles is far beyond
  // any legal wait
  localparam int TIMEOUT = 64;

  int errors = 0;
  int accesses = 0;
  int last_waits = 0;
  realtime setup_edge_ns = 0.0;
  realtime done_edge_ns = -1.0;
  bit busy = 0;
  bit aborted = 0;
  bit chain = 0;

  initial begin
    paddr = '0;
    psel = 0;
    penable = 0;
    pwrite = 0;
    pwdata = '0;
  end

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("BENCH FAIL at %0t, APB: %s", $realtime, message);
    end
  endfunction

  // a master in reset drops its select at once and leaves the transfer
  function automatic void abort();
    psel = 0;
    penable = 0;
    aborted = busy;
  endfunction

  // the setup phase is the pclk cycle that starts at the next rising edge, or with chain
  // set, the cycle right after the transfer that has just completed
  task automatic access(input logic write, input logic [11:0] address, input logic [31:0] wdata,
                        output logic [31:0] rdata, output logic error);
    int waits;

    busy = 1;
    aborted = 0;
    rdata = 'x;
    error = 1'bx;
    if (chain) begin
      setup_edge_ns = done_edge_ns;
    end else begin
      @(posedge pclk);
      setup_edge_ns = $realtime;
      #1;
    end
    done_edge_ns = -1.0;
    chain = 0;
    if (!aborted) begin
      psel = 1;
      penable = 0;
      pwrite = write;
      paddr = address;
      pwdata = wdata;
      @(posedge pclk);
      #1;
    end
    if (!aborted) begin
      penable = 1;
    end
    waits = 0;
    while (!aborted) begin
      @(posedge pclk);
      if (aborted) begin
        break;
      end
      if (pready === 1'b1) begin
        done_edge_ns = $realtime;
        rdata = prdata;
        error = pslverr;
        if (pslverr !== 1'b0 && pslverr !== 1'b1) begin
          fail($sformatf("apb_pslverr unknown at %h", address));
        end
        if (!write && pslverr === 1'b0 && $isunknown(prdata)) begin
          fail($sformatf("apb_prdata unknown at %h", address));
        end
        break;
      end
      if (pready !== 1'b0) begin
        fail($sformatf("apb_pready unknown at %h", address));
      end
      waits++;
      if (waits >= TIMEOUT) begin
        fail($sformatf("no apb_pready after %0d cycles at %h", waits, address));
        done_edge_ns = $realtime;
        break;
      end
    end
    last_waits = waits;
    accesses++;
    if (!aborted) begin
      #1;
      psel = 0;
      penable = 0;
    end
    busy = 0;
  endtask

endmodule
