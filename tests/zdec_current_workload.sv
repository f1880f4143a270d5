// The bench's functional workload on a zdec netlist, traced over one stretch for the current profile
`timescale 1ns / 1ps

module zdec_current_workload;

  zdec_tb bench ();

  // Generated for each netlist: tile_writes, one bit per tile cache macro written at the next clk edge.
  `include "zdec_current_watch.svh"

  // The trace opens with every value as it stands, so the measured stretch starts a little later.
  localparam real LEAD_NS = 2.0;

  real from_ns;
  real to_ns;
  string trace;

  // A raw fill writes one tile cache macro per beat, a compressed fill all eight at once.
  always @(posedge bench.clk) begin
    if ($onehot(tile_writes)) $display("RAW_WRITE %0.3f", $realtime);
  end

  initial begin
    if ($value$plusargs("trace=%s", trace)) begin
      if (!$value$plusargs("from_ns=%f", from_ns) || !$value$plusargs("to_ns=%f", to_ns)) begin
        $fatal(1, "+trace needs +from_ns and +to_ns");
      end
      #(from_ns);
      $dumpfile(trace);
      $dumpvars(0, bench.dut);
      #(LEAD_NS);
      $display("MARK workload %0.3f", $realtime);
      #(to_ns - from_ns - LEAD_NS);
      $display("MARK workload_end %0.3f", $realtime);
      $finish;
    end
  end

endmodule
