// Register port and sample path of one nco_channel partition across its resets
`timescale 1ns/1ps

module nco_channel_tb;

    localparam logic [7:0] FREQ = 8'h40;
    localparam int PROFILES = 8;
    localparam int MAX_CASES = 4;
    localparam int MAX_LANDINGS = 16;
    localparam int MAX_LENGTH = 256;
    localparam longint NEVER = 64'h3FFFFFFFFFFFFFFF;
    localparam longint unsigned GOLDEN = 64'h9E3779B97F4A7C15;

    logic          clk = 1'b0;
    logic          rst_n = 1'b0;
    logic          cfg_req = 1'b0;
    logic          cfg_write = 1'b0;
    logic [7:0]    cfg_addr = '0;
    logic [31:0]   cfg_wdata = '0;
    logic [63:0]   sample_in_data = '0;
    wire           cfg_ack;
    wire  [31:0]   cfg_rdata;
    wire  [5:0]    scan_out;
    wire  [67:0]   sample_out_data;
    wire  [4:0]    status_profile;
    wire           status_error;

    nco_channel dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (1'b0),
        .scan_in        (6'd0),
        .scan_out       (scan_out),
        .sample_in_data (sample_in_data),
        .sample_out_data(sample_out_data),
        .timebase       (25'd0),
        .hop_valid      (1'b0),
        .hop_profile    (5'd0),
        .hop_sample     (1'b0),
        .hop_phase_reset(1'b0),
        .cfg_req        (cfg_req),
        .cfg_write      (cfg_write),
        .cfg_addr       (cfg_addr),
        .cfg_wdata      (cfg_wdata),
        .cfg_ack        (cfg_ack),
        .cfg_rdata      (cfg_rdata),
        .status_profile (status_profile),
        .status_error   (status_error)
    );

    // Run control

    string test_name = "";
    real period_ns = 0.941176;
    int errors = 0;
    bit finished = 1'b0;
    longint edge_count = 0;

    task automatic fail(input string message);
        errors++;
        $display("BENCH FAIL at %.1f ns, edge %0d: %s", $realtime, edge_count, message);
        if (errors >= 20)
            finish_run();
    endtask

    task automatic finish_run();
        if (finished)
            return;
        finished = 1'b1;
        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL: %0d errors in %s", errors, test_name);
        $finish;
    endtask

    initial begin : core_clock
        longint half;
        half = 0;
        void'($value$plusargs("period_ns=%f", period_ns));
        if (period_ns <= 0.0)
            period_ns = 0.941176;
        forever begin
            half++;
            #(half * period_ns / 2.0 - $realtime) clk = ~clk;
        end
    end

    // What the partition sees at each rising edge, latest in bit 0
    bit [2:0] request_seen = '0;
    bit [2:0] reset_seen = '1;
    bit access_write = 1'b0;
    logic [7:0] access_addr = '0;
    logic [31:0] access_wdata = '0;

    always @(posedge clk) begin
        edge_count <= edge_count + 1;
        request_seen <= {request_seen[1:0], cfg_req};
        reset_seen <= {reset_seen[1:0], ~rst_n};
        if (cfg_req) begin
            access_write <= cfg_write;
            access_addr <= cfg_addr;
            access_wdata <= cfg_wdata;
        end
    end

    // Expected register contents, FREQ only
    logic [31:0] freq_expected [PROFILES];
    int acks = 0;
    int refused = 0;

    function automatic logic [31:0] expected_read(input logic [7:0] addr);
        if (addr >= FREQ && addr < FREQ + PROFILES)
            return freq_expected[addr - FREQ];
        return 32'd0;
    endfunction

    // Checked after every rising edge m. rst_n low at edge m-1 resets the partition's
    // registers at edge m, and a request taken at edge m-1 is acknowledged after edge m
    // only if rst_n was high at edges m-2 and m-1.
    always @(negedge clk) begin
        bit in_reset;
        bit expected_ack;
        in_reset = reset_seen[1];
        expected_ack = request_seen[1] && !reset_seen[2] && !reset_seen[1];
        if (!finished && edge_count >= 3) begin
            if (in_reset && cfg_ack !== 1'b0)
                fail($sformatf("cfg_ack %b while the partition is in reset", cfg_ack));
            else if (cfg_ack !== expected_ack)
                fail($sformatf("cfg_ack %b, expected %b", cfg_ack, expected_ack));
            if (request_seen[1] && !expected_ack)
                refused++;
            if (expected_ack && cfg_ack === 1'b1) begin
                acks++;
                if (access_write) begin
                    if (access_addr >= FREQ && access_addr < FREQ + PROFILES)
                        freq_expected[access_addr - FREQ] = access_wdata;
                end else if (cfg_rdata !== expected_read(access_addr)) begin
                    fail($sformatf("offset %h reads %h, expected %h", access_addr, cfg_rdata,
                                   expected_read(access_addr)));
                end
            end
        end
        if (in_reset)
            for (int p = 0; p < PROFILES; p++)
                freq_expected[p] = '0;
    end

    // Stimulus, driven at the falling edge for the next rising edge

    longint unsigned junk_state = 64'h0123456789ABCDEF;

    function automatic logic [63:0] junk();
        junk_state = junk_state ^ (junk_state << 13);
        junk_state = junk_state ^ (junk_state >> 7);
        junk_state = junk_state ^ (junk_state << 17);
        return junk_state;
    endfunction

    task automatic cycle(input bit reset_low, input bit request = 1'b0, input bit write = 1'b0,
                         input logic [7:0] addr = '0, input logic [31:0] wdata = '0);
        logic [63:0] value;
        @(negedge clk);
        rst_n = !reset_low;
        cfg_req = request;
        value = junk();
        cfg_write = request ? write : value[0];
        cfg_addr = request ? addr : value[8:1];
        cfg_wdata = request ? wdata : value[63:32];
    endtask

    // one access and four idle cycles, so the acknowledge has come before the next
    task automatic access(input bit write, input logic [7:0] addr, input logic [31:0] wdata = '0);
        cycle(1'b0, 1'b1, write, addr, wdata);
        repeat (4)
            cycle(1'b0);
    endtask

    task automatic write_all(input logic [31:0] base);
        for (int p = 0; p < PROFILES; p++)
            access(1'b1, FREQ + 8'(p), base ^ (32'h01010101 * (p + 1)));
    endtask

    task automatic read_all();
        for (int p = 0; p < PROFILES; p++)
            access(1'b0, FREQ + 8'(p));
    endtask

    // A reset of six edges, first sampled low at step 6, with one access taken at step
    // 6 + offset: before the fall, across it and inside the reset.
    task automatic reset_fall(input int offset, input bit write);
        for (int step = 0; step < 20; step++) begin
            bit low;
            low = step >= 6 && step < 12;
            if (step == 6 + offset)
                cycle(low, 1'b1, write, FREQ + 8'(offset + 4), 32'hFA110000 | 32'(offset + 8));
            else
                cycle(low);
        end
    endtask

    // rst_n first sampled high at step 8, with a write taken at step 8 + offset. It
    // must take effect exactly when it is acknowledged, from offset 1 on.
    task automatic reset_rise(input int offset);
        for (int step = 0; step < 16; step++) begin
            bit low;
            low = step >= 2 && step < 8;
            if (step == 8 + offset)
                cycle(low, 1'b1, 1'b1, FREQ + 8'd2, 32'hA5150000 | 32'(offset + 8));
            else
                cycle(low);
        end
        access(1'b0, FREQ + 8'd2);
    endtask

    // Short reset cases, as model/cases.py writes them

    int case_count = 0;
    int case_cycles [MAX_CASES];
    logic [31:0] case_freq_before [MAX_CASES];
    int case_play [MAX_CASES];
    int case_write [MAX_CASES];
    logic [31:0] case_freq_after [MAX_CASES];
    longint unsigned case_seed [MAX_CASES];
    int case_length [MAX_CASES];
    int landing_count [MAX_CASES];
    int landing_cycle [MAX_CASES][MAX_LANDINGS];
    logic [67:0] expected_word [MAX_CASES][MAX_LANDINGS][MAX_LENGTH];

    task automatic load_cases(input string path);
        int handle;
        int code;
        int current;
        int landing;
        int a;
        int b;
        int c;
        logic [63:0] value;
        logic [63:0] value2;
        logic [63:0] value3;
        logic [67:0] word_value;
        string line;
        string word;

        handle = $fopen(path, "r");
        if (handle == 0) begin
            fail($sformatf("cannot open %s", path));
            finish_run();
        end
        current = -1;
        landing = -1;
        while (!$feof(handle)) begin
            line = "";
            code = $fgets(line, handle);
            if (code <= 0)
                break;
            word = "";
            code = $sscanf(line, "%s", word);
            if (code <= 0 || word.len() == 0 || word.substr(0, 0) == "#" || word == "profiles" || word == "end")
                continue;

            if (word == "short") begin
                code = $sscanf(line, "short %d %h %d %d %h %h", a, value, b, c, value2, value3);
                if (case_count >= MAX_CASES) begin
                    fail("short reset cases exceed the bench's storage");
                    finish_run();
                end
                current = case_count++;
                case_cycles[current] = a;
                case_freq_before[current] = value[31:0];
                case_play[current] = b;
                case_write[current] = c;
                case_freq_after[current] = value2[31:0];
                case_seed[current] = value3;
                case_length[current] = 0;
                landing_count[current] = 0;
            end else if (word == "land") begin
                code = $sscanf(line, "land %d", a);
                if (current < 0 || landing_count[current] >= MAX_LANDINGS) begin
                    fail("landings exceed the bench's storage");
                    finish_run();
                end
                landing = landing_count[current]++;
                landing_cycle[current][landing] = a;
                case_length[current] = 0;
            end else if (word == "y") begin
                code = $sscanf(line, "y %h", word_value);
                if (landing < 0 || case_length[current] >= MAX_LENGTH) begin
                    fail("expected data exceeds the bench's storage");
                    finish_run();
                end
                expected_word[current][landing][case_length[current]] = word_value;
                case_length[current]++;
            end else begin
                fail($sformatf("unknown case line: %s", line));
            end
        end
        $fclose(handle);
    endtask

    function automatic longint unsigned xorshift(input longint unsigned x);
        longint unsigned y;
        y = x ^ (x << 13);
        y = y ^ (y >> 7);
        y = y ^ (y << 17);
        return y;
    endfunction

    // Sample input, from the case's generator for the checked pairs
    int active = -1;
    longint stream_first = NEVER;
    longint unsigned stream_state = 0;
    longint unsigned noise_state = 64'h2545F4914F6CDD1D;

    always @(negedge clk) begin
        longint n;
        n = edge_count + 1;
        if (active >= 0 && n >= stream_first && n < stream_first + case_length[active]) begin
            stream_state = xorshift(stream_state);
            sample_in_data = stream_state;
        end else begin
            noise_state = xorshift(noise_state);
            sample_in_data = noise_state;
        end
    end

    // Output check. The port does not fix the pair on which a FREQ write lands, so every
    // landing in the case's window is followed until the data rules it out. Once none is
    // left, the one that held longest is reported, for at most three pairs a case.
    logic [MAX_LANDINGS-1:0] alive = '0;
    int followed = 0;
    int matched = 0;
    int mismatches = 0;

    always @(negedge clk) begin
        longint k;
        if (active >= 0 && !finished) begin
            k = edge_count - stream_first - 2;
            if (k >= 0 && k < case_length[active])
                check_pair(int'(k));
        end
    end

    task automatic check_pair(input int k);
        logic [MAX_LANDINGS-1:0] still;
        if (alive != 0) begin
            still = alive;
            for (int j = 0; j < landing_count[active]; j++)
                if (alive[j] && sample_out_data !== expected_word[active][j][k])
                    still[j] = 1'b0;
            if (still != 0) begin
                alive = still;
                matched = k + 1;
                return;
            end
            for (int j = landing_count[active] - 1; j >= 0; j--)
                if (alive[j])
                    followed = j;
            alive = '0;
        end
        if (sample_out_data !== expected_word[active][followed][k]) begin
            mismatches++;
            if (mismatches <= 3)
                report_pair(k);
        end
    endtask

    function automatic string edges(input int count);
        return (count == 1) ? "edge" : "edges";
    endfunction

    task automatic report_pair(input int k);
        logic [67:0] seen;
        logic [67:0] wanted;
        string parts;
        seen = sample_out_data;
        wanted = expected_word[active][followed][k];
        parts = "";
        for (int s = 0; s < 4; s++)
            if (seen[17 * s +: 17] !== wanted[17 * s +: 17])
                parts = {parts, $sformatf(", sample %0d %s %0d, expected %0d", s / 2, (s % 2) ? "Q" : "I",
                                          $signed(seen[17 * s +: 17]), $signed(wanted[17 * s +: 17]))};
        fail($sformatf("rst_n low for %0d %s, pair %0d after it (write landing on %0d)%s", case_cycles[active],
                       edges(case_cycles[active]), k, landing_cycle[active][followed], parts));
    endtask

    // rst_n low for exactly the case's edges while profile 0 plays a word with low bits. With
    // P0 the first edge that samples rst_n high again, the pair loaded at P0 + 8 is the one
    // that the top captures at E0 + 11, the first that follows the numerics from the reset.
    task automatic short_reset(input int c);
        longint p0;
        access(1'b1, FREQ, case_freq_before[c]);
        repeat (case_play[c])
            cycle(1'b0);
        repeat (case_cycles[c])
            cycle(1'b1);

        cycle(1'b0);
        p0 = edge_count + 1;
        stream_first = p0 + 8;
        stream_state = case_seed[c] + GOLDEN;
        if (stream_state == 0)
            stream_state = 1;
        alive = '0;
        for (int j = 0; j < landing_count[c]; j++)
            alive[j] = 1'b1;
        matched = 0;
        mismatches = 0;
        active = c;

        repeat (case_write[c] - 1)
            cycle(1'b0);
        cycle(1'b0, 1'b1, 1'b1, FREQ, case_freq_after[c]);
        while (edge_count < stream_first + case_length[c] + 2)
            cycle(1'b0);
        if (alive != 0) begin
            for (int j = landing_count[c] - 1; j >= 0; j--)
                if (alive[j])
                    followed = j;
            $display("rst_n low for %0d %s: %0d pairs follow the model, the write landing on pair %0d",
                     case_cycles[c], edges(case_cycles[c]), matched, landing_cycle[c][followed]);
        end else begin
            fail($sformatf("rst_n low for %0d %s: %0d of %0d pairs differ from the model", case_cycles[c],
                           edges(case_cycles[c]), mismatches, case_length[c]));
        end
        active = -1;
    endtask

    // Main

    initial begin : watchdog
        #100000;
        fail("watchdog: still running at 100 us");
        finish_run();
    end

    initial begin : main
        void'($value$plusargs("test=%s", test_name));
        if (test_name != "resets") begin
            fail($sformatf("unknown test '%s'", test_name));
            finish_run();
        end
        for (int p = 0; p < PROFILES; p++)
            freq_expected[p] = '0;
        load_cases("tests/cases/channel_resets.txt");

        // power-up reset with writes offered throughout
        for (int step = 0; step < 24; step++) begin
            if (step % 3 == 2)
                cycle(1'b1, 1'b1, 1'b1, FREQ + 8'(step % PROFILES), 32'hFFFFFFFF);
            else
                cycle(1'b1);
        end
        repeat (3)
            cycle(1'b0);
        read_all();
        write_all(32'h12345678);
        read_all();

        for (int offset = -4; offset <= 3; offset++) begin
            write_all(32'h0BAD0000 | 32'(offset + 8));
            reset_fall(offset, offset[0]);
            read_all();
        end
        for (int offset = -3; offset <= 3; offset++)
            reset_rise(offset);

        if (case_count == 0)
            fail("no short reset case");
        for (int c = 0; c < case_count; c++)
            short_reset(c);

        $display("register port: %0d acknowledged, %0d requests refused in reset", acks, refused);
        if (refused == 0)
            fail("no request was offered in reset");
        finish_run();
    end

endmodule
