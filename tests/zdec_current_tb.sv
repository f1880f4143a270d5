// Scan shift and capture of a zdec netlist, traced for the current profile (scripts/shift_current.py)
`timescale 1ns / 1ps

module zdec_current_tb;

  localparam real PERIOD = 5.0;
  // The bench's shift workload changes scan_in a tenth of a period after group 0's edge.
  localparam real SCAN_IN_DELAY = 0.5;

  logic test_mode;
  logic scan_en;
  logic [3:0] scan_clk;
  logic [15:0] scan_in;
  wire [15:0] scan_out;
  int seed;
  int shifts;
  bit aligned;
  bit capture;
  string trace;

  // Generated for each netlist: LONGEST, the other ports, the netlist as dut and hold_inputs.
  `include "zdec_current_ports.svh"

  // One period. Staggered, group g rises at g/4 of the period as in the shift constraints; together, every pulsed
  // group rises at 0, as in the capture constraints. Every clock is high for half a period.
  task automatic period(input logic [3:0] pulses, input logic new_bits, input logic together);
    if (together) begin
      scan_clk = pulses;
      #(SCAN_IN_DELAY);
      if (new_bits) scan_in = 16'($random(seed));
      #(PERIOD / 2 - SCAN_IN_DELAY);
      scan_clk = 4'b0000;
      #(PERIOD / 2);
    end
    else begin
      for (int quarter = 0; quarter < 4; quarter++) begin
        scan_clk[(quarter + 2) % 4] = 1'b0;
        scan_clk[quarter] = pulses[quarter];
        if (quarter == 0) begin
          #(SCAN_IN_DELAY);
          if (new_bits) scan_in = 16'($random(seed));
          #(PERIOD / 4 - SCAN_IN_DELAY);
        end
        else begin
          #(PERIOD / 4);
        end
      end
    end
  endtask

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("shifts=%d", shifts)) shifts = 8;
    if (!$value$plusargs("trace=%s", trace)) $fatal(1, "no +trace=FILE");
    aligned = $test$plusargs("aligned");
    capture = $test$plusargs("capture");
    test_mode = 1'b1;
    scan_en = 1'b1;
    scan_clk = 4'b0000;
    scan_in = 16'd0;
    hold_inputs();

    // With aligned edges group 3 takes scan_in at the start of the next period, so the first bits are drawn one
    // period early. Every traced period then shifts the same states as in the staggered run.
    period(4'b0000, aligned, aligned);

    // Load random bits into every chain. The trace opens with every value as it stands, so it starts one
    // period ahead of the measured ones.
    for (int step = 0; step < LONGEST; step++) begin
      if (step == LONGEST - 1) begin
        $dumpfile(trace);
        $dumpvars(0, dut);
      end
      period(4'b1111, 1'b1, aligned);
    end

    // Measured shift periods
    $display("MARK shift %0.3f", $realtime);
    for (int step = 0; step < shifts; step++) begin
      period(4'b1111, 1'b1, aligned);
    end
    $display("MARK shift_end %0.3f", $realtime);

    // Capture as the protocol gives it: a period without pulses on each side of the scan_en change, and one group
    // per period from group 3 down to 0, twice, since after a random load a stall in the output stage keeps the
    // lanes' clock gates shut until group 3 has captured once.
    if (capture) begin
      scan_en = 1'b0;
      period(4'b0000, 1'b0, 1'b1);
      for (int round = 0; round < 2; round++) begin
        for (int group = 3; group >= 0; group--) begin
          $display("MARK capture%0d_%0d %0.3f", group, round, $realtime);
          period(4'b0001 << group, 1'b0, 1'b1);
        end
      end
      $display("MARK capture_end %0.3f", $realtime);
      scan_en = 1'b1;
      period(4'b0000, 1'b0, 1'b1);
    end
    $finish;
  end

endmodule
