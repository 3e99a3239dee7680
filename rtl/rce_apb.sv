module rce_apb #(
  parameter int W = 12,
  parameter int S = 16
) (
  input  logic        pclk,
  input  logic        rst_p,
  input  logic        scan_en,
  input  logic        core_in_reset_p,
  input  logic [11:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        enable,
  output logic        req,
  output logic        req_write,
  output logic [3:0]  req_addr,
  output logic [31:0] req_wdata,
  input  logic        ack,
  input  logic [31:0] ack_rdata
);

  localparam logic [3:0] CTRL = 4'h0;
  localparam logic [3:0] STATUS = 4'h1;
  localparam logic [3:0] COMMAND = 4'h2;
  localparam logic [3:0] CHUNKS = 4'h4;
  localparam logic [3:0] ERRORS = 4'h5;
  localparam logic [3:0] LATENCY = 4'h6;
  localparam logic [3:0] CORE = 4'h7;
  localparam logic [3:0] PARAMS = 4'h8;

  typedef enum logic [1:0] {
    IDLE,
    WAIT_ACK_LOW,
    REQUEST,
    RESPOND
  } state_t;

  state_t      state;
  logic        pready_q;
  logic        pslverr_q;
  logic [31:0] prdata_q;
  logic        ack_sync;

  rce_sync #(.WIDTH(1)) u_ack_sync (
    .clk(pclk),
    .d(ack),
    .q(ack_sync)
  );

  // address decode
  logic [3:0]  index;
  logic        aligned;
  logic        known;
  logic        local_access;
  logic        core_access;
  logic        legal;
  logic        start;
  logic        start_core;
  logic [31:0] local_rdata;

  assign index = apb_paddr[5:2];
  assign aligned = (apb_paddr[11:6] == 6'd0) & (apb_paddr[1:0] == 2'd0);

  always_comb begin
    known = 1'b0;
    local_access = 1'b0;
    legal = 1'b0;
    local_rdata = '0;
    case (index)
      CTRL: begin
        known = 1'b1;
        local_access = 1'b1;
        legal = 1'b1;
        local_rdata[0] = enable;
      end
      STATUS: begin
        known = 1'b1;
        local_access = 1'b1;
        legal = ~apb_pwrite;
        local_rdata[0] = core_in_reset_p;
        local_rdata[1] = req | ack_sync;
      end
      COMMAND: begin
        known = 1'b1;
        legal = apb_pwrite;
      end
      CHUNKS, ERRORS, LATENCY, CORE: begin
        known = 1'b1;
        legal = ~apb_pwrite;
      end
      PARAMS: begin
        known = 1'b1;
        local_access = 1'b1;
        legal = ~apb_pwrite;
        local_rdata[4:0] = 5'(W);
        local_rdata[12:8] = 5'(S);
      end
      default: begin
      end
    endcase
    known = known & aligned;
    legal = legal & known;
    local_access = local_access & known;
    core_access = known & ~local_access;
  end

  // A transfer starts on psel in IDLE, which also takes an access phase whose setup
  // cycle fell inside the APB reset.
  assign start = (state == IDLE) & apb_psel;
  assign start_core = start & legal & core_access & ~core_in_reset_p;

  // transfer and handshake control
  always_ff @(posedge pclk) begin
    if (rst_p) begin
      state <= IDLE;
      pready_q <= 1'b0;
      req <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start_core) begin
            state <= WAIT_ACK_LOW;
          end else if (start) begin
            state <= RESPOND;
            pready_q <= 1'b1;
          end
        end
        WAIT_ACK_LOW: begin
          if (core_in_reset_p) begin
            state <= RESPOND;
            pready_q <= 1'b1;
          end else if (~ack_sync) begin
            state <= REQUEST;
            req <= 1'b1;
          end
        end
        REQUEST: begin
          if (core_in_reset_p | ack_sync) begin
            state <= RESPOND;
            pready_q <= 1'b1;
            req <= 1'b0;
          end
        end
        RESPOND: begin
          state <= IDLE;
          pready_q <= 1'b0;
        end
        default: begin
          state <= IDLE;
          pready_q <= 1'b0;
          req <= 1'b0;
        end
      endcase
    end
  end

  // response
  // A core reset seen on pclk fails the access even when its ack arrives in the same
  // cycle, since the core may already have dropped what the ack stood for.
  logic        respond_local;
  logic        respond_reset;
  logic        respond_ack;
  logic        response_clk;

  assign respond_local = start & ~start_core;
  assign respond_reset = ((state == WAIT_ACK_LOW) | (state == REQUEST)) & core_in_reset_p;
  assign respond_ack = (state == REQUEST) & ack_sync & ~core_in_reset_p;

  rce_clock_gate #(.DRIVE(1)) u_response_gate (
    .clk(pclk),
    .enable(respond_local | respond_reset | respond_ack | rst_p),
    .scan_en(scan_en),
    .gated_clk(response_clk)
  );

  always_ff @(posedge response_clk) begin
    if (respond_ack) begin
      pslverr_q <= 1'b0;
      prdata_q <= ack_rdata;
    end else if (respond_reset) begin
      pslverr_q <= 1'b1;
      prdata_q <= '0;
    end else begin
      pslverr_q <= ~legal | core_access;
      prdata_q <= (legal & ~apb_pwrite) ? local_rdata : 32'd0;
    end
  end

  assign apb_pready = pready_q & ~rst_p;
  assign apb_pslverr = apb_pready & pslverr_q;
  assign apb_prdata = prdata_q;

  // core access payload, held from before req rises until the next access
  // The APB reset is left out of this gate, because the core can still see the old req
  // for two clk cycles after the reset drops it and must find the payload unchanged.
  logic payload_clk;

  rce_clock_gate #(.DRIVE(1)) u_payload_gate (
    .clk(pclk),
    .enable(start_core),
    .scan_en(scan_en),
    .gated_clk(payload_clk)
  );

  always_ff @(posedge payload_clk) begin
    req_write <= apb_pwrite;
    req_addr <= index;
    req_wdata <= apb_pwdata;
  end

  // control register
  logic ctrl_clk;
  logic ctrl_write;

  assign ctrl_write = start & legal & apb_pwrite & (index == CTRL);

  rce_clock_gate #(.DRIVE(1)) u_ctrl_gate (
    .clk(pclk),
    .enable(ctrl_write | rst_p),
    .scan_en(scan_en),
    .gated_clk(ctrl_clk)
  );

  always_ff @(posedge ctrl_clk) begin
    if (rst_p) begin
      enable <= 1'b0;
    end else begin
      enable <= apb_pwdata[0];
    end
  end

endmodule
