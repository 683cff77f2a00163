// ----------------------------------------------------------------------
// quagga_tile_accum.sv  Accumulate adders and accumulator banks
// ----------------------------------------------------------------------

module quagga_tile_accum #(
    parameter int LANES = 16
) (
    input  logic                            clk,
    input  logic                            rst,
    input  logic                            scan_en,
    input  logic                            stall,
    input  logic                            operand_update,
    input  logic                            operand_bank,
    input  logic                            product_update,
    input  logic                            product_bank,
    input  logic                            update_valid,
    input  logic                            update_dk,
    input  logic                            update_bank,
    input  logic [LANES/2-1:0][31:0]        product,
    input  logic [1:0]                      load_dk,
    input  logic [1:0]                      load_dv,
    input  logic [255:0]                    partial_word,
    output logic [1:0][LANES/2-1:0][31:0]   dk,
    output logic [1:0][LANES/2-1:0][31:0]   dv,
    output logic [1:0]                      update_busy
);

    // One adder for each dimension, dV then dK in the next cycle
    localparam int ADDERS = LANES / 2;

    // ------------------------------------------------------------------
    // Adder stage tags
    // ------------------------------------------------------------------

    logic valid_clk;
    logic tag_clk;
    logic adder_valid;
    logic adder_dk;
    logic adder_bank;

    quagga_clock_gate u_valid_gate (
        .clk       (clk),
        .enable    (rst | ~stall),
        .scan_en   (scan_en),
        .gated_clk (valid_clk)
    );

    quagga_clock_gate u_tag_gate (
        .clk       (clk),
        .enable    (rst | (update_valid & ~stall)),
        .scan_en   (scan_en),
        .gated_clk (tag_clk)
    );

    always_ff @(posedge valid_clk) begin
        if (rst) begin
            adder_valid <= 1'b0;
        end else begin
            adder_valid <= update_valid;
        end
    end

    always_ff @(posedge tag_clk) begin
        if (rst) begin
            adder_dk   <= 1'b0;
            adder_bank <= 1'b0;
        end else begin
            adder_dk   <= update_dk;
            adder_bank <= update_bank;
        end
    end

    // ------------------------------------------------------------------
    // Accumulator operand register
    // ------------------------------------------------------------------

    // The dV operand is selected in the multiply cycle, the dK operand a
    // cycle later, each registered one cycle ahead of its add.
    logic next_dk;
    logic next_bank;
    logic bypass;

    assign next_dk   = product_update;
    assign next_bank = product_update ? product_bank : operand_bank;

    // Updates of one accumulator come two cycles apart, and the adder
    // takes two. The earlier sum is one edge short of its bank, so the
    // operand register takes it straight from the adder.
    assign bypass = adder_valid && (adder_dk == next_dk) && (adder_bank == next_bank);

    logic                    operand_clk;
    logic [ADDERS-1:0][31:0] adder_a;
    logic [ADDERS-1:0][31:0] sum;

    quagga_clock_gate u_operand_gate (
        .clk       (clk),
        .enable    (rst | ((operand_update | product_update) & ~stall)),
        .scan_en   (scan_en),
        .gated_clk (operand_clk)
    );

    always_ff @(posedge operand_clk) begin
        if (rst) begin
            adder_a <= '0;
        end else if (bypass) begin
            adder_a <= sum;
        end else if (next_dk) begin
            adder_a <= dk[next_bank];
        end else begin
            adder_a <= dv[next_bank];
        end
    end

    // ------------------------------------------------------------------
    // Accumulate adders, dV then dK of one dimension each
    // ------------------------------------------------------------------

    for (genvar lane = 0; lane < ADDERS; lane++) begin : g_adder
        quagga_fadd u_fadd (
            .clk     (clk),
            .rst     (rst),
            .enable  (update_valid & ~stall),
            .scan_en (scan_en),
            .a       (adder_a[lane]),
            .b       (product[lane]),
            .sum     (sum[lane])
        );
    end

    // ------------------------------------------------------------------
    // Accumulator banks
    // ------------------------------------------------------------------

    logic write_back;

    assign write_back = adder_valid & ~stall;

    for (genvar bank = 0; bank < 2; bank++) begin : g_bank
        logic                    dk_clk;
        logic                    dv_clk;
        logic [ADDERS-1:0][31:0] dk_word;
        logic [ADDERS-1:0][31:0] dv_word;

        quagga_clock_gate u_dk_gate (
            .clk       (clk),
            .enable    (rst | load_dk[bank] | (write_back & adder_dk & (adder_bank == 1'(bank)))),
            .scan_en   (scan_en),
            .gated_clk (dk_clk)
        );

        quagga_clock_gate u_dv_gate (
            .clk       (clk),
            .enable    (rst | load_dv[bank] | (write_back & ~adder_dk & (adder_bank == 1'(bank)))),
            .scan_en   (scan_en),
            .gated_clk (dv_clk)
        );

        always_ff @(posedge dk_clk) begin
            if (rst) begin
                dk_word <= '0;
            end else if (load_dk[bank]) begin
                dk_word <= partial_word;
            end else begin
                dk_word <= sum;
            end
        end

        always_ff @(posedge dv_clk) begin
            if (rst) begin
                dv_word <= '0;
            end else if (load_dv[bank]) begin
                dv_word <= partial_word;
            end else begin
                dv_word <= sum;
            end
        end

        assign dk[bank] = dk_word;
        assign dv[bank] = dv_word;
    end

    // ------------------------------------------------------------------
    // Banks with updates in flight
    // ------------------------------------------------------------------

    always_comb begin
        for (int bank = 0; bank < 2; bank++) begin
            update_busy[bank] = (update_valid && (update_bank == bank[0]))
                             || (adder_valid && (adder_bank == bank[0]));
        end
    end

    // ------------------------------------------------------------------
    // Assertions
    // ------------------------------------------------------------------

    // A random start state can hold the reset low before the block's
    // reset has reached this level, so the checks wait until the reset
    // has been seen for four cycles in a row.
    logic [2:0] reset_cycles = 3'd0;

    always_ff @(posedge clk) begin
        if (reset_cycles != 3'd4) begin
            reset_cycles <= rst ? reset_cycles + 3'd1 : 3'd0;
        end
    end

    // An accumulator operand taken while the same accumulator is still in
    // the adder's first stage would miss that update.
    accumulator_read_after_write : assert property (
        @(posedge clk) disable iff ((rst !== 1'b0) || (reset_cycles != 3'd4))
        !((operand_update || product_update) && !stall && update_valid
          && (update_dk == next_dk) && (update_bank == next_bank))
    );

endmodule
