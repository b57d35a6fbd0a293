`timescale 1ns/1ps

module scan_shift_tb;

  localparam real HALF_PERIOD  = 5.0;               // 100 MHz shift
  localparam int  PATTERN_BITS = 256;
  localparam int  MAX_CHAINS   = 16;

  logic shift_clock = 1'b0;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;

  // Netlist instance and chain table, written from the database
  `include "dut.svh"

  int chain_port [MAX_CHAINS];
  int chain_length [MAX_CHAINS];
  bit chain_inverts [MAX_CHAINS];
  bit chain_traced [MAX_CHAINS];

  always #(HALF_PERIOD) shift_clock = ~shift_clock;

  // PATTERN
  // Each chain gets its own 31-bit LFSR. A second copy starts exactly one
  // chain length later and gives the bit expected at scan_out.
  logic [30:0] source [MAX_CHAINS];
  logic [30:0] reference [MAX_CHAINS];

  function automatic logic [30:0] advance(logic [30:0] state);
    return {state[29:0], state[30] ^ state[27]};
  endfunction

  int checked [MAX_CHAINS];
  int errors [MAX_CHAINS];
  int first_error [MAX_CHAINS];
  int cycles;
  int failed;
  logic expected;

  initial begin
    `include "chains.svh"

    cycles = 0;
    for (int c = 0; c < CHAINS; c++) begin
      source[c] = 31'h1234_567 + 31'(c * 7919);
      reference[c] = source[c];
      checked[c] = 0;
      errors[c] = 0;
      first_error[c] = -1;
      cycles = chain_length[c] + PATTERN_BITS > cycles ? chain_length[c] + PATTERN_BITS : cycles;
    end
    scan_in = '0;

    // SHIFT
    // Step k samples scan_out after k rising edges and sets the bit that
    // edge k+1 takes in.
    for (int k = 0; k < cycles; k++) begin
      if (k > 0) begin
        @(negedge shift_clock);
      end
      for (int c = 0; c < CHAINS; c++) begin
        if (k >= chain_length[c] && checked[c] < PATTERN_BITS) begin
          expected = reference[c][30] ^ chain_inverts[c];
          reference[c] = advance(reference[c]);
          checked[c]++;
          if (scan_out[chain_port[c]] !== expected) begin
            errors[c]++;
            if (first_error[c] < 0) begin
              first_error[c] = k;
            end
          end
        end
        scan_in[chain_port[c]] = source[c][30];
        source[c] = advance(source[c]);
      end
    end

    // RESULTS
    failed = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (errors[c] == 0 && checked[c] == PATTERN_BITS && chain_traced[c]) begin
        $display("scan_shift: chain %0d, %0d flops, %0d bits out after exactly %0d shifts, pass",
                 chain_port[c], chain_length[c], checked[c], chain_length[c]);
      end else begin
        failed++;
        $display("scan_shift: chain %0d, %0d flops, %0d of %0d bits wrong (first at shift %0d)%s, fail",
                 chain_port[c], chain_length[c], errors[c], checked[c], first_error[c],
                 chain_traced[c] ? "" : ", trace broken");
      end
    end
    $display("scan_shift: %0d chains, %0d shifts at 100 MHz", CHAINS, cycles);
    if (failed == 0) begin
      $display("SCAN-SHIFT PASS");
    end else begin
      $display("SCAN-SHIFT FAIL");
    end
    $finish;
  end

endmodule
