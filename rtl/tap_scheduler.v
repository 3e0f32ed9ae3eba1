// Scheduler of one floating tap. In every cycle it applies a load or an LMS update
// to the tap's accumulators, keeps track of which words of the window of output
// word r + 12 are in the word queue, and picks the one word that the tap reads from
// the bank offered to it in read cycle r, the next cycle. A fall, a rise and no
// change of the integer delay choose from one row of words around the window base,
// whose readability and base row are registered a cycle ahead, and the carry out of
// the fraction (itself formed a cycle ahead from the update in transport) and the
// reserve rule only select the outcome.

`include "ffe_params.vh"

module tap_scheduler #(
    parameter integer TAP_INDEX = 0
) (
    input  wire        clk,
    input  wire        core_reset,
    input  wire        scan_en,
    input  wire        load_valid,
    input  wire        load_enable_written,
    input  wire        load_delay_written,
    input  wire        load_gain_written,
    input  wire        load_enable,
    input  wire [7:0]  load_delay_word,
    input  wire [5:0]  load_delay_offset,
    input  wire [3:0]  load_delay_frac,
    input  wire [7:0]  load_gain,
    input  wire        update_valid,
    input  wire [11:0] update_gain,
    input  wire [12:0] update_delay,
    input  wire [1:0]  update_tag,
    input  wire [12:0] update_delay_early,
    input  wire [1:0]  cycle_phase,
    input  wire [5:0]  cycle_row,
    input  wire [7:0]  read_limit,
    input  wire [7:0]  read_limit_next,
    output wire        read_request,
    output wire [5:0]  read_address,
    output reg         queue_read,
    output reg  [2:0]  queue_slot,
    output reg  [1:0]  queue_advance,
    output reg  [5:0]  set_offset,
    output reg  [3:0]  set_frac,
    output reg  [7:0]  set_gain,
    output reg         set_contribute,
    output wire [1:0]  set_count,
    output wire [7:0]  live_gain,
    output wire [16:0] live_delay
);

    localparam integer NUM_TAPS = `FFE_NUM_TAPS;
    localparam integer SLOTS = NUM_TAPS + 3;
    localparam [31:0] WORD_MIN = 14 + NUM_TAPS;
    // At three taps the 17-bit delay registers cap the delay below the buffer's limit.
    localparam [31:0] BUFFER_MAX = 48 * (64 * NUM_TAPS + 12) - 2;
    localparam [31:0] DELAY_MAX = (BUFFER_MAX > 8191) ? 8191 : BUFFER_MAX;
    localparam [31:0] WORD_MAX = DELAY_MAX / 48;
    localparam [31:0] OFFSET_MAX = DELAY_MAX % 48;
    localparam [31:0] AGE_RESET = NUM_TAPS + 3;
    localparam integer WORDS = SLOTS + 2;
    localparam [31:0] TAPS = NUM_TAPS;
    localparam [31:0] BASE_RESET = 64 * NUM_TAPS + 1 - AGE_RESET;
    localparam [31:0] BASE_ROW_RESET = BASE_RESET / NUM_TAPS;
    localparam [31:0] BASE_BANK_RESET = BASE_RESET % NUM_TAPS;

    // The reset state is the one after read cycle 0. In read cycle 1 only word -1
    // is readable, bit AGE_RESET - 1 of the row around the base, and its bank
    // NUM_TAPS - 1 is offered to tap NUM_TAPS - 2 mod NUM_TAPS.
    localparam [31:0] FETCHABLE_RESET = ((TAP_INDEX + 2) % NUM_TAPS == 0) ? 32'd1 << (AGE_RESET - 1) : 32'd0;

    // Load command register
    // The age of the loaded window and its split by NUM_TAPS are formed here, a
    // cycle ahead of the load, to keep the division out of the read cycle.
    wire [7:0] incoming_age;
    wire [5:0] incoming_age_quot;
    wire [1:0] incoming_age_rem;

    assign incoming_age = load_delay_word - 8'd11 + {7'd0, load_delay_offset == 6'd47};

    generate
        if (NUM_TAPS == 3) begin : split_by_three
            wire [14:0] reciprocal_product;
            wire [1:0]  quot_times_three;

            // floor(a / 3) = (171 a) >> 9 holds for every 8-bit a
            assign reciprocal_product = incoming_age * 8'd171;
            assign incoming_age_quot = reciprocal_product[14:9];
            assign quot_times_three = {reciprocal_product[9], 1'b0} + reciprocal_product[10:9];
            assign incoming_age_rem = incoming_age[1:0] - quot_times_three;
        end else if (NUM_TAPS == 2) begin : split_by_two
            assign incoming_age_quot = incoming_age[6:1];
            assign incoming_age_rem = {1'b0, incoming_age[0]};
        end else begin : split_by_one
            assign incoming_age_quot = incoming_age[5:0];
            assign incoming_age_rem = 2'd0;
        end
    endgenerate

    reg       pending_valid;
    reg       pending_enable_written;
    reg       pending_delay_written;
    reg       pending_gain_written;
    reg       pending_enable;
    reg [7:0] pending_word;
    reg [5:0] pending_offset;
    reg [3:0] pending_frac;
    reg [7:0] pending_gain;
    reg [7:0] pending_age;
    reg [5:0] pending_age_quot;
    reg [1:0] pending_age_rem;

    always @(posedge clk) begin
        if (core_reset) begin
            pending_valid <= 1'b0;
        end else begin
            pending_valid <= load_valid;
        end
    end

    always @(posedge clk) begin
        pending_enable_written <= load_enable_written;
        pending_delay_written <= load_delay_written;
        pending_gain_written <= load_gain_written;
        pending_enable <= load_enable;
        pending_word <= load_delay_word;
        pending_offset <= load_delay_offset;
        pending_frac <= load_delay_frac;
        pending_gain <= load_gain;
        pending_age <= incoming_age;
        pending_age_quot <= incoming_age_quot;
        pending_age_rem <= incoming_age_rem;
    end

    // Tap state
    reg                enable;
    reg                muted;
    reg [1:0]          count;
    reg [SLOTS-1:0]    present;

    // Accumulators on a gated clock
    // The integer delay is held as word and offset, and its age (t - b, the age of
    // the word in slot 0) is held beside it together with its remainder by NUM_TAPS,
    // which tells the banks of the slots.
    wire accumulator_clk;
    wire accumulator_enable;

    assign accumulator_enable = pending_valid | update_valid | core_reset;

    clock_gate accumulator_gate (
        .clk(clk),
        .enable(accumulator_enable),
        .test_enable(scan_en),
        .gated_clk(accumulator_clk)
    );

    reg [7:0]  word;
    reg [5:0]  offset;
    reg [11:0] frac;
    reg [7:0]  age;
    reg [15:0] gain;
    wire [1:0] age_rem;

    // Update and load decode
    reg         carry_up;
    reg         carry_down;
    wire [13:0] fraction_sum;
    wire        apply;
    wire        rise;
    wire        fall;
    wire        delay_load;
    wire        clear;
    wire        muted_now;

    assign fraction_sum = {2'b00, frac} + {update_delay[12], update_delay};
    assign apply = update_valid & (update_tag == count) & ~pending_valid;
    assign rise = apply & carry_up;
    assign fall = apply & carry_down;
    assign delay_load = pending_valid & pending_delay_written;
    assign clear = delay_load | (pending_valid & pending_enable_written & pending_enable & ~enable);
    assign muted_now = muted | clear;

    wire offset_is_0;
    wire offset_is_1;
    wire offset_is_46;
    wire offset_is_47;
    wire at_min;
    wire at_max;

    assign offset_is_0 = offset == 6'd0;
    assign offset_is_1 = offset == 6'd1;
    assign offset_is_46 = offset == 6'd46;
    assign offset_is_47 = offset == 6'd47;
    assign at_min = (word == WORD_MIN[7:0]) & offset_is_1;
    assign at_max = (word == WORD_MAX[7:0]) & (offset == OFFSET_MAX[5:0]);

    // Ages of the outcomes
    // Only a rise from offset 46 and a fall from offset 47 change the age.
    wire [7:0] age_up;
    wire [7:0] age_down;

    assign age_up = age + 8'd1;
    assign age_down = age - 8'd1;

    // Words around the window base
    // Bit i stands for word b + i - 1, where b is the window base of this cycle when
    // the integer delay holds. A rise keeps the base of the last cycle and a fall moves
    // it on by two words, so the slots of every outcome are a part of this row that
    // starts at its queue advance (0 for a rise, 1 for a hold, 2 for a fall). Whether
    // each word lies in the offered bank and is readable, and the row and bank of
    // word b, are registered a cycle ahead.
    reg  [WORDS-1:0] fetchable;
    reg  [5:0]       base_row;
    reg  [1:0]       base_bank;
    wire [WORDS-1:0] held;
    wire [WORDS-1:0] candidate;
    wire [WORDS-1:0] offered;
    wire [5:0]       word_row [0:WORDS-1];

    assign held = {2'b00, present};
    assign candidate = fetchable & ~held;

    genvar i;
    generate
        for (i = 0; i < WORDS; i = i + 1) begin : words
            localparam [31:0] WORD_CLASS = (i + 3 * NUM_TAPS - 1 - TAP_INDEX) % NUM_TAPS;
            localparam [31:0] ROW_BIAS = i - 1 + NUM_TAPS;

            wire [3:0] row_step;

            assign offered[i] = age_rem == WORD_CLASS[1:0];
            assign row_step = ({2'b00, base_bank} + ROW_BIAS[3:0]) / TAPS[3:0];
            assign word_row[i] = base_row - 6'd1 + {2'b00, row_step};
        end
    endgenerate

    // Read choice of each outcome
    // The hold outcome also judges the falls to offsets 0 and 47, whose windows are
    // three words wide.
    wire             request_keep;
    wire             request_rise;
    wire             request_fall;
    wire [SLOTS-1:0] chosen_keep;
    wire [SLOTS-1:0] chosen_rise;
    wire [SLOTS-1:0] chosen_fall;
    wire [2:0]       slot_keep;
    wire [2:0]       slot_rise;
    wire [2:0]       slot_fall;
    wire [SLOTS-1:0] present_keep;
    wire [SLOTS-1:0] present_rise;
    wire [SLOTS-1:0] present_fall;
    wire             secure_keep;
    wire             secure_fall;

    read_choice choice_keep (
        .present(held[1 +: SLOTS]),
        .candidate(candidate[1 +: SLOTS]),
        .offered(offered[1 +: SLOTS]),
        .from_top(muted_now),
        .wide(offset_is_0 | offset_is_1),
        .request(request_keep),
        .chosen(chosen_keep),
        .slot(slot_keep),
        .present_next(present_keep),
        .secure(secure_keep)
    );

    read_choice choice_rise (
        .present(held[0 +: SLOTS]),
        .candidate(candidate[0 +: SLOTS]),
        .offered(offered[0 +: SLOTS]),
        .from_top(muted_now),
        .wide(1'b0),
        .request(request_rise),
        .chosen(chosen_rise),
        .slot(slot_rise),
        .present_next(present_rise),
        .secure()
    );

    read_choice choice_fall (
        .present(held[2 +: SLOTS]),
        .candidate(candidate[2 +: SLOTS]),
        .offered(offered[2 +: SLOTS]),
        .from_top(muted_now),
        .wide(1'b0),
        .request(request_fall),
        .chosen(chosen_fall),
        .slot(slot_fall),
        .present_next(present_fall),
        .secure(secure_fall)
    );

    // Load outcome
    // A load that writes the delay starts from the loaded age. Its base is formed
    // here from the cycle count, and its candidates are all readable words in the
    // offered bank, since the queue is empty. A word is readable when it has been
    // written and is still kept in the buffer, which the margin (256 more than the
    // read limit less the age) tells by a comparison with a constant.
    wire             load_borrow;
    wire [1:0]       load_bank;
    wire [5:0]       load_row;
    wire [9:0]       kept_margin;
    wire [SLOTS-1:0] loaded_written;
    wire [SLOTS-1:0] loaded_kept;
    wire [SLOTS-1:0] loaded_fetchable;
    wire [5:0]       loaded_row [0:SLOTS-1];

    assign load_borrow = cycle_phase < pending_age_rem;
    assign load_bank = load_borrow ? cycle_phase + TAPS[1:0] - pending_age_rem : cycle_phase - pending_age_rem;
    assign load_row = cycle_row - pending_age_quot - {5'd0, load_borrow};
    assign kept_margin = 10'd256 + {2'b00, read_limit} - {2'b00, pending_age};

    generate
        for (i = 0; i < SLOTS; i = i + 1) begin : loaded_words
            localparam [31:0] WORD_CLASS = (i + 3 * NUM_TAPS - TAP_INDEX) % NUM_TAPS;
            localparam [31:0] AGE_LOW = i + 2;
            localparam [31:0] KEPT_LOW = 256 - i;
            localparam [31:0] ROW_BIAS = i + NUM_TAPS;

            wire [3:0] row_step;

            assign loaded_written[i] = (pending_age_rem == WORD_CLASS[1:0]) & ({1'b0, pending_age} >= AGE_LOW[8:0]);
            assign loaded_kept[i] = kept_margin >= KEPT_LOW[9:0];
            assign row_step = ({2'b00, load_bank} + ROW_BIAS[3:0]) / TAPS[3:0];
            assign loaded_row[i] = load_row - 6'd1 + {2'b00, row_step};
        end
    endgenerate

    assign loaded_fetchable = loaded_written & loaded_kept;

    // The highest written word in the offered bank is the choice of the loaded window
    // if it is still kept, and otherwise no lower word is kept either. Its row is
    // therefore picked before the read limit is compared.
    reg [SLOTS-1:0] loaded_top;
    reg [5:0]       loaded_address;
    wire            loaded_request;
    integer         top_index;

    always @(*) begin
        loaded_top = {SLOTS{1'b0}};
        for (top_index = 0; top_index < SLOTS; top_index = top_index + 1) begin
            if (loaded_written[top_index]) begin
                loaded_top = {SLOTS{1'b0}};
                loaded_top[top_index] = 1'b1;
            end
        end
        loaded_address = 6'd0;
        for (top_index = 0; top_index < SLOTS; top_index = top_index + 1) begin
            loaded_address = loaded_address | ({6{loaded_top[top_index]}} & loaded_row[top_index]);
        end
    end

    assign loaded_request = |(loaded_top & loaded_kept);

    wire             request_load;
    wire [SLOTS-1:0] chosen_load;
    wire [2:0]       slot_load;
    wire [SLOTS-1:0] present_load;

    read_choice choice_load (
        .present({SLOTS{1'b0}}),
        .candidate(pending_delay_written ? loaded_fetchable : fetchable[1 +: SLOTS]),
        .offered({SLOTS{1'b0}}),
        .from_top(1'b1),
        .wide(1'b0),
        .request(request_load),
        .chosen(chosen_load),
        .slot(slot_load),
        .present_next(present_load),
        .secure()
    );

    // Row of the chosen word of each outcome
    // Without a candidate the read enable is low and the SRAM ignores the address. It
    // is still the row of the outcome's base word, less one unless that word's bank
    // lies above the cycle's bank, which keeps the port equal in every cycle to the
    // scheduler that tests/equivalence compares it with.
    wire [2:0] bank_below;
    wire [2:0] bank_above;
    wire [5:0] idle_keep;
    wire [5:0] idle_rise;
    wire [5:0] idle_fall;
    wire [5:0] idle_load;

    assign bank_below = ({1'b0, base_bank} + TAPS[2:0] - 3'd1) % TAPS[2:0];
    assign bank_above = ({1'b0, base_bank} + 3'd1) % TAPS[2:0];
    assign idle_keep = (base_bank > cycle_phase) ? word_row[1] : word_row[1] - 6'd1;
    assign idle_rise = (bank_below[1:0] > cycle_phase) ? word_row[0] : word_row[0] - 6'd1;
    assign idle_fall = (bank_above[1:0] > cycle_phase) ? word_row[2] : word_row[2] - 6'd1;
    assign idle_load = load_borrow ? load_row : load_row - 6'd1;

    reg [5:0] address_keep;
    reg [5:0] address_rise;
    reg [5:0] address_fall;
    reg [5:0] address_load;
    integer   slot_index;

    always @(*) begin
        address_keep = {6{~request_keep}} & idle_keep;
        address_rise = {6{~request_rise}} & idle_rise;
        address_fall = {6{~request_fall}} & idle_fall;
        address_load = {6{~request_load}} & idle_keep;
        for (slot_index = 0; slot_index < SLOTS; slot_index = slot_index + 1) begin
            address_keep = address_keep | ({6{chosen_keep[slot_index]}} & word_row[slot_index + 1]);
            address_rise = address_rise | ({6{chosen_rise[slot_index]}} & word_row[slot_index]);
            address_fall = address_fall | ({6{chosen_fall[slot_index]}} & word_row[slot_index + 2]);
            address_load = address_load | ({6{chosen_load[slot_index]}} & word_row[slot_index + 1]);
        end
        if (pending_delay_written) begin
            address_load = loaded_request ? loaded_address : idle_load;
        end
    end

    // Saturation and the reserve rule
    // A fall is applied only if the queue stays secure at the lower delay.
    wire fall_secure;
    wire fall_blocked;
    wire fall_taken;
    wire rise_blocked;
    wire rise_taken;

    assign fall_secure = offset_is_47 ? secure_fall : secure_keep;
    assign fall_blocked = fall & (at_min | ~fall_secure);
    assign fall_taken = fall & ~fall_blocked;
    assign rise_blocked = rise & at_max;
    assign rise_taken = rise & ~rise_blocked;

    // Outcome select
    // The reserve rule settles last, so the address takes the fall outcome at the
    // very end. A fall from offset 47 is never at the minimum delay, which starts at
    // offset 1.
    wire       use_rise;
    wire       use_fall;
    wire       take_fall;
    wire [5:0] address_other;

    assign use_rise = rise_taken & offset_is_46;
    assign use_fall = fall_taken & offset_is_47;
    assign take_fall = ~clear & ~use_rise & fall & offset_is_47 & secure_fall;

    assign read_request = clear ? request_load : use_rise ? request_rise : use_fall ? request_fall : request_keep;
    assign address_other = clear ? address_load : use_rise ? address_rise : address_keep;
    assign read_address = take_fall ? address_fall : address_other;

    wire [2:0]       next_slot;
    wire [SLOTS-1:0] next_present;
    wire [1:0]       advance;

    assign next_slot = clear ? slot_load : use_rise ? slot_rise : use_fall ? slot_fall : slot_keep;
    assign next_present = clear ? present_load : use_rise ? present_rise : use_fall ? present_fall : present_keep;
    assign advance = use_rise ? 2'd0 : use_fall ? 2'd2 : 2'd1;

    // Next accumulator values
    reg  [7:0]  next_word;
    reg  [5:0]  next_offset;
    reg  [11:0] next_frac;
    reg  [7:0]  next_age;
    reg  [15:0] next_gain;
    wire [16:0] gain_sum;
    wire        gain_overflow;

    assign gain_sum = {gain[15], gain} + {{5{update_gain[11]}}, update_gain};
    assign gain_overflow = gain_sum[16] != gain_sum[15];

    always @(*) begin
        next_word = word;
        next_offset = offset;
        next_frac = frac;
        if (delay_load) begin
            next_word = pending_word;
            next_offset = pending_offset;
            next_frac = {pending_frac, 8'd0};
        end else if (rise_taken) begin
            next_frac = fraction_sum[11:0];
            if (offset_is_47) begin
                next_word = word + 8'd1;
                next_offset = 6'd0;
            end else begin
                next_offset = offset + 6'd1;
            end
        end else if (fall_taken) begin
            next_frac = fraction_sum[11:0];
            if (offset_is_0) begin
                next_word = word - 8'd1;
                next_offset = 6'd47;
            end else begin
                next_offset = offset - 6'd1;
            end
        end else if (rise_blocked) begin
            next_frac = 12'hfff;
        end else if (fall_blocked) begin
            next_frac = 12'd0;
        end else if (apply) begin
            next_frac = fraction_sum[11:0];
        end
    end

    always @(*) begin
        next_age = age;
        if (delay_load) begin
            next_age = pending_age;
        end else if (use_rise) begin
            next_age = age_up;
        end else if (use_fall) begin
            next_age = age_down;
        end
    end

    always @(*) begin
        next_gain = gain;
        if (pending_valid & pending_gain_written) begin
            next_gain = {pending_gain, 8'd0};
        end else if (apply & gain_overflow) begin
            next_gain = gain_sum[16] ? 16'h8000 : 16'h7fff;
        end else if (apply) begin
            next_gain = gain_sum[15:0];
        end
    end

    always @(posedge accumulator_clk) begin
        if (core_reset) begin
            word <= WORD_MIN[7:0];
            offset <= 6'd1;
            frac <= 12'd0;
            age <= AGE_RESET[7:0];
            gain <= 16'd0;
        end else begin
            word <= next_word;
            offset <= next_offset;
            frac <= next_frac;
            age <= next_age;
            gain <= next_gain;
        end
    end

    // Remainder of the age by NUM_TAPS
    generate
        if (NUM_TAPS == 3) begin : age_split_registered
            localparam [31:0] REM_RESET = AGE_RESET % 3;

            reg [1:0] rem;

            always @(posedge accumulator_clk) begin
                if (core_reset) begin
                    rem <= REM_RESET[1:0];
                end else if (delay_load) begin
                    rem <= pending_age_rem;
                end else if (use_rise) begin
                    rem <= (rem == 2'd2) ? 2'd0 : rem + 2'd1;
                end else if (use_fall) begin
                    rem <= (rem == 2'd0) ? 2'd2 : rem - 2'd1;
                end
            end

            assign age_rem = rem;
        end else if (NUM_TAPS == 2) begin : age_split_by_two
            assign age_rem = {1'b0, age[0]};
        end else begin : age_split_by_one
            assign age_rem = 2'd0;
        end
    endgenerate

    // Words around the next base
    // Word b + i - 1 of the next cycle is word b + advance + i - 1 of this one, and is
    // judged with the next cycle's read limit. Bit j of the row below stands for word
    // b + j - 2 at the age of this cycle.
    // The margins below are 256 more than the next read limit less the age, so that
    // each word's upper bound is a comparison with a constant.
    wire [WORDS+1:0] fetchable_stay;
    wire [WORDS-1:0] fetchable_load;
    wire [9:0]       stay_margin;
    wire [9:0]       load_margin;

    assign stay_margin = 10'd256 + {2'b00, read_limit_next} - {2'b00, age};
    assign load_margin = 10'd256 + {2'b00, read_limit_next} - {2'b00, pending_age};

    generate
        for (i = 0; i < WORDS + 2; i = i + 1) begin : next_words
            localparam [31:0] WORD_CLASS = (i + 3 * NUM_TAPS - 2 - TAP_INDEX) % NUM_TAPS;
            localparam [31:0] MARGIN_LOW = 258 - i;

            assign fetchable_stay[i] = (age_rem == WORD_CLASS[1:0]) & ({1'b0, age} + 9'd1 > i) &
                (stay_margin >= MARGIN_LOW[9:0]);
        end

        for (i = 0; i < WORDS; i = i + 1) begin : next_loaded_words
            localparam [31:0] WORD_CLASS = (i + 3 * NUM_TAPS - 1 - TAP_INDEX) % NUM_TAPS;
            localparam [31:0] MARGIN_LOW = 257 - i;

            assign fetchable_load[i] = (pending_age_rem == WORD_CLASS[1:0]) & ({1'b0, pending_age} >= i + 1) &
                (load_margin >= MARGIN_LOW[9:0]);
        end
    endgenerate

    // Base of the next cycle, moved on by the advance, or by one word past the base
    // of a loaded delay
    wire [2:0] base_sum;
    wire [2:0] load_sum;
    wire [2:0] base_carry;
    wire [2:0] base_bank_sum;
    wire [2:0] load_carry;
    wire [2:0] load_bank_sum;

    assign base_sum = {1'b0, base_bank} + {1'b0, advance};
    assign load_sum = {1'b0, load_bank} + 3'd1;
    assign base_carry = base_sum / TAPS[2:0];
    assign base_bank_sum = base_sum % TAPS[2:0];
    assign load_carry = load_sum / TAPS[2:0];
    assign load_bank_sum = load_sum % TAPS[2:0];

    always @(posedge clk) begin
        if (core_reset) begin
            fetchable <= FETCHABLE_RESET[WORDS-1:0];
            base_row <= BASE_ROW_RESET[5:0];
            base_bank <= BASE_BANK_RESET[1:0];
        end else if (delay_load) begin
            fetchable <= fetchable_load;
            base_row <= load_row + {3'd0, load_carry};
            base_bank <= load_bank_sum[1:0];
        end else begin
            fetchable <= use_rise ? fetchable_stay[0 +: WORDS] : use_fall ? fetchable_stay[2 +: WORDS] : fetchable_stay[1 +: WORDS];
            base_row <= base_row + {3'd0, base_carry};
            base_bank <= base_bank_sum[1:0];
        end
    end

    // Window of the new delay
    wire wide_window;
    wire complete;
    wire full;
    wire window_valid;
    wire next_enable;

    assign wide_window = (next_offset == 6'd0) | (next_offset == 6'd47);
    assign complete = wide_window ? &next_present[2:0] : &next_present[1:0];
    assign full = wide_window ? &next_present[3:0] : &next_present[2:0];
    assign window_valid = complete & (~muted_now | full);
    assign next_enable = (pending_valid & pending_enable_written) ? pending_enable : enable;

    // Carry of the next update
    // The next update is one transport stage away. Its carry out of the fraction is
    // formed now for every way the fraction can leave this cycle and registered, which
    // takes the fraction adder out of the read cycle.
    wire [14:0] chained_sum;
    wire [2:0]  chained_words;
    wire [13:0] held_sum;
    wire [13:0] loaded_sum;
    reg         next_carry_up;
    reg         next_carry_down;

    assign chained_sum = {3'b000, frac} + {{2{update_delay[12]}}, update_delay} + {{2{update_delay_early[12]}}, update_delay_early};
    assign chained_words = chained_sum[14:12] - {fraction_sum[13], fraction_sum[13:12]};
    assign held_sum = {2'b00, frac} + {update_delay_early[12], update_delay_early};
    assign loaded_sum = {2'b00, pending_frac, 8'd0} + {update_delay_early[12], update_delay_early};

    always @(*) begin
        if (delay_load) begin
            next_carry_up = ~loaded_sum[13] & loaded_sum[12];
            next_carry_down = loaded_sum[13];
        end else if (rise_blocked) begin
            next_carry_up = ~update_delay_early[12] & (update_delay_early != 13'd0);
            next_carry_down = 1'b0;
        end else if (fall_blocked) begin
            next_carry_up = 1'b0;
            next_carry_down = update_delay_early[12];
        end else if (apply) begin
            next_carry_up = ~chained_words[2] & (chained_words != 3'd0);
            next_carry_down = chained_words[2];
        end else begin
            next_carry_up = ~held_sum[13] & held_sum[12];
            next_carry_down = held_sum[13];
        end
    end

    // No reset is needed, since the fraction is already cleared in the last cycle of a
    // reset, and the first update arrives after it.
    always @(posedge clk) begin
        carry_up <= next_carry_up;
        carry_down <= next_carry_down;
    end

    // Tap state and F3 set
    always @(posedge clk) begin
        if (core_reset) begin
            enable <= 1'b0;
            muted <= 1'b1;
            count <= 2'd0;
            present <= {SLOTS{1'b0}};
            queue_read <= 1'b0;
            set_contribute <= 1'b0;
        end else begin
            enable <= next_enable;
            muted <= muted_now & ~full;
            count <= count + {1'b0, pending_valid};
            present <= next_present;
            queue_read <= read_request;
            set_contribute <= next_enable & window_valid;
        end
    end

    always @(posedge clk) begin
        queue_slot <= next_slot;
        queue_advance <= advance;
        set_offset <= (next_offset == 6'd47) ? 6'd47 : 6'd46 - next_offset;
        set_frac <= next_frac[11:8];
        set_gain <= next_gain[15:8];
    end

    assign set_count = count;

    // Live values, delay in 1/16 UI
    assign live_gain = gain[15:8];
    assign live_delay = {word, 9'd0} + {1'b0, word, 8'd0} + {7'd0, offset, 4'd0} + {13'd0, frac[11:8]};

endmodule
