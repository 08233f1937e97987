// ======================================================================
// ncm_sched.sv  Cell list, cell order, passes and cancel decision
// ======================================================================

module ncm_sched (
    input  logic         clk,
    input  logic         rst,
    input  logic         scan_en,

    // halves and hand-over
    output logic [1:0]   half_free,
    input  logic         cap_start,
    input  logic         cap_half,
    input  logic [2:0]   cap_carrier,
    input  logic [2:0]   cap_beam,
    input  logic [1:0]   cap_shift,
    input  logic         cap_eop,
    input  logic         cap_done,
    input  logic [31:0]  cap_rssi,
    input  logic         cap_abort,
    output logic         bank_free,

    // register port
    input  logic         cl_wr_req,
    input  logic [4:0]   cl_wr_entry,
    input  logic [45:0]  cl_wr_data,
    output logic         cl_wr_ack,
    input  logic         cl_rd_req,
    input  logic [4:0]   cl_rd_entry,
    output logic         cl_rd_ack,
    output logic [45:0]  cl_rd_data,
    output logic         cl_clear,
    output logic [4:0]   cl_clear_entry,
    input  logic [31:0]  det_threshold,
    input  logic         max_loop_clear,
    output logic [1:0]   stat_half_busy,
    output logic [15:0]  stat_max_loop,
    output logic [15:0]  stat_last_capture,

    // order reads from the filter state
    output logic         ord_req,
    output logic [7:0]   ord_addr,
    input  logic         ord_gnt,
    input  logic         ord_valid,
    input  logic [15:0]  ord_rsrp,
    input  logic         ord_fvalid,

    // energy accumulator
    output logic         proc_start,
    output logic         proc_done,
    output logic         empty_start,
    output logic [7:0]   empty_key,
    output logic [2:0]   proc_carrier,
    output logic [2:0]   proc_beam,
    output logic [1:0]   proc_shift,
    output logic         proc_eop,
    output logic [31:0]  proc_rssi,
    output logic         res_valid,
    input  logic         res_ready,
    output logic [4:0]   res_entry,
    output logic [9:0]   res_pci,
    output logic [27:0]  res_sss,
    output logic [28:0]  res_dmrs,
    output logic [28:0]  res_in,

    // pass control to the lanes, the reduction and the generator
    output logic         read_valid,
    output logic [5:0]   read_group,
    output logic         read_half,
    output logic         shift_valid,
    output logic         pass_cancel,
    output logic         pass_correlate,
    output logic         pass_dmrs,
    output logic [9:0]   stream_pci,
    output logic [2:0]   stream_beam,

    // energies of the last pass
    input  logic [27:0]  e_sss,
    input  logic [28:0]  e_dmrs,
    input  logic [28:0]  e_in
);

    // ==================================================================
    // Halves
    // ==================================================================

    // bit 2 is set while the half is in use, so the status comes straight
    // from a register
    typedef enum logic [2:0] {
        HALF_FREE  = 3'b000,
        HALF_FILL  = 3'b101,
        HALF_READY = 3'b110,
        HALF_BUSY  = 3'b111
    } half_state_t;

    half_state_t half_state [2];
    logic        fill_half;
    logic        next_half;
    logic [2:0]  half_carrier [2];
    logic [2:0]  half_beam [2];
    logic [1:0]  half_shift [2];
    logic        half_eop [2];
    logic [31:0] half_rssi [2];
    logic [1:0]  sorted;
    logic [5:0]  cell_count [2];

    // processing engine events, defined below
    logic        run_begin;
    logic        run_end;
    logic        proc_half;
    logic        ready_to_run;
    logic        empty_release;

    always_ff @(posedge clk) begin
        if (rst) begin
            half_state[0] <= HALF_FREE;
            half_state[1] <= HALF_FREE;
            fill_half     <= 1'b0;
            next_half     <= 1'b0;
        end else begin
            if (cap_start) begin
                half_state[cap_half] <= HALF_FILL;
                fill_half            <= cap_half;
            end
            if (cap_done) begin
                half_state[fill_half] <= HALF_READY;
                if (half_state[!fill_half] != HALF_READY) begin
                    next_half <= fill_half;
                end
            end
            if (cap_abort) begin
                half_state[fill_half] <= HALF_FREE;
            end
            if (run_begin) begin
                half_state[next_half] <= HALF_BUSY;
                next_half             <= !next_half;
            end
            if (empty_release) begin
                half_state[next_half] <= HALF_FREE;
                next_half             <= !next_half;
            end
            if (run_end) begin
                half_state[proc_half] <= HALF_FREE;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (cap_start) begin
            half_carrier[cap_half] <= cap_carrier;
            half_beam[cap_half]    <= cap_beam;
            half_shift[cap_half]   <= cap_shift;
            half_eop[cap_half]     <= cap_eop;
        end
        if (cap_done) begin
            half_rssi[fill_half] <= cap_rssi;
        end
    end

    for (genvar h = 0; h < 2; h++) begin : g_half_status
        assign half_free[h]      = !half_state[h][2];
        assign stat_half_busy[h] = half_state[h][2];
    end

    // ==================================================================
    // Cell-list SRAM port
    // ==================================================================

    typedef enum logic [1:0] {
        ACCESS_NONE   = 2'd0,
        ACCESS_SCAN   = 2'd1,
        ACCESS_READ   = 2'd2,
        ACCESS_COMMIT = 2'd3
    } access_t;

    logic        sram_ce;
    logic        sram_we;
    logic [4:0]  sram_addr;
    logic [45:0] sram_wdata;
    // bit 18 is replaced by the valid flag
    /* verilator lint_off UNUSEDSIGNAL */
    logic [45:0] sram_rdata;
    /* verilator lint_on UNUSEDSIGNAL */
    access_t     access_a;
    access_t     access_b;
    logic        flag_b;
    logic [31:0] entry_valid;
    logic        write_busy;
    logic        read_busy;
    logic        scan_req;
    logic        scan_grant;
    logic        take_commit;
    logic        take_read;
    logic [4:0]  scan_entry;

    ncm_sram_cell_list u_cell_list (
        .clk     (clk),
        .ce_in   (sram_ce),
        .we_in   (sram_we),
        .addr_in (sram_addr),
        .wd_in   (sram_wdata),
        .rd_out  (sram_rdata)
    );

    // a request stays high until the cycle after its acknowledge
    assign take_commit = cl_wr_req & ~write_busy;
    assign take_read   = cl_rd_req & ~read_busy & ~take_commit;
    assign scan_grant  = scan_req & ~take_commit & ~take_read;

    always_ff @(posedge clk) begin
        if (rst) begin
            sram_ce    <= 1'b0;
            sram_we    <= 1'b0;
            access_a   <= ACCESS_NONE;
            access_b   <= ACCESS_NONE;
            write_busy <= 1'b0;
            read_busy  <= 1'b0;
        end else begin
            sram_ce  <= take_commit | take_read | scan_grant;
            sram_we  <= take_commit;
            access_a <= take_commit ? ACCESS_COMMIT
                      : take_read   ? ACCESS_READ
                      : scan_grant  ? ACCESS_SCAN
                      : ACCESS_NONE;
            access_b <= access_a;
            if (take_commit) begin
                write_busy <= 1'b1;
            end else if (!cl_wr_req) begin
                write_busy <= 1'b0;
            end
            if (take_read) begin
                read_busy <= 1'b1;
            end else if (!cl_rd_req) begin
                read_busy <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (take_commit) begin
            sram_addr  <= cl_wr_entry;
            sram_wdata <= cl_wr_data;
        end else if (take_read) begin
            sram_addr <= cl_rd_entry;
        end else if (scan_grant) begin
            sram_addr <= scan_entry;
        end
    end

    // the flag is sampled at the edge at which the macro reads
    always_ff @(posedge clk) begin
        flag_b <= entry_valid[sram_addr];
    end

    logic       commit_now;
    logic [4:0] commit_entry;

    assign commit_now   = access_a == ACCESS_COMMIT;
    assign commit_entry = sram_addr;

    always_ff @(posedge clk) begin
        if (rst) begin
            entry_valid <= '0;
            cl_wr_ack   <= 1'b0;
            cl_clear    <= 1'b0;
            cl_rd_ack   <= 1'b0;
        end else begin
            if (commit_now) begin
                entry_valid[commit_entry] <= sram_wdata[18];
            end
            cl_wr_ack <= commit_now;
            cl_clear  <= commit_now;
            cl_rd_ack <= access_b == ACCESS_READ;
        end
    end

    always_ff @(posedge clk) begin
        if (commit_now) begin
            cl_clear_entry <= commit_entry;
        end
        if (access_b == ACCESS_READ) begin
            cl_rd_data <= {sram_rdata[45:19], flag_b, sram_rdata[17:0]};
        end
    end

    // ==================================================================
    // Cell set and order
    // ==================================================================

    typedef enum logic [2:0] {
        SORT_IDLE   = 3'd0,
        SORT_READ   = 3'd1,
        SORT_WAIT   = 3'd2,
        SORT_ORDER  = 3'd3,
        SORT_ANSWER = 3'd4,
        SORT_INSERT = 3'd5
    } sort_state_t;

    sort_state_t sort_state;
    logic        sort_half;
    logic [1:0]  sort_pending;
    logic        scan_sampled;
    logic        scan_data_valid;
    logic [17:0] scan_data;
    logic        scan_flag;
    logic [5:0]  insert_step;
    logic        scan_match;
    logic        sort_abort;
    logic        sort_cancel;

    // list entries hold {entry, PCI}; keys follow the list being sorted
    logic [14:0] list_head [2];
    logic [14:0] list_second [2];
    logic [16:0] sort_key [32];
    logic [14:0] bubble;
    logic [16:0] bubble_key;
    logic        head_wins;
    logic [14:0] emitted;
    logic [16:0] emitted_key;
    logic        insert_now;
    logic        issue_now;

    assign scan_req   = sort_state == SORT_READ;
    logic [1:0] sort_startable;
    logic       sort_live;

    // A start on the half of a running sort means that sort belongs to a
    // capture already discarded, so it ends like an abort and the new
    // capture's pending sort reads the set again from entry 0.
    assign sort_abort = sort_state != SORT_IDLE
                      && ((cap_abort && sort_half == fill_half) || (cap_start && sort_half == cap_half));

    // A sort that was ended waits in SORT_ORDER or SORT_ANSWER until its
    // order read is answered, with the half and entry of a discarded
    // capture. Only a live sort marks the entries it has read stale, so
    // those leftovers never act for the capture that next holds its half.
    // Its other state acts on nothing: every step of an ended sort leads to
    // SORT_IDLE without an insert, and a set read granted to it is answered
    // before a new sort can wait for one, since cap_start follows cap_abort
    // by two cycles at least and no other half waits behind the fill half.
    assign sort_live = sort_state != SORT_IDLE && !sort_cancel;

    // a half aborted in this cycle is not started
    assign sort_startable = sort_pending & ~(cap_abort ? (2'b01 << fill_half) : 2'b00);
    assign scan_match = scan_flag && scan_data[12:10] == half_carrier[sort_half];
    assign insert_now = sort_state == SORT_INSERT && !sort_abort && !sort_cancel;

    always_ff @(posedge clk) begin
        if (rst) begin
            scan_data_valid <= 1'b0;
        end else begin
            scan_data_valid <= access_b == ACCESS_SCAN;
        end
    end

    always_ff @(posedge clk) begin
        if (access_b == ACCESS_SCAN) begin
            scan_data <= sram_rdata[17:0];
            scan_flag <= flag_b;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            sort_state    <= SORT_IDLE;
            sort_pending  <= '0;
            sort_cancel   <= 1'b0;
            sorted        <= '0;
            sort_half     <= 1'b0;
            scan_entry    <= '0;
            scan_sampled  <= 1'b0;
            ord_req       <= 1'b0;
            insert_step   <= '0;
            cell_count[0] <= '0;
            cell_count[1] <= '0;
        end else begin
            if (cap_start) begin
                sort_pending[cap_half] <= 1'b1;
                sorted[cap_half]       <= 1'b0;
                cell_count[cap_half]   <= '0;
            end
            if (cap_abort) begin
                sort_pending[fill_half] <= 1'b0;
            end
            if (sort_abort) begin
                sort_cancel <= 1'b1;
            end
            if (access_a == ACCESS_SCAN) begin
                scan_sampled <= 1'b1;
            end
            case (sort_state)
                SORT_IDLE: begin
                    sort_cancel <= 1'b0;
                    if (sort_startable != 2'b00) begin
                        sort_half  <= !sort_startable[0];
                        scan_entry <= '0;
                        sort_state <= SORT_READ;
                        sort_pending[!sort_startable[0]] <= 1'b0;
                    end
                end
                SORT_READ: begin
                    if (sort_abort || sort_cancel) begin
                        sort_state <= SORT_IDLE;
                    end else if (scan_grant) begin
                        scan_sampled <= 1'b0;
                        sort_state   <= SORT_WAIT;
                    end
                end
                SORT_WAIT: begin
                    if (sort_abort || sort_cancel) begin
                        sort_state <= SORT_IDLE;
                    end else if (scan_data_valid) begin
                        if (scan_match) begin
                            ord_req    <= 1'b1;
                            sort_state <= SORT_ORDER;
                        end else if (scan_entry == 5'd31) begin
                            sorted[sort_half] <= 1'b1;
                            sort_state        <= SORT_IDLE;
                        end else begin
                            scan_entry <= scan_entry + 5'd1;
                            sort_state <= SORT_READ;
                        end
                    end
                end
                // a granted order read is answered even after an abort
                SORT_ORDER: begin
                    if (ord_gnt) begin
                        ord_req    <= 1'b0;
                        sort_state <= SORT_ANSWER;
                    end
                end
                SORT_ANSWER: begin
                    if (ord_valid) begin
                        insert_step <= '0;
                        sort_state  <= (sort_abort || sort_cancel) ? SORT_IDLE : SORT_INSERT;
                    end
                end
                default: begin
                    insert_step <= insert_step + 6'd1;
                    if (sort_abort || sort_cancel) begin
                        sort_state <= SORT_IDLE;
                    end else if (insert_step == cell_count[sort_half]) begin
                        cell_count[sort_half] <= cell_count[sort_half] + 6'd1;
                        if (scan_entry == 5'd31) begin
                            sorted[sort_half] <= 1'b1;
                            sort_state        <= SORT_IDLE;
                        end else begin
                            scan_entry <= scan_entry + 5'd1;
                            sort_state <= SORT_READ;
                        end
                    end
                end
            endcase
        end
    end

    always_ff @(posedge clk) begin
        if (access_a == ACCESS_SCAN) begin
            ord_addr <= {scan_entry, half_beam[sort_half]};
        end
    end

    // bubble insertion: the new cell passes every cell of a larger or equal
    // key; once it is placed, the displaced cells follow in their order
    logic bubble_new;

    assign head_wins   = bubble_new && (insert_step != cell_count[sort_half])
                       && (sort_key[0] >= bubble_key);
    assign emitted     = head_wins ? list_head[sort_half] : bubble;
    assign emitted_key = head_wins ? sort_key[0] : bubble_key;

    always_ff @(posedge clk) begin
        if (sort_state == SORT_ANSWER && ord_valid) begin
            bubble_new <= 1'b1;
            bubble     <= {scan_entry, scan_data[9:0]};
            bubble_key <= ord_fvalid ? {1'b1, ~ord_rsrp[15], ord_rsrp[14:0]}
                                     : {12'b0, 5'd31 - scan_data[17:13]};
        end else if (insert_now && !head_wins) begin
            bubble_new <= 1'b0;
            bubble     <= list_head[sort_half];
            bubble_key <= sort_key[0];
        end
    end

    logic       key_clk;
    logic [1:0] list_clk;

    ncm_clock_gate u_key_gate (
        .clk     (clk),
        .enable  (insert_now),
        .scan_en (scan_en),
        .gclk    (key_clk)
    );

    always_ff @(posedge key_clk) begin
        for (int m = 0; m < 32; m++) begin
            if (6'(m) < cell_count[sort_half]) begin
                sort_key[m] <= sort_key[(m + 1) % 32];
            end else if (6'(m) == cell_count[sort_half]) begin
                sort_key[m] <= emitted_key;
            end
        end
    end

    for (genvar h = 0; h < 2; h++) begin : g_list
        logic        inserting;
        logic        issuing;
        logic [14:0] cell_list [32];

        assign inserting      = insert_now && sort_half == 1'(h);
        assign issuing        = issue_now && proc_half == 1'(h);
        assign list_head[h]   = cell_list[0];
        assign list_second[h] = cell_list[1];

        ncm_clock_gate u_list_gate (
            .clk     (clk),
            .enable  (inserting | issuing),
            .scan_en (scan_en),
            .gclk    (list_clk[h])
        );

        always_ff @(posedge list_clk[h]) begin
            for (int m = 0; m < 32; m++) begin
                if (issuing || 6'(m) < cell_count[h]) begin
                    cell_list[m] <= cell_list[(m + 1) % 32];
                end else if (6'(m) == cell_count[h]) begin
                    cell_list[m] <= emitted;
                end
            end
        end
    end

    // ==================================================================
    // Stale entries
    // ==================================================================

    // an entry is stale in a capture once its cell set holds the read value
    logic [31:0] stale [2];

    always_ff @(posedge clk) begin
        for (int h = 0; h < 2; h++) begin
            if (cap_start && cap_half == 1'(h)) begin
                stale[h] <= '0;
            end else if (commit_now) begin
                if (sorted[h]) begin
                    stale[h][commit_entry] <= 1'b1;
                end else if (sort_live && sort_half == 1'(h)) begin
                    if (commit_entry < scan_entry || (commit_entry == scan_entry && scan_sampled
                                                      && sort_state != SORT_READ)) begin
                        stale[h][commit_entry] <= 1'b1;
                    end
                end
            end
        end
    end

    // ==================================================================
    // Processing engine
    // ==================================================================

    typedef enum logic [2:0] {
        RUN_IDLE    = 3'd0,
        RUN_PREFILL = 3'd2,
        RUN_SETUP   = 3'd3,
        RUN_PASS    = 3'd4
    } run_state_t;

    run_state_t  run_state;
    logic [5:0]  pass_cycle;
    logic [5:0]  pass_number;
    logic [5:0]  cells;
    logic [2:0]  setup_wait;
    logic [14:0] current_cell;
    logic [14:0] previous_cell;
    logic        current_measured;
    logic        previous_measured;
    logic        detected;
    logic        ref_ready;
    logic        ref_half;
    logic        ref_target;
    logic        target_half;
    logic        prefill_half;
    logic        prefill_wanted;
    logic [1:0]  pending;
    logic        push_result;
    logic        pass_go;
    logic        last_pass;
    logic        in_pass;
    logic        prefill_go;
    logic        setup_go;

    assign in_pass      = run_state == RUN_PASS;
    assign ready_to_run = run_state == RUN_IDLE && half_state[next_half] == HALF_READY
                        && sorted[next_half] && pending == 2'd0
                        && cell_count[next_half] != 6'd0 && ref_ready && ref_half == next_half;
    assign run_begin    = ready_to_run;

    // A capture without cells frees its half once it is next in line,
    // also while the other half is processed. It waits out a closing pass
    // that ends in the same cycle, so the done count sees one event a cycle.
    assign empty_release = half_state[next_half] == HALF_READY && sorted[next_half]
                         && cell_count[next_half] == 6'd0 && !run_end;

    // the first reference of the next capture is made ahead, during its fill
    // when the engine is idle
    assign prefill_half   = half_state[next_half] == HALF_READY ? next_half : fill_half;
    assign prefill_wanted = run_state == RUN_IDLE && !ready_to_run && sorted[prefill_half]
                          && cell_count[prefill_half] != 6'd0
                          && (half_state[prefill_half] == HALF_FILL || half_state[prefill_half] == HALF_READY)
                          && !(cap_abort && fill_half == prefill_half)
                          && !(ref_ready && ref_half == prefill_half);
    assign last_pass  = pass_number == cells + 6'd1;
    assign run_end    = in_pass && pass_cycle == 6'd41 && last_pass;
    assign prefill_go = run_state == RUN_PREFILL && !shift_valid && setup_wait == 3'd3;
    assign setup_go   = run_state == RUN_SETUP && setup_wait == 3'd3;

    // a pass starts only while at most one result waits, so its own fits
    assign push_result = in_pass && pass_cycle == 6'd41 && pass_number >= 6'd2 && previous_measured
                       && !stale[proc_half][previous_cell[14:10]];
    assign pass_go   = in_pass && pass_cycle == 6'd44 && !last_pass && pending != 2'd2;
    assign issue_now = in_pass && pass_cycle == 6'd45 && pass_number < cells;

    always_ff @(posedge clk) begin
        if (rst) begin
            run_state   <= RUN_IDLE;
            proc_half   <= 1'b0;
            pass_cycle  <= '0;
            pass_number <= '0;
            setup_wait  <= '0;
            ref_ready   <= 1'b0;
            ref_half    <= 1'b0;
            proc_start  <= 1'b0;
            proc_done   <= 1'b0;
        end else begin
            proc_start <= run_begin;
            proc_done  <= run_end | empty_release;
            if ((cap_start && cap_half == ref_half) || (cap_abort && fill_half == ref_half)) begin
                ref_ready <= 1'b0;
            end
            case (run_state)
                RUN_IDLE: begin
                    setup_wait <= '0;
                    if (ready_to_run) begin
                        proc_half <= next_half;
                        run_state <= RUN_SETUP;
                    end else if (prefill_wanted) begin
                        run_state <= RUN_PREFILL;
                    end
                end
                // the first reference alone, without lane reads
                RUN_PREFILL: begin
                    if (!shift_valid) begin
                        setup_wait <= setup_wait + 3'd1;
                    end
                    if (shift_valid && read_group == 6'd33) begin
                        ref_ready <= ref_target;
                        ref_half  <= target_half;
                        run_state <= RUN_IDLE;
                    end
                end
                RUN_SETUP: begin
                    setup_wait <= setup_wait + 3'd1;
                    if (setup_go) begin
                        ref_ready   <= 1'b0;
                        pass_number <= 6'd0;
                        pass_cycle  <= 6'd45;
                        run_state   <= RUN_PASS;
                    end
                end
                default: begin
                    // the closing pass ends once the I+N of the last cell is known
                    if (run_end) begin
                        run_state <= RUN_IDLE;
                    end
                    if (pass_cycle == 6'd45) begin
                        pass_cycle  <= '0;
                        pass_number <= pass_number + 6'd1;
                    end else if (pass_cycle != 6'd44 || pass_go) begin
                        pass_cycle <= pass_cycle + 6'd1;
                    end
                    // the closing pass streams the next capture's first cell
                    if (run_end) begin
                        ref_ready <= ref_target;
                        ref_half  <= target_half;
                    end
                end
            endcase
        end
    end

    // ==================================================================
    // Pass broadcast
    // ==================================================================

    always_ff @(posedge clk) begin
        if (rst) begin
            read_valid  <= 1'b0;
            shift_valid <= 1'b0;
            read_group  <= '0;
        end else begin
            if (prefill_go) begin
                shift_valid <= 1'b1;
                read_group  <= '0;
            end else if (setup_go || pass_go) begin
                shift_valid <= 1'b1;
                read_valid  <= 1'b1;
                read_group  <= '0;
            end else if (shift_valid && read_group != 6'd33) begin
                read_group <= read_group + 6'd1;
            end else begin
                shift_valid <= 1'b0;
                read_valid  <= 1'b0;
            end
        end
    end

    // write-back loads the bank write registers three cycles after a read
    logic [1:0] read_delay;

    always_ff @(posedge clk) begin
        if (rst) begin
            read_delay <= '0;
            bank_free  <= 1'b1;
        end else begin
            read_delay <= {read_delay[0], read_valid};
            bank_free  <= !read_delay[1];
        end
    end

    // ==================================================================
    // Cells of the pass
    // ==================================================================

    logic [14:0] head_cell;
    logic [9:0]  second_pci;
    logic [9:0]  other_pci;

    assign head_cell  = list_head[proc_half];
    assign second_pci = list_second[proc_half][9:0];
    assign other_pci  = list_head[!proc_half][9:0];

    // a capture without cells takes its pending period end at release
    always_ff @(posedge clk) begin
        if (rst) begin
            empty_start <= 1'b0;
        end else begin
            empty_start <= empty_release;
        end
    end

    always_ff @(posedge clk) begin
        if (empty_release) begin
            empty_key <= {half_carrier[next_half], half_beam[next_half], half_shift[next_half]};
        end
    end

    always_ff @(posedge clk) begin
        if (ready_to_run) begin
            cells        <= cell_count[next_half];
            read_half    <= next_half;
            proc_carrier <= half_carrier[next_half];
            proc_beam    <= half_beam[next_half];
            proc_shift   <= half_shift[next_half];
            proc_eop     <= half_eop[next_half];
            proc_rssi    <= half_rssi[next_half];
        end
    end

    // the generator takes the cell of each stream three cycles ahead
    always_ff @(posedge clk) begin
        if (ready_to_run) begin
            stream_beam <= half_beam[next_half];
        end else if (prefill_wanted) begin
            stream_pci  <= list_head[prefill_half][9:0];
            stream_beam <= half_beam[prefill_half];
        end else if (run_state == RUN_SETUP && setup_wait == 3'd0) begin
            stream_pci <= second_pci;
        end else if (in_pass && pass_cycle == 6'd36) begin
            if (pass_number == cells) begin
                stream_pci  <= other_pci;
                stream_beam <= half_beam[!proc_half];
            end else begin
                stream_pci <= second_pci;
            end
        end
    end

    // the stream in flight carries the first cell of the capture in target_half
    always_ff @(posedge clk) begin
        if (rst) begin
            ref_target  <= 1'b0;
            target_half <= 1'b0;
        end else if (prefill_wanted) begin
            ref_target  <= 1'b1;
            target_half <= prefill_half;
        end else if (in_pass && pass_cycle == 6'd36 && pass_number == cells) begin
            ref_target  <= sorted[!proc_half]
                         && cell_count[!proc_half] != 6'd0
                         && (half_state[!proc_half] == HALF_FILL || half_state[!proc_half] == HALF_READY)
                         && !(cap_abort && fill_half == !proc_half);
            target_half <= !proc_half;
        end else if ((cap_start && cap_half == target_half) || (cap_abort && fill_half == target_half)) begin
            ref_target <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (in_pass && pass_cycle == 6'd45) begin
            current_cell      <= head_cell;
            current_measured  <= head_cell[1:0] == proc_shift;
            previous_cell     <= current_cell;
            previous_measured <= current_measured;
        end
    end

    // pass flags change at the start of each pass
    always_ff @(posedge clk) begin
        if (rst) begin
            pass_cancel    <= 1'b0;
            pass_correlate <= 1'b0;
            pass_dmrs      <= 1'b0;
        end else if (in_pass && pass_cycle == 6'd45) begin
            pass_cancel    <= pass_number != 6'd0 && detected;
            pass_correlate <= pass_number < cells;
            pass_dmrs      <= head_cell[1:0] == proc_shift;
        end
    end

    // ==================================================================
    // Cancel decision and results
    // ==================================================================

    logic [27:0] held_sss;
    logic [28:0] held_dmrs;

    always_ff @(posedge clk) begin
        if (in_pass && pass_cycle == 6'd43) begin
            detected  <= 33'(e_sss) + 33'(e_dmrs) >= 33'(det_threshold);
            held_sss  <= e_sss;
            held_dmrs <= e_dmrs;
        end
    end

    // Two result slots, the output register and one behind it. A commit
    // drops a waiting result of its entry, and the accumulator refuses one
    // in the cycle of the commit, so the front slot leaves either way.
    logic        spare_valid;
    logic [4:0]  spare_entry;
    logic [9:0]  spare_pci;
    logic [27:0] spare_sss;
    logic [28:0] spare_dmrs;
    logic [28:0] spare_in;
    logic        front_stale;
    logic        spare_live;
    logic        leave;
    logic [1:0]  queued;

    assign front_stale = cl_clear && res_entry == cl_clear_entry;
    assign spare_live  = spare_valid && !(cl_clear && spare_entry == cl_clear_entry);
    assign leave       = res_valid && (res_ready || front_stale);
    assign queued      = 2'(res_valid && !leave) + 2'(spare_live) + 2'(push_result);
    assign pending     = 2'(res_valid) + 2'(spare_valid);

    always_ff @(posedge clk) begin
        if (rst) begin
            res_valid   <= 1'b0;
            spare_valid <= 1'b0;
        end else begin
            res_valid   <= queued != 2'd0;
            spare_valid <= queued >= 2'd2;
        end
    end

    always_ff @(posedge clk) begin
        if (leave && spare_live) begin
            res_entry <= spare_entry;
            res_pci   <= spare_pci;
            res_sss   <= spare_sss;
            res_dmrs  <= spare_dmrs;
            res_in    <= spare_in;
        end else if (push_result && (!res_valid || leave)) begin
            res_entry <= previous_cell[14:10];
            res_pci   <= previous_cell[9:0];
            res_sss   <= held_sss;
            res_dmrs  <= held_dmrs;
            res_in    <= e_in;
        end
        if (push_result && res_valid && (!leave || spare_live)) begin
            spare_entry <= previous_cell[14:10];
            spare_pci   <= previous_cell[9:0];
            spare_sss   <= held_sss;
            spare_dmrs  <= held_dmrs;
            spare_in    <= e_in;
        end
    end

    // a result never meets a full queue, and a half is claimed only while free;
    // off until the reset is known, since the state is unknown before it
    assert property (@(posedge clk) disable iff (rst !== 1'b0) !(push_result && spare_live && !leave));
    assert property (@(posedge clk) disable iff (rst !== 1'b0) !(cap_start && !half_free[cap_half]));

    // ==================================================================
    // Status
    // ==================================================================

    logic [15:0] loop_cycles;
    logic [15:0] capture_cycles;
    logic        first_read;

    assign first_read = in_pass && pass_cycle == 6'd0;

    always_ff @(posedge clk) begin
        if (rst) begin
            loop_cycles       <= '0;
            capture_cycles    <= '0;
            stat_max_loop     <= '0;
            stat_last_capture <= '0;
        end else begin
            if (first_read) begin
                loop_cycles <= 16'd1;
            end else if (loop_cycles != 16'hFFFF) begin
                loop_cycles <= loop_cycles + 16'd1;
            end
            if (first_read && pass_number == 6'd1) begin
                capture_cycles <= 16'd1;
            end else if (capture_cycles != 16'hFFFF) begin
                capture_cycles <= capture_cycles + 16'd1;
            end
            if (max_loop_clear) begin
                stat_max_loop <= '0;
            end else if (first_read && pass_number != 6'd1 && loop_cycles > stat_max_loop) begin
                stat_max_loop <= loop_cycles;
            end
            if (run_end) begin
                stat_last_capture <= (capture_cycles == 16'hFFFF) ? 16'hFFFF : capture_cycles + 16'd1;
            end
        end
    end

endmodule
