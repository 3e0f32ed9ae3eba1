// Values that the registers of the new fetch scheduler hold in terms of the old
// design's registers, and the ranges of the old design's counters

`include "ffe_params.vh"

module scheduler_shadow (
    input  wire [1:0]                                   cycle_phase,
    input  wire [5:0]                                   cycle_row,
    input  wire [7:0]                                   read_limit,
    input  wire [8*`FFE_NUM_TAPS-1:0]                   age,
    input  wire [6*`FFE_NUM_TAPS-1:0]                   age_quot_registered,
    input  wire [2*`FFE_NUM_TAPS-1:0]                   age_rem_registered,
    input  wire [8*`FFE_NUM_TAPS-1:0]                   pending_age,
    input  wire [6*`FFE_NUM_TAPS-1:0]                   pending_age_quot,
    input  wire [2*`FFE_NUM_TAPS-1:0]                   pending_age_rem,
    output wire [(`FFE_NUM_TAPS+5)*`FFE_NUM_TAPS-1:0]   fetchable,
    output wire [6*`FFE_NUM_TAPS-1:0]                   base_row,
    output wire [2*`FFE_NUM_TAPS-1:0]                   base_bank,
    output wire                                         ranges_hold
);

    localparam integer NUM_TAPS = `FFE_NUM_TAPS;
    localparam integer WORDS = NUM_TAPS + 5;
    localparam [31:0] BUFFER_WORDS = 64 * NUM_TAPS;
    localparam [31:0] TAPS = NUM_TAPS;

    // Ranges of the old design's counters
    wire [NUM_TAPS-1:0] tap_ranges_hold;

    assign ranges_hold = (read_limit >= 8'd1) & ({24'd0, read_limit} <= BUFFER_WORDS) & ({30'd0, cycle_phase} < TAPS) &
        (&tap_ranges_hold);

    genvar tap;
    genvar i;
    generate
        for (tap = 0; tap < NUM_TAPS; tap = tap + 1) begin : taps
            wire [7:0]       tap_age;
            wire [5:0]       quot;
            wire [1:0]       rem;
            wire             rem_holds;
            wire             borrow;
            wire [1:0]       expected_bank;
            wire [5:0]       expected_row;
            wire [WORDS-1:0] expected_fetchable;

            assign tap_age = age[8 * tap +: 8];

            // Split of the age as the old design holds it, and of the loaded age
            if (NUM_TAPS == 3) begin : split_by_three
                assign quot = age_quot_registered[6 * tap +: 6];
                assign rem = age_rem_registered[2 * tap +: 2];
                assign rem_holds = (rem < 2'd3) & (pending_age_rem[2 * tap +: 2] < 2'd3);
            end else if (NUM_TAPS == 2) begin : split_by_two
                assign quot = tap_age[6:1];
                assign rem = {1'b0, tap_age[0]};
                assign rem_holds = (pending_age_quot[6 * tap +: 6] == pending_age[8 * tap + 1 +: 6]) &
                    (pending_age_rem[2 * tap +: 2] == {1'b0, pending_age[8 * tap]});
            end else begin : split_by_one
                assign quot = tap_age[5:0];
                assign rem = 2'd0;
                assign rem_holds = (pending_age_quot[6 * tap +: 6] == pending_age[8 * tap +: 6]) &
                    (pending_age_rem[2 * tap +: 2] == 2'd0);
            end

            // Window base b = t - age, as bank and row
            assign borrow = cycle_phase < rem;
            assign expected_bank = borrow ? cycle_phase + TAPS[1:0] - rem : cycle_phase - rem;
            assign expected_row = cycle_row - quot - {5'd0, borrow};

            // Word b + i - 1 lies in the offered bank and is readable
            for (i = 0; i < WORDS; i = i + 1) begin : words
                localparam [31:0] WORD_CLASS = (i + 3 * NUM_TAPS - 1 - tap) % NUM_TAPS;

                assign expected_fetchable[i] = (rem == WORD_CLASS[1:0]) & ({24'd0, tap_age} >= i + 1) &
                    ({24'd0, tap_age} + 32'd1 <= {24'd0, read_limit} + i);
            end

            assign tap_ranges_hold[tap] = rem_holds;
            assign base_bank[2 * tap +: 2] = expected_bank;
            assign base_row[6 * tap +: 6] = expected_row;
            assign fetchable[WORDS * tap +: WORDS] = expected_fetchable;
        end
    endgenerate

endmodule
