// Hop merge, profile select and sample phases of one channel.
// The first stage merges the fast and the scheduled hop per sample and registers
// one-hot selects, the second selects accumulator, frequency word and offset with an
// AND-OR over the profiles, and the third adds them into the two sample phases.
// Reset handling is folded into the one-hot selects, so a reset sample reads zero
// where its accumulator would be.
module profile_select #(
    parameter NUM_PROFILES = 8
) (
    input                             clk,
    input                             reset,
    input                             fast_valid,
    input      [4:0]                  fast_profile,
    input                             fast_sample,
    input                             fast_reset,
    input                             sched_valid,
    input      [4:0]                  sched_profile,
    input                             sched_sample,
    input                             sched_reset,
    input      [NUM_PROFILES*32-1:0]  acc_all,
    input      [NUM_PROFILES*32-1:0]  freq_all,
    input      [NUM_PROFILES*16-1:0]  offset_all,
    output reg [NUM_PROFILES-1:0]     land_sel0,
    output reg [NUM_PROFILES-1:0]     land_sel1,
    output reg                        land_reset0,
    output reg                        land_reset1,
    output reg [31:0]                 phase0,
    output reg [31:0]                 phase1,
    output reg                        phase_reset0,
    output reg                        phase_reset1,
    output reg [4:0]                  current_profile,
    output reg                        bad_fast,
    output reg                        bad_sched,
    output reg                        overridden
);

    localparam [NUM_PROFILES-1:0] FIRST_PROFILE = 1;

    // profile decode
    wire [NUM_PROFILES-1:0] fast_decode;
    wire [NUM_PROFILES-1:0] sched_decode;

    genvar p;
    generate
        for (p = 0; p < NUM_PROFILES; p = p + 1) begin : decode
            localparam [4:0] INDEX = p;

            assign fast_decode[p] = fast_profile == INDEX;
            assign sched_decode[p] = sched_profile == INDEX;
        end
    endgenerate

    // candidates, out-of-range profiles dropped
    wire fast_ok = fast_valid && (|fast_decode);
    wire sched_in_range = |sched_decode;
    wire sched_ok = sched_valid && sched_in_range;
    wire fast_on0 = fast_ok && !fast_sample;
    wire fast_on1 = fast_ok && fast_sample;

    // landing outcome for one place of the scheduled hop
    // The fast hop wins its own sample, and sample 1 follows sample 0 when it has no hop
    // of its own. Sample 1 drops its accumulator where sample 0 of the same profile was
    // reset, because the accumulator still holds the phase from before that reset.
    localparam LANDING_BITS = 5 * NUM_PROFILES + 7;

    function [LANDING_BITS-1:0] landing;
        input                    scheduled0;
        input                    scheduled1;
        input                    fast0;
        input                    fast1;
        input                    fast_load;
        input [4:0]              fast_number;
        input [NUM_PROFILES-1:0] fast_onehot;
        input                    sched_load;
        input [4:0]              sched_number;
        input [NUM_PROFILES-1:0] sched_onehot;
        input [NUM_PROFILES-1:0] current_onehot;
        input [4:0]              current_number;
        reg   [NUM_PROFILES-1:0] onehot0;
        reg   [NUM_PROFILES-1:0] onehot1;
        reg   [NUM_PROFILES-1:0] load0_mask;
        reg   [NUM_PROFILES-1:0] load1_mask;
        reg   [4:0]              number0;
        reg   [4:0]              number1;
        reg                      load0;
        reg                      load1;
        begin
            onehot0 = fast0 ? fast_onehot : scheduled0 ? sched_onehot : current_onehot;
            onehot1 = fast1 ? fast_onehot : scheduled1 ? sched_onehot : onehot0;
            number0 = fast0 ? fast_number : scheduled0 ? sched_number : current_number;
            number1 = fast1 ? fast_number : scheduled1 ? sched_number : number0;
            load0 = fast0 ? fast_load : scheduled0 && sched_load;
            load1 = fast1 ? fast_load : scheduled1 && sched_load;
            load0_mask = {NUM_PROFILES{load0}};
            load1_mask = {NUM_PROFILES{load1}};
            landing = {onehot0, onehot1, onehot0 & ~load0_mask, onehot1 & ~load1_mask & ~(onehot0 & load0_mask), onehot1 & ~load1_mask, load0, load1, number1};
        end
    endfunction

    // The due test of the sequencer settles sched_valid and sched_sample late in the
    // cycle, so all three outcomes are formed first and those two inputs pick one last.
    wire [LANDING_BITS-1:0] landing_none = landing(1'b0, 1'b0, fast_on0, fast_on1, fast_reset, fast_profile, fast_decode, sched_reset, sched_profile, sched_decode, land_sel1, current_profile);
    wire [LANDING_BITS-1:0] landing_sample0 = landing(1'b1, 1'b0, fast_on0, fast_on1, fast_reset, fast_profile, fast_decode, sched_reset, sched_profile, sched_decode, land_sel1, current_profile);
    wire [LANDING_BITS-1:0] landing_sample1 = landing(1'b0, 1'b1, fast_on0, fast_on1, fast_reset, fast_profile, fast_decode, sched_reset, sched_profile, sched_decode, land_sel1, current_profile);
    wire [LANDING_BITS-1:0] landing_next = !sched_ok ? landing_none : sched_sample ? landing_sample1 : landing_sample0;

    localparam PICK_BASE = 7;

    // stage 4: one-hot selects
    // The pick registers feed the AND-OR with reset samples already masked out.
    reg [NUM_PROFILES-1:0] acc0_pick;
    reg [NUM_PROFILES-1:0] acc1_pick;
    reg [NUM_PROFILES-1:0] freq1_pick;

    always @(posedge clk) begin
        if (reset) begin
            land_sel0 <= FIRST_PROFILE;
            land_sel1 <= FIRST_PROFILE;
            land_reset0 <= 1'b0;
            land_reset1 <= 1'b0;
            current_profile <= 5'd0;
            acc0_pick <= FIRST_PROFILE;
            acc1_pick <= FIRST_PROFILE;
            freq1_pick <= FIRST_PROFILE;
            bad_fast <= 1'b0;
            bad_sched <= 1'b0;
            overridden <= 1'b0;
        end else begin
            land_sel0 <= landing_next[PICK_BASE+4*NUM_PROFILES +: NUM_PROFILES];
            land_sel1 <= landing_next[PICK_BASE+3*NUM_PROFILES +: NUM_PROFILES];
            acc0_pick <= landing_next[PICK_BASE+2*NUM_PROFILES +: NUM_PROFILES];
            acc1_pick <= landing_next[PICK_BASE+NUM_PROFILES +: NUM_PROFILES];
            freq1_pick <= landing_next[PICK_BASE +: NUM_PROFILES];
            land_reset0 <= landing_next[6];
            land_reset1 <= landing_next[5];
            current_profile <= landing_next[4:0];
            bad_fast <= fast_valid && !fast_ok;
            bad_sched <= sched_valid && !sched_in_range;
            overridden <= fast_ok && sched_ok && (fast_sample == sched_sample);
        end
    end

    // AND-OR select
    reg [31:0] or_acc0;
    reg [31:0] or_acc1;
    reg [31:0] or_freq1;
    reg [15:0] or_offset0;
    reg [15:0] or_offset1;

    integer q;
    always @(*) begin
        or_acc0 = 32'd0;
        or_acc1 = 32'd0;
        or_freq1 = 32'd0;
        or_offset0 = 16'd0;
        or_offset1 = 16'd0;
        for (q = 0; q < NUM_PROFILES; q = q + 1) begin
            or_acc0 = or_acc0 | (acc_all[32*q +: 32] & {32{acc0_pick[q]}});
            or_acc1 = or_acc1 | (acc_all[32*q +: 32] & {32{acc1_pick[q]}});
            or_freq1 = or_freq1 | (freq_all[32*q +: 32] & {32{freq1_pick[q]}});
            or_offset0 = or_offset0 | (offset_all[16*q +: 16] & {16{land_sel0[q]}});
            or_offset1 = or_offset1 | (offset_all[16*q +: 16] & {16{land_sel1[q]}});
        end
    end

    // stage 5: selected words
    reg [31:0] selected_acc0;
    reg [31:0] selected_acc1;
    reg [31:0] selected_freq1;
    reg [15:0] selected_offset0;
    reg [15:0] selected_offset1;
    reg        selected_reset0;
    reg        selected_reset1;

    // Stages 5 and 6 reset to the words that a reset flushes through them (every
    // accumulator, frequency word and offset is 0 in reset), so the phase shaper's
    // error register takes no phase from before a reset of one or two cycles.
    always @(posedge clk) begin
        if (reset) begin
            selected_acc0 <= 32'd0;
            selected_acc1 <= 32'd0;
            selected_freq1 <= 32'd0;
            selected_offset0 <= 16'd0;
            selected_offset1 <= 16'd0;
            selected_reset0 <= 1'b0;
            selected_reset1 <= 1'b0;
        end else begin
            selected_acc0 <= or_acc0;
            selected_acc1 <= or_acc1;
            selected_freq1 <= or_freq1;
            selected_offset0 <= or_offset0;
            selected_offset1 <= or_offset1;
            selected_reset0 <= land_reset0;
            selected_reset1 <= land_reset1;
        end
    end

    // stage 6: sample phases
    always @(posedge clk) begin
        if (reset) begin
            phase0 <= 32'd0;
            phase1 <= 32'd0;
            phase_reset0 <= 1'b0;
            phase_reset1 <= 1'b0;
        end else begin
            phase0 <= selected_acc0 + {selected_offset0, 16'd0};
            phase1 <= selected_acc1 + selected_freq1 + {selected_offset1, 16'd0};
            phase_reset0 <= selected_reset0;
            phase_reset1 <= selected_reset1;
        end
    end

endmodule
