// ----------------------------------------------------------------------
// quagga_tile.sv  Attention backward tile, eight dimensions
// ----------------------------------------------------------------------

module quagga_tile #(
    parameter int LANES = 16
) (
    input  logic         clk,
    input  logic         rst,
    input  logic         scan_en,
    input  logic [5:0]   scan_in,
    output logic [5:0]   scan_out,
    input  logic [2:0]   tile_id,
    input  logic         stall,
    input  logic         wb_valid,
    input  logic [2:0]   wb_kind,
    input  logic [7:0]   wb_tiles,
    input  logic         wb_bank,
    input  logic [7:0]   wb_addr,
    input  logic [255:0] wb_data,
    input  logic         cmd_valid,
    input  logic         cmd_phase_b,
    input  logic [7:0]   cmd_addr,
    input  logic         cmd_bank,
    input  logic         bc_valid,
    input  logic [15:0]  bc_p,
    input  logic [15:0]  bc_ds,
    output logic         part_valid,
    output logic [31:0]  part_data,
    input  logic         drain_valid,
    input  logic [2:0]   drain_tile,
    input  logic         drain_bank,
    input  logic [2:0]   drain_word,
    output logic [63:0]  drain_data
);

    // ------------------------------------------------------------------
    // Reset register
    // ------------------------------------------------------------------

    logic tile_reset;

    always_ff @(posedge clk) begin
        tile_reset <= rst;
    end

    // Chains are stitched in the layout.
    assign scan_out = '0;

    // ------------------------------------------------------------------
    // Write bus
    // ------------------------------------------------------------------

    logic                 sram_write;
    logic [7:0]           write_address;
    logic [255:0]         write_data;
    logic [1:0][127:0]    keys;
    logic [1:0][127:0]    values;
    logic [1:0]           key_value_load;
    logic [1:0]           load_dk;
    logic [1:0]           load_dv;

    quagga_tile_write u_write (
        .clk            (clk),
        .rst            (tile_reset),
        .scan_en        (scan_en),
        .tile_id        (tile_id),
        .wb_valid       (wb_valid),
        .wb_kind        (wb_kind),
        .wb_tiles       (wb_tiles),
        .wb_bank        (wb_bank),
        .wb_addr        (wb_addr),
        .wb_data        (wb_data),
        .sram_write     (sram_write),
        .write_address  (write_address),
        .write_data     (write_data),
        .keys           (keys),
        .values         (values),
        .key_value_load (key_value_load),
        .load_dk        (load_dk),
        .load_dv        (load_dv)
    );

    // ------------------------------------------------------------------
    // Read commands and SRAM
    // ------------------------------------------------------------------

    logic                 sram_read;
    logic [7:0]           read_address;
    logic [255:0]         read_data;
    logic [255:0]         operand;
    logic                 operand_valid;
    logic                 operand_phase_b;
    logic                 operand_bank;
    logic [3:0]           operand_select;
    logic [15:0]          broadcast_p;
    logic [15:0]          broadcast_ds;
    logic [1:0]           key_value_busy;
    logic [1:0]           read_update_busy;

    quagga_tile_operand u_operand (
        .clk             (clk),
        .rst             (tile_reset),
        .scan_en         (scan_en),
        .stall           (stall),
        .cmd_valid       (cmd_valid),
        .cmd_phase_b     (cmd_phase_b),
        .cmd_addr        (cmd_addr),
        .cmd_bank        (cmd_bank),
        .bc_valid        (bc_valid),
        .bc_p            (bc_p),
        .bc_ds           (bc_ds),
        .read            (sram_read),
        .read_address    (read_address),
        .read_data       (read_data),
        .operand         (operand),
        .operand_valid   (operand_valid),
        .operand_phase_b (operand_phase_b),
        .operand_bank    (operand_bank),
        .operand_select  (operand_select),
        .broadcast_p     (broadcast_p),
        .broadcast_ds    (broadcast_ds),
        .key_value_busy  (key_value_busy),
        .update_busy     (read_update_busy)
    );

    quagga_tile_sram u_sram (
        .clk           (clk),
        .rst           (tile_reset),
        .write         (sram_write),
        .write_address (write_address),
        .write_data    (write_data),
        .read          (sram_read),
        .read_address  (read_address),
        .read_data     (read_data)
    );

    // ------------------------------------------------------------------
    // Multipliers
    // ------------------------------------------------------------------

    logic                        dot_valid;
    logic [LANES/2-1:0][31:0]    dot_product;
    logic                        product_update;
    logic                        product_bank;
    logic                        update_valid;
    logic                        update_dk;
    logic                        update_bank;
    logic [LANES/2-1:0][31:0]    update_product;

    quagga_tile_mul #(
        .LANES (LANES)
    ) u_mul (
        .clk             (clk),
        .rst             (tile_reset),
        .scan_en         (scan_en),
        .stall           (stall),
        .operand         (operand),
        .operand_valid   (operand_valid),
        .operand_phase_b (operand_phase_b),
        .operand_bank    (operand_bank),
        .operand_select  (operand_select),
        .keys            (keys),
        .values          (values),
        .broadcast_p     (broadcast_p),
        .broadcast_ds    (broadcast_ds),
        .dot_valid       (dot_valid),
        .dot_product     (dot_product),
        .product_update  (product_update),
        .product_bank    (product_bank),
        .update_valid    (update_valid),
        .update_dk       (update_dk),
        .update_bank     (update_bank),
        .update_product  (update_product)
    );

    // ------------------------------------------------------------------
    // Dot unit and partial port
    // ------------------------------------------------------------------

    quagga_tile_dot #(
        .LANES (LANES)
    ) u_dot (
        .clk           (clk),
        .rst           (tile_reset),
        .scan_en       (scan_en),
        .stall         (stall),
        .product_valid (dot_valid),
        .product       (dot_product),
        .part_valid    (part_valid),
        .part_data     (part_data)
    );

    // ------------------------------------------------------------------
    // Accumulators
    // ------------------------------------------------------------------

    logic [1:0][LANES/2-1:0][31:0] dk;
    logic [1:0][LANES/2-1:0][31:0] dv;
    logic [1:0]                    accumulate_update_busy;

    quagga_tile_accum #(
        .LANES (LANES)
    ) u_accum (
        .clk            (clk),
        .rst            (tile_reset),
        .scan_en        (scan_en),
        .stall          (stall),
        .operand_update (operand_valid & operand_phase_b),
        .operand_bank   (operand_bank),
        .product_update (product_update),
        .product_bank   (product_bank),
        .update_valid   (update_valid),
        .update_dk      (update_dk),
        .update_bank    (update_bank),
        .product        (update_product),
        .load_dk        (load_dk),
        .load_dv        (load_dv),
        .partial_word   (write_data),
        .dk             (dk),
        .dv             (dv),
        .update_busy    (accumulate_update_busy)
    );

    // ------------------------------------------------------------------
    // Drain port
    // ------------------------------------------------------------------

    quagga_tile_drain u_drain (
        .clk         (clk),
        .rst         (tile_reset),
        .scan_en     (scan_en),
        .tile_id     (tile_id),
        .drain_valid (drain_valid),
        .drain_tile  (drain_tile),
        .drain_bank  (drain_bank),
        .drain_word  (drain_word),
        .dk          (dk),
        .dv          (dv),
        .drain_data  (drain_data)
    );

    // ------------------------------------------------------------------
    // Assertions
    // ------------------------------------------------------------------

    // A random start state can hold the reset low before the block's
    // reset has reached this level, so the checks wait until the reset
    // has been seen for four cycles in a row.
    logic [2:0] reset_cycles = 3'd0;

    always_ff @(posedge clk) begin
        if (reset_cycles != 3'd4) begin
            reset_cycles <= tile_reset ? reset_cycles + 3'd1 : 3'd0;
        end
    end

    logic [1:0] update_busy;

    assign update_busy = read_update_busy | accumulate_update_busy;

    partial_load_into_idle_bank : assert property (
        @(posedge clk) disable iff ((tile_reset !== 1'b0) || (reset_cycles != 3'd4))
        !(|((load_dk | load_dv) & update_busy))
    );

    key_value_load_into_idle_bank : assert property (
        @(posedge clk) disable iff ((tile_reset !== 1'b0) || (reset_cycles != 3'd4))
        !(|(key_value_load & key_value_busy))
    );

endmodule
