// Soft-output Viterbi detector for the EPR4 target 1 + D - D^2 - D^3, eight states.
// Stage 7 registers the distance of the interpolant to each of the five noiseless levels and the
// two prior costs. Stage 8 is a one-cycle add-compare-select that writes survivor position 0, and
// the survivors are a register exchange of a decision and a reliability per position, 24 deep.
// We take the metric difference straight from the registers instead of from the two sums, so the
// select and the reliability update start one adder delay into the cycle.

module sova_detector #(
    parameter int REL_WINDOW = 16
) (
    input  logic       clk,
    input  logic       rst_n,
    input  logic       enable,
    input  logic       clear,
    input  logic [7:0] y,
    input  logic       y_valid,
    input  logic [5:0] prior,
    output logic       dec8,
    output logic       dec8_valid,
    output logic [5:0] soft_data,
    output logic       soft_valid
);

    localparam int STATES = 8;
    localparam int DEPTH = 24;
    localparam int LEVELS = 5;

    // branch metrics
    logic [LEVELS-1:0][7:0] distance;
    logic [1:0][5:0]        prior_cost;
    logic [LEVELS-1:0][7:0] distance_q;
    logic [1:0][5:0]        prior_cost_q;
    logic                   branch_valid_q;

    for (genvar level = 0; level < LEVELS; level++) begin : g_distance
        logic signed [8:0] offset;
        assign offset = signed'({y[7], y}) - 9'(32 * level - 64);
        assign distance[level] = offset[8] ? 8'(-offset) : offset[7:0];
    end

    assign prior_cost[1] = prior[5] ? 6'(-prior) : 6'd0;
    assign prior_cost[0] = prior[5] ? 6'd0 : prior;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            distance_q <= '0;
            prior_cost_q <= '0;
            branch_valid_q <= 1'b0;
        end else if (clear) begin
            distance_q <= '0;
            prior_cost_q <= '0;
            branch_valid_q <= 1'b0;
        end else if (enable) begin
            distance_q <= distance;
            prior_cost_q <= prior_cost;
            branch_valid_q <= y_valid;
        end
    end

    // add-compare-select and register exchange
    logic [STATES-1:0][11:0]            metric_q;
    logic [STATES-1:0][11:0]            metric_next;
    logic [STATES-1:0][DEPTH-1:0]       decision_q;
    logic [STATES-1:0][DEPTH-1:0]       decision_next;
    logic [STATES-1:0][DEPTH-1:0][4:0]  reliability_q;
    logic [STATES-1:0][DEPTH-1:0][4:0]  reliability_next;
    logic [DEPTH-1:0]                   position_valid_q;

    for (genvar state = 0; state < STATES; state++) begin : g_state
        // The predecessors differ only in the oldest bit. Oldest bit 1 lowers d by 2, one level.
        localparam int NEWEST = state / 4;
        localparam int PREVIOUS = (state / 2) % 2;
        localparam int SECOND = state % 2;
        localparam int PREDECESSOR0 = 2 * (state % 4);
        localparam int PREDECESSOR1 = PREDECESSOR0 + 1;
        localparam int LEVEL0 = NEWEST + PREVIOUS - SECOND + 2;
        localparam int LEVEL1 = LEVEL0 - 1;

        logic [11:0] sum0;
        logic [11:0] sum1;
        logic [11:0] rise;
        logic [11:0] fall;
        logic        select;
        logic [11:0] magnitude;
        logic [4:0]  delta;

        assign sum0 = metric_q[PREDECESSOR0] + 12'(distance_q[LEVEL0]) + 12'(prior_cost_q[NEWEST]);
        assign sum1 = metric_q[PREDECESSOR1] + 12'(distance_q[LEVEL1]) + 12'(prior_cost_q[NEWEST]);
        assign rise = metric_q[PREDECESSOR1] - metric_q[PREDECESSOR0] + 12'(distance_q[LEVEL1]) - 12'(distance_q[LEVEL0]);
        assign fall = metric_q[PREDECESSOR0] - metric_q[PREDECESSOR1] + 12'(distance_q[LEVEL0]) - 12'(distance_q[LEVEL1]);
        assign select = rise[11];
        assign magnitude = select ? fall : rise;
        assign delta = (|magnitude[11:5]) ? 5'd31 : magnitude[4:0];
        assign metric_next[state] = select ? sum1 : sum0;

        assign decision_next[state][0] = branch_valid_q && NEWEST == 1;
        assign reliability_next[state][0] = branch_valid_q ? 5'd31 : 5'd0;

        for (genvar position = 1; position < DEPTH; position++) begin : g_position
            logic       winner_decision;
            logic [4:0] winner_reliability;
            logic [4:0] updated_reliability;

            assign winner_decision = select ? decision_q[PREDECESSOR1][position-1] : decision_q[PREDECESSOR0][position-1];
            assign winner_reliability = select ? reliability_q[PREDECESSOR1][position-1] : reliability_q[PREDECESSOR0][position-1];

            if (position < REL_WINDOW) begin : g_update
                logic disagree;
                assign disagree = decision_q[PREDECESSOR0][position-1] ^ decision_q[PREDECESSOR1][position-1];
                assign updated_reliability = (disagree && delta < winner_reliability) ? delta : winner_reliability;
            end else begin : g_carry
                assign updated_reliability = winner_reliability;
            end

            // Without an interpolant every row shifts along itself.
            assign decision_next[state][position] = branch_valid_q ? winner_decision : decision_q[state][position-1];
            assign reliability_next[state][position] = branch_valid_q ? updated_reliability : reliability_q[state][position-1];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            metric_q <= '0;
        end else if (clear) begin
            metric_q <= '0;
        end else if (enable && branch_valid_q) begin
            metric_q <= metric_next;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            decision_q <= '0;
            reliability_q <= '0;
            position_valid_q <= '0;
        end else if (clear) begin
            decision_q <= '0;
            reliability_q <= '0;
            position_valid_q <= '0;
        end else if (enable) begin
            decision_q <= decision_next;
            reliability_q <= reliability_next;
            position_valid_q <= {position_valid_q[DEPTH-2:0], branch_valid_q};
        end
    end

    // taps
    assign dec8 = decision_q[0][8];
    assign dec8_valid = position_valid_q[8];
    assign soft_valid = position_valid_q[DEPTH-1];

    // 000000 is the erasure's code alone. A detected output of reliability 0 leaves
    // with reliability 1 and keeps its decision, so no detected output reads 000000.
    logic [4:0] out_reliability;
    assign out_reliability = reliability_q[0][DEPTH-1] == 5'd0 ? 5'd1 : reliability_q[0][DEPTH-1];
    assign soft_data = soft_valid ? {~decision_q[0][DEPTH-1], out_reliability} : 6'd0;

endmodule
