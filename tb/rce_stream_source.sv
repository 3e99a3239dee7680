module rce_stream_source (
  input  logic        clk,
  input  logic        rst_n,
  input  longint      cycle,
  output logic        tvalid,
  output logic [63:0] tdata,
  output logic        tlast,
  input  logic        tready
);

  // beats waiting, {tlast, tdata}
  logic [64:0] beats [$];

  // pacing, set by the test
  int gap_before [0:1023];
  int gap_percent = 0;
  int gap_max = 1;
  int credits = -1;
  bit pause = 0;

  // progress
  int accepted = 0;
  int packets = 0;
  int packet_beat = 0;
  int gap_left = 0;
  longint packet_starts [$];

  initial begin
    tvalid = 0;
    tdata = '0;
    tlast = 0;
    for (int i = 0; i < 1024; i++) begin
      gap_before[i] = 0;
    end
  end

  function automatic void push(logic [63:0] data, logic last);
    beats.push_back({last, data});
  endfunction

  function automatic void flush();
    beats.delete();
    packet_starts.delete();
    packet_beat = 0;
    gap_left = 0;
  endfunction

  function automatic int pending();
    return beats.size();
  endfunction

  always @(posedge clk) begin
    logic taken;

    taken = tvalid && tready;
    if (taken) begin
      if (packet_beat == 0) begin
        packet_starts.push_back(cycle);
      end
      if (beats.size() != 0) begin
        void'(beats.pop_front());
      end
      accepted++;
      if (credits > 0) begin
        credits--;
      end
      if (tlast) begin
        packets++;
        packet_beat = 0;
      end else begin
        packet_beat++;
      end
      gap_left = gap_before[packet_beat];
      if (gap_percent > 0 && $urandom_range(99) < gap_percent) begin
        gap_left += $urandom_range(gap_max, 1);
      end
    end

    // drive a little after the edge, so that the sample above and the inputs of the
    // design never race at the edge
    #0.05;
    if (!rst_n) begin
      tvalid <= 0;
    end else if (!tvalid || taken) begin
      if (gap_left > 0) begin
        gap_left--;
        tvalid <= 0;
      end else if (beats.size() != 0 && !pause && credits != 0) begin
        tvalid <= 1;
        tdata <= beats[0][63:0];
        tlast <= beats[0][64];
      end else begin
        tvalid <= 0;
      end
    end
  end

endmodule
