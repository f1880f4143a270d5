// Self-checking testbench of zdec: runs one program of tests/cases per +test=NAME
`timescale 1ns / 1ps

module zdec_tb;
  import zdec_tb_pkg::*;

  localparam int PROGRAM_WORDS = 8192;
  localparam int IMAGE_WORDS = 1024;
  localparam int MAX_REQUESTS = 8192;
  localparam real RING_PERIOD_NS = 10.0;
  localparam real RING_PHASE_NS = 0.37;
  localparam real SCAN_PERIOD_NS = 5.0;
  localparam int DRAIN_CYCLES = 512;
  localparam int RETURN_LIMIT = 500;
  // A reset takes effect at the third edge that samples it low, and transfers up to that edge are real
  localparam int RESET_EFFECT_EDGE = 3;
  localparam real WRITE_RING_PERIODS = 11.0;
  localparam real QUIET_RING_PERIODS = 12.0;
  localparam real RING_RESET_RING_PERIODS = 14.0;
  localparam int PROGRESS_LIMIT = 4000;
  localparam int ERROR_LIMIT = 10;
  localparam int SAMPLES = 16;

  localparam bit [7:0] OP_END = 8'h00;
  localparam bit [7:0] OP_REQUEST = 8'h01;
  localparam bit [7:0] OP_WRITE = 8'h02;
  localparam bit [7:0] OP_QUIET = 8'h03;
  localparam bit [7:0] OP_CORE_RESET = 8'h04;
  localparam bit [7:0] OP_RING_RESET = 8'h05;
  localparam bit [7:0] OP_LATENCY = 8'h06;
  localparam bit [7:0] OP_HOLD = 8'h07;
  localparam bit [7:0] OP_RELEASE = 8'h08;
  localparam bit [7:0] OP_READY = 8'h09;
  localparam bit [7:0] OP_SAMPLE_STALL = 8'h0A;
  localparam bit [7:0] OP_WAIT = 8'h0B;
  localparam bit [7:0] OP_WAIT_READS = 8'h0C;
  localparam bit [7:0] OP_SPURIOUS = 8'h0D;
  localparam bit [7:0] OP_MEASURE = 8'h0E;
  localparam bit [7:0] OP_SHIFT = 8'h0F;
  localparam bit [7:0] OP_WAIT_RING = 8'h10;
  localparam bit [7:0] OP_MARK = 8'h11;
  localparam bit [7:0] OP_SCAN_CLOCKS = 8'h12;

  localparam int FLAG_KNOWN = 0;
  localparam int FLAG_DROPPED = 1;
  localparam int FLAG_MAY_DROP = 2;

  localparam int MEASURE_HIT_RATE = 1;
  localparam int MEASURE_COMPRESSED_FILL = 2;
  localparam int MEASURE_RAW_FILL = 3;
  localparam int MEASURE_COLD_FILL = 4;
  localparam int MEASURE_HIT_LATENCY = 5;

  // Throughput and latency that the specification gives at 16 evaluators
  localparam real HIT_SAMPLES_PER_KCYCLE_MIN = 990.0 * 16;
  localparam int HIT_LATENCY_MAX = 8;
  localparam real COMPRESSED_FILL_MAX = 2.02;
  localparam real RAW_FILL_MAX = 8.08;

  // Clocks, resets and test inputs

  real period_ns = 1.0;
  real functional_period_ns = 1.0;
  bit clk = 1'b0;
  bit ring_clk = 1'b0;
  bit [3:0] scan_clk = 4'd0;
  bit clocks_run = 1'b1;
  bit scan_clocked = 1'b0;
  bit rst_n = 1'b0;
  bit ring_rst_n = 1'b0;
  bit test_mode = 1'b0;
  bit scan_en = 1'b0;
  bit [15:0] scan_in = 16'd0;

  // Ports

  bit tex_req_valid = 1'b0;
  logic tex_req_ready;
  bit [63:0] tex_req_data = 64'd0;
  logic smp_valid;
  bit smp_ready = 1'b0;
  logic [511:0] smp_data;
  logic mem_req_valid;
  bit mem_req_ready = 1'b0;
  logic [31:0] mem_req_addr;
  logic [5:0] mem_req_id;
  bit mem_rsp_valid = 1'b0;
  bit [5:0] mem_rsp_id = 6'd0;
  bit [255:0] mem_rsp_data = 256'd0;
  bit ring_in_valid = 1'b0;
  bit [47:0] ring_in_data = 48'd0;
  logic ring_out_valid;
  logic [47:0] ring_out_data;
  logic [15:0] scan_out;

  // With scan_clocked the bench's clk drives all four scan clocks together and the clk port rests low
  zdec dut (
    .clk(clk && !scan_clocked),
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
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_clk0(scan_clk[0] || (scan_clocked && clk)),
    .scan_clk1(scan_clk[1] || (scan_clocked && clk)),
    .scan_clk2(scan_clk[2] || (scan_clocked && clk)),
    .scan_clk3(scan_clk[3] || (scan_clocked && clk)),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Bench state

  typedef struct {
    bit [25:0] word = '0;
    bit [2:0] flags = '0;
    bit [31:0] sample_signature = '0;
    bit [31:0] read_signature = '0;
    int index = 0;
  } request_t;

  string test_name = "workload";
  bit [127:0] program_words [PROGRAM_WORDS];
  bit [291:0] image_words [IMAGE_WORDS];
  zdec_scoreboard scoreboard;

  longint cycle = 0;
  longint ring_cycle = 0;
  int errors = 0;
  bit done = '0;
  bit checks_on = '0;
  bit ring_checks_on = '0;

  request_t pending_requests[$];
  request_t driven_request;
  request_t accepted[$];
  bit request_taken = '0;
  longint requests_hold_until = 0;
  int request_percent = 100;
  int memory_percent = 100;
  int sample_percent = 100;
  bit memory_waits = '0;
  bit sample_waits = '0;
  bit memory_read_seen = '0;
  bit sample_seen = '0;
  longint requests_accepted = 0;
  longint requests_delivered = 0;
  longint requests_dropped = 0;

  longint accept_cycle [MAX_REQUESTS];
  longint valid_cycle [MAX_REQUESTS];
  longint sample_cycle [MAX_REQUESTS];

  int stall_state = 0;
  int stall_cycles = 0;

  // Core reset window, in cycles at the posedge
  int core_reset_request = 0;
  bit core_reset_release_reads = '0;
  longint core_reset_assert_cycle = 0;
  real core_reset_assert_ns = 0.0;
  bit ring_reset_overlap = '0;
  longint core_reset_release_cycle = 80;
  int core_reset_low_edges = 0;

  // Memory
  bit read_outstanding [64];
  bit [31:0] read_address [64];
  longint read_accept_cycle [64];
  longint read_due [64];
  bit read_held [64];
  longint read_serial [64];
  longint read_count = 0;
  int latency_low = 41;
  int latency_high = 48;
  bit hold_every = '0;
  bit [31:0] hold_low = '0;
  bit [31:0] hold_span = '0;
  bit [5:0] next_read_id = '0;
  bit spurious_pending = '0;
  bit [5:0] spurious_id = '0;

  // Ring
  bit [47:0] flits[$];
  real deadline_times[$];
  longint deadline_serials[$];
  real last_flit_time = -1000.0;
  real ring_release_time = 0.0;
  int ring_reset_cycles = 0;
  bit ring_reset_request = '0;
  longint ring_release_cycle = 8;
  int ring_low_edges = 0;
  bit expect_ring_valid = '0;
  bit [47:0] expect_ring_data = '0;
  bit ring_expect_known = '0;

  // Measurements
  int measure_kind[$];
  int measure_first[$];
  int measure_last[$];

  longint last_progress_cycle = 0;
  bit trace = '0;
  longint trace_from = -1;
  longint trace_to = -1;

  // Messages

  function automatic void error(string text);
    if (done)
      return;
    errors++;
    $display("ERROR at %.1f ns, cycle %0d: %s", $realtime, cycle, text);
    if (errors >= ERROR_LIMIT && !done) begin
      done = 1'b1;
      $display("BENCH FAIL (%0d errors, stopped)", errors);
      $finish;
    end
  endfunction

  function automatic string samples_text(bit [511:0] value);
    string text = "";
    for (int i = SAMPLES - 1; i >= 0; i--)
      text = {text, $sformatf("%08h", value[32*i +: 32]), (i > 0) ? "_" : ""};
    return text;
  endfunction

  // Clocks

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = clocks_run ? ~clk : 1'b0;
    end
  end

  initial begin
    #(RING_PHASE_NS);
    forever begin
      #(RING_PERIOD_NS / 2.0);
      ring_clk = clocks_run ? ~ring_clk : 1'b0;
    end
  end

  // Inputs change on the falling edge, one block so that their order is fixed

  always @(negedge clk) begin
    cycle++;

    if (core_reset_request > 0) begin
      rst_n = 1'b0;
      core_reset_assert_cycle = cycle;
      core_reset_assert_ns = $realtime;
      core_reset_release_cycle = cycle + core_reset_request;
      requests_hold_until = core_reset_release_cycle;
      core_reset_request = 0;
      if (core_reset_release_reads) begin
        hold_every = 1'b0;
        hold_span = 32'd0;
        release_held(1'b1, 0);
      end
    end else if (core_reset_release_cycle == cycle && !rst_n) begin
      release_core_reset();
    end

    if (tex_req_valid && request_taken)
      tex_req_valid = 1'b0;
    request_taken = 1'b0;
    if (!tex_req_valid && pending_requests.size() > 0 && cycle >= requests_hold_until
        && $urandom_range(99) < request_percent) begin
      driven_request = pending_requests.pop_front();
      tex_req_data = {$urandom(), $urandom()};
      tex_req_data[25:0] = driven_request.word;
      tex_req_valid = 1'b1;
    end

    mem_req_ready = (!memory_waits || memory_read_seen) && $urandom_range(99) < memory_percent;

    if (stall_state == 2) begin
      stall_cycles--;
      if (stall_cycles == 0)
        stall_state = 0;
    end
    smp_ready = (stall_state == 0) && (!sample_waits || sample_seen) && $urandom_range(99) < sample_percent;

    drive_return();
  end

  // A ring write sampled up to 10 ring_clk periods before the reset takes effect may still be on its way,
  // and the reset ends at the third rising edge after the release.
  function automatic void core_reset_changes();
    longint renumbered[$];
    real end_ns = $realtime + RESET_EFFECT_EDGE * period_ns - period_ns / 2.0;
    real effect_ns = core_reset_assert_ns + RESET_EFFECT_EDGE * period_ns - period_ns / 2.0;
    scoreboard.core_reset(effect_ns - WRITE_RING_PERIODS * RING_PERIOD_NS, end_ns, ring_reset_overlap, !ring_rst_n,
                          renumbered);
    ring_reset_overlap = 1'b0;
    foreach (renumbered[i])
      add_deadline(renumbered[i], end_ns + WRITE_RING_PERIODS * RING_PERIOD_NS);
  endfunction

  function automatic void add_deadline(longint serial, real time_ns);
    int position = deadline_times.size();
    while (position > 0 && deadline_times[position-1] > time_ns)
      position--;
    deadline_times.insert(position, time_ns);
    deadline_serials.insert(position, serial);
  endfunction

  task automatic release_core_reset();
    rst_n = 1'b1;
    while (accepted.size() > 0) begin
      request_t lost = accepted.pop_front();
      if (!lost.flags[FLAG_DROPPED] && !lost.flags[FLAG_MAY_DROP])
        error($sformatf("request %0d was lost in a core reset that the program did not plan", lost.index));
      requests_dropped++;
    end
    core_reset_changes();
    next_read_id = 6'd0;
  endtask

  // Memory returns

  function automatic void drive_return();
    int best = -1;
    mem_rsp_valid = 1'b0;
    mem_rsp_id = 6'($urandom());
    mem_rsp_data = {8{$urandom()}};
    if (spurious_pending) begin
      spurious_pending = 1'b0;
      mem_rsp_valid = 1'b1;
      mem_rsp_id = spurious_id;
      return;
    end
    for (int id = 0; id < 64; id++)
      if (read_outstanding[id] && !read_held[id] && read_due[id] <= cycle
          && (best < 0 || read_due[id] < read_due[best]))
        best = id;
    if (best < 0)
      return;
    if (cycle - read_accept_cycle[best] > RETURN_LIMIT)
      error($sformatf("the bench's memory returned read %0d after more than %0d cycles", best, RETURN_LIMIT));
    mem_rsp_valid = 1'b1;
    mem_rsp_id = 6'(best);
    mem_rsp_data = read_beat(read_address[best]);
    read_outstanding[best] = 1'b0;
    last_progress_cycle = cycle;
  endfunction

  function automatic int held_reads();
    int count = 0;
    foreach (read_outstanding[id])
      if (read_outstanding[id] && read_held[id])
        count++;
    return count;
  endfunction

  function automatic int outstanding_reads();
    int count = 0;
    foreach (read_outstanding[id])
      if (read_outstanding[id])
        count++;
    return count;
  endfunction

  // Held reads go back one a cycle from the next one on, or spread so that the oldest
  // still meets the memory's return limit
  function automatic void release_held(bit reverse, int spacing);
    int order[$];
    longint oldest = cycle;
    longint start = cycle + 2;
    foreach (read_outstanding[id])
      if (read_outstanding[id] && read_held[id]) begin
        order.push_back(id);
        if (read_accept_cycle[id] < oldest)
          oldest = read_accept_cycle[id];
      end
    order.sort() with (read_serial[item]);
    if (reverse)
      order.reverse();
    if (spacing == 0 && order.size() > 1)
      spacing = int'((oldest + RETURN_LIMIT - 1 - start) / (order.size() - 1));
    if (spacing < 1)
      spacing = 1;
    foreach (order[k]) begin
      read_held[order[k]] = 1'b0;
      read_due[order[k]] = start + k * spacing;
    end
  endfunction

  // Sampling on the rising edge

  always @(posedge clk) begin
    if (!rst_n && ring_low_edges >= RESET_EFFECT_EDGE)
      ring_reset_overlap = 1'b1;
    // Valid without a transfer, for receivers that wait for valid
    memory_read_seen = mem_req_valid === 1'b1 && !mem_req_ready;
    sample_seen = smp_valid === 1'b1 && !smp_ready;
    if (cycle >= trace_from && cycle <= trace_to)
      $display("cycle %0d: rst_n %b req %b%b %06h smp %b%b mem_req %b%b %08h %0d rsp %b %0d held %0d", cycle,
               rst_n, tex_req_valid, tex_req_ready, tex_req_data[25:2], smp_valid, smp_ready, mem_req_valid,
               mem_req_ready, mem_req_addr, mem_req_id, mem_rsp_valid, mem_rsp_id, held_reads());
    if (checks_on && !done) begin
      monitor_requests();
      monitor_samples();
      monitor_reads();
      monitor_reset();
      if (cycle - last_progress_cycle > PROGRESS_LIMIT) begin
        error($sformatf("no progress for %0d cycles: %0d accepted, %0d delivered, %0d reads outstanding",
                        PROGRESS_LIMIT, requests_accepted, requests_delivered, outstanding_reads()));
        done = 1'b1;
        $display("BENCH FAIL");
        $finish;
      end
    end
    while (deadline_times.size() > 0 && $realtime >= deadline_times[0]) begin
      scoreboard.set_deadline(deadline_serials[0], requests_accepted);
      void'(deadline_times.pop_front());
      void'(deadline_serials.pop_front());
    end
  end

  function automatic void monitor_requests();
    if (tex_req_valid && tex_req_ready) begin
      if (!rst_n && core_reset_low_edges >= RESET_EFFECT_EDGE)
        error("request accepted during core reset");
      accepted.push_back(driven_request);
      accept_cycle[driven_request.index] = cycle;
      request_taken = 1'b1;
      requests_accepted++;
      last_progress_cycle = cycle;
    end
  endfunction

  bit sample_held = 1'b0;
  bit [511:0] sample_held_data = '0;

  function automatic void monitor_samples();
    if (smp_valid && accepted.size() > 0 && valid_cycle[accepted[0].index] < 0)
      valid_cycle[accepted[0].index] = cycle;

    if (sample_held && rst_n && core_reset_low_edges == 0) begin
      if (!smp_valid)
        error("smp_valid fell before the transfer");
      else if (smp_data !== sample_held_data)
        error("smp_data changed before the transfer");
    end
    sample_held = smp_valid && !smp_ready;
    sample_held_data = smp_data;

    if (smp_valid && smp_ready) begin
      last_progress_cycle = cycle;
      if (!rst_n && core_reset_low_edges >= RESET_EFFECT_EDGE)
        error("sample transfer during core reset");
      else if (accepted.size() == 0)
        error($sformatf("sample transfer with no request outstanding: %s", samples_text(smp_data)));
      else
        check_sample(accepted.pop_front(), smp_data);
    end
  endfunction

  function automatic void check_sample(request_t request, bit [511:0] samples);
    bit matched;
    requests_delivered++;
    sample_cycle[request.index] = cycle;
    if (request.flags[FLAG_DROPPED]) begin
      error($sformatf("request %0d delivered, but its reads were held across a core reset", request.index));
      return;
    end
    matched = scoreboard.check(request.index, request.word, samples);
    if (!matched) begin
      $display("request %0d (tile %06h block %0d) at cycle %0d:", request.index, request.word[25:2],
               request.word[1:0], cycle);
      $display("  expected %s", samples_text(scoreboard.last_expected));
      $display("  got      %s", samples_text(samples));
      $write("  model reads:");
      foreach (scoreboard.last_reads[i])
        $write(" %08h", scoreboard.last_reads[i]);
      $write("\n  reads seen:");
      foreach (scoreboard.read_log[i])
        if (i < 24)
          $write(" %08h", scoreboard.read_log[i]);
      $write("\n");
      error($sformatf("request %0d (tile %06h block %0d): samples or reads differ from the model",
                      request.index, request.word[25:2], request.word[1:0]));
    end
    if (request.flags[FLAG_KNOWN]) begin
      if (sample_signature(samples) != request.sample_signature)
        error($sformatf("request %0d (tile %06h block %0d): samples differ from the reference model's",
                        request.index, request.word[25:2], request.word[1:0]));
      else if (matched && (scoreboard.last_sample_signature != request.sample_signature
                           || scoreboard.last_read_signature != request.read_signature))
        error($sformatf("request %0d: the bench's model disagrees with the reference model", request.index));
    end
  endfunction

  bit read_held_port = 1'b0;
  bit [37:0] read_held_value = '0;

  function automatic void monitor_reads();
    if (read_held_port && rst_n && core_reset_low_edges == 0) begin
      if (!mem_req_valid)
        error("mem_req_valid fell before the transfer");
      else if ({mem_req_addr, mem_req_id} !== read_held_value)
        error("mem_req address or ID changed before the transfer");
    end
    read_held_port = mem_req_valid && !mem_req_ready;
    read_held_value = {mem_req_addr, mem_req_id};

    if (mem_req_valid && core_reset_assert_cycle >= 0 && cycle < core_reset_release_cycle + DRAIN_CYCLES
        && (rst_n || core_reset_low_edges >= RESET_EFFECT_EDGE))
      error("read request during core reset or its drain window");

    if (mem_req_valid && mem_req_ready) begin
      last_progress_cycle = cycle;
      if (mem_req_id != next_read_id)
        error($sformatf("read ID %0d out of slot order, expected %0d", mem_req_id, next_read_id));
      if (read_outstanding[mem_req_id])
        error($sformatf("read ID %0d issued again before its return", mem_req_id));
      read_outstanding[mem_req_id] = 1'b1;
      read_address[mem_req_id] = mem_req_addr;
      read_accept_cycle[mem_req_id] = cycle;
      read_due[mem_req_id] = cycle + $urandom_range(latency_high, latency_low);
      read_held[mem_req_id] = hold_every || (mem_req_addr - hold_low) < hold_span;
      read_serial[mem_req_id] = read_count++;
      next_read_id = mem_req_id + 6'd1;
      scoreboard.observe_read(mem_req_addr);
    end
  endfunction

  function automatic void monitor_reset();
    if (!rst_n)
      core_reset_low_edges++;
    else
      core_reset_low_edges = 0;
    if (core_reset_low_edges > RESET_EFFECT_EDGE) begin
      if (tex_req_ready)
        error("tex_req_ready high during core reset");
      if (smp_valid)
        error("smp_valid high during core reset");
      if (mem_req_valid)
        error("mem_req_valid high during core reset");
    end
    if ($isunknown({tex_req_ready, smp_valid, mem_req_valid}))
      error("control output unknown");
  endfunction

  // Ring

  always @(negedge ring_clk) begin
    ring_cycle++;
    if (ring_reset_request) begin
      ring_reset_request = 1'b0;
      ring_rst_n = 1'b0;
      ring_release_cycle = ring_cycle + ring_reset_cycles;
    end else if (!ring_rst_n && ring_cycle == ring_release_cycle) begin
      ring_rst_n = 1'b1;
      ring_release_time = $realtime;
      add_deadline(scoreboard.ring_reset($realtime + RESET_EFFECT_EDGE * RING_PERIOD_NS),
                   $realtime + RING_RESET_RING_PERIODS * RING_PERIOD_NS);
    end

    ring_in_valid = 1'b0;
    ring_in_data = {$urandom(), $urandom()};
    if (flits.size() > 0 && ring_rst_n && ring_cycle >= ring_release_cycle + 2) begin
      bit [47:0] flit;
      longint serial;
      flit = flits.pop_front();
      ring_in_valid = 1'b1;
      ring_in_data = flit;
      last_flit_time = $realtime;
      if (flit[47] || flit[46:40] == 7'd0) begin
        serial = scoreboard.ring_write(flit[35:32], flit[31:0], $realtime + RING_PERIOD_NS / 2.0);
        if (serial >= 0)
          add_deadline(serial, $realtime + WRITE_RING_PERIODS * RING_PERIOD_NS);
      end
    end
  end

  always @(posedge ring_clk) begin
    if (!ring_rst_n)
      ring_low_edges++;
    else
      ring_low_edges = 0;
    if (ring_checks_on && !done) begin
      if (ring_expect_known && ring_out_valid !== expect_ring_valid)
        error($sformatf("ring_out_valid %b, expected %b", ring_out_valid, expect_ring_valid));
      else if (ring_expect_known && expect_ring_valid && ring_out_data !== expect_ring_data)
        error($sformatf("ring_out_data %012h, expected %012h", ring_out_data, expect_ring_data));
      if (ring_low_edges > RESET_EFFECT_EDGE && ring_out_valid)
        error("ring_out_valid high during ring reset");
      if ($isunknown(ring_out_valid))
        error("ring_out_valid unknown");
    end

    // A broadcast goes on unchanged, a flit for this node stops here, others lose a hop
    ring_expect_known = ring_rst_n && ring_low_edges == 0 && ring_release_cycle + 2 <= ring_cycle;
    expect_ring_valid = ring_in_valid && (ring_in_data[47] || ring_in_data[46:40] != 7'd0);
    expect_ring_data = ring_in_data;
    if (!ring_in_data[47])
      expect_ring_data[46:40] = ring_in_data[46:40] - 7'd1;
  end

  // Program steps

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_until_quiet();
    longint start = cycle;
    while (pending_requests.size() > 0 || tex_req_valid || accepted.size() > 0 || flits.size() > 0
           || $realtime < last_flit_time + QUIET_RING_PERIODS * RING_PERIOD_NS
           || $realtime < ring_release_time + QUIET_RING_PERIODS * RING_PERIOD_NS
           || !ring_rst_n || !rst_n) begin
      @(posedge clk);
      if (cycle - start > 20 * PROGRESS_LIMIT) begin
        error("quiet point never reached");
        start = cycle;
      end
    end
  endtask

  task automatic quiet();
    int unexplained;
    wait_until_quiet();
    unexplained = scoreboard.settle();
    if (unexplained > 0)
      error($sformatf("%0d read requests that no request needs", unexplained));
  endtask

  // Without at_once the reset waits until no request or ring write is on its way
  task automatic core_reset(int cycles, int wait_reads, bit release_reads, bit at_once);
    longint start = cycle;
    while (!at_once && (pending_requests.size() > 0 || tex_req_valid || flits.size() > 0
                        || $realtime < last_flit_time + QUIET_RING_PERIODS * RING_PERIOD_NS
                        || (wait_reads > 0 && held_reads() < wait_reads))) begin
      @(posedge clk);
      if (cycle - start > PROGRESS_LIMIT) begin
        error($sformatf("core reset waited for %0d held reads, %0d seen", wait_reads, held_reads()));
        break;
      end
    end
    core_reset_release_reads = release_reads;
    core_reset_request = cycles;
    while (rst_n)
      @(posedge clk);
  endtask

  task automatic ring_reset(int cycles);
    while (flits.size() > 0 || ring_in_valid)
      @(posedge clk);
    ring_reset_cycles = cycles;
    ring_reset_request = 1'b1;
    while (ring_rst_n)
      @(posedge clk);
  endtask

  // smp_ready is held low for a number of cycles from the next falling edge on
  task automatic sample_stall(int cycles);
    stall_cycles = cycles + 1;
    stall_state = 2;
  endtask

  task automatic wait_reads(int count);
    longint start = cycle;
    while (held_reads() < count) begin
      @(posedge clk);
      if (cycle - start > PROGRESS_LIMIT) begin
        error($sformatf("waited for %0d held reads, %0d seen", count, held_reads()));
        break;
      end
    end
  endtask

  task automatic spurious(bit next, bit [5:0] id);
    if (next)
      id = next_read_id;
    while (outstanding_reads() > 0)
      @(posedge clk);
    @(negedge clk);
    spurious_id = id;
    spurious_pending = 1'b1;
    @(posedge clk);
  endtask

  // Shift with the four staggered scan clocks, then both resets. The unstitched RTL ties scan_out
  // low, so the only check here is that no scan output is unknown; the chain simulation checks the
  // chains on the netlist.
  task automatic shift(int periods);
    checks_on = 1'b0;
    ring_checks_on = 1'b0;
    clocks_run = 1'b0;
    #(2 * RING_PERIOD_NS);
    #(SCAN_PERIOD_NS);
    test_mode = 1'b1;
    #(SCAN_PERIOD_NS);
    scan_en = 1'b1;
    #(SCAN_PERIOD_NS);
    $display("FIGURE shift_start_ns %0d", int'($realtime));
    for (int period = 0; period < periods; period++) begin
      scan_clk[0] = 1'b1;
      scan_clk[2] = 1'b0;
      #(SCAN_PERIOD_NS * 0.1);
      scan_in = 16'($urandom());
      #(SCAN_PERIOD_NS * 0.15);
      scan_clk[1] = 1'b1;
      scan_clk[3] = 1'b0;
      #(SCAN_PERIOD_NS * 0.25);
      scan_clk[0] = 1'b0;
      scan_clk[2] = 1'b1;
      #(SCAN_PERIOD_NS * 0.25);
      scan_clk[1] = 1'b0;
      scan_clk[3] = 1'b1;
      #(SCAN_PERIOD_NS * 0.25);
      if (period >= 64 && $isunknown(scan_out))
        error("scan_out unknown after the chains were loaded");
    end
    scan_clk[2] = 1'b0;
    #(SCAN_PERIOD_NS * 0.25);
    scan_clk[3] = 1'b0;
    $display("FIGURE shift_end_ns %0d", int'($realtime));
    #(SCAN_PERIOD_NS);
    scan_en = 1'b0;
    #(SCAN_PERIOD_NS);
    test_mode = 1'b0;
    scan_in = 16'd0;
    #(SCAN_PERIOD_NS);

    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    foreach (read_outstanding[id])
      read_outstanding[id] = 1'b0;
    accepted.delete();
    core_reset_assert_cycle = cycle;
    core_reset_assert_ns = $realtime;
    core_reset_release_cycle = cycle + 80;
    ring_release_cycle = ring_cycle + 8;
    clocks_run = 1'b1;
    while (!rst_n || !ring_rst_n)
      @(posedge clk);
    read_held_port = 1'b0;
    sample_held = 1'b0;
    last_progress_cycle = cycle;
    checks_on = 1'b1;
    ring_checks_on = 1'b1;
  endtask

  // With test_mode high and scan_en low, the four scan clocks pulsed together at the scan period take the place
  // of clk and ring_clk. Every clock stops low around the change of test_mode, so that no group sees a short
  // pulse and every flop keeps its state.
  task automatic scan_clocks(bit enter);
    clocks_run = 1'b0;
    #(2 * SCAN_PERIOD_NS);
    test_mode = enter;
    scan_clocked = enter;
    period_ns = enter ? SCAN_PERIOD_NS : functional_period_ns;
    #(SCAN_PERIOD_NS);
    clocks_run = 1'b1;
    @(posedge clk);
  endtask

  // Figures

  task automatic report_figures();
    int latency = -1;
    real hit_rate = -1.0;
    foreach (measure_kind[m]) begin
      int first = measure_first[m];
      int last = measure_last[m];
      real span = real'(sample_cycle[last] - sample_cycle[first]);
      if (sample_cycle[last] < 0 || sample_cycle[first] < 0) begin
        error($sformatf("measurement %0d has no samples", m));
        continue;
      end
      case (measure_kind[m])
        MEASURE_HIT_RATE: begin
          hit_rate = 1000.0 * SAMPLES * (last - first) / span;
          $display("FIGURE hit_samples_per_kcycle %0d", int'($floor(hit_rate)));
          if (hit_rate < HIT_SAMPLES_PER_KCYCLE_MIN)
            error($sformatf("hit rate below %.0f samples per 1000 cycles", HIT_SAMPLES_PER_KCYCLE_MIN));
        end
        MEASURE_COMPRESSED_FILL: begin
          $display("FIGURE compressed_fill_cycles_per_tile %.3f", span / (last - first));
          if (span / (last - first) > COMPRESSED_FILL_MAX)
            error($sformatf("compressed fill slower than %.2f cycles per tile", COMPRESSED_FILL_MAX));
        end
        MEASURE_RAW_FILL: begin
          $display("FIGURE raw_fill_cycles_per_tile %.3f", span / (last - first));
          if (span / (last - first) > RAW_FILL_MAX)
            error($sformatf("raw fill slower than %.2f cycles per tile", RAW_FILL_MAX));
        end
        MEASURE_COLD_FILL:
          $display("FIGURE cold_fill_cycles_per_tile %.3f", span / (last - first));
        MEASURE_HIT_LATENCY: begin
          int value = int'(valid_cycle[first] - accept_cycle[first]) - 1;
          if (value > latency)
            latency = value;
        end
        default:
          error($sformatf("unknown measurement %0d", measure_kind[m]));
      endcase
    end
    if (latency >= 0) begin
      $display("FIGURE hit_latency_cycles %0d", latency);
      if (latency > HIT_LATENCY_MAX)
        error($sformatf("hit latency above %0d cycles", HIT_LATENCY_MAX));
    end

    // The bench leaves EVALUATORS at its default of 16. Eight evaluators give at most 8 samples a cycle,
    // so a higher hit rate confirms that all 16 are in use.
    if (hit_rate >= 0.0) begin
      $display("FIGURE evaluators 16");
      if (hit_rate <= 8000.0)
        error($sformatf("hit rate %.1f samples per kcycle is too low for 16 evaluators", hit_rate));
    end
  endtask

  // Program

  task automatic run_program();
    int pc = 0;
    int request_index = 0;
    forever begin
      bit [127:0] word = program_words[pc];
      bit [7:0] op = word[127:120];
      bit [55:0] a = word[119:64];
      bit [63:0] b = word[63:0];
      pc++;
      last_progress_cycle = cycle;
      if (trace && op != OP_REQUEST)
        $display("cycle %0d: operation %02h %014h %016h", cycle, op, a, b);
      case (op)
        OP_END:
          return;
        OP_REQUEST: begin
          request_t request;
          request.word = a[25:0];
          request.flags = a[50:48];
          request.sample_signature = b[63:32];
          request.read_signature = b[31:0];
          request.index = request_index++;
          while (pending_requests.size() >= 2 && !a[51])
            @(posedge clk);
          pending_requests.push_back(request);
        end
        OP_WRITE:
          flits.push_back(a[47:0]);
        OP_QUIET:
          quiet();
        OP_CORE_RESET:
          core_reset(int'(a[15:0]), int'(a[31:16]), a[32], a[33]);
        OP_RING_RESET:
          ring_reset(int'(a[15:0]));
        OP_LATENCY: begin
          latency_low = int'(a[15:0]);
          latency_high = int'(a[31:16]);
        end
        OP_HOLD: begin
          hold_every = a[55];
          hold_low = a[31:0];
          hold_span = {8'd0, a[54:32]};
        end
        OP_RELEASE:
          release_held(a[0], int'(a[23:8]));
        OP_READY: begin
          memory_percent = int'(a[7:0]);
          sample_percent = int'(a[15:8]);
          request_percent = int'(a[23:16]);
          memory_waits = a[24];
          sample_waits = a[25];
        end
        OP_SAMPLE_STALL:
          sample_stall(int'(a[15:0]));
        OP_WAIT:
          wait_cycles(int'(a[31:0]));
        OP_WAIT_READS:
          wait_reads(int'(a[15:0]));
        OP_SPURIOUS:
          spurious(a[8], a[5:0]);
        OP_MEASURE: begin
          measure_kind.push_back(int'(a[55:48]));
          measure_first.push_back(int'(a[47:24]));
          measure_last.push_back(int'(a[23:0]));
        end
        OP_SHIFT:
          shift(int'(a[15:0]));
        OP_WAIT_RING:
          repeat (int'(a[7:0])) @(posedge ring_clk);
        OP_SCAN_CLOCKS:
          scan_clocks(a[0]);
        OP_MARK:
          if (a[0])
            $display("FIGURE workload_start_ns %0d", int'($realtime));
          else
            $display("FIGURE workload_end_ns %0d", int'($realtime));
        default: begin
          error($sformatf("unknown program operation %02h at word %0d", op, pc - 1));
          return;
        end
      endcase
    end
  endtask

  initial begin
    automatic int seed = 1;
    automatic int raw_share = 0;
    automatic string program_name;
    automatic real limit_ns = 2000000.0;
    scoreboard = new;
    void'($value$plusargs("test=%s", test_name));
    trace = $test$plusargs("trace");
    if ($value$plusargs("trace_from=%d", trace_from))
      trace_to = trace_from + 200;
    void'($value$plusargs("trace_to=%d", trace_to));
    void'($value$plusargs("period_ns=%f", period_ns));
    functional_period_ns = period_ns;
    if ($value$plusargs("seed=%d", seed))
      $display("seed %0d", seed);
    void'($urandom(seed));

    foreach (program_words[i])
      program_words[i] = '0;
    foreach (image_words[i])
      image_words[i] = '0;
    foreach (accept_cycle[i]) begin
      accept_cycle[i] = -1;
      valid_cycle[i] = -1;
      sample_cycle[i] = -1;
    end
    foreach (read_outstanding[id]) begin
      read_outstanding[id] = 1'b0;
      read_address[id] = '0;
      read_accept_cycle[id] = 0;
      read_due[id] = 0;
      read_held[id] = 1'b0;
      read_serial[id] = 0;
    end
    driven_request = '{default: 0};
    $readmemh("tests/cases/memory.hex", image_words);
    foreach (image_words[i])
      if (image_words[i][291:288] != 4'd0)
        image[image_words[i][287:256]] = image_words[i][255:0];
    // Other mixes of the workload come as their own programs
    program_name = test_name;
    if ($value$plusargs("raw_share=%d", raw_share))
      program_name = $sformatf("%s_share_%0d", test_name, raw_share);
    $readmemh({"tests/cases/", program_name, ".hex"}, program_words);
    if (image.num() == 0 || program_words[0] == '0) begin
      $display("BENCH FAIL: no memory image or no program %s", program_name);
      $finish;
    end
    $display("test %s, clk period %.3f ns", program_name, period_ns);

    fork
      begin
        #(limit_ns);
        error("watchdog: the run took too long");
        done = 1'b1;
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    // Both resets from time zero, released on the falling edges
    while (!rst_n || !ring_rst_n)
      @(posedge clk);
    last_progress_cycle = cycle;
    checks_on = 1'b1;
    ring_checks_on = 1'b1;

    run_program();
    wait_until_quiet();
    if (outstanding_reads() > 0 || pending_requests.size() > 0)
      error("requests or reads left over at the end");
    if (scoreboard.most_candidates > 1)
      $display("note: up to %0d model states were open at once", scoreboard.most_candidates);
    report_figures();
    $display("FIGURE cycles %0d", cycle);
    $display("%0d requests, %0d samples checked, %0d dropped by resets, %0d reads", requests_accepted,
             requests_delivered, requests_dropped, read_count);
    done = 1'b1;
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
