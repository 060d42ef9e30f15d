// Lane fill buffer

module lane_fill_buffer #(
    parameter int SETS = 2
) (
    input  logic clk,
    input  logic rst,
    input  logic scan_en,

    // Beat words from the fill router
    input  logic [511:0] fill_data,
    input  logic [5:0] fill_words,
    input  logic fill_align,

    // Read of this cycle and the word read next
    input  logic read_fire,
    input  logic read_bank,
    input  logic [2:0] write_phase,

    // Ring writes, bank b holds the words of parity b
    output logic [1:0] write_enable,
    output logic [15:0] write_address,
    output logic [255:0] write_data,

    output logic fill_started,
    output logic [SETS-1:0] set_pending
);

    // Last ring slot base of 85 slots of three words
    localparam logic [7:0] LAST_BASE = 8'd252;
    localparam int SET_BITS = $clog2(SETS);
    localparam logic [SET_BITS-1:0] LAST_SET = SET_BITS'(SETS - 1);

    logic [255:0] stored [SETS][3];
    logic [SETS-1:0] align;
    logic [5:0] pending [SETS];
    logic [7:0] base [SETS];
    logic [SET_BITS-1:0] fill_set;
    logic [7:0] fill_base;
    logic [SET_BITS-1:0] priority_set;
    logic [1:0][SET_BITS-1:0] select_set;
    logic [1:0][1:0] select_index;
    logic [5:0] written [SETS];

    // Step through the sets in the order they are filled
    // Two sets keep the forms of the laid-out 4-lane block below, so that its netlist does not change.
    function automatic logic [SET_BITS-1:0] following_set(input logic [SET_BITS-1:0] set);
        return set == LAST_SET ? '0 : set + SET_BITS'(1);
    endfunction

    // Capture a word pair at a time
    // Every segment of a beat covers whole pairs (words 0 and 1, 2 and 3, 4 and 5), so one gate serves a
    // slot of two words. Slot 0 always takes beat words 0 and 1 and slot 1 beat words 2 and 3, which holds pairs
    // 0 and 1 of the vector in either order. Only slot 2, for words 4 and 5, needs a multiplexer.
    for (genvar set = 0; set < SETS; set++) begin : g_set
        for (genvar slot = 0; slot < 3; slot++) begin : g_slot
            logic slot_clock;
            logic slot_enable;
            logic [255:0] slot_data;

            if (slot == 0) begin : g_low
                assign slot_enable = rst || ((fill_align ? fill_words[2] : fill_words[0])
                                             && fill_set == SET_BITS'(set));
            end else if (slot == 1) begin : g_high
                assign slot_enable = rst || ((fill_align ? fill_words[0] : fill_words[2])
                                             && fill_set == SET_BITS'(set));
            end else begin : g_last
                assign slot_enable = rst || (fill_words[4] && fill_set == SET_BITS'(set));
            end

            clock_gate u_slot_gate (
                .clk    (clk),
                .enable (slot_enable),
                .test_en(scan_en),
                .gclk   (slot_clock)
            );

            if (slot < 2) begin : g_fixed
                always_ff @(posedge slot_clock) begin
                    slot_data <= fill_data[256*slot +: 256];
                end
            end else begin : g_steered
                always_ff @(posedge slot_clock) begin
                    slot_data <= fill_align ? fill_data[511:256] : fill_data[255:0];
                end
            end

            assign stored[set][slot] = slot_data;
        end
    end

    // Advance the fill set on the last word
    always_ff @(posedge clk) begin
        if (rst) begin
            fill_set <= '0;
            fill_started <= 1'b0;
            fill_base <= 8'd0;
        end else begin
            if (fill_words[5]) begin
                if (SETS == 2) begin
                    fill_set <= !fill_set;
                end else begin
                    fill_set <= following_set(fill_set);
                end
                fill_started <= 1'b0;
                fill_base <= fill_base == LAST_BASE ? 8'd0 : fill_base + 8'd3;
            end else if (fill_words[0]) begin
                fill_started <= 1'b1;
            end
        end
    end

    // Record the ring slot and beat alignment of each set
    always_ff @(posedge clk) begin
        for (int set = 0; set < SETS; set++) begin
            if (fill_words[0] && fill_set == SET_BITS'(set)) begin
                base[set] <= fill_base;
                align[set] <= fill_align;
            end
        end
    end

    // Serve the oldest vector first
    // Of two sets, the other one holds the older vector while a vector is partly filled. Otherwise the fill set can
    // only hold words of the vector two back, which is older still. More sets keep a pointer to the oldest, which
    // steps on once its vector is written, so that the banks' choice stays short.
    if (SETS == 2) begin : g_pair_order
        assign priority_set = fill_started ? !fill_set : fill_set;
    end else begin : g_ring_order
        always_ff @(posedge clk) begin
            if (rst) begin
                priority_set <= '0;
            end else if (priority_set != fill_set && (pending[priority_set] & ~written[priority_set]) == 6'd0) begin
                priority_set <= following_set(priority_set);
            end
        end
    end

    // Pick one word for each bank that the read leaves free
    // Within a set the word read soonest goes first, so a vector that starts next cycle gets each word written
    // one cycle before its read.
    for (genvar bank = 0; bank < 2; bank++) begin : g_bank
        logic [2:0] candidates [SETS];
        logic [2:0] chosen;
        logic [1:0] first_index;
        logic [1:0] second_index;
        logic [1:0] third_index;
        logic [SET_BITS-1:0] chosen_set;
        logic [1:0] chosen_slot;

        for (genvar set_index = 0; set_index < SETS; set_index++) begin : g_candidates
            assign candidates[set_index] = {pending[set_index][bank+4], pending[set_index][bank+2],
                                            pending[set_index][bank]};
        end

        if (SETS == 2) begin : g_pair_choice
            assign chosen_set = (|candidates[priority_set]) ? priority_set : !priority_set;
        end else begin : g_ring_choice
            // Take the oldest set, or the one after it once this bank has written its words
            // Both banks take the same number of words from each beat and write in turn while the lane reads, so
            // neither gets more than a set ahead of the other and no later set can hold this bank's oldest word.
            assign chosen_set = (|candidates[priority_set]) ? priority_set : following_set(priority_set);

            // Check that the chosen set holds a word whenever any set does
            logic any_candidate;

            always_comb begin
                any_candidate = 1'b0;
                for (int set = 0; set < SETS; set++) begin
                    any_candidate = any_candidate || (|candidates[set]);
                end
            end

            always_ff @(posedge clk) begin
                if (!rst) begin
                    bank_order : assert (!any_candidate || (|candidates[chosen_set]));
                end
            end
        end

        assign chosen = candidates[chosen_set];

        // Find the first word of this parity at or after the phase
        assign first_index = (write_phase[0] && bank == 0)
                             ? (write_phase[2:1] == 2'd2 ? 2'd0 : write_phase[2:1] + 2'd1)
                             : write_phase[2:1];
        assign second_index = first_index == 2'd2 ? 2'd0 : first_index + 2'd1;
        assign third_index = second_index == 2'd2 ? 2'd0 : second_index + 2'd1;

        always_comb begin
            if (chosen[first_index]) begin
                select_index[bank] = first_index;
            end else if (chosen[second_index]) begin
                select_index[bank] = second_index;
            end else begin
                select_index[bank] = third_index;
            end
        end

        assign select_set[bank] = chosen_set;
        assign write_enable[bank] = (|chosen) && !(read_fire && read_bank == 1'(bank));
        assign write_address[8*bank +: 8] = base[chosen_set] + {6'd0, select_index[bank]};
        assign chosen_slot = select_index[bank] == 2'd2 ? 2'd2
                             : {1'b0, select_index[bank][0] ^ align[chosen_set]};
        assign write_data[128*bank +: 128] = stored[chosen_set][chosen_slot][128*bank +: 128];
    end

    // Mark the words written this cycle
    always_comb begin
        for (int set = 0; set < SETS; set++) begin
            for (int word = 0; word < 6; word++) begin
                written[set][word] = write_enable[word%2] && select_set[word%2] == SET_BITS'(set)
                                     && select_index[word%2] == 2'(word/2);
            end
        end
    end

    // Track the words still to be written
    always_ff @(posedge clk) begin
        for (int set = 0; set < SETS; set++) begin
            if (rst) begin
                pending[set] <= 6'd0;
            end else begin
                pending[set] <= (pending[set] & ~written[set]) | (fill_set == SET_BITS'(set) ? fill_words : 6'd0);
            end
        end
    end

    if (SETS == 2) begin : g_pair_pending
        assign set_pending = {|pending[1], |pending[0]};
    end else begin : g_ring_pending
        for (genvar set = 0; set < SETS; set++) begin : g_set_pending
            assign set_pending[set] = |pending[set];
        end
    end

    // A word may be replaced in the cycle that writes it, never earlier
    // A set takes a new vector only once the old one is written, because word 0 also replaces the set's ring slot.
    always_ff @(posedge clk) begin
        if (!rst) begin
            fill_overrun : assert ((fill_words & pending[fill_set] & ~written[fill_set]) == 6'd0);
            set_overrun : assert (!fill_words[0] || (pending[fill_set] & ~written[fill_set]) == 6'd0);
        end
    end

endmodule
