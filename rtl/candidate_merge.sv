// Candidate merge

module candidate_merge #(
    parameter int LANES = 4
) (
    input  logic clk,
    input  logic rst,

    // Candidates of the lanes, lane L in bits 24L+23:24L
    input  logic [LANES-1:0] cand_valid,
    output logic [LANES-1:0] cand_ready,
    input  logic [LANES*24-1:0] cand_distance,
    input  logic [LANES*24-1:0] cand_id,

    // Candidates to the top-k queue
    output logic topk_valid,
    input  logic topk_ready,
    output logic [23:0] topk_distance,
    output logic [23:0] topk_id
);

    localparam int VW = 20;
    localparam int LW = $clog2(LANES);

    // Vector numbers wrap at 2^20, which is a multiple of LANES only for a power of two
    localparam bit WRAP_ALIGNED = ((1 << VW) % LANES) == 0;

    logic [LW-1:0] turn;
    logic [VW-1:0] vector;
    logic output_free;
    logic take;

    // Take the lanes strictly in turn, so candidates leave in vector order
    assign output_free = !topk_valid || topk_ready;
    assign take = output_free && cand_valid[turn];

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
        assign cand_ready[lane] = output_free && turn == LW'(lane);
    end

    // The power-of-two branch is the laid-out logic, kept as built so that its netlist does not change. Its wrap
    // term is constant there.
    if (WRAP_ALIGNED) begin : g_aligned
        always_ff @(posedge clk) begin
            if (rst) begin
                turn <= '0;
                vector <= '0;
                topk_valid <= 1'b0;
            end else begin
                if (output_free) begin
                    topk_valid <= cand_valid[turn];
                end
                if (take) begin
                    vector <= vector + VW'(1);
                    turn <= (turn == LW'(LANES - 1) || (!WRAP_ALIGNED && vector == VW'((1 << VW) - 1))) ? '0
                            : turn + LW'(1);
                end
            end
        end
    end else begin : g_in_turn
        // Keep the lanes in turn across the wrap
        always_ff @(posedge clk) begin
            if (rst) begin
                turn <= '0;
                topk_valid <= 1'b0;
            end else begin
                if (output_free) begin
                    topk_valid <= cand_valid[turn];
                end
                if (take) begin
                    turn <= turn == LW'(LANES - 1) ? '0 : turn + LW'(1);
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (take) begin
            topk_distance <= cand_distance[24*turn +: 24];
            topk_id <= cand_id[24*turn +: 24];
        end
    end

endmodule
