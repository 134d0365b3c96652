// Shift bench that flushes a pseudo-random pattern through every scan chain of the netlist.
module scan_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int      CHAINS      = 8;
  localparam realtime HALF_PERIOD = 5.0;  // both clocks at 100 MHz in shift mode
  localparam int      MARGIN      = 200;
  localparam int      PRINT_LIMIT = 5;
  localparam int      MAX_CYCLES  = 20000;

  // DUT
  logic        clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        ring_rst_n = 1'b1;
  logic        scan_en = 1'b1;
  logic [7:0]  scan_in = 'x;  // X until the first bit, so that the first known output marks the length
  logic [7:0]  scan_out;
  logic        tp_valid;
  logic        tp_first;
  logic        tp_last;
  logic [63:0] tp_data;
  logic        ring_out_valid;
  logic [31:0] ring_out_data;

  trellis_optimizer dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .qz_valid       (1'b0),
    .qz_first       (1'b0),
    .qz_last        (1'b0),
    .qz_data        (64'h0),
    .tp_valid       (tp_valid),
    .tp_first       (tp_first),
    .tp_last        (tp_last),
    .tp_data        (tp_data),
    .ring_in_valid  (1'b0),
    .ring_in_data   (32'h0),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  // EXPECTED CHAINS
  int expected_length [CHAINS];
  bit inverting [CHAINS];
  int cycles = 0;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), expected_length[chain])) begin
        $error("no +length%0d given", chain);
        $finish;
      end
      inverting[chain] = $test$plusargs($sformatf("invert%0d", chain));
      if (expected_length[chain] + MARGIN > cycles)
        cycles = expected_length[chain] + MARGIN;
    end
    if (cycles > MAX_CYCLES) begin
      $error("a chain of %0d flops is longer than the bench allows", cycles - MARGIN);
      $finish;
    end
  end

  // PATTERN
  // One 16-bit LFSR a chain, seeded apart, so that no two chains carry the
  // same bits and a short repeat cannot pass for the right length.
  logic [15:0] lfsr [CHAINS];
  logic        sent [CHAINS][MAX_CYCLES + 1];

  function automatic logic [15:0] step(logic [15:0] state);
    return {state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10]};
  endfunction

  // CLOCKS
  always #HALF_PERIOD clk = ~clk;
  always #HALF_PERIOD ring_clk = ~ring_clk;

  // SHIFT
  // Bits are driven and scan_out is read at the falling edge, half a
  // period away from the rising edge that shifts the chains.
  int measured_length [CHAINS];
  int mismatches [CHAINS];

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = 16'hace1 ^ 16'(chain * 16'h1357);
      measured_length[chain] = -1;
      mismatches[chain] = 0;
    end
    #1;
    for (int edge_count = 0; edge_count <= cycles; edge_count++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        logic observed;
        observed = scan_out[chain];
        if (edge_count > 0 && measured_length[chain] < 0 && !$isunknown(observed))
          measured_length[chain] = edge_count;
        if (measured_length[chain] > 0) begin
          logic expected;
          expected = sent[chain][edge_count - measured_length[chain] + 1] ^ inverting[chain];
          if (observed !== expected) begin
            mismatches[chain]++;
            if (mismatches[chain] <= PRINT_LIMIT)
              $display("MISMATCH chain %0d after %0d edges: scan_out %b, expected %b",
                       chain, edge_count, observed, expected);
          end
        end
        sent[chain][edge_count + 1] = lfsr[chain][0];
        scan_in[chain] = lfsr[chain][0];
        lfsr[chain] = step(lfsr[chain]);
      end
    end

    // RESULTS
    begin
      int good;
      int flops;
      good = 0;
      flops = 0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        bit passed;
        passed = measured_length[chain] == expected_length[chain] && mismatches[chain] == 0;
        $display("%s chain %0d: %0d flops expected, %0d measured, %0d mismatches%s",
                 passed ? "PASS" : "FAIL", chain, expected_length[chain], measured_length[chain],
                 mismatches[chain], inverting[chain] ? ", inverting" : "");
        if (passed) begin
          good++;
          flops += measured_length[chain];
        end
      end
      $display("FIGURE scan_chains_passed %0d", good);
      $display("FIGURE scan_flops_shifted %0d", flops);
      if (good != CHAINS) begin
        $error("%0d of %0d scan chains failed the shift", CHAINS - good, CHAINS);
        $display("BENCH FAIL");
      end else begin
        $display("BENCH PASS");
      end
    end
    $finish;
  end
endmodule
