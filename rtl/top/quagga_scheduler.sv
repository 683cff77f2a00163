// ----------------------------------------------------------------------
// quagga_scheduler.sv  Slot counter, triple issue and row events
// ----------------------------------------------------------------------

module quagga_scheduler (
    input  logic              clk,
    input  logic              rst,
    input  logic              scan_en,
    input  logic              stall,

    input  logic              row_valid,
    input  logic              row_first,
    input  logic              row_block_end,
    input  logic              row_bank,
    output logic              row_start,
    input  logic              block_loaded,

    input  logic              cfg_ready,
    input  logic              cfg_mask_en,
    input  logic [31:0]       cfg_scale_c,
    input  logic [31:0]       cfg_scale_g,
    input  logic [15:0]       cfg_q_base,
    input  logic [15:0]       cfg_k_base,

    output logic              ld_rd_en,
    output logic [7:0]        ld_rd_addr,

    output logic              kv_bank_release,
    output logic              kv_bank_release_bank,
    output logic              acc_done,
    output logic              acc_done_bank,
    output logic              block_reads_done,

    output logic              cmd_valid,
    output logic              cmd_phase_b,
    output logic [7:0]        cmd_addr,
    output logic              cmd_bank,

    output logic [33:0]       stage_valid,
    output logic [31:0]       scale_c,
    output logic [31:0]       scale_g,
    output logic              mask
);

    // ------------------------------------------------------------------
    // Slot counter
    // ------------------------------------------------------------------

    logic control_clk;
    logic slot;
    logic boundary;

    quagga_clock_gate u_control_gate (
        .clk       (clk),
        .enable    (rst | ~stall),
        .scan_en   (scan_en),
        .gated_clk (control_clk)
    );

    always_ff @(posedge control_clk) begin
        if (rst) begin
            slot <= 1'b0;
        end else begin
            slot <= ~slot;
        end
    end

    // Phase A commands and the record shift both leave slot cycle 0.
    assign boundary = ~slot;

    // ------------------------------------------------------------------
    // Row take and phase A issue
    // ------------------------------------------------------------------

    logic       busy;
    logic [7:0] next_triple;
    logic       current_bank;
    logic       current_block_end;
    logic       block_spent;
    logic       row_ready;
    logic       take;
    logic       issue;
    logic [7:0] issue_address;
    logic       issue_bank;
    logic       issue_block_end;

    // A block-end row leaves the block spent until the block state has been
    // seen EMPTY, since LOADED still shows the old block for a few cycles.
    assign row_ready       = row_valid && block_loaded && !block_spent && (!row_first || cfg_ready);
    assign take            = boundary && !busy && row_ready;
    assign issue           = boundary && (busy || take);
    assign issue_address   = busy ? next_triple : 8'd0;
    assign issue_bank      = busy ? current_bank : row_bank;
    assign issue_block_end = busy ? current_block_end : row_block_end;

    // ------------------------------------------------------------------
    // Record pipeline, one record a slot
    // ------------------------------------------------------------------

    // Record k holds the triple whose phase A command left k slots ago, so
    // the triple of stage k is in record k / 2. Addresses are kept as far
    // as the phase B command, and only the last-triple flag after it.
    logic             record_clk;
    logic [16:0]      record_valid;
    logic [13:0][7:0] record_address;
    logic [16:14]     record_last;
    logic [16:0]      record_bank;
    logic [14:0]      record_block_end;
    logic [12:1]      record_mask;
    logic             next_mask;

    quagga_clock_gate u_record_gate (
        .clk       (clk),
        .enable    (rst | (boundary & ~stall)),
        .scan_en   (scan_en),
        .gated_clk (record_clk)
    );

    always_ff @(posedge record_clk) begin
        if (rst) begin
            busy             <= 1'b0;
            next_triple      <= 8'd0;
            record_valid     <= '0;
            record_address   <= '0;
            record_last      <= '0;
            record_bank      <= '0;
            record_block_end <= '0;
            record_mask      <= '0;
        end else begin
            if (take) begin
                busy        <= 1'b1;
                next_triple <= 8'd1;
            end else if (busy) begin
                busy        <= (next_triple != 8'hff);
                next_triple <= next_triple + 8'd1;
            end

            record_valid[0]     <= issue;
            record_address[0]   <= issue_address;
            record_bank[0]      <= issue_bank;
            record_block_end[0] <= issue_block_end;
            record_mask[1]      <= next_mask;

            for (int index = 1; index < 17; index++) begin
                record_valid[index] <= record_valid[index - 1];
                record_bank[index]  <= record_bank[index - 1];
            end

            for (int index = 1; index < 14; index++) begin
                record_address[index] <= record_address[index - 1];
            end

            record_last[14] <= (record_address[13] == 8'hff);
            record_last[15] <= record_last[14];
            record_last[16] <= record_last[15];

            for (int index = 1; index < 15; index++) begin
                record_block_end[index] <= record_block_end[index - 1];
            end

            for (int index = 2; index < 13; index++) begin
                record_mask[index] <= record_mask[index - 1];
            end
        end
    end

    // Stage k is the cycle k after the phase A command register loads. A
    // register that the pipeline table loads at edge 2t + x is therefore
    // enabled in stage x + 2.
    always_comb begin
        for (int stage = 0; stage < 34; stage++) begin
            stage_valid[stage] = record_valid[stage / 2] && (slot == 1'((stage + 1) % 2));
        end
    end

    // ------------------------------------------------------------------
    // Active set, taken at the start of each row
    // ------------------------------------------------------------------

    logic        take_clk;
    logic [31:0] row_scale_c;
    logic [31:0] row_scale_g;
    logic        active_mask_en;
    logic [15:0] active_q_base;
    logic [15:0] key_position;
    logic [15:0] query_position;

    quagga_clock_gate u_take_gate (
        .clk       (clk),
        .enable    (rst | (take & ~stall)),
        .scan_en   (scan_en),
        .gated_clk (take_clk)
    );

    always_ff @(posedge take_clk) begin
        if (rst) begin
            current_bank      <= 1'b0;
            current_block_end <= 1'b0;
            row_scale_c       <= 32'd0;
            row_scale_g       <= 32'd0;
            active_mask_en    <= 1'b0;
            active_q_base     <= 16'd0;
            key_position      <= 16'd0;
        end else begin
            current_bank      <= row_bank;
            current_block_end <= row_block_end;
            if (row_first) begin
                row_scale_c    <= cfg_scale_c;
                row_scale_g    <= cfg_scale_g;
                active_mask_en <= cfg_mask_en;
                active_q_base  <= cfg_q_base;
                key_position   <= cfg_k_base;
            end else begin
                key_position   <= key_position + 16'd1;
            end
        end
    end

    // Mask of the triple in record 0, made with the set of its own row
    assign query_position = active_q_base + {11'd0, record_address[0][7:3]};
    assign next_mask      = active_mask_en && (key_position > query_position);

    // A row's first triple carries the scales of its row into each multiply,
    // so the last triples of the row before keep theirs.
    logic scale_c_clk;
    logic scale_g_clk;

    quagga_clock_gate u_scale_c_gate (
        .clk       (clk),
        .enable    (rst | (stage_valid[13] & (record_address[6] == 8'd0) & ~stall)),
        .scan_en   (scan_en),
        .gated_clk (scale_c_clk)
    );

    quagga_clock_gate u_scale_g_gate (
        .clk       (clk),
        .enable    (rst | (stage_valid[19] & (record_address[9] == 8'd0) & ~stall)),
        .scan_en   (scan_en),
        .gated_clk (scale_g_clk)
    );

    always_ff @(posedge scale_c_clk) begin
        if (rst) begin
            scale_c <= 32'd0;
        end else begin
            scale_c <= row_scale_c;
        end
    end

    always_ff @(posedge scale_g_clk) begin
        if (rst) begin
            scale_g <= 32'd0;
        end else begin
            scale_g <= row_scale_g;
        end
    end

    // Stages 24 and 25, taken by the softmax at stage 24
    assign mask = record_mask[12];

    // ------------------------------------------------------------------
    // Tile command register
    // ------------------------------------------------------------------

    logic       issue_phase_b;
    logic       command_valid_next;
    logic       command_phase_b_next;
    logic [7:0] command_address_next;
    logic       command_bank_next;
    logic       command_clk;

    // Phase B of the triple 13 slots back leaves slot cycle 1.
    assign issue_phase_b = slot && record_valid[13];

    always_comb begin
        command_valid_next   = issue || issue_phase_b;
        command_phase_b_next = issue_phase_b;
        command_address_next = issue ? issue_address : record_address[13];
        command_bank_next    = issue ? issue_bank : record_bank[13];
    end

    quagga_clock_gate u_command_gate (
        .clk       (clk),
        .enable    (rst | (command_valid_next & ~stall)),
        .scan_en   (scan_en),
        .gated_clk (command_clk)
    );

    always_ff @(posedge control_clk) begin
        if (rst) begin
            cmd_valid <= 1'b0;
        end else begin
            cmd_valid <= command_valid_next;
        end
    end

    always_ff @(posedge command_clk) begin
        if (rst) begin
            cmd_phase_b <= 1'b0;
            cmd_addr    <= 8'd0;
            cmd_bank    <= 1'b0;
        end else begin
            cmd_phase_b <= command_phase_b_next;
            cmd_addr    <= command_address_next;
            cmd_bank    <= command_bank_next;
        end
    end

    // ------------------------------------------------------------------
    // L/D SRAM read register
    // ------------------------------------------------------------------

    // The address is held through stages 14 and 15 with the enable on in
    // both, and the data is taken at the end of stage 15. A stall in either
    // stage then makes the SRAM read the same row again, so the data that
    // is taken always belongs to its own triple.
    logic read_address_clk;

    quagga_clock_gate u_read_address_gate (
        .clk       (clk),
        .enable    (rst | (stage_valid[13] & ~stall)),
        .scan_en   (scan_en),
        .gated_clk (read_address_clk)
    );

    always_ff @(posedge control_clk) begin
        if (rst) begin
            ld_rd_en <= 1'b0;
        end else begin
            ld_rd_en <= stage_valid[13] || stage_valid[14];
        end
    end

    always_ff @(posedge read_address_clk) begin
        if (rst) begin
            ld_rd_addr <= 8'd0;
        end else begin
            ld_rd_addr <= record_address[6];
        end
    end

    // ------------------------------------------------------------------
    // Row and block events
    // ------------------------------------------------------------------

    // Triple 255 of a row gives the release at edge 2t + 1 (its phase A
    // products), the block reads done at 2t + 27 (its phase B operands) and
    // the accumulators done at 2t + 31 (its dK update). Each pulse waits out
    // a stall on the frozen records and rises at the first free edge.
    always_ff @(posedge clk) begin
        if (rst) begin
            row_start            <= 1'b0;
            kv_bank_release      <= 1'b0;
            kv_bank_release_bank <= 1'b0;
            acc_done             <= 1'b0;
            acc_done_bank        <= 1'b0;
            block_reads_done     <= 1'b0;
            block_spent          <= 1'b0;
        end else begin
            row_start            <= take && !stall;
            kv_bank_release      <= stage_valid[3] && (record_address[1] == 8'hff) && !stall;
            kv_bank_release_bank <= record_bank[1];
            acc_done             <= stage_valid[33] && record_last[16] && !stall;
            acc_done_bank        <= record_bank[16];
            block_reads_done     <= stage_valid[29] && record_last[14] && record_block_end[14] && !stall;
            if (take && !stall && row_block_end) begin
                block_spent <= 1'b1;
            end else if (!block_loaded) begin
                block_spent <= 1'b0;
            end
        end
    end

    // ------------------------------------------------------------------
    // Assertions
    // ------------------------------------------------------------------

    a_one_phase: assert property (@(posedge clk) disable iff (rst !== 1'b0)
        !(issue && issue_phase_b))
        else $error("phase A and phase B commands in one cycle");

    a_row_start: assert property (@(posedge clk) disable iff (rst !== 1'b0)
        row_start |-> $past(row_valid && block_loaded && (!row_first || cfg_ready)))
        else $error("row started without a ready row, block or set");

endmodule
