// ----------------------------------------------------------------------
// quagga_tile_drain.sv  Drain port, two accumulators a word
// ----------------------------------------------------------------------

module quagga_tile_drain (
    input  logic                    clk,
    input  logic                    rst,
    input  logic                    scan_en,
    input  logic [2:0]              tile_id,
    input  logic                    drain_valid,
    input  logic [2:0]              drain_tile,
    input  logic                    drain_bank,
    input  logic [2:0]              drain_word,
    input  logic [1:0][7:0][31:0]   dk,
    input  logic [1:0][7:0][31:0]   dv,
    output logic [63:0]             drain_data
);

    // ------------------------------------------------------------------
    // Request register
    // ------------------------------------------------------------------

    logic       take;
    logic       request_valid;
    logic       request_clk;
    logic       request_bank;
    logic [2:0] request_word;

    assign take = drain_valid && (drain_tile == tile_id);

    quagga_clock_gate u_request_gate (
        .clk       (clk),
        .enable    (rst | take),
        .scan_en   (scan_en),
        .gated_clk (request_clk)
    );

    always_ff @(posedge request_clk) begin
        if (rst) begin
            request_bank <= 1'b0;
            request_word <= '0;
        end else begin
            request_bank <= drain_bank;
            request_word <= drain_word;
        end
    end

    // ------------------------------------------------------------------
    // Word select
    // ------------------------------------------------------------------

    // Words 0 to 3 carry dK, 4 to 7 dV, the even dimension in the low half.
    logic [7:0][31:0] selected_bank;
    logic [63:0]      word;

    assign selected_bank = request_word[2] ? dv[request_bank] : dk[request_bank];
    assign word          = {selected_bank[2*request_word[1:0] + 1], selected_bank[2*request_word[1:0]]};

    // ------------------------------------------------------------------
    // Data register
    // ------------------------------------------------------------------

    // The register is cleared in the cycle after an answer, so that the
    // other tiles' words pass the OR at the top untouched.
    logic answer_valid;
    logic data_clk;

    always_ff @(posedge clk) begin
        if (rst) begin
            request_valid <= 1'b0;
            answer_valid  <= 1'b0;
        end else begin
            request_valid <= take;
            answer_valid  <= request_valid;
        end
    end

    quagga_clock_gate u_data_gate (
        .clk       (clk),
        .enable    (rst | request_valid | answer_valid),
        .scan_en   (scan_en),
        .gated_clk (data_clk)
    );

    always_ff @(posedge data_clk) begin
        if (rst) begin
            drain_data <= '0;
        end else if (request_valid) begin
            drain_data <= word;
        end else begin
            drain_data <= '0;
        end
    end

endmodule
