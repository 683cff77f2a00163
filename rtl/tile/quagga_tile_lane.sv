// ----------------------------------------------------------------------
// quagga_tile_lane.sv  Exact BF16 multiplier lane
// ----------------------------------------------------------------------

module quagga_tile_lane (
    input  logic [15:0] a,
    input  logic [15:0] b,
    input  logic        encode_fp32,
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

    assign a_exponent = a[14:7];
    assign b_exponent = b[14:7];
    assign a_zero     = (a_exponent == 8'd0);
    assign b_zero     = (b_exponent == 8'd0);
    assign a_infinite = (a_exponent == 8'hff) && (a[6:0] == 7'd0);
    assign b_infinite = (b_exponent == 8'hff) && (b[6:0] == 7'd0);
    assign a_nan      = (a_exponent == 8'hff) && (a[6:0] != 7'd0);
    assign b_nan      = (b_exponent == 8'hff) && (b[6:0] != 7'd0);

    logic sign;
    logic nan;
    logic infinite;
    logic normal;

    assign sign     = a[15] ^ b[15];
    assign nan      = a_nan || b_nan || (a_zero && b_infinite) || (a_infinite && b_zero);
    assign infinite = (a_infinite || b_infinite) && !nan;
    assign normal   = !(a_zero || b_zero || a_infinite || b_infinite || a_nan || b_nan);

    // ------------------------------------------------------------------
    // Exact product
    // ------------------------------------------------------------------

    logic [15:0] significand;
    logic [8:0]  exponent_sum;

    assign significand  = {1'b1, a[6:0]} * {1'b1, b[6:0]};
    assign exponent_sum = {1'b0, a_exponent} + {1'b0, b_exponent};

    // ------------------------------------------------------------------
    // Dot unit form: sign, flags, exponent sum and significand
    // ------------------------------------------------------------------

    logic [31:0] dot_form;

    assign dot_form = {sign, nan, infinite, 4'd0,
                       normal ? exponent_sum : 9'd0,
                       normal ? significand  : 16'd0};

    // ------------------------------------------------------------------
    // FP32 form, rounded only at the exponent limits
    // ------------------------------------------------------------------

    logic signed [10:0] exponent_low;
    logic signed [10:0] exponent_high;
    logic               low_underflow;
    logic               low_overflow;
    logic               high_underflow;
    logic               high_overflow;
    logic [31:0]        low_word;
    logic [31:0]        high_word;
    logic [31:0]        fp32_form;

    assign exponent_low   = $signed({2'd0, exponent_sum}) - 11'sd127;
    assign exponent_high  = $signed({2'd0, exponent_sum}) - 11'sd126;
    assign low_underflow  = (exponent_low <= 11'sd0);
    assign low_overflow   = (exponent_low >= 11'sd255);
    assign high_underflow = (exponent_high <= 11'sd0);
    assign high_overflow  = (exponent_high >= 11'sd255);

    assign low_word  = low_underflow  ? 32'd0
                     : low_overflow   ? {sign, 8'hff, 23'd0}
                     : {sign, exponent_low[7:0], significand[13:0], 9'd0};
    assign high_word = high_underflow ? 32'd0
                     : high_overflow  ? {sign, 8'hff, 23'd0}
                     : {sign, exponent_high[7:0], significand[14:0], 8'd0};

    always_comb begin
        if (nan) begin
            fp32_form = 32'h7fc0_0000;
        end else if (infinite) begin
            fp32_form = {sign, 8'hff, 23'd0};
        end else if (!normal) begin
            fp32_form = 32'd0;
        end else if (significand[15]) begin
            fp32_form = high_word;
        end else begin
            fp32_form = low_word;
        end
    end

    assign product = encode_fp32 ? fp32_form : dot_form;

endmodule
