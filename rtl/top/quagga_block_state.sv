// ----------------------------------------------------------------------
// quagga_block_state.sv  Query block state, EMPTY and LOADED
// ----------------------------------------------------------------------

module quagga_block_state (
    input  logic clk,
    input  logic rst,

    input  logic last_taken,
    input  logic writes_idle,
    input  logic bus_idle,
    input  logic block_reads_done,
    input  logic row_start,
    input  logic row_block_end,

    output logic load_open,
    output logic loaded,
    output logic rows_allowed
);

    // EMPTY is split into OPEN (load beats accepted), CLOSING (the last beat
    // is in, its writes are still in the ingress or on the bus) and two
    // LANDING cycles. The landing cycles cover the tile's write-bus register
    // and its SRAM write, which follow the write-bus register.
    typedef enum logic [4:0] {
        OPEN     = 5'b00001,
        CLOSING  = 5'b00010,
        LANDING1 = 5'b00100,
        LANDING2 = 5'b01000,
        LOADED   = 5'b10000
    } block_state_t;

    block_state_t state;
    block_state_t state_next;

    always_comb begin
        state_next = state;
        case (state)
            OPEN: begin
                if (last_taken) begin
                    state_next = CLOSING;
                end
            end
            CLOSING: begin
                if (writes_idle & bus_idle) begin
                    state_next = LANDING1;
                end
            end
            LANDING1: begin
                state_next = LANDING2;
            end
            LANDING2: begin
                state_next = LOADED;
            end
            LOADED: begin
                if (block_reads_done) begin
                    state_next = OPEN;
                end
            end
            default: begin
                state_next = OPEN;
            end
        endcase
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            state <= OPEN;
        end else begin
            state <= state_next;
        end
    end

    assign load_open = state[0];
    assign loaded    = state[4];

    // Rows of the next block must not start against this one while the
    // block-end row is still reading, so row starts stop at that row.
    logic block_closed;

    always_ff @(posedge clk) begin
        if (rst) begin
            block_closed <= 1'b0;
        end else if (row_start & row_block_end) begin
            block_closed <= 1'b1;
        end else if (block_reads_done) begin
            block_closed <= 1'b0;
        end
    end

    assign rows_allowed = loaded & ~block_closed;

endmodule
