// ----------------------------------------------------------------------
// quagga_cfg_crossing_tb.sv  Configuration crossing across compute and APB resets
// ----------------------------------------------------------------------

module quagga_cfg_crossing_tb;

    timeunit 1ps;
    timeprecision 1ps;

    // ------------------------------------------------------------------
    // Settings
    // ------------------------------------------------------------------

    localparam time         CLK_HIGH             = 556ps;
    localparam time         CLK_LOW              = 555ps;
    localparam time         CLK_PERIOD           = CLK_HIGH + CLK_LOW;
    localparam time         PCLK_HALF            = 5000ps;
    localparam time         PCLK_PERIOD          = 2 * PCLK_HALF;
    localparam time         PCLK_OFFSET          = 3737ps;
    localparam time         RESET_DELAY          = 100ps;
    localparam time         RUN_LIMIT            = 5ms;

    localparam int          RESET_LENGTHS[2]     = '{4, 40};
    localparam int          OFFSET_FIRST         = -6;
    localparam int          OFFSET_LAST          = 32;
    localparam int          APB_EDGE_FIRST       = 1;
    localparam int          APB_EDGE_LAST        = 11;
    localparam int          ACK_OFFSETS[8]       = '{-3, -2, -1, 0, 1, 2, 6, 7};
    localparam int          PCLK_RESET_EDGES     = 4;
    localparam int          TRANSFER_LIMIT_EDGES = 200;
    localparam int          SETTLE_LIMIT_EDGES   = 200;
    localparam int          QUIET_EDGES          = 4;
    localparam int          IDLE_EDGES           = 137;
    localparam int          STATUS_SETUP_EDGES   = 2;
    localparam int          REGISTER_COUNT       = 5;

    // pclk edges of a transfer left alone, counted from the edge that
    // samples its setup phase
    localparam int          REQUEST_EDGE         = 4;
    localparam int          READY_EDGE           = 7;

    localparam int          SWEEP_CASES          = $size(RESET_LENGTHS) * (OFFSET_LAST - OFFSET_FIRST + 1);
    localparam int          APB_RESET_CASES      = 2 * (APB_EDGE_LAST - APB_EDGE_FIRST + 1 + $size(ACK_OFFSETS));
    localparam int          PLANNED_CASES        = 2 * SWEEP_CASES + APB_RESET_CASES;

    localparam logic [11:0] STATUS_ADDRESS       = 12'h014;

    // ------------------------------------------------------------------
    // Configuration sets
    // ------------------------------------------------------------------

    typedef struct packed {
        logic        mask_en;
        logic [31:0] scale_c;
        logic [31:0] scale_g;
        logic [15:0] q_base;
        logic [15:0] k_base;
    } config_set_t;

    localparam config_set_t RESET_SET = '{
        mask_en: 1'b1,
        scale_c: 32'h3f80_0000,
        scale_g: 32'h3f80_0000,
        q_base:  16'h0000,
        k_base:  16'h0000
    };

    typedef enum int {
        CONTROL = 0,
        SCALE_C = 1,
        SCALE_G = 2,
        Q_BASE  = 3,
        K_BASE  = 4
    } register_t;

    typedef enum logic [1:0] {
        TRANSFER_DONE      = 2'd0,
        TRANSFER_ABORTED   = 2'd1,
        TRANSFER_TIMED_OUT = 2'd2
    } transfer_end_t;

    function automatic logic [11:0] register_address(register_t target);
        return 12'(4 * int'(target));
    endfunction

    function automatic string set_text(config_set_t set);
        return $sformatf("{mask_en %b scale_c %h scale_g %h q_base %h k_base %h}",
                         set.mask_en, set.scale_c, set.scale_g, set.q_base, set.k_base);
    endfunction

    function automatic config_set_t written_set(config_set_t prior, register_t target,
                                                logic [31:0] data);
        config_set_t after;

        after = prior;
        case (target)
            CONTROL: after.mask_en = data[0];
            SCALE_C: after.scale_c = data;
            SCALE_G: after.scale_g = data;
            Q_BASE:  after.q_base  = data[15:0];
            K_BASE:  after.k_base  = data[15:0];
            default: ;
        endcase
        return after;
    endfunction

    // The multiplier spreads the case number over all 32 bits. A value
    // that would leave the register as it is is inverted, so that every
    // write changes the set.
    function automatic logic [31:0] write_data(register_t target, config_set_t prior, int serial);
        logic [31:0] data;

        data = 32'h9e37_79b9 * 32'(serial + 1);
        if (written_set(prior, target, data) === prior) begin
            data = ~data;
        end
        return data;
    endfunction

    // ------------------------------------------------------------------
    // Both sides of the crossing
    // ------------------------------------------------------------------

    logic        clk = 1'b0;
    logic        pclk = 1'b0;
    logic        rst = 1'b1;
    logic        prst = 1'b1;
    logic        scan_en = 1'b0;

    logic        psel = 1'b0;
    logic        penable = 1'b0;
    logic        pwrite = 1'b0;
    logic [11:0] paddr = '0;
    logic [31:0] pwdata = '0;
    logic [31:0] prdata;
    logic        pready;
    logic        pslverr;

    logic        loaded = 1'b0;
    logic        protocol_error = 1'b0;
    logic        stall = 1'b0;
    logic [15:0] rows_done = '0;

    logic        cfg_req;
    logic        cfg_ack;
    logic        config_taken;
    logic [19:0] status_held;
    logic        apb_ready;
    logic        set_mask_en;
    logic [31:0] set_scale_c;
    logic [31:0] set_scale_g;
    logic [15:0] set_q_base;
    logic [15:0] set_k_base;

    logic        cfg_ready;
    logic        cfg_mask_en;
    logic [31:0] cfg_scale_c;
    logic [31:0] cfg_scale_g;
    logic [15:0] cfg_q_base;
    logic [15:0] cfg_k_base;

    config_set_t apb_set;
    config_set_t pending_set;

    assign apb_set     = {set_mask_en, set_scale_c, set_scale_g, set_q_base, set_k_base};
    assign pending_set = {cfg_mask_en, cfg_scale_c, cfg_scale_g, cfg_q_base, cfg_k_base};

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
        .loaded         (loaded),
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
    // Clocks, asynchronous to each other
    // ------------------------------------------------------------------

    initial begin
        forever begin
            #CLK_LOW  clk = 1'b1;
            #CLK_HIGH clk = 1'b0;
        end
    end

    initial begin
        #PCLK_OFFSET;
        forever begin
            pclk = 1'b1;
            #PCLK_HALF pclk = 1'b0;
            #PCLK_HALF;
        end
    end

    // ------------------------------------------------------------------
    // Case in progress and results
    // ------------------------------------------------------------------

    int    cases_done;
    int    cases_failed;
    int    case_errors;
    string case_label = "first reset";
    bit    watching = 1'b0;

    function automatic void case_error(string message);
        case_errors++;
        $error("%s: %s", case_label, message);
    endfunction

    // ------------------------------------------------------------------
    // Records of the case in progress
    // ------------------------------------------------------------------

    time         last_clk_rise;
    time         last_pclk_rise;

    time         ack_times[$];
    logic [19:0] ack_words[$];
    time         status_changes[$];
    time         request_rise_time;
    time         sync_rise_time;
    time         load_time;

    logic        ack_before = 1'b0;
    logic        request_before = 1'b0;
    logic        sync_before = 1'b0;
    logic        pready_before = 1'b0;

    always @(posedge clk) begin
        last_clk_rise = $time;
    end

    always @(posedge pclk) begin
        last_pclk_rise = $time;
    end

    // Rises are sampled on the falling edge after them, where the word
    // taken on the rising edge has settled.
    always @(negedge clk) begin
        if (cfg_ack === 1'b1 && ack_before !== 1'b1) begin
            ack_times.push_back(last_clk_rise);
            ack_words.push_back(status_held);
        end
        ack_before = cfg_ack;
    end

    always @(negedge pclk) begin
        if (cfg_req === 1'b1 && request_before !== 1'b1 && request_rise_time == 0) begin
            request_rise_time = last_pclk_rise;
        end
        if (u_apb_regs.ack_sync === 1'b1 && sync_before !== 1'b1 && sync_rise_time == 0) begin
            sync_rise_time = last_pclk_rise;
        end
        if (pready === 1'b1 && pready_before !== 1'b1 && load_time == 0) begin
            load_time = last_pclk_rise;
        end
        request_before = cfg_req;
        sync_before    = u_apb_regs.ack_sync;
        pready_before  = pready;
    end

    always @(status_held) begin
        status_changes.push_back($time);
    end

    function automatic void clear_records();
        ack_times.delete();
        ack_words.delete();
        status_changes.delete();
        request_rise_time = 0;
        sync_rise_time    = 0;
        load_time         = 0;
    endfunction

    // ------------------------------------------------------------------
    // Rules of the crossing, on every edge
    // ------------------------------------------------------------------

    config_set_t set_at_clk_edge;
    logic        rst_at_clk_edge;
    config_set_t pending_last;
    logic        ack_last;
    logic        taken_last;

    logic        prst_at_pclk_edge;
    config_set_t set_last;
    logic        request_last;

    always @(posedge clk) begin
        set_at_clk_edge = apb_set;
        rst_at_clk_edge = rst;
    end

    // Takes of the compute side
    always @(negedge clk) begin
        if (watching) begin
            if (rst_at_clk_edge === 1'b1) begin
                if (pending_set !== pending_last && pending_set !== RESET_SET) begin
                    case_error($sformatf("in reset, the pending set changed at %0t ps to %s",
                                         last_clk_rise, set_text(pending_set)));
                end
                if (cfg_ack === 1'b1 && ack_last !== 1'b1) begin
                    case_error($sformatf("the acknowledge rose in reset at %0t ps", last_clk_rise));
                end
                if (config_taken === 1'b1 && taken_last !== 1'b1) begin
                    case_error($sformatf("config_taken rose in reset at %0t ps", last_clk_rise));
                end
            end else if (pending_set !== pending_last || (cfg_ack === 1'b1 && ack_last !== 1'b1)) begin
                if (pending_set !== set_at_clk_edge) begin
                    case_error($sformatf("the compute side took %s at %0t ps, but the APB side's set was %s",
                                         set_text(pending_set), last_clk_rise, set_text(set_at_clk_edge)));
                end else if (cfg_ack !== 1'b1 || ack_last === 1'b1) begin
                    case_error($sformatf("the pending set changed at %0t ps to %s without a rise of the acknowledge",
                                         last_clk_rise, set_text(pending_set)));
                end
            end
        end
        pending_last = pending_set;
        ack_last     = cfg_ack;
        taken_last   = config_taken;
    end

    always @(posedge pclk) begin
        prst_at_pclk_edge = prst;
    end

    // Set held by the APB side. An APB reset ends the request on the edge
    // where it returns the set to its reset values, so only that change
    // may coincide with the fall of the request.
    always @(negedge pclk) begin
        if (watching && apb_set !== set_last && request_last === 1'b1
            && (cfg_req === 1'b1 || prst_at_pclk_edge !== 1'b1)) begin
            case_error($sformatf("the APB side's set changed at %0t ps while cfg_req was high, from %s to %s",
                                 last_pclk_rise, set_text(set_last), set_text(apb_set)));
        end
        set_last     = apb_set;
        request_last = cfg_req;
    end

    // ------------------------------------------------------------------
    // APB master
    // ------------------------------------------------------------------

    time setup_edge_time;
    bit  transfer_over;

    // An APB reset ends the transfer, and the master then drops psel and
    // penable. The pclk edges are counted from the one that samples the
    // setup phase, and edges gives the one that ended the transfer.
    task automatic apb_transfer(input logic write, input logic [11:0] address,
                                input logic [31:0] write_data, output logic [31:0] data,
                                output logic error, output transfer_end_t ending,
                                output int edges);
        @(negedge pclk);
        psel    = 1'b1;
        penable = 1'b0;
        pwrite  = write;
        paddr   = address;
        pwdata  = write_data;

        @(posedge pclk);
        setup_edge_time = $time;
        edges           = 1;
        ending          = (prst === 1'b1) ? TRANSFER_ABORTED : TRANSFER_TIMED_OUT;
        if (ending == TRANSFER_TIMED_OUT) begin
            @(negedge pclk);
            penable = 1'b1;
            do begin
                @(posedge pclk);
                edges++;
                if (pready === 1'b1) begin
                    ending = TRANSFER_DONE;
                end else if (prst === 1'b1) begin
                    ending = TRANSFER_ABORTED;
                end
            end while (ending == TRANSFER_TIMED_OUT && edges < TRANSFER_LIMIT_EDGES);
        end
        data  = prdata;
        error = pslverr;

        @(negedge pclk);
        psel    = 1'b0;
        penable = 1'b0;
    endtask

    // ------------------------------------------------------------------
    // Edge C of the acknowledge
    // ------------------------------------------------------------------

    time predicted_request;
    time predicted_ack;

    // The request rises on the pclk edge after operation_start, and the
    // acknowledge C on the third clk edge after that, so C is known a
    // pclk period ahead and a reset can come before it. edges_to_ack
    // counts clk edges from the last one before the call returns.
    task automatic predict_acknowledge(output int edges_to_ack);
        int edges_to_request;

        predicted_request = 0;
        predicted_ack     = 0;
        edges_to_ack      = 0;
        fork
            wait (u_apb_regs.operation_start === 1'b1);
            repeat (TRANSFER_LIMIT_EDGES) @(posedge pclk);
        join_any
        disable fork;
        if (u_apb_regs.operation_start !== 1'b1) begin
            return;
        end

        predicted_request = $time + PCLK_PERIOD;
        edges_to_request  = 1;
        while (last_clk_rise + edges_to_request * CLK_PERIOD <= predicted_request) begin
            edges_to_request++;
        end
        edges_to_ack  = edges_to_request + 2;
        predicted_ack = last_clk_rise + edges_to_ack * CLK_PERIOD;
    endtask

    // ------------------------------------------------------------------
    // Compute reset at C + N
    // ------------------------------------------------------------------

    time reset_release;
    bit  reset_placed;

    // The reset is driven RESET_DELAY after edge C + N, as from a flop, so
    // edge C + N + 1 is the first one that samples it.
    task automatic compute_reset(input int length, input int offset,
                                 input logic [15:0] rows_after);
        int edges_to_ack;

        reset_placed = 1'b0;
        predict_acknowledge(edges_to_ack);
        if (predicted_ack == 0 || edges_to_ack + offset < 1) begin
            return;
        end

        repeat (edges_to_ack + offset) @(posedge clk);
        #RESET_DELAY;
        rst            = 1'b1;
        reset_placed   = 1'b1;
        rows_done      = rows_after;
        loaded         = 1'b0;
        stall          = 1'b1;
        protocol_error = 1'b0;

        repeat (length) @(posedge clk);
        #RESET_DELAY;
        rst           = 1'b0;
        reset_release = $time;
    endtask

    // ------------------------------------------------------------------
    // APB reset at a pclk edge
    // ------------------------------------------------------------------

    int apb_reset_edge;

    // prst is driven on the falling edge before the first rising edge
    // that samples it, starting from the one where the master raises psel.
    task automatic apb_reset_at_edge(input int first_edge);
        apb_reset_edge = first_edge;
        reset_placed   = 1'b1;
        repeat (first_edge) @(negedge pclk);
        prst = 1'b1;
        repeat (PCLK_RESET_EDGES) @(posedge pclk);
        @(negedge pclk);
        prst = 1'b0;
    endtask

    // prst is synchronous, so the finest placement near C is the first
    // pclk edge after clk edge C + M.
    task automatic apb_reset_near_ack(input int offset);
        int  edges_to_ack;
        time target;
        time first_edge;

        reset_placed   = 1'b0;
        apb_reset_edge = 0;
        predict_acknowledge(edges_to_ack);
        if (predicted_ack == 0) begin
            return;
        end

        target = time'(longint'(predicted_ack) + longint'(offset) * longint'(CLK_PERIOD));
        if (target <= setup_edge_time) begin
            return;
        end
        first_edge     = setup_edge_time + ((target - setup_edge_time) / PCLK_PERIOD + 1) * PCLK_PERIOD;
        apb_reset_edge = 1 + int'((first_edge - setup_edge_time) / PCLK_PERIOD);
        if (first_edge - PCLK_HALF <= $time) begin
            return;
        end
        case_label = $sformatf("%s (pclk edge %0d)", case_label, apb_reset_edge);

        #(first_edge - PCLK_HALF - $time);
        prst         = 1'b1;
        reset_placed = 1'b1;
        repeat (PCLK_RESET_EDGES) @(posedge pclk);
        @(negedge pclk);
        prst = 1'b0;
    endtask

    // ------------------------------------------------------------------
    // Status inputs
    // ------------------------------------------------------------------

    task automatic hold_status(input logic [15:0] rows);
        @(negedge clk);
        rows_done      = rows;
        loaded         = 1'b1;
        stall          = 1'b0;
        protocol_error = 1'b0;
        repeat (STATUS_SETUP_EDGES) @(posedge pclk);
    endtask

    // A word taken after the one that answered the read then differs
    // from it.
    task automatic change_status_after_ack(input logic [15:0] rows);
        while (ack_times.size() == 0 && !transfer_over) begin
            @(negedge clk);
        end
        if (ack_times.size() > 0) begin
            @(negedge clk);
            rows_done = rows;
            stall     = 1'b1;
        end
    endtask

    // ------------------------------------------------------------------
    // Checks of a transfer
    // ------------------------------------------------------------------

    function automatic logic [31:0] status_value(logic [19:0] word);
        return {word[19:4], 12'd0, word[3:0]};
    endfunction

    // Returns the acknowledge that the APB side took, or -1.
    function automatic int check_status_word(logic [31:0] data);
        int          acted;
        logic [19:0] acted_word;
        time         capture_edge;

        if ($isunknown(data)) begin
            case_error($sformatf("prdata is %h at pready", data));
            return -1;
        end

        // The first synchronizer stage took the acknowledge a pclk period
        // before the synchronized acknowledge rose, and a rise at that
        // same edge is not seen by it.
        if (sync_rise_time == 0) begin
            case_error("pready rose without a synchronized acknowledge");
            return -1;
        end
        capture_edge = sync_rise_time - PCLK_PERIOD;
        acted        = -1;
        foreach (ack_times[i]) begin
            if (ack_times[i] < capture_edge) begin
                acted = i;
            end
        end
        if (acted < 0) begin
            case_error($sformatf("no acknowledge rose before the pclk edge at %0t ps that synchronized it",
                                 capture_edge));
            return -1;
        end
        acted_word = ack_words[acted];
        if (data !== status_value(acted_word)) begin
            case_error($sformatf("prdata %h, but the acknowledge that the APB side took (at %0t ps) carried %h",
                                 data, ack_times[acted], status_value(acted_word)));
        end

        foreach (status_changes[i]) begin
            if (status_changes[i] > load_time - CLK_PERIOD && status_changes[i] <= load_time) begin
                case_error($sformatf("status_held changed at %0t ps, within a clk period of the load edge at %0t ps",
                                     status_changes[i], load_time));
            end
        end
        return acted;
    endfunction

    function automatic void check_placement();
        if (!reset_placed) begin
            case_error($sformatf("the reset could not be placed at C + N (C predicted at %0t ps)",
                                 predicted_ack));
        end
        if (request_rise_time != predicted_request) begin
            case_error($sformatf("cfg_req rose at %0t ps, predicted at %0t ps", request_rise_time,
                                 predicted_request));
        end
    endfunction

    function automatic void check_read(int length, int offset, logic [31:0] data, logic error,
                                       transfer_end_t ending);
        int acted;

        check_placement();
        if (ending != TRANSFER_DONE) begin
            case_error($sformatf("read of STATUS not complete after %0d pclk cycles",
                                 TRANSFER_LIMIT_EDGES));
            return;
        end
        if (error !== 1'b0) begin
            case_error($sformatf("read of STATUS ended with pslverr %b", error));
        end
        acted = check_status_word(data);
        if (acted < 0) begin
            return;
        end

        // Acknowledged before the reset
        if (offset >= 0) begin
            if (ack_times.size() == 0 || ack_times[0] != predicted_ack) begin
                case_error($sformatf("no acknowledge at the predicted edge C (%0t ps)", predicted_ack));
            end else if (data !== status_value(ack_words[0])) begin
                case_error($sformatf("acknowledged at C (%0t ps) before the reset, but returned %h instead of %h",
                                     ack_times[0], data, status_value(ack_words[0])));
            end
        end

        // Request reached the compute side in reset
        if (offset < 0 && offset >= -length && reset_placed) begin
            if (ack_times[acted] <= reset_release) begin
                case_error($sformatf("the request came in reset, but was taken at %0t ps, before the release at %0t ps",
                                     ack_times[acted], reset_release));
            end
            if (ack_words[acted][1] !== 1'b0) begin
                case_error($sformatf("the word taken after the reset, %h, has config_taken set",
                                     status_value(ack_words[acted])));
            end
        end
    endfunction

    // A compute reset may delay a write by its own length, rounded up to
    // pclk periods, and by one pclk period more for the phase.
    function automatic int write_limit_edges(int length);
        return READY_EDGE + 2 + int'((length * CLK_PERIOD + PCLK_PERIOD - 1) / PCLK_PERIOD);
    endfunction

    function automatic void check_write(int length, logic error, transfer_end_t ending, int edges);
        check_placement();
        if (ending != TRANSFER_DONE) begin
            case_error($sformatf("write not complete after %0d pclk cycles", TRANSFER_LIMIT_EDGES));
            return;
        end
        if (edges > write_limit_edges(length)) begin
            case_error($sformatf("write complete only at pclk edge %0d of the transfer, later than edge %0d",
                                 edges, write_limit_edges(length)));
        end
        if (error !== 1'b0) begin
            case_error($sformatf("write ended with pslverr %b", error));
        end
    endfunction

    function automatic void check_apb_reset_transfer(bit write, bit near_ack, logic [31:0] data,
                                                     logic error, transfer_end_t ending, int edges);
        if (!reset_placed) begin
            case_error($sformatf("the APB reset could not be placed (C predicted at %0t ps)",
                                 predicted_ack));
            return;
        end

        // Handshake started before the reset
        if (apb_reset_edge > REQUEST_EDGE) begin
            if (request_rise_time != setup_edge_time + (REQUEST_EDGE - 1) * PCLK_PERIOD) begin
                case_error($sformatf("cfg_req rose at %0t ps, not at pclk edge %0d of the transfer",
                                     request_rise_time, REQUEST_EDGE));
            end
            if (near_ack && (ack_times.size() == 0 || ack_times[0] != predicted_ack)) begin
                case_error($sformatf("no acknowledge at the predicted edge C (%0t ps)", predicted_ack));
            end
        end

        case (ending)
            TRANSFER_TIMED_OUT: begin
                case_error($sformatf("transfer neither complete nor ended by the APB reset after %0d pclk cycles",
                                     TRANSFER_LIMIT_EDGES));
            end
            TRANSFER_ABORTED: begin
                if (apb_reset_edge > READY_EDGE) begin
                    case_error($sformatf("the APB reset at pclk edge %0d came after pready at edge %0d, but ended the transfer at edge %0d",
                                         apb_reset_edge, READY_EDGE, edges));
                end
            end
            default: begin
                if (apb_reset_edge <= READY_EDGE) begin
                    case_error($sformatf("transfer complete at pclk edge %0d, after the APB reset at edge %0d",
                                         edges, apb_reset_edge));
                end
                if (error !== 1'b0) begin
                    case_error($sformatf("transfer ended with pslverr %b", error));
                end
                if (!write) begin
                    void'(check_status_word(data));
                end
            end
        endcase
    endfunction

    function automatic void check_settled_set(config_set_t expected);
        if (apb_set !== expected) begin
            case_error($sformatf("after settling, the APB side's set is %s instead of %s",
                                 set_text(apb_set), set_text(expected)));
        end
        if (pending_set !== apb_set) begin
            case_error($sformatf("after settling, the pending set %s differs from the APB side's set %s",
                                 set_text(pending_set), set_text(apb_set)));
        end
    endfunction

    // ------------------------------------------------------------------
    // Settling between cases
    // ------------------------------------------------------------------

    function automatic bit handshake_quiet();
        return rst === 1'b0 && prst === 1'b0 && psel === 1'b0 && pready === 1'b0
            && cfg_req === 1'b0 && cfg_ack === 1'b0 && config_taken === 1'b1
            && u_apb_regs.ack_sync === 1'b0 && u_apb_regs.taken_sync === 1'b1
            && u_apb_regs.post_reset === 1'b0 && !$isunknown(status_held);
    endfunction

    task automatic settle(output bit quiet);
        int stable;
        int waited;

        stable = 0;
        waited = 0;
        while (stable < QUIET_EDGES && waited < SETTLE_LIMIT_EDGES) begin
            @(posedge pclk);
            waited++;
            stable = handshake_quiet() ? stable + 1 : 0;
        end
        quiet = (stable >= QUIET_EDGES);
    endtask

    task automatic reset_both();
        @(negedge pclk);
        prst = 1'b1;
        rst  = 1'b1;
        repeat (PCLK_RESET_EDGES) @(posedge pclk);
        @(negedge clk);
        rst = 1'b0;
        @(negedge pclk);
        prst = 1'b0;
    endtask

    // ------------------------------------------------------------------
    // Cases
    // ------------------------------------------------------------------

    function automatic void begin_case(string label);
        case_label  = label;
        case_errors = 0;
    endfunction

    // The idle belongs to the case, so that the edge checks charge what
    // they find in it to the case before.
    task automatic end_case(input config_set_t expected);
        bit quiet;

        settle(quiet);
        if (quiet) begin
            check_settled_set(expected);
        end else begin
            case_error($sformatf("handshake not settled %0d pclk cycles after the transfer",
                                 SETTLE_LIMIT_EDGES));
            reset_both();
            settle(quiet);
            if (!quiet) begin
                $error("no refresh handshake after resetting both sides");
                finish_run();
            end
        end
        repeat (IDLE_EDGES) @(posedge pclk);

        if (case_errors > 0) begin
            cases_failed++;
        end
        cases_done++;
    endtask

    task automatic run_status_case(input int length, input int offset);
        config_set_t   prior;
        logic [15:0]   rows_before;
        logic [31:0]   data;
        logic          error;
        transfer_end_t ending;
        int            edges;

        prior = apb_set;
        begin_case($sformatf("STATUS read, L %0d N %0d", length, offset));

        rows_before = 16'h1234 + 16'(cases_done * 16'h0111);
        hold_status(rows_before);

        clear_records();
        fork
            apb_transfer(1'b0, STATUS_ADDRESS, '0, data, error, ending, edges);
            compute_reset(length, offset, ~rows_before);
        join
        check_read(length, offset, data, error, ending);
        end_case(prior);
    endtask

    task automatic run_write_case(input int length, input int offset);
        config_set_t   prior;
        register_t     target;
        logic [31:0]   value;
        logic [15:0]   rows_before;
        logic [31:0]   data;
        logic          error;
        transfer_end_t ending;
        int            edges;

        prior = apb_set;
        target = register_t'(cases_done % REGISTER_COUNT);
        value  = write_data(target, prior, cases_done);
        begin_case($sformatf("%s write of %h, L %0d N %0d", target.name(), value, length, offset));

        rows_before = 16'h4321 + 16'(cases_done * 16'h0111);
        hold_status(rows_before);

        clear_records();
        fork
            apb_transfer(1'b1, register_address(target), value, data, error, ending, edges);
            compute_reset(length, offset, ~rows_before);
        join
        check_write(length, error, ending, edges);
        end_case(written_set(prior, target, value));
    endtask

    // An APB reset returns the set to its reset values whether or not the
    // write landed before it, so every case settles on those.
    task automatic run_apb_reset_case(input bit write, input bit near_ack, input int placement);
        config_set_t   prior;
        register_t     target;
        logic [31:0]   value;
        logic [11:0]   address;
        string         transfer_name;
        string         reset_name;
        logic [15:0]   rows_before;
        logic [31:0]   data;
        logic          error;
        transfer_end_t ending;
        int            edges;

        prior = apb_set;
        if (write) begin
            target        = register_t'(cases_done % REGISTER_COUNT);
            value         = write_data(target, prior, cases_done);
            address       = register_address(target);
            transfer_name = $sformatf("%s write of %h", target.name(), value);
        end else begin
            value         = '0;
            address       = STATUS_ADDRESS;
            transfer_name = "STATUS read";
        end
        if (near_ack) begin
            reset_name = $sformatf("APB reset at C %s %0d", placement < 0 ? "-" : "+",
                                   placement < 0 ? -placement : placement);
        end else begin
            reset_name = $sformatf("APB reset at pclk edge %0d", placement);
        end
        begin_case($sformatf("%s, %s", transfer_name, reset_name));

        rows_before = 16'h2468 + 16'(cases_done * 16'h0111);
        hold_status(rows_before);

        clear_records();
        predicted_request = 0;
        predicted_ack     = 0;
        transfer_over     = 1'b0;
        fork
            begin
                apb_transfer(write, address, value, data, error, ending, edges);
                transfer_over = 1'b1;
            end
            if (near_ack) begin
                apb_reset_near_ack(placement);
            end else begin
                apb_reset_at_edge(placement);
            end
            change_status_after_ack(~rows_before);
        join
        check_apb_reset_transfer(write, near_ack, data, error, ending, edges);
        end_case(RESET_SET);
    endtask

    // ------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------

    // Each pclk period is nine clk periods and 1 ps, so the idle between
    // cases steps the phase of the next transfer against clk by
    // IDLE_EDGES ps beside the varying length of the case itself.
    initial begin
        bit quiet;

        reset_both();
        settle(quiet);
        if (!quiet) begin
            $error("no refresh handshake after the first reset");
            finish_run();
        end
        watching = 1'b1;

        // STATUS reads across a compute reset
        foreach (RESET_LENGTHS[i]) begin
            for (int offset = OFFSET_FIRST; offset <= OFFSET_LAST; offset++) begin
                run_status_case(RESET_LENGTHS[i], offset);
            end
        end

        // Writes across a compute reset
        foreach (RESET_LENGTHS[i]) begin
            for (int offset = OFFSET_FIRST; offset <= OFFSET_LAST; offset++) begin
                run_write_case(RESET_LENGTHS[i], offset);
            end
        end

        // APB reset at each pclk edge
        for (int first_edge = APB_EDGE_FIRST; first_edge <= APB_EDGE_LAST; first_edge++) begin
            run_apb_reset_case(1'b0, 1'b0, first_edge);
            run_apb_reset_case(1'b1, 1'b0, first_edge);
        end

        // APB reset near the acknowledge
        foreach (ACK_OFFSETS[i]) begin
            run_apb_reset_case(1'b0, 1'b1, ACK_OFFSETS[i]);
            run_apb_reset_case(1'b1, 1'b1, ACK_OFFSETS[i]);
        end
        finish_run();
    end

    initial begin
        #RUN_LIMIT;
        $error("time-out after %0t ps in case %s", RUN_LIMIT, case_label);
        finish_run();
    end

    // ------------------------------------------------------------------
    // Summary
    // ------------------------------------------------------------------

    // Cases that never ended count as failed, so a run cut short fails.
    task automatic finish_run();
        int failed;

        failed = cases_failed + (PLANNED_CASES - cases_done);
        if (failed == 0) begin
            $display("cfg crossing PASS: %0d cases", PLANNED_CASES);
            $finish;
        end else begin
            $display("cfg crossing FAIL: %0d of %0d cases", failed, PLANNED_CASES);
            $fatal(1, "configuration crossing failed");
        end
    endtask

endmodule
