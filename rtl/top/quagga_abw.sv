// ----------------------------------------------------------------------
// quagga_abw.sv  Quagga-ABW top, interfaces, compute and eight tiles
// ----------------------------------------------------------------------

module quagga_abw (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         pclk,
    input  logic         presetn,

    input  logic         ql_valid,
    output logic         ql_ready,
    input  logic [511:0] ql_data,
    input  logic [10:0]  ql_addr,
    input  logic         ql_last,

    input  logic         kv_valid,
    output logic         kv_ready,
    input  logic [255:0] kv_data,
    input  logic         kv_first,
    input  logic         kv_block_end,
    input  logic         kv_last,

    output logic         gr_valid,
    input  logic         gr_ready,
    output logic [255:0] gr_data,
    output logic         gr_last,

    output logic         sg_valid,
    output logic [63:0]  sg_data,
    input  logic         sg_credit,

    input  logic         psel,
    input  logic         penable,
    input  logic         pwrite,
    input  logic [11:0]  paddr,
    input  logic [31:0]  pwdata,
    output logic [31:0]  prdata,
    output logic         pready,
    output logic         pslverr,

    input  logic         scan_en,
    input  logic [63:0]  scan_in,
    output logic [63:0]  scan_out
);

    // ------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------

    logic rst;
    logic rst_early;
    logic prst;

    quagga_reset_pipe #(
        .STAGES (2)
    ) u_rst_pipe (
        .clk         (clk),
        .reset_n     (rst_n),
        .reset_early (rst_early),
        .reset       (rst)
    );

    quagga_reset_pipe #(
        .STAGES (1)
    ) u_prst_pipe (
        .clk         (pclk),
        .reset_n     (presetn),
        .reset_early (),
        .reset       (prst)
    );

    // ------------------------------------------------------------------
    // Nets
    // ------------------------------------------------------------------

    // Write bus
    logic         wb_valid;
    logic [2:0]   wb_kind;
    logic [7:0]   wb_tiles;
    logic         wb_bank;
    logic [7:0]   wb_addr;
    logic [255:0] wb_data;
    logic         row_done;
    logic         query_busy;

    // Query ingress
    logic         query_valid;
    logic [7:0]   query_tiles;
    logic [7:0]   query_addr;
    logic [255:0] query_data;
    logic         query_grant;
    logic         load_open;
    logic         last_taken;
    logic         writes_idle;
    logic         ld_wr_en;
    logic [7:0]   ld_wr_addr;
    logic [63:0]  ld_wr_data;

    // Key/value ingress
    logic         kv_word_valid;
    logic         kv_word_valid_next;
    logic [2:0]   kv_word_kind;
    logic [7:0]   kv_word_tiles;
    logic         kv_word_bank;
    logic         kv_word_row_end;
    logic [255:0] kv_word_data;
    logic         kv_grant;
    logic         protocol_error;

    // Rows and blocks
    logic         row_valid;
    logic         row_first;
    logic         row_block_end;
    logic         row_bank;
    logic         row_start;
    logic         block_loaded;
    logic         block_state_loaded;
    logic         kv_bank_release;
    logic         kv_bank_release_bank;
    logic         acc_done;
    logic         acc_done_bank;
    logic         block_reads_done;

    // L/D SRAM reads
    logic         ld_rd_en;
    logic [7:0]   ld_rd_addr;
    logic [63:0]  ld_rdata;

    // Tile commands, broadcast and partials
    logic         cmd_valid;
    logic         cmd_phase_b;
    logic [7:0]   cmd_addr;
    logic         cmd_bank;
    logic         bc_valid;
    logic [15:0]  bc_p;
    logic [15:0]  bc_ds;
    logic [7:0]   part_valid;
    logic [255:0] part_data;
    logic         stall;

    // Drain
    logic         drain_valid;
    logic [2:0]   drain_tile;
    logic         drain_bank;
    logic [2:0]   drain_word;
    logic [511:0] drain_data;
    logic         drain_done;
    logic         drain_done_bank;
    logic [15:0]  rows_done;

    // Configuration crossing
    logic         cfg_req;
    logic         cfg_ack;
    logic         apb_ready;
    logic         config_taken;
    logic [19:0]  status_held;
    logic         set_mask_en;
    logic [31:0]  set_scale_c;
    logic [31:0]  set_scale_g;
    logic [15:0]  set_q_base;
    logic [15:0]  set_k_base;
    logic         cfg_ready;
    logic         cfg_mask_en;
    logic [31:0]  cfg_scale_c;
    logic [31:0]  cfg_scale_g;
    logic [15:0]  cfg_q_base;
    logic [15:0]  cfg_k_base;

    // ------------------------------------------------------------------
    // Query load
    // ------------------------------------------------------------------

    quagga_ql_ingress u_ql_ingress (
        .clk              (clk),
        .rst              (rst),
        .rst_early        (rst_early),
        .scan_en          (scan_en),
        .ql_valid         (ql_valid),
        .ql_ready         (ql_ready),
        .ql_data          (ql_data),
        .ql_addr          (ql_addr),
        .ql_last          (ql_last),
        .load_open        (load_open),
        .last_taken       (last_taken),
        .writes_idle      (writes_idle),
        .word_valid       (query_valid),
        .word_tiles       (query_tiles),
        .word_addr        (query_addr),
        .word_data        (query_data),
        .word_grant       (query_grant),
        .bus_claimed_next (kv_word_valid_next),
        .ld_wr_en         (ld_wr_en),
        .ld_wr_addr       (ld_wr_addr),
        .ld_wr_data       (ld_wr_data)
    );

    quagga_block_state u_block_state (
        .clk              (clk),
        .rst              (rst),
        .last_taken       (last_taken),
        .writes_idle      (writes_idle),
        .bus_idle         (~query_busy),
        .block_reads_done (block_reads_done),
        .row_start        (row_start),
        .row_block_end    (row_block_end),
        .load_open        (load_open),
        .loaded           (block_state_loaded),
        .rows_allowed     (block_loaded)
    );

    quagga_ld_sram u_ld_sram (
        .clk       (clk),
        .rst       (rst),
        .rst_early (rst_early),
        .wr_en     (ld_wr_en),
        .wr_addr   (ld_wr_addr),
        .wr_data   (ld_wr_data),
        .rd_en     (ld_rd_en),
        .rd_addr   (ld_rd_addr),
        .rd_data   (ld_rdata)
    );

    // ------------------------------------------------------------------
    // Key/value rows
    // ------------------------------------------------------------------

    quagga_kv_ingress u_kv_ingress (
        .clk                  (clk),
        .rst                  (rst),
        .rst_early            (rst_early),
        .scan_en              (scan_en),
        .kv_valid             (kv_valid),
        .kv_ready             (kv_ready),
        .kv_data              (kv_data),
        .kv_first             (kv_first),
        .kv_block_end         (kv_block_end),
        .kv_last              (kv_last),
        .word_valid           (kv_word_valid),
        .word_valid_next      (kv_word_valid_next),
        .word_kind            (kv_word_kind),
        .word_tiles           (kv_word_tiles),
        .word_bank            (kv_word_bank),
        .word_row_end         (kv_word_row_end),
        .word_data            (kv_word_data),
        .word_grant           (kv_grant),
        .row_done             (row_done),
        .kv_bank_release      (kv_bank_release),
        .kv_bank_release_bank (kv_bank_release_bank),
        .drain_done           (drain_done),
        .drain_done_bank      (drain_done_bank),
        .row_valid            (row_valid),
        .row_first            (row_first),
        .row_block_end        (row_block_end),
        .row_bank             (row_bank),
        .row_start            (row_start),
        .protocol_error       (protocol_error)
    );

    // ------------------------------------------------------------------
    // Write bus
    // ------------------------------------------------------------------

    quagga_write_bus u_write_bus (
        .clk                  (clk),
        .rst                  (rst),
        .rst_early            (rst_early),
        .scan_en              (scan_en),
        .kv_valid             (kv_word_valid),
        .kv_kind              (kv_word_kind),
        .kv_tiles             (kv_word_tiles),
        .kv_bank              (kv_word_bank),
        .kv_row_end           (kv_word_row_end),
        .kv_data              (kv_word_data),
        .kv_grant             (kv_grant),
        .query_valid          (query_valid),
        .query_tiles          (query_tiles),
        .query_addr           (query_addr),
        .query_data           (query_data),
        .query_grant          (query_grant),
        .wb_valid             (wb_valid),
        .wb_kind              (wb_kind),
        .wb_tiles             (wb_tiles),
        .wb_bank              (wb_bank),
        .wb_addr              (wb_addr),
        .wb_data              (wb_data),
        .row_done             (row_done),
        .query_busy           (query_busy),
        .kv_bank_release      (kv_bank_release),
        .kv_bank_release_bank (kv_bank_release_bank),
        .drain_done           (drain_done),
        .drain_done_bank      (drain_done_bank)
    );

    // ------------------------------------------------------------------
    // Gradient egress
    // ------------------------------------------------------------------

    quagga_gr_egress u_gr_egress (
        .clk             (clk),
        .rst             (rst),
        .rst_early       (rst_early),
        .scan_en         (scan_en),
        .acc_done        (acc_done),
        .acc_done_bank   (acc_done_bank),
        .drain_valid     (drain_valid),
        .drain_tile      (drain_tile),
        .drain_bank      (drain_bank),
        .drain_word      (drain_word),
        .drain_data      (drain_data),
        .drain_done      (drain_done),
        .drain_done_bank (drain_done_bank),
        .gr_valid        (gr_valid),
        .gr_ready        (gr_ready),
        .gr_data         (gr_data),
        .gr_last         (gr_last),
        .rows_done       (rows_done)
    );

    // ------------------------------------------------------------------
    // APB registers and configuration crossing
    // ------------------------------------------------------------------

    quagga_apb_regs u_apb_regs (
        .pclk         (pclk),
        .prst         (prst),
        .scan_en      (scan_en),
        .psel         (psel),
        .penable      (penable),
        .pwrite       (pwrite),
        .paddr        (paddr),
        .pwdata       (pwdata),
        .prdata       (prdata),
        .pready       (pready),
        .pslverr      (pslverr),
        .cfg_req      (cfg_req),
        .cfg_ack      (cfg_ack),
        .config_taken (config_taken),
        .status_held  (status_held),
        .apb_ready    (apb_ready),
        .mask_en      (set_mask_en),
        .scale_c      (set_scale_c),
        .scale_g      (set_scale_g),
        .q_base       (set_q_base),
        .k_base       (set_k_base)
    );

    quagga_cfg_receiver u_cfg_receiver (
        .clk            (clk),
        .rst            (rst),
        .scan_en        (scan_en),
        .cfg_req        (cfg_req),
        .cfg_ack        (cfg_ack),
        .apb_ready      (apb_ready),
        .set_mask_en    (set_mask_en),
        .set_scale_c    (set_scale_c),
        .set_scale_g    (set_scale_g),
        .set_q_base     (set_q_base),
        .set_k_base     (set_k_base),
        .loaded         (block_state_loaded),
        .protocol_error (protocol_error),
        .stall          (stall),
        .rows_done      (rows_done),
        .config_taken   (config_taken),
        .status_held    (status_held),
        .cfg_ready      (cfg_ready),
        .cfg_mask_en    (cfg_mask_en),
        .cfg_scale_c    (cfg_scale_c),
        .cfg_scale_g    (cfg_scale_g),
        .cfg_q_base     (cfg_q_base),
        .cfg_k_base     (cfg_k_base)
    );

    // ------------------------------------------------------------------
    // Compute
    // ------------------------------------------------------------------

    quagga_compute u_compute (
        .clk                  (clk),
        .rst                  (rst),
        .port_reset           (~rst_n),
        .scan_en              (scan_en),
        .row_valid            (row_valid),
        .row_first            (row_first),
        .row_block_end        (row_block_end),
        .row_bank             (row_bank),
        .row_start            (row_start),
        .block_loaded         (block_loaded),
        .cfg_ready            (cfg_ready),
        .cfg_mask_en          (cfg_mask_en),
        .cfg_scale_c          (cfg_scale_c),
        .cfg_scale_g          (cfg_scale_g),
        .cfg_q_base           (cfg_q_base),
        .cfg_k_base           (cfg_k_base),
        .ld_rd_en             (ld_rd_en),
        .ld_rd_addr           (ld_rd_addr),
        .ld_rdata             (ld_rdata),
        .kv_bank_release      (kv_bank_release),
        .kv_bank_release_bank (kv_bank_release_bank),
        .acc_done             (acc_done),
        .acc_done_bank        (acc_done_bank),
        .block_reads_done     (block_reads_done),
        .cmd_valid            (cmd_valid),
        .cmd_phase_b          (cmd_phase_b),
        .cmd_addr             (cmd_addr),
        .cmd_bank             (cmd_bank),
        .bc_valid             (bc_valid),
        .bc_p                 (bc_p),
        .bc_ds                (bc_ds),
        .part_valid           (part_valid),
        .part_data            (part_data),
        .stall                (stall),
        .sg_valid             (sg_valid),
        .sg_data              (sg_data),
        .sg_credit            (sg_credit)
    );

    // ------------------------------------------------------------------
    // Tiles
    // ------------------------------------------------------------------

    quagga_tile u_tile0 (
        .clk         (clk),
        .rst         (rst),
        .scan_en     (scan_en),
        .scan_in     (scan_in[5:0]),
        .scan_out    (scan_out[5:0]),
        .tile_id     (3'd0),
        .stall       (stall),
        .wb_valid    (wb_valid),
        .wb_kind     (wb_kind),
        .wb_tiles    (wb_tiles),
        .wb_bank     (wb_bank),
        .wb_addr     (wb_addr),
        .wb_data     (wb_data),
        .cmd_valid   (cmd_valid),
        .cmd_phase_b (cmd_phase_b),
        .cmd_addr    (cmd_addr),
        .cmd_bank    (cmd_bank),
        .bc_valid    (bc_valid),
        .bc_p        (bc_p),
        .bc_ds       (bc_ds),
        .part_valid  (part_valid[0]),
        .part_data   (part_data[31:0]),
        .drain_valid (drain_valid),
        .drain_tile  (drain_tile),
        .drain_bank  (drain_bank),
        .drain_word  (drain_word),
        .drain_data  (drain_data[63:0])
    );

    quagga_tile u_tile1 (
        .clk         (clk),
        .rst         (rst),
        .scan_en     (scan_en),
        .scan_in     (scan_in[11:6]),
        .scan_out    (scan_out[11:6]),
        .tile_id     (3'd1),
        .stall       (stall),
        .wb_valid    (wb_valid),
        .wb_kind     (wb_kind),
        .wb_tiles    (wb_tiles),
        .wb_bank     (wb_bank),
        .wb_addr     (wb_addr),
        .wb_data     (wb_data),
        .cmd_valid   (cmd_valid),
        .cmd_phase_b (cmd_phase_b),
        .cmd_addr    (cmd_addr),
        .cmd_bank    (cmd_bank),
        .bc_valid    (bc_valid),
        .bc_p        (bc_p),
        .bc_ds       (bc_ds),
        .part_valid  (part_valid[1]),
        .part_data   (part_data[63:32]),
        .drain_valid (drain_valid),
        .drain_tile  (drain_tile),
        .drain_bank  (drain_bank),
        .drain_word  (drain_word),
        .drain_data  (drain_data[127:64])
    );

    quagga_tile u_tile2 (
        .clk         (clk),
        .rst         (rst),
        .scan_en     (scan_en),
        .scan_in     (scan_in[17:12]),
        .scan_out    (scan_out[17:12]),
        .tile_id     (3'd2),
        .stall       (stall),
        .wb_valid    (wb_valid),
        .wb_kind     (wb_kind),
        .wb_tiles    (wb_tiles),
        .wb_bank     (wb_bank),
        .wb_addr     (wb_addr),
        .wb_data     (wb_data),
        .cmd_valid   (cmd_valid),
        .cmd_phase_b (cmd_phase_b),
        .cmd_addr    (cmd_addr),
        .cmd_bank    (cmd_bank),
        .bc_valid    (bc_valid),
        .bc_p        (bc_p),
        .bc_ds       (bc_ds),
        .part_valid  (part_valid[2]),
        .part_data   (part_data[95:64]),
        .drain_valid (drain_valid),
        .drain_tile  (drain_tile),
        .drain_bank  (drain_bank),
        .drain_word  (drain_word),
        .drain_data  (drain_data[191:128])
    );

    quagga_tile u_tile3 (
        .clk         (clk),
        .rst         (rst),
        .scan_en     (scan_en),
        .scan_in     (scan_in[23:18]),
        .scan_out    (scan_out[23:18]),
        .tile_id     (3'd3),
        .stall       (stall),
        .wb_valid    (wb_valid),
        .wb_kind     (wb_kind),
        .wb_tiles    (wb_tiles),
        .wb_bank     (wb_bank),
        .wb_addr     (wb_addr),
        .wb_data     (wb_data),
        .cmd_valid   (cmd_valid),
        .cmd_phase_b (cmd_phase_b),
        .cmd_addr    (cmd_addr),
        .cmd_bank    (cmd_bank),
        .bc_valid    (bc_valid),
        .bc_p        (bc_p),
        .bc_ds       (bc_ds),
        .part_valid  (part_valid[3]),
        .part_data   (part_data[127:96]),
        .drain_valid (drain_valid),
        .drain_tile  (drain_tile),
        .drain_bank  (drain_bank),
        .drain_word  (drain_word),
        .drain_data  (drain_data[255:192])
    );

    quagga_tile u_tile4 (
        .clk         (clk),
        .rst         (rst),
        .scan_en     (scan_en),
        .scan_in     (scan_in[29:24]),
        .scan_out    (scan_out[29:24]),
        .tile_id     (3'd4),
        .stall       (stall),
        .wb_valid    (wb_valid),
        .wb_kind     (wb_kind),
        .wb_tiles    (wb_tiles),
        .wb_bank     (wb_bank),
        .wb_addr     (wb_addr),
        .wb_data     (wb_data),
        .cmd_valid   (cmd_valid),
        .cmd_phase_b (cmd_phase_b),
        .cmd_addr    (cmd_addr),
        .cmd_bank    (cmd_bank),
        .bc_valid    (bc_valid),
        .bc_p        (bc_p),
        .bc_ds       (bc_ds),
        .part_valid  (part_valid[4]),
        .part_data   (part_data[159:128]),
        .drain_valid (drain_valid),
        .drain_tile  (drain_tile),
        .drain_bank  (drain_bank),
        .drain_word  (drain_word),
        .drain_data  (drain_data[319:256])
    );

    quagga_tile u_tile5 (
        .clk         (clk),
        .rst         (rst),
        .scan_en     (scan_en),
        .scan_in     (scan_in[35:30]),
        .scan_out    (scan_out[35:30]),
        .tile_id     (3'd5),
        .stall       (stall),
        .wb_valid    (wb_valid),
        .wb_kind     (wb_kind),
        .wb_tiles    (wb_tiles),
        .wb_bank     (wb_bank),
        .wb_addr     (wb_addr),
        .wb_data     (wb_data),
        .cmd_valid   (cmd_valid),
        .cmd_phase_b (cmd_phase_b),
        .cmd_addr    (cmd_addr),
        .cmd_bank    (cmd_bank),
        .bc_valid    (bc_valid),
        .bc_p        (bc_p),
        .bc_ds       (bc_ds),
        .part_valid  (part_valid[5]),
        .part_data   (part_data[191:160]),
        .drain_valid (drain_valid),
        .drain_tile  (drain_tile),
        .drain_bank  (drain_bank),
        .drain_word  (drain_word),
        .drain_data  (drain_data[383:320])
    );

    quagga_tile u_tile6 (
        .clk         (clk),
        .rst         (rst),
        .scan_en     (scan_en),
        .scan_in     (scan_in[41:36]),
        .scan_out    (scan_out[41:36]),
        .tile_id     (3'd6),
        .stall       (stall),
        .wb_valid    (wb_valid),
        .wb_kind     (wb_kind),
        .wb_tiles    (wb_tiles),
        .wb_bank     (wb_bank),
        .wb_addr     (wb_addr),
        .wb_data     (wb_data),
        .cmd_valid   (cmd_valid),
        .cmd_phase_b (cmd_phase_b),
        .cmd_addr    (cmd_addr),
        .cmd_bank    (cmd_bank),
        .bc_valid    (bc_valid),
        .bc_p        (bc_p),
        .bc_ds       (bc_ds),
        .part_valid  (part_valid[6]),
        .part_data   (part_data[223:192]),
        .drain_valid (drain_valid),
        .drain_tile  (drain_tile),
        .drain_bank  (drain_bank),
        .drain_word  (drain_word),
        .drain_data  (drain_data[447:384])
    );

    quagga_tile u_tile7 (
        .clk         (clk),
        .rst         (rst),
        .scan_en     (scan_en),
        .scan_in     (scan_in[47:42]),
        .scan_out    (scan_out[47:42]),
        .tile_id     (3'd7),
        .stall       (stall),
        .wb_valid    (wb_valid),
        .wb_kind     (wb_kind),
        .wb_tiles    (wb_tiles),
        .wb_bank     (wb_bank),
        .wb_addr     (wb_addr),
        .wb_data     (wb_data),
        .cmd_valid   (cmd_valid),
        .cmd_phase_b (cmd_phase_b),
        .cmd_addr    (cmd_addr),
        .cmd_bank    (cmd_bank),
        .bc_valid    (bc_valid),
        .bc_p        (bc_p),
        .bc_ds       (bc_ds),
        .part_valid  (part_valid[7]),
        .part_data   (part_data[255:224]),
        .drain_valid (drain_valid),
        .drain_tile  (drain_tile),
        .drain_bank  (drain_bank),
        .drain_word  (drain_word),
        .drain_data  (drain_data[511:448])
    );

    // Scan of the top's own flops is stitched after synthesis
    assign scan_out[63:48] = '0;

endmodule
