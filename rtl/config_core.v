// Core side of the configuration handshake. In the first cycle A with the
// synchronized request high and the acknowledge low, the masked fields of the
// held word set update the core copy, the live values are captured, a load
// command is issued for every tap concerned and the acknowledge rises. The held
// word set is copied into core registers at the end of A, so every path from
// the held set ends on a register beside it through its reset alone, and the
// delay is converted to word, offset and fraction from the copy in cycle A + 1.

`include "ffe_params.vh"

module config_core (
    input  wire                         clk,
    input  wire                         core_reset,
    input  wire                         scan_en,
    input  wire                         request,
    output reg                          acknowledge,
    input  wire [4:0]                   held_latency,
    input  wire [2:0]                   held_phase,
    input  wire [`FFE_NUM_TAPS-1:0]     held_enable,
    input  wire [`FFE_NUM_TAPS-1:0]     held_freeze,
    input  wire [17*`FFE_NUM_TAPS-1:0]  held_delay,
    input  wire [8*`FFE_NUM_TAPS-1:0]   held_gain,
    input  wire [8*`FFE_NUM_TAPS-1:0]   held_gain_step,
    input  wire [9*`FFE_NUM_TAPS-1:0]   held_delay_step,
    input  wire [4*`FFE_NUM_TAPS:0]     held_mask,
    output reg  [4:0]                   err_latency,
    output reg  [2:0]                   lms_phase,
    output reg  [`FFE_NUM_TAPS-1:0]     freeze,
    output reg  [8*`FFE_NUM_TAPS-1:0]   gain_step,
    output reg  [9*`FFE_NUM_TAPS-1:0]   delay_step,
    output reg  [`FFE_NUM_TAPS-1:0]     load_valid,
    output reg  [`FFE_NUM_TAPS-1:0]     load_enable_written,
    output reg  [`FFE_NUM_TAPS-1:0]     load_delay_written,
    output reg  [`FFE_NUM_TAPS-1:0]     load_gain_written,
    output reg  [`FFE_NUM_TAPS-1:0]     load_enable,
    output reg  [8*`FFE_NUM_TAPS-1:0]   load_delay_word,
    output reg  [6*`FFE_NUM_TAPS-1:0]   load_delay_offset,
    output reg  [4*`FFE_NUM_TAPS-1:0]   load_delay_frac,
    output reg  [8*`FFE_NUM_TAPS-1:0]   load_gain,
    input  wire [8*`FFE_NUM_TAPS-1:0]   live_gain,
    input  wire [17*`FFE_NUM_TAPS-1:0]  live_delay,
    output reg  [8*`FFE_NUM_TAPS-1:0]   snapshot_gain,
    output reg  [17*`FFE_NUM_TAPS-1:0]  snapshot_delay
);

    localparam integer NUM_TAPS = `FFE_NUM_TAPS;

    // Request synchronizer and acknowledge
    wire request_seen;
    wire apply;

    sync_2ff request_sync (
        .clk(clk),
        .reset(core_reset),
        .in(request),
        .out(request_seen)
    );

    assign apply = request_seen & ~acknowledge;

    always @(posedge clk) begin
        if (core_reset) begin
            acknowledge <= 1'b0;
        end else if (apply) begin
            acknowledge <= 1'b1;
        end else if (!request_seen) begin
            acknowledge <= 1'b0;
        end
    end

    // Global fields
    always @(posedge clk) begin
        if (core_reset) begin
            err_latency <= 5'd0;
            lms_phase <= 3'd0;
        end else if (apply && held_mask[0]) begin
            err_latency <= held_latency;
            lms_phase <= held_phase;
        end
    end

    // Snapshot of the live values
    // The APB side may sample the snapshot at any pclk edge of a handshake, also one
    // that a core reset overtakes, so it changes in cycle A alone and has no reset.
    wire snapshot_clk;

    clock_gate snapshot_gate (
        .clk(clk),
        .enable(apply),
        .test_enable(scan_en),
        .gated_clk(snapshot_clk)
    );

    always @(posedge snapshot_clk) begin
        snapshot_gain <= live_gain;
        snapshot_delay <= live_delay;
    end

    // Load commands
    // Every masked tap field and a masked CTRL issue a load, which bumps the
    // tap's load count in the scheduler even when no value is written.
    reg [NUM_TAPS-1:0] command_valid;
    wire               command_clk;
    wire               load_update;

    clock_gate command_gate (
        .clk(clk),
        .enable(apply | core_reset),
        .test_enable(scan_en),
        .gated_clk(command_clk)
    );

    // The load registers stand along the strip beside the schedulers they feed, so
    // they take a plain enable: one clock gate for all of them would have to open
    // ahead of a branch that spans the strip. A reset reaches the enable through a
    // copy of the core reset one cycle later, since the reset's own tree spans the
    // whole strip before the enable's does. Nothing reads the load registers while
    // load_valid is low, which a core reset clears at once.
    reg load_reset;

    always @(posedge clk) begin
        load_reset <= core_reset;
    end

    assign load_update = (|command_valid) | load_reset;

    genvar tap;
    generate
        for (tap = 0; tap < NUM_TAPS; tap = tap + 1) begin : taps
            wire        mask_tap_ctrl;
            wire        mask_delay;
            wire        mask_gain;
            wire        mask_step;
            wire [8:0]  coarse_delay;
            wire [16:0] word_product;
            wire [7:0]  word;
            wire [1:0]  word_remainder;

            assign mask_tap_ctrl = held_mask[4 * tap + 1];
            assign mask_delay = held_mask[4 * tap + 2];
            assign mask_gain = held_mask[4 * tap + 3];
            assign mask_step = held_mask[4 * tap + 4];

            // Core copy of the tap fields
            always @(posedge clk) begin
                if (core_reset) begin
                    freeze[tap] <= 1'b0;
                end else if (apply && mask_tap_ctrl) begin
                    freeze[tap] <= held_freeze[tap];
                end
            end

            always @(posedge clk) begin
                if (core_reset) begin
                    gain_step[8 * tap +: 8] <= 8'd0;
                    delay_step[9 * tap +: 9] <= 9'd0;
                end else if (apply && mask_step) begin
                    gain_step[8 * tap +: 8] <= held_gain_step[8 * tap +: 8];
                    delay_step[9 * tap +: 9] <= held_delay_step[9 * tap +: 9];
                end
            end

            // Command and copy of the tap fields at the end of A
            reg        command_enable_written;
            reg        command_delay_written;
            reg        command_gain_written;
            reg        command_enable;
            reg [7:0]  command_gain;
            reg [16:0] command_delay;

            always @(posedge clk) begin
                if (core_reset) begin
                    command_valid[tap] <= 1'b0;
                end else begin
                    command_valid[tap] <= apply & (held_mask[0] | mask_tap_ctrl | mask_delay | mask_gain | mask_step);
                end
            end

            always @(posedge command_clk) begin
                if (core_reset) begin
                    command_enable_written <= 1'b0;
                    command_delay_written <= 1'b0;
                    command_gain_written <= 1'b0;
                    command_enable <= 1'b0;
                    command_gain <= 8'd0;
                    command_delay <= 17'd0;
                end else begin
                    command_enable_written <= mask_tap_ctrl;
                    command_delay_written <= mask_delay;
                    command_gain_written <= mask_gain;
                    command_enable <= held_enable[tap];
                    command_gain <= held_gain[8 * tap +: 8];
                    command_delay <= held_delay[17 * tap +: 17];
                end
            end

            // Delay conversion in A + 1
            // The integer delay is 16 x + y with y below 16, so its word is x / 3
            // and its offset is 16 (x mod 3) + y. We take x / 3 as (171 x) >> 9,
            // exact for every x below 512, and x mod 3 as (x + x / 3) mod 4.
            assign coarse_delay = command_delay[8 +: 9];
            assign word_product = {8'd0, coarse_delay} * 17'd171;
            assign word = word_product[16:9];
            assign word_remainder = coarse_delay[1:0] + word[1:0];

            always @(posedge clk) begin
                if (load_update) begin
                    load_enable_written[tap] <= command_enable_written;
                    load_delay_written[tap] <= command_delay_written;
                    load_gain_written[tap] <= command_gain_written;
                    load_enable[tap] <= command_enable;
                    load_gain[8 * tap +: 8] <= command_gain;
                    load_delay_word[8 * tap +: 8] <= word;
                    load_delay_offset[6 * tap +: 6] <= {word_remainder, command_delay[4 +: 4]};
                    load_delay_frac[4 * tap +: 4] <= command_delay[0 +: 4];
                end
            end

            always @(posedge clk) begin
                if (core_reset) begin
                    load_valid[tap] <= 1'b0;
                end else begin
                    load_valid[tap] <= command_valid[tap];
                end
            end
        end
    endgenerate

endmodule
