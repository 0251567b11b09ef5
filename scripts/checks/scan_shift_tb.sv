// Shifts a flush and a pseudo-random pattern through every scan chain of a routed netlist.
`timescale 1ns/10ps
module scan_shift_tb;
  import scan_setup_pkg::*;

  localparam int LIMIT = 400;          // longest chain the specification allows
  localparam int WINDOW = 2 * LIMIT;   // cycles per flush, long enough to measure an illegal chain
  localparam int PATTERN = 2 * WINDOW;

  logic clk = 1'b0;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  scan_dut u_dut (
    .clk       (clk),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // SHIFT CYCLE
  // scan_out is read and scan_in changed 7.5 ns after a rising edge, so seen[t] is the chain's
  // output after t edges and a chain of N flops shows in the value driven at t - N.
  logic [CHAINS-1:0] driven [$];
  logic [CHAINS-1:0] seen [$];

  task automatic shift(input logic [CHAINS-1:0] value);
    seen.push_back(scan_out);
    driven.push_back(value);
    scan_in = value;
    #2.5 clk = 1'b1;
    #5   clk = 1'b0;
    #2.5;
  endtask

  // PATTERN
  // One 32-bit Galois LFSR per chain, seeded by the chain number.
  logic [31:0] lfsr [CHAINS];

  function automatic logic [CHAINS-1:0] next_pattern();
    logic [CHAINS-1:0] bits;
    for (int c = 0; c < CHAINS; c++) begin
      bits[c] = lfsr[c][0];
      lfsr[c] = (lfsr[c] >> 1) ^ (lfsr[c][0] ? 32'hA3000000 : 32'h0);
    end
    return bits;
  endfunction

  int length [CHAINS];
  int failures = 0;
  int total = 0;
  int longest = 0;

  initial begin
    for (int c = 0; c < CHAINS; c++) begin
      lfsr[c] = 32'h1234_5678 ^ (32'(c + 1) * 32'h9E37_79B9);
    end
    #7.5;

    // FLUSHES AND PATTERN
    repeat (WINDOW) shift('0);
    repeat (WINDOW) shift('1);
    repeat (PATTERN) shift(next_pattern());

    // CHECK EACH CHAIN
    // The zeros flush ends on a settled value; the chain's length is the number of cycles the
    // ones take to change it, and each SDFH stage inverts, so an odd length shows zeros as ones.
    for (int c = 0; c < CHAINS; c++) begin
      logic settled;
      logic invert;
      int first_known;
      int errors;
      string reason;

      errors = 0;
      reason = "";
      settled = seen[WINDOW][c];
      length[c] = -1;
      first_known = -1;
      for (int t = 0; t < WINDOW; t++) begin
        if (first_known < 0 && !$isunknown(seen[t][c])) begin
          first_known = t;
        end
      end
      for (int t = WINDOW; t < 2 * WINDOW; t++) begin
        if (length[c] < 0 && seen[t][c] !== settled) begin
          length[c] = t - WINDOW;
        end
      end

      if ($isunknown(settled)) begin
        reason = "unknown after the zeros flush";
      end else if (length[c] <= 0) begin
        reason = $sformatf("ones flush not seen within %0d cycles", WINDOW);
      end else begin
        invert = settled;
        if (invert != length[c][0]) begin
          reason = $sformatf("polarity %s does not match %0d inverting stages",
                             invert ? "inverted" : "true", length[c]);
        end else if (first_known != length[c]) begin
          reason = $sformatf("known after %0d cycles from X, ones after %0d", first_known, length[c]);
        end else if (length[c] > LIMIT) begin
          reason = $sformatf("longer than %0d flops", LIMIT);
        end
        for (int t = length[c]; t < seen.size(); t++) begin
          if (seen[t][c] !== (driven[t - length[c]][c] ^ invert)) begin
            errors++;
          end
        end
        if (reason == "" && errors > 0) begin
          reason = $sformatf("%0d pattern bits wrong", errors);
        end
      end

      if (reason == "") begin
        $display("chain %3d length %3d PASS", c, length[c]);
        total += length[c];
        longest = length[c] > longest ? length[c] : longest;
      end else begin
        $display("chain %3d length %3d FAIL %s", c, length[c], reason);
        failures++;
      end
    end

    // EVERY SCAN FLOP ON A CHAIN
    if (failures == 0 && total != FLOPS) begin
      $display("chains hold %0d flops, the netlist %0d scan flops FAIL", total, FLOPS);
      failures++;
    end
    $display("scan shift: %0d chains, %0d flops, longest %0d, %0d failing", CHAINS, total, longest, failures);
    if (failures > 0) begin
      $error("scan shift failed on %0d chains", failures);
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
