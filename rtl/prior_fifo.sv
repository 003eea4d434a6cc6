// Prior FIFO: 16 words of two 6-bit priors, read one prior at a time, low half first.
// A word is pushed whole and popped after its high half has been taken. Each entry has its own
// clock gate, because an entry is written once in 16 pushes.

module prior_fifo (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        flush,
    input  logic        push,
    input  logic [11:0] push_word,
    input  logic        take,
    output logic [5:0]  head,
    output logic        empty,
    output logic [4:0]  space
);

    localparam int ENTRIES = 16;

    logic [3:0] write_pointer_q;
    logic [3:0] read_pointer_q;
    logic       high_half_q;
    logic [ENTRIES-1:0][11:0] entry;

    // storage
    for (genvar index = 0; index < ENTRIES; index++) begin : g_entry
        logic        gated_clk;
        logic [11:0] entry_q;

        clock_gate u_gate (
            .clk(clk),
            .enable(push && write_pointer_q == 4'(index)),
            .test_enable(scan_en),
            .gated_clk(gated_clk)
        );

        always_ff @(posedge gated_clk or negedge rst_n) begin
            if (!rst_n) begin
                entry_q <= '0;
            end else begin
                entry_q <= push_word;
            end
        end

        assign entry[index] = entry_q;
    end

    assign head = high_half_q ? entry[read_pointer_q][11:6] : entry[read_pointer_q][5:0];

    // pointers and fill state
    logic pop;

    assign pop = take && high_half_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer_q <= '0;
            read_pointer_q <= '0;
            high_half_q <= 1'b0;
        end else if (flush) begin
            write_pointer_q <= '0;
            read_pointer_q <= '0;
            high_half_q <= 1'b0;
        end else begin
            if (push) begin
                write_pointer_q <= write_pointer_q + 4'd1;
            end
            if (pop) begin
                read_pointer_q <= read_pointer_q + 4'd1;
            end
            if (take) begin
                high_half_q <= !high_half_q;
            end
        end
    end

    // Space and empty are kept as registers of their own, since empty stalls the whole engine. Space
    // reaches the dclk register prior_ready, so it is reset synchronously.
    logic [4:0] space_next;

    always_comb begin
        space_next = space;
        if (push && !pop) begin
            space_next = space - 5'd1;
        end else if (pop && !push) begin
            space_next = space + 5'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            space <= 5'(ENTRIES);
        end else if (flush) begin
            space <= 5'(ENTRIES);
        end else begin
            space <= space_next;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            empty <= 1'b1;
        end else if (flush) begin
            empty <= 1'b1;
        end else begin
            empty <= space_next == 5'(ENTRIES);
        end
    end

endmodule
