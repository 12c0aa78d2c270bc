// Random pattern through one scan chain, checked at its output
`timescale 1ns/1ps

module scan_chain_driver #(
  parameter int INDEX = 0,
  parameter int PATTERN_BITS = 256
) (
  input  logic clock,
  output logic scan_in,
  input  logic scan_out,
  output logic done,
  output int   errors
);

  int length;
  int inverts;
  int early_known;
  bit four_state;
  logic pattern [];

  initial begin
    string key;

    done = 1'b0;
    errors = 0;
    early_known = 0;
    scan_in = 1'b0;
    four_state = $test$plusargs("four_state");

    key = $sformatf("chain_length_%0d=%%d", INDEX);
    if (!$value$plusargs(key, length) || length < 1) begin
      $error("chain %0d: no length given", INDEX);
      errors = 1;
      done = 1'b1;
    end
    key = $sformatf("chain_inverts_%0d=%%d", INDEX);
    if (!$value$plusargs(key, inverts)) begin
      $error("chain %0d: no inversion given", INDEX);
      errors = 1;
      done = 1'b1;
    end

    if (!done) begin
      pattern = new[length + PATTERN_BITS];
      foreach (pattern[r]) begin
        pattern[r] = $urandom_range(1, 0);
      end

      // Bit r is set up before rising edge r and leaves the chain after edge r + length - 1. The
      // clock must start low, so that bit 0 is in place before the first edge.
      scan_in = pattern[0];

      for (int r = 0; r < length + PATTERN_BITS - 1; r++) begin
        @(negedge clock);

        // Before the first bit arrives the chain still shows its unknown start state.
        if (r < length - 1) begin
          if (four_state && !$isunknown(scan_out)) begin
            early_known++;
            if (early_known == 1) begin
              $error("chain %0d: scan_out known (%b) after edge %0d of %0d", INDEX, scan_out, r, length);
            end
          end
        end else if (scan_out !== (pattern[r - length + 1] ^ inverts[0])) begin
          errors++;
          if (errors <= 5) begin
            $error("chain %0d: after edge %0d scan_out %b, expected %b (bit %0d)", INDEX, r, scan_out,
                   pattern[r - length + 1] ^ inverts[0], r - length + 1);
          end
        end
        scan_in = pattern[r + 1];
      end

      errors += early_known;
      done = 1'b1;
    end
  end

endmodule
