// Sign-sign LMS engine. The F19 regressors of the last 32 cycles are kept in a
// row buffer, and the row of word W is moved into the aligned register in the
// cycle its error signs enter the error input register, so both are registered
// side by side. A1 adds the eight sign products per tap and A2 scales the sums
// by the step sizes.

`include "ffe_params.vh"

module lms_engine (
    input  wire                         clk,
    input  wire                         core_reset,
    input  wire                         scan_en,
    input  wire [47:0]                  err_sign,
    input  wire                         err_valid,
    input  wire [8*`FFE_NUM_TAPS-1:0]   reg_gain_sign,
    input  wire [8*`FFE_NUM_TAPS-1:0]   reg_delay_sign,
    input  wire [8*`FFE_NUM_TAPS-1:0]   reg_valid,
    input  wire [2*`FFE_NUM_TAPS-1:0]   reg_tag,
    input  wire [4:0]                   err_latency,
    input  wire [2:0]                   lms_phase,
    input  wire [`FFE_NUM_TAPS-1:0]     freeze,
    input  wire [8*`FFE_NUM_TAPS-1:0]   gain_step,
    input  wire [9*`FFE_NUM_TAPS-1:0]   delay_step,
    output reg  [`FFE_NUM_TAPS-1:0]     upd_valid,
    output reg  [12*`FFE_NUM_TAPS-1:0]  upd_gain,
    output reg  [13*`FFE_NUM_TAPS-1:0]  upd_delay,
    output reg  [2*`FFE_NUM_TAPS-1:0]   upd_tag
);

    localparam integer NUM_TAPS = `FFE_NUM_TAPS;
    localparam integer SIGN_BITS = 8 * NUM_TAPS;
    localparam integer ROW_BITS = 3 * SIGN_BITS + 2 * NUM_TAPS;

    // Error input register
    // The error signs are registered at the port as they come, with a copy of
    // the phase select taken in the same cycle, and the selected phase of each
    // tile is picked from the two registers at the start of A1. The choice is
    // the same as one made in front of the register, and the port reaches its
    // register without logic.
    reg [47:0] error_word;
    reg [2:0]  error_phase;
    reg        error_valid;
    reg [7:0]  error_bit;

    always @(posedge clk) begin
        error_word <= err_sign;
        error_phase <= lms_phase;
        if (core_reset) begin
            error_valid <= 1'b0;
        end else begin
            error_valid <= err_valid;
        end
    end

    integer tile;
    always @(*) begin
        for (tile = 0; tile < 8; tile = tile + 1) begin
            case (error_phase)
                3'd0: error_bit[tile] = error_word[6 * tile];
                3'd1: error_bit[tile] = error_word[6 * tile + 1];
                3'd2: error_bit[tile] = error_word[6 * tile + 2];
                3'd3: error_bit[tile] = error_word[6 * tile + 3];
                3'd4: error_bit[tile] = error_word[6 * tile + 4];
                default: error_bit[tile] = error_word[6 * tile + 5];
            endcase
        end
    end

    // Row pointers
    // The read row and the bypass are registered, so a new ERR_LATENCY takes
    // effect one cycle after the configuration changes. Updates of that cycle
    // carry an old tag and are dropped by the scheduler.
    reg  [4:0] write_row;
    reg  [4:0] read_row;
    reg        read_bypass;
    wire [4:0] next_write_row;

    assign next_write_row = core_reset ? 5'd0 : write_row + 5'd1;

    always @(posedge clk) begin
        write_row <= next_write_row;
        read_row <= next_write_row - err_latency;
        read_bypass <= (err_latency == 5'd0);
    end

    // Alignment rows
    // Each row has its own clock gate, opened in the cycle the row is written
    // and during reset, which clears the valid bits of every row.
    wire [ROW_BITS-1:0] row_in;
    wire [ROW_BITS-1:0] row_value [0:31];

    assign row_in = {reg_tag, reg_valid & {SIGN_BITS{~core_reset}}, reg_delay_sign, reg_gain_sign};

    genvar row;
    generate
        for (row = 0; row < 32; row = row + 1) begin : rows
            wire               row_enable;
            wire               row_clk;
            reg [ROW_BITS-1:0] data;

            assign row_enable = core_reset | (write_row == row);

            clock_gate row_gate (
                .clk(clk),
                .enable(row_enable),
                .test_enable(scan_en),
                .gated_clk(row_clk)
            );

            always @(posedge row_clk) begin
                data <= row_in;
            end

            assign row_value[row] = data;
        end
    endgenerate

    // Aligned register
    // At latency 0 the row is written at the same edge, so the F19 inputs are
    // taken directly. It needs no reset, because the rows are cleared in the
    // first reset cycle and the error valid bit is reset with them.
    reg  [ROW_BITS-1:0]   aligned;
    wire [ROW_BITS-1:0]   selected_row;

    assign selected_row = read_bypass ? row_in : row_value[read_row];

    always @(posedge clk) begin
        aligned <= selected_row;
    end

    wire [SIGN_BITS-1:0]  aligned_gain_sign;
    wire [SIGN_BITS-1:0]  aligned_delay_sign;
    wire [SIGN_BITS-1:0]  aligned_valid;
    wire [2*NUM_TAPS-1:0] aligned_tag;

    assign aligned_gain_sign = aligned[0 +: SIGN_BITS];
    assign aligned_delay_sign = aligned[SIGN_BITS +: SIGN_BITS];
    assign aligned_valid = aligned[2 * SIGN_BITS +: SIGN_BITS];
    assign aligned_tag = aligned[3 * SIGN_BITS +: 2 * NUM_TAPS];

    // Negated sign sum
    // Each valid regressor adds +1 when its sign disagrees with the error and
    // -1 when it agrees. The terms are added as a balanced tree to keep A1 short.
    function [4:0] negated_sum;
        input [7:0] valid;
        input [7:0] disagree;
        reg [15:0] terms;
        reg [11:0] pairs;
        reg [7:0]  quads;
        integer    k;
        begin
            for (k = 0; k < 8; k = k + 1) begin
                terms[2 * k +: 2] = {valid[k] & ~disagree[k], valid[k]};
            end
            for (k = 0; k < 4; k = k + 1) begin
                pairs[3 * k +: 3] = {terms[4 * k + 1], terms[4 * k +: 2]} + {terms[4 * k + 3], terms[4 * k + 2 +: 2]};
            end
            for (k = 0; k < 2; k = k + 1) begin
                quads[4 * k +: 4] = {pairs[6 * k + 2], pairs[6 * k +: 3]} + {pairs[6 * k + 5], pairs[6 * k + 3 +: 3]};
            end
            negated_sum = {quads[3], quads[3:0]} + {quads[7], quads[7:4]};
        end
    endfunction

    // A1 sign sums and A2 step products
    // A1 holds the negated sums, so A2 is a plain product with the unsigned step.
    genvar tap;
    generate
        for (tap = 0; tap < NUM_TAPS; tap = tap + 1) begin : taps
            wire [7:0] valid;
            wire [7:0] gain_disagree;
            wire [7:0] delay_disagree;
            wire       active;
            wire [4:0] gain_sum;
            wire [4:0] delay_sum;
            reg  [4:0] gain_sum_a1;
            reg  [4:0] delay_sum_a1;
            reg        valid_a1;
            reg  [1:0] tag_a1;
            wire [13:0] gain_update;
            wire [14:0] delay_update;

            genvar bit_index;
            for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1) begin : signs
                assign valid[bit_index] = aligned_valid[bit_index * NUM_TAPS + tap];
                assign gain_disagree[bit_index] = error_bit[bit_index] ^ aligned_gain_sign[bit_index * NUM_TAPS + tap];
                assign delay_disagree[bit_index] = error_bit[bit_index] ^ aligned_delay_sign[bit_index * NUM_TAPS + tap];
            end

            assign active = error_valid & ~freeze[tap] & (|valid);
            assign gain_sum = negated_sum(valid, gain_disagree);
            assign delay_sum = negated_sum(valid, delay_disagree);

            always @(posedge clk) begin
                if (core_reset) begin
                    valid_a1 <= 1'b0;
                end else begin
                    valid_a1 <= active;
                end
                gain_sum_a1 <= gain_sum & {5{active}};
                delay_sum_a1 <= delay_sum & {5{active}};
                tag_a1 <= aligned_tag[2 * tap +: 2];
            end

            assign gain_update = $signed({1'b0, gain_step[8 * tap +: 8]}) * $signed(gain_sum_a1);
            assign delay_update = $signed({1'b0, delay_step[9 * tap +: 9]}) * $signed(delay_sum_a1);

            always @(posedge clk) begin
                if (core_reset) begin
                    upd_valid[tap] <= 1'b0;
                end else begin
                    upd_valid[tap] <= valid_a1;
                end
                upd_gain[12 * tap +: 12] <= gain_update[11:0];
                upd_delay[13 * tap +: 13] <= delay_update[12:0];
                upd_tag[2 * tap +: 2] <= tag_a1;
            end
        end
    endgenerate

endmodule
