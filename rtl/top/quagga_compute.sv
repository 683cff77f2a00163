// ----------------------------------------------------------------------
// quagga_compute.sv  Compute path of the top, from schedule to dS stream
// ----------------------------------------------------------------------

module quagga_compute (
    input  logic         clk,
    input  logic         rst,
    input  logic         port_reset,
    input  logic         scan_en,

    input  logic         row_valid,
    input  logic         row_first,
    input  logic         row_block_end,
    input  logic         row_bank,
    output logic         row_start,
    input  logic         block_loaded,

    input  logic         cfg_ready,
    input  logic         cfg_mask_en,
    input  logic [31:0]  cfg_scale_c,
    input  logic [31:0]  cfg_scale_g,
    input  logic [15:0]  cfg_q_base,
    input  logic [15:0]  cfg_k_base,

    output logic         ld_rd_en,
    output logic [7:0]   ld_rd_addr,
    input  logic [63:0]  ld_rdata,

    output logic         kv_bank_release,
    output logic         kv_bank_release_bank,
    output logic         acc_done,
    output logic         acc_done_bank,
    output logic         block_reads_done,

    output logic         cmd_valid,
    output logic         cmd_phase_b,
    output logic [7:0]   cmd_addr,
    output logic         cmd_bank,
    output logic         bc_valid,
    output logic [15:0]  bc_p,
    output logic [15:0]  bc_ds,
    input  logic [7:0]   part_valid,
    input  logic [255:0] part_data,
    output logic         stall,

    output logic         sg_valid,
    output logic [63:0]  sg_data,
    input  logic         sg_credit
);

    logic [33:0] stage_valid;
    logic [31:0] scale_c;
    logic [31:0] scale_g;
    logic        mask;
    logic [31:0] tree_sum;
    logic [15:0] probability;
    logic [15:0] score_gradient;

    // ------------------------------------------------------------------
    // Scheduler
    // ------------------------------------------------------------------

    quagga_scheduler u_scheduler (
        .clk                  (clk),
        .rst                  (rst),
        .scan_en              (scan_en),
        .stall                (stall),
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
        .kv_bank_release      (kv_bank_release),
        .kv_bank_release_bank (kv_bank_release_bank),
        .acc_done             (acc_done),
        .acc_done_bank        (acc_done_bank),
        .block_reads_done     (block_reads_done),
        .cmd_valid            (cmd_valid),
        .cmd_phase_b          (cmd_phase_b),
        .cmd_addr             (cmd_addr),
        .cmd_bank             (cmd_bank),
        .stage_valid          (stage_valid),
        .scale_c              (scale_c),
        .scale_g              (scale_g),
        .mask                 (mask)
    );

    // ------------------------------------------------------------------
    // Reduction tree and softmax
    // ------------------------------------------------------------------

    quagga_reduce u_reduce (
        .clk         (clk),
        .rst         (rst),
        .scan_en     (scan_en),
        .stall       (stall),
        .stage_valid (stage_valid[15:7]),
        .part_data   (part_data),
        .tree_sum    (tree_sum)
    );

    quagga_softmax u_softmax (
        .clk            (clk),
        .rst            (rst),
        .scan_en        (scan_en),
        .stall          (stall),
        .stage_valid    (stage_valid[26:15]),
        .tree_sum       (tree_sum),
        .ld_rdata       (ld_rdata),
        .scale_c        (scale_c),
        .scale_g        (scale_g),
        .mask           (mask),
        .probability    (probability),
        .score_gradient (score_gradient)
    );

    // ------------------------------------------------------------------
    // Broadcast and score-gradient egress
    // ------------------------------------------------------------------

    quagga_broadcast u_broadcast (
        .clk            (clk),
        .rst            (rst),
        .scan_en        (scan_en),
        .stall          (stall),
        .load           (stage_valid[27]),
        .probability    (probability),
        .score_gradient (score_gradient),
        .bc_valid       (bc_valid),
        .bc_p           (bc_p),
        .bc_ds          (bc_ds)
    );

    quagga_sg_egress u_sg_egress (
        .clk       (clk),
        .rst       (rst),
        .scan_en   (scan_en),
        .bc_valid  (bc_valid),
        .bc_ds     (bc_ds),
        .sg_credit (sg_credit),
        .sg_valid  (sg_valid),
        .sg_data   (sg_data),
        .stall     (stall)
    );

    // ------------------------------------------------------------------
    // Timing scoreboard
    // ------------------------------------------------------------------

    quagga_compute_checks u_checks (
        .clk                  (clk),
        .rst                  (rst),
        .port_reset           (port_reset),
        .stall                (stall),
        .cmd_valid            (cmd_valid),
        .cmd_phase_b          (cmd_phase_b),
        .cmd_addr             (cmd_addr),
        .cmd_bank             (cmd_bank),
        .part_valid           (part_valid),
        .bc_valid             (bc_valid),
        .kv_bank_release      (kv_bank_release),
        .kv_bank_release_bank (kv_bank_release_bank),
        .acc_done             (acc_done),
        .acc_done_bank        (acc_done_bank),
        .block_reads_done     (block_reads_done)
    );

endmodule
