// ----------------------------------------------------------------------
// quagga_fadd.sv  FP32 adder, two stages, subnormals flushed
// ----------------------------------------------------------------------

module quagga_fadd (
    input  logic        clk,
    input  logic        rst,
    input  logic        enable,
    input  logic        scan_en,
    input  logic [31:0] a,
    input  logic [31:0] b,
    output logic [31:0] sum
);

    // ------------------------------------------------------------------
    // Leading zero count, pairwise tree
    // ------------------------------------------------------------------

    function automatic logic [5:0] leading_zeros(input logic [31:0] value);
        logic [31:0]      zero;
        logic [31:0][5:0] count;
        for (int position = 0; position < 32; position++) begin
            zero[position]  = ~value[position];
            count[position] = '0;
        end
        for (int level = 0; level < 5; level++) begin
            for (int group = 0; group < (16 >> level); group++) begin
                count[group] = zero[2*group+1] ? (count[2*group] | (6'd1 << level)) : count[2*group+1];
                zero[group]  = zero[2*group+1] & zero[2*group];
            end
        end
        return zero[0] ? 6'd32 : count[0];
    endfunction

    // ------------------------------------------------------------------
    // Operand classes
    // ------------------------------------------------------------------

    logic       a_sign;
    logic       b_sign;
    logic [7:0] a_exponent;
    logic [7:0] b_exponent;
    logic       a_zero;
    logic       b_zero;
    logic       a_infinite;
    logic       b_infinite;
    logic       a_nan;
    logic       b_nan;

    assign a_sign     = a[31];
    assign b_sign     = b[31];
    assign a_exponent = a[30:23];
    assign b_exponent = b[30:23];
    assign a_zero     = (a_exponent == 8'd0);
    assign b_zero     = (b_exponent == 8'd0);
    assign a_infinite = (a_exponent == 8'hff) && (a[22:0] == 23'd0);
    assign b_infinite = (b_exponent == 8'hff) && (b[22:0] == 23'd0);
    assign a_nan      = (a_exponent == 8'hff) && (a[22:0] != 23'd0);
    assign b_nan      = (b_exponent == 8'hff) && (b[22:0] != 23'd0);

    // ------------------------------------------------------------------
    // Swap so that the larger magnitude comes first
    // ------------------------------------------------------------------

    logic [30:0] a_magnitude;
    logic [30:0] b_magnitude;
    logic        swap;

    assign a_magnitude = a_zero ? 31'd0 : a[30:0];
    assign b_magnitude = b_zero ? 31'd0 : b[30:0];
    assign swap        = (b_magnitude > a_magnitude);

    // ------------------------------------------------------------------
    // Distances and sticky bits, both ways ahead of the swap
    // ------------------------------------------------------------------

    logic [23:0] a_significand;
    logic [23:0] b_significand;
    logic [7:0]  a_over_b;
    logic [7:0]  b_over_a;
    logic        a_sticky;
    logic        b_sticky;

    assign a_significand = a_zero ? 24'd0 : {1'b1, a[22:0]};
    assign b_significand = b_zero ? 24'd0 : {1'b1, b[22:0]};
    assign a_over_b      = a_exponent - b_exponent;
    assign b_over_a      = b_exponent - a_exponent;

    // Bit i of the smaller significand falls below the round bit once the
    // distance exceeds i + 2.
    always_comb begin
        a_sticky = 1'b0;
        b_sticky = 1'b0;
        for (int bit_index = 0; bit_index < 24; bit_index++) begin
            a_sticky = a_sticky | (a_significand[bit_index] & (b_over_a > 8'(bit_index + 2)));
            b_sticky = b_sticky | (b_significand[bit_index] & (a_over_b > 8'(bit_index + 2)));
        end
    end

    // ------------------------------------------------------------------
    // Align the smaller operand, guard and round bits
    // ------------------------------------------------------------------

    logic        big_sign;
    logic [7:0]  big_exponent;
    logic [23:0] big_significand;
    logic [23:0] small_significand;
    logic [7:0]  distance;
    logic        sticky;
    logic [25:0] aligned;
    logic [26:0] big_extended;
    logic [26:0] small_extended;

    assign big_sign          = swap ? b_sign        : a_sign;
    assign big_exponent      = swap ? b_exponent    : a_exponent;
    assign big_significand   = swap ? b_significand : a_significand;
    assign small_significand = swap ? a_significand : b_significand;
    assign distance          = swap ? b_over_a      : a_over_b;
    assign sticky            = swap ? a_sticky      : b_sticky;
    assign aligned           = (distance > 8'd25) ? 26'd0 : ({small_significand, 2'd0} >> distance[4:0]);
    assign big_extended      = {big_significand, 3'd0};
    assign small_extended    = {aligned, sticky};

    // ------------------------------------------------------------------
    // Significand add or subtract
    // ------------------------------------------------------------------

    logic        subtract;
    logic [27:0] raw_sum;

    assign subtract = a_sign ^ b_sign;
    assign raw_sum  = subtract ? ({1'b0, big_extended} - {1'b0, small_extended})
                               : ({1'b0, big_extended} + {1'b0, small_extended});

    // ------------------------------------------------------------------
    // Special results
    // ------------------------------------------------------------------

    logic result_nan;
    logic result_infinite;

    assign result_nan      = a_nan || b_nan || (a_infinite && b_infinite && subtract);
    assign result_infinite = (a_infinite || b_infinite) && !result_nan;

    // ------------------------------------------------------------------
    // Stage register
    // ------------------------------------------------------------------

    logic        stage_clk;
    logic [27:0] stage_sum;
    logic [7:0]  stage_exponent;
    logic        stage_sign;
    logic        stage_nan;
    logic        stage_infinite;

    quagga_clock_gate u_stage_gate (
        .clk       (clk),
        .enable    (rst | enable),
        .scan_en   (scan_en),
        .gated_clk (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
        if (rst) begin
            stage_sum      <= '0;
            stage_exponent <= '0;
            stage_sign     <= 1'b0;
            stage_nan      <= 1'b0;
            stage_infinite <= 1'b0;
        end else begin
            stage_sum      <= raw_sum;
            stage_exponent <= big_exponent;
            stage_sign     <= big_sign;
            stage_nan      <= result_nan;
            stage_infinite <= result_infinite;
        end
    end

    // ------------------------------------------------------------------
    // Rounding path, sum shifted by at most one place
    // ------------------------------------------------------------------

    // The sum has its leading one at bit 27, 26 or 25 unless the distance
    // was 0 or 1, and then it is exact and needs no rounding.
    logic [1:0]  near_shift;
    logic [23:0] near_significand;
    logic        near_guard;
    logic        near_sticky;
    logic        round_up;
    logic [24:0] rounded;

    always_comb begin
        if (stage_sum[27]) begin
            near_shift       = 2'd0;
            near_significand = stage_sum[27:4];
            near_guard       = stage_sum[3];
            near_sticky      = (stage_sum[2:0] != 3'd0);
        end else if (stage_sum[26]) begin
            near_shift       = 2'd1;
            near_significand = stage_sum[26:3];
            near_guard       = stage_sum[2];
            near_sticky      = (stage_sum[1:0] != 2'd0);
        end else begin
            near_shift       = 2'd2;
            near_significand = stage_sum[25:2];
            near_guard       = stage_sum[1];
            near_sticky      = stage_sum[0];
        end
    end

    assign round_up = near_guard && (near_sticky || near_significand[0]);
    assign rounded  = {1'b0, near_significand} + 25'(round_up);

    // Both exponents are formed ahead of the rounding carry.
    logic signed [9:0] near_exponent;
    logic signed [9:0] near_exponent_carry;
    logic              near_underflow;
    logic              near_overflow;
    logic              near_underflow_carry;
    logic              near_overflow_carry;
    logic              near_zero;
    logic              near_infinite;
    logic [7:0]        near_field;

    assign near_exponent        = $signed({2'd0, stage_exponent}) + 10'sd1 - $signed({8'd0, near_shift});
    assign near_exponent_carry  = near_exponent + 10'sd1;
    assign near_underflow       = (near_exponent <= 10'sd0);
    assign near_overflow        = (near_exponent >= 10'sd255);
    assign near_underflow_carry = (near_exponent_carry <= 10'sd0);
    assign near_overflow_carry  = (near_exponent_carry >= 10'sd255);
    assign near_zero            = rounded[24] ? near_underflow_carry : near_underflow;
    assign near_infinite        = rounded[24] ? near_overflow_carry  : near_overflow;
    assign near_field           = rounded[24] ? near_exponent_carry[7:0] : near_exponent[7:0];

    // ------------------------------------------------------------------
    // Cancellation path, exact
    // ------------------------------------------------------------------

    logic [4:0]        far_zeros;
    logic [24:0]       far_normalized;
    logic signed [9:0] far_exponent;
    logic              far_underflow;

    // Ones below the sum bound the count at 25.
    assign far_zeros      = 5'(leading_zeros({stage_sum[24:0], 7'h7f}));
    assign far_normalized = stage_sum[24:0] << far_zeros;
    assign far_exponent   = $signed({2'd0, stage_exponent}) - 10'sd2 - $signed({5'd0, far_zeros});
    assign far_underflow  = (far_exponent <= 10'sd0);

    // ------------------------------------------------------------------
    // Encode
    // ------------------------------------------------------------------

    logic cancelled;

    assign cancelled = (stage_sum[27:25] == 3'd0);

    always_comb begin
        if (stage_nan) begin
            sum = 32'h7fc0_0000;
        end else if (stage_infinite) begin
            sum = {stage_sign, 8'hff, 23'd0};
        end else if (stage_sum == 28'd0) begin
            sum = 32'd0;
        end else if (cancelled) begin
            sum = far_underflow ? 32'd0 : {stage_sign, far_exponent[7:0], far_normalized[23:1]};
        end else if (near_zero) begin
            sum = 32'd0;
        end else if (near_infinite) begin
            sum = {stage_sign, 8'hff, 23'd0};
        end else begin
            sum = {stage_sign, near_field, rounded[22:0]};
        end
    end

endmodule
