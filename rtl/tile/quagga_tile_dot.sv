// ----------------------------------------------------------------------
// quagga_tile_dot.sv  Dot unit, align, sum and round
// ----------------------------------------------------------------------

module quagga_tile_dot #(
    parameter int LANES = 16
) (
    input  logic                      clk,
    input  logic                      rst,
    input  logic                      scan_en,
    input  logic                      stall,
    input  logic                      product_valid,
    input  logic [LANES/2-1:0][31:0]  product,
    output logic                      part_valid,
    output logic [31:0]               part_data
);

    // One partial sums half of the lanes: q k, or do v a cycle later.
    localparam int TERMS = LANES / 2;

    // ------------------------------------------------------------------
    // Leading zero count, pairwise tree
    // ------------------------------------------------------------------

    function automatic logic [6:0] count_leading_zeros(input logic [63:0] value);
        logic [63:0]      zero;
        logic [63:0][6:0] count;
        for (int position = 0; position < 64; position++) begin
            zero[position]  = ~value[position];
            count[position] = '0;
        end
        for (int level = 0; level < 6; level++) begin
            for (int group = 0; group < (32 >> level); group++) begin
                count[group] = zero[2*group+1] ? (count[2*group] | (7'd1 << level)) : count[2*group+1];
                zero[group]  = zero[2*group+1] & zero[2*group];
            end
        end
        return zero[0] ? 7'd64 : count[0];
    endfunction

    // ------------------------------------------------------------------
    // Valid bits
    // ------------------------------------------------------------------

    logic valid_clk;
    logic align_valid;
    logic sum_valid;

    quagga_clock_gate u_valid_gate (
        .clk       (clk),
        .enable    (rst | ~stall),
        .scan_en   (scan_en),
        .gated_clk (valid_clk)
    );

    always_ff @(posedge valid_clk) begin
        if (rst) begin
            align_valid <= 1'b0;
            sum_valid   <= 1'b0;
            part_valid  <= 1'b0;
        end else begin
            align_valid <= product_valid;
            sum_valid   <= align_valid;
            part_valid  <= sum_valid;
        end
    end

    // ------------------------------------------------------------------
    // Stage 1: largest exponent and alignment
    // ------------------------------------------------------------------

    logic [TERMS-1:0]       product_sign;
    logic [TERMS-1:0]       product_nan;
    logic [TERMS-1:0]       product_infinite;
    logic [TERMS-1:0][8:0]  product_exponent;
    logic [TERMS-1:0][15:0] product_significand;

    always_comb begin
        for (int lane = 0; lane < TERMS; lane++) begin
            product_sign[lane]        = product[lane][31];
            product_nan[lane]         = product[lane][30];
            product_infinite[lane]    = product[lane][29];
            product_exponent[lane]    = product[lane][24:16];
            product_significand[lane] = product[lane][15:0];
        end
    end

    // The leader is the lowest lane of the largest exponent, found from all
    // pairwise compares at once rather than a tree of maximums. Excluded
    // products carry exponent 0, below every real exponent sum.
    logic [TERMS-1:0][TERMS-1:0] at_least;
    logic [TERMS-1:0]            leader;
    logic [8:0]                  maximum_exponent;

    always_comb begin
        for (int lane = 0; lane < TERMS; lane++) begin
            for (int other = 0; other < TERMS; other++) begin
                at_least[lane][other] = (product_exponent[lane] >= product_exponent[other]);
            end
        end
        for (int lane = 0; lane < TERMS; lane++) begin
            leader[lane] = 1'b1;
            for (int other = 0; other < TERMS; other++) begin
                if (other < lane) begin
                    leader[lane] = leader[lane] & ~at_least[other][lane];
                end else if (other > lane) begin
                    leader[lane] = leader[lane] & at_least[lane][other];
                end
            end
        end
        maximum_exponent = '0;
        for (int lane = 0; lane < TERMS; lane++) begin
            maximum_exponent = maximum_exponent | ({9{leader[lane]}} & product_exponent[lane]);
        end
    end

    logic [TERMS-1:0][31:0] aligned;

    always_comb begin
        for (int lane = 0; lane < TERMS; lane++) begin
            logic [8:0] difference;
            difference    = maximum_exponent - product_exponent[lane];
            aligned[lane] = (difference > 9'd31) ? 32'd0 : ({product_significand[lane], 16'd0} >> difference[4:0]);
        end
    end

    logic any_nan;
    logic any_positive_infinite;
    logic any_negative_infinite;

    assign any_nan               = |product_nan;
    assign any_positive_infinite = |(product_infinite & ~product_sign);
    assign any_negative_infinite = |(product_infinite & product_sign);

    logic                   align_clk;
    logic [TERMS-1:0]       align_sign;
    logic [TERMS-1:0][31:0] align_term;
    logic [8:0]             align_exponent;
    logic                   align_nan;
    logic                   align_infinite;
    logic                   align_infinite_sign;

    quagga_clock_gate u_align_gate (
        .clk       (clk),
        .enable    (rst | (product_valid & ~stall)),
        .scan_en   (scan_en),
        .gated_clk (align_clk)
    );

    always_ff @(posedge align_clk) begin
        if (rst) begin
            align_sign          <= '0;
            align_term          <= '0;
            align_exponent      <= '0;
            align_nan           <= 1'b0;
            align_infinite      <= 1'b0;
            align_infinite_sign <= 1'b0;
        end else begin
            align_sign          <= product_sign;
            align_term          <= aligned;
            align_exponent      <= maximum_exponent;
            align_nan           <= any_nan || (any_positive_infinite && any_negative_infinite);
            align_infinite      <= any_positive_infinite || any_negative_infinite;
            align_infinite_sign <= any_negative_infinite;
        end
    end

    // ------------------------------------------------------------------
    // Stage 2: exact sum
    // ------------------------------------------------------------------

    // Negative products enter as one's complement, and the count of them
    // joins the tree as a ninth operand to complete the two's complement.
    logic [8:0][35:0] tree_input;

    always_comb begin
        logic [3:0] negative_count;
        negative_count = '0;
        for (int lane = 0; lane < TERMS; lane++) begin
            tree_input[lane] = align_sign[lane] ? ~{4'd0, align_term[lane]} : {4'd0, align_term[lane]};
            negative_count   = negative_count + {3'd0, align_sign[lane]};
        end
        tree_input[8] = {32'd0, negative_count};
    end

    // Carry-save tree, nine operands to two
    logic [5:0][35:0] level1;
    logic [3:0][35:0] level2;
    logic [2:0][35:0] level3;
    logic [1:0][35:0] level4;

    always_comb begin
        for (int group = 0; group < 3; group++) begin
            level1[2*group]   = tree_input[3*group] ^ tree_input[3*group+1] ^ tree_input[3*group+2];
            level1[2*group+1] = ((tree_input[3*group] & tree_input[3*group+1])
                               | (tree_input[3*group] & tree_input[3*group+2])
                               | (tree_input[3*group+1] & tree_input[3*group+2])) << 1;
        end
        for (int group = 0; group < 2; group++) begin
            level2[2*group]   = level1[3*group] ^ level1[3*group+1] ^ level1[3*group+2];
            level2[2*group+1] = ((level1[3*group] & level1[3*group+1])
                               | (level1[3*group] & level1[3*group+2])
                               | (level1[3*group+1] & level1[3*group+2])) << 1;
        end
        level3[0] = level2[0] ^ level2[1] ^ level2[2];
        level3[1] = ((level2[0] & level2[1]) | (level2[0] & level2[2]) | (level2[1] & level2[2])) << 1;
        level3[2] = level2[3];
        level4[0] = level3[0] ^ level3[1] ^ level3[2];
        level4[1] = ((level3[0] & level3[1]) | (level3[0] & level3[2]) | (level3[1] & level3[2])) << 1;
    end

    // S and S - 1 are added side by side from the carry-save pair, and a
    // negative sum takes ~(S - 1) as its magnitude, with no increment after
    // the adder.
    logic [35:0] total;
    logic [35:0] total_less_one;
    logic [34:0] magnitude;

    assign total          = level4[0] + level4[1];
    assign total_less_one = ~(level4[0] ^ level4[1]) + ((level4[0] | level4[1]) << 1);
    assign magnitude      = total[35] ? ~total_less_one[34:0] : total[34:0];

    logic        sum_clk;
    logic [34:0] sum_magnitude;
    logic        sum_negative;
    logic [8:0]  sum_exponent;
    logic        sum_nan;
    logic        sum_infinite;
    logic        sum_infinite_sign;

    quagga_clock_gate u_sum_gate (
        .clk       (clk),
        .enable    (rst | (align_valid & ~stall)),
        .scan_en   (scan_en),
        .gated_clk (sum_clk)
    );

    always_ff @(posedge sum_clk) begin
        if (rst) begin
            sum_magnitude     <= '0;
            sum_negative      <= 1'b0;
            sum_exponent      <= '0;
            sum_nan           <= 1'b0;
            sum_infinite      <= 1'b0;
            sum_infinite_sign <= 1'b0;
        end else begin
            sum_magnitude     <= magnitude;
            sum_negative      <= total[35];
            sum_exponent      <= align_exponent;
            sum_nan           <= align_nan;
            sum_infinite      <= align_infinite;
            sum_infinite_sign <= align_infinite_sign;
        end
    end

    // ------------------------------------------------------------------
    // Stage 3: normalize, round and encode
    // ------------------------------------------------------------------

    logic [5:0]  leading_zeros;
    logic [34:0] normalized;

    // Ones below the magnitude bound the count at 35.
    assign leading_zeros = 6'(count_leading_zeros({sum_magnitude, 29'h1fff_ffff}));

    assign normalized = sum_magnitude << leading_zeros;

    logic [23:0] significand;
    logic        guard;
    logic        sticky;
    logic        round_up;
    logic [24:0] rounded;

    assign significand = normalized[34:11];
    assign guard       = normalized[10];
    assign sticky      = (normalized[9:0] != 10'd0);
    assign round_up    = guard && (sticky || significand[0]);
    assign rounded     = {1'b0, significand} + 25'(round_up);

    // The leading bit of the magnitude is worth 2^(34 - leading_zeros) units
    // of 2^(E_max - 284), which gives a biased exponent of
    // E_max - 123 - leading_zeros.
    logic signed [10:0] result_exponent;
    logic               underflow;
    logic               overflow;
    logic [31:0]        partial;

    assign result_exponent = $signed({2'd0, sum_exponent}) - 11'sd123
                           - $signed({5'd0, leading_zeros}) + $signed({10'd0, rounded[24]});
    assign underflow       = (result_exponent <= 11'sd0);
    assign overflow        = (result_exponent >= 11'sd255);

    always_comb begin
        if (sum_nan) begin
            partial = 32'h7fc0_0000;
        end else if (sum_infinite) begin
            partial = {sum_infinite_sign, 8'hff, 23'd0};
        end else if ((sum_magnitude == 35'd0) || underflow) begin
            partial = 32'd0;
        end else if (overflow) begin
            partial = {sum_negative, 8'hff, 23'd0};
        end else begin
            partial = {sum_negative, result_exponent[7:0], rounded[22:0]};
        end
    end

    logic part_clk;

    quagga_clock_gate u_part_gate (
        .clk       (clk),
        .enable    (rst | (sum_valid & ~stall)),
        .scan_en   (scan_en),
        .gated_clk (part_clk)
    );

    always_ff @(posedge part_clk) begin
        if (rst) begin
            part_data <= '0;
        end else begin
            part_data <= partial;
        end
    end

endmodule
