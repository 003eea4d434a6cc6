// Handoff between sclk and dclk. dclk is sclk divided by two and edge-aligned, so every path here is timed and no
// synchronizer sits on the data. Each track's output from the sclk cycle after a dclk edge waits one cycle in its pair
// register, and the next dclk edge takes it with the output that follows. Priors are registered on dclk at the pins
// and pushed into the FIFO on the sclk edge that coincides with the next dclk edge, which a phase flag made from a
// dclk toggle marks on the sclk side.

module dclk_handoff (
    input  logic        sclk,
    input  logic        dclk,
    input  logic        srst_n,
    input  logic        drst_n,

    // live soft outputs, on sclk
    input  logic [23:0] track_soft_data,
    input  logic [3:0]  track_soft_valid,
    output logic [47:0] soft_data,
    output logic [7:0]  soft_valid,

    // re-timing words
    input  logic [11:0] rt_word,
    input  logic        rt_word_valid,
    output logic [11:0] rt_data,
    output logic        rt_valid,

    // priors
    input  logic [11:0] prior_data,
    input  logic        prior_valid,
    output logic        prior_ready,
    input  logic        prior_enable,
    input  logic [4:0]  prior_space,
    input  logic [13:0] prior_wanted,
    output logic        prior_write,
    output logic [11:0] prior_word,

    output logic        drst_active
);

    // reset status of the other side
    logic sclk_running;
    logic dclk_running;

    sync_2ff u_sclk_status (
        .clk(dclk),
        .d(srst_n),
        .q(sclk_running)
    );

    sync_2ff u_dclk_status (
        .clk(sclk),
        .d(drst_n),
        .q(dclk_running)
    );

    assign drst_active = ~dclk_running;

    // Registers that launch from one clock into the other are reset synchronously. An asynchronous reset would
    // change them in mid-cycle on a path that is timed as synchronous.

    // dclk phase flag
    logic dclk_toggle;
    logic toggle_seen;
    logic dclk_phase;

    always_ff @(posedge dclk) begin
        if (!drst_n) begin
            dclk_toggle <= 1'b0;
        end else begin
            dclk_toggle <= ~dclk_toggle;
        end
    end

    // dclk_phase is high in the sclk cycle that ends on a dclk edge.
    always_ff @(posedge sclk or negedge srst_n) begin
        if (!srst_n) begin
            toggle_seen <= 1'b0;
            dclk_phase <= 1'b0;
        end else begin
            toggle_seen <= dclk_toggle;
            dclk_phase <= toggle_seen ^ dclk_toggle;
        end
    end

    // pair registers
    // Each takes its track's output every cycle. At a dclk edge it holds the output presented in the cycle after
    // the previous dclk edge, which is the first of the pair.
    logic [23:0] pair_data;
    logic [3:0]  pair_valid;

    always_ff @(posedge sclk) begin
        if (!srst_n) begin
            pair_data <= '0;
            pair_valid <= '0;
        end else begin
            pair_data <= track_soft_data;
            pair_valid <= track_soft_valid;
        end
    end

    // re-timing word held one cycle
    logic [11:0] rt_held;
    logic        rt_held_valid;

    always_ff @(posedge sclk) begin
        if (!srst_n) begin
            rt_held <= '0;
            rt_held_valid <= 1'b0;
        end else begin
            rt_held <= rt_word;
            rt_held_valid <= rt_word_valid;
        end
    end

    // soft outputs on dclk
    logic [47:0] soft_data_next;
    logic [7:0]  soft_valid_next;

    always_comb begin
        for (int t = 0; t < 4; t++) begin
            soft_valid_next[2*t] = pair_valid[t] & sclk_running;
            soft_valid_next[2*t+1] = track_soft_valid[t] & sclk_running;
            soft_data_next[12*t +: 6] = soft_valid_next[2*t] ? pair_data[6*t +: 6] : 6'd0;
            soft_data_next[12*t+6 +: 6] = soft_valid_next[2*t+1] ? track_soft_data[6*t +: 6] : 6'd0;
        end
    end

    always_ff @(posedge dclk or negedge drst_n) begin
        if (!drst_n) begin
            soft_data <= '0;
            soft_valid <= '0;
        end else begin
            soft_data <= soft_data_next;
            soft_valid <= soft_valid_next;
        end
    end

    // re-timing output on dclk
    // Words come at least two sclk cycles apart, so at most one of the direct and the held word is valid.
    logic        rt_valid_next;
    logic [11:0] rt_data_next;

    assign rt_valid_next = (rt_word_valid | rt_held_valid) & sclk_running;
    assign rt_data_next = !rt_valid_next ? 12'd0 : rt_word_valid ? rt_word : rt_held;

    always_ff @(posedge dclk or negedge drst_n) begin
        if (!drst_n) begin
            rt_data <= '0;
            rt_valid <= 1'b0;
        end else begin
            rt_data <= rt_data_next;
            rt_valid <= rt_valid_next;
        end
    end

    // prior input register
    logic        accept;
    logic [11:0] prior_held;
    logic        prior_held_valid;

    assign accept = prior_valid & prior_ready;

    always_ff @(posedge dclk) begin
        if (!drst_n) begin
            prior_held <= '0;
            prior_held_valid <= 1'b0;
        end else begin
            prior_held_valid <= accept;
            if (accept) begin
                prior_held <= prior_data;
            end
        end
    end

    // push on the sclk edge that coincides with the next dclk edge
    assign prior_write = prior_held_valid & dclk_phase & dclk_running;
    assign prior_word = prior_held;

    // ready
    // prior_space and prior_wanted count a word from its push on. At this edge two words can be missing from
    // them: the held one, pushed now, and the one taken now. The new ready governs the transfer at the next edge,
    // so it is raised only when one word more would still fit.
    logic [1:0] in_flight;
    logic       fifo_room;
    logic       words_wanted;
    logic       ready_next;

    assign in_flight = {1'b0, prior_held_valid} + {1'b0, accept};
    assign fifo_room = prior_space > {3'd0, in_flight};
    assign words_wanted = prior_wanted > {12'd0, in_flight};
    assign ready_next = prior_enable & sclk_running & fifo_room & words_wanted;

    // prior_ready falls at once when either reset is asserted, so that no word is taken by a FIFO
    // in reset. The sclk reset is released on an sclk edge, which a dclk edge can share, and that
    // release is timed as synchronous.
    logic ready_rst_n;

    assign ready_rst_n = drst_n & srst_n;

    always_ff @(posedge dclk or negedge ready_rst_n) begin
        if (!ready_rst_n) begin
            prior_ready <= 1'b0;
        end else begin
            prior_ready <= ready_next;
        end
    end

endmodule
