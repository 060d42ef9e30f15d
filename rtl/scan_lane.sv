// Scan lane

module scan_lane #(
    parameter int LANES = 4,
    parameter int LANE = 0
) (
    input  logic clk,
    input  logic rst,
    input  logic scan_en,

    // Fill from the router
    input  logic [511:0] fill_data,
    input  logic [5:0] fill_words,
    input  logic fill_align,

    // Run descriptors
    input  logic run_valid,
    input  logic [19:0] run_first_vector,
    input  logic [15:0] run_length,
    input  logic [23:0] run_first_id,
    input  logic [3:0] run_seq,

    // Residual broadcast
    input  logic [2:0] bcast_phase,
    input  logic [143:0] bcast_chunk0,
    input  logic [143:0] bcast_chunk1,
    input  logic [1:0] bcast_valid,
    input  logic [3:0] bcast_seq0,
    input  logic [3:0] bcast_seq1,

    // Lane status
    output logic lane_slot_free,
    output logic [19:0] lane_done_vector,
    output logic lane_idle,

    // Candidate to the merge
    output logic cand_valid,
    input  logic cand_ready,
    output logic [23:0] cand_distance,
    output logic [23:0] cand_id,

    // Memory BIST of both banks
    input  logic bist_sel,
    input  logic bist_ce,
    input  logic bist_we,
    input  logic [7:0] bist_addr,
    input  logic bist_pattern,
    input  logic bist_check,
    output logic [1:0] bist_mismatch
);

    localparam int VW = 20;
    localparam logic [1:0] PLACES = 2'd3;
    localparam logic [7:0] LAST_BASE = 8'd252;

    // Three lanes take four words a cycle between them at the full rate, more than the one write a cycle that a
    // reading lane leaves its banks. Their fill buffer holds six vectors to take up the surplus of a burst.
    localparam bit DEEP_FILL = LANES < 4;
    localparam int FILL_SETS = DEEP_FILL ? 6 : 2;

    logic [2:0] read_phase;
    logic [2:0] write_phase;
    logic reading;
    logic [2:0] read_count;
    logic [7:0] read_base;
    logic read_buffer;
    logic [VW-1:0] next_vector;
    logic [6:0] ring_count;
    logic [1:0] places_used;
    logic [23:0] vector_id;
    logic start;
    logic last_read;
    logic head_valid;
    logic [VW-1:0] head_end;
    logic [23:0] head_end_id;
    logic [3:0] head_seq;
    logic head_passed;
    logic [VW-1:0] head_distance;
    logic residual_ready;
    logic fill_clear;
    logic run_pop;
    logic candidate_taken;
    logic fill_started;
    logic [FILL_SETS-1:0] set_pending;
    logic [1:0] write_enable;
    logic [15:0] write_address;
    logic [255:0] write_data;
    logic [1:0] bank_read;
    logic [7:0] read_address;
    logic [127:0] bank0_rdata;
    logic [127:0] bank1_rdata;
    logic chunks_done;
    logic result_valid;
    logic [23:0] result_distance;
    logic [23:0] result_id;

    // Read word p+1 while the broadcast shows chunk p
    // The chunk is registered a cycle later than the read, together with the read data.
    always_ff @(posedge clk) begin
        if (rst) begin
            read_phase <= 3'd0;
        end else begin
            read_phase <= bcast_phase >= 3'd4 ? bcast_phase - 3'd4 : bcast_phase + 3'd2;
        end
    end

    assign write_phase = read_phase == 3'd5 ? 3'd0 : read_phase + 3'd1;

    // Fill buffer and ring writes
    lane_fill_buffer #(
        .SETS(FILL_SETS)
    ) u_fill_buffer (
        .clk          (clk),
        .rst          (rst),
        .scan_en      (scan_en),
        .fill_data    (fill_data),
        .fill_words   (fill_words),
        .fill_align   (fill_align),
        .read_fire    (reading),
        .read_bank    (read_phase[0]),
        .write_phase  (write_phase),
        .write_enable (write_enable),
        .write_address(write_address),
        .write_data   (write_data),
        .fill_started (fill_started),
        .set_pending  (set_pending)
    );

    // Runs ahead of the lane
    run_fifo u_run_fifo (
        .clk             (clk),
        .rst             (rst),
        .scan_en         (scan_en),
        .run_valid       (run_valid),
        .run_first_vector(run_first_vector),
        .run_length      (run_length),
        .run_first_id    (run_first_id),
        .run_seq         (run_seq),
        .pop             (run_pop),
        .head_valid      (head_valid),
        .head_end        (head_end),
        .head_end_id     (head_end_id),
        .head_seq        (head_seq)
    );

    // Drop the head run once the next vector is at or beyond its end
    assign head_distance = head_end - next_vector;
    assign head_passed = head_distance == '0 || head_distance[VW-1];
    assign run_pop = head_valid && head_passed;

    // Check that the run's residual is in its buffer
    assign residual_ready = bcast_valid[head_seq[0]] && (head_seq[0] ? bcast_seq1 : bcast_seq0) == head_seq;

    // Start the next vector in the cycle after this one
    // Every word of the vector is already in the fill buffer or the ring. The fill writes the word read first in
    // this cycle and each later word one cycle before its read, in the bank that the read leaves free.
    assign last_read = reading && read_count == 3'd5;

    // Hold a lane of three while fewer than two fill sets are free
    // The next two vectors of the lane can begin to arrive during the six reads, before the reads have freed a
    // set. A partly filled set counts as taken.
    if (DEEP_FILL) begin : g_fill_room
        assign fill_clear = $countones({set_pending, fill_started}) <= FILL_SETS - 2;
    end else begin : g_fill_open
        assign fill_clear = 1'b1;
    end

    assign start = (!reading || last_read) && ring_count != 7'd0 && head_valid && !head_passed && residual_ready
                   && places_used != PLACES && fill_clear;

    always_ff @(posedge clk) begin
        if (rst) begin
            reading <= 1'b0;
            read_count <= 3'd0;
            read_base <= 8'd0;
            next_vector <= VW'(LANE);
            lane_done_vector <= VW'(LANE);
            lane_slot_free <= 1'b0;
        end else begin
            if (start) begin
                reading <= 1'b1;
                next_vector <= next_vector + VW'(LANES);
            end else if (last_read) begin
                reading <= 1'b0;
            end
            if (reading) begin
                read_count <= last_read ? 3'd0 : read_count + 3'd1;
            end
            if (last_read) begin
                read_base <= read_base == LAST_BASE ? 8'd0 : read_base + 8'd3;
            end
            if (chunks_done) begin
                lane_done_vector <= lane_done_vector + VW'(LANES);
            end
            lane_slot_free <= last_read;
        end
    end

    // Capture the vector's residual buffer and ID at its start
    // The ID counts back from the run's end, because the offset from the end is below 2^16.
    always_ff @(posedge clk) begin
        if (start) begin
            read_buffer <= head_seq[0];
            vector_id <= head_end_id - {8'd0, head_distance[15:0]};
        end
    end

    // Count complete vectors waiting and reserved candidate places
    assign candidate_taken = cand_valid && cand_ready;

    always_ff @(posedge clk) begin
        if (rst) begin
            ring_count <= 7'd0;
            places_used <= 2'd0;
        end else begin
            ring_count <= ring_count + 7'(fill_words[5]) - 7'(start);
            places_used <= places_used + 2'(start) - 2'(candidate_taken);
        end
    end

    // Report an empty lane
    always_ff @(posedge clk) begin
        if (rst) begin
            lane_idle <= 1'b1;
        end else begin
            lane_idle <= !fill_started && ring_count == 7'd0 && !reading && places_used == 2'd0;
        end
    end

    // Ring banks, one read and one write a cycle between them
    assign bank_read = {reading && read_phase[0], reading && !read_phase[0]};
    assign read_address = read_base + {6'd0, read_phase[2:1]};

    sram_256x128 u_bank0 (
        .clk          (clk),
        .ce           (bank_read[0] || write_enable[0]),
        .we           (write_enable[0]),
        .addr         (write_enable[0] ? write_address[7:0] : read_address),
        .wdata        (write_data[127:0]),
        .rdata        (bank0_rdata),
        .bist_sel     (bist_sel),
        .bist_ce      (bist_ce),
        .bist_we      (bist_we),
        .bist_addr    (bist_addr),
        .bist_pattern (bist_pattern),
        .bist_check   (bist_check),
        .bist_mismatch(bist_mismatch[0])
    );

    sram_256x128 u_bank1 (
        .clk          (clk),
        .ce           (bank_read[1] || write_enable[1]),
        .we           (write_enable[1]),
        .addr         (write_enable[1] ? write_address[15:8] : read_address),
        .wdata        (write_data[255:128]),
        .rdata        (bank1_rdata),
        .bist_sel     (bist_sel),
        .bist_ce      (bist_ce),
        .bist_we      (bist_we),
        .bist_addr    (bist_addr),
        .bist_pattern (bist_pattern),
        .bist_check   (bist_check),
        .bist_mismatch(bist_mismatch[1])
    );

    // Distance datapath
    lane_datapath u_datapath (
        .clk            (clk),
        .rst            (rst),
        .scan_en        (scan_en),
        .read_fire      (reading),
        .read_bank      (read_phase[0]),
        .read_buffer    (read_buffer),
        .read_first     (read_count == 3'd0),
        .read_last      (read_count == 3'd5),
        .vector_id      (vector_id),
        .bank0_rdata    (bank0_rdata),
        .bank1_rdata    (bank1_rdata),
        .bcast_chunk0   (bcast_chunk0),
        .bcast_chunk1   (bcast_chunk1),
        .chunks_done    (chunks_done),
        .result_valid   (result_valid),
        .result_distance(result_distance),
        .result_id      (result_id)
    );

    // Candidate places
    candidate_buffer u_candidate_buffer (
        .clk          (clk),
        .rst          (rst),
        .push         (result_valid),
        .push_distance(result_distance),
        .push_id      (result_id),
        .cand_valid   (cand_valid),
        .cand_ready   (cand_ready),
        .cand_distance(cand_distance),
        .cand_id      (cand_id)
    );

    // The fill never writes the bank being read
    always_ff @(posedge clk) begin
        if (!rst) begin
            bank_conflict : assert ((write_enable & bank_read) == 2'b00);
        end
    end

endmodule
