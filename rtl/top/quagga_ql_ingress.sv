// ----------------------------------------------------------------------
// quagga_ql_ingress.sv  Query load port, tile words and L/D writes
// ----------------------------------------------------------------------

module quagga_ql_ingress (
    input  logic         clk,
    input  logic         rst,
    input  logic         rst_early,
    input  logic         scan_en,

    input  logic         ql_valid,
    output logic         ql_ready,
    input  logic [511:0] ql_data,
    input  logic [10:0]  ql_addr,
    input  logic         ql_last,

    input  logic         load_open,
    output logic         last_taken,
    output logic         writes_idle,

    output logic         word_valid,
    output logic [7:0]   word_tiles,
    output logic [7:0]   word_addr,
    output logic [255:0] word_data,
    input  logic         word_grant,
    input  logic         bus_claimed_next,

    output logic         ld_wr_en,
    output logic [7:0]   ld_wr_addr,
    output logic [63:0]  ld_wr_data
);

    // ------------------------------------------------------------------
    // Port register
    // ------------------------------------------------------------------

    logic         accept;
    logic         port_valid;
    logic         port_ld;
    logic [7:0]   port_row;
    logic [1:0]   port_pair;
    logic [511:0] port_data;
    logic         port_clk;
    logic         port_release;

    assign accept     = ql_valid & ql_ready;
    assign last_taken = accept & ql_last;

    quagga_clock_gate u_port_gate (
        .clk       (clk),
        .enable    (rst | accept),
        .scan_en   (scan_en),
        .gated_clk (port_clk)
    );

    always_ff @(posedge port_clk) begin
        if (rst) begin
            port_ld   <= 1'b0;
            port_row  <= '0;
            port_pair <= '0;
            port_data <= '0;
        end else begin
            port_ld   <= ql_addr[10];
            port_row  <= ql_addr[9:2];
            port_pair <= ql_addr[1:0];
            port_data <= ql_data;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            port_valid <= 1'b0;
        end else if (accept) begin
            port_valid <= 1'b1;
        end else if (port_release) begin
            port_valid <= 1'b0;
        end
    end

    // ------------------------------------------------------------------
    // Tile words of a query beat, tile 2p then 2p+1
    // ------------------------------------------------------------------

    logic port_high;
    logic low_taken;
    logic high_taken;

    assign low_taken  = word_grant & ~port_high;
    assign high_taken = word_grant & port_high;

    always_ff @(posedge clk) begin
        if (rst) begin
            port_high <= 1'b0;
        end else if (low_taken) begin
            port_high <= 1'b1;
        end else if (high_taken) begin
            port_high <= 1'b0;
        end
    end

    assign word_valid = port_valid & ~port_ld;
    assign word_tiles = 8'd1 << {port_pair, port_high};
    assign word_addr  = port_row;
    assign word_data  = port_high ? port_data[511:256] : port_data[255:0];

    // ------------------------------------------------------------------
    // L/D writes, rows r to r+7 of one beat
    // ------------------------------------------------------------------

    logic [2:0] ld_count;
    logic       ld_step;
    logic       ld_final;
    logic       ld_clk;

    assign ld_step  = port_valid & port_ld;
    assign ld_final = ld_step & (ld_count == 3'd7);

    always_ff @(posedge clk) begin
        if (rst) begin
            ld_count <= '0;
        end else if (ld_step) begin
            ld_count <= ld_count + 3'd1;
        end
    end

    quagga_clock_gate u_ld_gate (
        .clk       (clk),
        .enable    (rst | ld_step),
        .scan_en   (scan_en),
        .gated_clk (ld_clk)
    );

    always_ff @(posedge ld_clk) begin
        if (rst) begin
            ld_wr_addr <= '0;
            ld_wr_data <= '0;
        end else begin
            ld_wr_addr <= {port_row[7:3], ld_count};
            ld_wr_data <= port_data[64*ld_count +: 64];
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            ld_wr_en <= 1'b0;
        end else begin
            ld_wr_en <= ld_step;
        end
    end

    // ------------------------------------------------------------------
    // Ready
    // ------------------------------------------------------------------

    // Ready rises one cycle before the port register is free when the edge
    // that frees it is certain: the last L/D write, or the high tile word
    // while no key/value word can claim the bus in that cycle. Query beats
    // can then follow every 2 cycles and L/D beats every 8.
    logic port_valid_next;
    logic high_left_next;
    logic ld_ending;
    logic ready_next;

    assign port_release    = high_taken | ld_final;
    assign port_valid_next = accept | (port_valid & ~port_release);
    assign high_left_next  = word_valid & (low_taken | (port_high & ~word_grant));
    assign ld_ending       = ld_step & (ld_count == 3'd6);
    assign ready_next      = load_open
                           & ~last_taken
                           & (~port_valid_next | ld_ending | (high_left_next & ~bus_claimed_next));

    always_ff @(posedge clk) begin
        if (rst | rst_early) begin
            ql_ready <= 1'b0;
        end else begin
            ql_ready <= ready_next;
        end
    end

    assign writes_idle = ~port_valid & ~ld_wr_en;

    // ------------------------------------------------------------------
    // Assertions
    // ------------------------------------------------------------------

    a_port_free: assert property (@(posedge clk) disable iff (rst | rst_early)
        ##1 (~accept | ~port_valid | port_release))
        else $error("query beat taken over a beat still being written");

endmodule
