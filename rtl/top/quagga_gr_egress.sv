// ----------------------------------------------------------------------
// quagga_gr_egress.sv  Accumulator drain and gradient stream output
// ----------------------------------------------------------------------

module quagga_gr_egress (
    input  logic         clk,
    input  logic         rst,
    input  logic         rst_early,
    input  logic         scan_en,

    input  logic         acc_done,
    input  logic         acc_done_bank,

    output logic         drain_valid,
    output logic [2:0]   drain_tile,
    output logic         drain_bank,
    output logic [2:0]   drain_word,
    input  logic [511:0] drain_data,

    output logic         drain_done,
    output logic         drain_done_bank,

    output logic         gr_valid,
    input  logic         gr_ready,
    output logic [255:0] gr_data,
    output logic         gr_last,

    output logic [15:0]  rows_done
);

    // ------------------------------------------------------------------
    // Banks waiting for their drain, in row order
    // ------------------------------------------------------------------

    logic [1:0] queue_valid;
    logic [1:0] queue_bank;
    logic [1:0] queue_valid_next;
    logic [1:0] queue_bank_next;
    logic       bank_finished;

    always_comb begin
        queue_valid_next = queue_valid;
        queue_bank_next  = queue_bank;

        if (bank_finished) begin
            queue_valid_next = {1'b0, queue_valid_next[1]};
            queue_bank_next  = {1'b0, queue_bank_next[1]};
        end

        if (acc_done) begin
            if (!queue_valid_next[0]) begin
                queue_valid_next[0] = 1'b1;
                queue_bank_next[0]  = acc_done_bank;
            end else begin
                queue_valid_next[1] = 1'b1;
                queue_bank_next[1]  = acc_done_bank;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            queue_valid <= '0;
            queue_bank  <= '0;
        end else begin
            queue_valid <= queue_valid_next;
            queue_bank  <= queue_bank_next;
        end
    end

    // ------------------------------------------------------------------
    // Word requests
    // ------------------------------------------------------------------

    // A beat is counted from the request of its first word until it leaves
    // on the port. Two beats fit (gather and output register), so a first
    // word is requested only while fewer than two are counted.
    logic [5:0] request_count;
    logic [1:0] beats_held;
    logic       beat_begin;
    logic       request;
    logic       beat_requested;
    logic       beat_sent;
    logic       request_clk;

    assign beat_begin     = (request_count[1:0] == 2'd0);
    assign request        = queue_valid[0] & (~beat_begin | (beats_held != 2'd2));
    assign beat_requested = request & beat_begin;
    assign beat_sent      = gr_valid & gr_ready;
    assign bank_finished  = request & (request_count == 6'd63);

    always_ff @(posedge clk) begin
        if (rst) begin
            request_count <= '0;
        end else if (request) begin
            request_count <= request_count + 6'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            beats_held <= '0;
        end else if (beat_requested & ~beat_sent) begin
            beats_held <= beats_held + 2'd1;
        end else if (beat_sent & ~beat_requested) begin
            beats_held <= beats_held - 2'd1;
        end
    end

    quagga_clock_gate u_request_gate (
        .clk       (clk),
        .enable    (rst | request),
        .scan_en   (scan_en),
        .gated_clk (request_clk)
    );

    always_ff @(posedge request_clk) begin
        if (rst) begin
            drain_tile <= '0;
            drain_word <= '0;
            drain_bank <= 1'b0;
        end else begin
            drain_tile <= request_count[5:3];
            drain_word <= request_count[2:0];
            drain_bank <= queue_bank[0];
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            drain_valid <= 1'b0;
        end else begin
            drain_valid <= request;
        end
    end

    // ------------------------------------------------------------------
    // Returning words
    // ------------------------------------------------------------------

    // The tile answers two cycles after the request, so the request is
    // followed through two stages and the word is taken on the third edge.
    logic       arrive1_valid;
    logic [1:0] arrive1_slot;
    logic       arrive1_last;
    logic       arrive1_bank;
    logic       arrive2_valid;
    logic [1:0] arrive2_slot;
    logic       arrive2_last;
    logic       arrive2_bank;

    always_ff @(posedge clk) begin
        if (rst) begin
            arrive1_valid <= 1'b0;
            arrive1_slot  <= '0;
            arrive1_last  <= 1'b0;
            arrive1_bank  <= 1'b0;
            arrive2_valid <= 1'b0;
            arrive2_slot  <= '0;
            arrive2_last  <= 1'b0;
            arrive2_bank  <= 1'b0;
        end else begin
            arrive1_valid <= drain_valid;
            arrive1_slot  <= drain_word[1:0];
            arrive1_last  <= (drain_tile == 3'd7) & (drain_word == 3'd7);
            arrive1_bank  <= drain_bank;
            arrive2_valid <= arrive1_valid;
            arrive2_slot  <= arrive1_slot;
            arrive2_last  <= arrive1_valid & arrive1_last;
            arrive2_bank  <= arrive1_bank;
        end
    end

    assign drain_done      = arrive2_valid & arrive2_last;
    assign drain_done_bank = arrive2_bank;

    // Merge of the eight drain ports
    logic [63:0] drain_merged;

    always_comb begin
        drain_merged = '0;
        for (int t = 0; t < 8; t++) begin
            drain_merged = drain_merged | drain_data[64*t +: 64];
        end
    end

    // ------------------------------------------------------------------
    // Gather, four words to a beat
    // ------------------------------------------------------------------

    logic [3:0][63:0] gather_word;
    logic [3:0]       slot_clk;
    logic             gather_full;
    logic             gather_last;
    logic             gather_move;

    for (genvar s = 0; s < 4; s++) begin : g_slot
        logic [63:0] slot_word;

        quagga_clock_gate u_slot_gate (
            .clk       (clk),
            .enable    (rst | (arrive2_valid & (arrive2_slot == s))),
            .scan_en   (scan_en),
            .gated_clk (slot_clk[s])
        );

        always_ff @(posedge slot_clk[s]) begin
            if (rst) begin
                slot_word <= '0;
            end else begin
                slot_word <= drain_merged;
            end
        end

        assign gather_word[s] = slot_word;
    end

    assign gather_move = gather_full & (~gr_valid | gr_ready);

    always_ff @(posedge clk) begin
        if (rst) begin
            gather_full <= 1'b0;
            gather_last <= 1'b0;
        end else if (arrive2_valid & (arrive2_slot == 2'd3)) begin
            gather_full <= 1'b1;
            gather_last <= arrive2_last;
        end else if (gather_move) begin
            gather_full <= 1'b0;
        end
    end

    // ------------------------------------------------------------------
    // Output register
    // ------------------------------------------------------------------

    logic output_clk;

    quagga_clock_gate u_output_gate (
        .clk       (clk),
        .enable    (rst | gather_move),
        .scan_en   (scan_en),
        .gated_clk (output_clk)
    );

    always_ff @(posedge output_clk) begin
        if (rst) begin
            gr_data <= '0;
            gr_last <= 1'b0;
        end else begin
            gr_data <= gather_word;
            gr_last <= gather_last;
        end
    end

    always_ff @(posedge clk) begin
        if (rst | rst_early) begin
            gr_valid <= 1'b0;
        end else if (gather_move) begin
            gr_valid <= 1'b1;
        end else if (gr_ready) begin
            gr_valid <= 1'b0;
        end
    end

    // ------------------------------------------------------------------
    // Rows done
    // ------------------------------------------------------------------

    // The count follows a cycle behind the last beat, which keeps the
    // gr_ready input path short.
    logic row_sent;

    always_ff @(posedge clk) begin
        if (rst) begin
            row_sent <= 1'b0;
        end else begin
            row_sent <= beat_sent & gr_last;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            rows_done <= '0;
        end else if (row_sent) begin
            rows_done <= rows_done + 16'd1;
        end
    end

    // ------------------------------------------------------------------
    // Assertions
    // ------------------------------------------------------------------

    a_drain_room: assert property (@(posedge clk) disable iff (rst | rst_early)
        ##1 (~arrive2_valid | ~gather_full | gather_move))
        else $error("drain word lost");

    a_gr_stable: assert property (@(posedge clk) disable iff (rst | rst_early)
        (gr_valid & ~gr_ready) |=> (gr_valid & $stable(gr_data) & $stable(gr_last)))
        else $error("DR-7: gradient beat changed before it transferred");

    a_drain_queue_room: assert property (@(posedge clk) disable iff (rst | rst_early)
        ##1 (~acc_done | ~queue_valid[1] | bank_finished))
        else $error("drain queue overflow");

endmodule
