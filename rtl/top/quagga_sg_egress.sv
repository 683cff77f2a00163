// ----------------------------------------------------------------------
// quagga_sg_egress.sv  Score-gradient beats, credits and the stall
// ----------------------------------------------------------------------

module quagga_sg_egress (
    input  logic        clk,
    input  logic        rst,
    input  logic        scan_en,
    input  logic        bc_valid,
    input  logic [15:0] bc_ds,
    input  logic        sg_credit,
    output logic        sg_valid,
    output logic [63:0] sg_data,
    output logic        stall
);

    // ------------------------------------------------------------------
    // Gathering beat
    // ------------------------------------------------------------------

    // A dS leaves the broadcast register at the edge at which the tiles take
    // it, which a stall holds back. Every row sends whole beats, so the lane
    // count stays in step with the rows.
    logic             take;
    logic             count_clk;
    logic [1:0]       gather_count;
    logic [2:0][15:0] gather;
    logic             push;
    logic [63:0]      push_beat;

    assign take      = bc_valid && !stall;
    assign push      = take && (gather_count == 2'd3);
    assign push_beat = {bc_ds, gather[2], gather[1], gather[0]};

    quagga_clock_gate u_count_gate (
        .clk       (clk),
        .enable    (rst | take),
        .scan_en   (scan_en),
        .gated_clk (count_clk)
    );

    always_ff @(posedge count_clk) begin
        if (rst) begin
            gather_count <= 2'd0;
        end else begin
            gather_count <= gather_count + 2'd1;
        end
    end

    for (genvar lane = 0; lane < 3; lane++) begin : g_gather
        logic        lane_clk;
        logic [15:0] lane_value;

        quagga_clock_gate u_lane_gate (
            .clk       (clk),
            .enable    (rst | (take & (gather_count == 2'(lane)))),
            .scan_en   (scan_en),
            .gated_clk (lane_clk)
        );

        always_ff @(posedge lane_clk) begin
            if (rst) begin
                lane_value <= 16'd0;
            end else begin
                lane_value <= bc_ds;
            end
        end

        assign gather[lane] = lane_value;
    end

    // ------------------------------------------------------------------
    // Output buffer, 4 beats
    // ------------------------------------------------------------------

    logic [3:0][63:0] buffer;
    logic [1:0]       write_pointer;
    logic [1:0]       read_pointer;
    logic [2:0]       fill;
    logic [2:0]       fill_next;
    logic             pop;
    logic [7:0]       credits;
    logic             pointer_clk;

    assign pop       = (fill != 3'd0) && (credits != 8'd0);
    assign fill_next = fill + 3'(push) - 3'(pop);

    for (genvar entry = 0; entry < 4; entry++) begin : g_buffer
        logic        entry_clk;
        logic [63:0] entry_beat;

        quagga_clock_gate u_entry_gate (
            .clk       (clk),
            .enable    (rst | (push & (write_pointer == 2'(entry)))),
            .scan_en   (scan_en),
            .gated_clk (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            if (rst) begin
                entry_beat <= 64'd0;
            end else begin
                entry_beat <= push_beat;
            end
        end

        assign buffer[entry] = entry_beat;
    end

    quagga_clock_gate u_pointer_gate (
        .clk       (clk),
        .enable    (rst | push | pop),
        .scan_en   (scan_en),
        .gated_clk (pointer_clk)
    );

    always_ff @(posedge pointer_clk) begin
        if (rst) begin
            write_pointer <= 2'd0;
            read_pointer  <= 2'd0;
            fill          <= 3'd0;
        end else begin
            write_pointer <= write_pointer + 2'(push);
            read_pointer  <= read_pointer + 2'(pop);
            fill          <= fill_next;
        end
    end

    // ------------------------------------------------------------------
    // Credits
    // ------------------------------------------------------------------

    // No reset on these two, so that a credit lines up with the two reset
    // stages in front of the counter and one in the first cycle after
    // rst_n rises is counted.
    logic credit_port;
    logic credit_delay;
    logic credit_clk;
    logic credit_full;

    always_ff @(posedge clk) begin
        credit_port  <= sg_credit;
        credit_delay <= credit_port;
    end

    assign credit_full = (credits == 8'hff);

    quagga_clock_gate u_credit_gate (
        .clk       (clk),
        .enable    (rst | credit_delay | pop),
        .scan_en   (scan_en),
        .gated_clk (credit_clk)
    );

    always_ff @(posedge credit_clk) begin
        if (rst) begin
            credits <= 8'd0;
        end else if (credit_delay && !pop && !credit_full) begin
            credits <= credits + 8'd1;
        end else if (pop && !credit_delay) begin
            credits <= credits - 8'd1;
        end
    end

    // ------------------------------------------------------------------
    // Stream output and stall
    // ------------------------------------------------------------------

    logic data_clk;

    quagga_clock_gate u_data_gate (
        .clk       (clk),
        .enable    (rst | pop),
        .scan_en   (scan_en),
        .gated_clk (data_clk)
    );

    always_ff @(posedge data_clk) begin
        if (rst) begin
            sg_data <= 64'd0;
        end else begin
            sg_data <= buffer[read_pointer];
        end
    end

    // The gathering beat alone never holds a whole beat, so room for one
    // more beat is a free buffer entry after this edge.
    always_ff @(posedge clk) begin
        if (rst) begin
            sg_valid <= 1'b0;
            stall    <= 1'b0;
        end else begin
            sg_valid <= pop;
            stall    <= (fill_next == 3'd4);
        end
    end

    // ------------------------------------------------------------------
    // Assertions
    // ------------------------------------------------------------------

    a_buffer_overflow: assert property (@(posedge clk) disable iff (rst !== 1'b0)
        !(push && (fill == 3'd4) && !pop))
        else $error("score-gradient buffer overflow");

    a_credit_lost: assert property (@(posedge clk) disable iff (rst !== 1'b0)
        !(credit_delay && credit_full && !pop))
        else $error("score-gradient credit lost at 255");

endmodule
