// West capture of the input samples and the spine register toward the partitions
module sample_input (
    input              clk,
    input              core_reset,
    input              sample_in_valid,
    input      [511:0] sample_in_data,
    output reg         spine_valid,
    output reg [511:0] spine_data
);

    reg         west_valid;
    reg [511:0] west_data;

    // Samples are zeroed when not valid and during reset, so every partition
    // mixes zero then. The zeroing by the valid is done on the way into the
    // spine register, so that sample_in_valid drives only its own capture
    // register and does not fan out to the 512 data bits in the port's stage.
    // The capture registers are still cleared during reset, so that they are
    // known after reset and a scan chain may end on them.
    wire accept = sample_in_valid & ~core_reset;

    // West capture
    always @(posedge clk) begin
        west_valid <= accept;
        west_data <= sample_in_data & {512{~core_reset}};
    end

    // Spine
    always @(posedge clk) begin
        if (core_reset) begin
            spine_valid <= 1'b0;
        end else begin
            spine_valid <= west_valid;
        end
    end

    always @(posedge clk) begin
        spine_data <= west_data & {512{west_valid}};
    end

endmodule
