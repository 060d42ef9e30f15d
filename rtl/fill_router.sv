// Fill router

module fill_router #(
    parameter int LANES = 4
) (
    input  logic clk,
    input  logic rst,

    // List beats from the ingress
    input  logic list_valid,
    input  logic [511:0] list_data,
    input  logic list_half,

    // Beat words to the lane fill buffers, lane L in bits 6L+5:6L of fill_words
    output logic [511:0] fill_data,
    output logic [LANES*6-1:0] fill_words,
    output logic [LANES-1:0] fill_align
);

    localparam int VW = 20;
    localparam int LW = $clog2(LANES);

    // Vector numbers wrap at 2^20, which is a multiple of LANES only for a power of two
    localparam bit WRAP_ALIGNED = ((1 << VW) % LANES) == 0;

    // Word position of the next beat within its first vector
    typedef enum logic [1:0] {
        AT_WORD0 = 2'd0,
        AT_WORD2 = 2'd1,
        AT_WORD4 = 2'd2
    } position_t;

    position_t position;
    logic [VW-1:0] vector;
    logic [LW-1:0] lane;
    logic [LW-1:0] next_lane;
    logic [5:0] current_words;
    logic current_align;
    logic [5:0] following_words;
    logic vector_complete;

    // Split the beat between the current vector and the next
    // Vectors start on word 0 or word 2 of a beat, so a beat carries words 0-3, words 4-5 and then 0-1 of the
    // next vector, or words 2-5.
    always_comb begin
        current_words = 6'b000000;
        current_align = 1'b0;
        following_words = 6'b000000;
        case (position)
            AT_WORD0: begin
                current_words = 6'b001111;
            end
            AT_WORD4: begin
                current_words = 6'b110000;
                following_words = list_half ? 6'b000000 : 6'b000011;
            end
            default: begin
                current_words = 6'b111100;
                current_align = 1'b1;
            end
        endcase
    end

    assign vector_complete = list_valid && position != AT_WORD0;

    // Deal the words to the lanes
    for (genvar target = 0; target < LANES; target++) begin : g_lane
        assign fill_words[6*target +: 6] = !list_valid ? 6'd0
                                           : (lane == LW'(target) ? current_words : 6'd0)
                                             | (next_lane == LW'(target) ? following_words : 6'd0);
        assign fill_align[target] = lane == LW'(target) ? current_align : 1'b1;
    end

    assign fill_data = list_data;

    // Count vectors and track the lane of the current one
    // The power-of-two branch is the laid-out logic, kept as built so that its netlist does not change. Its wrap
    // term is constant there.
    if (WRAP_ALIGNED) begin : g_aligned
        always_ff @(posedge clk) begin
            if (rst) begin
                position <= AT_WORD0;
                vector <= '0;
                lane <= '0;
                next_lane <= LW'(1);
            end else if (list_valid) begin
                case (position)
                    AT_WORD0: position <= AT_WORD4;
                    AT_WORD4: position <= position_t'(list_half ? AT_WORD0 : AT_WORD2);
                    default: position <= AT_WORD0;
                endcase
                if (vector_complete) begin
                    vector <= vector + VW'(1);
                    lane <= next_lane;
                    next_lane <= (next_lane == LW'(LANES - 1) || (!WRAP_ALIGNED && vector == VW'((1 << VW) - 2))) ? '0
                                 : next_lane + LW'(1);
                end
            end
        end
    end else begin : g_in_turn
        // Keep the lanes in turn across the wrap
        always_ff @(posedge clk) begin
            if (rst) begin
                position <= AT_WORD0;
                lane <= '0;
                next_lane <= LW'(1);
            end else if (list_valid) begin
                case (position)
                    AT_WORD0: position <= AT_WORD4;
                    AT_WORD4: position <= position_t'(list_half ? AT_WORD0 : AT_WORD2);
                    default: position <= AT_WORD0;
                endcase
                if (vector_complete) begin
                    lane <= next_lane;
                    next_lane <= next_lane == LW'(LANES - 1) ? '0 : next_lane + LW'(1);
                end
            end
        end
    end

endmodule
