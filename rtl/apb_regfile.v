// APB register file and the APB side of the configuration handshake. An access
// that needs the core loads the held word set and mask and raises the request
// (state REQUEST), completes when the synchronized acknowledge is seen, and the
// handshake then waits in DROP for the acknowledge to fall. A core reset seen
// through its synchronizer aborts the handshake and sets the replay flag, and
// the replay sends every register with a full mask.

`include "ffe_params.vh"

module apb_regfile (
    input  wire                         pclk,
    input  wire                         apb_reset,
    input  wire                         scan_en,
    input  wire                         rst_n,
    input  wire                         apb_psel,
    input  wire                         apb_penable,
    input  wire                         apb_pwrite,
    input  wire [11:0]                  apb_paddr,
    input  wire [31:0]                  apb_pwdata,
    output reg  [31:0]                  apb_prdata,
    output wire                         apb_pready,
    output wire                         apb_pslverr,
    output wire                         request,
    input  wire                         acknowledge,
    output reg  [4:0]                   held_latency,
    output reg  [2:0]                   held_phase,
    output reg  [`FFE_NUM_TAPS-1:0]     held_enable,
    output reg  [`FFE_NUM_TAPS-1:0]     held_freeze,
    output reg  [17*`FFE_NUM_TAPS-1:0]  held_delay,
    output reg  [8*`FFE_NUM_TAPS-1:0]   held_gain,
    output reg  [8*`FFE_NUM_TAPS-1:0]   held_gain_step,
    output reg  [9*`FFE_NUM_TAPS-1:0]   held_delay_step,
    output reg  [4*`FFE_NUM_TAPS:0]     held_mask,
    input  wire [8*`FFE_NUM_TAPS-1:0]   snapshot_gain,
    input  wire [17*`FFE_NUM_TAPS-1:0]  snapshot_delay
);

    localparam integer NUM_TAPS = `FFE_NUM_TAPS;
    localparam integer MASK_BITS = 4 * NUM_TAPS + 1;

    // Legal DELAY_INIT range in 1/16 UI
    // Above two taps the largest legal delay does not fit the 17-bit field, so
    // the field's own maximum is the upper bound.
    localparam integer DELAY_MIN = 48 * (14 + NUM_TAPS) + 1;
    localparam integer DELAY_MAX = 48 * (64 * NUM_TAPS + 12) - 2;
    localparam integer DELAY_LOW = 16 * DELAY_MIN;
    localparam integer DELAY_HIGH = (16 * DELAY_MAX + 15 > 131071) ? 131071 : 16 * DELAY_MAX + 15;
    localparam [16:0] DELAY_LOW_VALUE = DELAY_LOW[16:0];
    localparam [16:0] DELAY_HIGH_VALUE = DELAY_HIGH[16:0];

    // Synchronizers
    wire acknowledge_seen;
    wire core_running;
    wire core_in_reset;

    sync_2ff acknowledge_sync (
        .clk(pclk),
        .reset(1'b0),
        .in(acknowledge),
        .out(acknowledge_seen)
    );

    sync_2ff core_reset_sync (
        .clk(pclk),
        .reset(1'b0),
        .in(rst_n),
        .out(core_running)
    );

    assign core_in_reset = ~core_running;

    // Address decode
    // The address and direction are registered at every edge. APB holds them
    // from the setup phase through the access, so an access phase decodes its
    // own address, and the outputs depend on the bus only through psel and penable.
    reg  [9:0]          address;
    reg                 write;
    wire [3:0]          region;
    wire [5:0]          offset;
    wire                hit_ctrl;
    wire                hit_status;
    wire [NUM_TAPS-1:0] hit_tap_ctrl;
    wire [NUM_TAPS-1:0] hit_delay_init;
    wire [NUM_TAPS-1:0] hit_gain_init;
    wire [NUM_TAPS-1:0] hit_step;
    wire [NUM_TAPS-1:0] hit_delay_live;
    wire [NUM_TAPS-1:0] hit_gain_live;

    always @(posedge pclk) begin
        address <= apb_paddr[11:2];
        write <= apb_pwrite;
    end

    assign region = address[9:6];
    assign offset = address[5:0];
    assign hit_ctrl = (region == 4'd0) & (offset == 6'd0);
    assign hit_status = (region == 4'd0) & (offset == 6'd1);

    genvar tap;
    generate
        for (tap = 0; tap < NUM_TAPS; tap = tap + 1) begin : decode
            wire tap_region;

            assign tap_region = (region == tap + 1);
            assign hit_tap_ctrl[tap] = tap_region & (offset == 6'd0);
            assign hit_delay_init[tap] = tap_region & (offset == 6'd1);
            assign hit_gain_init[tap] = tap_region & (offset == 6'd2);
            assign hit_step[tap] = tap_region & (offset == 6'd3);
            assign hit_delay_live[tap] = tap_region & (offset == 6'd4);
            assign hit_gain_live[tap] = tap_region & (offset == 6'd5);
        end
    endgenerate

    // Mask bits of the written register, in held_mask order
    wire [MASK_BITS-1:0] hit_mask;

    assign hit_mask[0] = hit_ctrl;

    generate
        for (tap = 0; tap < NUM_TAPS; tap = tap + 1) begin : mask_order
            assign hit_mask[4 * tap + 1] = hit_tap_ctrl[tap];
            assign hit_mask[4 * tap + 2] = hit_delay_init[tap];
            assign hit_mask[4 * tap + 3] = hit_gain_init[tap];
            assign hit_mask[4 * tap + 4] = hit_step[tap];
        end
    endgenerate

    // Access classes
    wire access;
    wire hit_writable;
    wire hit_live;
    wire hit_listed;
    wire needs_core;
    wire refused;

    assign access = apb_psel & apb_penable;
    assign hit_writable = |hit_mask;
    assign hit_live = (|hit_delay_live) | (|hit_gain_live);
    assign hit_listed = hit_writable | hit_status | hit_live;
    assign needs_core = write ? hit_writable : hit_live;
    assign refused = write ? ~hit_writable : ~hit_listed;

    // Handshake state
    // IDLE is both bits low. The request is the REQUEST flop itself, so it
    // crosses to the core without a decode in front of it.
    reg  state_request;
    reg  state_drop;
    reg  replay;
    wire state_idle;
    wire core_ready;
    wire handshake_done;
    wire start;
    wire start_write;
    wire finish;

    assign state_idle = ~state_request & ~state_drop;
    assign core_ready = ~core_in_reset & ~replay;
    assign handshake_done = state_request & acknowledge_seen;
    assign start = ~apb_reset & ~core_in_reset & state_idle & (replay | (access & needs_core));
    assign start_write = start & (replay | write);
    assign finish = ~apb_reset & ~core_in_reset & handshake_done;
    assign request = state_request;

    // An APB reset loads the replay flag from the core-reset synchronizer, so an
    // APB reset alone starts no replay.
    always @(posedge pclk) begin
        if (apb_reset) begin
            state_request <= 1'b0;
            state_drop <= 1'b1;
            replay <= core_in_reset;
        end else if (core_in_reset) begin
            state_request <= 1'b0;
            state_drop <= 1'b1;
            replay <= 1'b1;
        end else if (start) begin
            state_request <= 1'b1;
        end else if (handshake_done) begin
            state_request <= 1'b0;
            state_drop <= 1'b1;
            replay <= 1'b0;
        end else if (state_drop && !acknowledge_seen) begin
            state_drop <= 1'b0;
        end
    end

    // Snapshot copy
    // The live values cross from the core in the snapshot, which the core writes
    // at the edge that raises the acknowledge and then holds. The copy takes it on
    // every edge of a request, so at the edge after which the synchronized
    // acknowledge is seen it takes a value that has been stable for at least a
    // pclk period, and the read data comes from pclk registers only.
    reg [8*NUM_TAPS-1:0]  live_gain_copy;
    reg [17*NUM_TAPS-1:0] live_delay_copy;

    always @(posedge pclk) begin
        if (state_request) begin
            live_gain_copy <= snapshot_gain;
            live_delay_copy <= snapshot_delay;
        end
    end

    // Registers
    reg  [4:0]             ctrl_latency;
    reg  [2:0]             ctrl_phase;
    wire [NUM_TAPS-1:0]    tap_enable;
    wire [NUM_TAPS-1:0]    tap_freeze;
    wire [17*NUM_TAPS-1:0] delay_init;
    wire [8*NUM_TAPS-1:0]  gain_init;
    wire [8*NUM_TAPS-1:0]  gain_step;
    wire [9*NUM_TAPS-1:0]  delay_step;

    // Written values, clipped
    wire [16:0] written_delay;
    wire [16:0] clipped_delay;
    wire [2:0]  written_phase;
    wire [2:0]  clipped_phase;

    assign written_delay = apb_pwdata[16:0];
    assign clipped_delay = (written_delay < DELAY_LOW_VALUE) ? DELAY_LOW_VALUE : ((written_delay > DELAY_HIGH_VALUE) ? DELAY_HIGH_VALUE : written_delay);
    assign written_phase = apb_pwdata[10:8];
    assign clipped_phase = (written_phase > 3'd5) ? 3'd5 : written_phase;

    // Held word set and mask
    // These are not reset, so an APB reset never changes a set that the core
    // may be sampling for an aborted handshake.
    wire [MASK_BITS-1:0] replace;

    assign replace = hit_mask & {MASK_BITS{~replay}};

    always @(posedge pclk) begin
        if (start) begin
            held_mask <= replay ? {MASK_BITS{1'b1}} : (hit_mask & {MASK_BITS{write}});
        end
    end

    always @(posedge pclk) begin
        if (start_write) begin
            held_latency <= replace[0] ? apb_pwdata[4:0] : ctrl_latency;
            held_phase <= replace[0] ? clipped_phase : ctrl_phase;
        end
    end

    generate
        for (tap = 0; tap < NUM_TAPS; tap = tap + 1) begin : held_taps
            always @(posedge pclk) begin
                if (start_write) begin
                    held_enable[tap] <= replace[4 * tap + 1] ? apb_pwdata[0] : tap_enable[tap];
                    held_freeze[tap] <= replace[4 * tap + 1] ? apb_pwdata[1] : tap_freeze[tap];
                    held_delay[17 * tap +: 17] <= replace[4 * tap + 2] ? clipped_delay : delay_init[17 * tap +: 17];
                    held_gain[8 * tap +: 8] <= replace[4 * tap + 3] ? apb_pwdata[7:0] : gain_init[8 * tap +: 8];
                    held_gain_step[8 * tap +: 8] <= replace[4 * tap + 4] ? apb_pwdata[7:0] : gain_step[8 * tap +: 8];
                    held_delay_step[9 * tap +: 9] <= replace[4 * tap + 4] ? apb_pwdata[24:16] : delay_step[9 * tap +: 9];
                end
            end
        end
    endgenerate

    // Register banks
    // A completed write copies its field from the held set. Each bank has its
    // own clock gate, open for that write and during the APB reset.
    wire [MASK_BITS-1:0] bank_write;
    wire [MASK_BITS-1:0] bank_clk;

    assign bank_write = held_mask & {MASK_BITS{finish & ~replay}};

    genvar bank;
    generate
        for (bank = 0; bank < MASK_BITS; bank = bank + 1) begin : bank_gates
            clock_gate bank_gate (
                .clk(pclk),
                .enable(bank_write[bank] | apb_reset),
                .test_enable(scan_en),
                .gated_clk(bank_clk[bank])
            );
        end
    endgenerate

    always @(posedge bank_clk[0]) begin
        if (apb_reset) begin
            ctrl_latency <= 5'd0;
            ctrl_phase <= 3'd0;
        end else begin
            ctrl_latency <= held_latency;
            ctrl_phase <= held_phase;
        end
    end

    generate
        for (tap = 0; tap < NUM_TAPS; tap = tap + 1) begin : tap_banks
            reg        enable_value;
            reg        freeze_value;
            reg [16:0] delay_value;
            reg [7:0]  gain_value;
            reg [7:0]  gain_step_value;
            reg [8:0]  delay_step_value;

            always @(posedge bank_clk[4 * tap + 1]) begin
                if (apb_reset) begin
                    enable_value <= 1'b0;
                    freeze_value <= 1'b0;
                end else begin
                    enable_value <= held_enable[tap];
                    freeze_value <= held_freeze[tap];
                end
            end

            always @(posedge bank_clk[4 * tap + 2]) begin
                if (apb_reset) begin
                    delay_value <= DELAY_LOW_VALUE;
                end else begin
                    delay_value <= held_delay[17 * tap +: 17];
                end
            end

            always @(posedge bank_clk[4 * tap + 3]) begin
                if (apb_reset) begin
                    gain_value <= 8'd0;
                end else begin
                    gain_value <= held_gain[8 * tap +: 8];
                end
            end

            always @(posedge bank_clk[4 * tap + 4]) begin
                if (apb_reset) begin
                    gain_step_value <= 8'd0;
                    delay_step_value <= 9'd0;
                end else begin
                    gain_step_value <= held_gain_step[8 * tap +: 8];
                    delay_step_value <= held_delay_step[9 * tap +: 9];
                end
            end

            assign tap_enable[tap] = enable_value;
            assign tap_freeze[tap] = freeze_value;
            assign delay_init[17 * tap +: 17] = delay_value;
            assign gain_init[8 * tap +: 8] = gain_value;
            assign gain_step[8 * tap +: 8] = gain_step_value;
            assign delay_step[9 * tap +: 9] = delay_step_value;
        end
    endgenerate

    // Completion
    // No access completes during the APB reset. Outside it, an access that
    // needs the core while the core is not ready is refused at once.
    wire complete;
    wire error;

    assign complete = access & ~apb_reset & (~needs_core | ~core_ready | handshake_done);
    assign error = refused | (needs_core & ~core_ready);
    assign apb_pready = complete;
    assign apb_pslverr = complete & error;

    // Read data, zero outside a completing read
    integer index;
    always @(*) begin
        apb_prdata = 32'd0;
        if (complete && !error && !write) begin
            if (hit_ctrl) begin
                apb_prdata = {21'd0, ctrl_phase, 3'd0, ctrl_latency};
            end
            if (hit_status) begin
                apb_prdata = {30'd0, ~state_idle, core_ready};
            end
            for (index = 0; index < NUM_TAPS; index = index + 1) begin
                if (hit_tap_ctrl[index]) begin
                    apb_prdata = {30'd0, tap_freeze[index], tap_enable[index]};
                end
                if (hit_delay_init[index]) begin
                    apb_prdata = {15'd0, delay_init[17 * index +: 17]};
                end
                if (hit_gain_init[index]) begin
                    apb_prdata = {24'd0, gain_init[8 * index +: 8]};
                end
                if (hit_step[index]) begin
                    apb_prdata = {7'd0, delay_step[9 * index +: 9], 8'd0, gain_step[8 * index +: 8]};
                end
                if (hit_delay_live[index]) begin
                    apb_prdata = {15'd0, live_delay_copy[17 * index +: 17]};
                end
                if (hit_gain_live[index]) begin
                    apb_prdata = {24'd0, live_gain_copy[8 * index +: 8]};
                end
            end
        end
    end

endmodule
