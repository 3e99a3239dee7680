`timescale 1ns/1ps

module rce_freeze_tb;

  rce_tb u_bench ();

  initial begin
    string path;

    if (!$value$plusargs("vcd=%s", path)) begin
      $display("FREEZE FAIL: no +vcd= file given");
      $finish;
    end
    $dumpfile(path);
    $dumpvars(0, u_bench.dut);
  end

  // LATENCY against the chunks on the stream ports
  // The register behind LATENCY is compared in every clk cycle, also while a chunk runs, and
  // not only at the testbench's reads. The core reset and clear_counters are taken from the
  // register file, since their clk edge follows the synchronizers; the testbench checks their
  // effect over APB. Sampling is at the falling clk edge, after the drivers have moved.
  localparam int SATURATED = 65535;
  localparam int REPORTED = 10;

  longint      latency_cycle = 0;
  longint      chunk_start = -1;
  longint      measured = 0;
  logic [15:0] latency_expected = '0;
  bit          latency_known = 0;
  bit          done_pending = 0;
  int          latency_chunks = 0;
  longint      latency_checked = 0;
  longint      latency_busy_checked = 0;
  int          latency_errors = 0;
  longint      latency_wrong_cycles = 0;
  logic [15:0] wrong_value = '0;
  bit          wrong = 0;

  function automatic void latency_fail(string message);
    latency_errors++;
    if (latency_errors <= REPORTED) begin
      $display("LATENCY FAIL: %s", message);
    end
  endfunction

  always @(negedge u_bench.clk) begin
    logic [15:0] held;
    logic        input_taken;
    logic        output_last;
    bit          chunk_open;
    string       running;

    held = u_bench.dut.u_core_regs.last_latency;
    running = chunk_start >= 0 ? ", with a chunk running" : "";
    if (latency_known) begin
      latency_checked++;
      if (chunk_start >= 0) begin
        latency_busy_checked++;
      end
      // one report for each stretch of one wrong value
      if (held !== latency_expected) begin
        latency_wrong_cycles++;
        if (!wrong || held !== wrong_value) begin
          latency_fail($sformatf(
              "LATENCY differs between the register file and the stream ports at %0t: %0d where %0d is expected%s",
              $realtime, held, latency_expected, running));
        end
      end
      wrong = held !== latency_expected;
      wrong_value = held;
    end

    // the coming clk edge
    input_taken = (u_bench.s_orig_tvalid && u_bench.s_orig_tready) ||
                  (u_bench.s_recon_tvalid && u_bench.s_recon_tready);
    output_last = u_bench.m_color_tvalid && u_bench.m_color_tready && u_bench.m_color_tlast;
    chunk_open = chunk_start >= 0;
    if (u_bench.dut.u_core_regs.rst) begin
      latency_expected = '0;
      latency_known = 1;
      chunk_start = -1;
      done_pending = 0;
    end else begin
      if (done_pending) begin
        latency_expected = 16'(measured);
      end else if (u_bench.dut.u_core_regs.clear) begin
        latency_expected = '0;
      end
      done_pending = 0;

      if (output_last && latency_known) begin
        if (!chunk_open) begin
          latency_fail($sformatf("last output beat at %0t with no chunk running", $realtime));
        end else begin
          measured = latency_cycle - chunk_start;
          if (measured > SATURATED) begin
            measured = SATURATED;
          end
          done_pending = 1;
          latency_chunks++;
          chunk_start = -1;
        end
      end
      if (input_taken && !chunk_open) begin
        chunk_start = latency_cycle;
      end
    end
    latency_cycle++;
  end

  final begin
    $display(
        "LATENCY compared in %0d clk cycles, %0d with a chunk running, over %0d chunks, %0d faults, %0d cycles wrong",
        latency_checked, latency_busy_checked, latency_chunks, latency_errors, latency_wrong_cycles);
  end

endmodule
