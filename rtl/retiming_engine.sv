// Re-timing engine: request queue, pass control, buffer reads and the engine's own data path.
// Requests queue in order, and a pass starts once the head's track is frozen. It clears the data
// path, loads acc and integ from the segment's checkpoint and feeds one byte a cycle, where a
// dropout marker after the first sample steps the accumulator without x0 and the carry of such a
// step leaves as a zero output. It emits exactly N outputs, padding with zeros once the detector
// is empty. A prior needed from an empty FIFO stalls the whole engine, and a long stall, an abort
// or the decoder's reset ends the pass.

module retiming_engine #(
    parameter int REL_WINDOW = channel_pkg::REL_WINDOW
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             scan_en,
    input  logic             request,
    input  logic [1:0]       request_track,
    input  logic             request_priors,
    input  logic [13:0]      request_count,
    input  logic             abort,
    input  logic             acknowledge,
    input  logic [15:0]      stall_limit,
    input  logic [3:0]       kp,
    input  logic [3:0]       ki,
    input  logic [15:0]      nominal,
    input  logic             drst_active,
    input  logic [3:0]       frozen,
    input  logic [3:0]       has_sample,
    input  logic [3:0][3:0]  seg_first,
    input  logic [3:0][9:0]  seg_words,
    input  logic [3:0][3:0]  seg_real,
    input  logic [3:0][15:0] start_phase,
    input  logic [3:0][15:0] start_integ,
    input  logic [3:0][63:0] read_word,
    output logic [3:0]       freeze_request,
    output logic [3:0]       release_track,
    output logic [3:0]       read_issue,
    output logic [9:0]       read_pointer,
    output logic [3:0]       read_load,
    input  logic             prior_write,
    input  logic [5:0]       prior_head,
    input  logic             prior_empty,
    output logic             prior_push,
    output logic             prior_take,
    output logic             prior_flush,
    output logic             prior_enable,
    output logic [13:0]      prior_wanted,
    output logic             rt_word_valid,
    output logic [11:0]      rt_word,
    output logic             running,
    output logic [1:0]       pass_track,
    output logic             pass_priors,
    output logic             await_ack,
    output logic [3:0]       queued,
    output logic [2:0]       queue_count,
    output logic [13:0]      outputs,
    output logic             refused,
    output logic             short_segment,
    output logic             abort_end,
    output logic             stall_end,
    output logic             drst_end
);

    localparam logic [9:0] LAST_POINTER = 10'd767;
    localparam logic [7:0] MARKER = 8'h80;

    // Edges from a carry to the detector's output: coefficient, product, interpolant, branch
    // metric, position 0 and positions 1 to 23. Stage 2 is level with y_valid.
    localparam int ERASURE_DELAY = 28;
    localparam int ERASURE_ENTER = 2;

    // request check
    logic refuse;
    logic accept;

    assign refuse = frozen[request_track] || queued[request_track] || !has_sample[request_track] || request_count[0] || request_count == 14'd0;
    assign accept = request && !refuse;
    assign refused = request && refuse;

    for (genvar track = 0; track < 4; track++) begin : g_freeze
        assign freeze_request[track] = accept && request_track == 2'(track);
    end

    // request registers
    // Each track holds the count and prior choice of its own request until its pass starts.
    logic [3:0][13:0] track_count;
    logic [3:0]       track_priors;

    for (genvar track = 0; track < 4; track++) begin : g_request
        logic        gated_clk;
        logic [13:0] count_q;
        logic        priors_q;

        clock_gate u_gate (
            .clk(clk),
            .enable(freeze_request[track]),
            .test_enable(scan_en),
            .gated_clk(gated_clk)
        );

        always_ff @(posedge gated_clk or negedge rst_n) begin
            if (!rst_n) begin
                count_q <= '0;
                priors_q <= 1'b0;
            end else begin
                count_q <= request_count;
                priors_q <= request_priors;
            end
        end

        assign track_count[track] = count_q;
        assign track_priors[track] = priors_q;
    end

    // queue
    logic [3:0][1:0] queue_slot_q;
    logic [1:0]      queue_head_q;
    logic [1:0]      head_track;
    logic [1:0]      queue_tail;
    logic            start;

    assign head_track = queue_slot_q[queue_head_q];
    assign queue_tail = queue_head_q + queue_count[1:0];

    // A frozen track is always queued or running, so a frozen head means a waiting pass. A pass
    // does not start while the decoder domain is in reset, since its outputs and priors would be lost.
    assign start = !running && !await_ack && frozen[head_track] && !drst_active;

    // control clock gate
    // Outside a pass the stall counters and rt_word_valid can only return to zero, since a stall
    // needs prior_phase_q, which is set only during a pass. The gate is open during reset, so that
    // the registers reset synchronously below take their reset.
    logic [15:0] stall_count_q;
    logic        over_limit_q;
    logic        control_active;
    logic        control_clk;

    assign control_active = !rst_n || accept || start || running || acknowledge || rt_word_valid || stall_count_q != 16'd0 || over_limit_q;

    clock_gate u_control_gate (
        .clk(clk),
        .enable(control_active),
        .test_enable(scan_en),
        .gated_clk(control_clk)
    );

    always_ff @(posedge control_clk or negedge rst_n) begin
        if (!rst_n) begin
            queue_slot_q <= '0;
            queue_head_q <= '0;
            queue_count <= '0;
        end else begin
            if (accept) begin
                queue_slot_q[queue_tail] <= request_track;
            end
            if (start) begin
                queue_head_q <= queue_head_q + 2'd1;
            end
            if (accept && !start) begin
                queue_count <= queue_count + 3'd1;
            end else if (start && !accept) begin
                queue_count <= queue_count - 3'd1;
            end
        end
    end

    for (genvar track = 0; track < 4; track++) begin : g_queued
        always_ff @(posedge control_clk or negedge rst_n) begin
            if (!rst_n) begin
                queued[track] <= 1'b0;
            end else if (freeze_request[track]) begin
                queued[track] <= 1'b1;
            end else if (start && head_track == 2'(track)) begin
                queued[track] <= 1'b0;
            end
        end
    end

    // pass state
    // Step 0 clears and loads the data path and reads the first word, step 2 takes it into the
    // read register, and from step 3 the pass feeds samples, drains the detector and pads.
    logic [1:0]  step_q;
    logic [13:0] pass_count_q;
    logic        first_step;
    logic        steady;
    logic        finish;
    logic        early;

    assign first_step = running && step_q == 2'd0;
    assign steady = running && step_q == 2'd3;

    always_ff @(posedge control_clk or negedge rst_n) begin
        if (!rst_n) begin
            running <= 1'b0;
            step_q <= '0;
            pass_track <= '0;
            pass_priors <= 1'b0;
            pass_count_q <= '0;
        end else if (start) begin
            running <= 1'b1;
            step_q <= '0;
            pass_track <= head_track;
            pass_priors <= track_priors[head_track];
            pass_count_q <= track_count[head_track];
        end else if (finish) begin
            running <= 1'b0;
        end else if (running && step_q != 2'd3) begin
            step_q <= step_q + 2'd1;
        end
    end

    always_ff @(posedge control_clk or negedge rst_n) begin
        if (!rst_n) begin
            await_ack <= 1'b0;
        end else if (early) begin
            await_ack <= 1'b1;
        end else if (acknowledge) begin
            await_ack <= 1'b0;
        end
    end

    for (genvar track = 0; track < 4; track++) begin : g_release
        assign release_track[track] = finish && pass_track == 2'(track);
    end

    // stall
    // Only an interpolant entering the detector, an erasure level with it or a padding output ever
    // needs a prior. The erasure's prior is discarded.
    logic                     y_valid;
    logic [ERASURE_DELAY-1:0] erasure_q;
    logic                     drained;
    logic                     prior_phase_q;
    logic                     need_prior;
    logic                     stall;
    logic                     advance;

    assign need_prior = prior_phase_q && (y_valid || erasure_q[ERASURE_ENTER] || drained);
    assign stall = need_prior && prior_empty;
    assign advance = steady && !stall;
    assign prior_take = need_prior && !prior_empty;

    // buffer reads
    // The read register holds the word being fed while the SRAM output already holds the next one,
    // so each word boundary loads the read register and reads the word after next.
    logic        feed_active_q;
    logic [2:0]  byte_q;
    logic [9:0]  words_left_q;
    logic        last_word;
    logic        last_byte;
    logic        feeding;
    logic        fetch;
    logic        issue;

    assign last_word = words_left_q == 10'd0;
    assign last_byte = last_word ? {1'b0, byte_q} == seg_real[pass_track] - 4'd1 : byte_q == 3'd7;
    assign feeding = advance && feed_active_q;
    assign fetch = (running && step_q == 2'd2) || (feeding && byte_q == 3'd7 && !last_word);
    assign issue = first_step || (fetch && words_left_q > 10'd1);

    always_ff @(posedge control_clk or negedge rst_n) begin
        if (!rst_n) begin
            read_pointer <= '0;
            words_left_q <= '0;
        end else if (start) begin
            read_pointer <= {seg_first[head_track], 6'd0};
            words_left_q <= seg_words[head_track];
        end else begin
            if (issue) begin
                read_pointer <= read_pointer == LAST_POINTER ? 10'd0 : read_pointer + 10'd1;
            end
            if (fetch) begin
                words_left_q <= words_left_q - 10'd1;
            end
        end
    end

    for (genvar track = 0; track < 4; track++) begin : g_read
        assign read_issue[track] = issue && pass_track == 2'(track);
        assign read_load[track] = fetch && pass_track == 2'(track);
    end

    always_ff @(posedge control_clk or negedge rst_n) begin
        if (!rst_n) begin
            feed_active_q <= 1'b0;
            byte_q <= '0;
        end else if (running && step_q == 2'd2) begin
            feed_active_q <= 1'b1;
            byte_q <= '0;
        end else if (feeding) begin
            if (last_word && last_byte) begin
                feed_active_q <= 1'b0;
            end
            byte_q <= byte_q + 3'd1;
        end
    end

    // drain
    // The last byte's interpolant or erasure reaches the detector four cycles after the byte is
    // taken, and pending counts those inside the detector, so padding waits for both.
    // pending_q stays on clk. A pass can end with y_valid or an erasure held in the
    // stopped data path, and then it counts in every cycle until the next pass clears it.
    logic [2:0] tail_q;
    logic [4:0] pending_q;
    logic       soft_valid;
    logic [5:0] soft_data;
    logic       detector_emit;
    logic       enter;

    assign drained = steady && tail_q[2] && pending_q == 5'd0;
    assign enter = (y_valid || erasure_q[ERASURE_ENTER]) && !stall;
    assign detector_emit = running && step_q != 2'd0 && (soft_valid || erasure_q[ERASURE_DELAY-1]) && !stall;

    always_ff @(posedge control_clk or negedge rst_n) begin
        if (!rst_n) begin
            tail_q <= '0;
        end else if (first_step) begin
            tail_q <= '0;
        end else if (advance && !feed_active_q && !tail_q[2]) begin
            tail_q <= tail_q + 3'd1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending_q <= '0;
        end else if (first_step) begin
            pending_q <= '0;
        end else if (enter && !detector_emit) begin
            pending_q <= pending_q + 5'd1;
        end else if (detector_emit && !enter) begin
            pending_q <= pending_q - 5'd1;
        end
    end

    // outputs
    // final_q marks that one output is left, which keeps the count's compare out of the path from
    // the detector to the pass end and the track's release.
    logic        emit;
    logic [13:0] outputs_next;
    logic        final_q;
    logic        last_output;
    logic        limit_hit;

    assign emit = detector_emit || (drained && !stall);
    assign outputs_next = outputs + 14'd1;
    assign last_output = emit && final_q;

    // A pass that emits its N-th output in the cycle of an abort or another cause ends normally.
    assign early = running && !last_output && (abort || drst_active || limit_hit);
    assign finish = last_output || early;

    assign short_segment = drained && !stall && !early;
    assign abort_end = early && abort;
    assign stall_end = early && limit_hit;
    assign drst_end = early && drst_active;

    always_ff @(posedge control_clk or negedge rst_n) begin
        if (!rst_n) begin
            outputs <= '0;
            final_q <= 1'b0;
        end else if (start) begin
            outputs <= '0;
            final_q <= 1'b0;
        end else if (emit && !early) begin
            outputs <= outputs_next;
            final_q <= outputs + 14'd2 == pass_count_q;
        end
    end

    // output packer
    // soft_data is zero when no output is valid, which gives the erasures and the padding outputs
    // their value. rt_word and rt_word_valid reach the dclk output registers, so they are reset
    // synchronously, on a clock edge, like every register that launches into dclk.
    logic       pair_full_q;
    logic [5:0] pair_low_q;

    always_ff @(posedge control_clk or negedge rst_n) begin
        if (!rst_n) begin
            pair_full_q <= 1'b0;
            pair_low_q <= '0;
        end else begin
            if (early) begin
                pair_full_q <= 1'b0;
            end else if (emit) begin
                pair_full_q <= !pair_full_q;
                if (!pair_full_q) begin
                    pair_low_q <= soft_data;
                end
            end
        end
    end

    always_ff @(posedge control_clk) begin
        if (!rst_n) begin
            rt_word <= '0;
            rt_word_valid <= 1'b0;
        end else begin
            rt_word_valid <= emit && !early && pair_full_q;
            if (!early && emit && pair_full_q) begin
                rt_word <= {soft_data, pair_low_q};
            end
        end
    end

    // stall limit
    // over_limit_q says that one more stalled cycle would exceed the limit.
    logic [15:0] stall_count_next;

    assign stall_count_next = stall ? stall_count_q + 16'd1 : 16'd0;
    assign limit_hit = stall && over_limit_q;

    always_ff @(posedge control_clk or negedge rst_n) begin
        if (!rst_n) begin
            stall_count_q <= '0;
            over_limit_q <= 1'b0;
        end else begin
            stall_count_q <= stall_count_next;
            over_limit_q <= stall_limit != 16'd0 && stall_count_next >= stall_limit;
        end
    end

    // priors
    // The first N interpolants and every padding output take one prior each, so a pass that ends
    // normally takes exactly N. Later interpolants see a prior of 0.
    logic [13:0] priors_left_q;
    logic [5:0]  prior;

    assign prior = prior_phase_q ? prior_head : 6'd0;
    assign prior_push = prior_write && prior_enable;
    assign prior_flush = finish;

    always_ff @(posedge control_clk or negedge rst_n) begin
        if (!rst_n) begin
            priors_left_q <= '0;
            prior_phase_q <= 1'b0;
        end else if (start) begin
            priors_left_q <= track_count[head_track];
        end else if (finish) begin
            prior_phase_q <= 1'b0;
        end else if (first_step) begin
            prior_phase_q <= pass_priors;
        end else if (prior_take) begin
            priors_left_q <= priors_left_q - 14'd1;
            if (priors_left_q == 14'd1) begin
                prior_phase_q <= 1'b0;
            end
        end
    end

    // prior_enable and prior_wanted reach the dclk register prior_ready, so they are reset
    // synchronously.
    always_ff @(posedge control_clk) begin
        if (!rst_n) begin
            prior_enable <= 1'b0;
            prior_wanted <= '0;
        end else if (start) begin
            prior_enable <= track_priors[head_track];
            prior_wanted <= track_priors[head_track] ? {1'b0, track_count[head_track][13:1]} : 14'd0;
        end else if (finish) begin
            prior_enable <= 1'b0;
            prior_wanted <= '0;
        end else if (prior_push) begin
            prior_wanted <= prior_wanted - 14'd1;
        end
    end

    // data path
    // The data path runs on its own gated clock during a pass and stops in between. Within a pass a
    // stall holds every register through the modules' enables.
    logic datapath_clk;

    clock_gate u_datapath_gate (
        .clk(clk),
        .enable(running),
        .test_enable(scan_en),
        .gated_clk(datapath_clk)
    );

    logic [7:0]  x0_q;
    logic        x0_valid_q;
    logic [63:0] feed_word;

    assign feed_word = read_word[pass_track];

    // x0_valid_q says that a byte was fed into x0_q, sample or marker.
    always_ff @(posedge datapath_clk or negedge rst_n) begin
        if (!rst_n) begin
            x0_q <= '0;
            x0_valid_q <= 1'b0;
        end else if (first_step) begin
            x0_q <= '0;
            x0_valid_q <= 1'b0;
        end else if (!stall) begin
            x0_valid_q <= feeding;
            if (feeding) begin
                x0_q <= feed_word[8*byte_q +: 8];
            end
        end
    end

    // free steps
    // The marker is told from the byte once it is in x0_q, a cycle after the read word's byte select,
    // which takes most of the cycle before it. Markers ahead of the segment's first sample are
    // skipped, since the erasures of their steps lie before the segment. Each later marker is a step
    // without x0.
    logic x0_marker;
    logic x0_sample;
    logic free_step;
    logic sample_fed_q;

    assign x0_marker = x0_q == MARKER;
    assign x0_sample = x0_valid_q && !x0_marker;
    assign free_step = x0_valid_q && x0_marker && sample_fed_q;

    always_ff @(posedge datapath_clk or negedge rst_n) begin
        if (!rst_n) begin
            sample_fed_q <= 1'b0;
        end else if (first_step) begin
            sample_fed_q <= 1'b0;
        end else if (!stall && x0_sample) begin
            sample_fed_q <= 1'b1;
        end
    end

    logic [15:0] adv;
    logic [15:0] acc;
    logic        hold_acc;
    logic        lost_symbol;
    logic [7:0]  y;
    logic        dec8;
    logic        dec8_valid;

    // The accumulator runs freely and reloads its own value in every cycle with neither x0 nor a
    // free step, so it moves only where the live one moved.
    assign hold_acc = !x0_sample && !free_step;

    interpolator #(
        .FREE_RUNNING(1'b1)
    ) u_interpolator (
        .clk(datapath_clk),
        .rst_n(rst_n),
        .enable(!stall),
        .clear(first_step),
        .x0(x0_q),
        .x0_valid(x0_sample),
        .adv(adv),
        .load(first_step || hold_acc),
        .load_acc(first_step ? start_phase[pass_track] : acc),
        .acc(acc),
        .symbols(),
        .y(y),
        .y_valid(y_valid),
        .lost(lost_symbol)
    );

    // erasure delay
    always_ff @(posedge datapath_clk or negedge rst_n) begin
        if (!rst_n) begin
            erasure_q <= '0;
        end else if (first_step) begin
            erasure_q <= '0;
        end else if (!stall) begin
            erasure_q <= {erasure_q[ERASURE_DELAY-2:0], lost_symbol};
        end
    end

    sova_detector #(
        .REL_WINDOW(REL_WINDOW)
    ) u_detector (
        .clk(datapath_clk),
        .rst_n(rst_n),
        .enable(!stall),
        .clear(first_step),
        .y(y),
        .y_valid(y_valid),
        .prior(prior),
        .dec8(dec8),
        .dec8_valid(dec8_valid),
        .soft_data(soft_data),
        .soft_valid(soft_valid)
    );

    timing_loop u_timing_loop (
        .clk(datapath_clk),
        .rst_n(rst_n),
        .enable(!stall),
        .clear(first_step),
        .y(y),
        .y_valid(y_valid),
        .dec8(dec8),
        .dec8_valid(dec8_valid),
        .timing_on(1'b1),
        .gain_on(1'b0),
        .kp(kp),
        .ki(ki),
        .kg(4'd0),
        .nominal(nominal),
        .load(first_step),
        .load_integ(start_integ[pass_track]),
        .gain_write(1'b0),
        .gain_value(10'd0),
        .adv(adv),
        .integ(),
        .gain()
    );

endmodule
