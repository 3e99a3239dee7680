module rce_out_skid (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        push,
  input  logic [23:0] push_data,
  input  logic        push_last,
  output logic        m_color_tvalid,
  input  logic        m_color_tready,
  output logic [31:0] m_color_tdata,
  output logic        m_color_tlast
);

  // two entries, the head drives the port
  logic        head_valid;
  logic        tail_valid;
  logic [24:0] head;
  logic [24:0] tail;
  logic        pop;
  logic        head_load;
  logic        tail_load;
  logic [24:0] head_next;
  logic        valid_clk;
  logic        head_clk;
  logic        tail_clk;

  assign m_color_tvalid = head_valid & ~rst;
  assign m_color_tdata = {8'h00, head[23:0]};
  assign m_color_tlast = head[24] & head_valid;

  assign pop = m_color_tvalid & m_color_tready;
  assign head_load = (push & (~head_valid | (pop & ~tail_valid))) | (pop & tail_valid);
  assign tail_load = push & head_valid & (tail_valid | ~pop);
  assign head_next = tail_valid ? tail : {push_last, push_data};

  // occupancy
  rce_clock_gate #(.DRIVE(1)) u_valid_gate (
    .clk(clk),
    .enable(push | pop | rst),
    .scan_en(scan_en),
    .gated_clk(valid_clk)
  );

  always_ff @(posedge valid_clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
    end else begin
      head_valid <= push | tail_valid | (head_valid & ~pop);
      tail_valid <= (tail_valid & (push | ~pop)) | (head_valid & push & ~pop);
    end
  end

  // beats
  rce_clock_gate #(.DRIVE(1)) u_head_gate (
    .clk(clk),
    .enable(head_load | rst),
    .scan_en(scan_en),
    .gated_clk(head_clk)
  );

  always_ff @(posedge head_clk) begin
    head <= head_next;
  end

  rce_clock_gate #(.DRIVE(1)) u_tail_gate (
    .clk(clk),
    .enable(tail_load | rst),
    .scan_en(scan_en),
    .gated_clk(tail_clk)
  );

  always_ff @(posedge tail_clk) begin
    tail <= {push_last, push_data};
  end

endmodule
