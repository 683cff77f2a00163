// ----------------------------------------------------------------------
// quagga_tile_write.sv  Write bus registers and key/value banks
// ----------------------------------------------------------------------

module quagga_tile_write (
    input  logic                  clk,
    input  logic                  rst,
    input  logic                  scan_en,
    input  logic [2:0]            tile_id,
    input  logic                  wb_valid,
    input  logic [2:0]            wb_kind,
    input  logic [7:0]            wb_tiles,
    input  logic                  wb_bank,
    input  logic [7:0]            wb_addr,
    input  logic [255:0]          wb_data,
    output logic                  sram_write,
    output logic [7:0]            write_address,
    output logic [255:0]          write_data,
    output logic [1:0][127:0]     keys,
    output logic [1:0][127:0]     values,
    output logic [1:0]            key_value_load,
    output logic [1:0]            load_dk,
    output logic [1:0]            load_dv
);

    localparam logic [2:0] KIND_SRAM  = 3'd0;
    localparam logic [2:0] KIND_KEY   = 3'd1;
    localparam logic [2:0] KIND_VALUE = 3'd2;
    localparam logic [2:0] KIND_DK    = 3'd3;
    localparam logic [2:0] KIND_DV    = 3'd4;

    // ------------------------------------------------------------------
    // Input registers
    // ------------------------------------------------------------------

    logic       take;
    logic       write_valid;
    logic       write_clk;
    logic [2:0] write_kind;
    logic       write_bank;

    assign take = wb_valid && wb_tiles[tile_id];

    always_ff @(posedge clk) begin
        if (rst) begin
            write_valid <= 1'b0;
        end else begin
            write_valid <= take;
        end
    end

    quagga_clock_gate u_write_gate (
        .clk       (clk),
        .enable    (rst | take),
        .scan_en   (scan_en),
        .gated_clk (write_clk)
    );

    always_ff @(posedge write_clk) begin
        if (rst) begin
            write_kind    <= '0;
            write_bank    <= 1'b0;
            write_address <= '0;
            write_data    <= '0;
        end else begin
            write_kind    <= wb_kind;
            write_bank    <= wb_bank;
            write_address <= wb_addr;
            write_data    <= wb_data;
        end
    end

    // ------------------------------------------------------------------
    // Word decode
    // ------------------------------------------------------------------

    logic [127:0] pair_half;

    assign sram_write = write_valid && (write_kind == KIND_SRAM);
    assign pair_half  = tile_id[0] ? write_data[255:128] : write_data[127:0];

    always_comb begin
        for (int bank = 0; bank < 2; bank++) begin
            key_value_load[bank] = write_valid && (write_bank == bank[0])
                                   && ((write_kind == KIND_KEY) || (write_kind == KIND_VALUE));
            load_dk[bank]        = write_valid && (write_bank == bank[0]) && (write_kind == KIND_DK);
            load_dv[bank]        = write_valid && (write_bank == bank[0]) && (write_kind == KIND_DV);
        end
    end

    // ------------------------------------------------------------------
    // Key and value banks
    // ------------------------------------------------------------------

    for (genvar bank = 0; bank < 2; bank++) begin : g_bank
        logic         key_clk;
        logic         value_clk;
        logic [127:0] key_word;
        logic [127:0] value_word;

        quagga_clock_gate u_key_gate (
            .clk       (clk),
            .enable    (rst | (key_value_load[bank] && (write_kind == KIND_KEY))),
            .scan_en   (scan_en),
            .gated_clk (key_clk)
        );

        quagga_clock_gate u_value_gate (
            .clk       (clk),
            .enable    (rst | (key_value_load[bank] && (write_kind == KIND_VALUE))),
            .scan_en   (scan_en),
            .gated_clk (value_clk)
        );

        always_ff @(posedge key_clk) begin
            if (rst) begin
                key_word <= '0;
            end else begin
                key_word <= pair_half;
            end
        end

        always_ff @(posedge value_clk) begin
            if (rst) begin
                value_word <= '0;
            end else begin
                value_word <= pair_half;
            end
        end

        assign keys[bank]   = key_word;
        assign values[bank] = value_word;
    end

endmodule
