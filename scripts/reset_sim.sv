`timescale 1ns / 1ps

module reset_sim;

  logic clk = 1'b0;
  logic clk_cfg = 1'b0;
  logic rst_n = 1'b0;
  logic rst_cfg_n = 1'b0;

  `include "reset_dut.svh"

  localparam int RESET_CYCLES = 16;
  localparam int AFTER_RESET = 128;  // 64 tag sets cleared, then twice that margin at most

  // CLOCKS
  // clk_cfg rises with every second rising edge of clk.
  always #5 clk = ~clk;
  always @(posedge clk) clk_cfg <= ~clk_cfg;

  int unknown [CONTROLS];
  int first_unknown [CONTROLS];
  int failures;

  task automatic sample(input int cycle);
    for (int i = 0; i < CONTROLS; i++) begin
      if ($isunknown(controls[i])) begin
        if (unknown[i] == 0) begin
          first_unknown[i] = cycle;
        end
        unknown[i]++;
      end
    end
  endtask

  // RESET AND SAMPLING
  // Outputs are sampled at the falling edge of clk. Cycle -1 is the end of reset, and cycle N follows
  // the N+1th rising edge after reset.
  initial begin
    for (int i = 0; i < CONTROLS; i++) begin
      unknown[i] = 0;
      first_unknown[i] = 0;
    end
    repeat (RESET_CYCLES) @(negedge clk);
    sample(-1);
    rst_n = 1'b1;
    rst_cfg_n = 1'b1;
    for (int cycle = 0; cycle < AFTER_RESET; cycle++) begin
      @(negedge clk);
      sample(cycle);
    end

    // SUMMARY
    failures = 0;
    for (int i = 0; i < CONTROLS; i++) begin
      if (unknown[i] != 0) begin
        $display("FAIL: %s %s is X or Z in %0d of %0d cycles, first in cycle %0d", LEVEL, control_name(i),
                 unknown[i], AFTER_RESET + 1, first_unknown[i]);
        failures++;
      end
    end
    if (failures == 0) begin
      $display("PASS: %s every one of %0d control output bits is known from the last cycle of reset to cycle %0d",
               LEVEL, CONTROLS, AFTER_RESET - 1);
    end
    $display("reset %s: %0d reset cycles, %0d cycles after reset", LEVEL, RESET_CYCLES, AFTER_RESET);
    $finish;
  end

endmodule
