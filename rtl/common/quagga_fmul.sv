// ----------------------------------------------------------------------
// quagga_fmul.sv  FP32 multiplier, two stages, subnormals flushed
// ----------------------------------------------------------------------

module quagga_fmul #(
    parameter int A_WIDTH = 24
) (
    input  logic        clk,
    input  logic        rst,
    input  logic        enable,
    input  logic        scan_en,
    input  logic [31:0] a,
    input  logic [31:0] b,
    output logic [31:0] product
);

    // ------------------------------------------------------------------
    // Operand classes
    // ------------------------------------------------------------------

    logic [7:0] a_exponent;
    logic [7:0] b_exponent;
    logic       a_zero;
    logic       b_zero;
    logic       a_infinite;
    logic       b_infinite;
    logic       a_nan;
    logic       b_nan;

    assign a_exponent = a[30:23];
    assign b_exponent = b[30:23];
    assign a_zero     = (a_exponent == 8'd0);
    assign b_zero     = (b_exponent == 8'd0);
    assign a_infinite = (a_exponent == 8'hff) && (a[22:0] == 23'd0);
    assign b_infinite = (b_exponent == 8'hff) && (b[22:0] == 23'd0);
    assign a_nan      = (a_exponent == 8'hff) && (a[22:0] != 23'd0);
    assign b_nan      = (b_exponent == 8'hff) && (b[22:0] != 23'd0);

    // ------------------------------------------------------------------
    // Significand product and exponent sum
    // ------------------------------------------------------------------

    // A narrower A_WIDTH takes only the top significand bits of a, for an
    // operand such as a widened BF16 value whose lower bits are zero.
    localparam int PRODUCT_WIDTH = A_WIDTH + 24;
    localparam int TOP           = PRODUCT_WIDTH - 1;

    logic                     result_nan;
    logic                     result_infinite;
    logic                     result_zero;
    logic [A_WIDTH-1:0]       a_significand;
    logic [PRODUCT_WIDTH-1:0] full_product;
    logic [8:0]               exponent_sum;

    assign result_nan      = a_nan || b_nan || (a_zero && b_infinite) || (a_infinite && b_zero);
    assign result_infinite = (a_infinite || b_infinite) && !result_nan;
    assign result_zero     = a_zero || b_zero;
    assign a_significand   = {1'b1, a[22:24-A_WIDTH]};
    assign full_product    = a_significand * {1'b1, b[22:0]};
    assign exponent_sum    = {1'b0, a_exponent} + {1'b0, b_exponent};

    // ------------------------------------------------------------------
    // Stage register
    // ------------------------------------------------------------------

    logic                     stage_clk;
    logic [PRODUCT_WIDTH-1:0] stage_product;
    logic [8:0]               stage_exponent;
    logic                     stage_sign;
    logic                     stage_nan;
    logic                     stage_infinite;
    logic                     stage_zero;

    quagga_clock_gate u_stage_gate (
        .clk       (clk),
        .enable    (rst | enable),
        .scan_en   (scan_en),
        .gated_clk (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
        if (rst) begin
            stage_product  <= '0;
            stage_exponent <= '0;
            stage_sign     <= 1'b0;
            stage_nan      <= 1'b0;
            stage_infinite <= 1'b0;
            stage_zero     <= 1'b0;
        end else begin
            stage_product  <= full_product;
            stage_exponent <= exponent_sum;
            stage_sign     <= a[31] ^ b[31];
            stage_nan      <= result_nan;
            stage_infinite <= result_infinite;
            stage_zero     <= result_zero;
        end
    end

    // ------------------------------------------------------------------
    // Normalize by one place and round to nearest even
    // ------------------------------------------------------------------

    logic        carry_out;
    logic [23:0] significand;
    logic        guard;
    logic        sticky;
    logic        round_up;
    logic [24:0] rounded;

    assign carry_out   = stage_product[TOP];
    assign significand = carry_out ? stage_product[TOP:TOP-23] : stage_product[TOP-1:TOP-24];
    assign guard       = carry_out ? stage_product[TOP-24] : stage_product[TOP-25];
    assign sticky      = carry_out ? (stage_product[TOP-25:0] != '0) : (stage_product[TOP-26:0] != '0);
    assign round_up    = guard && (sticky || significand[0]);
    assign rounded     = {1'b0, significand} + 25'(round_up);

    // ------------------------------------------------------------------
    // Exponent and encode
    // ------------------------------------------------------------------

    // Biased result exponent is ea + eb - 127, plus one for each carry.
    logic signed [10:0] result_exponent;
    logic               underflow;
    logic               overflow;

    assign result_exponent = $signed({2'b0, stage_exponent}) - 11'sd127
                           + $signed({10'd0, carry_out}) + $signed({10'd0, rounded[24]});
    assign underflow       = (result_exponent <= 11'sd0);
    assign overflow        = (result_exponent >= 11'sd255);

    always_comb begin
        if (stage_nan) begin
            product = 32'h7fc0_0000;
        end else if (stage_infinite) begin
            product = {stage_sign, 8'hff, 23'd0};
        end else if (stage_zero || underflow) begin
            product = 32'd0;
        end else if (overflow) begin
            product = {stage_sign, 8'hff, 23'd0};
        end else begin
            product = {stage_sign, result_exponent[7:0], rounded[22:0]};
        end
    end

endmodule
