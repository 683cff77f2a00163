// ----------------------------------------------------------------------
// quagga_reduce.sv  Partial registers and the fixed FP32 tree
// ----------------------------------------------------------------------

module quagga_reduce (
    input  logic         clk,
    input  logic         rst,
    input  logic         scan_en,
    input  logic         stall,
    input  logic [15:7]  stage_valid,
    input  logic [255:0] part_data,
    output logic [31:0]  tree_sum
);

    // ------------------------------------------------------------------
    // Partial registers, s then dp
    // ------------------------------------------------------------------

    logic             partial_clk;
    logic [7:0][31:0] partial;

    quagga_clock_gate u_partial_gate (
        .clk       (clk),
        .enable    (rst | ((stage_valid[7] | stage_valid[8]) & ~stall)),
        .scan_en   (scan_en),
        .gated_clk (partial_clk)
    );

    always_ff @(posedge partial_clk) begin
        if (rst) begin
            partial <= '0;
        end else begin
            partial <= part_data;
        end
    end

    // ------------------------------------------------------------------
    // Landing registers, s then dp
    // ------------------------------------------------------------------

    // The partial registers are placed at the tiles' pins and these at the
    // tree, so that a partial crosses the band in a cycle of its own and the
    // tree stays in one place.
    logic             landed_clk;
    logic [7:0][31:0] landed;

    quagga_clock_gate u_landed_gate (
        .clk       (clk),
        .enable    (rst | ((stage_valid[8] | stage_valid[9]) & ~stall)),
        .scan_en   (scan_en),
        .gated_clk (landed_clk)
    );

    always_ff @(posedge landed_clk) begin
        if (rst) begin
            landed <= '0;
        end else begin
            landed <= partial;
        end
    end

    // ------------------------------------------------------------------
    // Level 1, pairs of tiles
    // ------------------------------------------------------------------

    logic             level_one_clk;
    logic [3:0][31:0] level_one_sum;
    logic [3:0][31:0] level_one;

    for (genvar pair = 0; pair < 4; pair++) begin : g_level_one
        quagga_fadd u_fadd (
            .clk     (clk),
            .rst     (rst),
            .enable  ((stage_valid[9] | stage_valid[10]) & ~stall),
            .scan_en (scan_en),
            .a       (landed[2 * pair]),
            .b       (landed[2 * pair + 1]),
            .sum     (level_one_sum[pair])
        );
    end

    quagga_clock_gate u_level_one_gate (
        .clk       (clk),
        .enable    (rst | ((stage_valid[10] | stage_valid[11]) & ~stall)),
        .scan_en   (scan_en),
        .gated_clk (level_one_clk)
    );

    always_ff @(posedge level_one_clk) begin
        if (rst) begin
            level_one <= '0;
        end else begin
            level_one <= level_one_sum;
        end
    end

    // ------------------------------------------------------------------
    // Level 2
    // ------------------------------------------------------------------

    logic             level_two_clk;
    logic [1:0][31:0] level_two_sum;
    logic [1:0][31:0] level_two;

    for (genvar pair = 0; pair < 2; pair++) begin : g_level_two
        quagga_fadd u_fadd (
            .clk     (clk),
            .rst     (rst),
            .enable  ((stage_valid[11] | stage_valid[12]) & ~stall),
            .scan_en (scan_en),
            .a       (level_one[2 * pair]),
            .b       (level_one[2 * pair + 1]),
            .sum     (level_two_sum[pair])
        );
    end

    quagga_clock_gate u_level_two_gate (
        .clk       (clk),
        .enable    (rst | ((stage_valid[12] | stage_valid[13]) & ~stall)),
        .scan_en   (scan_en),
        .gated_clk (level_two_clk)
    );

    always_ff @(posedge level_two_clk) begin
        if (rst) begin
            level_two <= '0;
        end else begin
            level_two <= level_two_sum;
        end
    end

    // ------------------------------------------------------------------
    // Level 3
    // ------------------------------------------------------------------

    logic        level_three_clk;
    logic [31:0] level_three_sum;

    quagga_fadd u_level_three_fadd (
        .clk     (clk),
        .rst     (rst),
        .enable  ((stage_valid[13] | stage_valid[14]) & ~stall),
        .scan_en (scan_en),
        .a       (level_two[0]),
        .b       (level_two[1]),
        .sum     (level_three_sum)
    );

    quagga_clock_gate u_level_three_gate (
        .clk       (clk),
        .enable    (rst | ((stage_valid[14] | stage_valid[15]) & ~stall)),
        .scan_en   (scan_en),
        .gated_clk (level_three_clk)
    );

    always_ff @(posedge level_three_clk) begin
        if (rst) begin
            tree_sum <= '0;
        end else begin
            tree_sum <= level_three_sum;
        end
    end

endmodule
