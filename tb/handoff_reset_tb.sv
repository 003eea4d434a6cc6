// srst_n asserted alone between clock edges in a re-timing pass with priors, seen at the dclk ports
module handoff_reset_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int MaxEdges = 4096;
  localparam int RequestLine = 2100;
  localparam logic [15:0] PassCount = 16'd2000;
  localparam logic [1:0] PassTrack = 2'd1;
  localparam int WordsBefore = 50;
  localparam int ReferenceWords = 300;
  localparam int EdgeLimit = RequestLine / 2 + 1500;
  localparam int HoldEdges = 16;
  localparam int RingTimeout = 200;
  localparam int PrintLimit = 40;

  // top registers
  localparam logic [7:0] RegRtRequest = 8'h01;
  localparam logic [7:0] RegRtCount = 8'h02;

  // ports
  logic sclk = 0;
  logic dclk = 0;
  logic rclk = 0;
  logic tclk = 0;
  logic srst_n = 1;
  logic drst_n = 1;
  logic rrst_n = 1;
  logic [31:0] smp_data = '0;
  logic [3:0] smp_valid = '0;
  logic [11:0] prior_data = '0;
  logic prior_valid = 0;
  logic [7:0] ring_in_data = '0;
  logic ring_in_frame = 0;
  logic scan_mode = 0;
  logic scan_en = 0;
  logic [15:0] scan_in = '0;
  wire [47:0] soft_data;
  wire [7:0] soft_valid;
  wire [11:0] rt_data;
  wire rt_valid;
  wire prior_ready;
  wire [7:0] ring_out_data;
  wire ring_out_frame;
  wire [15:0] scan_out;

  yachats_tr dut (
    .sclk(sclk),
    .dclk(dclk),
    .rclk(rclk),
    .tclk(tclk),
    .srst_n(srst_n),
    .drst_n(drst_n),
    .rrst_n(rrst_n),
    .smp_data(smp_data),
    .smp_valid(smp_valid),
    .soft_data(soft_data),
    .soft_valid(soft_valid),
    .rt_data(rt_data),
    .rt_valid(rt_valid),
    .prior_data(prior_data),
    .prior_valid(prior_valid),
    .prior_ready(prior_ready),
    .ring_in_data(ring_in_data),
    .ring_in_frame(ring_in_frame),
    .ring_out_data(ring_out_data),
    .ring_out_frame(ring_out_frame),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // reporting
  int errors = 0;
  int printed = 0;
  string scenario = "power-on";

  function automatic void fail(string message);
    errors++;
    if (printed < PrintLimit) $display("BENCH FAIL [%s] %s", scenario, message);
    else if (printed == PrintLimit) $display("BENCH FAIL further failures not printed");
    printed++;
  endfunction

  function automatic void note(string message);
    $display("INFO [%s] %s", scenario, message);
  endfunction

  task automatic finish_run();
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endtask

  // what the decoder saw at one dclk edge, just before it: the word registered at the edge before and prior_ready
  typedef struct packed {
    logic rt_valid;
    logic [11:0] rt_data;
    logic [7:0] soft_valid;
    logic [47:0] soft_data;
  } word_t;

  word_t words [MaxEdges];
  logic ready [MaxEdges];
  word_t reference_words [MaxEdges];
  logic reference_ready [MaxEdges];
  int reference_taken [MaxEdges];
  int reference_end = 0;
  int last_edge = 0;

  // run state
  bit recording = 0;
  longint cycle = 0;
  longint dclk_count = 0;
  longint release_count = 0;
  longint release_cycle = 0;
  int edge_index = 0;
  int taken = 0;
  bit took = 0;
  int word_index = 0;
  real period_ns = 7.142;

  // decoder: samples the ports at each dclk rise before the edge, and takes a word wherever prior_ready is high
  function automatic void decoder_sample();
    int next;
    if (!recording) return;
    next = int'(dclk_count + 1 - release_count);
    if (next >= MaxEdges) return;
    words[next - 1] = {rt_valid, rt_data, soft_valid, soft_data};
    ready[next] = prior_ready;
    last_edge = next;
    took = prior_ready === 1'b1 && prior_valid;
    if (took) taken++;
  endfunction

  // clocks: dclk toggles on every sclk rise, so both come from one process and stay edge-aligned
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      if (!dclk) begin
        decoder_sample();
        dclk_count++;
        edge_index = int'(dclk_count - release_count);
      end
      cycle++;
      sclk = 1;
      dclk = ~dclk;
      #(period_ns / 2.0);
      sclk = 0;
    end
  end

  always #20 tclk = ~tclk;

  // rclk is stopped while srst_n is low and restarts at a fixed offset from its release, so that the ring
  // reaches the sclk domain in the same cycle of every run
  bit rclk_run = 0;
  bit rclk_stopped = 1;
  real rclk_offset_ns = 11.3;

  initial begin
    forever begin
      rclk_stopped = 1;
      wait (rclk_run);
      rclk_stopped = 0;
      #(rclk_offset_ns);
      while (rclk_run) begin
        rclk = 1;
        #25;
        rclk = 0;
        #25;
      end
    end
  end

  // An rclk edge that falls on an sclk edge would leave the order of the two to the simulator, so the offset
  // is moved until no edge of a run does.
  function automatic real rclk_offset();
    longint half_ps;
    longint offset_ps;
    bit clash;
    half_ps = longint'(period_ns * 500.0);
    offset_ps = 11300;
    for (int attempt = 0; attempt < 100; attempt++) begin
      clash = 0;
      for (longint k = 0; k < 4000; k++)
        if ((offset_ps + 25000 * k) % half_ps == 0) clash = 1;
      if (!clash) break;
      offset_ps += 113;
    end
    return real'(offset_ps) / 1000.0;
  endfunction

  // samples: an EPR4 signal of random bits with a little noise on every track, the same in every run
  logic [15:0] bit_lfsr [4];
  logic [15:0] noise_lfsr [4];
  logic [3:0] history [4];
  bit drive_on = 0;
  longint start_cycle = -1;

  function automatic int symbol(logic value);
    return value ? 1 : -1;
  endfunction

  function automatic logic [7:0] next_sample(int track);
    int level;
    int noise;
    bit_lfsr[track] = {bit_lfsr[track][14:0], bit_lfsr[track][15] ^ bit_lfsr[track][13] ^ bit_lfsr[track][12] ^
                       bit_lfsr[track][10]};
    noise_lfsr[track] = {noise_lfsr[track][14:0], noise_lfsr[track][15] ^ noise_lfsr[track][13] ^
                         noise_lfsr[track][12] ^ noise_lfsr[track][10]};
    history[track] = {history[track][2:0], bit_lfsr[track][0]};
    level = symbol(history[track][0]) + symbol(history[track][1]) - symbol(history[track][2]) -
            symbol(history[track][3]);
    noise = int'(noise_lfsr[track][2:0]) - 3;
    return 8'(18 * level + noise);
  endfunction

  function automatic void restart_samples();
    for (int t = 0; t < 4; t++) begin
      bit_lfsr[t] = 16'hACE1 + 16'(977 * t);
      noise_lfsr[t] = 16'h5B3D ^ 16'(311 * t);
      history[t] = 4'b0101;
    end
    drive_on = 0;
  endfunction

  // prior words: two 6-bit priors from the word's number
  function automatic logic [11:0] prior_word(int index);
    logic [5:0] first;
    logic [5:0] second;
    first = 6'((index * 37 + 11) ^ (index >> 3));
    second = 6'((index * 23 + 29) ^ (index >> 2));
    return {second, first};
  endfunction

  // the bench drives mid-cycle, away from both clock edges
  always @(negedge sclk) begin
    if (dclk && took) begin
      word_index++;
      prior_data = prior_word(word_index);
      took = 0;
    end
    if (start_cycle >= 0 && cycle == start_cycle) begin
      drive_on = 1;
      start_cycle = -1;
    end
    if (drive_on) begin
      for (int t = 0; t < 4; t++) smp_data[8 * t +: 8] = next_sample(t);
      smp_valid = 4'hF;
    end else begin
      smp_data = '0;
      smp_valid = '0;
    end
  end

  // register ring
  task automatic ring_write(logic [7:0] address, logic [15:0] data, string name);
    logic [31:0] request;
    logic [31:0] response;
    int count;
    request = {data[15:8], data[7:0], address, 8'h40};
    @(negedge rclk);
    for (int i = 0; i < 4; i++) begin
      ring_in_frame = 1;
      ring_in_data = request[8 * i +: 8];
      @(negedge rclk);
    end
    ring_in_frame = 0;
    ring_in_data = '0;
    count = 0;
    while (ring_out_frame !== 1'b1 && count < RingTimeout) begin
      @(negedge rclk);
      count++;
    end
    if (ring_out_frame !== 1'b1) begin
      fail($sformatf("no ring response to the write of %s", name));
      return;
    end
    for (int i = 0; i < 4; i++) begin
      response[8 * i +: 8] = ring_out_data;
      @(negedge rclk);
    end
    if (response !== {data, address, 8'hC0})
      fail($sformatf("write of %h to %s answered %h", data, name, response));
  endtask

  // prior_ready while srst_n is low, at every change
  bit ready_watch = 0;
  realtime assert_time = 0;

  always @(prior_ready) begin
    if (ready_watch && prior_ready !== 1'b0)
      fail($sformatf("prior_ready reads %b %0.3f ns after srst_n was asserted", prior_ready,
                     $realtime - assert_time));
  end

  task automatic assert_srst();
    srst_n = 0;
    assert_time = $realtime;
    ready_watch = 1;
    #0.003;
    if (prior_ready !== 1'b0) fail($sformatf("prior_ready reads %b 3 ps after srst_n was asserted", prior_ready));
  endtask

  // One run: srst_n is low and rclk stopped on entry. srst_n is released at a fixed dclk phase, samples follow on
  // all tracks, then RT_COUNT and a request with priors. srst_n is asserted again offset_ns after dclk edge
  // assert_edge, or, for the reference, once the pass has taken ReferenceWords words.
  task automatic run(int assert_edge, real offset_ns);
    foreach (words[n]) words[n] = '0;
    foreach (ready[n]) ready[n] = 1'b0;
    last_edge = 0;
    taken = 0;
    took = 0;
    restart_samples();

    // release at a fixed dclk phase
    do @(negedge sclk); while (!(dclk && dclk_count % 8 == 0));
    srst_n = 1;
    ready_watch = 0;
    release_count = dclk_count;
    release_cycle = cycle;
    edge_index = 0;
    word_index = 0;
    prior_data = prior_word(0);
    start_cycle = cycle + 2;
    recording = 1;
    rclk_run = 1;

    // pass request once the track holds RequestLine samples
    repeat (6) @(negedge rclk);
    ring_write(RegRtCount, PassCount, "RT_COUNT");
    while (cycle - release_cycle < longint'(RequestLine)) @(negedge sclk);
    ring_write(RegRtRequest, {13'b0, 1'b1, PassTrack}, "RT_REQUEST");

    if (assert_edge < 0) begin
      while (taken < ReferenceWords && edge_index < EdgeLimit) @(negedge sclk);
      if (taken < ReferenceWords) fail($sformatf("the pass took %0d prior words by dclk edge %0d", taken, edge_index));
      @(posedge dclk);
      #(period_ns / 4.0);
    end else begin
      do @(posedge dclk); while (edge_index < assert_edge);
      #(offset_ns);
    end
    assert_srst();

    // hold srst_n with rclk running, so that the ring node sees the reset too
    repeat (HoldEdges) @(posedge dclk);
    recording = 0;
    ready_watch = 0;
    rclk_run = 0;
    wait (rclk_stopped);
  endtask

  // compare a run with the reference: equal up to last_equal, prior_ready low from assert_edge + 1, no valid output
  // from assert_edge + 2
  function automatic void compare(int assert_edge, int last_equal);
    int mismatches;
    mismatches = 0;
    for (int n = 0; n <= last_equal; n++) begin
      if (words[n] !== reference_words[n]) begin
        mismatches++;
        if (mismatches <= 3)
          fail($sformatf("dclk edge %0d (assertion after edge %0d): rt_valid %b rt_data %h soft_valid %h soft_data %h, without reset rt_valid %b rt_data %h soft_valid %h soft_data %h",
                         n, assert_edge, words[n].rt_valid, words[n].rt_data, words[n].soft_valid,
                         words[n].soft_data, reference_words[n].rt_valid, reference_words[n].rt_data,
                         reference_words[n].soft_valid, reference_words[n].soft_data));
      end
    end
    for (int n = 1; n <= assert_edge; n++) begin
      if (ready[n] !== reference_ready[n]) begin
        mismatches++;
        if (mismatches <= 3)
          fail($sformatf("prior_ready at dclk edge %0d reads %b, without reset %b", n, ready[n], reference_ready[n]));
      end
    end
    if (mismatches > 3) fail($sformatf("%0d differences from the run without reset in all", mismatches));

    for (int n = assert_edge + 1; n <= last_edge; n++) begin
      if (ready[n] !== 1'b0) begin
        fail($sformatf("prior_ready reads %b at dclk edge %0d, after srst_n was asserted after edge %0d", ready[n], n,
                       assert_edge));
        break;
      end
    end
    for (int n = assert_edge + 2; n < last_edge; n++) begin
      if (words[n].rt_valid !== 1'b0 || words[n].rt_data !== '0 || words[n].soft_valid !== '0 ||
          words[n].soft_data !== '0) begin
        fail($sformatf("dclk edge %0d, the %0d-th after srst_n was asserted: rt_valid %b rt_data %h soft_valid %h soft_data %h",
                       n, n - assert_edge, words[n].rt_valid, words[n].rt_data, words[n].soft_valid,
                       words[n].soft_data));
        break;
      end
    end
  endfunction

  // assertion points inside the dclk period after edge A, as fractions of the sclk period: the first half lies
  // before the sclk edge M in the middle of the period, the second between M and the next dclk edge D
  localparam int Points = 6;
  real point_ns [Points];
  string point_name [Points];
  bit point_second [Points] = '{0, 0, 0, 1, 1, 1};

  // A missed engine output delays the next word by one sclk cycle, so words complete either on the sclk edge in the
  // middle of a dclk period or on a dclk edge, and rt_valid has a gap only where they move from the middle edge to
  // the dclk edge. So the word before such a gap completed on a middle edge and the word after it on a dclk edge.
  // This finds the first gap after WordsBefore words with prior_ready high one edge before each of the two words.
  function automatic int find_gap();
    for (int n = 3; n + 2 < reference_end; n++)
      if (reference_taken[n - 3] >= WordsBefore && reference_words[n].rt_valid === 1'b0 &&
          reference_words[n - 1].rt_valid === 1'b1 && reference_words[n + 1].rt_valid === 1'b1 &&
          reference_ready[n - 2] === 1'b1 && reference_ready[n] === 1'b1)
        return n;
    return -1;
  endfunction

  initial begin
    int edge_a [2];
    int gap;
    int count;
    word_t first_half_word;
    period_ns = 7.142;
    void'($value$plusargs("period_ns=%f", period_ns));
    rclk_offset_ns = rclk_offset();
    point_ns = '{0.001, period_ns / 2.0, period_ns - 0.001, period_ns + 0.001, 1.5 * period_ns,
                 2.0 * period_ns - 0.001};
    point_name = '{"A+1ps", "A+half", "M-1ps", "M+1ps", "M+half", "D-1ps"};
    prior_valid = 1;
    prior_data = prior_word(0);
    restart_samples();

    // power-on: every reset asserted and released, except srst_n, which each run releases
    rclk_run = 1;
    repeat (24) @(negedge sclk);
    #1.1;
    srst_n = 0;
    drst_n = 0;
    rrst_n = 0;
    repeat (20) @(negedge sclk);
    drst_n = 1;
    @(negedge rclk);
    rrst_n = 1;
    repeat (4) @(negedge rclk);
    rclk_run = 0;
    wait (rclk_stopped);

    // reference run without a reset in the pass
    scenario = "reference";
    run(-1, 0.0);
    reference_words = words;
    reference_ready = ready;
    reference_end = last_edge;
    count = 0;
    for (int n = 1; n <= reference_end; n++) begin
      count += int'(ready[n] === 1'b1);
      reference_taken[n] = count;
    end

    // edge A of each phase: D is the last word before the gap, then the first after it
    gap = find_gap();
    if (gap < 0) begin
      fail("the run without reset has no gap in rt_valid to place edge A by");
      finish_run();
    end
    edge_a[0] = gap - 2;
    edge_a[1] = gap;
    foreach (edge_a[i])
      note($sformatf("edge A is dclk edge %0d after the release, %0d words taken before it, rt_data at D %h",
                     edge_a[i], reference_taken[edge_a[i] - 1], reference_words[edge_a[i] + 1].rt_data));

    // srst_n at each point; the words registered at D depend only on the half of the period
    foreach (edge_a[i]) begin
      for (int p = 0; p < Points; p++) begin
        scenario = $sformatf("%s, A = %0d", point_name[p], edge_a[i]);
        run(edge_a[i], point_ns[p]);
        if (point_second[p]) begin
          compare(edge_a[i], edge_a[i] + 1);
        end else begin
          compare(edge_a[i], edge_a[i]);
          if (p == 0) first_half_word = words[edge_a[i] + 1];
          else if (words[edge_a[i] + 1] !== first_half_word)
            fail($sformatf("word at D: rt_valid %b rt_data %h soft_valid %h soft_data %h, with srst_n at %s %b %h %h %h",
                           words[edge_a[i] + 1].rt_valid, words[edge_a[i] + 1].rt_data,
                           words[edge_a[i] + 1].soft_valid, words[edge_a[i] + 1].soft_data, point_name[0],
                           first_half_word.rt_valid, first_half_word.rt_data, first_half_word.soft_valid,
                           first_half_word.soft_data));
        end
        note($sformatf("srst_n asserted %0.3f ns after edge A, %0d prior words taken, rt_valid at D %b",
                       point_ns[p], taken, words[edge_a[i] + 1].rt_valid));
      end
    end
    scenario = "end";
    finish_run();
  end

  // watchdog
  initial begin
    real watchdog_period_ns;
    watchdog_period_ns = 7.142;
    void'($value$plusargs("period_ns=%f", watchdog_period_ns));
    #(20.0 * (RequestLine + 1000) * watchdog_period_ns);
    fail("watchdog expired");
    finish_run();
  end
endmodule
