// ----------------------------------------------------------------------
// quagga_write_bus.sv  Write-bus arbiter and register to the tiles
// ----------------------------------------------------------------------

module quagga_write_bus (
    input  logic         clk,
    input  logic         rst,
    input  logic         rst_early,
    input  logic         scan_en,

    input  logic         kv_valid,
    input  logic [2:0]   kv_kind,
    input  logic [7:0]   kv_tiles,
    input  logic         kv_bank,
    input  logic         kv_row_end,
    input  logic [255:0] kv_data,
    output logic         kv_grant,

    input  logic         query_valid,
    input  logic [7:0]   query_tiles,
    input  logic [7:0]   query_addr,
    input  logic [255:0] query_data,
    output logic         query_grant,

    output logic         wb_valid,
    output logic [2:0]   wb_kind,
    output logic [7:0]   wb_tiles,
    output logic         wb_bank,
    output logic [7:0]   wb_addr,
    output logic [255:0] wb_data,

    output logic         row_done,
    output logic         query_busy,

    input  logic         kv_bank_release,
    input  logic         kv_bank_release_bank,
    input  logic         drain_done,
    input  logic         drain_done_bank
);

    localparam logic [2:0] KIND_QUERY = 3'd0;
    localparam logic [2:0] KIND_KEY   = 3'd1;
    localparam logic [2:0] KIND_DK    = 3'd3;
    localparam logic [2:0] KIND_DV    = 3'd4;

    // ------------------------------------------------------------------
    // Arbiter, key/value first
    // ------------------------------------------------------------------

    logic load;

    assign kv_grant    = kv_valid;
    assign query_grant = query_valid & ~kv_valid;
    assign load        = kv_valid | query_valid;

    // ------------------------------------------------------------------
    // Write-bus register
    // ------------------------------------------------------------------

    logic wb_row_end;
    logic bus_clk;

    quagga_clock_gate u_bus_gate (
        .clk       (clk),
        .enable    (rst | load),
        .scan_en   (scan_en),
        .gated_clk (bus_clk)
    );

    always_ff @(posedge bus_clk) begin
        if (rst) begin
            wb_kind    <= '0;
            wb_tiles   <= '0;
            wb_bank    <= 1'b0;
            wb_addr    <= '0;
            wb_row_end <= 1'b0;
            wb_data    <= '0;
        end else if (kv_valid) begin
            wb_kind    <= kv_kind;
            wb_tiles   <= kv_tiles;
            wb_bank    <= kv_bank;
            wb_addr    <= '0;
            wb_row_end <= kv_row_end;
            wb_data    <= kv_data;
        end else begin
            wb_kind    <= KIND_QUERY;
            wb_tiles   <= query_tiles;
            wb_bank    <= 1'b0;
            wb_addr    <= query_addr;
            wb_row_end <= 1'b0;
            wb_data    <= query_data;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            wb_valid <= 1'b0;
        end else begin
            wb_valid <= load;
        end
    end

    assign row_done   = wb_valid & wb_row_end;
    assign query_busy = wb_valid & (wb_kind == KIND_QUERY);

    // ------------------------------------------------------------------
    // Assertions
    // ------------------------------------------------------------------

    // Bank occupancy as seen on the bus: a row holds its K/V bank from its
    // first key word to the release, and its accumulator bank from its
    // first dK word to the last drain read. These flops feed nothing else.
    logic [1:0] kv_bank_busy;
    logic [1:0] acc_bank_busy;
    logic       key_begin;
    logic       partial_begin;
    logic       partial_word;
    logic       kv_word;

    assign key_begin     = wb_valid & (wb_kind == KIND_KEY) & wb_tiles[0];
    assign partial_begin = wb_valid & (wb_kind == KIND_DK) & wb_tiles[0];
    assign partial_word  = wb_valid & ((wb_kind == KIND_DK) | (wb_kind == KIND_DV));
    assign kv_word       = wb_valid & ((wb_kind == KIND_KEY) | (wb_kind == 3'd2));

    always_ff @(posedge clk) begin
        if (rst) begin
            kv_bank_busy  <= '0;
            acc_bank_busy <= '0;
        end else begin
            for (int b = 0; b < 2; b++) begin
                kv_bank_busy[b]  <= (kv_bank_busy[b] & ~(kv_bank_release & (kv_bank_release_bank == b[0])))
                                  | (key_begin & (wb_bank == b[0]));
                acc_bank_busy[b] <= (acc_bank_busy[b] & ~(drain_done & (drain_done_bank == b[0])))
                                  | (partial_begin & (wb_bank == b[0]));
            end
        end
    end

    a_kv_bank_free: assert property (@(posedge clk) disable iff (rst | rst_early)
        ##1 (~key_begin | ~kv_bank_busy[wb_bank]))
        else $error("K/V write to a busy K/V bank");

    a_acc_bank_free: assert property (@(posedge clk) disable iff (rst | rst_early)
        ##1 (~partial_begin | ~acc_bank_busy[wb_bank]))
        else $error("DR-1: partial write to a busy accumulator bank");

    a_partial_in_row: assert property (@(posedge clk) disable iff (rst | rst_early)
        ##1 (~partial_word | partial_begin | acc_bank_busy[wb_bank]))
        else $error("DR-1: partial write outside its row");

    a_kv_in_row: assert property (@(posedge clk) disable iff (rst | rst_early)
        ##1 (~kv_word | key_begin | kv_bank_busy[wb_bank]))
        else $error("K/V write outside its row");

endmodule
