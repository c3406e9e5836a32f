`timescale 1ns / 1ps

module scan_shift_sim;

  logic clk = 1'b0;
  logic scan_en = 1'b1;

  `include "scan_dut.svh"

  // PATTERN
  // A prefix, then a one whose run of zeros grows by one each time, so no shift and no inversion of
  // the pattern matches itself.
  localparam int PREFIX = 8;
  localparam int RUNS = 14;
  localparam int PATTERN = PREFIX + RUNS + RUNS * (RUNS - 1) / 2;
  localparam logic [PREFIX-1:0] PREFIX_BITS = 8'b1100_1010;

  logic pattern [PATTERN];
  int length [CHAINS];
  bit inverted [CHAINS];
  int errors [CHAINS];
  int first_known [CHAINS];
  int longest;
  int cycles;
  int broken;

  initial begin
    int position;
    int file;
    int bit_index;
    int chain_length;
    int chain_inverted;
    string path;
    string line;
    string polarity;

    for (int i = 0; i < PREFIX; i++) begin
      pattern[i] = PREFIX_BITS[PREFIX-1-i];
    end
    position = PREFIX;
    for (int run = 0; run < RUNS; run++) begin
      pattern[position] = 1'b1;
      position++;
      for (int zero = 0; zero < run; zero++) begin
        pattern[position] = 1'b0;
        position++;
      end
    end

    // CHAIN LENGTHS FROM THE DATABASE
    for (int i = 0; i < CHAINS; i++) begin
      length[i] = -1;
      errors[i] = 0;
      first_known[i] = -1;
    end
    if (!$value$plusargs("chains=%s", path)) begin
      $display("FAIL: %s no +chains file given", LEVEL);
      $finish;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("FAIL: %s can't read %s", LEVEL, path);
      $finish;
    end
    while ($fgets(line, file)) begin
      if ($sscanf(line, "%d %d %d", bit_index, chain_length, chain_inverted) == 3
          && bit_index >= 0 && bit_index < CHAINS) begin
        length[bit_index] = chain_length;
        inverted[bit_index] = chain_inverted[0];
      end
    end
    $fclose(file);
    longest = 0;
    for (int i = 0; i < CHAINS; i++) begin
      if (length[i] < 0) begin
        $display("FAIL: %s chain %0d has no length in %s", LEVEL, i, path);
        $finish;
      end
      if (length[i] > longest) begin
        longest = length[i];
      end
    end

    // SHIFT
    // The input changes at the falling edge. After k rising edges, scan_out shows the bit that was
    // applied k - length cycles earlier.
    cycles = longest + PATTERN + 1;
    for (int k = 0; k < cycles; k++) begin
      for (int i = 0; i < CHAINS; i++) begin
        scan_in[i] = 1'b0;
        if (k < PATTERN) begin
          scan_in[i] = pattern[k];
        end
      end
      #5;
      for (int i = 0; i < CHAINS; i++) begin
        if (first_known[i] < 0 && !$isunknown(scan_out[i])) begin
          first_known[i] = k;
        end
        if (k >= length[i] && k < length[i] + PATTERN) begin
          if (scan_out[i] !== (pattern[k - length[i]] ^ inverted[i])) begin
            errors[i]++;
          end
        end
      end
      clk = 1'b1;
      #5;
      clk = 1'b0;
    end

    // SUMMARY
    broken = 0;
    for (int i = 0; i < CHAINS; i++) begin
      if (errors[i] == 0 && first_known[i] == length[i]) begin
        polarity = inverted[i] ? "inverting" : "not inverting";
        $display("PASS: %s chain %0d shifts through %0d flops, %s", LEVEL, i, length[i], polarity);
      end else begin
        $display("FAIL: %s chain %0d of %0d flops: %0d of %0d pattern bits wrong, first known bit after %0d cycles",
                 LEVEL, i, length[i], errors[i], PATTERN, first_known[i]);
        broken++;
      end
    end
    if (broken == 0) begin
      $display("PASS: %s scan shift through all %0d chains", LEVEL, CHAINS);
    end else begin
      $display("FAIL: %s scan shift, %0d of %0d chains broken", LEVEL, broken, CHAINS);
    end
    $display("scan shift %s: %0d chains, %0d cycles", LEVEL, CHAINS, cycles);
    $finish;
  end

endmodule
