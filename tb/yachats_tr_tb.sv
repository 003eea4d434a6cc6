// Self-checking top-level testbench of yachats_tr, run against the reference model's cases in tests/cases
module yachats_tr_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int MaxLines = 65536;
  localparam int MaxPasses = 12;
  localparam int PassWords = 11;
  localparam int MaxCount = 16384;
  localparam int MaxAlternatives = 16;
  localparam int MaxCalibrate = 4096;
  localparam int LatencyFirst = 34;
  localparam int LatencySecond = 33;
  localparam int ResetSettle = 8;
  localparam int RingTimeout = 300;
  localparam int PrintLimit = 5;
  localparam int ErrorLimit = 30;
  localparam logic [11:0] PriorPoison = 12'hA5C;
  localparam logic [11:0] PriorIdle = 12'h3C5;

  // a decoder pause PauseOffset priors into a pass's longest run of erasures
  localparam int PauseOffset = 32;
  localparam int PauseCycles = 150;

  // top registers
  localparam logic [7:0] RegId = 8'h00;
  localparam logic [7:0] RegRtRequest = 8'h01;
  localparam logic [7:0] RegRtCount = 8'h02;
  localparam logic [7:0] RegRtCommand = 8'h03;
  localparam logic [7:0] RegRtStallLimit = 8'h04;
  localparam logic [7:0] RegRtStatus = 8'h05;
  localparam logic [7:0] RegRtLoop = 8'h06;
  localparam logic [7:0] RegRtNominal = 8'h07;
  localparam logic [7:0] RegRtOutputs = 8'h08;

  // track registers, 0x10 + 8t
  localparam int TrackState = 0;
  localparam int SegWords = 1;
  localparam int SegStart = 2;
  localparam int SegEnd = 3;
  localparam int SegSymbol = 4;
  localparam int TrackWords = 5;
  localparam int SegValid = 6;

  // partition registers, 0x40 + 16t
  localparam int PartControl = 0;
  localparam int PartGain = 1;
  localparam int PartNominal = 2;
  localparam int PartInteg = 3;
  localparam int PartPhase = 4;
  localparam int PartSymbols = 5;
  localparam logic [15:0] ControlReset = 16'h9D43;
  localparam logic [15:0] RtLoopReset = 16'h00D4;

  // RT_STATUS bits
  localparam int StatusRunning = 0;
  localparam int StatusPriors = 3;
  localparam int StatusWaitAck = 4;
  localparam int StatusRefused = 8;
  localparam int StatusShort = 9;
  localparam int StatusAbort = 10;
  localparam int StatusStall = 11;
  localparam int StatusDrst = 12;

  // ways a pass can end early
  localparam int StopNone = 0;
  localparam int StopStall = 1;
  localparam int StopAbort = 2;
  localparam int StopDrst = 3;

  // resets that a run applies in mid-pass, from passes.hex
  localparam int EventNone = 0;
  localparam int EventDrst = 1;
  localparam int EventRrst = 2;
  localparam int EventSrst = 3;

  // a dropout of more cycles than this leaves no more markers in the buffer
  localparam int GapLimit = 64;

  // kind*.hex: what each pass output is in the model
  localparam int KindFloored = 1;
  localparam int KindErasure = 2;
  localparam int KindPadding = 3;

  function automatic logic [7:0] track_reg(int track, int offset);
    return 8'(8'h10 + 8 * track + offset);
  endfunction

  function automatic logic [7:0] part_reg(int track, int offset);
    return 8'(8'h40 + 16 * track + offset);
  endfunction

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

  // clocks: dclk toggles on every sclk rise, so both come from one process and stay edge-aligned
  real period_ns = 7.142;
  longint cycle = 0;
  longint rcycle = 0;
  bit functional_clocks = 1;

  // Stopped clocks rest low, sclk and dclk only after a dclk fall, so that the scan muxes switch without an edge.
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      if (functional_clocks || dclk) begin
        sclk = 1;
        dclk = ~dclk;
        cycle++;
      end
      #(period_ns / 2.0);
      sclk = 0;
    end
  end

  // rclk runs free, with an offset that keeps its edges off the sclk grid
  initial begin
    #11.3;
    forever begin
      if (functional_clocks) rclk = 1;
      #25;
      rclk = 0;
      #25;
    end
  end

  always #20 tclk = ~tclk;

  // the ring controller follows the clock of the node's tree, tclk in scan mode
  wire ring_clock = scan_mode ? tclk : rclk;

  always @(posedge ring_clock) rcycle++;

  // run state
  string test;
  string case_root;
  int errors = 0;
  bit checks_on = 0;

  // case data
  string case_name;
  int sample_lines = 0;
  int pass_count = 0;
  logic [39:0] sample_mem [MaxLines];
  logic [35:0] soft_mem [4 * MaxLines];
  int soft_lines [4];
  int erasure_lines [4];
  logic [35:0] pass_mem [PassWords * MaxPasses];
  logic [11:0] prior_mem [MaxPasses * MaxCount];
  logic [11:0] rt_mem [MaxPasses * MaxCount];
  logic [3:0] align_mem [MaxPasses * MaxCount];
  logic [35:0] freeze_mem [MaxPasses * MaxAlternatives];
  logic [19:0] calibrate_mem [MaxCalibrate];
  int window_first [4];
  int window_end [4];
  logic [19:0] control_mem [4];
  logic [19:0] final_mem [16];
  int first_sample_line [4];

  // register accesses at set lines, and the lock figures at the end of a case
  localparam int MaxOps = 64;
  localparam int MaxTruth = 1024;
  localparam int OpRead = 0;
  localparam int OpWrite = 1;
  localparam int OpDrst = 2;
  localparam int OpSrst = 3;
  localparam int OpRrst = 4;
  localparam int OpCalibrate = 5;
  localparam int OpAimed = 6;
  int op_count = 0;
  logic [35:0] ops_mem [4 * MaxOps];
  logic [19:0] lock_mem [20];
  logic [4:0] truth_mem [4 * MaxTruth];
  logic [5:0] detected_taken [4 * MaxLines];

  // passes, in request order
  int pass_line [MaxPasses];
  int pass_track [MaxPasses];
  bit pass_priors [MaxPasses];
  bit pass_checked [MaxPasses];
  bit pass_derived [MaxPasses];
  int pass_n [MaxPasses];
  logic [31:0] pass_words [MaxPasses];
  logic [31:0] pass_start [MaxPasses];
  logic [31:0] pass_symbol [MaxPasses];
  logic [31:0] pass_flags [MaxPasses];
  logic [31:0] pass_valid [MaxPasses];
  logic [31:0] pass_end [MaxPasses];
  int pass_mark [MaxPasses];
  int pass_event [MaxPasses];
  bit pass_aimed [MaxPasses];
  bit pass_pause [MaxPasses];
  bit pass_race [MaxPasses];
  int pass_alternatives [MaxPasses];
  int pass_aligned [MaxPasses];
  int pass_compared [MaxPasses];
  bit first_ready_pending [MaxPasses];
  int first_ready_taken [MaxPasses];
  bit req_sent [MaxPasses];
  bit done [MaxPasses];
  bit ended [MaxPasses];
  bit acked [MaxPasses];
  int stop_kind [MaxPasses];
  int rt_received [MaxPasses];
  int rt_mismatches [MaxPasses];
  int words_sent [MaxPasses];
  longint req_cycle [MaxPasses];
  longint ready_rise [MaxPasses];
  longint last_out [MaxPasses];
  longint pause_end [MaxPasses];
  longint rt_gap [MaxPasses];
  bit passes_void = 0;
  int races_won = 0;
  int requests_sent = 0;
  int short_pending = 0;
  bit check_segments = 1;
  bit follow_hold = 0;
  int next_request = 0;
  int next_segment = 0;
  int next_after = 0;

  // sample driver
  bit drive_on = 0;
  bit junk_samples = 0;
  int drive_line = 0;
  longint session_base = 0;
  longint start_cycle = -1;
  int extra_first_line = -1;
  int extra_total [4] = '{0, 0, 0, 0};

  // every valid soft output of a track since srst_n, by the line it stands for, received or lost to drst_n
  localparam int MaxReceived = 65536;
  int received_line [4 * MaxReceived];
  int received_count [4] = '{0, 0, 0, 0};

  // ring timing: the sclk cycle at which a read samples its register, after the cycle of its frame's first byte
  int read_latency = -1;
  longint tx_first_cycle = 0;

  // symbol alignment of pass outputs with the live outputs they stand for, from the case's align*.hex
  // by session of run retime_dropouts, the first giving the figure
  localparam int AlignSessions = 3;
  int align_session = AlignSessions - 1;
  int aligned_total [AlignSessions] = '{0, 0, 0};
  int compared_total [AlignSessions] = '{0, 0, 0};

  // resets, counted in clock edges since assertion
  int srst_edges = 0;
  int drst_edges = 0;
  int rrst_edges = 0;

  // live soft outputs
  bit soft_expect = 0;
  bit soft_ignore = 0;
  int soft_next [4] = '{0, 0, 0, 0};
  int soft_skipped [4] = '{0, 0, 0, 0};
  int erasures_skipped [4] = '{0, 0, 0, 0};
  int detected_seen [4] = '{0, 0, 0, 0};
  int erasures_seen [4] = '{0, 0, 0, 0};
  int soft_errors [4] = '{0, 0, 0, 0};
  int window_count [4] = '{0, 0, 0, 0};
  int latency_seen [2] = '{-1, -1};
  int latency_max = 0;
  longint dclk_edge_cycle = 1;

  // outputs due at the pins in this window of cycles may be lost to a reset; the window stays open
  // until the reset is released
  longint lost_first = -1;
  longint lost_last = -1;
  bit lost_counted = 0;

  // re-timing outputs and priors
  int rt_errors = 0;
  bit ready_seen = 0;
  int offered_pass = -1;
  bit prior_pause = 0;
  bit prior_gaps = 0;
  logic [15:0] gap_lfsr = 16'hACE1;
  string ready_last_reason = "";

  // register ring
  typedef logic [31:0] frame_t;
  frame_t rx_queue [$];
  longint rx_first_rc [$];
  realtime rx_first_time [$];
  frame_t rx_frame = '0;
  int rx_length = 0;
  longint rx_rc = 0;
  realtime rx_time = 0;
  bit ring_busy = 0;
  longint ring_reserved_at = -1;
  bit ring_tx_active = 0;
  longint tx_first_rc = 0;
  longint last_rx_rc = 0;
  realtime last_rx_time = 0;
  int mark_request = -1;
  int mark_ack = -1;

  // reporting
  task automatic finish_run();
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endtask

  bit stopping = 0;

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL at cycle %0d: %s", cycle, message);
    if (errors >= ErrorLimit && !stopping) begin
      stopping = 1;
      $display("BENCH FAIL: stopped after %0d errors", errors);
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("INFO cycle %0d: %s", cycle, message);
  endfunction

  // case files
  function automatic string case_file(string name);
    return {case_root, "/", case_name, "/", name};
  endfunction

  // soft*.hex words: the sample line (24-bit signed), an erasure flag in bit 7, the output in bits 5:0
  function automatic int soft_line(logic [35:0] entry);
    return int'(signed'(entry[31:8]));
  endfunction

  function automatic bit soft_erasure(logic [35:0] entry);
    return entry[7];
  endfunction

  function automatic string soft_kind(logic [35:0] entry);
    return soft_erasure(entry) ? "erasure" : "detected output";
  endfunction

  // erasure code: the dropouts of each track from its sample valids, with the erasures that the model gives each
  // and those counted at the ports
  localparam int MaxGaps = 512;
  bit code_check = 0;
  int gap_count [4];
  int gap_first [4 * MaxGaps];
  int gap_last [4 * MaxGaps];
  int gap_model [4 * MaxGaps];
  int gap_seen [4 * MaxGaps];
  int gap_runs [4 * MaxGaps];
  int zero_run [4] = '{0, 0, 0, 0};
  int zero_first [4];
  int zero_last [4];
  logic [35:0] kind_mem [MaxPasses * MaxCount];
  int rt_gap_model [MaxPasses * MaxGaps];
  int rt_gap_seen [MaxPasses * MaxGaps];
  int rt_gap_runs [MaxPasses * MaxGaps];
  int rt_padding_model [MaxPasses];
  int rt_padding_seen [MaxPasses];
  int rt_padding_runs [MaxPasses];
  int rt_zero_run [MaxPasses];
  int rt_zero_first [MaxPasses];
  int floored_soft = 0;
  int floored_soft_one = 0;
  int floored_soft_beside = 0;
  int floored_rt = 0;
  int floored_rt_one = 0;
  int floored_rt_beside = 0;

  function automatic int find_gap(int track, int line);
    for (int g = 0; g < gap_count[track]; g++)
      if (line >= gap_first[track * MaxGaps + g] && line <= gap_last[track * MaxGaps + g]) return g;
    return -1;
  endfunction

  function automatic int gap_length(int track, int g);
    return gap_first[track * MaxGaps + g] < 0 ? 0 : gap_last[track * MaxGaps + g] - gap_first[track * MaxGaps + g] + 1;
  endfunction

  // The erasures after reset (lines -2 and -1) belong to the gap ahead of the first sample, and those of the stop
  // at the end of a case to the last gap, which runs on past the case.
  function automatic void add_gap(int track, int first, int last);
    int g;
    g = gap_count[track];
    if (g >= MaxGaps) begin
      fail($sformatf("track %0d has more than %0d dropouts", track, MaxGaps));
      return;
    end
    gap_first[track * MaxGaps + g] = first;
    gap_last[track * MaxGaps + g] = last;
    gap_model[track * MaxGaps + g] = 0;
    gap_seen[track * MaxGaps + g] = 0;
    gap_runs[track * MaxGaps + g] = 0;
    gap_count[track]++;
  endfunction

  function automatic void load_gaps();
    int line;
    int first;
    int g;
    logic [35:0] entry;
    for (int t = 0; t < 4; t++) begin
      gap_count[t] = 0;
      if (sample_mem[0][32 + t]) add_gap(t, -3, -1);
      line = 0;
      while (line < sample_lines) begin
        if (sample_mem[line][32 + t]) begin
          line++;
          continue;
        end
        first = line == 0 ? -3 : line;
        while (line < sample_lines && !sample_mem[line][32 + t]) line++;
        add_gap(t, first, line < sample_lines ? line - 1 : sample_lines + 2 * GapLimit);
      end
      for (int i = 0; i < soft_lines[t]; i++) begin
        entry = soft_mem[t * MaxLines + i];
        if (!soft_erasure(entry)) continue;
        g = find_gap(t, soft_line(entry));
        if (g < 0) fail($sformatf("soft%0d.hex: erasure %0d (line %0d) lies in no dropout", t, i, soft_line(entry)));
        else gap_model[t * MaxGaps + g]++;
      end
    end
  endfunction

  function automatic void load_kinds();
    int t;
    int g;
    logic [35:0] word;
    foreach (kind_mem[i]) kind_mem[i] = 36'h8_0000_0000;
    for (int p = 0; p < pass_count; p++) begin
      $readmemh(case_file($sformatf("kind%0d.hex", p)), kind_mem, p * MaxCount);
      t = pass_track[p];
      rt_padding_model[p] = 0;
      rt_padding_seen[p] = 0;
      rt_padding_runs[p] = 0;
      rt_zero_run[p] = 0;
      for (int i = 0; i < MaxGaps; i++) begin
        rt_gap_model[p * MaxGaps + i] = 0;
        rt_gap_seen[p * MaxGaps + i] = 0;
        rt_gap_runs[p * MaxGaps + i] = 0;
      end
      for (int k = 0; k < pass_n[p]; k++) begin
        word = kind_mem[p * MaxCount + k];
        if (word[35]) begin
          fail($sformatf("kind%0d.hex holds %0d words, N is %0d", p, k, pass_n[p]));
          break;
        end
        if (int'(word[1:0]) == KindPadding) rt_padding_model[p]++;
        if (int'(word[1:0]) != KindErasure) continue;
        g = find_gap(t, int'(signed'(word[31:8])));
        if (g < 0) fail($sformatf("kind%0d.hex: erasure %0d (line %0d) lies in no dropout", p, k,
                                  int'(signed'(word[31:8]))));
        else rt_gap_model[p * MaxGaps + g]++;
      end
    end
  endfunction

  task automatic load_case(string name);
    int count;
    case_name = name;

    // samples
    foreach (sample_mem[i]) sample_mem[i] = 40'h80_0000_0000;
    $readmemh(case_file("samples.hex"), sample_mem);
    sample_lines = 0;
    while (sample_lines < MaxLines && !sample_mem[sample_lines][39]) sample_lines++;
    if (sample_lines == 0) fail({"no samples read from ", case_file("samples.hex")});

    // live soft outputs
    foreach (soft_mem[i]) soft_mem[i] = 36'h8_0000_0000;
    for (int t = 0; t < 4; t++) begin
      $readmemh(case_file($sformatf("soft%0d.hex", t)), soft_mem, t * MaxLines);
      soft_lines[t] = 0;
      erasure_lines[t] = 0;
      while (soft_lines[t] < MaxLines && !soft_mem[t * MaxLines + soft_lines[t]][35]) begin
        if (soft_erasure(soft_mem[t * MaxLines + soft_lines[t]])) erasure_lines[t]++;
        soft_lines[t]++;
      end
      if (soft_lines[t] == 0) fail({"no outputs read from ", case_file($sformatf("soft%0d.hex", t))});
    end

    // throughput window: continuous input after lock
    for (int t = 0; t < 4; t++) begin
      window_first[t] = 2000;
      window_end[t] = window_first[t];
      while (window_end[t] < sample_lines && sample_mem[window_end[t]][32 + t]) window_end[t]++;
      first_sample_line[t] = 0;
      while (first_sample_line[t] < sample_lines && !sample_mem[first_sample_line[t]][32 + t])
        first_sample_line[t]++;
    end

    // CONTROL words, and GAIN, INTEG, PHASE and SYMBOLS of every track once the case has run out
    foreach (control_mem[i]) control_mem[i] = 20'h8_0000;
    foreach (final_mem[i]) final_mem[i] = 20'h8_0000;
    $readmemh(case_file("control.hex"), control_mem);
    $readmemh(case_file("final.hex"), final_mem);
    foreach (control_mem[i]) if (control_mem[i][19]) fail({"control.hex incomplete: ", case_file("control.hex")});
    foreach (final_mem[i]) if (final_mem[i][19]) fail({"final.hex incomplete: ", case_file("final.hex")});

    // passes
    foreach (pass_mem[i]) pass_mem[i] = 36'h8_0000_0000;
    $readmemh(case_file("passes.hex"), pass_mem);
    count = 0;
    while (count < PassWords * MaxPasses && !pass_mem[count][35]) count++;
    if (count % PassWords != 0) fail({"passes.hex does not hold whole passes: ", case_file("passes.hex")});
    pass_count = count / PassWords;

    foreach (prior_mem[i]) prior_mem[i] = 12'h800;
    foreach (rt_mem[i]) rt_mem[i] = 12'h800;
    foreach (align_mem[i]) align_mem[i] = 4'h8;
    foreach (freeze_mem[i]) freeze_mem[i] = 36'h8_0000_0000;
    for (int p = 0; p < pass_count; p++) begin
      pass_line[p] = int'(pass_mem[PassWords * p][31:0]);
      pass_track[p] = int'(pass_mem[PassWords * p + 1][1:0]);
      pass_priors[p] = pass_mem[PassWords * p + 2][0];
      pass_n[p] = int'(pass_mem[PassWords * p + 3][31:0]);
      pass_words[p] = pass_mem[PassWords * p + 4][31:0];
      pass_start[p] = pass_mem[PassWords * p + 5][31:0];
      pass_symbol[p] = pass_mem[PassWords * p + 6][31:0];
      pass_flags[p] = pass_mem[PassWords * p + 7][31:0];
      pass_valid[p] = pass_mem[PassWords * p + 8][31:0];
      pass_mark[p] = int'(pass_mem[PassWords * p + 9][31:0]);
      pass_end[p] = pass_mem[PassWords * p + 10][31:0];
      pass_event[p] = int'(pass_flags[p][26:24]);
      pass_aimed[p] = pass_flags[p][27];
      pass_pause[p] = pass_flags[p][28];
      pass_race[p] = pass_flags[p][29];
      pass_alternatives[p] = int'(pass_flags[p][23:16]);
      pass_checked[p] = 1;
      pass_derived[p] = 0;
      $readmemh(case_file($sformatf("align%0d.hex", p)), align_mem, p * MaxCount);
      if (pass_alternatives[p] > 0) begin
        if (pass_alternatives[p] > MaxAlternatives)
          fail($sformatf("pass %0d of case %s has %0d freeze outcomes", p, name, pass_alternatives[p]));
        $readmemh(case_file($sformatf("freeze%0d.hex", p)), freeze_mem, p * MaxAlternatives);
      end
      if (pass_n[p] < 2 || pass_n[p] > 16382 || pass_n[p] % 2 != 0)
        fail($sformatf("pass %0d of case %s has N = %0d", p, name, pass_n[p]));
      if (pass_priors[p]) begin
        $readmemh(case_file($sformatf("prior%0d.hex", p)), prior_mem, p * MaxCount);
        count = 0;
        while (count < MaxCount && !prior_mem[p * MaxCount + count][11]) count++;
        if (count != pass_n[p]) fail($sformatf("prior%0d.hex holds %0d priors, N is %0d", p, count, pass_n[p]));
      end
      $readmemh(case_file($sformatf("rt%0d.hex", p)), rt_mem, p * MaxCount);
      count = 0;
      while (count < MaxCount && !rt_mem[p * MaxCount + count][11]) count++;
      if (count != pass_n[p]) fail($sformatf("rt%0d.hex holds %0d outputs, N is %0d", p, count, pass_n[p]));
      count = 0;
      while (count < MaxCount && !align_mem[p * MaxCount + count][3]) count++;
      if (count != pass_n[p]) fail($sformatf("align%0d.hex holds %0d flags, N is %0d", p, count, pass_n[p]));
    end

    // fresh pass state
    for (int p = 0; p < MaxPasses; p++) begin
      req_sent[p] = 0;
      done[p] = 0;
      ended[p] = 0;
      acked[p] = 0;
      stop_kind[p] = StopNone;
      rt_received[p] = 0;
      rt_mismatches[p] = 0;
      words_sent[p] = 0;
      req_cycle[p] = -1;
      ready_rise[p] = -1;
      last_out[p] = -1;
      pause_end[p] = -1;
      rt_gap[p] = 0;
      pass_aligned[p] = 0;
      pass_compared[p] = 0;
      first_ready_pending[p] = 0;
      first_ready_taken[p] = -1;
    end
    if (code_check) begin
      load_gaps();
      load_kinds();
    end
    passes_void = 0;
    races_won = 0;
    short_pending = 0;
    next_request = 0;
    next_segment = 0;
    next_after = 0;
    extra_first_line = -1;
    note($sformatf("case %s: %0d lines, %0d passes, soft outputs %0d %0d %0d %0d, of them erasures %0d %0d %0d %0d", name,
                   sample_lines, pass_count, soft_lines[0], soft_lines[1], soft_lines[2], soft_lines[3],
                   erasure_lines[0], erasure_lines[1], erasure_lines[2], erasure_lines[3]));
  endtask

  // a pass that the case does not hold: its outputs are only counted, and its segment registers are worked out
  // from the case's samples and soft outputs when they are read
  task automatic add_pass(int line, int track, int count);
    int at;
    at = pass_count;
    while (at > 0 && pass_line[at - 1] > line) at--;
    for (int p = pass_count; p > at; p--) begin
      pass_line[p] = pass_line[p - 1];
      pass_track[p] = pass_track[p - 1];
      pass_priors[p] = pass_priors[p - 1];
      pass_n[p] = pass_n[p - 1];
      pass_words[p] = pass_words[p - 1];
      pass_start[p] = pass_start[p - 1];
      pass_symbol[p] = pass_symbol[p - 1];
      pass_flags[p] = pass_flags[p - 1];
      pass_valid[p] = pass_valid[p - 1];
      pass_end[p] = pass_end[p - 1];
      pass_mark[p] = pass_mark[p - 1];
      pass_event[p] = pass_event[p - 1];
      pass_aimed[p] = pass_aimed[p - 1];
      pass_pause[p] = pass_pause[p - 1];
      pass_race[p] = pass_race[p - 1];
      pass_alternatives[p] = pass_alternatives[p - 1];
      pass_checked[p] = pass_checked[p - 1];
      pass_derived[p] = pass_derived[p - 1];
      for (int i = 0; i < MaxCount; i++) begin
        prior_mem[p * MaxCount + i] = prior_mem[(p - 1) * MaxCount + i];
        rt_mem[p * MaxCount + i] = rt_mem[(p - 1) * MaxCount + i];
        align_mem[p * MaxCount + i] = align_mem[(p - 1) * MaxCount + i];
      end
      for (int i = 0; i < MaxAlternatives; i++)
        freeze_mem[p * MaxAlternatives + i] = freeze_mem[(p - 1) * MaxAlternatives + i];
    end
    pass_line[at] = line;
    pass_track[at] = track;
    pass_priors[at] = 0;
    pass_n[at] = count;
    pass_words[at] = 0;
    pass_start[at] = 0;
    pass_symbol[at] = 0;
    pass_flags[at] = 32'h0000_0800;
    pass_valid[at] = 0;
    pass_end[at] = 0;
    pass_mark[at] = 0;
    pass_event[at] = EventNone;
    pass_aimed[at] = 0;
    pass_pause[at] = 0;
    pass_race[at] = 0;
    pass_alternatives[at] = 0;
    pass_checked[at] = 0;
    pass_derived[at] = 1;
    pass_count++;
  endtask

  // whether a track has a sample in a line of the session, the bench's own after the case included
  function automatic bit sample_in_line(int track, int line);
    if (line < sample_lines) return sample_mem[line][32 + track];
    if (extra_first_line >= 0 && line >= extra_first_line) return line - extra_first_line < extra_total[track];
    return 0;
  endfunction

  // line of the track's sample with this index, and the interpolants made before that line
  function automatic int line_of_sample(int track, int index);
    int seen;
    int last;
    seen = 0;
    last = sample_lines;
    if (extra_first_line >= 0) last = extra_first_line + extra_total[track];
    for (int line = 0; line < last; line++) begin
      if (sample_in_line(track, line)) begin
        if (seen == index) return line;
        seen++;
      end
    end
    return -1;
  endfunction

  // Bytes that the writer of a track holds before a line, when it has recorded since reset: every sample, and a
  // marker for each of the first GapLimit cycles of a gap after one. Also the index and line of the first sample
  // at or after byte start_byte.
  task automatic walk_bytes(int track, int last_line, int start_byte, output int bytes, output int index,
                            output int line_at);
    int gap;
    int samples;
    bit started;
    bytes = 0;
    index = -1;
    line_at = -1;
    gap = GapLimit;
    samples = 0;
    started = 0;
    for (int line = 0; line < last_line; line++) begin
      if (sample_in_line(track, line)) begin
        if (index < 0 && bytes >= start_byte) begin
          index = samples;
          line_at = line;
        end
        bytes++;
        samples++;
        started = 1;
        gap = 0;
      end else begin
        if (started && gap < GapLimit) bytes++;
        if (gap < GapLimit) gap++;
      end
    end
  endtask

  function automatic int symbols_before(int track, int line);
    int count;
    count = 0;
    for (int i = 0; i < soft_lines[track] && soft_line(soft_mem[track * MaxLines + i]) < line; i++)
      if (!soft_erasure(soft_mem[track * MaxLines + i])) count++;
    return count;
  endfunction

  // samples: line i of a case goes out in the i-th cycle after the session starts
  function automatic void drive_samples();
    if (start_cycle >= 0 && cycle == start_cycle) begin
      drive_on = 1;
      drive_line = 0;
      session_base = cycle;
      start_cycle = -1;
      junk_samples = 0;
      soft_expect = 1;
    end
    // lines run on after the case, empty unless the bench adds samples of its own
    if (drive_on) begin
      if (drive_line < sample_lines) begin
        {smp_valid, smp_data} = sample_mem[drive_line][35:0];
      end else if (extra_first_line >= 0 && drive_line >= extra_first_line) begin
        for (int t = 0; t < 4; t++) smp_valid[t] = drive_line - extra_first_line < extra_total[t];
        smp_data = {4{8'(drive_line)}};
      end else begin
        smp_valid = '0;
        smp_data = '0;
      end
      drive_line++;
    end else if (junk_samples) begin
      smp_valid = 4'hF;
      smp_data = $urandom;
    end else begin
      smp_valid = '0;
      smp_data = '0;
    end
  endfunction

  always @(posedge dclk) begin
    if (!srst_n) srst_edges++;
    if (!drst_n) drst_edges++;
  end

  always @(posedge ring_clock) begin
    if (!rrst_n) rrst_edges++;
  end

  function automatic bit srst_quiet();
    return !srst_n && srst_edges >= 2;
  endfunction

  function automatic bit drst_quiet();
    return !drst_n && drst_edges >= 1;
  endfunction

  // live soft outputs
  function automatic void count_output(int track, int line);
    if (received_count[track] < MaxReceived) received_line[track * MaxReceived + received_count[track]] = line;
    received_count[track]++;
  endfunction

  // valid outputs of a track since srst_n that stand for lines before this one
  function automatic int outputs_before(int track, int line);
    int count;
    count = 0;
    for (int i = 0; i < received_count[track] && i < MaxReceived; i++)
      if (received_line[track * MaxReceived + i] < line) count++;
    return count;
  endfunction

  function automatic void soft_fail(int track, string message);
    soft_errors[track]++;
    if (soft_errors[track] <= PrintLimit) fail($sformatf("track %0d soft output: %s", track, message));
    else errors++;
  endfunction

  // An output launched at a cycle leaves 34 cycles later as the first of a pair or 33 cycles later as
  // the second, whichever of the two is a dclk edge.
  function automatic longint soft_due(longint launch);
    return ((launch + LatencySecond - dclk_edge_cycle) & 1) == 0 ? launch + LatencySecond : launch + LatencyFirst;
  endfunction

  function automatic int soft_position(longint launch);
    return soft_due(launch) == launch + LatencyFirst ? 0 : 1;
  endfunction

  function automatic bit lost_to_reset(longint due);
    return lost_first >= 0 && due >= lost_first && (lost_last < 0 || due <= lost_last);
  endfunction

  // A run of 000000 codes in a track's stream ends at its next other code. Counted from the ports alone, it must
  // lie within one dropout and hold all of that dropout's erasures.
  function automatic void close_zero_run(int track);
    int g;
    if (zero_run[track] == 0) return;
    g = find_gap(track, zero_first[track]);
    if (g < 0 || find_gap(track, zero_last[track]) != g) begin
      fail($sformatf("track %0d: %0d codes 000000 at the soft port for lines %0d to %0d do not lie within one dropout",
                     track, zero_run[track], zero_first[track], zero_last[track]));
    end else begin
      gap_seen[track * MaxGaps + g] += zero_run[track];
      gap_runs[track * MaxGaps + g]++;
    end
    zero_run[track] = 0;
  endfunction

  function automatic void code_soft(int track, int position, logic [5:0] data, logic [35:0] entry);
    int line;
    bit beside;
    line = int'(cycle - session_base) - (position == 0 ? LatencyFirst : LatencySecond);
    if (data == 0) begin
      if (!soft_erasure(entry))
        soft_fail(track, $sformatf("detected output %0d (line %0d) reads 000000, the code of an erasure",
                                   soft_next[track], soft_line(entry)));
      if (zero_run[track] == 0) zero_first[track] = line;
      zero_last[track] = line;
      zero_run[track]++;
    end else begin
      close_zero_run(track);
    end
    if (soft_erasure(entry) || !entry[6]) return;
    floored_soft++;
    if (data[4:0] != 5'd1)
      soft_fail(track, $sformatf("detected output %0d (line %0d) of reliability 0 reads %h", soft_next[track],
                                 soft_line(entry), data));
    if (!data[5]) floored_soft_one++;
    beside = soft_next[track] > 0 && soft_erasure(soft_mem[track * MaxLines + soft_next[track] - 1]);
    if (soft_next[track] + 1 < soft_lines[track] && soft_erasure(soft_mem[track * MaxLines + soft_next[track] + 1]))
      beside = 1;
    if (beside) floored_soft_beside++;
  endfunction

  // Each output is matched with the model's next one, whose line fixes the dclk edge and the pair
  // position at which it must leave. An erasure must leave exactly where its detected symbol would have.
  function automatic void take_soft(int track, int position, logic [5:0] data);
    logic [35:0] entry;
    longint due;
    int latency;
    int lost;

    // the model's outputs that fell due before this one: lost to a reset, or missing
    lost = 0;
    while (soft_next[track] < soft_lines[track]) begin
      entry = soft_mem[track * MaxLines + soft_next[track]];
      due = soft_due(session_base + soft_line(entry));
      if (due > cycle || (due == cycle && soft_position(session_base + soft_line(entry)) >= position)) break;
      if (lost_to_reset(due)) begin
        lost++;
        soft_skipped[track]++;
        if (soft_erasure(entry)) erasures_skipped[track]++;
        // drst_n loses it at the pins only, after the top has counted it
        if (lost_counted) count_output(track, soft_line(entry));
      end else begin
        soft_fail(track, $sformatf("%s %0d (line %0d) was due at cycle %0d and never came", soft_kind(entry),
                                   soft_next[track], soft_line(entry), due));
      end
      soft_next[track]++;
    end
    if (lost > 0) note($sformatf("track %0d: %0d soft outputs fell due during a reset", track, lost));

    if (soft_next[track] >= soft_lines[track]) begin
      soft_fail(track, $sformatf("output %h beyond the model's %0d outputs", data, soft_lines[track]));
      return;
    end
    entry = soft_mem[track * MaxLines + soft_next[track]];
    due = soft_due(session_base + soft_line(entry));
    if (due > cycle) begin
      soft_fail(track, $sformatf("output %h where the model has none, its next (%s %0d, line %0d) is due at cycle %0d",
                                 data, soft_kind(entry), soft_next[track], soft_line(entry), due));
      return;
    end

    latency = int'(cycle - (session_base + soft_line(entry)));
    if (position != soft_position(session_base + soft_line(entry))) begin
      soft_fail(track, $sformatf("output %h in pair position %0d where the model has none, its next (%s %0d, line %0d) is due in position %0d",
                                 data, position, soft_kind(entry), soft_next[track], soft_line(entry),
                                 soft_position(session_base + soft_line(entry))));
      return;
    end
    if (data != entry[5:0])
      soft_fail(track, $sformatf("%s %0d (line %0d) is %h, model %h", soft_kind(entry), soft_next[track],
                                 soft_line(entry), data, entry[5:0]));
    if (code_check) code_soft(track, position, data, entry);
    if (soft_erasure(entry)) begin
      erasures_seen[track]++;
    end else begin
      detected_taken[track * MaxLines + detected_seen[track]] = data;
      detected_seen[track]++;
      latency_seen[position] = latency;
      if (latency > latency_max) latency_max = latency;
      if (soft_line(entry) >= window_first[track] && soft_line(entry) < window_end[track]) window_count[track]++;
    end
    soft_next[track]++;
  endfunction

  function automatic void check_soft();
    bit quiet;
    logic valid;
    logic [5:0] data;
    quiet = srst_quiet() || drst_quiet();
    for (int t = 0; t < 4; t++) begin
      for (int position = 0; position < 2; position++) begin
        valid = soft_valid[2 * t + position];
        data = soft_data[12 * t + 6 * position +: 6];
        if (valid && !quiet && srst_n)
          count_output(t, int'(cycle - session_base) - (position == 0 ? LatencyFirst : LatencySecond));
        if (!valid) begin
          if (data != 0) soft_fail(t, $sformatf("soft_data %h while its valid is low", data));
        end else if (quiet) begin
          soft_fail(t, "soft_valid high while the port is in reset");
        end else if (!soft_expect) begin
          soft_fail(t, "soft_valid high with no samples sent");
        end else if (!soft_ignore) begin
          take_soft(t, position, data);
        end
      end
    end
  endfunction

  // re-timing outputs
  function automatic void rt_fail(string message);
    rt_errors++;
    if (rt_errors <= 3 * PrintLimit) fail(message);
    else errors++;
  endfunction

  function automatic int current_pass();
    if (passes_void) return -1;
    for (int p = 0; p < pass_count; p++) begin
      if (done[p] || acked[p]) continue;
      return req_sent[p] ? p : -1;
    end
    return -1;
  endfunction

  // A run of 000000 codes in a pass's outputs must hold all the erasures that the model gives the pass for each
  // dropout it meets, and all of the pass's padding, and nothing else.
  function automatic void close_rt_run(int c, int stop);
    int g;
    int last_gap;
    int kind;
    bit padded;
    if (rt_zero_run[c] == 0) return;
    last_gap = -1;
    padded = 0;
    for (int k = rt_zero_first[c]; k < stop; k++) begin
      kind = int'(kind_mem[c * MaxCount + k][1:0]);
      if (kind == KindPadding) begin
        rt_padding_seen[c]++;
        padded = 1;
      end else if (kind == KindErasure) begin
        g = find_gap(pass_track[c], int'(signed'(kind_mem[c * MaxCount + k][31:8])));
        if (g < 0) continue;
        rt_gap_seen[c * MaxGaps + g]++;
        if (g != last_gap) rt_gap_runs[c * MaxGaps + g]++;
        last_gap = g;
      end
    end
    if (padded) rt_padding_runs[c]++;
    rt_zero_run[c] = 0;
  endfunction

  function automatic void code_rt(int c, int k, logic [5:0] data);
    int kind;
    kind = int'(kind_mem[c * MaxCount + k][1:0]);
    if (data == 0) begin
      if (kind != KindErasure && kind != KindPadding)
        rt_fail($sformatf("pass %0d (track %0d) output %0d reads 000000, a detected output in the model", c,
                          pass_track[c], k));
      if (rt_zero_run[c] == 0) rt_zero_first[c] = k;
      rt_zero_run[c]++;
    end else begin
      close_rt_run(c, k);
    end
    if (kind != KindFloored) return;
    floored_rt++;
    if (data[4:0] != 5'd1)
      rt_fail($sformatf("pass %0d output %0d of reliability 0 reads %h", c, k, data));
    if (!data[5]) floored_rt_one++;
    if ((k > 0 && int'(kind_mem[c * MaxCount + k - 1][1:0]) >= KindErasure) ||
        (k + 1 < pass_n[c] && int'(kind_mem[c * MaxCount + k + 1][1:0]) >= KindErasure))
      floored_rt_beside++;
  endfunction

  function automatic void check_rt();
    int c;
    int k;
    logic [5:0] expected;
    logic [5:0] got [2];
    if (!rt_valid) begin
      if (rt_data != 0) rt_fail($sformatf("rt_data %h while rt_valid is low", rt_data));
      return;
    end
    if (srst_quiet() || drst_quiet()) begin
      rt_fail("rt_valid high while the port is in reset");
      return;
    end
    if (passes_void) return;
    c = current_pass();
    if (c < 0) begin
      rt_fail($sformatf("rt_valid high (rt_data %h) with no pass requested", rt_data));
      return;
    end
    if (ended[c]) begin
      rt_fail($sformatf("pass %0d gave an output after it ended early", c));
      return;
    end
    got[0] = rt_data[5:0];
    got[1] = rt_data[11:6];
    for (int half = 0; half < 2 && pass_checked[c]; half++) begin
      k = rt_received[c] + half;
      expected = rt_mem[c * MaxCount + k][5:0];
      if (got[half] != expected) begin
        rt_mismatches[c]++;
        rt_fail($sformatf("pass %0d (track %0d) output %0d is %h, model %h", c, pass_track[c], k, got[half],
                          expected));
      end
      if (code_check) code_rt(c, k, got[half]);
      if (align_mem[c * MaxCount + k] < 2) begin
        pass_compared[c]++;
        compared_total[align_session]++;
        if (align_mem[c * MaxCount + k] == 1) begin
          pass_aligned[c]++;
          aligned_total[align_session]++;
        end
      end
    end
    if (last_out[c] >= 0 && cycle - last_out[c] > rt_gap[c]) rt_gap[c] = cycle - last_out[c];
    rt_received[c] += 2;
    last_out[c] = cycle;
    if (rt_received[c] >= pass_n[c]) begin
      done[c] = 1;
      if (code_check && pass_checked[c]) close_rt_run(c, pass_n[c]);
      if (pass_flags[c][0]) short_pending = 1;
      // the pause must have held the outputs back, or no erasure met the empty FIFO
      if (pass_pause[c] && rt_gap[c] < PauseCycles / 2)
        fail($sformatf("pass %0d: the decoder's pause held rt_data back for %0d cycles at most", c, rt_gap[c]));
      if (pass_priors[c] && stop_kind[c] == StopNone && 2 * words_sent[c] != pass_n[c])
        fail($sformatf("pass %0d ended with %0d priors taken, N is %0d", c, 2 * words_sent[c], pass_n[c]));
      if (pass_checked[c])
        note($sformatf("pass %0d (track %0d) gave its %0d outputs, %0d mismatches, %0d of %0d aligned", c,
                       pass_track[c], pass_n[c], rt_mismatches[c], pass_aligned[c], pass_compared[c]));
      else
        note($sformatf("pass %0d (track %0d) gave its %0d outputs, not compared", c, pass_track[c], pass_n[c]));
    end
  endfunction

  // decoder: priors from a valid/ready source, one word each dclk cycle while the pass still needs one
  function automatic string ready_low_reason(int c);
    int remaining;
    if (drst_quiet()) return "drst_n asserted";
    if (srst_quiet()) return "srst_n asserted";
    if (passes_void) return "";
    if (c < 0) return "no pass requested";
    if (stop_kind[c] != StopNone) begin
      if (ended[c]) return "early end not yet acknowledged";
      return "";
    end
    // near the end of a pass the next one may already be starting
    remaining = pass_n[c] - rt_received[c];
    if (remaining <= 4) return "";
    if (!pass_priors[c]) return "pass without priors";
    if (2 * words_sent[c] >= pass_n[c]) return "all N priors of the pass taken";
    return "";
  endfunction

  function automatic void drive_priors();
    int c;
    int word;
    string why;

    // transfer at this edge
    if (ready_seen && prior_valid) begin
      if (offered_pass >= 0) words_sent[offered_pass]++;
      else if (checks_on) fail($sformatf("prior word %h taken while prior_ready had to be low", prior_data));
    end
    for (int p = 0; p < pass_count; p++) begin
      if (first_ready_pending[p] && ready_seen) begin
        first_ready_taken[p] = int'(prior_valid && offered_pass == p);
        first_ready_pending[p] = 0;
      end
    end
    ready_seen = prior_ready;

    c = current_pass();
    why = ready_low_reason(c);
    if (checks_on && prior_ready && why != "") begin
      if (why != ready_last_reason) fail({"prior_ready high: ", why});
      ready_last_reason = why;
    end else begin
      ready_last_reason = "";
    end
    if (c >= 0 && prior_ready && ready_rise[c] < 0) begin
      ready_rise[c] = cycle;
      first_ready_pending[c] = 1;
    end

    // The decoder of a pass flagged for it stops PauseOffset priors into the pass's longest run of erasures, so
    // that one of those erasures finds the FIFO empty and must stall the engine.
    if (c >= 0 && pass_pause[c] && pause_end[c] < 0 && 2 * words_sent[c] >= pass_mark[c] + PauseOffset) begin
      pause_end[c] = cycle + PauseCycles;
      note($sformatf("pass %0d: the decoder pauses after %0d priors, %0d outputs into the run of erasures from output %0d",
                     c, 2 * words_sent[c], 2 * words_sent[c] - pass_mark[c], pass_mark[c]));
    end

    // next word; while prior_ready must be low, offer a word that no pass may take
    gap_lfsr = {gap_lfsr[14:0], gap_lfsr[15] ^ gap_lfsr[13] ^ gap_lfsr[12] ^ gap_lfsr[10]};
    if (c >= 0 && why == "" && pass_priors[c] && !ended[c] && stop_kind[c] != StopStall && !prior_pause &&
        !(prior_gaps && gap_lfsr[1:0] == 2'b00) && !(pause_end[c] > cycle) && 2 * words_sent[c] < pass_n[c]) begin
      word = words_sent[c];
      prior_valid = 1;
      prior_data = {prior_mem[c * MaxCount + 2 * word + 1][5:0], prior_mem[c * MaxCount + 2 * word][5:0]};
      offered_pass = c;
    end else if (why != "") begin
      prior_valid = 1;
      prior_data = PriorPoison;
      offered_pass = -1;
    end else begin
      prior_valid = 0;
      prior_data = PriorIdle;
      offered_pass = -1;
    end
  endfunction

  // the bench samples and drives mid-cycle, away from both clock edges
  always @(negedge sclk) begin
    if (dclk) dclk_edge_cycle = cycle;
    if (dclk && checks_on) begin
      check_soft();
      check_rt();
    end
    if (dclk) drive_priors();
    drive_samples();
  end

  // ring monitor; a frame cut short by rrst_n is dropped downstream, so it is not an error here
  always @(negedge ring_clock) begin
    if (!rrst_n) begin
      if (checks_on && ring_out_frame && rrst_edges >= 1) fail("ring_out_frame high during rrst_n");
      rx_length = 0;
    end else if (checks_on) begin
      if (ring_out_frame) begin
        if (rx_length == 0) begin
          rx_rc = rcycle;
          rx_time = $realtime;
        end
        rx_frame[8 * rx_length +: 8] = ring_out_data;
        rx_length++;
        if (rx_length == 4) begin
          rx_queue.push_back(rx_frame);
          rx_first_rc.push_back(rx_rc);
          rx_first_time.push_back(rx_time);
          rx_length = 0;
        end
      end else begin
        if (ring_out_data != 0) fail($sformatf("ring_out_data %h while ring_out_frame is low", ring_out_data));
        if (rx_length != 0) fail($sformatf("ring output frame of %0d bytes", rx_length));
        rx_length = 0;
      end
    end
  end

  // ring controller: one request outstanding; the pass requests have first claim on the ring
  task automatic ring_acquire(bit urgent = 0);
    forever begin
      if (!ring_busy && (urgent || ring_reserved_at < 0 || ring_reserved_at - cycle > 140)) break;
      @(negedge ring_clock);
    end
    ring_busy = 1;
  endtask

  task automatic ring_release();
    ring_busy = 0;
  endtask

  task automatic ring_send(frame_t frame, int length = 4);
    @(negedge ring_clock);
    tx_first_rc = rcycle;
    tx_first_cycle = cycle;
    ring_tx_active = 1;
    if (mark_request >= 0) begin
      req_sent[mark_request] = 1;
      req_cycle[mark_request] = cycle;
      requests_sent++;
      mark_request = -1;
    end
    if (mark_ack >= 0) begin
      acked[mark_ack] = 1;
      mark_ack = -1;
    end
    for (int i = 0; i < length; i++) begin
      ring_in_frame = 1;
      ring_in_data = i < 4 ? frame[8 * i +: 8] : 8'hE7;
      @(negedge ring_clock);
    end
    ring_in_frame = 0;
    ring_in_data = '0;
    ring_tx_active = 0;
  endtask

  task automatic ring_receive(output frame_t frame, output bit ok, input int timeout = RingTimeout);
    ok = 0;
    frame = '0;
    for (int i = 0; i <= timeout; i++) begin
      if (rx_queue.size() > 0) begin
        frame = rx_queue.pop_front();
        last_rx_rc = rx_first_rc.pop_front();
        last_rx_time = rx_first_time.pop_front();
        ok = 1;
        return;
      end
      @(negedge ring_clock);
    end
  endtask

  function automatic void ring_flush(string where);
    if (rx_queue.size() != 0)
      fail($sformatf("%0d unexpected ring frame(s) before %s, first %h", rx_queue.size(), where, rx_queue[0]));
    rx_queue.delete();
    rx_first_rc.delete();
    rx_first_time.delete();
  endfunction

  function automatic frame_t request_frame(bit write, logic [3:0] hops, logic [7:0] address, logic [15:0] data);
    return {data[15:8], data[7:0], address, 1'b0, write, 2'b00, hops};
  endfunction

  // one access at hop count 0, served by a single process so that its code exists once
  bit serve_go = 0;
  bit serve_done = 0;
  bit serve_write = 0;
  logic [7:0] serve_address = '0;
  logic [15:0] serve_wdata = '0;
  logic [1:0] serve_status = '0;
  logic [15:0] serve_rdata = '0;

  initial begin
    frame_t response;
    bit ok;
    string kind;
    forever begin
      wait (serve_go);
      if (serve_write) kind = "write";
      else kind = "read";
      ring_flush($sformatf("an access to 0x%02h", serve_address));
      ring_send(request_frame(serve_write, 4'h0, serve_address, serve_wdata));
      ring_receive(response, ok);
      serve_status = 2'd3;
      serve_rdata = '0;
      if (!ok) begin
        fail($sformatf("no ring response to the %s of 0x%02h", kind, serve_address));
      end else begin
        if (response[7] != 1'b1 || response[6] != serve_write || response[3:0] != 4'h0 ||
            response[15:8] != serve_address)
          fail($sformatf("ring response %h does not answer the %s of 0x%02h", response, kind, serve_address));
        serve_status = response[5:4];
        serve_rdata = response[31:16];
        if (serve_status == 2'd3) fail($sformatf("ring status 3 for 0x%02h", serve_address));
        if (!serve_write && serve_status != 0 && serve_rdata != 0)
          fail($sformatf("read of 0x%02h answered status %0d with data %h", serve_address, serve_status,
                         serve_rdata));
        if (serve_write && serve_status == 0 && serve_rdata != serve_wdata)
          fail($sformatf("write of %h to 0x%02h echoed %h", serve_wdata, serve_address, serve_rdata));
      end
      serve_go = 0;
      serve_done = 1;
    end
  end

  // the caller holds the ring
  task automatic ring_access(bit write, logic [7:0] address, logic [15:0] wdata, output logic [1:0] status,
                             output logic [15:0] rdata);
    serve_write = write;
    serve_address = address;
    serve_wdata = wdata;
    serve_done = 0;
    serve_go = 1;
    wait (serve_done);
    status = serve_status;
    rdata = serve_rdata;
  endtask

  // register reads and writes, served by one process that takes the ring for each access
  bit op_busy = 0;
  bit op_go = 0;
  bit op_done = 0;
  bit op_write = 0;
  bit op_check = 0;
  int op_ack = -1;
  logic [7:0] op_address = '0;
  logic [15:0] op_wdata = '0;
  logic [15:0] op_value = '0;
  logic [15:0] op_expected = '0;
  logic [15:0] op_mask = '0;
  string op_name = "";

  initial begin
    logic [1:0] status;
    forever begin
      wait (op_go);
      ring_acquire();
      mark_ack = op_ack;
      ring_access(op_write, op_address, op_wdata, status, op_value);
      ring_release();
      if (status != 0)
        fail($sformatf("access (write %0d) to 0x%02h answered status %0d", op_write, op_address, status));
      else if (op_check && (op_value & op_mask) != (op_expected & op_mask))
        fail($sformatf("%s (0x%02h) reads %h, expected %h under mask %h", op_name, op_address, op_value,
                       op_expected, op_mask));
      op_go = 0;
      op_done = 1;
    end
  end

  task automatic reg_op(bit write, logic [7:0] address, logic [15:0] wdata, bit check, logic [15:0] expected,
                        logic [15:0] mask, string name, int ack_pass, output logic [15:0] value);
    wait (!op_busy);
    op_busy = 1;
    op_write = write;
    op_address = address;
    op_wdata = wdata;
    op_check = check;
    op_expected = expected;
    op_mask = mask;
    op_name = name;
    op_ack = ack_pass;
    op_done = 0;
    op_go = 1;
    wait (op_done);
    value = op_value;
    op_busy = 0;
  endtask

  task automatic reg_read(logic [7:0] address, output logic [15:0] value);
    reg_op(0, address, '0, 0, '0, '0, "", -1, value);
  endtask

  task automatic reg_write(logic [7:0] address, logic [15:0] value, input int ack_pass = -1);
    logic [15:0] echo;
    reg_op(1, address, value, 0, '0, '0, "", ack_pass, echo);
  endtask

  task automatic reg_expect(logic [7:0] address, logic [15:0] expected, string name,
                            logic [15:0] mask = 16'hFFFF);
    logic [15:0] value;
    reg_op(0, address, '0, 1, expected, mask, name, -1, value);
  endtask

  // waits
  task automatic wait_cycles(int count);
    repeat (count) @(negedge sclk);
  endtask

  task automatic wait_until(longint target);
    while (cycle < target) @(negedge sclk);
  endtask

  // resets
  task automatic assert_srst();
    srst_n = 0;
    srst_edges = 0;
    passes_void = 1;
    lost_counted = 0;
    foreach (received_count[t]) received_count[t] = 0;
  endtask

  task automatic release_srst(bit start);
    @(negedge sclk);
    srst_n = 1;
    if (start) begin
      drive_on = 0;
      soft_expect = 0;
      junk_samples = 1;
      for (int t = 0; t < 4; t++) begin
        soft_next[t] = 0;
        soft_skipped[t] = 0;
        erasures_skipped[t] = 0;
        detected_seen[t] = 0;
        erasures_seen[t] = 0;
        window_count[t] = 0;
      end
      lost_first = -1;
      lost_last = -1;
      // two synchronizer stages: the cycle after the second edge is the first that accepts a sample
      start_cycle = cycle + 2;
    end else begin
      junk_samples = 0;
    end
  endtask

  task automatic assert_drst();
    drst_n = 0;
    drst_edges = 0;
    lost_first = cycle + 1;
    lost_last = -1;
    lost_counted = 1;
  endtask

  task automatic release_drst();
    drst_n = 1;
    lost_last = cycle + ResetSettle;
  endtask

  task automatic release_rrst();
    @(negedge ring_clock);
    rrst_n = 1;
    // two synchronizer stages; the frame that follows starts in the node's first cycle out of reset
    @(posedge ring_clock);
    @(posedge ring_clock);
  endtask

  task automatic write_controls();
    for (int t = 0; t < 4; t++) begin
      if (control_mem[t][15:0] == ControlReset) continue;
      reg_write(part_reg(t, PartControl), control_mem[t][15:0]);
      if (cycle - session_base >= first_sample_line[t])
        fail($sformatf("CONTROL of track %0d written in line %0d, after its first sample in line %0d", t,
                       cycle - session_base, first_sample_line[t]));
      reg_expect(part_reg(t, PartControl), control_mem[t][15:0], $sformatf("CONTROL of track %0d", t));
    end
  endtask

  task automatic power_on(string name);
    if (name != "") load_case(name);
    // resets start released so that asserting them gives every synchronizer output a falling edge
    wait_cycles(24);
    #1.1;
    srst_n = 0;
    drst_n = 0;
    rrst_n = 0;
    junk_samples = 1;

    // clear counts of an earlier session
    srst_edges = 0;
    drst_edges = 0;
    rrst_edges = 0;
    lost_counted = 0;
    foreach (received_count[t]) received_count[t] = 0;
    wait_cycles(12);
    checks_on = 1;
    wait_cycles(8);
    drst_n = 1;
    release_rrst();
    release_srst(name != "");
    if (name != "") begin
      while (!drive_on) @(negedge sclk);
      write_controls();
    end
  endtask

  // passes: requests at their lines, then segment registers and status
  task automatic request_pass(int p);
    longint due;
    logic [1:0] status;
    logic [15:0] echo;
    int strobe;
    due = session_base + pass_line[p];
    // a timed request goes out about a ring read's latency ahead of its line
    if (pass_aimed[p]) due -= 56;
    ring_reserved_at = due - 140;
    wait_until(due - 140);
    ring_acquire(1);
    ring_access(1, RegRtCount, 16'(pass_n[p]), status, echo);
    if (status != 0) fail($sformatf("RT_COUNT write for pass %0d answered status %0d", p, status));
    mark_request = p;
    if (pass_aimed[p]) begin
      aim_access(pass_line[p], 1, RegRtRequest, {13'b0, pass_priors[p], 2'(pass_track[p])}, status, echo, strobe);
      note($sformatf("request of pass %0d reached the top's registers in line %0d, timed for line %0d", p, strobe,
                     pass_line[p]));
      if (strobe > pass_line[p] || strobe < pass_line[p] - 8)
        fail($sformatf("request of pass %0d reached the top's registers in line %0d, timed for lines %0d to %0d", p,
                       strobe, pass_line[p] - 8, pass_line[p]));
    end else begin
      wait_until(due);
      ring_access(1, RegRtRequest, {13'b0, pass_priors[p], 2'(pass_track[p])}, status, echo);
    end
    ring_release();
    ring_reserved_at = -1;
    if (status != 0) fail($sformatf("RT_REQUEST write for pass %0d answered status %0d", p, status));
    if (req_cycle[p] > due + 300)
      fail($sformatf("request of pass %0d went out %0d cycles late", p, req_cycle[p] - due));
  endtask

  task automatic request_passes();
    while (next_request < pass_count) begin
      request_pass(next_request);
      next_request++;
    end
  endtask

  // valid samples of a track on the lines before this one, the bench's own after the case included
  function automatic int samples_before(int track, int line);
    int count;
    count = 0;
    for (int i = 0; i < line && i < sample_lines; i++) if (sample_mem[i][32 + track]) count++;
    if (extra_first_line >= 0 && line > extra_first_line)
      count += line - extra_first_line < extra_total[track] ? line - extra_first_line : extra_total[track];
    return count;
  endfunction

  // The track has recorded every sample since reset and was never frozen, so its samples and gaps fix the bytes
  // written, the last word padded if the bytes stopped part-way through it. The segment starts at the first
  // checkpoint (every 64 words) at or after the oldest word still held, with the first sample from there on.
  task automatic derive_segment(int p, logic [15:0] stop);
    int t;
    int total;
    int written;
    int real_bytes;
    int oldest;
    int first;
    int words;
    int first_line;
    int first_index;
    int request_index;
    int unused;
    t = pass_track[p];
    request_index = samples_before(t, pass_line[p]);
    if (samples_before(t, pass_line[p] + 200) != request_index || int'(stop) != request_index)
      fail($sformatf("pass %0d: SEG_END %0d, but track %0d stopped at sample %0d", p, stop, t, request_index));
    walk_bytes(t, pass_line[p], 0, total, unused, unused);
    written = (total + 7) / 8;
    real_bytes = total - 8 * (written - 1);
    if (written <= 768) begin
      words = written;
    end else begin
      oldest = written % 768;
      first = ((oldest + 63) / 64) * 64 % 768;
      words = 768 - (first - oldest + 768) % 768;
    end
    walk_bytes(t, pass_line[p], 8 * (written - words), total, first_index, first_line);
    pass_words[p] = words;
    pass_start[p] = 32'(16'(first_index));
    pass_end[p] = 32'(16'(request_index));
    pass_flags[p] = 32'(real_bytes << 8);
    pass_symbol[p] = 32'(16'(symbols_before(t, first_line)));
    pass_valid[p] = 32'(16'(outputs_before(t, first_line)));
  endtask

  // A request timed to reach the writer among the markers of a dropout may end the segment at any word there. The
  // case lists each outcome, which SEG_WORDS and the real bytes of the last word tell apart. A request timed to race
  // the partial-word timeout ends the segment either among the markers or on the one sample after them.
  function automatic void choose_freeze(int p, logic [15:0] words, logic [3:0] real_bytes);
    logic [35:0] entry;
    int markers;
    for (int i = 0; i < pass_alternatives[p]; i++) begin
      entry = freeze_mem[p * MaxAlternatives + i];
      if (entry[9:0] == words[9:0] && entry[15:12] == real_bytes) begin
        markers = int'(entry[26:20]);
        pass_words[p] = 32'(words);
        pass_flags[p][11:8] = real_bytes;
        pass_flags[p][0] = entry[16];
        if (pass_race[p] && markers == 0) begin
          races_won++;
          note($sformatf("pass %0d: the request came among the word's last markers, and the sample after the dropout won the race with the timeout, short %0d",
                         p, entry[16]));
        end else begin
          note($sformatf("pass %0d froze in mid-dropout: its segment ends on %0d markers, short %0d", p, markers,
                         entry[16]));
          if (markers == 0 || markers >= GapLimit)
            fail($sformatf("pass %0d: the freeze came with %0d of the dropout's markers, not in mid-dropout", p,
                           markers));
        end
        return;
      end
    end
    fail($sformatf("pass %0d: SEG_WORDS %0d with %0d real bytes in the last word is no outcome of the model's", p,
                   words, real_bytes));
  endfunction

  task automatic check_segment(int p);
    logic [15:0] state;
    logic [15:0] words;
    logic [15:0] start;
    logic [15:0] stop;
    logic [15:0] symbol;
    logic [15:0] buffered;
    logic [15:0] seg_valid;
    int first_line;
    int received;
    int t;
    t = pass_track[p];
    state = '0;
    for (int i = 0; i < 12; i++) begin
      reg_read(track_reg(t, TrackState), state);
      if (state[0] || done[p] || ended[p] || acked[p]) break;
    end
    if (!state[0] && !done[p] && !ended[p] && !acked[p])
      fail($sformatf("track %0d not frozen after the request of pass %0d", t, p));
    reg_read(track_reg(t, SegWords), words);
    reg_read(track_reg(t, SegStart), start);
    reg_read(track_reg(t, SegSymbol), symbol);
    reg_read(track_reg(t, SegEnd), stop);
    reg_read(track_reg(t, TrackWords), buffered);
    reg_read(track_reg(t, SegValid), seg_valid);
    if (pass_derived[p]) derive_segment(p, stop);
    if (pass_alternatives[p] > 0) choose_freeze(p, words, state[11:8]);
    if (state[11:8] != pass_flags[p][11:8])
      fail($sformatf("pass %0d: TRACK_STATE bits 11:8 are %0d, model %0d", p, state[11:8], pass_flags[p][11:8]));
    if (!done[p] && !ended[p] && !acked[p] && (buffered < words || buffered > words + 63))
      fail($sformatf("pass %0d: TRACK_WORDS %0d while frozen, SEG_WORDS %0d", p, buffered, words));
    if (words != pass_words[p][15:0]) fail($sformatf("pass %0d: SEG_WORDS %0d, model %0d", p, words, pass_words[p]));
    if (start != pass_start[p][15:0]) fail($sformatf("pass %0d: SEG_START %0d, model %0d", p, start, pass_start[p]));
    if (symbol != pass_symbol[p][15:0])
      fail($sformatf("pass %0d: SEG_SYMBOL %0d, model %0d", p, symbol, pass_symbol[p]));
    if (stop != pass_end[p][15:0]) fail($sformatf("pass %0d: SEG_END %0d, model %0d", p, stop, pass_end[p]));

    // SEG_VALID counts the outputs of the track since srst_n that stand for lines before the segment's first sample
    first_line = line_of_sample(t, int'(start));
    received = outputs_before(t, first_line);
    if (seg_valid != 16'(received))
      fail($sformatf("pass %0d: SEG_VALID %0d, but %0d valid outputs of track %0d before line %0d came to the pins", p,
                     seg_valid, received, t, first_line));
    if (seg_valid != pass_valid[p][15:0])
      fail($sformatf("pass %0d: SEG_VALID %0d, model %0d", p, seg_valid, pass_valid[p]));
    note($sformatf("pass %0d segment: track %0d, %0d words from sample %0d (line %0d), symbol %0d, end %0d, last word %0d real, SEG_VALID %0d",
                   p, t, words, start, first_line, symbol, stop, state[11:8], seg_valid));
  endtask

  task automatic check_after_pass(int p);
    logic [15:0] status;
    logic [15:0] outputs;
    int requests_before;
    requests_before = requests_sent;
    reg_read(RegRtStatus, status);
    if (requests_sent == requests_before && current_pass() < 0 && (p == pass_count - 1 || !req_sent[p + 1])) begin
      if (status[StatusRunning] || status[StatusWaitAck] || status[7:5] != 0)
        fail($sformatf("RT_STATUS %h after the last pass ended", status));
      if (status[2:1] != 2'(pass_track[p]) || status[StatusPriors] != pass_priors[p])
        fail($sformatf("RT_STATUS %h does not name pass %0d (track %0d, priors %0d)", status, p, pass_track[p],
                       pass_priors[p]));
      reg_read(RegRtOutputs, outputs);
      if (outputs != 16'(pass_n[p]))
        fail($sformatf("RT_OUTPUTS %0d after pass %0d, N is %0d", outputs, p, pass_n[p]));
    end
    if (status[StatusShort] != short_pending[0])
      fail($sformatf("RT_STATUS short-segment bit %0d after pass %0d, model %0d", status[StatusShort], p,
                     short_pending));
    if (status[StatusShort]) reg_write(RegRtStatus, 16'h1 << StatusShort);
    short_pending = 0;
  endtask

  task automatic follow_passes(longint deadline);
    while (next_after < pass_count) begin
      if (cycle > deadline) begin
        fail($sformatf("pass %0d not finished: %0d of %0d outputs", next_after, rt_received[next_after],
                       pass_n[next_after]));
        return;
      end
      if (follow_hold) begin
        @(negedge sclk);
      end else if (next_segment < pass_count && req_sent[next_segment]) begin
        if (check_segments) check_segment(next_segment);
        next_segment++;
      end else if (next_after < next_segment && (done[next_after] || acked[next_after])) begin
        if (done[next_after]) check_after_pass(next_after);
        next_after++;
      end else begin
        @(negedge sclk);
      end
    end
  endtask

  // the request and follow-up processes are started once and triggered by each run
  bit passes_go = 0;
  bit requests_done = 0;
  bit follow_done = 0;

  initial begin
    forever begin
      wait (passes_go);
      requests_done = 0;
      request_passes();
      requests_done = 1;
      wait (!passes_go);
    end
  end

  initial begin
    forever begin
      wait (passes_go);
      follow_done = 0;
      follow_passes(cycle + sample_lines + 20000);
      follow_done = 1;
      wait (!passes_go);
    end
  end

  task automatic start_passes();
    requests_done = 0;
    follow_done = 0;
    passes_go = 1;
  endtask

  task automatic wait_passes();
    wait (requests_done && follow_done);
    passes_go = 0;
  endtask

  // end of a session: all lines sent, pipelines empty, every expected output seen
  task automatic finish_session();
    while (drive_line < sample_lines) @(negedge sclk);
    wait_cycles(120);

    // one output for every symbol instant: the model's detected outputs and erasures, less those lost to a reset
    for (int t = 0; t < 4; t++) begin
      int detected_model;
      int erasures_model;
      detected_model = soft_lines[t] - erasure_lines[t] - (soft_skipped[t] - erasures_skipped[t]);
      erasures_model = erasure_lines[t] - erasures_skipped[t];
      if (detected_seen[t] != detected_model || erasures_seen[t] != erasures_model)
        fail($sformatf("track %0d gave %0d detected outputs and %0d erasures, the model %0d and %0d (%0d more fell due in a reset)",
                       t, detected_seen[t], erasures_seen[t], detected_model, erasures_model, soft_skipped[t]));
    end
    for (int p = 0; p < pass_count; p++) begin
      if (req_sent[p] && !done[p] && !acked[p])
        fail($sformatf("pass %0d gave %0d of %0d outputs", p, rt_received[p], pass_n[p]));
    end
    for (int t = 0; t < 4; t++) begin
      reg_expect(part_reg(t, PartGain), final_mem[4 * t][15:0], $sformatf("GAIN of track %0d after the case", t));
      reg_expect(part_reg(t, PartInteg), final_mem[4 * t + 1][15:0],
                 $sformatf("INTEG of track %0d after the case", t));
      reg_expect(part_reg(t, PartPhase), final_mem[4 * t + 2][15:0],
                 $sformatf("PHASE of track %0d after the case", t));
      reg_expect(part_reg(t, PartSymbols), final_mem[4 * t + 3][15:0],
                 $sformatf("SYMBOLS of track %0d after the case", t));
    end
    note($sformatf("session %s: detected outputs %0d %0d %0d %0d, erasures %0d %0d %0d %0d, latency %0d (first of a pair) %0d (second)",
                   case_name, detected_seen[0], detected_seen[1], detected_seen[2], detected_seen[3], erasures_seen[0],
                   erasures_seen[1], erasures_seen[2], erasures_seen[3], latency_seen[0], latency_seen[1]));
  endtask

  task automatic final_status_check();
    logic [15:0] status;
    wait_cycles(40);
    reg_read(RegRtStatus, status);
    if ((status & 16'h1FF1) != 0) fail($sformatf("RT_STATUS %h at the end of the run", status));
  endtask

  // early ends
  task automatic wait_early_end(int p, int cause);
    logic [15:0] status;
    status = '0;
    for (int i = 0; i < 8; i++) begin
      reg_read(RegRtStatus, status);
      if (status[StatusWaitAck]) break;
    end
    if (!status[StatusWaitAck] || !status[cause] || status[StatusRunning])
      fail($sformatf("pass %0d: RT_STATUS %h, expected an early end by bit %0d waiting for the acknowledge", p,
                     status, cause));
    ended[p] = 1;
  endtask

  // an output emitted just before the end may be lost in the packer, or in the dclk registers under drst_n
  task automatic check_early_outputs(int p, int slack);
    logic [15:0] outputs;
    reg_read(RegRtOutputs, outputs);
    if (int'(outputs) < rt_received[p] || int'(outputs) > rt_received[p] + slack || int'(outputs) >= pass_n[p])
      fail($sformatf("pass %0d: RT_OUTPUTS %0d after its early end, %0d outputs seen at rt_data", p, outputs,
                     rt_received[p]));
    note($sformatf("pass %0d ended early after %0d outputs at rt_data, RT_OUTPUTS %0d", p, rt_received[p],
                   outputs));
  endtask

  task automatic acknowledge(int p, int cause);
    logic [15:0] status;
    // no queued pass may start before the acknowledge
    reg_read(RegRtStatus, status);
    if (status[StatusRunning] || !status[StatusWaitAck])
      fail($sformatf("pass %0d: RT_STATUS %h before the acknowledge", p, status));
    reg_write(RegRtCommand, 16'h0002, p);
    reg_read(RegRtStatus, status);
    if (status[StatusWaitAck] || !status[cause])
      fail($sformatf("pass %0d: RT_STATUS %h after the acknowledge", p, status));
    reg_write(RegRtStatus, 16'h1 << cause);
    reg_expect(RegRtStatus, 16'h0000, "RT_STATUS after clearing the early-end flag", 16'h1 << cause);
  endtask

  // runs
  task automatic run_workload();
    start_passes();
    wait_passes();
  endtask

  task automatic print_figures();
    int slowest;
    int rate;
    slowest = -1;
    for (int t = 0; t < 4; t++) begin
      rate = (window_count[t] * 1000 + (window_end[t] - window_first[t]) / 2) / (window_end[t] - window_first[t]);
      note($sformatf("track %0d: %0d detected outputs from lines %0d to %0d, %0d per 1000 cycles", t, window_count[t],
                     window_first[t], window_end[t], rate));
      if (slowest < 0 || rate < slowest) slowest = rate;
    end
    $display("FIGURE soft_per_kcycle %0d", slowest);
    if (ready_rise[0] >= 0 && done[0]) begin
      note("rt_pass_cycles runs from the dclk edge that first shows prior_ready high to the one with the last rt_valid");
      $display("FIGURE rt_pass_cycles %0d", last_out[0] - ready_rise[0]);
    end else begin
      fail("no re-timing pass time measured");
    end
    $display("FIGURE latency_cycles %0d", latency_max);
  endtask

  // The partition's level runs the workload alone, so its own checks follow the figures in the same run.
  task automatic partition_checks();
    // every CONTROL bit both ways
    for (int t = 0; t < 4; t++) begin
      list_add(part_reg(t, PartControl), 1, 16'h5A55, 16'h5A55, $sformatf("CONTROL of track %0d", t));
      list_add(part_reg(t, PartControl), 1, 16'hA5A2, 16'hA5A2, $sformatf("CONTROL of track %0d", t));
      list_add(part_reg(t, PartControl), 1, ControlReset, ControlReset, $sformatf("CONTROL of track %0d", t));
    end
    list_run();

    // a fresh session with its own CONTROL words and overload bursts
    assert_srst();
    wait_cycles(20);
    load_case("overload");
    release_srst(1);
    while (!drive_on) @(negedge sclk);
    write_controls();
    start_passes();
    wait_passes();
    finish_session();
    final_status_check();

    // both tape-speed extremes with frequent dropouts, stops and TRACK_OFF
    run_dropouts("dropouts_slow");
    run_dropouts("dropouts_fast");
  endtask

  // full buffers on every track, segments from checkpoints 1, 2, 7 and 0, the passes queued behind each other
  task automatic run_segments();
    start_passes();
    wait_passes();
  endtask

  task automatic run_speed();
    // the decoder at the slow extreme leaves about one dclk cycle in four without a prior
    prior_gaps = test == "speed_slow";
    start_passes();
    wait_passes();
    finish_session();
    partial_word_passes(test == "speed_slow" ? 3 : 1);
  endtask

  // A fresh session with frequent dropouts and register accesses in long gaps. Samples of no case run up to the
  // cycle before srst_n falls, so that it catches interpolants in flight, and no sample comes until the case's
  // first, in the first cycle after the release. The datapath clock gates then pass no edge during the reset.
  task automatic run_dropouts(string name);
    soft_ignore = 1;
    drive_on = 0;
    junk_samples = 1;
    wait_cycles(200);
    junk_samples = 0;
    @(negedge sclk);
    assert_srst();
    wait_cycles(20);
    soft_ignore = 0;
    load_case(name);
    load_ops();
    load_lock();
    release_srst(1);
    junk_samples = 0;
    while (!drive_on) @(negedge sclk);
    write_controls();
    run_ops();
    finish_session();
    check_lock();
    final_status_check();
  endtask

  // Every track at a tape-speed extreme with dropouts of every length, srst_n and drst_n each in a dropout
  // with samples in the first cycle after it, rrst_n with an access in the node's first cycle after it, and
  // register accesses while each track's gate is closed.
  task automatic run_erasures();
    soft_expect = 1;
    run_dropouts("erasures");
    drive_on = 0;
  endtask

  task automatic load_ops();
    foreach (ops_mem[i]) ops_mem[i] = 36'h8_0000_0000;
    $readmemh(case_file("ops.hex"), ops_mem);
    op_count = 0;
    while (op_count < 4 * MaxOps && !ops_mem[op_count][35]) op_count++;
    if (op_count == 0 || op_count % 4 != 0) fail({"ops.hex does not hold whole accesses: ", case_file("ops.hex")});
    op_count = op_count / 4;
    foreach (calibrate_mem[i]) calibrate_mem[i] = 20'h8_0000;
    for (int i = 0; i < op_count; i++) begin
      if (int'(ops_mem[4 * i][15:12]) == OpCalibrate) begin
        $readmemh(case_file("calibrate.hex"), calibrate_mem);
        break;
      end
    end
  endtask

  task automatic load_lock();
    foreach (lock_mem[i]) lock_mem[i] = 20'h8_0000;
    $readmemh(case_file("lock.hex"), lock_mem);
    foreach (lock_mem[i]) if (lock_mem[i][19]) fail({"lock.hex incomplete: ", case_file("lock.hex")});
    for (int t = 0; t < 4; t++) begin
      for (int i = 0; i < MaxTruth; i++) truth_mem[t * MaxTruth + i] = 5'h10;
      $readmemh(case_file($sformatf("truth%0d.hex", t)), truth_mem, t * MaxTruth);
      if (int'(lock_mem[5 * t]) + 2 * int'(lock_mem[5 * t + 1]) > MaxTruth ||
          truth_mem[t * MaxTruth + int'(lock_mem[5 * t]) + 2 * int'(lock_mem[5 * t + 1]) - 1][4])
        fail($sformatf("truth%0d.hex is shorter than lock.hex needs", t));
    end
  endtask

  // Sends an access so that, by the measured read latency, it reaches the partitions or the top's registers at
  // most seven cycles before the given line. The frame starts at the first rclk fall after the call, which comes
  // within one rclk period, and a write's strobe follows the cycle that a read would sample by one cycle.
  task automatic aim_access(int line, bit write, logic [7:0] address, logic [15:0] wdata, output logic [1:0] status,
                            output logic [15:0] rdata, output int strobe);
    if (read_latency < 0) begin
      fail("an access timed on the ring before its latency was measured");
      read_latency = 0;
    end
    wait_until(session_base + line - read_latency - 1 - 7);
    ring_access(write, address, wdata, status, rdata);
    strobe = int'(tx_first_cycle - session_base) + read_latency + 1;
  endtask

  // A read of a partition register whose value the case lists for every line of a window: the value found gives
  // the cycle that the read sampled, and so the ring's latency from a frame's first byte.
  task automatic calibrate_ring(int track, logic [3:0] address, int first, int last, int offset);
    logic [1:0] status;
    logic [15:0] value;
    int sent;
    int found;
    int hits;
    wait_until(session_base + first);
    ring_acquire(1);
    ring_access(0, part_reg(track, int'(address)), '0, status, value);
    ring_release();
    sent = int'(tx_first_cycle - session_base);
    hits = 0;
    found = -1;
    for (int line = sent; line <= sent + 80 && line <= last; line++) begin
      if (line >= first && calibrate_mem[offset + line - first] == {4'h0, value}) begin
        found = line;
        hits++;
      end
    end
    if (status != 0 || hits != 1) begin
      fail($sformatf("timing read of local register %0d of track %0d sent in line %0d read %h (status %0d), found in %0d lines of the case's",
                     address, track, sent, value, status, hits));
    end else begin
      read_latency = found - sent;
      note($sformatf("a read sent in line %0d sampled line %0d: the ring's read latency is %0d cycles", sent, found,
                     read_latency));
    end
  endtask

  // A partition write timed to act in a window of lines that the case gives, in which the model's outcome is the
  // same wherever its strobe comes. The bench holds the ring from well before, so that nothing delays it.
  task automatic aimed_write(int track, logic [3:0] address, logic [15:0] value, int first, int last);
    logic [1:0] status;
    logic [15:0] echo;
    int strobe;
    ring_reserved_at = session_base + last - 2 - read_latency - 8;
    wait_until(ring_reserved_at - 120);
    ring_acquire(1);
    ring_flush("a timed write");
    aim_access(last - 2, 1, part_reg(track, int'(address)), value, status, echo, strobe);
    ring_release();
    ring_reserved_at = -1;
    if (status != 0) fail($sformatf("timed write to local register %0d of track %0d answered status %0d", address,
                                    track, status));
    if (strobe < first || strobe > last)
      fail($sformatf("write of %h to local register %0d of track %0d came in line %0d, outside its window (lines %0d to %0d)",
                     value, address, track, strobe, first, last));
    else
      note($sformatf("write of %h to local register %0d of track %0d came in line %0d, within its window (lines %0d to %0d)",
                     value, address, track, strobe, first, last));
  endtask

  // Each access starts at or after its first line and must end by its last, because the case's values hold only
  // in that window. Reads are compared with the model's value there.
  task automatic run_ops();
    int calibrated;
    int kind;
    int track;
    int first;
    int last;
    logic [3:0] address;
    logic [15:0] value;
    string what;
    calibrated = 0;
    for (int i = 0; i < op_count; i++) begin
      kind = int'(ops_mem[4 * i][15:12]);
      track = int'(ops_mem[4 * i][9:8]);
      address = ops_mem[4 * i][3:0];
      value = ops_mem[4 * i + 1][15:0];
      first = int'(ops_mem[4 * i + 2][31:0]);
      last = int'(ops_mem[4 * i + 3][31:0]);
      if (kind == OpCalibrate) begin
        calibrate_ring(track, address, first, last, calibrated);
        calibrated += last - first + 1;
        continue;
      end
      if (kind == OpAimed) begin
        aimed_write(track, address, value, first, last);
        continue;
      end
      wait_until(session_base + first);
      what = $sformatf("access %0d (line %0d) to local register %0d of track %0d", i, first, address, track);
      case (kind)
        OpRead: reg_expect(part_reg(track, int'(address)), value, what);
        OpWrite: reg_write(part_reg(track, int'(address)), value);
        OpDrst: begin
          #1.7;
          assert_drst();
          wait_until(session_base + last);
          #1.3;
          release_drst();
          note($sformatf("drst_n pulsed from line %0d to line %0d with every track stopped", first, last));
        end
        OpSrst: begin
          if (last >= sample_lines || sample_mem[last][35:32] != 4'hF)
            fail($sformatf("ops.hex: no sample on every track in line %0d, the first after srst_n", last));
          #1.7;
          assert_srst();
          lost_first = cycle + 1;
          lost_last = -1;
          // two synchronizer stages, so that the partitions leave reset in the cycle of the last line
          wait_until(session_base + last - 2);
          #1.3;
          srst_n = 1;
          lost_last = cycle + ResetSettle;
          note($sformatf("srst_n pulsed from line %0d to line %0d, samples again in line %0d", first, last, last));
        end
        OpRrst: begin
          rrst_access(i, first, last);
          i++;
        end
        default: fail($sformatf("ops.hex: access %0d has kind %0d", i, kind));
      endcase
      if (kind != OpRrst && cycle - session_base > last)
        fail($sformatf("%s ended in line %0d, after its last line %0d", what, cycle - session_base, last));
    end
  endtask

  // rrst_n alone, then the next access of the list with its request frame in the node's first cycle out of reset
  task automatic rrst_access(int i, int first, int last);
    int kind;
    int track;
    logic [3:0] address;
    logic [15:0] value;
    logic [1:0] status;
    logic [15:0] data;
    kind = int'(ops_mem[4 * i + 4][15:12]);
    track = int'(ops_mem[4 * i + 4][9:8]);
    address = ops_mem[4 * i + 4][3:0];
    value = ops_mem[4 * i + 5][15:0];
    if (i + 1 >= op_count || (kind != OpRead && kind != OpWrite) || int'(ops_mem[4 * i + 6][31:0]) != last) begin
      fail($sformatf("ops.hex: rrst_n at line %0d is not followed by an access in line %0d", first, last));
      return;
    end
    ring_acquire();
    ring_flush("rrst_n");
    rrst_n = 0;
    rrst_edges = 0;
    wait_until(session_base + last);
    release_rrst();
    ring_access(kind == OpWrite, part_reg(track, int'(address)), value, status, data);
    ring_release();
    if (status != 0) fail($sformatf("first access after rrst_n answered status %0d", status));
    else if (kind == OpRead && data != value)
      fail($sformatf("first access after rrst_n read %h from local register %0d of track %0d, expected %h", data,
                     address, track, value));
    note($sformatf("rrst_n pulsed from line %0d to line %0d, then access %0d in the node's first cycle out of it",
                   first, last, i + 1));
    if (cycle - session_base > int'(ops_mem[4 * i + 7][31:0]))
      fail($sformatf("access %0d after rrst_n ended in line %0d, after its last line %0d", i + 1, cycle - session_base,
                     ops_mem[4 * i + 7][31:0]));
  endtask

  // Locked at the end: the design's last decisions match the recorded bits at one of the allowed alignments, and
  // INTEG, read over the ring, lies near the value that the tape speed needs.
  task automatic check_lock();
    int symbols;
    int window;
    int limit;
    int tolerance;
    int best;
    int best_offset;
    int wrong;
    int first;
    logic signed [15:0] needed;
    logic signed [15:0] integ;
    for (int t = 0; t < 4; t++) begin
      symbols = int'(lock_mem[5 * t]);
      window = int'(lock_mem[5 * t + 1]);
      limit = int'(lock_mem[5 * t + 2]);
      needed = lock_mem[5 * t + 3][15:0];
      tolerance = int'(lock_mem[5 * t + 4]);
      if (detected_seen[t] < symbols) begin
        fail($sformatf("track %0d gave %0d detected outputs, fewer than the %0d judged for lock", t,
                       detected_seen[t], symbols));
        continue;
      end
      first = detected_seen[t] - symbols;
      best = symbols + 1;
      best_offset = 0;
      for (int offset = 0; offset <= 2 * window; offset++) begin
        wrong = 0;
        for (int i = 0; i < symbols; i++)
          if (!detected_taken[t * MaxLines + first + i][5] != truth_mem[t * MaxTruth + offset + i][0]) wrong++;
        if (wrong < best) begin
          best = wrong;
          best_offset = offset - window;
        end
      end
      reg_read(part_reg(t, PartInteg), integ);
      if (best > limit)
        fail($sformatf("track %0d not locked at the end: %0d of its last %0d decisions differ from the recorded bits",
                       t, best, symbols));
      if (integ > needed + tolerance || integ < needed - tolerance)
        fail($sformatf("track %0d ends with INTEG %0d, the tape speed needs %0d", t, integ, needed));
      note($sformatf("track %0d lock: %0d of %0d decisions wrong at alignment %0d, INTEG %0d (needs %0d)", t, best,
                     symbols, best_offset, integ, needed));
    end
  endtask

  // After the case, each track that no pass used gets samples of the bench's own that stop part-way through a
  // word at a chosen distance from a checkpoint, then a request of two symbols. The 64 markers of the stop end
  // part-way through a word too, so its writer must pad it after the timeout, and its segment registers are
  // worked out from the samples.
  task automatic partial_word_passes(int checkpoint_offset);
    bit used [4];
    int case_bytes;
    int unused;
    int written;
    int target;
    int k;
    int longest;
    int line;
    for (int t = 0; t < 4; t++) used[t] = 0;
    for (int p = 0; p < pass_count; p++) used[pass_track[p]] = 1;
    soft_ignore = 1;
    k = 0;
    longest = 0;
    for (int t = 0; t < 4; t++) begin
      extra_total[t] = 0;
      if (used[t]) continue;
      // the oldest word lands ten words short of a checkpoint within a few checkpoints of where the case left it
      walk_bytes(t, sample_lines + 2 * GapLimit, 0, case_bytes, unused, unused);
      written = (case_bytes + GapLimit + 7) / 8 + 1;
      target = (64 * ((written % 768 / 64 + 1 + (checkpoint_offset + 2 * k) % 6) % 12) + 758) % 768;
      written += ((target - written) % 768 + 768) % 768;
      extra_total[t] = 8 * (written - 1) + 3 + 2 * k - case_bytes - GapLimit;
      if (extra_total[t] > longest) longest = extra_total[t];
      k++;
    end
    line = int'(cycle - session_base) + 4;
    extra_first_line = line;
    while (drive_line < line + longest + 20) @(negedge sclk);
    k = 0;
    for (int t = 0; t < 4; t++) begin
      if (used[t]) continue;
      add_pass(line + longest + 300 + 260 * k, t, 2);
      k++;
    end
    start_passes();
    wait_passes();
  endtask

  // srst_n alone: a read in flight answers status 1, the ports fall quiet, and a fresh case starts in the
  // first cycle after the release, with a request long before its buffers are full
  task automatic run_reset_sclk();
    logic [1:0] status;
    logic [15:0] data;
    reg_write(RegRtStallLimit, 16'h0777);
    request_pass(0);
    check_segment(0);
    while (rt_received[0] < 1000) @(negedge sclk);

    ring_acquire(1);
    fork
      ring_access(0, RegRtNominal, '0, status, data);
      begin
        wait (ring_tx_active == 1);
        wait (ring_tx_active == 0);
        #17.3;
        assert_srst();
        note("srst_n asserted in mid-pass, with a read of RT_NOMINAL in flight");
      end
    join
    if (status != 1) fail($sformatf("read of RT_NOMINAL across srst_n answered status %0d, data %h", status, data));
    ring_access(1, RegRtStallLimit, 16'h0123, status, data);
    if (status != 1) fail($sformatf("write of RT_STALL_LIMIT during srst_n answered status %0d", status));
    ring_release();
    wait_cycles(40);

    load_case("retime");
    release_srst(1);
    while (!drive_on) @(negedge sclk);
    write_controls();
    reg_expect(RegRtStallLimit, 16'd1024, "RT_STALL_LIMIT after srst_n");
    reg_expect(RegRtCount, 16'h0000, "RT_COUNT after srst_n");
    reg_expect(RegRtStatus, 16'h0000, "RT_STATUS after srst_n");
    reg_expect(RegRtOutputs, 16'h0000, "RT_OUTPUTS after srst_n");
    start_passes();
    wait_passes();
    finish_session();
    final_status_check();
    srst_read_sweep();
  endtask

  // srst_n pulses of 100 ns at stepped times against a read of ID; the node sees the sclk reset through its own
  // two-flop synchronizer, so a pulse less than two rclk periods before the response may go unseen
  task automatic srst_read_sweep();
    logic [1:0] status;
    logic [15:0] data;
    realtime pulse_time;
    realtime response_time;
    int answered_reset;
    int answered_ok;
    answered_reset = 0;
    answered_ok = 0;
    drive_on = 0;
    soft_expect = 0;
    for (int step = 0; step < 28; step++) begin
      ring_acquire(1);
      pulse_time = 0;
      fork
        ring_access(0, RegId, '0, status, data);
        begin
          wait (ring_tx_active == 1);
          wait (ring_tx_active == 0);
          #(3.1 + 9.7 * step);
          pulse_time = $realtime;
          assert_srst();
          wait_cycles(14);
          release_srst(0);
        end
      join
      ring_release();
      // byte 0 of the response left the node one half rclk period before the monitor saw it
      response_time = last_rx_time - 25.0;
      if (pulse_time < response_time - 100.0 && status != 1)
        fail($sformatf("read of ID with srst_n pulsed %0.1f ns before the response answered status %0d, data %h",
                       response_time - pulse_time, status, data));
      if (pulse_time > response_time && (status != 0 || data != 16'h5954))
        fail($sformatf("read of ID with srst_n pulsed after the response answered status %0d, data %h", status,
                       data));
      if (status == 1) answered_reset++;
      if (status == 0) begin
        answered_ok++;
        if (data != 16'h5954) fail($sformatf("read of ID answered status 0 with data %h", data));
      end
      wait_cycles(4);
      reg_expect(RegId, 16'h5954, "ID after a srst_n pulse");
    end
    note($sformatf("srst_n pulses during reads of ID: %0d answered status 1, %0d answered status 0", answered_reset,
                   answered_ok));
  endtask

  // drst_n alone in mid-pass: live tracks run on, the pass ends early with its flag, the queued pass follows
  task automatic run_reset_dclk();
    int p;
    p = 0;
    while (p < pass_count - 1 && !pass_priors[p]) p++;
    fork
      begin
        start_passes();
        wait_passes();
      end
      begin
        while (rt_received[p] < pass_n[p] / 3) @(negedge sclk);
        #2.1;
        stop_kind[p] = StopDrst;
        ended[p] = 1;
        assert_drst();
        note($sformatf("drst_n asserted in pass %0d after %0d outputs", p, rt_received[p]));
        wait_cycles(25);
        #1.3;
        release_drst();
        wait_cycles(100);
        wait_early_end(p, StatusDrst);
        check_early_outputs(p, 8);
        wait_cycles(200);
        acknowledge(p, StatusDrst);
      end
    join
  endtask

  // rrst_n alone at stepped times across a ring write: the write is lost or completes, never corrupted
  real last_lost = -1.0;
  real first_kept = 1.0e9;

  task automatic rrst_write_trial(real offset, int trial);
    logic [1:0] status;
    logic [15:0] data;
    logic [15:0] old_value;
    logic [15:0] new_value;
    frame_t response;
    bit ok;
    old_value = 16'h1100 + 16'(trial);
    new_value = 16'h2200 + 16'(trial);
    reg_write(RegRtStallLimit, old_value);
    ring_acquire();
    ring_flush("the rrst_n sweep");
    fork
      ring_send(request_frame(1, 4'h0, RegRtStallLimit, new_value));
      begin
        wait (ring_tx_active == 1);
        #(offset);
        rrst_n = 0;
        rrst_edges = 0;
      end
    join
    repeat (3) @(posedge ring_clock);

    // a response completed before the reset must answer the write
    while (rx_queue.size() > 0) begin
      ring_receive(response, ok, 0);
      if (response[7:0] != 8'hC0 || response[15:8] != RegRtStallLimit || response[31:16] != new_value)
        fail($sformatf("frame %h came back from the write cut by rrst_n", response));
    end

    // the first frame after the reset, in the node's first cycle out of it
    release_rrst();
    ring_access(0, RegRtStallLimit, '0, status, data);
    ring_release();
    if (status != 0) fail($sformatf("first read after rrst_n answered status %0d", status));
    if (data == new_value) begin
      if (offset < first_kept) first_kept = offset;
    end else if (data == old_value) begin
      if (offset > last_lost) last_lost = offset;
    end else begin
      fail($sformatf("rrst_n %0.1f ns into a write left RT_STALL_LIMIT at %h (old %h, new %h)", offset, data,
                     old_value, new_value));
    end
  endtask

  task automatic run_reset_ring();
    logic [1:0] status;
    logic [15:0] data;
    frame_t response;
    bit ok;
    real coarse_kept;
    reg_write(RegRtNominal, 16'hFC00);
    reg_write(RegRtLoop, 16'h0065);

    // coarse steps over the frame and the handoff, then fine steps where the write starts to survive
    for (int step = 0; step < 16; step++) rrst_write_trial(9.7 + 20.0 * step, step);
    coarse_kept = first_kept;
    if (coarse_kept > 1.0e8) begin
      fail("no write survived an rrst_n asserted after its frame");
    end else begin
      for (int step = 0; step < 24; step++) rrst_write_trial(coarse_kept - 20.0 + 0.9 * step, 16 + step);
    end
    if (last_lost > first_kept)
      fail($sformatf("rrst_n lost a write at %0.1f ns into its frame but kept one at %0.1f ns", last_lost,
                     first_kept));
    note($sformatf("rrst_n across a write: lost up to %0.1f ns after the frame began, kept from %0.1f ns", last_lost,
                   first_kept));

    // a frame sent while the node is in reset is ignored
    ring_acquire();
    rrst_n = 0;
    rrst_edges = 0;
    repeat (2) @(posedge ring_clock);
    ring_send(request_frame(1, 4'h0, RegRtStallLimit, 16'h3333));
    repeat (2) @(posedge ring_clock);
    release_rrst();
    ring_access(0, RegRtStallLimit, '0, status, data);
    ring_release();
    if (status != 0 || data == 16'h3333) fail($sformatf("frame sent during rrst_n took effect (status %0d, %h)",
                                                         status, data));

    // a frame that starts one rclk cycle before the node leaves reset is dropped
    ring_acquire();
    rrst_n = 0;
    rrst_edges = 0;
    repeat (2) @(posedge ring_clock);
    @(negedge ring_clock);
    rrst_n = 1;
    @(posedge ring_clock);
    ring_send(request_frame(0, 4'h0, RegId, 16'h0000));
    ring_receive(response, ok, 40);
    if (ok) fail($sformatf("a frame that began before the node left rrst_n was answered with %h", response));
    ring_release();

    // configuration kept
    reg_expect(RegRtNominal, 16'hFC00, "RT_NOMINAL after rrst_n");
    reg_expect(RegRtLoop, 16'h0065, "RT_LOOP after rrst_n");
    for (int t = 0; t < 4; t++) reg_expect(part_reg(t, PartControl), ControlReset, "CONTROL after rrst_n");
  endtask

  // requests that must be refused leave the running pass and the queue alone
  task automatic request_refused(int track, int count, string why);
    logic [1:0] status;
    logic [15:0] value;
    ring_acquire();
    if (count >= 0) ring_access(1, RegRtCount, 16'(count), status, value);
    ring_access(1, RegRtRequest, 16'(4 + track), status, value);
    ring_access(0, RegRtStatus, '0, status, value);
    if (!value[StatusRefused]) fail($sformatf("request for track %0d (%s) not refused: RT_STATUS %h", track, why,
                                              value));
    ring_access(1, RegRtStatus, 16'h1 << StatusRefused, status, value);
    ring_release();
    note($sformatf("request for track %0d refused: %s", track, why));
  endtask

  task automatic retime_collisions();
    logic [15:0] status;
    logic [15:0] state;
    int free_track;
    bit used [4];

    // the first pass runs with the others queued behind it
    while (!req_sent[pass_count - 1]) @(negedge sclk);
    wait_cycles(80);
    reg_read(RegRtStatus, status);
    if (current_pass() != 0) begin
      fail("the first pass ended before the queue could be read");
    end else begin
      if (!status[StatusRunning] || status[2:1] != 2'(pass_track[0]) || status[StatusPriors] != pass_priors[0])
        fail($sformatf("RT_STATUS %h while pass 0 runs on track %0d", status, pass_track[0]));
      if (status[7:5] != 3'(pass_count - 1) && status[7:5] != 3'(pass_count))
        fail($sformatf("RT_STATUS %h shows %0d requests queued, %0d wait behind the running pass", status,
                       status[7:5], pass_count - 1));
      reg_read(track_reg(pass_track[0], TrackState), state);
      if (current_pass() == 0 && state[3:0] != 4'b0101)
        fail($sformatf("TRACK_STATE %h of track %0d whose pass runs", state, pass_track[0]));
      reg_read(track_reg(pass_track[pass_count - 1], TrackState), state);
      if (current_pass() < pass_count - 1 && state[3:0] != 4'b0011)
        fail($sformatf("TRACK_STATE %h of queued track %0d", state, pass_track[pass_count - 1]));
      request_refused(pass_track[pass_count - 1], -1, "track already queued");
    end

    // right after the first pass ends its track has resumed with no sample yet; then the running track
    while (current_pass() != 1) @(negedge sclk);
    request_refused(pass_track[0], -1, "no sample since the track resumed");
    reg_expect(track_reg(pass_track[0], TrackState), 16'h0000, "TRACK_STATE after the pass", 16'h000F);
    reg_expect(track_reg(pass_track[0], TrackWords), 16'h0000, "TRACK_WORDS after the pass");
    request_refused(pass_track[1], -1, "track whose pass runs");
    if (current_pass() != 1) fail("the second pass ended before its track's request was refused");

    // odd and zero counts, on a track that no pass uses
    for (int i = 0; i < 4; i++) used[i] = 0;
    for (int p = 0; p < pass_count; p++) used[pass_track[p]] = 1;
    free_track = -1;
    for (int i = 3; i >= 0; i--) if (!used[i]) free_track = i;
    if (free_track < 0) begin
      fail("case retime leaves no track free for the refused counts");
    end else begin
      request_refused(free_track, 101, "odd N");
      request_refused(free_track, 0, "N = 0");
      reg_expect(track_reg(free_track, TrackState), 16'h0000, "TRACK_STATE after refused requests", 16'h000F);
    end
  endtask

  task automatic run_retime();
    check_segments = 0;
    fork
      begin
        start_passes();
        wait_passes();
      end
      retime_collisions();
    join
  endtask

  // early ends by the stall limit and by abort, each acknowledged; pauses within the limit change nothing
  task automatic run_early_end();
    logic [15:0] status;
    int stalled;
    int aborted;
    longint stop_cycle;
    check_segments = 0;
    reg_write(RegRtCommand, 16'h0001);
    reg_write(RegRtCommand, 16'h0002);
    reg_expect(RegRtStatus, 16'h0000, "RT_STATUS after an abort and an acknowledge with no pass");
    reg_expect(RegRtCommand, 16'h0000, "RT_COMMAND");
    reg_write(RegRtStallLimit, 16'd400);
    reg_expect(RegRtStallLimit, 16'd400, "RT_STALL_LIMIT");

    stalled = -1;
    aborted = -1;
    for (int p = 0; p < pass_count; p++) begin
      if (pass_priors[p] && stalled < 0) stalled = p;
      else if (pass_priors[p]) aborted = p;
    end
    if (stalled < 0 || aborted < 0) fail("case retime needs two passes with priors");

    fork
      begin
        start_passes();
        wait_passes();
      end
      if (stalled >= 0 && aborted >= 0) begin
        // priors stopped beyond the stall limit
        while (2 * words_sent[stalled] < pass_n[stalled] / 3) @(negedge sclk);
        stop_kind[stalled] = StopStall;
        stop_cycle = cycle;
        // the FIFO can still hold 32 priors, and a read samples the register about halfway through
        wait_until(stop_cycle + 300);
        reg_read(RegRtStatus, status);
        if (!status[StatusRunning] || status[StatusStall] || status[StatusWaitAck])
          fail($sformatf("RT_STATUS %h within the stall limit of 400 cycles", status));
        wait_until(stop_cycle + 400 + 32 + 60);
        wait_early_end(stalled, StatusStall);
        check_early_outputs(stalled, 1);
        wait_cycles(300);
        acknowledge(stalled, StatusStall);

        // a pause longer than the old limit, with the limit off
        while (current_pass() != aborted || 2 * words_sent[aborted] < pass_n[aborted] / 4) @(negedge sclk);
        reg_write(RegRtStallLimit, 16'd0);
        prior_pause = 1;
        wait_cycles(600);
        reg_read(RegRtStatus, status);
        if (!status[StatusRunning] || status[StatusStall] || status[StatusWaitAck])
          fail($sformatf("RT_STATUS %h in a pause with the stall limit off", status));
        prior_pause = 0;
        reg_write(RegRtStallLimit, 16'd400);

        // abort over the ring
        while (rt_received[aborted] < pass_n[aborted] / 2) @(negedge sclk);
        stop_kind[aborted] = StopAbort;
        reg_write(RegRtCommand, 16'h0001);
        wait_early_end(aborted, StatusAbort);
        check_early_outputs(aborted, 1);
        wait_cycles(200);
        acknowledge(aborted, StatusAbort);
      end
    join
  endtask

  // ring access to every register
  task automatic expect_status(bit write, logic [7:0] address, logic [15:0] wdata, logic [1:0] expected,
                               string what);
    logic [1:0] status;
    logic [15:0] data;
    ring_acquire();
    ring_access(write, address, wdata, status, data);
    ring_release();
    if (status != expected)
      fail($sformatf("access (write %0d) to 0x%02h (%s) answered status %0d, expected %0d", write, address,
                     what, status, expected));
  endtask

  task automatic ring_forward(frame_t frame, frame_t expected, string what);
    frame_t seen;
    bit ok;
    ring_acquire();
    ring_flush(what);
    ring_send(frame);
    ring_receive(seen, ok, 20);
    if (!ok) fail($sformatf("%s: nothing forwarded", what));
    else begin
      if (seen != expected) fail($sformatf("%s: forwarded %h, expected %h", what, seen, expected));
      if (last_rx_rc - tx_first_rc != 1)
        fail($sformatf("%s: forwarded %0d rclk cycles after it arrived, expected 1", what, last_rx_rc - tx_first_rc));
    end
    ring_receive(seen, ok, 40);
    if (ok) fail($sformatf("%s: the node also answered with %h", what, seen));
    ring_release();
  endtask

  // register lists: an optional write, then a read compared under a mask
  logic [7:0] list_address [$];
  bit list_write [$];
  logic [15:0] list_wdata [$];
  logic [15:0] list_expected [$];
  string list_name [$];

  function automatic void list_add(logic [7:0] address, bit write, logic [15:0] wdata, logic [15:0] expected,
                                   string name);
    list_address.push_back(address);
    list_write.push_back(write);
    list_wdata.push_back(wdata);
    list_expected.push_back(expected);
    list_name.push_back(name);
  endfunction

  task automatic list_run();
    for (int i = 0; i < list_address.size(); i++) begin
      if (list_write[i]) reg_write(list_address[i], list_wdata[i]);
      reg_expect(list_address[i], list_expected[i], list_name[i]);
    end
    list_address.delete();
    list_write.delete();
    list_wdata.delete();
    list_expected.delete();
    list_name.delete();
  endtask

  task automatic run_registers();
    frame_t seen;
    bit ok;
    logic [7:0] unmapped [16] = '{8'h09, 8'h0A, 8'h0B, 8'h0E, 8'h0F, 8'h17, 8'h1F, 8'h27, 8'h2F, 8'h30, 8'h3F,
                                  8'h46, 8'h4F, 8'h76, 8'h80, 8'hFF};
    string track_names [7] = '{"TRACK_STATE", "SEG_WORDS", "SEG_START", "SEG_END", "SEG_SYMBOL", "TRACK_WORDS",
                               "SEG_VALID"};
    string part_names [6] = '{"CONTROL", "GAIN", "NOMINAL", "INTEG", "PHASE", "SYMBOLS"};
    logic [15:0] part_reset [6] = '{ControlReset, 16'd256, 16'd64888, 16'h0000, 16'h0000, 16'h0000};

    // reset values
    list_add(RegId, 0, 0, 16'h5954, "ID");
    list_add(RegRtRequest, 0, 0, 16'h0000, "RT_REQUEST");
    list_add(RegRtCount, 0, 0, 16'h0000, "RT_COUNT");
    list_add(RegRtCommand, 0, 0, 16'h0000, "RT_COMMAND");
    list_add(RegRtStallLimit, 0, 0, 16'd1024, "RT_STALL_LIMIT");
    list_add(RegRtStatus, 0, 0, 16'h0000, "RT_STATUS");
    list_add(RegRtLoop, 0, 0, RtLoopReset, "RT_LOOP");
    list_add(RegRtNominal, 0, 0, 16'd64888, "RT_NOMINAL");
    list_add(RegRtOutputs, 0, 0, 16'h0000, "RT_OUTPUTS");
    for (int t = 0; t < 4; t++) begin
      for (int offset = 0; offset < 7; offset++)
        list_add(track_reg(t, offset), 0, 0, 16'h0000, $sformatf("%s of track %0d", track_names[offset], t));
      for (int offset = 0; offset < 6; offset++)
        list_add(part_reg(t, offset), 0, 0, part_reset[offset], $sformatf("%s of track %0d", part_names[offset], t));
    end
    list_run();

    // read-write registers; bits not named read 0
    list_add(RegRtCount, 1, 16'hFFFF, 16'h3FFF, "RT_COUNT");
    list_add(RegRtCount, 1, 16'h2AAA, 16'h2AAA, "RT_COUNT");
    list_add(RegRtStallLimit, 1, 16'hFFFF, 16'hFFFF, "RT_STALL_LIMIT");
    list_add(RegRtStallLimit, 1, 16'h5A5A, 16'h5A5A, "RT_STALL_LIMIT");
    list_add(RegRtLoop, 1, 16'hFFFF, 16'h00FF, "RT_LOOP");
    list_add(RegRtLoop, 1, 16'h1234, 16'h0034, "RT_LOOP");
    list_add(RegRtNominal, 1, 16'hFFFF, 16'hFFFF, "RT_NOMINAL");
    list_add(RegRtNominal, 1, 16'h0000, 16'h0000, "RT_NOMINAL");
    list_add(RegRtNominal, 1, 16'hA5A5, 16'hA5A5, "RT_NOMINAL");
    for (int t = 0; t < 4; t++) begin
      list_add(part_reg(t, PartControl), 1, 16'hFFFF, 16'hFFF7, $sformatf("CONTROL of track %0d", t));
      list_add(part_reg(t, PartControl), 1, 16'h0000, 16'h0000, $sformatf("CONTROL of track %0d", t));
      list_add(part_reg(t, PartGain), 1, 16'hFFFF, 16'h03FF, $sformatf("GAIN of track %0d", t));
      list_add(part_reg(t, PartGain), 1, 16'd300, 16'd300, $sformatf("GAIN of track %0d", t));
      list_add(part_reg(t, PartNominal), 1, 16'h1234 + 16'(t), 16'h1234 + 16'(t), $sformatf("NOMINAL of track %0d", t));
    end

    // read-only registers ignore writes
    list_add(RegId, 1, 16'h0000, 16'h5954, "ID");
    list_add(RegRtOutputs, 1, 16'h5555, 16'h0000, "RT_OUTPUTS");
    list_add(RegRtCommand, 1, 16'h0000, 16'h0000, "RT_COMMAND");
    list_add(RegRtStatus, 1, 16'h00FF, 16'h0000, "RT_STATUS");
    for (int t = 0; t < 4; t++) begin
      for (int offset = 0; offset < 7; offset++)
        list_add(track_reg(t, offset), 1, 16'hFFFF, 16'h0000, $sformatf("%s of track %0d", track_names[offset], t));
      for (int offset = PartInteg; offset <= PartSymbols; offset++)
        list_add(part_reg(t, offset), 1, 16'hFFFF, 16'h0000, $sformatf("%s of track %0d", part_names[offset], t));
    end

    // requests refused with N = 0, with N odd and with no samples; RT_REQUEST keeps the last value written
    list_add(RegRtCount, 1, 16'h0000, 16'h0000, "RT_COUNT");
    list_add(RegRtRequest, 1, 16'hFFFF, 16'h0007, "RT_REQUEST");
    list_add(RegRtStatus, 0, 0, 16'h0100, "RT_STATUS after a request with N = 0");
    list_add(RegRtStatus, 1, 16'h0100, 16'h0000, "RT_STATUS after clearing bit 8");
    list_add(RegRtCount, 1, 16'd101, 16'd101, "RT_COUNT");
    list_add(RegRtRequest, 1, 16'h0001, 16'h0001, "RT_REQUEST");
    list_add(RegRtStatus, 0, 0, 16'h0100, "RT_STATUS after a request with N odd");
    list_add(RegRtStatus, 1, 16'h1F00, 16'h0000, "RT_STATUS after clearing bits 12:8");
    list_add(RegRtCount, 1, 16'd100, 16'd100, "RT_COUNT");
    list_add(RegRtRequest, 1, 16'h0002, 16'h0002, "RT_REQUEST");
    list_add(RegRtStatus, 0, 0, 16'h0100, "RT_STATUS after a request for a track with no sample");
    list_add(track_reg(2, TrackState), 0, 0, 16'h0000, "TRACK_STATE after a refused request");
    list_add(RegRtStatus, 1, 16'hFFFF, 16'h0000, "RT_STATUS after clearing");
    list_add(RegRtRequest, 0, 0, 16'h0002, "RT_REQUEST after writes to other registers");

    // restore
    list_add(RegRtCount, 1, 16'h0000, 16'h0000, "RT_COUNT");
    list_add(RegRtStallLimit, 1, 16'd1024, 16'd1024, "RT_STALL_LIMIT");
    list_add(RegRtLoop, 1, RtLoopReset, RtLoopReset, "RT_LOOP");
    list_add(RegRtNominal, 1, 16'd64888, 16'd64888, "RT_NOMINAL");
    for (int t = 0; t < 4; t++) begin
      for (int offset = PartControl; offset <= PartNominal; offset++)
        list_add(part_reg(t, offset), 1, part_reset[offset], part_reset[offset],
                 $sformatf("%s of track %0d", part_names[offset], t));
    end
    list_run();

    // unmapped addresses
    foreach (unmapped[i]) begin
      expect_status(0, unmapped[i], '0, 2'd2, "unmapped");
      expect_status(1, unmapped[i], 16'hBEEF, 2'd2, "unmapped");
    end

    // frames for other nodes and responses pass through, one rclk cycle later
    ring_forward(request_frame(1, 4'h1, RegRtStallLimit, 16'h0BAD), request_frame(1, 4'h0, RegRtStallLimit, 16'h0BAD),
                 "write with hop count 1");
    ring_forward(request_frame(0, 4'hF, RegId, 16'h1234), request_frame(0, 4'hE, RegId, 16'h1234),
                 "read with hop count 15");
    ring_forward({16'h0BAD, RegRtStallLimit, 8'hC0}, {16'h0BAD, RegRtStallLimit, 8'hC0}, "write response");
    ring_forward({16'h5954, RegId, 8'h90}, {16'h5954, RegId, 8'h90}, "read response with status 1");
    reg_expect(RegRtStallLimit, 16'd1024, "RT_STALL_LIMIT after forwarded frames");

    // a frame of three bytes is dropped, bytes after the fourth are ignored
    ring_acquire();
    ring_flush("a short frame");
    ring_send(request_frame(1, 4'h0, RegRtStallLimit, 16'h2222), 3);
    ring_receive(seen, ok, 40);
    if (ok) fail($sformatf("a three-byte frame was answered with %h", seen));
    ring_send(request_frame(1, 4'h0, RegRtStallLimit, 16'h3333), 6);
    ring_receive(seen, ok);
    if (!ok || seen != {16'h3333, RegRtStallLimit, 8'hC0})
      fail($sformatf("a six-byte write frame was answered with %h (ok %0d)", seen, ok));
    ring_release();
    reg_expect(RegRtStallLimit, 16'h3333, "RT_STALL_LIMIT after a six-byte frame");
    reg_write(RegRtStallLimit, 16'd1024);

    read_held_check();
  endtask

  // A read answers with the value at the access, not with what the register holds when the response leaves.
  // Samples start as the response frame begins, which moves PHASE well before the node sends its data bytes.
  task automatic read_held_check();
    logic [1:0] status;
    logic [15:0] data;
    reg_expect(part_reg(1, PartPhase), 16'h0000, "PHASE of track 1 with no samples");
    soft_expect = 1;
    soft_ignore = 1;
    ring_acquire();
    fork
      ring_access(0, part_reg(1, PartPhase), '0, status, data);
      begin
        @(posedge ring_out_frame);
        junk_samples = 1;
      end
    join
    ring_release();
    if (status != 0 || data != 0)
      fail($sformatf("read of PHASE answered status %0d with %h, the value after the access", status, data));
    reg_read(part_reg(1, PartPhase), data);
    if (data == 0) fail("PHASE of track 1 did not move with samples");
    junk_samples = 0;
  endtask

  // Scan capture: sclk, dclk and rclk stop, scan_mode hands every tree to tclk with scan_en low, and the design
  // runs as in function. Soft outputs must reach the dclk output registers and the ring must answer on tclk.
  bit scan_samples = 0;
  int scan_soft [4] = '{0, 0, 0, 0};
  int scan_edges = 0;

  always @(negedge tclk) begin
    if (scan_mode) begin
      scan_edges++;
      for (int t = 0; t < 4; t++) begin
        for (int position = 0; position < 2; position++) begin
          if (soft_valid[2 * t + position]) scan_soft[t]++;
          else if (soft_data[12 * t + 6 * position +: 6] != 0)
            fail($sformatf("track %0d soft_data %h while its valid is low in scan mode", t,
                           soft_data[12 * t + 6 * position +: 6]));
        end
      end
      if (prior_ready) fail("prior_ready high in scan mode with no pass");
    end
    if (scan_samples) begin
      smp_valid = 4'hF;
      smp_data = $urandom;
    end else if (scan_mode) begin
      smp_valid = '0;
      smp_data = '0;
    end
  end

  task automatic run_scan_capture();
    logic [15:0] phase;
    // a reset of its own after the register checks, so that the partitions start without samples
    assert_srst();
    wait_cycles(20);
    release_srst(0);
    wait_cycles(20);
    reg_write(part_reg(2, PartNominal), 16'h1357);
    soft_expect = 1;
    soft_ignore = 1;

    functional_clocks = 0;
    #(4 * period_ns + 60.0);
    if (sclk || dclk || rclk) fail("functional clocks did not stop low");
    @(negedge tclk);
    #5;
    scan_mode = 1;
    note("scan_mode set with tclk the only running clock");

    scan_samples = 1;
    repeat (120) @(negedge tclk);
    for (int t = 0; t < 4; t++) begin
      if (scan_soft[t] == 0) fail($sformatf("no soft output of track %0d reached the pins on tclk", t));
    end
    reg_expect(RegId, 16'h5954, "ID on tclk");
    reg_expect(part_reg(2, PartNominal), 16'h1357, "NOMINAL of track 2 on tclk");
    reg_write(part_reg(3, PartNominal), 16'h2468);
    reg_expect(part_reg(3, PartNominal), 16'h2468, "NOMINAL of track 3 written on tclk");
    reg_read(part_reg(0, PartPhase), phase);
    if (phase == 0) fail("PHASE of track 0 did not move with samples on tclk");
    note($sformatf("%0d tclk cycles in scan mode, soft outputs at the pins %0d %0d %0d %0d", scan_edges,
                   scan_soft[0], scan_soft[1], scan_soft[2], scan_soft[3]));

    // the pipelines drain before the trees go back, and the erasures of the accumulator's last steps leave
    scan_samples = 0;
    repeat (100) @(negedge tclk);
    if (soft_valid != 0) fail($sformatf("soft_valid %h with no samples on tclk", soft_valid));
    #5;
    scan_mode = 0;
    functional_clocks = 1;
    reg_expect(part_reg(3, PartNominal), 16'h2468, "NOMINAL of track 3 back in function");
    reg_write(part_reg(2, PartNominal), 16'd64888);
    reg_write(part_reg(3, PartNominal), 16'd64888);
  endtask

  // Resets in mid-pass, each while the pass replays its longest run of markers: the pass's outputs have reached
  // that run's first erasure, and the engine is some 30 bytes further on.
  task automatic rrst_in_pass(int p);
    logic [1:0] status;
    logic [15:0] data;
    ring_acquire(1);
    ring_flush("rrst_n in a pass");
    rrst_n = 0;
    rrst_edges = 0;
    note($sformatf("rrst_n asserted in pass %0d after %0d outputs", p, rt_received[p]));
    repeat (3) @(posedge ring_clock);
    release_rrst();
    ring_access(0, part_reg(pass_track[p], PartNominal), '0, status, data);
    ring_release();
    if (status != 0 || data != 16'd64888)
      fail($sformatf("read of NOMINAL in the node's first cycle after rrst_n answered status %0d with %h", status,
                     data));
  endtask

  task automatic drst_in_pass(int p);
    int q;
    #2.1;
    stop_kind[p] = StopDrst;
    ended[p] = 1;
    assert_drst();
    note($sformatf("drst_n asserted in pass %0d after %0d outputs", p, rt_received[p]));
    wait_cycles(25);
    #1.3;
    release_drst();
    wait_cycles(100);
    wait_early_end(p, StatusDrst);
    check_early_outputs(p, 8);
    wait_cycles(200);
    acknowledge(p, StatusDrst);

    // the next pass with priors takes a word at the first dclk edge that shows its prior_ready high
    q = p + 1;
    while (q < pass_count && !pass_priors[q]) q++;
    if (q >= pass_count) begin
      fail($sformatf("no pass with priors follows pass %0d and its drst_n", p));
      return;
    end
    while (first_ready_taken[q] < 0) @(negedge sclk);
    if (first_ready_taken[q] != 1) fail($sformatf("pass %0d took no prior at the first edge of its prior_ready", q));
    else note($sformatf("pass %0d took its first prior word at the first dclk edge of its prior_ready", q));
  endtask

  task automatic srst_in_pass(int p);
    ring_acquire(1);
    #1.7;
    assert_srst();
    lost_first = cycle + 1;
    lost_last = -1;
    acked[p] = 1;
    note($sformatf("srst_n asserted in pass %0d after %0d outputs", p, rt_received[p]));
    ring_release();
  endtask

  task automatic pass_resets();
    for (int p = 0; p < pass_count; p++) begin
      if (pass_event[p] == EventNone) continue;
      while (next_segment <= p || current_pass() != p || rt_received[p] < pass_mark[p]) @(negedge sclk);
      if (rt_received[p] > pass_mark[p] + 32)
        fail($sformatf("the reset in pass %0d came after %0d outputs, past the run of erasures from output %0d", p,
                       rt_received[p], pass_mark[p]));
      case (pass_event[p])
        EventRrst: rrst_in_pass(p);
        EventDrst: drst_in_pass(p);
        EventSrst: srst_in_pass(p);
        default: fail($sformatf("passes.hex: pass %0d has event %0d", p, pass_event[p]));
      endcase
    end
  endtask

  // Passes over dropouts of 1 to 300 cycles at three tape speeds, with strong priors and without, a freeze in
  // mid-dropout, a segment that starts after markers, GAIN and NOMINAL written while erasures drain, and each
  // reset alone in mid-pass. srst_n ends that session, and the next fills the buffer with a dropout after every
  // sample. A third session, after srst_n again, switches a track off while it records, replays samples of -128,
  // pauses the decoder in a run of erasures, races the partial-word timeout with a sample, and freezes segments
  // before the count of their first or their newest checkpoint is taken. A last srst_n comes while track 0
  // records, and a request for it before its next sample must be refused. Every pass output is compared, and
  // SEG_VALID with the valid outputs that came to the pins.
  task automatic run_retime_dropouts();
    logic [15:0] words;
    align_session = 0;
    load_ops();
    fork
      begin
        start_passes();
        wait_passes();
      end
      run_ops();
      pass_resets();
    join
    align_session = 1;
    wait_cycles(40);
    load_case("retime_capacity");
    op_count = 0;
    release_srst(1);
    while (!drive_on) @(negedge sclk);
    start_passes();
    wait_passes();
    finish_session();
    final_status_check();
    drive_on = 0;

    assert_srst();
    wait_cycles(20);
    load_case("retime_corners");
    align_session = 2;
    load_ops();
    release_srst(1);
    while (!drive_on) @(negedge sclk);
    fork
      begin
        start_passes();
        wait_passes();
      end
      run_ops();
    join
    if (races_won == 0) fail("no timed request met the last markers of a word before the timeout");
    finish_session();
    final_status_check();

    // srst_n while track 0 records, and a request for it before any sample
    reg_read(track_reg(0, TrackWords), words);
    if (words == 0) fail("track 0 holds no words before srst_n");
    drive_on = 0;
    assert_srst();
    wait_cycles(20);
    release_srst(0);
    wait_cycles(20);
    request_refused(0, 2, "no sample since srst_n");

    note({"rt_aligned_pct is the share of pass outputs of the first session whose symbol instant lies within half ",
          "a symbol of that of the live output they stand for"});
    if (compared_total[0] == 0) fail("no pass output was compared for symbol alignment");
    else $display("FIGURE rt_aligned_pct %0.1f", 100.0 * aligned_total[0] / compared_total[0]);
    note($sformatf("passes over full buffers with a dropout after every sample: %0d of %0d outputs aligned",
                   aligned_total[1], compared_total[1]));
    note($sformatf("passes of the third session: %0d of %0d outputs aligned", aligned_total[2], compared_total[2]));
  endtask

  // Dropouts of 1, 2, 64 and 65 cycles and passes over them, at a noise where detected outputs of reliability 0
  // come often. Each dropout's erasures are counted as runs of 000000 codes at the soft port and in each pass's
  // outputs, and compared with the model's. A detected output must never read 000000, and those of reliability 0
  // must read x00001 on both outputs. The session closes the run erasures, after a power-on of its own, and
  // runs alone as erasure_code.
  task automatic run_erasure_code();
    int lengths [4];
    int counted;
    int g;
    int length;
    int erasures;
    int seen;
    string name;
    start_passes();
    wait_passes();
    finish_session();
    drive_on = 0;

    for (int i = 0; i < 4; i++) lengths[i] = 0;
    for (int t = 0; t < 4; t++) begin
      close_zero_run(t);
      counted = 0;
      erasures = 0;
      seen = 0;
      for (g = 0; g < gap_count[t]; g++) begin
        length = gap_length(t, g);
        erasures += gap_model[t * MaxGaps + g];
        seen += gap_seen[t * MaxGaps + g];
        if (gap_seen[t * MaxGaps + g] != gap_model[t * MaxGaps + g] || gap_runs[t * MaxGaps + g] > 1)
          fail($sformatf("track %0d: the dropout of %0d cycles from line %0d gave %0d erasures at the soft port in %0d runs of 000000, the model %0d",
                         t, length, gap_first[t * MaxGaps + g], gap_seen[t * MaxGaps + g], gap_runs[t * MaxGaps + g],
                         gap_model[t * MaxGaps + g]));
        if (gap_model[t * MaxGaps + g] == 0) continue;
        counted++;
        case (length)
          1: lengths[0]++;
          2: lengths[1]++;
          64: lengths[2]++;
          65: lengths[3]++;
          default: ;
        endcase
      end
      note($sformatf("track %0d: %0d dropouts with erasures counted at the soft port, %0d erasures, the model %0d", t,
                     counted, seen, erasures));
    end
    note($sformatf("dropouts counted at the soft port by length: 1 cycle %0d, 2 cycles %0d, 64 cycles %0d, 65 cycles %0d",
                   lengths[0], lengths[1], lengths[2], lengths[3]));
    foreach (lengths[i]) if (lengths[i] == 0) fail("a dropout length of 1, 2, 64 or 65 cycles was not counted");

    for (int p = 0; p < pass_count; p++) begin
      counted = 0;
      erasures = 0;
      for (g = 0; g < gap_count[pass_track[p]]; g++) begin
        if (rt_gap_model[p * MaxGaps + g] == 0 && rt_gap_seen[p * MaxGaps + g] == 0) continue;
        if (rt_gap_seen[p * MaxGaps + g] != rt_gap_model[p * MaxGaps + g] || rt_gap_runs[p * MaxGaps + g] != 1)
          fail($sformatf("pass %0d: the dropout of %0d cycles from line %0d gave %0d erasures in %0d runs of 000000, the model %0d",
                         p, gap_length(pass_track[p], g), gap_first[pass_track[p] * MaxGaps + g],
                         rt_gap_seen[p * MaxGaps + g], rt_gap_runs[p * MaxGaps + g], rt_gap_model[p * MaxGaps + g]));
        counted++;
        erasures += rt_gap_seen[p * MaxGaps + g];
      end
      if (rt_padding_seen[p] != rt_padding_model[p] || rt_padding_runs[p] > 1)
        fail($sformatf("pass %0d: %0d padding outputs read 000000 in %0d runs, the model has %0d", p,
                       rt_padding_seen[p], rt_padding_runs[p], rt_padding_model[p]));
      name = pass_priors[p] ? "with priors" : "without priors";
      note($sformatf("pass %0d (track %0d, %s): %0d dropouts counted, %0d erasures and %0d padding outputs", p,
                     pass_track[p], name, counted, erasures, rt_padding_seen[p]));
      if (counted == 0) fail($sformatf("pass %0d met no dropout", p));
    end
    erasures = 0;
    for (int p = 0; p < pass_count; p++) erasures += rt_padding_model[p];
    if (erasures == 0) fail("no pass ended on padding");

    note($sformatf("detected outputs of reliability 0 at the soft port: %0d, %0d of them bit 1, %0d beside an erasure",
                   floored_soft, floored_soft_one, floored_soft_beside));
    note($sformatf("detected outputs of reliability 0 on rt_data: %0d, %0d of them bit 1, %0d beside an erasure or padding",
                   floored_rt, floored_rt_one, floored_rt_beside));
    $display("FIGURE floored_soft_outputs %0d", floored_soft);
    $display("FIGURE floored_rt_outputs %0d", floored_rt);
    if (floored_soft_one == 0) fail("no detected bit 1 of reliability 0 reached the soft port");
    if (floored_rt_one == 0) fail("no detected bit 1 of reliability 0 reached rt_data");
    if (floored_soft_beside == 0) fail("no detected output of reliability 0 came beside an erasure at the soft port");
    if (floored_rt_beside == 0) fail("no detected output of reliability 0 came beside an erasure on rt_data");
  endtask

  // run selection and watchdog
  initial begin
    string first_case;
    if (!$value$plusargs("test=%s", test)) test = "workload";
    if (!$value$plusargs("cases=%s", case_root)) case_root = "tests/cases";
    code_check = test == "erasure_code";
    note({"run ", test});
    case (test)
      "workload", "reset_sclk", "reset_ring": first_case = "workload";
      "speed_fast", "speed_slow", "segments": first_case = test;
      "reset_dclk", "retime", "early_end": first_case = "retime";
      "retime_dropouts": first_case = "retime_dropouts";
      "erasure_code": first_case = "erasure_code";
      default: first_case = "";
    endcase
    power_on(first_case);
    case (test)
      "workload": run_workload();
      "segments": run_segments();
      "reset_sclk": run_reset_sclk();
      "reset_dclk": run_reset_dclk();
      "reset_ring": run_reset_ring();
      "speed_fast", "speed_slow": run_speed();
      "retime": run_retime();
      "early_end": run_early_end();
      "registers": begin
        run_registers();
        run_scan_capture();
      end
      "erasures": begin
        run_erasures();

        // erasure code session
        code_check = 1;
        power_on("erasure_code");
        run_erasure_code();
      end
      "retime_dropouts": run_retime_dropouts();
      "erasure_code": run_erasure_code();
      default: fail({"unknown test ", test});
    endcase
    if (drive_on && !soft_ignore) finish_session();
    final_status_check();
    if (test == "workload") begin
      print_figures();
      partition_checks();
    end
    finish_run();
  end

  // tclk never stops, so it paces the watchdog in every run
  initial begin
    longint limit;
    limit = 200000;
    void'($value$plusargs("watchdog=%d", limit));
    while (cycle < limit && $realtime < 2.0 * period_ns * limit) @(negedge tclk);
    fail($sformatf("watchdog expired after %0d cycles", limit));
    finish_run();
  end
endmodule
