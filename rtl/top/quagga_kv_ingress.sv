// ----------------------------------------------------------------------
// quagga_kv_ingress.sv  Key/value port, bank rules and row queue
// ----------------------------------------------------------------------

module quagga_kv_ingress (
    input  logic         clk,
    input  logic         rst,
    input  logic         rst_early,
    input  logic         scan_en,

    input  logic         kv_valid,
    output logic         kv_ready,
    input  logic [255:0] kv_data,
    input  logic         kv_first,
    input  logic         kv_block_end,
    input  logic         kv_last,

    output logic         word_valid,
    output logic         word_valid_next,
    output logic [2:0]   word_kind,
    output logic [7:0]   word_tiles,
    output logic         word_bank,
    output logic         word_row_end,
    output logic [255:0] word_data,
    input  logic         word_grant,
    input  logic         row_done,

    input  logic         kv_bank_release,
    input  logic         kv_bank_release_bank,
    input  logic         drain_done,
    input  logic         drain_done_bank,

    output logic         row_valid,
    output logic         row_first,
    output logic         row_block_end,
    output logic         row_bank,
    input  logic         row_start,

    output logic         protocol_error
);

    // ------------------------------------------------------------------
    // Beat index and decode
    // ------------------------------------------------------------------

    logic       accept;
    logic [4:0] accept_index;
    logic [3:0] partial_index;
    logic       index_partial;
    logic [2:0] index_kind;
    logic [7:0] index_tiles;

    assign accept = kv_valid & kv_ready;

    always_ff @(posedge clk) begin
        if (rst) begin
            accept_index <= '0;
        end else if (accept) begin
            if (accept_index == 5'd23) begin
                accept_index <= '0;
            end else begin
                accept_index <= accept_index + 5'd1;
            end
        end
    end

    assign index_partial = accept_index[4] | accept_index[3];
    assign partial_index = 4'(accept_index - 5'd8);

    always_comb begin
        if (!index_partial) begin
            index_kind  = accept_index[2] ? 3'd2 : 3'd1;
            index_tiles = 8'b11 << {accept_index[1:0], 1'b0};
        end else begin
            index_kind  = partial_index[0] ? 3'd4 : 3'd3;
            index_tiles = 8'd1 << partial_index[3:1];
        end
    end

    // ------------------------------------------------------------------
    // Port register
    // ------------------------------------------------------------------

    logic         port_valid;
    logic [2:0]   port_kind;
    logic [7:0]   port_tiles;
    logic         port_row_begin;
    logic         port_partial_begin;
    logic         port_row_end;
    logic         port_first;
    logic         port_block_end;
    logic [255:0] port_data;
    logic         port_clk;

    quagga_clock_gate u_port_gate (
        .clk       (clk),
        .enable    (rst | accept),
        .scan_en   (scan_en),
        .gated_clk (port_clk)
    );

    always_ff @(posedge port_clk) begin
        if (rst) begin
            port_kind          <= '0;
            port_tiles         <= '0;
            port_row_begin     <= 1'b0;
            port_partial_begin <= 1'b0;
            port_row_end       <= 1'b0;
            port_first         <= 1'b0;
            port_block_end     <= 1'b0;
            port_data          <= '0;
        end else begin
            port_kind          <= index_kind;
            port_tiles         <= index_tiles;
            port_row_begin     <= (accept_index == 5'd0);
            port_partial_begin <= (accept_index == 5'd8);
            port_row_end       <= (accept_index == 5'd23);
            port_first         <= kv_first;
            port_block_end     <= kv_block_end;
            port_data          <= kv_data;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            port_valid <= 1'b0;
        end else if (accept) begin
            port_valid <= 1'b1;
        end else if (word_grant) begin
            port_valid <= 1'b0;
        end
    end

    // ------------------------------------------------------------------
    // Bank rules
    // ------------------------------------------------------------------

    // A bank is held from the first word of a row written into it until the
    // compute side releases it (K/V) or the egress has read its last drain
    // word (accumulators). The word's eligibility is found a cycle ahead,
    // so the write bus and the query ingress see it from a register.
    logic       bank;
    logic       bank_next;
    logic [1:0] kv_held;
    logic [1:0] acc_held;
    logic [1:0] kv_held_next;
    logic [1:0] acc_held_next;
    logic       port_valid_next;
    logic       row_begin_next;
    logic       partial_begin_next;
    logic       row_begin_issued;
    logic       partial_begin_issued;
    logic       row_end_issued;

    assign row_begin_issued     = word_grant & port_row_begin;
    assign partial_begin_issued = word_grant & port_partial_begin;
    assign row_end_issued       = word_grant & port_row_end;
    assign bank_next            = bank ^ row_end_issued;

    always_comb begin
        for (int b = 0; b < 2; b++) begin
            kv_held_next[b]  = (kv_held[b] & ~(kv_bank_release & (kv_bank_release_bank == b[0])))
                             | (row_begin_issued & (bank == b[0]));
            acc_held_next[b] = (acc_held[b] & ~(drain_done & (drain_done_bank == b[0])))
                             | (partial_begin_issued & (bank == b[0]));
        end
    end

    assign port_valid_next    = accept | (port_valid & ~word_grant);
    assign row_begin_next     = accept ? (accept_index == 5'd0) : port_row_begin;
    assign partial_begin_next = accept ? (accept_index == 5'd8) : port_partial_begin;
    assign word_valid_next    = port_valid_next
                              & ~(row_begin_next & kv_held_next[bank_next])
                              & ~(partial_begin_next & acc_held_next[bank_next]);

    always_ff @(posedge clk) begin
        if (rst) begin
            bank       <= 1'b0;
            kv_held    <= '0;
            acc_held   <= '0;
            word_valid <= 1'b0;
        end else begin
            bank       <= bank_next;
            kv_held    <= kv_held_next;
            acc_held   <= acc_held_next;
            word_valid <= word_valid_next;
        end
    end

    assign word_kind    = port_kind;
    assign word_tiles   = port_tiles;
    assign word_bank    = bank;
    assign word_row_end = port_row_end;
    assign word_data    = port_data;

    // ------------------------------------------------------------------
    // Block starts and protocol errors
    // ------------------------------------------------------------------

    logic row_seen;
    logic previous_block_end;
    logic block_start;
    logic new_first;
    logic last_error;
    logic first_error;

    assign block_start = ~row_seen | previous_block_end;
    assign new_first   = port_first | block_start;
    assign last_error  = accept & (kv_last != (accept_index == 5'd23));
    assign first_error = row_begin_issued & block_start & ~port_first;

    always_ff @(posedge clk) begin
        if (rst) begin
            row_seen           <= 1'b0;
            previous_block_end <= 1'b0;
        end else if (row_begin_issued) begin
            row_seen           <= 1'b1;
            previous_block_end <= port_block_end;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            protocol_error <= 1'b0;
        end else if (last_error | first_error) begin
            protocol_error <= 1'b1;
        end
    end

    // ------------------------------------------------------------------
    // Row queue
    // ------------------------------------------------------------------

    // Two entries are enough: a third row cannot begin before the first one
    // has started and released its K/V bank.
    logic [1:0] entry_valid;
    logic [1:0] entry_complete;
    logic [1:0] entry_first;
    logic [1:0] entry_block_end;
    logic [1:0] entry_bank;
    logic [1:0] entry_valid_next;
    logic [1:0] entry_complete_next;
    logic [1:0] entry_first_next;
    logic [1:0] entry_block_end_next;
    logic [1:0] entry_bank_next;

    always_comb begin
        entry_valid_next     = entry_valid;
        entry_complete_next  = entry_complete;
        entry_first_next     = entry_first;
        entry_block_end_next = entry_block_end;
        entry_bank_next      = entry_bank;

        // Completion goes to the oldest row still being written
        if (row_done) begin
            if (entry_valid[0] & ~entry_complete[0]) begin
                entry_complete_next[0] = 1'b1;
            end else begin
                entry_complete_next[1] = 1'b1;
            end
        end

        // Pop
        if (row_start) begin
            entry_valid_next     = {1'b0, entry_valid_next[1]};
            entry_complete_next  = {1'b0, entry_complete_next[1]};
            entry_first_next     = {1'b0, entry_first_next[1]};
            entry_block_end_next = {1'b0, entry_block_end_next[1]};
            entry_bank_next      = {1'b0, entry_bank_next[1]};
        end

        // Push
        if (row_begin_issued) begin
            if (!entry_valid_next[0]) begin
                entry_valid_next[0]     = 1'b1;
                entry_complete_next[0]  = 1'b0;
                entry_first_next[0]     = new_first;
                entry_block_end_next[0] = port_block_end;
                entry_bank_next[0]      = bank;
            end else begin
                entry_valid_next[1]     = 1'b1;
                entry_complete_next[1]  = 1'b0;
                entry_first_next[1]     = new_first;
                entry_block_end_next[1] = port_block_end;
                entry_bank_next[1]      = bank;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            entry_valid     <= '0;
            entry_complete  <= '0;
            entry_first     <= '0;
            entry_block_end <= '0;
            entry_bank      <= '0;
        end else begin
            entry_valid     <= entry_valid_next;
            entry_complete  <= entry_complete_next;
            entry_first     <= entry_first_next;
            entry_block_end <= entry_block_end_next;
            entry_bank      <= entry_bank_next;
        end
    end

    assign row_valid     = entry_valid[0] & entry_complete[0];
    assign row_first     = entry_first[0];
    assign row_block_end = entry_block_end[0];
    assign row_bank      = entry_bank[0];

    // ------------------------------------------------------------------
    // Ready
    // ------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (rst | rst_early) begin
            kv_ready <= 1'b0;
        end else begin
            kv_ready <= ~port_valid_next;
        end
    end

    // ------------------------------------------------------------------
    // Assertions
    // ------------------------------------------------------------------

    a_queue_room: assert property (@(posedge clk) disable iff (rst | rst_early)
        ##1 (~row_begin_issued | ~entry_valid[1] | row_start))
        else $error("row queue overflow");

    a_row_complete: assert property (@(posedge clk) disable iff (rst | rst_early)
        ##1 (~row_start | row_valid))
        else $error("row taken while the head row is incomplete");

    a_row_end_open: assert property (@(posedge clk) disable iff (rst | rst_early)
        ##1 (~row_done | (entry_valid[0] & ~entry_complete[0]) | (entry_valid[1] & ~entry_complete[1])))
        else $error("row end without an open row");

endmodule
