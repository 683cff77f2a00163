// ----------------------------------------------------------------------
// quagga_softmax.sv  Probability and score gradient of a triple
// ----------------------------------------------------------------------

module quagga_softmax (
    input  logic         clk,
    input  logic         rst,
    input  logic         scan_en,
    input  logic         stall,
    input  logic [26:15] stage_valid,
    input  logic [31:0]  tree_sum,
    input  logic [63:0]  ld_rdata,
    input  logic [31:0]  scale_c,
    input  logic [31:0]  scale_g,
    input  logic         mask,
    output logic [15:0]  probability,
    output logic [15:0]  score_gradient
);

    // A triple enters every 2 cycles, so each register below holds its
    // value for 2 cycles. Where a step has a cycle to spare, the next step
    // takes the register in its second cycle rather than through an added
    // register.

    // ------------------------------------------------------------------
    // L/D read data
    // ------------------------------------------------------------------

    logic        row_terms_clk;
    logic [31:0] row_l;
    logic [31:0] row_d;

    quagga_clock_gate u_row_terms_gate (
        .clk       (clk),
        .enable    (rst | (stage_valid[15] & ~stall)),
        .scan_en   (scan_en),
        .gated_clk (row_terms_clk)
    );

    always_ff @(posedge row_terms_clk) begin
        if (rst) begin
            row_l <= 32'd0;
            row_d <= 32'd0;
        end else begin
            row_l <= ld_rdata[31:0];
            row_d <= ld_rdata[63:32];
        end
    end

    // ------------------------------------------------------------------
    // Steps 1 and 2, x2 = fsub(fmul(c, s), L)
    // ------------------------------------------------------------------

    logic [31:0] scaled_score_product;
    logic        scaled_score_clk;
    logic [31:0] scaled_score;
    logic [31:0] exponent_input_sum;
    logic        exponent_input_clk;
    logic [31:0] exponent_input;

    quagga_fmul u_scale_score (
        .clk     (clk),
        .rst     (rst),
        .enable  (stage_valid[15] & ~stall),
        .scan_en (scan_en),
        .a       (scale_c),
        .b       (tree_sum),
        .product (scaled_score_product)
    );

    quagga_clock_gate u_scaled_score_gate (
        .clk       (clk),
        .enable    (rst | (stage_valid[16] & ~stall)),
        .scan_en   (scan_en),
        .gated_clk (scaled_score_clk)
    );

    always_ff @(posedge scaled_score_clk) begin
        if (rst) begin
            scaled_score <= 32'd0;
        end else begin
            scaled_score <= scaled_score_product;
        end
    end

    quagga_fadd u_subtract_l (
        .clk     (clk),
        .rst     (rst),
        .enable  (stage_valid[17] & ~stall),
        .scan_en (scan_en),
        .a       (scaled_score),
        .b       ({~row_l[31], row_l[30:0]}),
        .sum     (exponent_input_sum)
    );

    quagga_clock_gate u_exponent_input_gate (
        .clk       (clk),
        .enable    (rst | (stage_valid[18] & ~stall)),
        .scan_en   (scan_en),
        .gated_clk (exponent_input_clk)
    );

    always_ff @(posedge exponent_input_clk) begin
        if (rst) begin
            exponent_input <= 32'd0;
        end else begin
            exponent_input <= exponent_input_sum;
        end
    end

    // ------------------------------------------------------------------
    // Step 3, P0 = exp2(x2)
    // ------------------------------------------------------------------

    // P is never negative, so its sign bit is not stored.
    logic [15:0] exponential;
    logic        unmasked_probability_clk;
    logic [14:0] unmasked_probability;

    quagga_exp2 u_exp2 (
        .clk           (clk),
        .rst           (rst),
        .scan_en       (scan_en),
        .enable_first  (stage_valid[19] & ~stall),
        .enable_second (stage_valid[21] & ~stall),
        .x             (exponent_input),
        .result        (exponential)
    );

    quagga_clock_gate u_unmasked_probability_gate (
        .clk       (clk),
        .enable    (rst | (stage_valid[23] & ~stall)),
        .scan_en   (scan_en),
        .gated_clk (unmasked_probability_clk)
    );

    always_ff @(posedge unmasked_probability_clk) begin
        if (rst) begin
            unmasked_probability <= 15'd0;
        end else begin
            unmasked_probability <= exponential[14:0];
        end
    end

    // ------------------------------------------------------------------
    // Steps 4 and 5, y2 = fmul(g, fsub(dp, D))
    // ------------------------------------------------------------------

    logic [31:0] gradient_difference_sum;
    logic        gradient_difference_clk;
    logic [31:0] gradient_difference;
    logic [31:0] scaled_gradient_product;
    logic        scaled_gradient_clk;
    logic [31:0] scaled_gradient;

    quagga_fadd u_subtract_d (
        .clk     (clk),
        .rst     (rst),
        .enable  (stage_valid[16] & ~stall),
        .scan_en (scan_en),
        .a       (tree_sum),
        .b       ({~row_d[31], row_d[30:0]}),
        .sum     (gradient_difference_sum)
    );

    quagga_clock_gate u_gradient_difference_gate (
        .clk       (clk),
        .enable    (rst | (stage_valid[18] & ~stall)),
        .scan_en   (scan_en),
        .gated_clk (gradient_difference_clk)
    );

    always_ff @(posedge gradient_difference_clk) begin
        if (rst) begin
            gradient_difference <= 32'd0;
        end else begin
            gradient_difference <= gradient_difference_sum;
        end
    end

    quagga_fmul u_scale_gradient (
        .clk     (clk),
        .rst     (rst),
        .enable  (stage_valid[20] & ~stall),
        .scan_en (scan_en),
        .a       (scale_g),
        .b       (gradient_difference),
        .product (scaled_gradient_product)
    );

    quagga_clock_gate u_scaled_gradient_gate (
        .clk       (clk),
        .enable    (rst | (stage_valid[22] & ~stall)),
        .scan_en   (scan_en),
        .gated_clk (scaled_gradient_clk)
    );

    always_ff @(posedge scaled_gradient_clk) begin
        if (rst) begin
            scaled_gradient <= 32'd0;
        end else begin
            scaled_gradient <= scaled_gradient_product;
        end
    end

    // ------------------------------------------------------------------
    // Steps 6 and 7, dS0 = bf16(fmul(P0, y2))
    // ------------------------------------------------------------------

    logic [31:0] score_gradient_product;
    logic        unrounded_gradient_clk;
    logic [31:0] unrounded_gradient;
    logic [15:0] rounded_gradient;

    quagga_fmul #(
        .A_WIDTH (8)
    ) u_probability_gradient (
        .clk     (clk),
        .rst     (rst),
        .enable  (stage_valid[24] & ~stall),
        .scan_en (scan_en),
        .a       ({1'b0, unmasked_probability, 16'd0}),
        .b       (scaled_gradient),
        .product (score_gradient_product)
    );

    quagga_clock_gate u_unrounded_gradient_gate (
        .clk       (clk),
        .enable    (rst | (stage_valid[25] & ~stall)),
        .scan_en   (scan_en),
        .gated_clk (unrounded_gradient_clk)
    );

    always_ff @(posedge unrounded_gradient_clk) begin
        if (rst) begin
            unrounded_gradient <= 32'd0;
        end else begin
            unrounded_gradient <= score_gradient_product;
        end
    end

    quagga_bf16_round u_round_gradient (
        .value   (unrounded_gradient),
        .rounded (rounded_gradient)
    );

    // ------------------------------------------------------------------
    // Step 8, mask and output registers
    // ------------------------------------------------------------------

    // The scheduler's mask belongs to this triple in stages 24 and 25 only,
    // so it is taken along for both output registers.
    logic mask_clk;
    logic masked;

    quagga_clock_gate u_mask_gate (
        .clk       (clk),
        .enable    (rst | (stage_valid[24] & ~stall)),
        .scan_en   (scan_en),
        .gated_clk (mask_clk)
    );

    always_ff @(posedge mask_clk) begin
        if (rst) begin
            masked <= 1'b0;
        end else begin
            masked <= mask;
        end
    end

    // P is ready a cycle ahead of dS and would be overwritten by the next
    // triple before dS is rounded, so it has an output register of its own.
    logic        probability_output_clk;
    logic        gradient_output_clk;
    logic [14:0] probability_magnitude;

    quagga_clock_gate u_probability_output_gate (
        .clk       (clk),
        .enable    (rst | (stage_valid[25] & ~stall)),
        .scan_en   (scan_en),
        .gated_clk (probability_output_clk)
    );

    quagga_clock_gate u_gradient_output_gate (
        .clk       (clk),
        .enable    (rst | (stage_valid[26] & ~stall)),
        .scan_en   (scan_en),
        .gated_clk (gradient_output_clk)
    );

    always_ff @(posedge probability_output_clk) begin
        if (rst) begin
            probability_magnitude <= 15'd0;
        end else if (masked) begin
            probability_magnitude <= 15'd0;
        end else begin
            probability_magnitude <= unmasked_probability;
        end
    end

    always_ff @(posedge gradient_output_clk) begin
        if (rst) begin
            score_gradient <= 16'd0;
        end else if (masked) begin
            score_gradient <= 16'd0;
        end else begin
            score_gradient <= rounded_gradient;
        end
    end

    assign probability = {1'b0, probability_magnitude};

endmodule
