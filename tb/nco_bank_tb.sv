// Self-checking top-level testbench of nco_bank, driven by the cases in tests/cases
`timescale 1ns/1ps

module nco_bank_tb;

    localparam int MAX_CYCLES = 16384;
    localparam int MAX_OPS = 2048;
    localparam int MAX_BLOCKS = 48;
    localparam int MAX_SIGNATURES = 64;
    localparam int MAX_CUTS = 16;
    localparam int MAX_MIXED = 16384;
    localparam int CHANNELS = 8;
    localparam int STATUS_LAGS = 29;
    localparam longint unsigned GOLDEN = 64'h9E3779B97F4A7C15;
    localparam longint unsigned SIGNATURE_START = 64'hCBF29CE484222325;
    localparam longint unsigned SIGNATURE_PRIME = 64'h00000100000001B3;
    localparam logic [31:0] ID_VALUE = 32'h4E434F38;
    localparam longint NEVER = 64'h3FFFFFFFFFFFFFFF;
    localparam int CONTROL_RESET_EDGES = 3;
    localparam longint TIMEBASE_REACH = (1 << 17) + 3000;

    localparam int BLOCK_OPS = 0;
    localparam int BLOCK_STREAM = 1;
    localparam int BLOCK_CORE_RESET = 2;

    localparam int OP_WRITE = 0;
    localparam int OP_READ = 1;
    localparam int OP_POLL = 2;
    localparam int OP_STATUS = 3;
    localparam int OP_TIMEBASE = 4;
    localparam int OP_WAIT = 5;
    localparam int OP_BIST = 6;

    // the March C- test runs from the edge that takes its start to the edge that ends it
    localparam int BIST_CYCLES = 2561;

    // Ports

    logic          clk = 1'b0;
    logic          ctrl_clk = 1'b0;
    logic          rst_n = 1'b0;
    logic          ctrl_rst_n = 1'b0;
    logic          scan_en = 1'b0;
    logic          test_mode = 1'b0;
    logic [55:0]   scan_in = '0;
    wire  [55:0]   scan_out;
    logic          sample_in_valid = 1'b0;
    logic [511:0]  sample_in_data = '0;
    wire           dac_valid;
    wire  [63:0]   dac_data;
    logic          hop_req_valid = 1'b0;
    logic [7:0]    hop_req_channels = '0;
    logic [4:0]    hop_req_profile = '0;
    logic          hop_req_sample = 1'b0;
    logic          hop_req_phase_reset = 1'b0;
    wire  [39:0]   hop_status_profile;
    wire  [7:0]    hop_status_error;
    logic          reg_req = 1'b0;
    logic          reg_write = 1'b0;
    logic [11:0]   reg_addr = '0;
    logic [31:0]   reg_wdata = '0;
    wire           reg_ack;
    wire  [31:0]   reg_rdata;

    nco_bank dut (
        .clk                (clk),
        .rst_n              (rst_n),
        .ctrl_clk           (ctrl_clk),
        .ctrl_rst_n         (ctrl_rst_n),
        .scan_en            (scan_en),
        .test_mode          (test_mode),
        .scan_in            (scan_in),
        .scan_out           (scan_out),
        .sample_in_valid    (sample_in_valid),
        .sample_in_data     (sample_in_data),
        .dac_valid          (dac_valid),
        .dac_data           (dac_data),
        .hop_req_valid      (hop_req_valid),
        .hop_req_channels   (hop_req_channels),
        .hop_req_profile    (hop_req_profile),
        .hop_req_sample     (hop_req_sample),
        .hop_req_phase_reset(hop_req_phase_reset),
        .hop_status_profile (hop_status_profile),
        .hop_status_error   (hop_status_error),
        .reg_req            (reg_req),
        .reg_write          (reg_write),
        .reg_addr           (reg_addr),
        .reg_wdata          (reg_wdata),
        .reg_ack            (reg_ack),
        .reg_rdata          (reg_rdata)
    );

    // Run control

    string test_name = "";
    real period_ns = 0.941176;
    int errors = 0;
    bit finished = 1'b0;

    task automatic fail(input string message);
        errors++;
        $display("BENCH FAIL at %.1f ns, edge %0d (E0 + %0d): %s", $realtime, edge_count, edge_count - e0, message);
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

    // Clocks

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

    initial begin : control_clock
        #3.1;
        forever begin
            #4.0 ctrl_clk = ~ctrl_clk;
        end
    end

    longint edge_count = 0;
    always @(posedge clk)
        edge_count <= edge_count + 1;

    // Case data

    int block_count = 0;
    int block_kind [MAX_BLOCKS];
    int block_op_first [MAX_BLOCKS];
    int block_op_count [MAX_BLOCKS];
    longint block_tag0 [MAX_BLOCKS];
    int block_length [MAX_BLOCKS];
    longint unsigned block_seed [MAX_BLOCKS];
    int block_base [MAX_BLOCKS];
    int block_exact [MAX_BLOCKS];
    int block_alt_first [MAX_BLOCKS];
    int block_alt_last [MAX_BLOCKS];
    logic [7:0] block_alt_mask [MAX_BLOCKS];
    int block_sig_first [MAX_BLOCKS];
    int block_sig_count [MAX_BLOCKS];
    int block_cut_first [MAX_BLOCKS];
    int block_cut_count [MAX_BLOCKS];
    int block_measure_amplitude [MAX_BLOCKS];
    int block_land [MAX_BLOCKS];
    int block_pulse [MAX_BLOCKS];
    bit block_mixed [MAX_BLOCKS];
    int block_mix_first [MAX_BLOCKS][CHANNELS];
    int block_mix_count [MAX_BLOCKS][CHANNELS];

    int op_count = 0;
    int op_kind [MAX_OPS];
    int op_cycle [MAX_OPS];
    logic [11:0] op_addr [MAX_OPS];
    logic [31:0] op_data [MAX_OPS];
    logic [31:0] op_mask [MAX_OPS];
    int op_limit [MAX_OPS];
    logic [39:0] op_profiles [MAX_OPS];
    logic [7:0] op_errors [MAX_OPS];

    int cycle_count = 0;
    logic [15:0] cycle_hop [MAX_CYCLES];
    bit cycle_valid [MAX_CYCLES];
    bit cycle_valid_set [MAX_CYCLES];
    byte cycle_kind [MAX_CYCLES * CHANNELS];
    byte cycle_shift [MAX_CYCLES * CHANNELS];
    logic [15:0] cycle_i [MAX_CYCLES * CHANNELS];
    logic [15:0] cycle_q [MAX_CYCLES * CHANNELS];
    bit cycle_input_set [MAX_CYCLES * CHANNELS];
    logic [63:0] cycle_dac [MAX_CYCLES];
    logic [39:0] cycle_profiles [MAX_CYCLES];
    logic [7:0] cycle_errors [MAX_CYCLES];
    logic [7:0] cycle_error_mask [MAX_CYCLES];
    bit cycle_status_set [MAX_CYCLES];

    int signature_count = 0;
    int signature_start [MAX_SIGNATURES];
    int signature_length [MAX_SIGNATURES];
    longint unsigned signature_dac [MAX_SIGNATURES];
    longint unsigned signature_profile [MAX_SIGNATURES];
    longint unsigned signature_error [MAX_SIGNATURES];

    int cut_count = 0;
    int cut_cycle [MAX_CUTS];

    int mix_count = 0;
    logic [67:0] mix_pair [MAX_MIXED];

    int num_profiles = 0;

    // The line formats are those that model/cases.py writes
    task automatic load_cases(input string path);
        int handle;
        int code;
        int current;
        int pending_measure;
        string line;
        string word;
        int k;
        int channel;
        int a;
        int b;
        int c;
        int d;
        longint tag0;
        longint unsigned seed;
        logic [63:0] value;
        logic [63:0] value2;
        logic [63:0] value3;
        logic [67:0] pair;

        handle = $fopen(path, "r");
        if (handle == 0) begin
            fail($sformatf("cannot open %s", path));
            finish_run();
        end
        current = -1;
        pending_measure = 0;
        while (!$feof(handle)) begin
            line = "";
            code = $fgets(line, handle);
            if (code <= 0)
                break;
            word = "";
            code = $sscanf(line, "%s", word);
            if (code <= 0 || word.len() == 0 || word.substr(0, 0) == "#")
                continue;

            if (word == "ops") begin
                current = block_count++;
                block_kind[current] = BLOCK_OPS;
                block_op_first[current] = op_count;
                block_op_count[current] = 0;
            end else if (word == "stream") begin
                code = $sscanf(line, "stream %d %d %h", tag0, a, seed);
                current = block_count++;
                block_kind[current] = BLOCK_STREAM;
                block_tag0[current] = tag0;
                block_length[current] = a;
                block_seed[current] = seed;
                block_base[current] = cycle_count;
                block_exact[current] = 0;
                block_alt_first[current] = 0;
                block_alt_last[current] = 0;
                block_alt_mask[current] = 0;
                block_op_first[current] = op_count;
                block_op_count[current] = 0;
                block_sig_first[current] = signature_count;
                block_sig_count[current] = 0;
                block_cut_first[current] = cut_count;
                block_cut_count[current] = 0;
                block_measure_amplitude[current] = pending_measure;
                pending_measure = 0;
                block_land[current] = -1;
                block_mixed[current] = 1'b0;
                for (int ch = 0; ch < CHANNELS; ch++)
                    block_mix_count[current][ch] = 0;
                if (cycle_count + a > MAX_CYCLES) begin
                    fail("case streams exceed the bench's storage");
                    finish_run();
                end
                for (int i = 0; i < a; i++) begin
                    cycle_hop[cycle_count + i] = '0;
                    cycle_valid_set[cycle_count + i] = 1'b0;
                    cycle_status_set[cycle_count + i] = 1'b0;
                    cycle_dac[cycle_count + i] = '0;
                    for (int ch = 0; ch < CHANNELS; ch++)
                        cycle_input_set[(cycle_count + i) * CHANNELS + ch] = 1'b0;
                end
            end else if (word == "end") begin
                if (current >= 0 && block_kind[current] == BLOCK_STREAM && block_mixed[current]) begin
                    block_exact[current] = block_length[current];
                    if (block_op_count[current] > CHANNELS)
                        fail("a mixed stream has more writes than channels");
                end
                if (current >= 0 && block_kind[current] == BLOCK_STREAM)
                    expand_stream(current);
            end else if (word == "profiles") begin
                code = $sscanf(line, "profiles %d", num_profiles);
            end else if (word == "corereset") begin
                current = block_count++;
                block_kind[current] = BLOCK_CORE_RESET;
                block_pulse[current] = 0;
                code = $sscanf(line, "corereset %d", a);
                if (code == 1)
                    block_pulse[current] = a;
            end else if (word == "measure") begin
                code = $sscanf(line, "measure %d %d", a, b);
                pending_measure = a;
            end else if (word == "w") begin
                code = $sscanf(line, "w %h %h", value, value2);
                add_op(current, OP_WRITE, -1, value[11:0], value2[31:0], 32'hFFFFFFFF, 0, '0, '0);
            end else if (word == "r") begin
                code = $sscanf(line, "r %h %h %h", value, value2, value3);
                add_op(current, OP_READ, -1, value[11:0], value2[31:0], value3[31:0], 0, '0, '0);
            end else if (word == "poll") begin
                code = $sscanf(line, "poll %h %h %h %d", value, value2, value3, a);
                add_op(current, OP_POLL, -1, value[11:0], value3[31:0], value2[31:0], a, '0, '0);
            end else if (word == "bist") begin
                code = $sscanf(line, "bist %h", value);
                add_op(current, OP_BIST, -1, value[11:0], 32'h1, 32'hFFFFFFFF, 0, '0, '0);
            end else if (word == "wait") begin
                code = $sscanf(line, "wait %d", a);
                add_op(current, OP_WAIT, -1, '0, '0, '0, a, '0, '0);
            end else if (word == "timebase") begin
                add_op(current, OP_TIMEBASE, -1, 12'h004, '0, '0, 0, '0, '0);
            end else if (word == "status") begin
                code = $sscanf(line, "status %h %h", value, value2);
                add_op(current, OP_STATUS, -1, '0, '0, '0, 0, value[39:0], value2[7:0]);
            end else if (word == "op") begin
                code = $sscanf(line, "op %d %s", k, word);
                if (word == "w") begin
                    code = $sscanf(line, "op %d w %h %h", k, value, value2);
                    add_op(current, OP_WRITE, k, value[11:0], value2[31:0], 32'hFFFFFFFF, 0, '0, '0);
                end else begin
                    code = $sscanf(line, "op %d r %h %h %h", k, value, value2, value3);
                    add_op(current, OP_READ, k, value[11:0], value2[31:0], value3[31:0], 0, '0, '0);
                end
            end else if (word == "hop") begin
                code = $sscanf(line, "hop %d %h %h %d %d", k, a, b, c, d);
                cycle_hop[block_base[current] + k] = {1'b1, d[0], c[0], b[4:0], a[7:0]};
            end else if (word == "alt") begin
                code = $sscanf(line, "alt %d %d %h", a, b, c);
                block_alt_first[current] = a;
                block_alt_last[current] = b;
                block_alt_mask[current] = c[7:0];
            end else if (word == "in") begin
                code = $sscanf(line, "in %d %d %d %d %h %h", k, channel, a, b, value, value2);
                c = (block_base[current] + k) * CHANNELS + channel;
                cycle_input_set[c] = 1'b1;
                cycle_kind[c] = byte'(a);
                cycle_shift[c] = byte'(b);
                cycle_i[c] = value[15:0];
                cycle_q[c] = value2[15:0];
            end else if (word == "valid") begin
                code = $sscanf(line, "valid %d %d", k, a);
                cycle_valid_set[block_base[current] + k] = 1'b1;
                cycle_valid[block_base[current] + k] = a[0];
            end else if (word == "cut") begin
                code = $sscanf(line, "cut %d", k);
                cut_cycle[cut_count++] = k;
                block_cut_count[current]++;
            end else if (word == "land") begin
                code = $sscanf(line, "land %d", k);
                block_land[current] = k;
            end else if (word == "mix") begin
                code = $sscanf(line, "mix %d %h", channel, pair);
                if (mix_count >= MAX_MIXED) begin
                    fail("mixed pairs exceed the bench's storage");
                    finish_run();
                end
                if (block_mix_count[current][channel] == 0)
                    block_mix_first[current][channel] = mix_count;
                block_mix_count[current][channel]++;
                block_mixed[current] = 1'b1;
                mix_pair[mix_count++] = pair;
            end else if (word == "x") begin
                code = $sscanf(line, "x %h", value);
                cycle_dac[block_base[current] + block_exact[current]] = value;
                block_exact[current]++;
            end else if (word == "st") begin
                code = $sscanf(line, "st %d %h %h %h", k, value, value2, value3);
                cycle_status_set[block_base[current] + k] = 1'b1;
                cycle_profiles[block_base[current] + k] = value[39:0];
                cycle_errors[block_base[current] + k] = value2[7:0];
                cycle_error_mask[block_base[current] + k] = value3[7:0];
            end else if (word == "sig") begin
                code = $sscanf(line, "sig %d %d %h %h %h", a, b, value, value2, value3);
                signature_start[signature_count] = a;
                signature_length[signature_count] = b;
                signature_dac[signature_count] = value;
                signature_profile[signature_count] = value2;
                signature_error[signature_count] = value3;
                signature_count++;
                block_sig_count[current]++;
            end else begin
                fail($sformatf("unknown case line: %s", line));
            end
        end
        $fclose(handle);
    endtask

    task automatic add_op(input int block, input int kind, input int k, input logic [11:0] addr,
                          input logic [31:0] data, input logic [31:0] mask, input int limit,
                          input logic [39:0] profiles, input logic [7:0] error_bits);
        if (op_count >= MAX_OPS) begin
            fail("case operations exceed the bench's storage");
            finish_run();
        end
        op_kind[op_count] = kind;
        op_cycle[op_count] = k;
        op_addr[op_count] = addr;
        op_data[op_count] = data;
        op_mask[op_count] = mask;
        op_limit[op_count] = limit;
        op_profiles[op_count] = profiles;
        op_errors[op_count] = error_bits;
        op_count++;
        block_op_count[block]++;
    endtask

    // hold inputs and status from their last change
    task automatic expand_stream(input int block);
        int base;
        base = block_base[block];
        for (int k = 0; k < block_length[block]; k++) begin
            int index;
            index = base + k;
            if (!cycle_valid_set[index])
                cycle_valid[index] = (k == 0) ? 1'b1 : cycle_valid[index - 1];
            if (!cycle_status_set[index]) begin
                if (k == 0) begin
                    cycle_profiles[index] = '0;
                    cycle_errors[index] = '0;
                    cycle_error_mask[index] = '0;
                end else begin
                    cycle_profiles[index] = cycle_profiles[index - 1];
                    cycle_errors[index] = cycle_errors[index - 1];
                    cycle_error_mask[index] = cycle_error_mask[index - 1];
                end
            end
            for (int ch = 0; ch < CHANNELS; ch++) begin
                int slot;
                slot = index * CHANNELS + ch;
                if (!cycle_input_set[slot]) begin
                    if (k == 0) begin
                        cycle_kind[slot] = 0;
                        cycle_shift[slot] = 0;
                        cycle_i[slot] = '0;
                        cycle_q[slot] = '0;
                    end else begin
                        cycle_kind[slot] = cycle_kind[slot - CHANNELS];
                        cycle_shift[slot] = cycle_shift[slot - CHANNELS];
                        cycle_i[slot] = cycle_i[slot - CHANNELS];
                        cycle_q[slot] = cycle_q[slot - CHANNELS];
                    end
                end
            end
        end
        cycle_count += block_length[block];
    endtask

    // Edge bookkeeping and stream state

    longint e0 = NEVER;
    bit core_running = 1'b0;
    longint dac_check_from = NEVER;
    longint dac_quiet_from = NEVER;
    longint dac_quiet_to = NEVER;
    longint status_quiet_from = NEVER;
    longint status_quiet_to = NEVER;
    bit valid_ring [32];
    bit junk_valid = 1'b0;
    bit junk_hops = 1'b0;
    longint unsigned junk_state = 64'h0123456789ABCDEF;

    int active = -1;
    longint stream_cut_edge = NEVER;
    longint unsigned generator [CHANNELS];
    longint unsigned dac_signature;
    longint unsigned profile_signature [STATUS_LAGS];
    longint unsigned error_signature [STATUS_LAGS];
    int signatures_closed;
    bit profile_lag_ok [STATUS_LAGS];
    bit error_lag_ok [STATUS_LAGS];
    string profile_lag_message [STATUS_LAGS];
    string error_lag_message [STATUS_LAGS];
    longint profile_lag_edge [STATUS_LAGS];
    longint error_lag_edge [STATUS_LAGS];
    longint stream_valid_words = 0;
    longint stream_checked_words = 0;

    function automatic longint unsigned xorshift(input longint unsigned x);
        longint unsigned y;
        y = x ^ (x << 13);
        y = y ^ (y >> 7);
        y = y ^ (y << 17);
        return y;
    endfunction

    function automatic longint unsigned signature_step(input longint unsigned value, input longint unsigned word);
        return (value ^ word) * SIGNATURE_PRIME;
    endfunction

    function automatic logic [63:0] junk();
        junk_state = xorshift(junk_state);
        return junk_state;
    endfunction

    // Inputs are driven at the falling edge for the next rising edge
    always @(negedge clk) begin
        if (!finished) begin
            check_edge(edge_count);
            drive_edge(edge_count + 1);
        end
    end

    task automatic drive_edge(input longint n);
        longint tag_hop;
        longint tag_sample;
        longint k;
        int index;
        bit hop_set;
        bit valid;
        logic [511:0] data;

        hop_set = 1'b0;
        valid = junk_valid;
        data = {8{junk()}};

        if (active >= 0 && e0 != NEVER) begin
            tag_hop = n - e0 - 4;
            k = tag_hop - block_tag0[active];
            if (k >= 0 && k < block_length[active]) begin
                index = block_base[active] + int'(k);
                if (k >= block_alt_first[active] && k < block_alt_last[active]) begin
                    hop_req_valid = 1'b1;
                    hop_req_channels = block_alt_mask[active];
                    hop_req_profile = {4'd0, k[0]};
                    hop_req_sample = k[1];
                    hop_req_phase_reset = 1'b0;
                    hop_set = 1'b1;
                end else begin
                    hop_req_valid = cycle_hop[index][15];
                    hop_req_phase_reset = cycle_hop[index][14];
                    hop_req_sample = cycle_hop[index][13];
                    hop_req_profile = cycle_hop[index][12:8];
                    hop_req_channels = cycle_hop[index][7:0];
                    hop_set = 1'b1;
                end
                if (hop_req_valid)
                    note_hop(n);
                if (!hop_req_valid) begin
                    {hop_req_phase_reset, hop_req_sample, hop_req_profile, hop_req_channels} = junk();
                end
            end

            tag_sample = n - e0 - 12;
            k = tag_sample - block_tag0[active];
            if (k >= 0 && k < block_length[active]) begin
                index = block_base[active] + int'(k);
                valid = cycle_valid[index];
                for (int ch = 0; ch < CHANNELS; ch++) begin
                    int slot;
                    logic [63:0] word;
                    logic [15:0] part [4];
                    if (k == 0)
                        generator[ch] = block_seed[active] + (ch + 1) * GOLDEN;
                    if (k == 0 && generator[ch] == 0)
                        generator[ch] = 1;
                    generator[ch] = xorshift(generator[ch]);
                    slot = index * CHANNELS + ch;
                    word = generator[ch];
                    if (cycle_kind[slot] == 1) begin
                        for (int p = 0; p < 4; p++)
                            part[p] = 16'($signed(word[16 * p +: 16]) >>> cycle_shift[slot]);
                    end else if (cycle_kind[slot] == 2) begin
                        part[0] = cycle_i[slot];
                        part[1] = cycle_q[slot];
                        part[2] = cycle_i[slot];
                        part[3] = cycle_q[slot];
                    end else begin
                        for (int p = 0; p < 4; p++)
                            part[p] = '0;
                    end
                    if (valid)
                        data[64 * ch +: 64] = {part[3], part[2], part[1], part[0]};
                end
            end
        end

        // a visible hop offered while the core is held in reset must be ignored
        if (junk_hops && (!core_running || n <= e0 + 3) && !(hop_set && hop_req_valid)) begin
            hop_req_valid = 1'b1;
            hop_req_channels = 8'hFF;
            hop_req_profile = 5'd7;
            hop_req_sample = 1'b1;
            hop_req_phase_reset = 1'b1;
        end else if (!hop_set) begin
            hop_req_valid = 1'b0;
            {hop_req_phase_reset, hop_req_sample, hop_req_profile, hop_req_channels} = junk();
        end
        sample_in_valid = valid;
        sample_in_data = data;
        valid_ring[n[4:0]] = valid && core_running && e0 != NEVER && n >= e0 + 4;
    endtask

    task automatic check_edge(input longint n);
        longint k;
        int index;
        logic expected_valid;

        // every DAC word repeats the valid of its sample; invalid samples mix to zero
        if (n >= dac_check_from) begin
            expected_valid = valid_ring[5'(n - 9)];
            if (dac_valid !== expected_valid)
                fail($sformatf("dac_valid %b, expected %b", dac_valid, expected_valid));
            else if (!expected_valid && dac_data !== 64'd0)
                fail($sformatf("dac_data %h for an invalid sample, expected zero", dac_data));
        end
        if (n >= dac_quiet_from && n <= dac_quiet_to && dac_valid !== 1'b0)
            fail("dac_valid high while the core is held in reset");
        if (n >= status_quiet_from && n <= status_quiet_to && (hop_status_profile !== '0 || hop_status_error !== '0))
            fail($sformatf("hop_status %h/%h around a core reset, expected zero", hop_status_profile, hop_status_error));

        if (active < 0 || e0 == NEVER || n > stream_cut_edge)
            return;

        // data
        k = n - e0 - 21 - block_tag0[active];
        if (k >= 0 && k < block_length[active]) begin
            index = block_base[active] + int'(k);
            stream_checked_words++;
            if (dac_valid === 1'b1)
                stream_valid_words++;
            if (block_mixed[active])
                check_mixed(n, k);
            else if (block_land[active] >= 0)
                check_landing(n, k);
            else if (k < block_exact[active] && dac_data !== cycle_dac[index])
                fail($sformatf("stream %0d cycle %0d (tag %0d): dac_data %h, expected %h",
                               active, k, k + block_tag0[active], dac_data, cycle_dac[index]));
            if (block_sig_count[active] > 0) begin
                int s;
                dac_signature = signature_step(dac_signature, dac_data);
                s = signature_ending_at(k);
                if (s >= 0) begin
                    if (dac_signature !== signature_dac[s])
                        fail($sformatf("stream %0d cycles %0d to %0d: DAC signature %h, expected %h",
                                       active, signature_start[s], k, dac_signature, signature_dac[s]));
                    dac_signature = SIGNATURE_START;
                    signatures_closed++;
                end
            end
            if (block_measure_amplitude[active] > 0)
                measure_word(n, k);
        end

        // Status: each of the two outputs follows the hop capture edge by its own fixed lag
        // of 1 to 29 cycles, that is up to 12 cycles past the DAC word of the landing.
        for (int lag = 0; lag < STATUS_LAGS; lag++) begin
            k = n - e0 - 5 - lag - block_tag0[active];

            // after a core reset the pins show the reset state until the first landing
            if (block_tag0[active] < 0 && k < 0 && k + block_tag0[active] >= -8) begin
                if (profile_lag_ok[lag] && hop_status_profile !== '0) begin
                    profile_lag_ok[lag] = 1'b0;
                    profile_lag_edge[lag] = n;
                    profile_lag_message[lag] = $sformatf("hop_status_profile %h before the first hop after a reset",
                                                         hop_status_profile);
                end
                if (error_lag_ok[lag] && hop_status_error !== '0) begin
                    error_lag_ok[lag] = 1'b0;
                    error_lag_edge[lag] = n;
                    error_lag_message[lag] = $sformatf("hop_status_error %h before the first hop after a reset",
                                                       hop_status_error);
                end
            end

            if (k >= 0 && k < block_length[active]) begin
                index = block_base[active] + int'(k);
                if (k < block_exact[active]) begin
                    if (profile_lag_ok[lag] && hop_status_profile !== cycle_profiles[index]) begin
                        profile_lag_ok[lag] = 1'b0;
                        profile_lag_edge[lag] = n;
                        profile_lag_message[lag] = $sformatf("stream %0d cycle %0d: hop_status_profile %h, expected %h",
                                                             active, k, hop_status_profile, cycle_profiles[index]);
                    end
                    if (error_lag_ok[lag] && ((hop_status_error ^ cycle_errors[index]) & cycle_error_mask[index]) != 0) begin
                        error_lag_ok[lag] = 1'b0;
                        error_lag_edge[lag] = n;
                        error_lag_message[lag] = $sformatf("stream %0d cycle %0d: hop_status_error %h, expected %h",
                                                           active, k, hop_status_error, cycle_errors[index]);
                    end
                end
                if (block_sig_count[active] > 0) begin
                    int s;
                    profile_signature[lag] = signature_step(profile_signature[lag], {24'd0, hop_status_profile});
                    error_signature[lag] = signature_step(error_signature[lag], {56'd0, hop_status_error});
                    s = signature_ending_at(k);
                    if (s >= 0) begin
                        if (profile_signature[lag] !== signature_profile[s] && profile_lag_ok[lag]) begin
                            profile_lag_ok[lag] = 1'b0;
                            profile_lag_edge[lag] = n;
                            profile_lag_message[lag] = $sformatf("stream %0d cycles %0d to %0d: profile signature differs",
                                                                 active, signature_start[s], k);
                        end
                        if (error_signature[lag] !== signature_error[s] && error_lag_ok[lag]) begin
                            error_lag_ok[lag] = 1'b0;
                            error_lag_edge[lag] = n;
                            error_lag_message[lag] = $sformatf("stream %0d cycles %0d to %0d: error signature differs",
                                                               active, signature_start[s], k);
                        end
                        profile_signature[lag] = SIGNATURE_START;
                        error_signature[lag] = SIGNATURE_START;
                    end
                end
            end
        end
    endtask

    // Landing of a stream's frequency write. Until the write lands the DAC repeats the words
    // before cycle K of the case (its landing in the model); the first word that differs is
    // the landing, and from there the data must follow the case from cycle K on.
    longint landing_cycle = -1;
    longint landing_edge = 0;
    longint landing_request_edge = 0;
    longint landing_ack_edge = 0;

    task automatic check_landing(input longint n, input longint k);
        int base;
        longint j;
        base = block_base[active];
        if (landing_cycle < 0) begin
            j = (k < block_land[active]) ? k : block_land[active] - 1;
            if (dac_data === cycle_dac[base + int'(j)])
                return;
            landing_cycle = k;
            landing_edge = n;
        end
        j = k - landing_cycle + block_land[active];
        if (j < block_exact[active] && dac_data !== cycle_dac[base + int'(j)])
            fail($sformatf("stream %0d cycle %0d, %0d after the landing: dac_data %h, expected %h",
                           active, k, k - landing_cycle, dac_data, cycle_dac[base + int'(j)]));
    endtask

    // The first DAC pair that uses a FREQ write leaves after the clk edge at which reg_req
    // rises and at most 24 cycles after the one at which reg_ack rises. The bench takes the
    // edges where it sees the pins change, up to a ctrl_clk period late, so the bound on
    // reg_ack is that much looser.
    task automatic check_landing_time(input int block);
        if (landing_cycle < 0) begin
            fail($sformatf("stream %0d: the frequency write never showed on dac_data", block));
            return;
        end
        $display("stream %0d: the frequency write landed on cycle %0d, %0d cycles after reg_req and %0d after reg_ack",
                 block, landing_cycle, landing_edge - landing_request_edge, landing_edge - landing_ack_edge);
        if (landing_edge <= landing_request_edge || landing_edge > landing_ack_edge + 24)
            fail($sformatf("stream %0d: the frequency write reached dac_data %0d cycles after reg_ack",
                           block, landing_edge - landing_ack_edge));
    endtask

    // Landings of a stream with a frequency write for each channel with input. The DAC pair
    // is the sum of the channels' pairs, each the one before its write lands or the one as
    // many cycles after the landing. The writes land in order, each on the first DAC word
    // that the landings before it no longer explain.
    int mixed_landed = 0;
    longint mixed_landing [CHANNELS];
    longint mixed_edge [CHANNELS];
    longint mixed_request_edge [CHANNELS];
    longint mixed_ack_edge [CHANNELS];

    function automatic int mixed_channel(input int write);
        return channel_of(op_addr[block_op_first[active] + write]);
    endfunction

    // At unity gain the combiner adds the pairs exactly. The case gives each channel's pairs
    // up to the end of the stream and keeps their sum within 16 bits.
    function automatic logic [63:0] mixed_sum(input longint k);
        int sum [4];
        logic [63:0] word;
        for (int p = 0; p < 4; p++)
            sum[p] = 0;
        for (int ch = 0; ch < CHANNELS; ch++) begin
            int index;
            logic [67:0] pair;
            logic signed [16:0] part;
            if (block_mix_count[active][ch] == 0)
                continue;
            index = 0;
            if (mixed_landing[ch] >= 0 && k >= mixed_landing[ch])
                index = 1 + int'(k - mixed_landing[ch]);
            if (index >= block_mix_count[active][ch])
                index = block_mix_count[active][ch] - 1;
            pair = mix_pair[block_mix_first[active][ch] + index];
            for (int p = 0; p < 4; p++) begin
                part = pair[17 * p +: 17];
                sum[p] = sum[p] + int'(part);
            end
        end
        for (int p = 0; p < 4; p++)
            word[16 * p +: 16] = sum[p][15:0];
        return word;
    endfunction

    task automatic check_mixed(input longint n, input longint k);
        logic [63:0] expected;
        logic [63:0] landed;
        int channel;
        expected = mixed_sum(k);
        if (dac_data === expected)
            return;
        if (mixed_landed >= block_op_count[active]) begin
            fail($sformatf("stream %0d cycle %0d, every write landed: dac_data %h, expected %h",
                           active, k, dac_data, expected));
            return;
        end
        channel = mixed_channel(mixed_landed);
        mixed_landing[channel] = k;
        landed = mixed_sum(k);
        if (dac_data === landed) begin
            mixed_edge[mixed_landed] = n;
            mixed_landed++;
            return;
        end
        mixed_landing[channel] = -1;
        fail($sformatf("stream %0d cycle %0d, %0d writes landed: dac_data %h, expected %h, or %h with the write to channel %0d landing here",
                       active, k, mixed_landed, dac_data, expected, landed, channel));
    endtask

    task automatic check_mixed_times(input int block);
        for (int write = 0; write < block_op_count[block]; write++) begin
            int channel;
            channel = mixed_channel(write);
            if (write >= mixed_landed) begin
                fail($sformatf("stream %0d: the write to channel %0d never showed on dac_data", block, channel));
                continue;
            end
            $display("stream %0d: the write to channel %0d landed on cycle %0d, %0d cycles after reg_req and %0d after reg_ack",
                     block, channel, mixed_landing[channel], mixed_edge[write] - mixed_request_edge[write],
                     mixed_edge[write] - mixed_ack_edge[write]);
            if (mixed_edge[write] <= mixed_request_edge[write] || mixed_edge[write] > mixed_ack_edge[write] + 24)
                fail($sformatf("stream %0d: the write to channel %0d reached dac_data %0d cycles after reg_ack",
                               block, channel, mixed_edge[write] - mixed_ack_edge[write]));
        end
    endtask

    function automatic int signature_ending_at(input longint k);
        for (int s = block_sig_first[active]; s < block_sig_first[active] + block_sig_count[active]; s++)
            if (k == signature_start[s] + signature_length[s] - 1)
                return s;
        return -1;
    endfunction

    // at least one lag must have matched every status of the run, for each output
    int profile_lag = -1;
    int error_lag = -1;

    task automatic check_status_lags();
        int best;
        profile_lag = -1;
        error_lag = -1;
        for (int lag = STATUS_LAGS - 1; lag >= 0; lag--) begin
            if (profile_lag_ok[lag])
                profile_lag = lag;
            if (error_lag_ok[lag])
                error_lag = lag;
        end
        if (profile_lag < 0) begin
            best = 0;
            for (int lag = 1; lag < STATUS_LAGS; lag++)
                if (profile_lag_edge[lag] > profile_lag_edge[best])
                    best = lag;
            fail($sformatf("hop_status_profile matches the model at no fixed lag; at %0d cycles: %s",
                           best + 1, profile_lag_message[best]));
        end
        if (error_lag < 0) begin
            best = 0;
            for (int lag = 1; lag < STATUS_LAGS; lag++)
                if (error_lag_edge[lag] > error_lag_edge[best])
                    best = lag;
            fail($sformatf("hop_status_error matches the model at no fixed lag; at %0d cycles: %s",
                           best + 1, error_lag_message[best]));
        end
    endtask

    // Latency measurement: channel c adds +A*2^c on profile 0 and -A*2^c on profile 1

    longint hop_edges [$];
    logic [15:0] hop_words [$];
    longint hop_seen_edge [$];
    int hop_seen_sample [$];
    int worst_latency = 0;
    logic [7:0] decoded = '0;
    bit decoded_valid = 1'b0;

    task automatic note_hop(input longint n);
        if (active >= 0 && block_measure_amplitude[active] > 0) begin
            hop_edges.push_back(n);
            hop_words.push_back({hop_req_valid, hop_req_phase_reset, hop_req_sample, hop_req_profile, hop_req_channels});
            hop_seen_edge.push_back(-1);
            hop_seen_sample.push_back(-1);
        end
    endtask

    task automatic measure_word(input longint n, input longint k);
        int amplitude;
        amplitude = block_measure_amplitude[active];
        for (int s = 0; s < 2; s++) begin
            int value;
            int shifted;
            logic [7:0] bits;
            logic [7:0] changed;
            value = $signed(dac_data[32 * s +: 16]);
            shifted = value + amplitude * 255;
            if (shifted < 0 || shifted % (2 * amplitude) != 0 || shifted / (2 * amplitude) > 255) begin
                fail($sformatf("latency: DAC sample %0d of cycle %0d (%0d) is no sum of channel contributions", s, k, value));
                continue;
            end
            bits = 8'(shifted / (2 * amplitude));
            if (!decoded_valid) begin
                if (k >= 1 && s == 1) begin
                    decoded = bits;
                    decoded_valid = 1'b1;
                end
                continue;
            end
            changed = bits ^ decoded;
            decoded = bits;
            if (changed != 0) begin
                int h;
                logic [15:0] word;
                h = -1;
                for (int i = 0; i < hop_edges.size(); i++)
                    if (hop_edges[i] < n)
                        h = i;
                if (h < 0) begin
                    fail("latency: a channel switched with no hop requested");
                    continue;
                end
                word = hop_words[h];
                if ((changed & ~word[7:0]) != 0)
                    fail($sformatf("latency: channels %b switched outside the hop mask %b", changed, word[7:0]));
                if (((bits & changed) != 0) != (word[12:8] == 0))
                    fail("latency: channels switched to the wrong profile");
                if (s != word[13])
                    fail($sformatf("latency: hop requested on sample %0d switched on sample %0d (edge %0d)",
                                   word[13], s, n));
                if (hop_seen_edge[h] >= 0 && (hop_seen_edge[h] != n || hop_seen_sample[h] != s))
                    fail($sformatf("latency: the channels of one hop switched on different samples (edges %0d and %0d)",
                                   hop_seen_edge[h], n));
                hop_seen_edge[h] = n;
                hop_seen_sample[h] = s;
                if (int'(n - hop_edges[h] + 1) > worst_latency)
                    worst_latency = int'(n - hop_edges[h] + 1);
            end
        end
    endtask

    // Control port

    bit port_busy = 1'b0;
    bit transfer_open = 1'b0;
    logic [31:0] rdata_hold = '0;
    bit rdata_hold_known = 1'b0;
    bit ack_previous = 1'b0;
    bit open_previous = 1'b0;

    // Pins sampled at the rising edge. The host lowers reg_req in the acknowledge
    // cycle, so the request is checked at the edge that raised reg_ack.
    always @(posedge ctrl_clk) begin
        if (!finished && ctrl_rst_n === 1'b1) begin
            if (reg_ack === 1'b1) begin
                if (!open_previous)
                    fail("reg_ack without an open transfer");
                if (ack_previous)
                    fail("reg_ack longer than one cycle");
            end else if (reg_ack !== 1'b0) begin
                fail("reg_ack unknown");
            end
            if (reg_ack !== 1'b1 && rdata_hold_known && reg_rdata !== rdata_hold)
                fail($sformatf("reg_rdata changed outside an acknowledge: %h, held %h", reg_rdata, rdata_hold));
            ack_previous = (reg_ack === 1'b1);
        end else begin
            // The control reset takes hold at the third edge after ctrl_rst_n
            // falls, so a transfer may still end normally before that edge.
            if (!finished && control_fall_count > 0 && reg_ack === 1'b1 &&
                ctrl_count - control_fall_count > CONTROL_RESET_EDGES)
                fail($sformatf("reg_ack %0d ctrl_clk cycles after ctrl_rst_n fell, with the transfer open then",
                               ctrl_count - control_fall_count));
            ack_previous = 1'b0;
        end
        open_previous = transfer_open && reg_req === 1'b1;
    end

    longint ctrl_count = 0;
    longint ack_bound_base = 0;
    longint control_fall_count = 0;
    longint last_ack_count = 0;
    longint request_edge = 0;
    longint ack_edge = 0;
    int ack_latency_min = 1000;
    int ack_latency_max = 0;

    always @(posedge ctrl_clk)
        ctrl_count <= ctrl_count + 1;

    // Outside resets reg_ack comes within 16 ctrl_clk cycles of the later of the
    // rise of reg_req and the previous reg_ack.
    task automatic transfer(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, input bit keep_request = 1'b0);
        longint base;
        longint rise;
        port_busy = 1'b1;
        @(negedge ctrl_clk);
        reg_req = 1'b1;
        reg_write = write;
        reg_addr = addr;
        reg_wdata = wdata;
        transfer_open = 1'b1;
        rise = ctrl_count;
        request_edge = edge_count;
        rdata = '0;
        forever begin
            @(negedge ctrl_clk);
            if (reg_ack === 1'b1)
                break;
            if (ctrl_count - rise > 400) begin
                fail($sformatf("control transfer to %h never acknowledged", addr));
                finish_run();
            end
        end
        base = rise;
        if (last_ack_count > base)
            base = last_ack_count;
        if (ack_bound_base > base)
            base = ack_bound_base;
        if (ctrl_count - base > 16)
            fail($sformatf("reg_ack for %h came %0d ctrl_clk cycles after the request", addr, ctrl_count - base));
        if (int'(ctrl_count - rise) < ack_latency_min)
            ack_latency_min = int'(ctrl_count - rise);
        if (int'(ctrl_count - rise) > ack_latency_max)
            ack_latency_max = int'(ctrl_count - rise);
        last_ack_count = ctrl_count;
        ack_edge = edge_count;
        rdata = reg_rdata;
        rdata_hold = reg_rdata;
        rdata_hold_known = 1'b1;
        if (!keep_request) begin
            reg_req = 1'b0;
            transfer_open = 1'b0;
            reg_write = junk_state[0];
            reg_addr = junk_state[12:1];
            reg_wdata = junk();
        end
        port_busy = 1'b0;
    endtask

    // the access edge lies between the rise of reg_req and reg_ack; the counter is n - E0 - 3 after edge n
    task automatic check_timebase();
        logic [31:0] value;
        longint low;
        longint high;
        read_reg(12'h004, value);
        low = request_edge - e0 - 3;
        high = ack_edge - e0 - 3;
        if (value[31:25] != 0 || value < low || value > high)
            fail($sformatf("TIMEBASE reads %0d, expected %0d to %0d", value, low, high));
    endtask

    task automatic write_reg(input logic [11:0] addr, input logic [31:0] data);
        logic [31:0] unused;
        transfer(1'b1, addr, data, unused);
    endtask

    task automatic read_reg(input logic [11:0] addr, output logic [31:0] data);
        transfer(1'b0, addr, '0, data);
    endtask

    task automatic expect_reg(input logic [11:0] addr, input logic [31:0] expected, input logic [31:0] mask = 32'hFFFFFFFF);
        logic [31:0] data;
        read_reg(addr, data);
        if ((data & mask) !== (expected & mask))
            fail($sformatf("register %h reads %h, expected %h (mask %h)", addr, data, expected, mask));
    endtask

    // BIST timing, from the start transfer's request and acknowledge edges
    bit bist_running [CHANNELS] = '{default: 1'b0};
    longint bist_request_edge [CHANNELS];
    longint bist_ack_edge [CHANNELS];

    function automatic int channel_of(input logic [11:0] addr);
        if (addr[11:8] == 4'd0 || addr[11:8] > 4'd8)
            return -1;
        return int'(addr[11:8]) - 1;
    endfunction

    // A read whose transfer ends before the earliest possible end must see the test busy,
    // and one that starts after the latest possible end must see it finished.
    task automatic check_bist_time(input int channel, input bit busy, input bit done, input bit done_visible);
        longint earliest_end;
        longint latest_end;
        if (channel < 0 || !bist_running[channel])
            return;
        earliest_end = bist_request_edge[channel] + BIST_CYCLES;
        latest_end = bist_ack_edge[channel] + BIST_CYCLES;
        if (ack_edge < earliest_end && (!busy || (done_visible && done)))
            fail($sformatf("BIST of channel %0d ended within %0d cycles of its start, expected %0d",
                           channel, ack_edge - bist_request_edge[channel], BIST_CYCLES));
        if (request_edge > latest_end && (busy || (done_visible && !done)))
            fail($sformatf("BIST of channel %0d still running %0d cycles after its start, expected %0d",
                           channel, request_edge - bist_ack_edge[channel], BIST_CYCLES));
        if (!busy) begin
            $display("BIST of channel %0d ended %0d to %0d cycles after its start", channel,
                     request_edge - bist_ack_edge[channel], ack_edge - bist_request_edge[channel]);
            bist_running[channel] = 1'b0;
        end
    endtask

    task automatic check_bist_read(input logic [11:0] addr, input logic [31:0] data);
        if (addr[7:0] == 8'h06)
            check_bist_time(channel_of(addr), data[0], data[1], 1'b1);
        else if (addr[7:0] == 8'h01)
            check_bist_time(channel_of(addr), data[9], 1'b0, 1'b0);
    endtask

    task automatic run_op(input int i);
        logic [31:0] data;
        case (op_kind[i])
            OP_WRITE:
                write_reg(op_addr[i], op_data[i]);
            OP_BIST: begin
                write_reg(op_addr[i], op_data[i]);
                bist_running[channel_of(op_addr[i])] = 1'b1;
                bist_request_edge[channel_of(op_addr[i])] = request_edge;
                bist_ack_edge[channel_of(op_addr[i])] = ack_edge;
            end
            OP_READ: begin
                read_reg(op_addr[i], data);
                if ((data & op_mask[i]) !== (op_data[i] & op_mask[i]))
                    fail($sformatf("register %h reads %h, expected %h (mask %h)", op_addr[i], data, op_data[i],
                                   op_mask[i]));
                check_bist_read(op_addr[i], data);
            end
            OP_POLL: begin
                int tries;
                tries = 0;
                do begin
                    read_reg(op_addr[i], data);
                    check_bist_read(op_addr[i], data);
                    tries++;
                end while ((data & op_mask[i]) !== op_data[i] && tries < op_limit[i]);
                if ((data & op_mask[i]) !== op_data[i])
                    fail($sformatf("register %h still reads %h after %0d reads", op_addr[i], data, tries));
            end
            OP_STATUS: begin
                // an error that a write raises or clears shows within 26 cycles after its effect
                while (edge_count < ack_edge + 27)
                    @(negedge clk);
                if (hop_status_profile !== op_profiles[i] || hop_status_error !== op_errors[i])
                    fail($sformatf("hop_status %h/%h, expected %h/%h", hop_status_profile, hop_status_error,
                                   op_profiles[i], op_errors[i]));
            end
            OP_TIMEBASE:
                check_timebase();
            OP_WAIT:
                repeat (op_limit[i]) @(negedge clk);
            default:
                fail("unknown operation");
        endcase
    endtask

    task automatic run_ops(input int block);
        for (int i = block_op_first[block]; i < block_op_first[block] + block_op_count[block]; i++)
            run_op(i);
    endtask

    // Streams

    function automatic longint next_tag();
        return edge_count + 1 - e0 - 4;
    endfunction

    task automatic wait_tag(input longint tag);
        while (next_tag() < tag)
            @(negedge clk);
    endtask

    task automatic begin_stream(input int block, input bit check_setup = 1'b1);
        if (check_setup && next_tag() > block_tag0[block] - 8)
            fail($sformatf("setup ran past the start of stream %0d: tag %0d, stream at %0d",
                           block, next_tag(), block_tag0[block]));
        dac_signature = SIGNATURE_START;
        for (int lag = 0; lag < STATUS_LAGS; lag++) begin
            profile_signature[lag] = SIGNATURE_START;
            error_signature[lag] = SIGNATURE_START;
        end
        signatures_closed = 0;
        stream_cut_edge = NEVER;
        decoded_valid = 1'b0;
        landing_cycle = -1;
        mixed_landed = 0;
        for (int ch = 0; ch < CHANNELS; ch++)
            mixed_landing[ch] = -1;
        active = block;
    endtask

    task automatic stream_ops(input int block);
        for (int i = block_op_first[block]; i < block_op_first[block] + block_op_count[block]; i++) begin
            if (next_tag() > block_tag0[block] + op_cycle[i])
                fail($sformatf("the transfer planned at stream cycle %0d starts late, at %0d", op_cycle[i],
                               next_tag() - block_tag0[block]));
            wait_tag(block_tag0[block] + op_cycle[i]);
            run_op(i);
            if (block_land[block] >= 0) begin
                landing_request_edge = request_edge;
                landing_ack_edge = ack_edge;
            end
            if (block_mixed[block]) begin
                mixed_request_edge[i - block_op_first[block]] = request_edge;
                mixed_ack_edge[i - block_op_first[block]] = ack_edge;
            end
        end
    endtask

    task automatic end_stream(input int block);
        wait_tag(block_tag0[block] + block_length[block] + 17 + STATUS_LAGS + 1);
        if (signatures_closed != block_sig_count[block])
            fail($sformatf("stream %0d closed %0d of %0d signature blocks", block, signatures_closed, block_sig_count[block]));
        if (block_land[block] >= 0)
            check_landing_time(block);
        if (block_mixed[block])
            check_mixed_times(block);
        active = -1;
    endtask

    task automatic play_stream(input int block);
        begin_stream(block);
        stream_ops(block);
        end_stream(block);
    endtask

    task automatic play_all();
        for (int b = 0; b < block_count; b++) begin
            if (block_kind[b] == BLOCK_OPS)
                run_ops(b);
            else if (block_kind[b] == BLOCK_STREAM)
                play_stream(b);
        end
    endtask

    // Resets

    task automatic assert_core_reset();
        rst_n = 1'b0;
        core_running = 1'b0;
        stream_cut_edge = edge_count;
        dac_check_from = NEVER;
        dac_quiet_from = edge_count + 3;
        dac_quiet_to = NEVER;
        status_quiet_from = edge_count + 10;
        status_quiet_to = NEVER;
    endtask

    // release at a falling edge, so the next rising edge is E0
    task automatic release_core_reset();
        @(negedge clk);
        if (hop_status_profile !== '0 || hop_status_error !== '0)
            fail($sformatf("hop_status %h/%h in reset, expected zero", hop_status_profile, hop_status_error));
        rst_n = 1'b1;
        core_released(edge_count + 1);
    endtask

    task automatic core_released(input longint first_high);
        e0 = first_high;
        core_running = 1'b1;
        dac_quiet_to = e0 + 12;
        dac_check_from = e0 + 13;
        // no hop can show before the one sampled at E0 + 4
        status_quiet_to = e0 + 4;
        // the acknowledge bound restarts at clk edge E0 + 3
        ack_bound_base = ctrl_count + 1;
    endtask

    task automatic power_on();
        rst_n = 1'b0;
        ctrl_rst_n = 1'b0;
        core_running = 1'b0;
        dac_quiet_from = 16;
        dac_quiet_to = NEVER;
        status_quiet_from = 20;
        status_quiet_to = NEVER;
        for (int lag = 0; lag < STATUS_LAGS; lag++) begin
            profile_lag_ok[lag] = 1'b1;
            error_lag_ok[lag] = 1'b1;
            profile_lag_edge[lag] = 0;
            error_lag_edge[lag] = 0;
            profile_lag_message[lag] = "";
            error_lag_message[lag] = "";
        end
        repeat (6) @(negedge ctrl_clk);
        ctrl_rst_n = 1'b1;
        repeat (30) @(negedge clk);
        rdata_hold = '0;
        rdata_hold_known = 1'b1;
        release_core_reset();
    endtask

    // Trace of the status pins, for debugging a run
    bit trace = 1'b0;
    always @(hop_status_profile or hop_status_error)
        if (trace)
            $display("trace: edge E0 + %0d: hop_status %h/%h", edge_count - e0, hop_status_profile, hop_status_error);

    always @(posedge ctrl_clk)
        if (trace && (ctrl_rst_n !== 1'b1 || reg_req === 1'b1 || reg_ack === 1'b1))
            $display("trace: ctrl edge %0d: ctrl_rst_n %b reg_req %b addr %h ack %b rdata %h", ctrl_count,
                     ctrl_rst_n, reg_req, reg_addr, reg_ack, reg_rdata);

    // Main

    longint watchdog_ns = 2000000;

    initial begin : watchdog
        #1;
        while ($realtime < watchdog_ns)
            #1000;
        fail($sformatf("watchdog: %s still running at %.0f ns", test_name, $realtime));
        finish_run();
    end

    initial begin : main
        void'($value$plusargs("test=%s", test_name));
        trace = $test$plusargs("trace");
        for (int i = 0; i < 32; i++)
            valid_ring[i] = 1'b0;
        for (int ch = 0; ch < CHANNELS; ch++)
            generator[ch] = 1;
        case (test_name)
            "workload": watchdog_ns = 60000;
            "virus": watchdog_ns = 30000;
            "latency": watchdog_ns = 10000;
            "resets": watchdog_ns = 90000;
            "schedule": watchdog_ns = 50000;
            "registers": watchdog_ns = 300000;
            "bist": watchdog_ns = 90000;
            "phase": watchdog_ns = 30000;
            "merge": watchdog_ns = 60000;
            "overflow": watchdog_ns = 20000;
            "bist_fault": watchdog_ns = 40000;
            default: begin
                fail($sformatf("unknown test '%s'", test_name));
                finish_run();
            end
        endcase

        load_cases({"tests/cases/", test_name, ".txt"});
        power_on();

        case (test_name)
            "workload": run_workload();
            "virus": run_virus();
            "latency": run_latency();
            "resets": run_resets();
            "registers": run_registers();
            default: play_all();
        endcase
        $display("control port: reg_ack %0d to %0d ctrl_clk cycles after reg_req", ack_latency_min, ack_latency_max);

        check_status_lags();
        $display("hop_status_profile follows the hop capture edge by %0d cycles, hop_status_error by %0d",
                 profile_lag + 1, error_lag + 1);
        finish_run();
    end

    task automatic report_throughput(input int block);
        real gsps;
        if (stream_valid_words != stream_checked_words || stream_checked_words != block_length[block])
            fail($sformatf("%0d valid DAC words in a window of %0d cycles", stream_valid_words, block_length[block]));
        gsps = 2.0 * real'(stream_valid_words) / (real'(block_length[block]) * period_ns);
        $display("FIGURE channel_gsps %.6f", gsps);
    endtask

    task automatic run_workload();
        for (int b = 0; b < block_count; b++) begin
            if (block_kind[b] == BLOCK_OPS) begin
                run_ops(b);
            end else if (block_kind[b] == BLOCK_STREAM) begin
                stream_valid_words = 0;
                stream_checked_words = 0;
                play_stream(b);
                report_throughput(b);
            end
        end
    endtask

    task automatic run_virus();
        run_workload();
    endtask

    task automatic run_latency();
        play_all();
        foreach (hop_edges[i])
            if (hop_seen_edge[i] < 0 && i >= 2)
                fail($sformatf("latency: hop %0d at edge %0d switched no channel", i, hop_edges[i]));
        $display("FIGURE hop_latency_cycles %0d", worst_latency);
        if (worst_latency == 0)
            fail("latency: nothing measured");
    endtask

    // Registers: the case file, then transfers back to back with reg_req held high

    task automatic run_registers();
        logic [31:0] data;
        longint first_ack;
        play_all();
        transfer(1'b0, 12'h000, '0, data, 1'b1);
        if (data !== ID_VALUE)
            fail($sformatf("back to back: ID reads %h", data));
        first_ack = last_ack_count;
        transfer(1'b1, 12'h003, 32'h00002345, data, 1'b1);
        transfer(1'b0, 12'h003, '0, data, 1'b1);
        if (data !== 32'h00002345)
            fail($sformatf("back to back: GAIN reads %h", data));
        transfer(1'b0, 12'h001, '0, data, 1'b0);
        if (num_profiles == 0)
            fail("the case file gives no profile count");
        if (data !== {16'd0, 8'(CHANNELS), 8'(num_profiles)})
            fail($sformatf("back to back: PARAMS reads %h, expected %0d profiles", data, num_profiles));
        $display("control port: %0d ctrl_clk cycles per transfer back to back",
                 (last_ack_count - first_ack) / 3);
        for (int i = 0; i < 4; i++)
            check_timebase();

        // run the timebase past 2^17, which the streams do not reach
        while (edge_count - e0 < TIMEBASE_REACH)
            @(negedge clk);
        for (int i = 0; i < 2; i++)
            check_timebase();
    endtask

    // Resets: four core resets in transfers, nine control resets, all in traffic, a core
    // reset with the error feedback of channel 0 held far from zero, and two rst_n pulses
    // shorter than a clk cycle while every channel's feedback is in use

    int core_case = 0;
    int control_case = 0;

    task automatic run_resets();
        int b;
        b = 0;
        while (b < block_count) begin
            if (block_kind[b] == BLOCK_OPS) begin
                run_ops(b);
            end else if (block_kind[b] == BLOCK_STREAM && block_cut_count[b] == 1) begin
                begin_stream(b);
                wait_tag(block_tag0[b] + cut_cycle[block_cut_first[b]]);
                b += 2;
                if (block_kind[b - 1] != BLOCK_CORE_RESET || block_kind[b] != BLOCK_STREAM)
                    fail("resets: a core reset cut must be followed by a stream after the reset");
                if (block_pulse[b - 1] > 0)
                    pulse_reset_case(b, block_pulse[b - 1]);
                else
                    core_reset_case(b);
                stream_ops(b);
                end_stream(b);
            end else if (block_kind[b] == BLOCK_STREAM) begin
                begin_stream(b);
                for (int c = 0; c < block_cut_count[b]; c++) begin
                    wait_tag(block_tag0[b] + cut_cycle[block_cut_first[b] + c]);
                    control_reset_case();
                end
                end_stream(b);
            end
            b++;
        end
    endtask

    // A transfer is open when rst_n falls. It must end within 16 ctrl_clk cycles, either
    // normally or dropped with reg_rdata 0 and STATUS[0] set.
    task automatic core_reset_case(input int next_block);
        logic [11:0] addr;
        logic [31:0] wdata;
        logic [31:0] expected;
        logic [31:0] data;
        logic [31:0] status;
        bit write;
        bit done;
        real offset;
        longint fall;
        int dropped;
        string how;

        // The offsets put the reset ahead of the clk side's access, into a channel
        // access and after the access, so both endings are seen.
        case (core_case)
            0: begin write = 1'b0; addr = 12'h000; wdata = '0; offset = 5.0; end
            1: begin write = 1'b1; addr = 12'h244; wdata = 32'h00001234; offset = 26.0; end
            2: begin write = 1'b0; addr = 12'h000; wdata = '0; offset = 30.0; end
            default: begin write = 1'b0; addr = 12'h741; wdata = '0; offset = 8.0; end
        endcase
        expected = ID_VALUE;
        if (!write && addr != 12'h000)
            read_reg(addr, expected);

        done = 1'b0;
        data = '0;
        fork
            begin
                transfer(write, addr, wdata, data);
                done = 1'b1;
            end
        join_none
        wait (reg_req === 1'b1);
        #(offset);
        assert_core_reset();
        fall = ctrl_count;
        junk_hops = 1'b1;
        junk_valid = 1'b1;
        while (!done)
            @(negedge ctrl_clk);
        if (last_ack_count - fall > 16)
            fail($sformatf("core reset: the open transfer ended %0d ctrl_clk cycles after the reset", last_ack_count - fall));
        dropped = -1;
        if (!write) begin
            if (data === expected)
                dropped = 0;
            else if (data === 32'd0)
                dropped = 1;
            else
                fail($sformatf("core reset: the open read of %h returned %h, expected %h or a drop", addr, data, expected));
        end
        if (dropped == 1)
            how = "as dropped";
        else if (dropped == 0)
            how = "normally";
        else
            how = "";
        $display("core reset %0d: %s of %h open %.1f ns, ended %0d ctrl_clk cycles after the reset %s", core_case,
                 write ? "write" : "read", addr, offset, last_ack_count - fall, how);

        // a request raised in reset waits for the reset to end
        if (core_case == 0) begin
            bit waiting_done;
            waiting_done = 1'b0;
            fork
                begin
                    transfer(1'b0, 12'h003, '0, data);
                    waiting_done = 1'b1;
                end
            join_none
            repeat (6) @(negedge ctrl_clk);
            if (waiting_done)
                fail("core reset: a transfer was taken while the core was in reset");
            while (ctrl_count - fall < 12)
                @(negedge clk);
            begin_stream(next_block, 1'b0);
            release_core_reset();
            while (!waiting_done)
                @(negedge ctrl_clk);
            if (ack_edge <= e0 + 3)
                fail("core reset: the waiting transfer completed before the reset ended");
            if (data !== 32'h00004000)
                fail($sformatf("core reset: GAIN reads %h after the reset, expected 4000", data));
        end else begin
            while (ctrl_count - fall < 12)
                @(negedge clk);
            begin_stream(next_block, 1'b0);
            release_core_reset();

            // an access in the first cycle after the reset ends
            if (core_case == 1) begin
                expect_reg(12'h003, 32'h00004000);
            end else begin
                write_reg(12'h444, 32'hC001D00D);
                expect_reg(12'h444, 32'hC001D00D);
            end
        end
        junk_valid = 1'b0;
        junk_hops = 1'b0;

        // The dropped bit survives a write to STATUS, reads once and then clears. The last
        // case leaves it set for the control reset to clear.
        if (core_case < 3) begin
            write_reg(12'h002, 32'hFFFFFFFF);
            read_reg(12'h002, status);
            if (dropped >= 0 && status[0] !== dropped[0])
                fail($sformatf("core reset: STATUS[0] is %b, the transfer %s dropped", status[0],
                               dropped ? "was" : "was not"));
            expect_reg(12'h002, 32'h0, 32'h1);
        end
        core_case++;
    endtask

    // An rst_n pulse that falls 50 ps after a rising edge and rises before the next, so no
    // edge samples it low. The synchronizer's first flop still loads 1 at the next edge,
    // which is E0, and the partitions get two cycles of reset.
    task automatic pulse_reset_case(input int next_block, input int width_ps);
        longint last_edge;
        @(posedge clk);
        #0.05;
        last_edge = edge_count;
        assert_core_reset();
        #(real'(width_ps) / 1000.0);
        rst_n = 1'b1;
        core_released(last_edge + 1);
        begin_stream(next_block, 1'b0);
        $display("core reset %0d: rst_n pulse of %0d ps after edge %0d", core_case, width_ps, last_edge);
        core_case++;
    endtask

    // A control reset in traffic: no reg_ack for the open transfer, reg_rdata 0 after it,
    // and the core runs on, so the stream checks go on through it.
    task automatic control_reset_case();
        if (control_case >= 4)
            control_reset_long();
        else
            control_reset_short();
        control_case++;
    endtask

    // A control reset held long. In the first case the request falls in the reset's first
    // cycle, in the last three a few cycles before its end, and in each no reg_ack may follow
    // the release. In the second case a LOAD_DATA write is held through the reset, which
    // gives at most two writes: one the core may have taken before the reset held, and the
    // new transfer after it.
    task automatic control_reset_long();
        localparam logic [11:0] LOAD_ADDR = 12'h704;
        localparam logic [11:0] LOAD_DATA = 12'h705;
        logic [31:0] data;
        longint release_count;
        bit keep;
        int drop_before;
        int held;

        keep = (control_case == 5);
        drop_before = (control_case <= 5) ? -1 : control_case - 5;
        held = 14;
        if (keep)
            write_reg(LOAD_ADDR, 32'h00000010);

        @(negedge ctrl_clk);
        port_busy = 1'b1;
        reg_req = 1'b1;
        reg_write = keep;
        reg_addr = keep ? LOAD_DATA : 12'h000;
        reg_wdata = 32'h0BADF00D;
        transfer_open = 1'b1;
        #(10.0);
        ctrl_rst_n = 1'b0;
        control_fall_count = ctrl_count;
        rdata_hold_known = 1'b0;
        for (int cycle = 0; cycle < held; cycle++) begin
            @(negedge ctrl_clk);
            if ((drop_before < 0 && !keep && cycle == 0) || (drop_before >= 0 && cycle == held - drop_before)) begin
                reg_req = 1'b0;
                transfer_open = 1'b0;
            end
        end
        if (reg_rdata !== 32'd0)
            fail($sformatf("reg_rdata %h in control reset, expected 0", reg_rdata));
        rdata_hold = '0;
        rdata_hold_known = 1'b1;

        ctrl_rst_n = 1'b1;
        release_count = ctrl_count;
        ack_bound_base = release_count + 3;
        $display("control reset %0d: held %0d ctrl_clk cycles, %s", control_case, held,
                 keep ? "LOAD_DATA held throughout" :
                 drop_before < 0 ? "request dropped at once" : $sformatf("request dropped %0d cycles before the end", drop_before));
        if (keep) begin
            while (reg_ack !== 1'b1) begin
                @(negedge ctrl_clk);
                if (ctrl_count - release_count > 40) begin
                    fail("control reset: the held request was never taken");
                    break;
                end
            end
            if (ctrl_count - release_count < 4)
                fail("control reset: reg_req taken before edge E0c + 4");
            reg_req = 1'b0;
            transfer_open = 1'b0;
            last_ack_count = ctrl_count;
            port_busy = 1'b0;
            read_reg(LOAD_ADDR, data);
            if (data !== 32'h00000011 && data !== 32'h00000012)
                fail($sformatf("control reset: a LOAD_DATA write held through the reset moved LOAD_ADDR from 010 to %h",
                               data));
            write_reg(LOAD_ADDR, 32'h00000000);
        end else begin
            // any reg_ack now fails in the port monitor, as no transfer is open
            repeat (24) @(negedge ctrl_clk);
            port_busy = 1'b0;
            expect_reg(12'h000, ID_VALUE);
        end
        expect_reg(12'h002, 32'h0, 32'h1);
    endtask

    task automatic control_reset_short();
        logic [31:0] data;
        logic [31:0] old_value;
        longint release_count;
        bit keep;
        logic [11:0] addr;
        logic [31:0] wdata;
        bit write;
        real offset;

        case (control_case)
            0: begin write = 1'b0; addr = 12'h000; wdata = '0; offset = 12.0; keep = 1'b0; end
            1: begin write = 1'b1; addr = 12'h144; wdata = 32'h13579BDF; offset = 20.0; keep = 1'b1; end
            2: begin write = 1'b1; addr = 12'h145; wdata = 32'h2468ACE0; offset = 30.0; keep = 1'b0; end
            default: begin write = 1'b0; addr = 12'h000; wdata = '0; offset = -1.0; keep = 1'b0; end
        endcase
        old_value = '0;
        if (write)
            read_reg(addr, old_value);

        // open a transfer by hand, so that the reset can cut it
        if (offset >= 0.0) begin
            @(negedge ctrl_clk);
            port_busy = 1'b1;
            reg_req = 1'b1;
            reg_write = write;
            reg_addr = addr;
            reg_wdata = wdata;
            transfer_open = 1'b1;
            #(offset);
        end
        else
            @(negedge ctrl_clk);
        ctrl_rst_n = 1'b0;
        control_fall_count = ctrl_count;
        rdata_hold_known = 1'b0;
        if (!keep) begin
            @(negedge ctrl_clk);
            reg_req = 1'b0;
            transfer_open = 1'b0;
        end
        repeat (6) @(negedge ctrl_clk);
        if (reg_rdata !== 32'd0)
            fail($sformatf("reg_rdata %h in control reset, expected 0", reg_rdata));
        rdata_hold = '0;
        rdata_hold_known = 1'b1;

        // release at a falling edge; the port ignores reg_req until edge E0c + 4
        ctrl_rst_n = 1'b1;
        release_count = ctrl_count;
        ack_bound_base = release_count + 3;
        if (keep) begin
            while (reg_ack !== 1'b1) begin
                @(negedge ctrl_clk);
                if (ctrl_count - release_count > 40) begin
                    fail("control reset: the held request was never taken");
                    break;
                end
            end
            if (ctrl_count - release_count < 4)
                fail("control reset: reg_req taken before edge E0c + 4");
            reg_req = 1'b0;
            transfer_open = 1'b0;
            rdata_hold = reg_rdata;
            last_ack_count = ctrl_count;
            port_busy = 1'b0;
            @(negedge ctrl_clk);
            expect_reg(addr, wdata);
        end else begin
            port_busy = 1'b0;
            read_reg(write ? addr : 12'h000, data);
            if (ctrl_count - release_count < 5)
                fail("control reset: reg_req taken before edge E0c + 4");
            if (!write && data !== ID_VALUE)
                fail($sformatf("control reset: ID reads %h after the reset", data));
            if (write && data !== old_value && data !== wdata)
                fail($sformatf("control reset: %h reads %h, expected %h or %h", addr, data, old_value, wdata));
        end
        expect_reg(12'h002, 32'h0, 32'h1);
    endtask

endmodule
