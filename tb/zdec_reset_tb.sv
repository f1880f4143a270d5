// Four-state reset check of zdec on its gate-level netlist: no output is unknown from the end of a reset on
`timescale 1ns / 1ps

module zdec_reset_tb;

  localparam int LATENCY = 24;
  localparam int STALL_LIMIT = 2000;
  localparam int DRAIN_LIMIT = 3000;
  localparam real RUN_LIMIT_NS = 40000.0;

  reg clk = 1'b0;
  reg ring_clk = 1'b0;
  reg rst_n = 1'b0;
  reg ring_rst_n = 1'b0;
  reg tex_req_valid = 1'b0;
  reg [63:0] tex_req_data = 64'd0;
  reg smp_ready = 1'b0;
  reg mem_req_ready = 1'b0;
  reg mem_rsp_valid = 1'b0;
  reg [5:0] mem_rsp_id = 6'd0;
  reg [255:0] mem_rsp_data = 256'd0;
  reg ring_in_valid = 1'b0;
  reg [47:0] ring_in_data = 48'd0;

  wire tex_req_ready;
  wire smp_valid;
  wire [511:0] smp_data;
  wire mem_req_valid;
  wire [31:0] mem_req_addr;
  wire [5:0] mem_req_id;
  wire ring_out_valid;
  wire [47:0] ring_out_data;
  wire [15:0] scan_out;

  zdec dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .tex_req_valid(tex_req_valid),
    .tex_req_ready(tex_req_ready),
    .tex_req_data(tex_req_data),
    .smp_valid(smp_valid),
    .smp_ready(smp_ready),
    .smp_data(smp_data),
    .mem_req_valid(mem_req_valid),
    .mem_req_ready(mem_req_ready),
    .mem_req_addr(mem_req_addr),
    .mem_req_id(mem_req_id),
    .mem_rsp_valid(mem_rsp_valid),
    .mem_rsp_id(mem_rsp_id),
    .mem_rsp_data(mem_rsp_data),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_clk0(1'b0),
    .scan_clk1(1'b0),
    .scan_clk2(1'b0),
    .scan_clk3(1'b0),
    .scan_in(16'd0),
    .scan_out(scan_out)
  );

  always #0.5 clk = ~clk;

  initial begin
    #0.37;
    forever #5 ring_clk = ~ring_clk;
  end

  // Reset edges as each domain counts them
  // Edge 1 is the first rising edge that samples the pin at its new level. A reset takes effect at edge 3 of the
  // low level and ends at edge 3 of the high level.
  integer core_edges = 0;
  integer ring_edges = 0;
  reg core_sampled = 1'b0;
  reg ring_sampled = 1'b0;
  reg core_running = 1'b0;
  reg ring_running = 1'b0;
  real core_end_ns = -1.0;
  real ring_effect_ns = -1.0;
  real ring_end_ns = -1.0;

  always @(posedge clk) begin
    core_edges = rst_n === core_sampled ? core_edges + 1 : 1;
    core_sampled = rst_n;
    if (core_sampled && core_edges == 2)
      core_running = 1'b1;
    if (!core_sampled && core_edges == 3)
      core_running = 1'b0;
    if (core_sampled && core_edges == 3 && core_end_ns < 0.0)
      core_end_ns = $realtime;
  end

  always @(posedge ring_clk) begin
    ring_edges = ring_rst_n === ring_sampled ? ring_edges + 1 : 1;
    ring_sampled = ring_rst_n;
    if (ring_sampled && ring_edges == 2)
      ring_running = 1'b1;
    if (!ring_sampled && ring_edges == 3) begin
      ring_running = 1'b0;
      if (ring_effect_ns < 0.0)
        ring_effect_ns = $realtime;
    end
    if (ring_sampled && ring_edges == 3 && ring_end_ns < 0.0)
      ring_end_ns = $realtime;
  end

  // Unknown outputs
  // Each domain's outputs are checked at every falling edge from the one before the end of its first reset on,
  // with no window left out. Data buses count only while their valid is high.
  localparam int OUTPUTS = 9;
  localparam int CONTROL_OUTPUTS = 6;

  reg check_core = 1'b0;
  reg check_ring = 1'b0;
  integer core_checks = 0;
  integer ring_checks = 0;
  integer forwarded = 0;
  integer unknown_count [OUTPUTS];
  real first_unknown_ns [OUTPUTS];
  real last_unknown_ns [OUTPUTS];
  integer failures = 0;

  function automatic string output_name(input integer index);
    case (index)
      0: return "tex_req_ready";
      1: return "smp_valid";
      2: return "mem_req_valid";
      3: return "mem_req_id";
      4: return "scan_out";
      5: return "ring_out_valid";
      6: return "smp_data";
      7: return "mem_req_addr";
      default: return "ring_out_data";
    endcase
  endfunction

  initial
    for (int index = 0; index < OUTPUTS; index++) begin
      unknown_count[index] = 0;
      first_unknown_ns[index] = -1.0;
      last_unknown_ns[index] = -1.0;
    end

  task automatic judge(input integer index, input logic known);
    if (!known) begin
      if (unknown_count[index] == 0) begin
        first_unknown_ns[index] = $realtime;
        failures = failures + 1;
        if (index < CONTROL_OUTPUTS)
          $display("XCHECK ERROR %s unknown at %0.2f ns (control)", output_name(index), $realtime);
        else
          $display("XCHECK ERROR %s unknown at %0.2f ns (data, while its valid is high)", output_name(index),
                   $realtime);
      end
      unknown_count[index] = unknown_count[index] + 1;
      last_unknown_ns[index] = $realtime;
    end
  endtask

  always @(negedge clk) begin
    if (core_running)
      check_core = 1'b1;
    if (check_core) begin
      core_checks = core_checks + 1;
      judge(0, !$isunknown(tex_req_ready));
      judge(1, !$isunknown(smp_valid));
      judge(2, !$isunknown(mem_req_valid));
      judge(3, !$isunknown(mem_req_id));
      judge(4, !$isunknown(scan_out));
      judge(6, smp_valid !== 1'b1 || !$isunknown(smp_data));
      judge(7, mem_req_valid !== 1'b1 || !$isunknown(mem_req_addr));
    end
  end

  always @(negedge ring_clk) begin
    if (ring_running)
      check_ring = 1'b1;
    if (check_ring) begin
      ring_checks = ring_checks + 1;
      judge(5, !$isunknown(ring_out_valid));
      judge(8, ring_out_valid !== 1'b1 || !$isunknown(ring_out_data));
      if (ring_out_valid === 1'b1)
        forwarded = forwarded + 1;
    end
  end

  // Memory: returns every read in order after a fixed delay, with known data
  reg [5:0] return_id [0:255];
  reg [31:0] return_address [0:255];
  integer return_due [0:255];
  integer cycle = 0;
  integer issued = 0;
  integer returned = 0;

  always @(posedge clk) begin
    cycle = cycle + 1;
    if (mem_req_valid === 1'b1 && mem_req_ready) begin
      return_id[issued % 256] = mem_req_id;
      return_address[issued % 256] = mem_req_addr;
      return_due[issued % 256] = cycle + LATENCY;
      issued = issued + 1;
    end
  end

  always @(negedge clk) begin
    mem_rsp_valid = 1'b0;
    if (returned < issued && return_due[returned % 256] <= cycle) begin
      mem_rsp_valid = 1'b1;
      mem_rsp_id = return_id[returned % 256];
      mem_rsp_data = {8{return_address[returned % 256] * 32'h9E3779B1}};
      returned = returned + 1;
    end
  end

  // Back-pressure on both output ports, held through the first core reset
  always @(negedge clk) begin
    smp_ready = check_core && cycle % 4 != 3;
    mem_req_ready = check_core && cycle % 5 != 2;
  end

  // Requests and samples
  // A core reset drops what was accepted and not delivered, so the count is settled while it is in effect.
  integer accepted = 0;
  integer delivered = 0;
  integer lost = 0;

  always @(posedge clk) begin
    if (tex_req_valid && tex_req_ready === 1'b1)
      accepted = accepted + 1;
    if (smp_valid === 1'b1 && smp_ready)
      delivered = delivered + 1;
  end

  task finish_run;
    begin
      $display("first reset: core ends at %0.2f ns, ring takes effect at %0.2f ns and ends at %0.2f ns", core_end_ns,
               ring_effect_ns, ring_end_ns);
      $display("%0d core and %0d ring falling edges checked, %0d requests accepted, %0d delivered, %0d lost in core %s",
               core_checks, ring_checks, accepted, delivered - lost, lost,
               $sformatf("resets, %0d reads, %0d flits forwarded", issued, forwarded));
      for (int index = 0; index < OUTPUTS; index++)
        if (unknown_count[index] > 0)
          $display("XCHECK UNKNOWN %-14s at %0d edges from %0.2f to %0.2f ns", output_name(index), unknown_count[index],
                   first_unknown_ns[index], last_unknown_ns[index]);
      if (failures == 0 && delivered == accepted && core_checks > 0 && ring_checks > 0)
        $display("XCHECK PASS");
      else
        $display("XCHECK FAIL");
      $finish;
    end
  endtask

  task request(input [23:0] tile, input [1:0] block);
    integer waited;
    begin
      @(negedge clk);
      tex_req_valid = 1'b1;
      tex_req_data = {38'd0, tile, block};
      waited = 0;
      @(posedge clk);
      while (tex_req_ready !== 1'b1) begin
        waited = waited + 1;
        if (waited == STALL_LIMIT) begin
          failures = failures + 1;
          $display("XCHECK ERROR request not accepted in %0d cycles at %0.2f ns", STALL_LIMIT, $realtime);
          finish_run();
        end
        @(posedge clk);
      end
      @(negedge clk);
      tex_req_valid = 1'b0;
    end
  endtask

  task traffic(input integer count, input [23:0] first);
    integer i;
    begin
      for (i = 0; i < count; i = i + 1)
        request(first + (i % 5) * 37, i[1:0]);
    end
  endtask

  task flit(input broadcast, input [6:0] hops, input [3:0] register, input [31:0] value);
    begin
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data = {broadcast, hops, 4'd0, register, value};
      @(negedge ring_clk);
      ring_in_valid = 1'b0;
    end
  endtask

  // Resets alone at their minimum length of 4 cycles
  // Each returns after edge 2 of the high level, so that what the caller drives next is sampled at the end of
  // the reset.
  task core_reset;
    begin
      @(negedge clk);
      rst_n = 1'b0;
      repeat (4) @(negedge clk);
      lost = lost + accepted - delivered;
      delivered = accepted;
      rst_n = 1'b1;
      repeat (2) @(posedge clk);
    end
  endtask

  task ring_reset;
    begin
      @(negedge ring_clk);
      ring_rst_n = 1'b0;
      repeat (4) @(negedge ring_clk);
      ring_rst_n = 1'b1;
      repeat (2) @(posedge ring_clk);
    end
  endtask

  initial begin
    #RUN_LIMIT_NS;
    failures = failures + 1;
    $display("XCHECK ERROR run not finished by %0.0f ns", RUN_LIMIT_NS);
    finish_run();
  end

  string released_first;
  integer timeout;

  initial begin
    // Both resets from power-up, in the order that +first names
    if (!$value$plusargs("first=%s", released_first) || released_first != "rst_n" && released_first != "ring_rst_n")
    begin
      $display("XCHECK ERROR +first=rst_n or +first=ring_rst_n must name the reset released first");
      $display("XCHECK FAIL");
      $finish;
    end
    $display("power-up: both resets low, %s released first", released_first);
    if (released_first == "rst_n") begin
      repeat (4) @(negedge clk);
      rst_n = 1'b1;
      repeat (4) @(negedge ring_clk);
      ring_rst_n = 1'b1;
    end
    else begin
      repeat (4) @(negedge ring_clk);
      ring_rst_n = 1'b1;
      repeat (4) @(negedge clk);
      rst_n = 1'b1;
    end

    // Requests from the end of the core reset and configuration writes from the end of the ring reset
    fork
      begin
        wait (core_running);
        traffic(12, 24'd100);
      end
      begin
        wait (ring_running);
        flit(1'b0, 7'd0, 4'd0, 32'h0004_0000);
        flit(1'b0, 7'd0, 4'd1, 32'h0008_0000);
        flit(1'b0, 7'd2, 4'd0, 32'h0001_0000);
        flit(1'b1, 7'd0, 4'd2, 32'd3);
      end
    join

    // Core reset alone with reads outstanding, a request at the first edge after it, and traffic once the drain
    // window has passed
    fork
      traffic(8, 24'd200);
      begin
        repeat (6) @(posedge clk);
        core_reset();
      end
    join
    traffic(6, 24'd300);
    repeat (600) @(posedge clk);
    traffic(6, 24'd400);

    // Ring reset alone in mid-traffic, a flush flit at the first edge after it, then traffic with a flit for
    // the next node
    fork
      traffic(10, 24'd500);
      ring_reset();
    join
    flit(1'b0, 7'd0, 4'd3, 32'd0);
    fork
      traffic(8, 24'd600);
      flit(1'b0, 7'd1, 4'd1, 32'h000c_0000);
    join

    timeout = 0;
    while (delivered < accepted && timeout < DRAIN_LIMIT) begin
      @(posedge clk);
      timeout = timeout + 1;
    end
    repeat (50) @(posedge clk);
    if (delivered != accepted) begin
      failures = failures + 1;
      $display("XCHECK ERROR %0d requests never delivered", accepted - delivered);
    end
    finish_run();
  end

endmodule
