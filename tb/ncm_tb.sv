// ======================================================================
// ncm_tb.sv  Self-checking testbench of rochlitz_ncm
// ======================================================================

`timescale 1ns/1ps

module ncm_tb;

    // ==================================================================
    // Limits
    // ==================================================================

    localparam int  ERROR_LIMIT    = 10;
    localparam int  STALL_CYCLES   = 40000;      // clk cycles without progress
    localparam int  RUN_CYCLES     = 4000000;    // clk cycles of a whole run
    localparam int  DRAIN_CYCLES   = 30000;      // clk cycles for one drain
    localparam int  REG_TIMEOUT    = 2000;       // ctrl_clk cycles for one phase of an access
    localparam int  QUIET_CYCLES   = 200;        // clk cycles watched after the last command
    localparam real CTRL_PERIOD_NS = 4.0;
    localparam real CTRL_OFFSET_NS = 1.317;

    localparam logic [11:0] ADDR_STATUS           = 12'h00C;
    localparam logic [11:0] ADDR_CAPTURES_DROPPED = 12'h014;
    localparam logic [11:0] ADDR_MAX_LOOP_CYCLES  = 12'h01C;
    localparam logic [11:0] ADDR_LAST_CAPTURE     = 12'h020;

    // ==================================================================
    // Ports
    // ==================================================================

    logic        clk        = 1'b0;
    logic        ctrl_clk   = 1'b0;
    logic        rst_n      = 1'b0;
    logic        ctrl_rst_n = 1'b0;

    logic        re_valid   = 1'b0;
    logic [63:0] re_data    = '0;
    logic [15:0] re_tag     = '0;
    wire         re_ready;

    wire         rpt_valid;
    wire  [63:0] rpt_data;
    logic        rpt_ready  = 1'b1;

    wire         rssi_valid;
    wire  [31:0] rssi_data;

    logic        reg_req    = 1'b0;
    logic        reg_we     = 1'b0;
    logic [11:0] reg_addr   = '0;
    logic [31:0] reg_wdata  = '0;
    wire         reg_ack;
    wire  [31:0] reg_rdata;

    wire  [8:0]  scan_out;

    rochlitz_ncm dut (
        .clk        (clk),
        .ctrl_clk   (ctrl_clk),
        .rst_n      (rst_n),
        .ctrl_rst_n (ctrl_rst_n),
        .scan_en    (1'b0),
        .scan_in    (9'd0),
        .scan_out   (scan_out),
        .re_valid   (re_valid),
        .re_data    (re_data),
        .re_tag     (re_tag),
        .re_ready   (re_ready),
        .rpt_valid  (rpt_valid),
        .rpt_data   (rpt_data),
        .rpt_ready  (rpt_ready),
        .rssi_valid (rssi_valid),
        .rssi_data  (rssi_data),
        .reg_req    (reg_req),
        .reg_we     (reg_we),
        .reg_addr   (reg_addr),
        .reg_wdata  (reg_wdata),
        .reg_ack    (reg_ack),
        .reg_rdata  (reg_rdata)
    );

    int check_errors;
    int rssi_latency_max;
    int rssi_words;

    ncm_port_checks u_checks (
        .clk              (clk),
        .ctrl_clk         (ctrl_clk),
        .rst_n            (rst_n),
        .ctrl_rst_n       (ctrl_rst_n),
        .re_valid         (re_valid),
        .re_data          (re_data),
        .re_tag           (re_tag),
        .re_ready         (re_ready),
        .rpt_valid        (rpt_valid),
        .rpt_data         (rpt_data),
        .rpt_ready        (rpt_ready),
        .rssi_valid       (rssi_valid),
        .reg_req          (reg_req),
        .reg_ack          (reg_ack),
        .reg_rdata        (reg_rdata),
        .errors           (check_errors),
        .rssi_latency_max (rssi_latency_max),
        .rssi_words       (rssi_words)
    );

    // ==================================================================
    // Clocks
    // ==================================================================

    // The bench drives every input on a falling edge and samples every
    // output on a rising edge, so no simulator can order a drive and a
    // capture differently.
    real period_ns = 0.941;

    initial begin
        real high_ns;
        real low_ns;
        if (!$value$plusargs("period_ns=%f", period_ns))
            period_ns = 0.941;
        high_ns = $floor(period_ns * 500.0) / 1000.0;
        low_ns  = period_ns - high_ns;
        forever begin
            #(low_ns)  clk = 1'b1;
            #(high_ns) clk = 1'b0;
        end
    end

    initial begin
        #(CTRL_OFFSET_NS);
        forever begin
            ctrl_clk = 1'b1;
            #(CTRL_PERIOD_NS / 2.0);
            ctrl_clk = 1'b0;
            #(CTRL_PERIOD_NS / 2.0);
        end
    end

    // ==================================================================
    // Verdict
    // ==================================================================

    string test_name   = "";
    int    error_count = 0;
    bit    finished    = 1'b0;
    int    current_line = 0;

    task automatic fail(input string text);
        error_count = error_count + 1;
        $display("ERROR %0.3f ns: %s", $realtime, text);
        if (error_count + check_errors >= ERROR_LIMIT)
            finish_run();
    endtask

    task automatic finish_run();
        int total;
        if (finished)
            return;
        finished = 1'b1;
        total = error_count + check_errors;
        if (rssi_latency_max >= 0)
            $display("FIGURE rssi_latency %0d", rssi_latency_max);
        if (total == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL: %0d check(s) failed in test %s, stopped at case line %0d",
                     total, test_name, current_line);
            $error("test %s failed", test_name);
        end
        $finish;
    endtask

    // ==================================================================
    // Case file
    // ==================================================================

    localparam int OP_WR        = 1;
    localparam int OP_RD        = 2;
    localparam int OP_WRBG      = 3;
    localparam int OP_HDR       = 4;
    localparam int OP_RE        = 5;
    localparam int OP_BEAT      = 6;
    localparam int OP_IDLE      = 7;
    localparam int OP_PACE      = 8;
    localparam int OP_RPT       = 9;
    localparam int OP_RSSI      = 10;
    localparam int OP_DRAIN     = 11;
    localparam int OP_CORERESET = 12;
    localparam int OP_CTRLRESET = 13;
    localparam int OP_READY     = 14;
    localparam int OP_ACKRESET  = 15;
    localparam int OP_RDRANGE   = 16;

    typedef struct packed {
        logic [31:0] op;
        logic [63:0] a;
        logic [63:0] b;
        logic [63:0] c;
        logic [31:0] line;
    } command_t;

    typedef struct packed {
        logic [63:0] data;
        logic [31:0] line;
        logic [31:0] segment;
    } expect_t;

    command_t commands[$];
    string    ready_patterns[$];
    expect_t  rpt_expect[$];
    expect_t  rssi_expect[$];

    function automatic bit is_space(input byte character);
        return character == 8'h20 || character == 8'h09 || character == 8'h0D || character == 8'h0A;
    endfunction

    task automatic split_words(input string text, output string words[$]);
        int start;
        words.delete();
        start = -1;
        for (int i = 0; i <= text.len(); i++) begin
            if (i == text.len() || is_space(text[i])) begin
                if (start >= 0)
                    words.push_back(text.substr(start, i - 1));
                start = -1;
            end else if (start < 0) begin
                start = i;
            end
        end
    endtask

    // hexadecimal field of at most width bits
    function automatic bit parse_hex(input string word, input int width, output logic [63:0] value);
        value = '0;
        if (word.len() == 0 || word.len() > 16)
            return 1'b0;
        for (int i = 0; i < word.len(); i++) begin
            byte character;
            logic [3:0] nibble;
            character = word[i];
            if (character >= "0" && character <= "9")
                nibble = 4'(character - "0");
            else if (character >= "a" && character <= "f")
                nibble = 4'(character - "a" + 10);
            else if (character >= "A" && character <= "F")
                nibble = 4'(character - "A" + 10);
            else
                return 1'b0;
            value = {value[59:0], nibble};
        end
        return width >= 64 || (value >> width) == 0;
    endfunction

    function automatic bit valid_pattern(input string word);
        if (word == "r")
            return 1'b1;
        if (word.len() == 0)
            return 1'b0;
        for (int i = 0; i < word.len(); i++)
            if (word[i] != "0" && word[i] != "1")
                return 1'b0;
        return 1'b1;
    endfunction

    // The expected beats and words are read ahead, so an rpt or rssi line
    // may stand before or after the traffic that causes it. Each core reset
    // starts a new segment, and what a segment has not received when its
    // reset ends is forgotten.
    task automatic load_case(input string path, output bit ok);
        int       file;
        int       line_number;
        int       segment;
        string    text;
        string    words[$];
        command_t command;
        expect_t  expected;
        int       fields;
        int       widths[3];
        bit       good;

        ok = 1'b0;
        file = $fopen(path, "r");
        if (file == 0) begin
            fail($sformatf("case file %s cannot be opened", path));
            return;
        end
        line_number = 0;
        segment = 0;
        while (1) begin
            text = "";
            if ($fgets(text, file) == 0)
                break;
            line_number = line_number + 1;
            split_words(text, words);
            if (words.size() == 0 || words[0].substr(0, 0) == "#")
                continue;

            command = '0;
            command.line = line_number;
            widths = '{64, 64, 64};
            case (words[0])
                "wr":        begin command.op = OP_WR;        fields = 2; widths = '{12, 32, 0};  end
                "rd":        begin command.op = OP_RD;        fields = 3; widths = '{12, 32, 32}; end
                "rdrange":   begin command.op = OP_RDRANGE;   fields = 3; widths = '{12, 16, 16}; end
                "wrbg":      begin command.op = OP_WRBG;      fields = 2; widths = '{12, 32, 0};  end
                "hdr":       begin command.op = OP_HDR;       fields = 1; end
                "re":        begin command.op = OP_RE;        fields = 1; end
                "beat":      begin command.op = OP_BEAT;      fields = 2; widths = '{16, 64, 0};  end
                "idle":      begin command.op = OP_IDLE;      fields = 1; widths = '{32, 0, 0};   end
                "pace":      begin command.op = OP_PACE;      fields = 1; widths = '{32, 0, 0};   end
                "rpt":       begin command.op = OP_RPT;       fields = 1; end
                "rssi":      begin command.op = OP_RSSI;      fields = 1; widths = '{32, 0, 0};   end
                "drain":     begin command.op = OP_DRAIN;     fields = 0; end
                "corereset": begin command.op = OP_CORERESET; fields = 1; widths = '{32, 0, 0};   end
                "ctrlreset": begin command.op = OP_CTRLRESET; fields = 1; widths = '{32, 0, 0};   end
                "ackreset":  begin command.op = OP_ACKRESET;  fields = 1; widths = '{32, 0, 0};   end
                "ready":     begin command.op = OP_READY;     fields = 1; end
                default:     begin command.op = 0;            fields = 0; end
            endcase

            good = command.op != 0 && words.size() == fields + 1;
            if (good && command.op == OP_READY) begin
                good = valid_pattern(words[1]);
                command.a = ready_patterns.size();
                ready_patterns.push_back(words[1]);
            end else if (good) begin
                if (fields >= 1) good = good && parse_hex(words[1], widths[0], command.a);
                if (fields >= 2) good = good && parse_hex(words[2], widths[1], command.b);
                if (fields >= 3) good = good && parse_hex(words[3], widths[2], command.c);
            end
            if (good && (command.op == OP_CORERESET || command.op == OP_CTRLRESET || command.op == OP_ACKRESET) && command.a == 0)
                good = 1'b0;
            if (!good) begin
                fail($sformatf("%s line %0d cannot be read: %s", path, line_number, text));
                $fclose(file);
                return;
            end

            expected.data    = command.a;
            expected.line    = line_number;
            expected.segment = segment;
            if (command.op == OP_RPT)
                rpt_expect.push_back(expected);
            else if (command.op == OP_RSSI)
                rssi_expect.push_back(expected);
            else
                commands.push_back(command);
            if (command.op == OP_CORERESET)
                segment = segment + 1;
        end
        $fclose(file);
        ok = 1'b1;
    endtask

    // ==================================================================
    // Monitor, scoreboards and watchdog
    // ==================================================================

    longint clk_edge          = 0;
    longint progress_edge     = 0;
    longint header_edge       = 0;
    bit     header_seen       = 1'b0;
    bit     re_taken          = 1'b0;
    int     segment           = 0;
    int     rpt_next          = 0;
    int     rssi_next         = 0;
    int     rpt_checked       = 0;
    int     rssi_checked      = 0;
    int     rpt_total         = 0;
    bit     outputs_defined   = 1'b0;

    always @(posedge clk) begin
        clk_edge = clk_edge + 1;
        if (clk_edge >= 4)
            outputs_defined = 1'b1;

        // RE stream
        re_taken = re_valid === 1'b1 && re_ready === 1'b1;
        if (re_taken) begin
            progress_edge = clk_edge;
            if (re_tag[15]) begin
                header_edge = clk_edge;
                header_seen = 1'b1;
            end
        end

        // report beats in order
        if (outputs_defined && rpt_valid === 1'b1 && rpt_ready === 1'b1) begin
            progress_edge = clk_edge;
            if (rpt_next < rpt_expect.size() && rpt_expect[rpt_next].segment == segment) begin
                if (rpt_data !== rpt_expect[rpt_next].data)
                    fail($sformatf("report beat %0d is %h, expected %h (case line %0d)",
                                   rpt_checked, rpt_data, rpt_expect[rpt_next].data, rpt_expect[rpt_next].line));
                rpt_next = rpt_next + 1;
            end else begin
                fail($sformatf("report beat %h not expected (beat %0d since the last core reset)",
                               rpt_data, rpt_checked));
            end
            rpt_checked = rpt_checked + 1;
            rpt_total   = rpt_total + 1;
        end

        // RSSI words in order
        if (outputs_defined && rssi_valid === 1'b1) begin
            progress_edge = clk_edge;
            if (rssi_next < rssi_expect.size() && rssi_expect[rssi_next].segment == segment) begin
                if (rssi_data !== rssi_expect[rssi_next].data[31:0])
                    fail($sformatf("RSSI word %0d is %h, expected %h (case line %0d)",
                                   rssi_checked, rssi_data, rssi_expect[rssi_next].data[31:0], rssi_expect[rssi_next].line));
                rssi_next = rssi_next + 1;
            end else begin
                fail($sformatf("RSSI word %h not expected (word %0d since the last core reset)",
                               rssi_data, rssi_checked));
            end
            rssi_checked = rssi_checked + 1;
        end

        // watchdog
        if (!finished && clk_edge - progress_edge > STALL_CYCLES) begin
            progress_edge = clk_edge;
            fail($sformatf("watchdog: nothing moved for %0d clk cycles at case line %0d", STALL_CYCLES, current_line));
            finish_run();
        end
        if (!finished && clk_edge > RUN_CYCLES) begin
            fail($sformatf("watchdog: the run exceeded %0d clk cycles at case line %0d", RUN_CYCLES, current_line));
            finish_run();
        end
        if (!finished && error_count + check_errors >= ERROR_LIMIT)
            finish_run();
    end

    // beats and words of the current segment listed up to a case line
    function automatic bit expectations_met(input int line);
        bit rpt_done;
        bit rssi_done;
        rpt_done  = rpt_next >= rpt_expect.size() || rpt_expect[rpt_next].segment != segment
                    || rpt_expect[rpt_next].line > line;
        rssi_done = rssi_next >= rssi_expect.size() || rssi_expect[rssi_next].segment != segment
                    || rssi_expect[rssi_next].line > line;
        return rpt_done && rssi_done;
    endfunction

    function automatic string missing_text();
        if (rpt_next < rpt_expect.size() && rpt_expect[rpt_next].segment == segment)
            return $sformatf("report beat %h of case line %0d has not arrived",
                             rpt_expect[rpt_next].data, rpt_expect[rpt_next].line);
        if (rssi_next < rssi_expect.size() && rssi_expect[rssi_next].segment == segment)
            return $sformatf("RSSI word %h of case line %0d has not arrived",
                             rssi_expect[rssi_next].data[31:0], rssi_expect[rssi_next].line);
        return "nothing is missing";
    endfunction

    // drop what the segment did not receive
    task automatic next_segment();
        segment = segment + 1;
        while (rpt_next < rpt_expect.size() && rpt_expect[rpt_next].segment < segment)
            rpt_next = rpt_next + 1;
        while (rssi_next < rssi_expect.size() && rssi_expect[rssi_next].segment < segment)
            rssi_next = rssi_next + 1;
        rpt_checked  = 0;
        rssi_checked = 0;
    endtask

    // ==================================================================
    // Report ready pattern
    // ==================================================================

    string       ready_pattern = "1";
    int          ready_index   = 0;
    logic [31:0] random_state  = 32'h1;

    function automatic logic [31:0] next_random(input logic [31:0] state);
        logic [31:0] value;
        value = state;
        value = value ^ (value << 13);
        value = value ^ (value >> 17);
        value = value ^ (value << 5);
        return value;
    endfunction

    always @(negedge clk) begin
        if (ready_pattern == "r") begin
            random_state = next_random(random_state);
            rpt_ready = random_state[16];
        end else begin
            if (ready_index >= ready_pattern.len())
                ready_index = 0;
            rpt_ready = ready_pattern[ready_index] == "1";
            ready_index = ready_index + 1;
        end
    end

    // ==================================================================
    // RE stream driver
    // ==================================================================

    // times of the falling edges on which the command process last woke
    realtime clk_fall_time  = -1.0;
    realtime ctrl_fall_time = -1.0;

    int         pace_cycles  = 0;
    int         frame_symbol = 1;
    int         frame_sc     = 0;
    logic [1:0] frame_shift  = 2'd0;

    task automatic clk_fall();
        @(negedge clk);
        clk_fall_time = $realtime;
    endtask

    task automatic align_clk();
        if ($realtime != clk_fall_time)
            clk_fall();
    endtask

    task automatic ctrl_fall();
        @(negedge ctrl_clk);
        ctrl_fall_time = $realtime;
    endtask

    function automatic bit kept(input int symbol, input int sc, input logic [1:0] shift);
        if (symbol == 2 && sc >= 56 && sc <= 182)
            return 1'b1;
        if (symbol == 2 && sc >= 48 && sc < 192)
            return 1'b0;
        return (sc % 4) == shift;
    endfunction

    function automatic logic [15:0] frame_tag();
        logic [15:0] tag;
        tag        = '0;
        tag[14:13] = 2'(frame_symbol);
        tag[12:5]  = 8'(frame_sc);
        tag[4]     = kept(frame_symbol, frame_sc, frame_shift);
        tag[3]     = frame_sc == 239;
        tag[2]     = frame_symbol == 3 && frame_sc == 239;
        return tag;
    endfunction

    // position after a beat, so re continues behind an explicit beat
    task automatic follow_beat(input logic [15:0] tag, input logic [63:0] data);
        if (tag[15]) begin
            frame_symbol = 1;
            frame_sc     = 0;
            frame_shift  = data[7:6];
        end else if (tag[12:5] >= 239) begin
            frame_symbol = tag[14:13] >= 3 ? 1 : int'(tag[14:13]) + 1;
            frame_sc     = 0;
        end else begin
            frame_symbol = int'(tag[14:13]);
            frame_sc     = int'(tag[12:5]) + 1;
        end
    endtask

    // Offered from a falling edge and held until a rising edge takes it.
    // re_valid stays high for a following beat, so beats go back to back.
    task automatic send_beat(input logic [15:0] tag, input logic [63:0] data);
        align_clk();
        if (tag[15] && pace_cycles > 0 && header_seen)
            while (clk_edge + 1 < header_edge + pace_cycles)
                clk_fall();
        re_valid = 1'b1;
        re_tag   = tag;
        re_data  = data;
        do
            clk_fall();
        while (!re_taken);
        follow_beat(tag, data);
    endtask

    task automatic stop_stream();
        align_clk();
        re_valid = 1'b0;
    endtask

    // ==================================================================
    // Register port master
    // ==================================================================

    int ticket_next       = 0;
    int ticket_serving    = 0;
    int ctrl_resets       = 0;
    int background_active = 0;

    function automatic string access_name(input bit write);
        string name;
        name = write ? "write" : "read";
        return name;
    endfunction

    // Accesses are served in the order they were issued. A control reset
    // abandons the access in flight, as the controller's own reset would.
    task automatic reg_access(input int ticket, input bit write, input logic [11:0] address,
                              input logic [31:0] wdata, input bit aligned,
                              output logic [31:0] rdata, output bit acked);
        int resets;
        int cycles;

        acked = 1'b0;
        rdata = '0;
        if (!aligned)
            @(negedge ctrl_clk);
        while (ticket_serving != ticket || ctrl_rst_n !== 1'b1)
            @(negedge ctrl_clk);

        // request
        resets    = ctrl_resets;
        reg_we    = write;
        reg_addr  = address;
        reg_wdata = wdata;
        reg_req   = 1'b1;
        cycles    = 0;
        do begin
            @(negedge ctrl_clk);
            cycles = cycles + 1;
        end while (reg_ack !== 1'b1 && resets == ctrl_resets && cycles < REG_TIMEOUT);

        if (resets != ctrl_resets) begin
            ticket_serving = ticket_serving + 1;
            return;
        end
        if (reg_ack !== 1'b1) begin
            fail($sformatf("register port: no acknowledge within %0d ctrl_clk cycles for the %s of address %h",
                           REG_TIMEOUT, access_name(write), address));
            reg_req = 1'b0;
            ticket_serving = ticket_serving + 1;
            return;
        end
        rdata = reg_rdata;
        acked = 1'b1;
        progress_edge = clk_edge;

        // release
        reg_req = 1'b0;
        cycles  = 0;
        do begin
            @(negedge ctrl_clk);
            cycles = cycles + 1;
        end while (reg_ack !== 1'b0 && resets == ctrl_resets && cycles < REG_TIMEOUT);
        if (reg_ack !== 1'b0 && resets == ctrl_resets)
            fail($sformatf("register port: reg_ack still 1 %0d ctrl_clk cycles after reg_req fell (address %h)",
                           REG_TIMEOUT, address));
        ticket_serving = ticket_serving + 1;
    endtask

    task automatic reg_command(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                               output logic [31:0] rdata, output bit acked);
        int ticket;
        ticket = ticket_next;
        ticket_next = ticket_next + 1;
        reg_access(ticket, write, address, wdata, $realtime == ctrl_fall_time, rdata, acked);
        ctrl_fall_time = $realtime;
    endtask

    task automatic reg_background(input logic [11:0] address, input logic [31:0] wdata);
        int ticket;
        ticket = ticket_next;
        ticket_next = ticket_next + 1;
        background_active = background_active + 1;
        fork
            automatic int          own_ticket  = ticket;
            automatic logic [11:0] own_address = address;
            automatic logic [31:0] own_wdata   = wdata;
            begin
                logic [31:0] unused;
                bit          acked;
                reg_access(own_ticket, 1'b1, own_address, own_wdata, 1'b0, unused, acked);
                background_active = background_active - 1;
            end
        join_none
    endtask

    // ==================================================================
    // Commands
    // ==================================================================

    int register_reads = 0;

    task automatic read_register(input logic [11:0] address, output logic [31:0] value, output bit acked);
        reg_command(1'b0, address, 32'd0, value, acked);
        if (!acked)
            fail($sformatf("register read of %h was abandoned", address));
    endtask

    task automatic run_drain(input int line);
        longint      start;
        logic [31:0] status;
        bit          acked;
        bit          done;

        stop_stream();
        start = clk_edge;
        done  = 1'b0;
        while (!done) begin
            while (!expectations_met(line) && clk_edge - start < DRAIN_CYCLES)
                clk_fall();
            if (!expectations_met(line)) begin
                fail($sformatf("drain timed out after %0d clk cycles: %s", DRAIN_CYCLES, missing_text()));
                return;
            end
            read_register(ADDR_STATUS, status, acked);
            if (!acked)
                return;
            progress_edge = clk_edge;
            done = status[2:1] == 2'b00 && expectations_met(line);
            if (!done && clk_edge - start >= DRAIN_CYCLES) begin
                fail($sformatf("drain timed out after %0d clk cycles: STATUS.HALF_BUSY reads %b",
                               DRAIN_CYCLES, status[2:1]));
                return;
            end
        end
    endtask

    task automatic run_core_reset(input int cycles);
        stop_stream();
        rst_n = 1'b0;
        repeat (cycles)
            clk_fall();
        rst_n = 1'b1;
        next_segment();
        frame_symbol = 1;
        frame_sc     = 0;
        frame_shift  = 2'd0;
    endtask

    task automatic run_ctrl_reset(input int cycles);
        stop_stream();
        ctrl_fall();
        $display("control reset at %0.3f ns with reg_req %b and reg_ack %b", $realtime, reg_req, reg_ack);
        ctrl_rst_n  = 1'b0;
        reg_req     = 1'b0;
        ctrl_resets = ctrl_resets + 1;
        repeat (cycles)
            ctrl_fall();
        ctrl_rst_n = 1'b1;
    endtask

    // wait for an acknowledge in flight, so the control reset lands while it is high
    task automatic run_ack_reset(input int cycles);
        int waited;

        waited = 0;
        while (reg_ack !== 1'b1 && waited < 2000) begin
            ctrl_fall();
            waited = waited + 1;
        end
        if (reg_ack !== 1'b1)
            fail("ackreset found no acknowledge within 2000 ctrl_clk cycles");
        run_ctrl_reset(cycles);
    endtask

    task automatic run_command(input command_t command);
        logic [31:0] value;
        bit          acked;

        case (command.op)
            OP_WR: begin
                stop_stream();
                reg_command(1'b1, command.a[11:0], command.b[31:0], value, acked);
            end
            OP_RD: begin
                stop_stream();
                read_register(command.a[11:0], value, acked);
                register_reads = register_reads + 1;
                if (acked && (value & command.c[31:0]) !== command.b[31:0])
                    fail($sformatf("register %h reads %h, expected %h under mask %h (case line %0d)",
                                   command.a[11:0], value, command.b[31:0], command.c[31:0], command.line));
            end
            OP_RDRANGE: begin
                stop_stream();
                read_register(command.a[11:0], value, acked);
                register_reads = register_reads + 1;
                if (acked && (value[15:0] < command.b[15:0] || value[15:0] > command.c[15:0]))
                    fail($sformatf("register %h reads %0d in bits 15:0, expected %0d to %0d (case line %0d)",
                                   command.a[11:0], value[15:0], command.b[15:0], command.c[15:0], command.line));
            end
            OP_WRBG:
                reg_background(command.a[11:0], command.b[31:0]);
            OP_HDR:
                send_beat(16'h8000, command.a);
            OP_RE:
                send_beat(frame_tag(), command.a);
            OP_BEAT:
                send_beat(command.a[15:0], command.b);
            OP_IDLE: begin
                stop_stream();
                for (longint i = 0; i < command.a; i++) begin
                    clk_fall();
                    progress_edge = clk_edge;
                end
            end
            OP_PACE:
                pace_cycles = int'(command.a);
            OP_DRAIN:
                run_drain(command.line);
            OP_CORERESET:
                run_core_reset(int'(command.a));
            OP_CTRLRESET:
                run_ctrl_reset(int'(command.a));
            OP_ACKRESET:
                run_ack_reset(int'(command.a));
            OP_READY: begin
                ready_pattern = ready_patterns[command.a];
                ready_index   = 0;
            end
            default: ;
        endcase
    endtask

    // ==================================================================
    // Run
    // ==================================================================

    task automatic final_checks();
        longint      start;
        logic [31:0] value;
        bit          acked;

        // what the case still expects must arrive
        stop_stream();
        start = clk_edge;
        while (!expectations_met(32'h7FFFFFFF) && clk_edge - start < DRAIN_CYCLES)
            clk_fall();
        if (!expectations_met(32'h7FFFFFFF))
            fail($sformatf("the case ended but %s", missing_text()));
        while (background_active != 0 && clk_edge - start < DRAIN_CYCLES)
            clk_fall();
        repeat (QUIET_CYCLES)
            clk_fall();

        // workload figures
        if (test_name == "workload") begin
            read_register(ADDR_LAST_CAPTURE, value, acked);
            if (acked)
                $display("FIGURE capture_cycles %0d", value[15:0]);
            read_register(ADDR_MAX_LOOP_CYCLES, value, acked);
            if (acked)
                $display("FIGURE loop_cycles %0d", value[15:0]);
            read_register(ADDR_CAPTURES_DROPPED, value, acked);
            if (acked && value[15:0] != 16'd0)
                fail($sformatf("CAPTURES_DROPPED reads %0d in the workload, expected 0", value[15:0]));
            if (rssi_latency_max < 0)
                fail("the workload measured no RSSI latency");
        end

        $display("test %s: %0d commands, %0d report beats, %0d RSSI words, %0d register reads checked",
                 test_name, commands.size(), rpt_total, rssi_words, register_reads);
    endtask

    initial begin : main
        string path;
        int    seed;
        bit    loaded;

        if (!$value$plusargs("test=%s", test_name)) begin
            fail("no +test=NAME given");
            finish_run();
        end
        if ($value$plusargs("seed=%d", seed))
            random_state = seed == 0 ? 32'h1 : 32'(seed);
        path = {"tests/cases/", test_name, ".txt"};
        load_case(path, loaded);
        if (!loaded)
            finish_run();
        $display("test %s: %0d commands, %0d report beats and %0d RSSI words listed",
                 test_name, commands.size(), rpt_expect.size(), rssi_expect.size());

        // power-up reset of both domains
        repeat (24)
            clk_fall();
        rst_n = 1'b1;
        ctrl_fall();
        ctrl_rst_n = 1'b1;

        foreach (commands[i]) begin
            current_line = commands[i].line;
            run_command(commands[i]);
            progress_edge = clk_edge;
        end
        final_checks();
        finish_run();
    end

endmodule
